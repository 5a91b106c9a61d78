eco-09: the late change with its own clock leaf and planned long nets, on route-08
====================================================================================

eco-08 (runs/eco-08.rst) hung the 23 restart flops on three leaves of the base's tree, one of which
(``clknet_leaf_141_core_clk``, a BUFx4f with 8 sinks) went to 23 sinks and 56.8 ps of clock-pin slew
at TT in sign-off. Its patch sat in one cluster in the middle of the ECO strip and drove nets of 10
to 90 um to the contexts with cells mapped for area. Before repair 1,160 endpoints missed setup by up
to 427 ps, the repair added 720 buffers (696 outside the strip and channels) and left 181 tracks of
global-route overflow. eco-09 redoes the late change on the unchanged base (route-08, final DEF
sha256 ``5138f61b...``) with the same RTL, patch, rectifier output (478 gates, 12 of them on spares,
and 23 restart flops), constraints and limits. Only the ECO stage (``flow/eco.tcl``) changed.

What the stage does now
-----------------------

Clock of the restart flops
    The three leaves that the patch gave the flops (140, 141, 142) hang on one tree buffer,
    ``clkbuf_8_9__f_core_clk`` (BUFx8), with five more leaves of 14 to 17 sinks, each a BUFx6f at
    21.9 to 23.5 ps of sink slew at TT on route-08 (leaf 141 is a BUFx4f with 8 sinks). The stage
    adds one more leaf under that buffer: ``clkbuf_eco_restart_core_clk``, a BUFx6f (the master of
    the leaves of 14 to 17 sinks), placed at the centre of the 23 flops and driving only them on
    ``clknet_eco_restart_core_clk``. The base's leaves go back to their own sinks.

Scan
    The restart flops form one run on chain 5 (positions 723 to 745 of 1,573), between the run of
    leaf 141 and that of leaf 142, which hang on the same tree buffer, as the base's rule puts the
    leaves under one tree buffer one after the other. ``flow/scan_leaves.py`` gained a rule for it
    (``eco_leaves``): a leaf of the late change's clock buffer is one run, next to a run of a leaf
    under the same tree buffer. It passes on eco-09, and ``make scan-leaves-eco-bad`` (a copy of the
    DEF with that buffer moved onto ``clknet_7_0__f_core_clk``) fails it as expected. Scan enable
    stays as in eco-08 (the base's scan enable tree, at most four new flops a leaf net; 7 nets).

Long nets
    After placement and before the repair, each changed net with a load more than 25 um from its
    driver, across the strip's edge, gets a sized buffer beside its driver that takes the far loads:
    518 nets that a context's register drives into the patch, and 186 that the patch drives into a
    context (4 of them got a second level, one buffer for each 30 um square of loads). BUFx2 up to
    50 um of wire, BUFx4f up to 90 um, BUFx6f beyond: 240, 457 and 11, 708 in all. The buffers of
    the first kind stand beside their drivers, which lie in one column under the patch (x 100 to
    140 um); those of the second kind join no fence and were legalized just below the strip (170 of
    176 within 3 um of its edge).

Router
    After the repair, two more incremental global-route calls with nothing changed; each reroutes
    the nets around the congestion that is left.

Trials
------

Each trial ran ``flow/eco.tcl`` on route-08 with eco-08's patch file, into a trial folder; the
stage repeats exactly: eco-09 rebuilt by ``make eco-gds`` gave the same DEF, and eco-09d the same
figures. Setup, hold and overflow are the stage's own figures (its extraction at SS; overflow from
its last global route; eco-09a to eco-09c have one router call after the repair, the others three). None of the trials had a router marker.

======= ============================================================= ======== ======== ========
Run     Change against the one before                                 Setup    Overflow Repair
======= ============================================================= ======== ======== ========
eco-09a own clock leaf, one scan run, planned long nets               +7.6 ps  266      223
eco-09b each patch gate starts at the mean x of its base cells        +2.0 ps  285      220
eco-09c planned nets held to M4 to M7 (set_net_routing)               -22.3 ps 3,634    271
eco-09d from 09a: rebuild the patch's cones (-remap), two more        +7.2 ps  73       200
        router calls
eco-09e rebuilt gates into the fence                                  -8.6 ps  74       200
eco-09f as 09e, late nets get a wide rule (trial hook)                -2.1 ps  82       197
eco-09  as 09d without -remap                                         +11.4 ps 89       223
======= ============================================================= ======== ======== ========

- eco-09a: the column of overflow under the patch (215 of 266 tracks, x 100 to 120 um) was not
  caused by the patch's spread: the registers that feed the patch stand in that column.
- eco-09b moved 405 gates along the strip before placement; the placer pulled them back into the
  same x range (401 of 466 between x 100 and 120 um), and both figures were worse. Not kept.
- eco-09c's nets crowded the upper layers (3,634 tracks over) and its setup fell to -22.3 ps. Not kept.
- eco-09d's repair rebuilt 17 patch gates (the repair named them remap) and placed them outside the
  fence, just below the strip, so the patch left the strip; eco-09e moved them into the fence, at a
  cost of 15.8 ps on the worst path. The cones keep their form in eco-09, and the stage still puts
  any gate that a repair rebuilds into the fence.
- eco-09f's wide rule for late nets ran from a copy of the repair hook only and was not kept.

The worst path is the same in every trial and in eco-08: from ``u_walk.g_ctx[18].dom[2]`` through
21 cells of the base to ``_087847_`` (AO332x1) in context 11, up to the strip through a planned
BUFx6f, the patch's ``eco_c11_3314`` (AO21x2), and back down through a planned BUFx6f to
``u_walk.g_ctx[11].state[0]``. Its base part arrives at 1,446.8 to 1,458.0 ps and its capture clock is
71 ps earlier than its launch, so the round trip through the strip (95 ps on eco-09) decides it; the
trials moved it by the detailed routes of those two nets and of the launch leaf.

Figures
-------

eco-09 was built by ``make eco-gds`` at commit 38c5325 (ECO DEF sha256 ``64ef4dd7...``) and judged
by the record run signoff-eco-09 (``signoff run signoff/ptw-eco.toml --only
placement,routing,power,slack,exceptions,constrained,frozen,clocks,electrical --record``), which
ended in SIGNOFF PARTIAL with 9 of 9 run checks passed and renewed the ``ptw-eco`` rows of
runs/signoff.csv. On the same layout the equivalence proof of the patched netlist against the ECO
RTL passed, and the views check, scan shift (8 chains, 11,093 flops), scan leaves (5 of 5 rules),
netlist reset check, SLVT share (1.5%) and SRAM clock check passed, each run one by one with the
ECO's folders as ``make eco-checks`` sets them.

====================================== ============================ ============================
Figure                                 eco-08 on route-08           eco-09 on route-08
====================================== ============================ ============================
Patch gates (on spares), restart flops 478 (12), 23                 478 (12), 23
Clock buffers added                    0                            1 (BUFx6f)
Planned buffers (kept after repair)    0                            708 (665)
Cells added, removed, resized, moved   1,209, 12, 0, 0              1,421, 12, 0, 0
Setup misses before the setup repair   1,160, to -427.5 ps          612, to -199.7 ps
Repair buffers: slew, setup, hold      198, 522, 0                  4, 219, 0
Repair buffers in strip, elsewhere     24, 696                      3, 263
All added cells outside the strip      696                          928 (665 planned, 263 repair)
Global-route overflow after repair     181 tracks                   259, then 144 and 89 tracks
Nets rerouted, flow and sign-off count 1,763, 2,602                 1,968, 2,914
Setup, func, SS / TT / FF              +35.5 / +231.6 / +306.0 ps   +38.0 / +231.5 / +304.4 ps
Hold, func, SS / TT / FF               +24.9 / +13.9 / +8.4 ps      +24.9 / +13.9 / +8.4 ps
Setup, shift, SS                       +5,127.3 ps                  +5,127.3 ps
Clock-pin slew at TT (sign-off)        56.8 ps                      29.3 ps
Worst slew at SS                       283.2 ps                     283.2 ps (``_067341_/A2``)
Workload power                         82.332 mW                    82.341 mW
Switching, internal, leakage           2.292, 21.947, 2.093 mW      2.294, 21.952, 2.096 mW
Cell area                              9,557.1 um2                  9,586.8 um2
Wire length (sign-off)                 844,780 um                   846,122 um
====================================== ============================ ============================

The setup repair counts are net: it inserted 267 buffers and removed 48 (43 of them planned), and
resized 874 cells. "Setup misses before the setup repair" is its own count after the first slew
repair, as in eco-08; the stage's own count right after placement was 1,418 to -646.9 ps, and 1,225
to -538.2 ps once the long nets were planned. The overflow of eco-09 is 259 tracks after the
repair's own router call and 89 after the two more calls (eco-08 had 181 after its one call).

Clock of the restart flops (``make eco-clock``, one corner a session, the flow's extraction):

====== ==================== ======================== ==================== ===========
Corner Restart flops' clock Their contexts' flops    Against the contexts Worst slew
====== ==================== ======================== ==================== ===========
TT     290.3 to 292.4 ps    285.3 to 299.0 ps        -7.9 to +6.9 ps      30.9 ps
SS     413.0 to 415.0 ps    406.8 to 424.0 ps        -10.3 to +6.6 ps     45.3 ps
FF     221.0 to 223.2 ps    216.4 to 228.3 ps        -6.5 to +6.8 ps      24.0 ps
====== ==================== ======================== ==================== ===========

In eco-08 the same flops' clock came -13.8 to +17.1 ps against their contexts at TT. The new leaf
has 23 sinks at 30.9 ps of worst sink slew at TT on the flow's extraction and 29.3 ps in sign-off's
``clocks`` check (at ``u_walk.g_ctx[9].restart``), which is now the block's worst clock pin (the
base's is 28.3 ps). No other clock net takes a restart flop. The other leaves under the same tree
buffer read 20.6 to 25.9 ps at TT (20.0 to 22.9 ps on the base; leaf 141 is 25.9 against 21.9,
because the tree buffer's net was routed again).

Where the added cells stand (``make eco-regions``):

================ ====== ======== ========= =====
Kind             Strip  Channels Elsewhere All
================ ====== ======== ========= =====
Patch logic      466    0        0         466
Restart flops    23     0        0         23
Clock buffer     1      0        0         1
Planned buffers  0      0        665       665
Repair buffers   3      0        263       266
Spares used      12     0        0         12
================ ====== ======== ========= =====

runs/eco-outside.txt lists each of the 928 added cells outside the strip and channels with its net
(planned 665, setup 259, slew 4), and runs/ptw_eco.png shows them (planned buffers violet, repair
buffers cyan). The cells outside now are more than eco-08's 696, because the planned buffers stand
beside the contexts' registers that drive the patch; the repair alone puts 263 there.

The contexts' placement does not allow each context its own part of the strip: every context spreads
over x 20 to 180 um, with the medians of its cells at x 101 to 106 um (eco-08's DEF), so the part
of the strip nearest each one is the same, and the patch stays one cluster at x 100 to 140 um.

Run rows: eco-09a to eco-09f, eco-09 and signoff-eco-09. eco-09a to eco-09c ran on 288f593 with the
stage's edits before they were committed (commit ``288f593+edits``), eco-09e and eco-09f on ac429e1
with the edits that their rows describe; eco-09d ran the stage of ac429e1 and eco-09 that of
38c5325. eco-09e's cell area was not kept.
