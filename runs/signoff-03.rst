signoff-03: SIGNOFF PASS on route-06 from a clean checkout
==========================================================

A fresh clone of commit 481e7db, with an empty build folder, ran ``make signoff``: synthesis, the
layout stages at the pinned thread counts, the GDS, the pictures and the hand-off views. The layout
and the views came out identical to route-06 of the work tree (the final DEF, the LEF, both timing
models, both SDC views and the pin order compare equal byte for byte). The sign-off then ran in that
clone with ``--record``, which renewed runs/signoff.csv::

    signoff run signoff/ptw.toml --record -j 6
    SIGNOFF PASS ptw: 29 passed; not applicable: frozen, antenna, levels, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared

It took 49 minutes. Every check passed: lock, rebuilt (6 of 6 views), size, structure, design,
bench, placement, crossings, coverage, equiv, lvs, rtl, grid, electrical, parasitics, slack,
corners, power, macros, ir, routing, gatesim, drc, constrained, clocks, exceptions, sdc, mutants and
goals (the die area of 46,914 um2 included). frozen, antenna (ASAP7 has none), levels and faults had
nothing to judge. signoff/pending holds no row.

Every figure equals signoff-02's (runs/signoff-02.rst), the bench's run time aside:

=========================== ====================================
Figure                      Value
=========================== ====================================
Setup slack, func SS        +88.3 ps
Hold slack, func FF         +5.8 ps
Setup slack, shift SS       +5,100 ps
Static IR drop              VDD 1.37% (9.6 mV), VSS 1.30%
Power on the workload       82.3 mW
Cell area, utilization      9,794.7 um2, 53.52%
Synthesized cells           49,773
Coverage, lines/branches    100% / 100%
Mutants, all/control        29 of 30 / 17 of 20
Wire length                 790,404 um, 0 router markers
=========================== ====================================

The project's own checks ran in the same clone after the layout (``make signoff``): report rules
(21 and 20 items), the floorplan check (6 rules), equivalence of the final netlist with the RTL, the
scan shift through all eight chains (11,070 flops), the four-state reset check of the RTL and the
netlist, the SLVT share (0.9%), the outline (53.52%), the LEF and SDC view checks, the SRAM clock
slew (77.3 ps against 227 ps) and the IR split (six points, each within 0.02% of the pin drop). All
passed. The ``make signoff`` run itself had asked for ``--release`` and ``--record`` together, which
the sign-off refuses (a release compares with the record), so its sign-off step is the run above.

Not run: the release run (``--release``) and the late change's sign-off, which waits for its ECO.
