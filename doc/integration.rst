Integration of ptw
==================

``ptw`` is one flat ASAP7 block of 264.87 x 177.12 um with 16 SRAM macros, clocked at 800 MHz, and
the die team places four copies of it on the server IO die. This note gives what the die needs to
place, supply, clock, time and test the block. Ports, registers and their behaviour are in
*Interface of ptw*, and sizes and budgets are derived in *Specification of ptw*.

``make handoff`` writes the views below from the flow's final layout into ``build/handoff/``, with a
``MANIFEST`` of their sizes and SHA-256 digests. It runs the abstract and constraint checks first and
stops if either fails. Every figure in this note was measured on the route-06 layout (commit 912c314)
and its sign-off run signoff-02.

==================================== ===========================================================
File                                 Contents
==================================== ===========================================================
``ptw.lef``                          abstract: outline, 749 pins, obstructions on M1 to M7, M8
                                     straps
``ptw.gds``                          layout, with the SRAM macros as empty cells
``ptw.v``                            final netlist without supply pins, for simulation and timing
``ptw_pg.v``                         the same with VDD and VSS on every cell, for LVS
``ptw_SS.lib``, ``ptw_FF.lib``       timing models of mode func at SS and FF
``ptw_SS.spef``, ``ptw_FF.spef``     extracted parasitics of the routed layout
``ptw_func.sdc``, ``ptw_shift.sdc``  stand-alone constraints of each mode
``ptw_pins.txt``                     every signal pin with its edge, order, layer and position
``ptw_clock_latency_*.txt``           clock latency at SS and FF
==================================== ===========================================================

The hand-off of route-06, as ``make handoff`` wrote it (the first 16
hex digits of each digest; ``MANIFEST`` has them whole):

============================ =========== ================================================================
File                         Bytes       SHA-256
============================ =========== ================================================================
``ptw.gds``                  153,726,824 86a98a630dca3b52
``ptw.lef``                  150,390     8ae8bd64ceb1cb2f
``ptw.v``                    9,254,169   49835cef789d0925
``ptw_FF.lib``               1,646,990   6180edf9eb0e2af1
``ptw_FF.spef``              118,005,521 70dfc162771ea400
``ptw_SS.lib``               1,637,233   e6ce309449cc3aad
``ptw_SS.spef``              118,005,521 70dfc162771ea400
``ptw_clock_latency_FF.txt`` 319         f3619d78cb8fc5a1
``ptw_clock_latency_SS.txt`` 319         084662f76c59b385
``ptw_func.sdc``             7,930       9956782c33fd7a28
``ptw_pg.v``                 11,405,439  2d789fad4176f02e
``ptw_pins.txt``             56,100      f83a9f810af499b7
``ptw_shift.sdc``            7,781       5a574d9e17e2c89b
============================ =========== ================================================================

The GDS holds the time at which it was written, so its digest changes with every build while its
content does not. The two SPEF files are the same (see Constraints and models).

Placement
---------

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower-left corner of the die. M1 to M7
are blocked over the whole outline except the keep-out and a notch of two track pitches around each
pin. M8 and M9 carry only power.

The pins lie on the platform's M4 to M7 tracks as counted from the block's origin, so the die must
place the block with its origin at a multiple of 0.192 um in x and y (the common pitch of M4 to M7). We tried the abstract in the open
router at the origin of a small top with five nets to the west, south and north pins. At (19.2, 19.2)
um all five routed without a violation, and at (20, 20) um the router found no access point on
``axi_arvalid``. Only the orientation R0 was tried.

Pins
----

The signal pins sit on three edges, spread in the order of their port lists, buses from bit 0 up.
``ptw_pins.txt`` lists them from south to north on the west edge and from west to east on the
other two.

===== ===================================================================== ==== ====== ===================
Edge  Ports                                                                 Pins Layers Span along the edge
===== ===================================================================== ==== ====== ===================
West  ``core_clk``, ``core_rst_n``, ``iotlb_*``                             155  M4, M6 y 2.27 to 85.74 um
South ``axi_*``                                                             345  M5, M7 x 2.32 to 210.97 um
North ``cfg_clk``, ``cfg_rst_n``, ``inv_*``, ``reg_*``, scan, ``test_mode`` 247  M5, M7 x 2.41 to 199.50 um
East  none                                                                  0
===== ===================================================================== ==== ====== ===================

Clocks
------

``core_clk`` enters at the west edge as its lowest pin (M4, y = 2.268 um), and ``cfg_clk`` at the north
edge as its westernmost pin (M5, x = 2.412 um). Each has its own tree inside the block. The latency
below runs from the port to the clock pins, at an ideal edge on the port, with the 5% derates of the
constraints (early for the least, late for the most). The mean is taken midway between early and
late, as sign-off takes it for the port budgets. The registers leave out the macros and the clock
gates.

========== ========== ====== =========== ========== ========== ===========
Corner     Clock      Sinks  Count       Least (ps) Mean (ps)  Most (ps)
========== ========== ====== =========== ========== ========== ===========
SS         core_clk   flops  10,829      294.3      340.9      397.0
SS         core_clk   SRAMs  16          277.0      310.6      344.2
SS         cfg_clk    flops  265         134.4      147.4      160.6
FF         core_clk   flops  10,829      169.7      202.4      237.0
FF         core_clk   SRAMs  16          168.0      190.4      211.4
FF         cfg_clk    flops  265         77.2       84.5       92.6
========== ========== ====== =========== ========== ========== ===========

These come from the timing-model sessions of ``make views-lib`` on the extracted route-06 layout,
mode func (``ptw_clock_latency_SS.txt`` and ``ptw_clock_latency_FF.txt``). A real edge at the port
adds to them, about 15 ps at SS for a 40 ps transition. The timing models carry the tree's delay as
clock-tree-path tables over the input transition, without derates, and at an ideal edge their values
lie inside the ranges above.

The port budgets count from the mean arrival at the block's registers. The die's tree must therefore
bring ``core_clk`` to the port about 341 ps (SS) and 202 ps (FF) ahead of the die's own registers that
talk to ``ptw``, and ``cfg_clk`` about 147 ps and 85 ps ahead.

Supplies
--------

The supply pins are the M9 straps of VDD and VSS. They run north to south over the height of the
core, and ``ptw.lef`` gives each of them. Each net has 43 straps, 1.92 um wide and 6 um apart, VSS
centred from x = 5.4 um and VDD from x = 8.4 um, between y = 2.151 and 174.969 um. M8 carries straps
of the same width and pitch from east to west under them, which stand in the abstract as
obstructions. The supply is nominally 0.7 V.

Sign-off's static IR-drop run assumes bumps of each rail on a 50 um pitch over the block, the VSS
bumps offset by half a pitch in x and in y, each fed as one point on the nearest M9 strap of its rail.
In block coordinates the VDD bumps stand at x = 32.4 + 50 i, y = 13.56 + 50 j and the VSS bumps at
x = 7.4 + 50 i, y = 38.56 + 50 j, and a strap of each rail passes within 2 um of every bump centre.
The die must give that pitch or a finer one. On signoff-02 the worst drop was 1.37% (9.6 mV) on VDD
and 1.30% on VSS, at the walk caches in the south-east corner, against the block's 3%. The die's own
drop above M9 adds to it.

Keep-out
--------

The north-east corner, x 239.87 to 264.87 um and y 152.12 to 177.12 um, holds no cells, no rows and no
shape on M1 to M7, and the abstract has no obstruction or pin there on those layers. It is kept for the
die's thermal and voltage monitor. Supply straps on M8 and M9 cross it.

Constraints and models
----------------------

``ptw_func.sdc`` and ``ptw_shift.sdc`` are made from ``constraints/ptw.sdc`` by ``flow/views_sdc.tcl``.
They source no file, hold numbers for every budget, and set their mode's clocks and case analysis
directly. Clocks are propagated, and each port budget names its reference register, the one whose
clock arrival lies nearest the mean at SS and FF together.

========== =========================================================== ===============================
Clock      Reference register in func                                  in shift
========== =========================================================== ===============================
core_clk   ``u_walk.g_ctx[14].gtable[20]$_DFFE_PP_/CLK``                 ``u_walk.g_ctx[2].pend$_DFF_P_/CLK``
cfg_clk    ``u_regs.cfg_send_dt_base[23]$_DFFE_PP_/CLK``                 the same
========== =========================================================== ===============================

Names of pins and registers need the instance's path in front of them at the die. ``make
views-sdc-check`` reads each file into OpenSTA with ``ptw.v`` and requires that every object matches
and that as many endpoints have a setup check and a hold check as under the source: 23,884 and 23,880
in func, and 5,440 and 2,871 in shift.

================= ===== ============= ==============
Ports             Clock Input (ps)    Output (ps)
================= ===== ============= ==============
``iotlb_*``       core  450           500
``axi_*``         core  650           650
``inv_*``         core  550           550
``reg_*``         cfg   4,000         4,000
scan ports        both  40% of period 40% of period
================= ===== ============= ==============

The timing models are written in mode func, each corner in a session of its own, with that corner's
extraction and from the func constraints without ``set_driving_cell``. Otherwise the clock port's
driver would count into every arc. ``ptw_SS.lib`` is at 0.63 V and 100 C, ``ptw_FF.lib`` at 0.77 V and
0 C. Their arcs hold the block's 5% derates and the 10% on the SRAMs' typical views, so a die that
derates every cell counts these twice on the arcs of ``ptw``. Their clock-tree-path tables hold no
derate. Exceptions with ``-to``, which inside the block are the clock crossings, are left out of the
models, and that can make them tighter than the block. Their area is that of the cells and macros
(23,554 um2), not of the outline.

Both SPEF files come from the platform's one set of extraction rules and are the same. The flow itself
writes one extraction without a corner, and sign-off writes its own for each corner in its run folder.

Scan
----

Every flop except the synchronizer stages is a scan flop, in eight chains. Chains 0 to 6 hold
``core_clk`` flops and chain 7 the ``cfg_clk`` flops, so no chain crosses a clock. The ASAP7 scan flop
has only an inverted output, so every flop inverts the chain, and a chain of odd length gives out the
complement of what went in.

===== ======== ===== ================= ================== ==================
Chain Clock    Flops Input             Output             Output against input
===== ======== ===== ================= ================== ==================
0-5   core_clk 1,545 ``scan_in[0-5]``  ``scan_out[0-5]``  inverted
6     core_clk 1,544 ``scan_in[6]``    ``scan_out[6]``    the same
7     cfg_clk  256   ``scan_in[7]``    ``scan_out[7]``    the same
===== ======== ===== ================= ================== ==================

We traced the lengths in the final netlist of route-06, and ``make scan-check`` shifts a pattern
through all eight chains (11,070 flops). To shift, hold ``scan_en`` and ``test_mode`` high and run both
clocks at 10 ns. ``scan_en`` opens every clock gate, and ``test_mode`` takes both resets past their
synchronizers, so the tester drives each reset directly and must hold both still while it shifts.

Reset and configuration
-----------------------

In functional use ``scan_en`` and ``test_mode`` are tied low. The IOTLB requester, the memory behind
the AXI port and the command unit are reset with ``core_rst_n``. Both resets are asynchronous and
active low, either may be asserted alone, and each is released through its own synchronizer. The
block is brought up as follows.

#. Assert ``core_rst_n`` and ``cfg_rst_n`` with both clocks running, then release them.
#. ``inv_ready`` rises within a few cycles. ``iotlb_req_ready`` stays low until the core has a
   configuration.
#. Write CTRL (0x000, EN in bit 0), DT_BASE_LO (0x004) and DT_BASE_HI (0x008). These writes only
   stage the values.
#. Write 1 to COMMIT (0x00C). The committed set goes to the core, which loads it and raises
   ``iotlb_req_ready``.
#. STATUS (0x010) reads BUSY = 0 once the core has acknowledged the set, and CORE_LOADED = 1 a few
   ``cfg_clk`` cycles after the load.

After a core reset alone the core asks for the committed set again and loads it without software, if
a set has been committed since the last cfg reset. After a cfg reset alone the core keeps the
configuration that it last loaded, the registers return to their reset values, and nothing reaches
the core until software commits again.

The late change build
---------------------

The late change (a walk in its 2 MB phase restarts on a guest-physical range, *Interface of ptw*) is
laid out as an ECO on route-06. Release 1.0 handed off eco-02. Release 1.1 hands off eco-04, the same
RTL change put in at its rectification points and mapped onto the kit's cells: 479 gates (11 of them
on spares) and 23 restart flops, all in the ECO strip under the splinter band, 715 repair buffers
along the new nets, and the 11 spares' ties removed; no other cell of the base is removed, moved or
resized (*eco-04*, runs/eco-04.rst). ``make eco-handoff`` writes its views in the same form into
``build/handoff-eco/``. Its outline, pins, pin order, obstructions, supply straps and macros are
those of route-06, and its ``ptw.lef`` and ``ptw_pins.txt`` are byte for byte the base's. Sign-off's
frozen check holds every cell of the base in place but the 11 ties that
``signoff/ptw-eco-removed.toml`` lists. The figures below were measured on eco-04 (commit 1bfd71b);
the release run of 1.1 (a fresh clone of commit 3bf917d) rebuilt the same final DEF.

============================ =========== ================================================================
File                         Bytes       SHA-256
============================ =========== ================================================================
``ptw.gds``                  157,997,242 2c051ae9fe5881fc
``ptw.lef``                  150,390     8ae8bd64ceb1cb2f
``ptw.v``                    9,379,349   0c44af32c5e213d1
``ptw_FF.lib``               1,648,620   32393e843925b21b
``ptw_FF.spef``              126,572,058 2c5aa8a0ff57dc9a
``ptw_SS.lib``               1,638,678   44622215d26555e3
``ptw_SS.spef``              126,572,058 2c5aa8a0ff57dc9a
``ptw_clock_latency_FF.txt`` 319         ae8b9b0ade14b81b
``ptw_clock_latency_SS.txt`` 319         1742e3cb694da732
``ptw_func.sdc``             7,930       3efb2799a2bfd9ac
``ptw_pg.v``                 11,566,469  acdfbaf386bc76a0
``ptw_pins.txt``             56,100      f83a9f810af499b7
``ptw_shift.sdc``            7,721       c0f2028e08d63d5b
============================ =========== ================================================================

What differs for the die:

- The clock latency moves by under 1 ps against eco-03. At SS ``core_clk`` reaches its 10,852 flops
  between 296.2 and 404.8 ps (mean 343.4), and at FF between 170.3 and 238.1 ps (mean 203.8). The
  SRAMs and ``cfg_clk`` are as in the latency files.
- The constraint views name other reference registers: ``u_walk.g_ctx[14].htable[48]$_DFFE_PP_/CLK``
  in func and ``u_lookup.rd_sweep$_DFF_P_/CLK`` in shift for ``core_clk``, and
  ``u_regs.cfg_send_dt_base[23]$_DFFE_PP_/CLK`` for ``cfg_clk`` in both. The budgets are the same.
- The 23 restart flops of the change are scan flops near the strip: 22 on ``clknet_leaf_175_core_clk``
  (23 sinks in the base, 45 now; worst sink slew at TT 23.0 ps in the base, 42.9 ps now) and one on
  ``clknet_leaf_133_core_clk`` (14 sinks to 15, 22.3 ps to 25.8 ps). At TT their clock arrives 288.3
  to 296.0 ps after the port, -12.3 to +5.8 ps against their own contexts' flops. Each stands in the
  chain just ahead of the nearest base flop on its clock; the chains hold 11,093 flops in all, and
  the scan check shifts a pattern through all eight.

Known misses
------------

- The late change is a patch on this layout, so two builds exist. Release 1.1 hands off eco-04;
  release 1.0's eco-02 is built from its own commit, as the README says.
- The SRAM timing views are typical only and derated by 10%, so every figure on a path through a macro
  is an estimate.
- Both SPEF files are the same, because the platform has one set of extraction rules.
- Hold at FF is met with 5.8 ps to spare. Flat timing at a top has read hold 4 to 6 ps worse than a
  block alone on this kit, so the die should time ``ptw`` flat or keep that margin.

What was not run
----------------

- ``ptw.gds`` as handed off has had no DRC and no LVS against ``ptw_pg.v`` beyond sign-off's own, which
  ran on the same layout in signoff-02.
- The timing models were not compared with flat timing of the block at a top, and there is no model of
  mode shift and none at TT.
- The abstract was tried in R0 only, with five routed nets, and not at a die.
- The SRAM macros have no layout in the platform, so their cells in ``ptw.gds`` are empty.
