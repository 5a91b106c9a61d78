eco-11: the restart flops' run on a chain that can take it
==========================================================

eco-10 (runs/eco-10.rst) failed the balance rule of ``make scan-leaves``. The restart flops' run
joined chain 2 and made it 37 flops longer than chain 3, while the rule allows the 33 sinks of the
largest leaf. eco-11 is the same patch on the same base (route-09), with one change in the ECO stage
(``flow/eco.tcl``, commit d67575e): the tree buffer that the new clock buffer hangs on is now chosen
together with the scan chain that takes the run.

Cause and fix
-------------

The stage hung the restart flops' clock buffer on the tree buffer whose leaves the patch had given
most of the flops, ``clknet_7_5__f_core_clk``. The chains keep the leaves under one tree buffer
together, and every leaf run of that buffer lies on chain 2, so the new run could only go there.

The stage now works out the chain of every flop of the base and the length of every ``core_clk``
chain before it places the clock buffer. A chain can take the run if, with the 23 flops added, the
``core_clk`` chains still differ by no more than the sinks of the largest leaf. The stage keeps the
first tree buffer if one of its leaf runs lies on such a chain. Otherwise it takes the tree buffer at
the same depth of the tree whose leaf buffers stand nearest the flops' centre and which has a leaf
run on such a chain. The run then goes ahead of the nearest run of that buffer's leaves on one of
those chains. The log of eco-11:

::

    ECO clock parent clknet_7_13__f_core_clk (first choice clknet_7_5__f_core_clk, depth 7): leaf buffers
        28.2 um from the new flops' centre, runs on the chains that start at u_lookup.g_valid\[5\].bits\[86\]$_DFF_P_
    ECO scan: 23 new flops in one run on clknet_eco_restart_core_clk, ahead of u_inv.head_dom\[3\]$_DFFE_PP_
        on clknet_leaf_149_core_clk

Chain 1 grows from 1,555 to 1,578 flops, and the ``core_clk`` chains hold 1,550 to 1,578 flops, 28
apart (``make scan-leaves`` on eco-11: 5 passed, 0 failed).

The clock of the restart flops
------------------------------

The leaves under ``clknet_7_13__f_core_clk`` are later than those under ``clknet_7_5__f_core_clk``.
At TT on eco-11 the flops of the first arrive between 285.6 and 293.6 ps, those of the second
between 259.8 and 265.7 ps. The restart flops take the timing of their new tree buffer, and
``make eco-clock`` puts them at 292.4 to 293.6 ps, 19.8 to 28.4 ps after their own contexts' flops.
They are 23.6 to 35.1 ps late at SS and 16.4 to 23.9 ps late at FF. On eco-10 they were between 9.4 ps early and 0.9 ps late.

The late capture needed hold repair on the paths into the restart flops, and the late launch took
setup margin from the paths out of them. The stage's repair added 19 hold buffers (eco-10: 1) and 202
setup cells (156), and the stage ended at +3.6 ps (eco-10: +7.1 ps). Two trials moved the clock
buffer from the flops' centre toward the nearest leaf buffer of its tree buffer (eco-11a beside it,
eco-11b halfway). Neither moved the flops' arrival at TT by more than 2 ps, because the arrival is
that of the tree buffer's branch. eco-11b ended the stage 4.5 ps better than eco-11 with 6 more
cells. It was not kept, because the release run on eco-11 had already started and eco-11 meets
setup and hold. A choice of the tree buffer by arrival as well as by chain was not tried and stays
open.

======= =================================================== ========== ======== ==== ======== ===========
Trial   Stage                                               Setup (ps) TNS (ps) Hold Overflow Cells added
======= =================================================== ========== ======== ==== ======== ===========
eco-10  the tree buffer of most new flops (75a5585)         +7.1       0.0      +9.1 1        987
eco-11  the nearest tree buffer with a chain for the run    +3.6       0.0      +9.1 7        1,049
eco-11a eco-11, clock buffer beside the nearest leaf buffer +2.8       0.0      +9.1 10       1,033
eco-11b eco-11, clock buffer halfway to it                  +8.1       0.0      +9.1 1        1,055
======= =================================================== ========== ======== ==== ======== ===========

The figures are the stage's own report after routing. Overflow is the global router's, in tracks,
after the two extra incremental calls. eco-11 adds 1,049 cells, removes the 11 ties of the used spares, reroutes 1,539 nets, and leaves no router marker.

Where the cells stand (``make eco-regions``): 263 patch gates, the 23 flops, their clock buffer, 46
repair buffers and the 11 spares in the strip, and 716 cells outside the strip and channels: 192
patch gates beside their loads, 310 planned buffers and 214 repair buffers (runs/eco-outside.txt;
eco-10: 667).

Own checks and sign-off
-----------------------

On eco-11: the equivalence proof of the patched netlist (EQUIVALENT), the LEF and SDC view checks,
the scan shift through 8 chains and 11,185 flops, the scan leaf order (5 of 5 rules, balance
included) and its bad-input test for the change's own leaf, the four-state check of the netlist, the
SLVT share (1.6%), the outline and the SRAM clock-pin slew all passed (``make eco-checks``, ``make
eco-equivalence``). The LEF abstract and the pin list are byte for byte those of the base.

Record run rec-eco11 (``signoff run signoff/ptw-eco.toml --record``, all checks, on eco-11 with its
views) ended in ``SIGNOFF PASS ptw-eco: 30 passed``, with antenna, levels and faults not applicable
and record not compared because it wrote the rows.

============================== ============================ ============================
Figure                         eco-10 (rec-eco)             eco-11 (rec-eco11)
============================== ============================ ============================
Setup, func, SS / TT / FF      +22.6 / +238.4 / +313.1 ps   +19.9 / +238.0 / +313.7 ps
Hold, func, FF                 +9.0 ps                      +9.0 ps
Setup, shift, SS               +5,079.5 ps                  +5,079.5 ps
Clock-pin slew at TT           30.7 ps (a base flop's pin)  30.7 ps (a base flop's pin)
Worst slew at SS               290.3 ps                     290.3 ps
Static IR drop, VDD and VSS    1.38%, 1.31%                 1.38%, 1.31%
Power on the workload          82.644 mW                    82.644 mW
Cell area, cells placed        9,586.4 um2, 63,682          9,591.8 um2, 63,744
Wire length (sign-off)         843,274 um                   843,292 um
Synthesized cells              51,879                       51,879
Mutants, all and control       29/30, 17/20                 29/30, 17/20
DRC violations, router markers 0, 0                         0, 0
============================== ============================ ============================

The setup slack at SS is 2.7 ps lower than eco-10's, from the later clock of the restart flops.
Run rows: eco-11, eco-11a, eco-11b and rec-eco11.
