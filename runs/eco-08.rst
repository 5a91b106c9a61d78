eco-08: the late change on route-08, with the new flops' scan enable on the base's tree
=======================================================================================

eco-07 (runs/eco-07.rst) failed sign-off's slew limit at SS on two pins of a setup-repair net. The
ECO stage (``flow/eco.tcl``) first got a slew and load repair after the setup repair. On eco-07's
inputs that repair found nothing and added no cell, and the final DEF was eco-07's again, because
the two pins are not on a net that the flow times: they are two inverters that the setup repair
put on the net of the ``scan_en`` port, ahead of a slew buffer (``load_slew15955``) that the first
repair had put there. The stage had connected the SE pins of the 23 new flops to the port net
itself; the first repair then hung them, with one branch buffer of the base's scan enable tree,
behind that slew buffer. The flow's constraints hold ``scan_en`` at 0 in
func, so its repairs and its reports see no slew there. Sign-off times the real edge.

eco-08 changes the stage once more. Each new flop takes SE from the leaf net of the scan enable tree
that feeds the nearest base flop, at most four new flops to a leaf net, as the base's own flops
hang on that tree. The port net and the tree of the base stay as they are. The 23 flops went on 7
leaf nets. The slew repair after the setup repair stays in the stage, and on eco-08 it again added
no cell. A session of our own on eco-08's extracted DEF, with ``scan_en``'s case analysis taken
off, read 112 to 120 ps of slew at SS on the SE pins of those 7 leaf nets and 286.4 ps as the
worst slew of the block.

Every figure below comes from ``make eco-gds`` on route-08 at commit fa7ac10
(ECO DEF sha256 ``454d9d01...``), and from its record run signoff-eco-08 (``signoff run
signoff/ptw-eco.toml --only
placement,routing,power,slack,exceptions,constrained,frozen,clocks,electrical --record``). That run
ended in SIGNOFF PARTIAL, with 9 of 9 run checks passed, electrical and frozen among them, and it
renewed the ``ptw-eco`` rows of runs/signoff.csv. The ECO's own checks (views, scan shift through
11,093 flops, scan leaves, the netlist's four-state reset check, SLVT share 1.3%, outline, SRAM
clock pins at 77.2 ps of 227) all passed on it.

====================================== ================== ================== ============================
Figure                                 eco-04 on route-06 eco-07 on route-08 eco-08 on route-08
====================================== ================== ================== ============================
Patch gates (on spares), restart flops 479 (11), 23       478 (12), 23       478 (12), 23
Cells added, removed, resized, moved   1,206, 11, 0, 0    1,183, 12, 0, 0    1,209, 12, 0, 0
Setup misses before repair             1,295, to -451 ps  1,121, to -459 ps  1,160, to -427 ps
Repair buffers: slew, setup, hold      194, 484, 37       200, 494, 0        198, 522, 0
Repair buffers in the strip, elsewhere 41, 674            23, 671            24, 696
Nets rerouted, flow and sign-off count 1,771, 2,475       1,731, 2,650       1,763, 2,602
Global-route overflow after repair     279 tracks         226 tracks         181 tracks
Setup, func, SS / TT / FF              +32.7 ps           +29.6 ps           +35.5 / +231.6 / +306.0 ps
Hold, func, SS / TT / FF               +5.8 ps at FF      +8.4 ps at FF      +24.9 / +13.9 / +8.4 ps
Setup, shift, SS                       +5,100 ps          +5,127.3 ps        +5,127.3 ps
Clock-pin slew at TT (sign-off)        42.1 ps            53.6 ps            56.8 ps
Worst slew at SS                       272.9 ps           342.4 ps (over)    283.2 ps
Workload power                         82.395 mW          82.330 mW          82.332 mW
Switching, internal, leakage           not recorded       not recorded       2.292, 21.947, 2.093 mW
Cell area                              9,906.5 um2        9,553.7 um2        9,557.1 um2
Wire length (sign-off)                 836,256 um         844,310 um         844,780 um
====================================== ================== ================== ============================

The restart flops take three leaves on route-08 (``make eco-clock`` at TT): 15 on
``clknet_leaf_141_core_clk``, which goes from 8 to 23 sinks and from 21.9 to 59.5 ps of worst sink
slew on the flow's extraction (56.8 ps in sign-off's clock check, at ``u_walk.g_ctx[1].restart``,
against the limit of 60), 6 on leaf 142 (14 to 20 sinks, 26.2 ps) and 2 on leaf 140 (14 to 16,
25.2 ps). Their clock arrives 285.4 to 302.6 ps after the port, -13.8 to +17.1 ps against their own
contexts' flops. All 23 joined chain 5 (1,550 to 1,573 flops), each next to a flop of its own leaf,
and ``make scan-leaves`` passes on the ECO DEF.

Setup at SS, +35.5 ps, is 2.8 ps above eco-04's. The worst path is eco-07's, from
``u_walk.g_ctx[18].dom[2]`` into the patch to ``u_walk.g_ctx[11].state[0]``; the base's own worst
is +89.9 ps. Hold at FF is +8.4 ps, 2.6 ps above eco-04's. The repair outside the strip is listed
in runs/eco-outside.txt (regenerated from eco-08's DEF, 696 cells: 500 setup, 196 slew), and
runs/ptw_eco.png is redrawn from it. The leaf of 23 sinks is 3.2 ps under the clock slew limit in
sign-off and 0.5 ps under it on the flow's extraction.

Run rows: eco-08 and signoff-eco-08.
