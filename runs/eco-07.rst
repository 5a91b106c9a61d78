eco-07: the late change on route-08, failing the slew limit
===========================================================

eco-07 is the late change on route-08 (runs/route-08.rst) by the same ECO stage, rectifier and
sign-off configuration as eco-06 (runs/eco-06.rst). Every figure below comes from commit 6916c51
(``make eco-gds`` on route-08) and its record run signoff-eco-07 (``signoff run
signoff/ptw-eco.toml --only placement,routing,power,slack,exceptions,constrained,frozen,clocks,electrical
--record``). That run ended in SIGNOFF FAIL: its electrical check found two pins over the slew
limit at SS::

    fail slew/func/SS: 2 pins over; worst rebuffer16156/A 0.3424 ns (at most 0.32),
        rebuffer16155/Y 0.3356 ns (at most 0.32)

Both are on a net of the ECO's setup repair. When this record was first written the cause was
taken to be the missing slew repair after the setup repair. eco-08 (runs/eco-08.rst) added that
repair and found that it changes nothing: the two pins are two inverters that the setup repair put
on the net of the ``scan_en`` port itself, ahead of a slew buffer that the first repair had put
there. The stage had hung the SE pins of the 23 new flops on that port net, not on the scan enable
tree of the base. The flow's constraints hold ``scan_en`` constant in func, so the flow's own
repairs and reports see no slew on that net, while sign-off times its real edge. eco-07 is not
signed off and is not handed off.

====================================== ================== ================== ==================
Figure                                 eco-04 on route-06 eco-06 on route-07 eco-07 on route-08
====================================== ================== ================== ==================
Patch gates (on spares), restart flops 479 (11), 23       478 (12), 23       478 (12), 23
Cells added, removed, resized, moved   1,206, 11, 0, 0    1,086, 12, 0, 0    1,183, 12, 0, 0
Setup misses before repair             1,295, to -451 ps  961, to -383 ps    1,121, to -459 ps
Repair buffers: slew, setup, hold      194, 484, 37       213, 384, 0        200, 494, 0
Repair buffers in the strip, elsewhere 41, 674            9, 588             23, 671
Nets rerouted, flow and sign-off count 1,771, 2,475       1,634, 2,466       1,731, 2,650
Global-route overflow after repair     279 tracks         273 tracks         226 tracks
Setup, func, SS                        +32.7 ps           +62.5 ps           +29.6 ps
Hold, func, FF                         +5.8 ps            +8.4 ps            +8.4 ps
Setup, shift, SS                       +5,100 ps          +5,050.8 ps        +5,127.3 ps
Clock-pin slew at TT (sign-off)        42.1 ps            not run            53.6 ps
Worst slew at SS                       272.9 ps           not run            342.4 ps (over)
Workload power                         82.395 mW          82.391 mW          82.330 mW
Cell area                              9,906.5 um2        9,551.4 um2        9,553.7 um2
Wire length (sign-off)                 836,256 um         850,515 um         844,310 um
====================================== ================== ================== ==================

The restart flops take three leaves on route-08 (``make eco-clock`` at TT): 15 on
``clknet_leaf_141_core_clk``, which goes from 8 to 23 sinks and from 21.9 to 57.2 ps of worst sink
slew against the limit of 60, 6 on leaf 142 (14 to 20 sinks, 26.6 ps) and 2 on leaf 140 (14 to 16,
25.0 ps). Their clock arrives 285.0 to 302.8 ps after the port, -13.6 to +17.8 ps against their
own contexts' flops. Each joined its chain next to a flop of its own leaf, and ``make scan-leaves``
passes on the ECO DEF.

Setup at SS is 3.1 ps under eco-04's. The worst path runs from ``u_walk.g_ctx[18].dom[2]`` into the
patch and ends at ``u_walk.g_ctx[11].state[0]``; the base's own worst at SS is +89.9 ps, so the
patch's nets set it, as in eco-04. Hold at FF is +8.4 ps,
2.6 ps over eco-04's. The repair outside the strip is listed in runs/eco-outside.txt (regenerated
from eco-07's DEF, 671 cells: 471 setup, 200 slew), and runs/ptw_eco.png is redrawn from it.

Run rows: eco-07 and signoff-eco-07.
