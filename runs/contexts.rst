NUM_CONTEXTS from the first synthesis
=====================================

The plan sizes the walker by its context count, within 8 to 24, to come nearest 50,000 cells.
We synthesized the full design at each setting with the project's synthesis script (slow corner,
LVT, RVT and SLVT offered, registers kept) on commit 1c00d26 plus the AXI outstanding-read fix, and
counted the cells of the netlist. Nothing was added to reach a size.

============ ======== ========= ==============
NUM_CONTEXTS Cells    Registers Area (um2)
============ ======== ========= ==============
8            32,624   7,991     18,747
16           41,136   9,639     20,043
20           46,038   10,468    20,704
21           47,754   10,674    20,864
22           49,275   10,880    21,065
23           50,123   11,086    not kept
24           51,484   11,292    21,361
============ ======== ========= ==============

Each context adds about 1,050 cells and 205 registers. 23 contexts give 50,123 cells, the count
nearest 50,000, so the default is 23. The area column includes the 14,125 um2 of the sixteen
macros. The worst synthesis paths at 22 and 23 contexts end on the splinter valid-bit read
(``u_lookup.rd_valid``), which placement and repair then close; see the placement records.
