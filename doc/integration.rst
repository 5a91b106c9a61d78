Integration of ptw
==================

``ptw`` is one flat ASAP7 block of 264.87 x 177.12 um with 16 SRAM macros, clocked at 800 MHz, and
the die team places four copies of it on the server IO die. This note gives what the die needs to
place, supply, clock, time and test the block. Ports, registers and their behaviour are in
*Interface of ptw*, and sizes and budgets are derived in *Specification of ptw*.

``make handoff`` writes the views below from the flow's final layout into ``build/handoff/``, with a
``MANIFEST`` of their sizes and SHA-256 digests. It runs the abstract and constraint checks first and
stops if either fails. Every figure in this note was measured on the route-09 layout (commit f2013af,
base DEF sha256 ``28cd76ad...``) and its record run rec-base, unless it names another run.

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

The hand-off of route-09, as ``make handoff`` wrote it at commit 8aa9a81 (the first 16 hex digits of
each digest; ``MANIFEST`` has them whole):

============================ =========== ================================================================
File                         Bytes       SHA-256
============================ =========== ================================================================
``ptw.gds``                  155,765,710 4c1a462c0c3dbd2a
``ptw.lef``                  150,390     8ae8bd64ceb1cb2f
``ptw.v``                    8,970,829   2c1dff54bb14a16f
``ptw_FF.lib``               1,648,985   4a6496cd3860ead4
``ptw_FF.spef``              119,735,320 659b348f6771a353
``ptw_SS.lib``               1,615,040   ca167c905c7fa98b
``ptw_SS.spef``              119,735,320 659b348f6771a353
``ptw_clock_latency_FF.txt`` 319         ffc186aae041fce4
``ptw_clock_latency_SS.txt`` 319         efaf31192f46b2c3
``ptw_func.sdc``             7,754       cf233dfa476a110d
``ptw_pg.v``                 10,997,299  e7d69d74d06ed72a
``ptw_pins.txt``             56,100      f83a9f810af499b7
``ptw_shift.sdc``            7,825       32824fb1a4ff095c
============================ =========== ================================================================

The GDS holds the time at which it was written, so its digest changes with every build while its
content does not. The two SPEF files are the same (see Constraints and models). The abstract and the
pin list are byte for byte those of releases 1.0 to 1.3, because outline, pins, pin order, obstructions,
supply straps and macro placement have not changed.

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
SS         core_clk   flops  10,921      280.8      325.6      394.1
SS         core_clk   SRAMs  16          262.7      292.0      327.3
SS         cfg_clk    flops  265         159.2      174.5      189.5
FF         core_clk   flops  10,921      159.5      185.3      218.9
FF         core_clk   SRAMs  16          152.8      170.4      189.7
FF         cfg_clk    flops  265         86.5       95.0       104.6
========== ========== ====== =========== ========== ========== ===========

These come from the timing-model sessions of ``make views-lib`` on the extracted route-09 layout,
mode func (``ptw_clock_latency_SS.txt`` and ``ptw_clock_latency_FF.txt``). A real edge at the port
adds to them, about 15 ps at SS for a 40 ps transition. The timing models carry the tree's delay as
clock-tree-path tables over the input transition, without derates, and at an ideal rising edge their
values lie inside the ranges above.

The port budgets count from the mean arrival at the block's registers. The die's tree must therefore
bring ``core_clk`` to the port about 326 ps (SS) and 185 ps (FF) ahead of the die's own registers that
talk to ``ptw``, and ``cfg_clk`` about 175 ps and 95 ps ahead.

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
The die must give that pitch or a finer one. In the record run rec-base the worst drop was 1.38%
(9.67 mV) on VDD and 1.31% (9.18 mV) on VSS, at the stage-2 walk caches in the south-east corner,
against the block's 3%. The die's own drop above M9 adds to it.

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

========== =========================================================== ===========================================
Clock      Reference register in func                                  in shift
========== =========================================================== ===========================================
core_clk   ``u_walk.g_ctx[16].iova[29]$_DFF_P_/CLK``                     ``u_walk.g_ctx[15].state[2]$_DFFE_PP_/CLK``
cfg_clk    ``u_regs.cfg_send_req$_DFFE_PP_/CLK``                         the same
========== =========================================================== ===========================================

Names of pins and registers need the instance's path in front of them at the die. ``make
views-sdc-check`` reads each file into OpenSTA with ``ptw.v`` and requires that every object matches
and that as many endpoints have a setup check and a hold check as under the source: 24,068 and 24,064
in func, and 5,963 and 3,394 in shift (``make handoff`` at commit 8aa9a81).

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
(23,252.5 um2 on route-09), not of the outline.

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
0     core_clk 1,559 ``scan_in[0]``    ``scan_out[0]``    inverted
1     core_clk 1,555 ``scan_in[1]``    ``scan_out[1]``    inverted
2     core_clk 1,564 ``scan_in[2]``    ``scan_out[2]``    the same
3     core_clk 1,550 ``scan_in[3]``    ``scan_out[3]``    the same
4     core_clk 1,562 ``scan_in[4]``    ``scan_out[4]``    the same
5     core_clk 1,554 ``scan_in[5]``    ``scan_out[5]``    the same
6     core_clk 1,562 ``scan_in[6]``    ``scan_out[6]``    the same
7     cfg_clk  256   ``scan_in[7]``    ``scan_out[7]``    the same
===== ======== ===== ================= ================== ==================

The order of the flops on the chains is set after the clock tree is built (release 1.2; releases 1.0
and 1.1 stitched them by place before the tree, and their lengths differ). The flops of one leaf of
the tree follow each other on one chain, in nearest-neighbour order from the flop nearest to where
the chain comes in. The leaves follow the order of a walk down the tree, the leaves under one tree
buffer one after the other, nearest first. Chains 0 to 6 are cut from that walk at leaf boundaries so
that their lengths lie within one leaf's sinks of each other (the largest leaf has 33). On route-09
the chains change leaf 851 times and carry 54 hold buffers, none of them on a link between two flops
of one leaf (``make scan-leaves``). The scan ports, their edges and their order are those of release
1.1. A test program must therefore be generated from the
netlist of the build it tests: the chain order of release 1.1 does not hold for 1.2.

We traced the lengths in the final netlist of route-09, and ``make scan-check`` shifts a pattern
through all eight chains (11,162 flops). To shift, hold ``scan_en`` and ``test_mode`` high and run both
clocks at 10 ns. ``scan_en`` opens every clock gate except those of the eight walk-cache macros, which
follow their chip enable. ``test_mode`` takes both resets past their synchronizers, so the tester drives
each reset directly and must hold both still while it shifts.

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
laid out as an ECO on the base. For release 1.4 it is eco-11, made on route-09. The patch has 466
gates (11 of them on spares) and 23 restart flops. The 192 gates that drive cells of the base are
placed beside those cells outside the fence, and the other gates, the restart flops and their own
clock buffer stand in the ECO strip under the splinter band. The ECO stage also plans 330 buffers on
the long nets between the base and the patch, adds 240 repair cells and removes the ties of the 11
spares. No other cell of the base is removed, moved or resized.
``make eco-handoff`` writes its views in the same form into ``build/handoff-eco/``. Its outline, pins,
pin order, obstructions, supply straps and macros are the base's, and its ``ptw.lef`` and
``ptw_pins.txt`` are byte for byte the base's. Sign-off's frozen check holds every cell of the base in
place but the 11 ties that ``signoff/ptw-eco-removed.toml`` lists. The figures below were measured
on eco-11 (ECO DEF sha256 ``4810777f...``, built at commit d67575e) and its record run rec-eco11.

============================ =========== ================================================================
File                         Bytes       SHA-256
============================ =========== ================================================================
``ptw.gds``                  158,681,168 583dc6a23eeaa693
``ptw.lef``                  150,390     8ae8bd64ceb1cb2f
``ptw.v``                    9,088,197   b291e64f6712f899
``ptw_FF.lib``               1,649,038   065ec79da4e842c2
``ptw_FF.spef``              124,865,778 408e4757c7ba1150
``ptw_SS.lib``               1,615,552   fe5a44d06c70617d
``ptw_SS.spef``              124,865,778 408e4757c7ba1150
``ptw_clock_latency_FF.txt`` 319         27d7c544ad2f6a85
``ptw_clock_latency_SS.txt`` 319         e18a1e634da2cc38
``ptw_func.sdc``             7,714       7cd0785c20d48d49
``ptw_pg.v``                 11,145,807  916e84ac176103ea
``ptw_pins.txt``             56,100      f83a9f810af499b7
``ptw_shift.sdc``            7,725       4afcfc9bf671227a
============================ =========== ================================================================

What differs for the die:

- At SS ``core_clk`` reaches its 10,944 flops between 281.2 and 394.7 ps (mean 326.8), and at FF
  between 159.8 and 219.1 ps (mean 185.9), within 1.2 ps of the base. The SRAMs and ``cfg_clk`` are
  as in the latency files.
- The constraint views name other reference registers for ``core_clk``, which are
  ``u_walk.g_ctx[16].dom[4]$_DFF_P_/CLK`` in func and ``u_walk.g_ctx[9].killed$_DFF_P_/CLK`` in
  shift. For ``cfg_clk`` they name the base's. The budgets are the same.
- The change has one clock cell of its own. ``clkbuf_eco_restart_core_clk`` (BUFx6f) is driven by
  the tree buffer ``clkbuf_7_13__f_core_clk`` and drives the 23 restart flops alone on
  ``clknet_eco_restart_core_clk``. Its sinks see at most 28.0 ps of clock-pin slew at TT, and the
  worst clock pin of eco-11 in sign-off sees 30.7 ps, on a flop of the base (limit 60). The flops'
  clock arrives 292.4 to 293.6 ps after the port at TT, 411.9 to 413.0 at SS and 224.3 to 225.6 at
  FF, as on the other leaves of that tree buffer. That is 19.8 to 28.4 ps after their own contexts' flops at TT,
  23.6 to 35.1 ps at SS and 16.4 to 23.9 ps at FF (``make eco-clock``), and the ECO's timing
  includes it. No leaf of the base takes a new sink.
- The restart flops form one run on chain 1, positions 566 to 588 of 1,578, after
  ``u_inv.act_dom[6]`` (the last flop of leaf 150) and before ``u_inv.head_dom[3]`` (the first of
  leaf 149), both leaves under the same tree buffer as the new one. In shift order the run holds the
  restart flops of contexts 20, 22, 17, 14, 16, 10, 18, 2, 6, 4, 0, 8, 3, 9, 19, 21, 11, 12, 1, 13,
  5, 15 and 7. A leaf of the change's own clock buffer must be one run, next to a run of a leaf under
  the same tree buffer (``make scan-leaves``, rule ``eco_leaves``), and this one is. Chain 1 is
  inverting with the 23 flops, the other chains are the base's, and the scan check shifts a pattern
  through all eight chains (11,185 flops). The ``core_clk`` chains hold 1,550 to 1,578 flops, 28
  apart, within the 33 sinks of the largest leaf. The restart flops take their scan enable from the
  base's scan enable tree, at most four of them on one of its leaf nets.

Known misses
------------

- The late change is a patch on this layout, so two builds exist. route-09 and eco-11 are the layouts
  of release 1.4. Release 1.3's route-08 and eco-09 are built from commit 83a3fe3, and release 1.2's
  eco-08, release 1.1's eco-04 and release 1.0's eco-02 from their own commits, as the README says.
- The SRAM timing views are typical only and derated by 10%, so every figure on a path through a macro
  is an estimate.
- Both SPEF files are the same, because the platform has one set of extraction rules.
- Hold at FF is met with 9.0 ps to spare in both builds (rec-base and rec-eco11). Flat timing at a top
  has read hold 4 to 6 ps worse than a block alone on this kit, so the die should time ``ptw`` flat or
  keep that margin.

What was not run
----------------

- ``ptw.gds`` as handed off has had no DRC and no LVS against ``ptw_pg.v`` beyond sign-off's own, which
  ran on the same layouts in the record runs rec-base and rec-eco11 and in the release run of
  release 1.4.
- The timing models were not compared with flat timing of the block at a top, and there is no model of
  mode shift and none at TT.
- The abstract was tried in R0 only, with five routed nets, and not at a die.
- The SRAM macros have no layout in the platform, so their cells in ``ptw.gds`` are empty.
