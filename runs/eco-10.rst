eco-10: the late change on route-09
===================================

route-09 (runs/route-09.rst) is a new base, so the late change was worked out and patched again
with the rectifier and ECO stage of release 1.3. The first tries did not get through the rectifier,
and the first stage that did ended with a setup miss. This record gives the causes, the fixes and
the trials. Every ECO trial ran the stage (``flow/eco.tcl``) on route-09's final database with one
patch, at a fixed thread count, and the figures are the stage's own SS report after routing.

The rectifier
-------------

The rectifier finds the signals that the change reads by function, in the base's final netlist.
The new synthesis of the walk contexts did not keep all of them:

- The finish request of contexts 4 and 9 had no net of its own once the rotating pick read it.
- Context 0's kill term had no pin where one gate could add the change's term.
- Context 7's keep-mask select reached the mask through gates that also serve other logic.

The base RTL now keeps three nets of each context (commit f2013af): ``finish_request``,
``kill_here`` and the keep-mask select ``gpa_wide``. The rectifier takes the kept nets where its
probes merged into them, and gates the keep mask at the pins on ``gpa_wide``. The patch is 466 gates
(11 on spares) and 23 restart flops, 11 ties of spares removed, against 478 gates on route-08. The
change itself costs 149 gates and 23 flops in the walk contexts alone on the new RTL (``make
eco-cost``, which synthesizes ``ptw_walk`` before and after the change), so the patch is 3.1 times
its own cost.

The stage
---------

With every new cell in the fence of the ECO strip, the stage ended at -22.8 ps. The worst paths ran
from a context's state through the finish pick, which now takes turns, to the strip and back to
another context's state register:

::

    1364.92 ^ _081614_/Y (OA21x2_ASAP7_75t_R)            the base's finish pick
    1413.14 ^ eco_c0_2816/Y (INVx6_ASAP7_75t_SL)          in the strip, 38 um north
    1484.15 v eco_c10_2864/Y (OR4x1_ASAP7_75t_SL)
    1516.93 ^ eco_c10_3140/Y (AO21x2_ASAP7_75t_SL)
    1547.37 ^ u_walk.g_ctx[10].state[0]$_DFFE_PP_/D      slack -22.85

Two causes, each fixed in its own step:

- Every gate that hands its output back to the base (the gated finish requests, the terms at the
  kill, hold and keep-mask pins and the restart arms at the state registers) stood in the strip, so
  its late base input made a round trip of 40 to 80 um. These gates are now placed beside the cells
  they drive, outside the fence (192 of them). The rest of the patch stays in the strip.
- The restart arm's term held the context's finish grant, the latest net in the state's cone. A
  restarting walk's finish request is gated by ~restart, so its grant is low whenever the arm is
  taken, and the term now goes without it. The rectifier's closing proof holds the result equal to
  the ECO netlist at every register input.

=========== ================================================= ========== ========= ======== =========== ==========
Trial       Stage                                             Setup (ps) TNS (ps)  Hold     Overflow    Cells added
=========== ================================================= ========== ========= ======== =========== ==========
eco-10a     the stage of release 1.3, first patch             -22.8      -348.0    +9.2     not kept    1,320
eco-10b     eco-10a with the repair's area price raised       -27.7      -203.6    +9.1     88          1,430
eco-10c     gates that drive base registers beside them       -19.8      -103.5    +9.2     39          1,219
eco-10d     every gate that drives the base beside its loads  +4.3       0.0       +9.1     6           1,046
eco-10      eco-10d with the arm's term without the grant     +7.1       0.0       +9.1     1           987
=========== ================================================= ========== ========= ======== =========== ==========

Overflow is the global router's, in tracks, after the two extra incremental calls. eco-10b set the
repair's area price and its option to close reachable ends in a copy of the repair hook; it added
more buffers and lost 4.9 ps, and it was not kept. eco-10 is commit 75a5585: 987 cells added, 11
removed, none of the base moved or resized, 1,477 nets rerouted, no router marker. Before the
repair the stage missed setup at 1,143 endpoints, worst -662.0 ps with the planned long nets
(eco-09: 612 endpoints, -199.7 ps). The long-net planning placed 330 buffers and the repair added
21 for slew, 156 for setup and 1 for hold.

Where the cells stand (``make eco-regions``): 263 patch gates, the 23 flops, their clock buffer and
the 11 spares in the strip, and 667 cells outside the strip and channels: 192 patch gates beside
their loads, 313 planned buffers, 158 setup, 3 slew and 1 hold repair buffers (runs/eco-outside.txt;
eco-09: 928).

The restart flops' clock buffer hangs on ``clknet_7_5__f_core_clk``. Against their own contexts'
flops their clock arrives 0.9 to 6.8 ps early at TT, 1.9 to 9.4 ps early at SS, and between 6.3 ps
early and 0.9 ps late at FF, with 28.7 to 29.3 ps of clock-pin slew at TT (``make eco-clock``).

Own checks and sign-off
-----------------------

On eco-10: the equivalence proof of the patched netlist passed, the scan shift through 11,185 flops
passed, and the view, x-propagation, SLVT, outline and SRAM-clock checks passed.

``make scan-leaves`` fails its balance rule on eco-10. The restart flops' run joins chain 2 beside
a run of a sibling leaf, as the rule for the change's own leaf asks, and chain 2 grows from 1,564 to
1,587 flops. That is 37 more than chain 3, and the rule allows the 33 sinks of the largest leaf. All
23 flops took leaves of one tree buffer, and every run of that buffer's leaves is on chain 2, so the
stage had no other place for the run. We tried putting the run on the shortest chain that holds a
sibling run, and then choosing the tree buffer by chain length. Neither could change the chain, and
neither was kept. This is open: the next step is to let the new clock buffer hang on a nearby tree
buffer whose leaves run on a shorter chain.

Record run rec-eco (``signoff run signoff/ptw-eco.toml --record``, all checks, on eco-10 with its
views) ended in ``SIGNOFF PASS ptw-eco: 30 passed``, with antenna, levels and faults not applicable
and record not compared because it wrote the rows. It ran on the ECO layout that ``make scan-leaves``
fails as above, which sign-off's own checks do not look at.

============================== ============================ ============================
Figure                         eco-09 (signoff-eco-09)      eco-10 (rec-eco)
============================== ============================ ============================
Setup, func, SS / TT / FF      +38.0 ps at SS               +22.6 / +238.4 / +313.1 ps
Hold, func, FF                 +8.4 ps                      +9.0 ps
Setup, shift, SS               +5,127.3 ps                  +5,079.5 ps
Clock-pin slew at TT           29.3 ps                      30.7 ps (a base flop's pin)
Worst slew at SS               283.2 ps                     290.3 ps
Static IR drop, VDD and VSS    1.37%, 1.30%                 1.38%, 1.31%
Power on the workload          82.341 mW                    82.644 mW
Cell area, cells placed        9,586.8 um2, 63,733          9,586.4 um2, 63,682
Wire length (sign-off)         846,122 um                   843,274 um
Synthesized cells              49,853                       51,879
Mutants, all and control       29/30, 18/20                 29/30, 17/20
DRC violations, router markers 0, 0                         0, 0
============================== ============================ ============================

The setup slack at SS is 15.4 ps lower than eco-09's: the base under it has the turn picks, and the
patch's paths run through the finish pick (see The stage). Run rows: eco-10a to eco-10d, eco-10 and
rec-eco.
