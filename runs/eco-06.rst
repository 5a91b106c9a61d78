eco-06: the late change on route-07
===================================

eco-06 is the late change laid out by the same ECO stage, rectifier and sign-off configuration as
eco-04, with route-07's final layout as the frozen start instead of route-06's. Every figure below
comes from commit a017593 (``make eco-gds`` and the ECO's make targets on route-07), unless a line
says otherwise.

What changed in the stage
-------------------------

- A restart flop joins its chain just ahead of the nearest flop of its own clock leaf, so each
  leaf's flops stay together on their chain. On route-07 the patch hangs all 23 restart flops on
  ``clknet_leaf_175_core_clk``, which has 22 base scan flops, so a restart flop may also go ahead
  of a restart flop placed before it. The first try, which took base flops alone, stopped at the
  23rd flop.
- The rectifier reads route-07's final netlist and maps the same patch onto it. It came out one gate
  smaller, with one more gate on a spare (``spare_aoi21x1_0``), so the removal list that sign-off's
  frozen check reads (``signoff/ptw-eco-removed.toml``) gains that spare's tie. ``make eco``
  printed::

    eco_rectify: the patch's 1313 gates mapped to 478 cells (470 inputs, 208 outputs), proved equal
        output by output; 92 inverters on its inputs replaced by the base's nets of the complement
    eco_rectify: 478 gates (12 of them on spares) and 23 flops; 23 drivers and 174 pins moved to new
        nets; 12 cells removed

Against eco-04
--------------

``make eco-gds``, ``make eco-regions``, ``make eco-outside`` and ``make eco-clock``:

========================================= ================== ==================
Figure                                    eco-04 on route-06 eco-06 on route-07
========================================= ================== ==================
Patch gates (on spares), restart flops    479 (11), 23       478 (12), 23
Cells added, removed, resized, moved      1,206, 11, 0, 0    1,086, 12, 0, 0
Setup misses before repair                1,295, to -451 ps  961, to -383 ps
Repair buffers: slew, setup, hold         194, 484, 37       213, 384, 0
Repair buffers in the strip, elsewhere    41, 674            9, 588
Outside the strip: setup, slew, hold      462, 194, 18       375, 213, 0
Nets rerouted, flow count                 1,771              1,634
Global-route overflow after repair        279 tracks         273 tracks
Router markers                            0                  0
Cell area                                 9,906.5 um2        9,551.4 um2
Restart flops' leaf, sinks                175, 45 (and 133)  175, 46
Worst sink slew on it at TT               42.9 ps            43.5 ps
========================================= ================== ==================

The ECO adds 120 fewer cells. The patch is the same size. Before repair 961 endpoints missed setup
(eco-04: 1,295), and the setup repair added 100 fewer buffers. The hold repair found three
endpoints under its 10 ps margin, the worst +8.0 ps at ``u_inv.act_keep[26]$_DFFE_PP_/SI``, a scan
input of the base whose nets the ECO holds, and added nothing. All 23 restart flops now take leaf
175 (eco-04 put one on leaf 133), which drives 46 sinks, 23 of them the base's; its worst sink slew
at TT is 43.5 ps against the limit of 60. runs/eco-outside.txt is regenerated from eco-06's DEF (sha256 ``8148fc941ebb2695...``) and lists
the 588 repair cells outside the strip, with their nets; no patch cell or restart flop stands outside
it. runs/ptw_eco.png is redrawn from the same layout.

Scan: ``make scan-leaves`` on the ECO DEF passes. The chains hold 11,093 flops on 795 leaves with
787 leaf changes, as route-07's; the restart flops sit inside leaf 175's run on chain 6, which grows
to 1,573 flops, 37 more than the shortest core chain and within the 45 scan flops of leaf 175.

Sign-off
--------

The record run signoff-eco-06 ran ``signoff run signoff/ptw-eco.toml --only
placement,routing,power,slack,exceptions,constrained,frozen --record`` on this layout and renewed the
``ptw-eco`` rows of runs/signoff.csv: SIGNOFF PARTIAL, 7 of 7 run checks passed. The frozen check
found the base unchanged but for the 12 listed ties.
We stopped the run q-eco (``--only clocks,electrical``) once the base had failed, so clock slew
and the worst slew were not measured on eco-06.

========================================= ======================= =======================
Figure (ps unless given)                  eco-04 (signoff-eco-04) eco-06 (signoff-eco-06)
========================================= ======================= =======================
Setup, func, SS / TT / FF                 +32.7 / +230.9 / +303.4 +62.5 / +243.8 / +313.4
Hold, func, SS / TT / FF                  +23.4 / +15.1 / +5.8    +24.3 / +14.4 / +8.4
Setup and hold, shift, SS and FF          +5,100 / +5.8           +5,050.8 / +8.4
Workload power: total                     82.395 mW               82.391 mW
Switching, internal, leakage              2.304, 21.994, 2.097 mW 2.304, 21.986, 2.102 mW
Cells placed, cell area                   68,061, 9,906.5 um2     63,900, 9,551.4 um2
Nets rerouted, sign-off count             2,475                   2,466
Clock-pin slew at TT                      42.1                    not run
Worst slew at SS                          272.9                   not run
Wire length (sign-off)                    836,256 um              850,515 um
Router markers                            0                       0
========================================= ======================= =======================

Setup at SS rises by 29.8 ps over eco-04's and hold at FF by 2.6 ps; the ECO's worst setup path is
at a restart flop's input, as in eco-04, and the base's worst hold path is unchanged by the ECO.

Its base route-07 then failed sign-off's electrical check (``cfg_rst_n`` without a port buffer,
runs/route-07.rst), so eco-06 was not signed off either. The late change was laid out again on
route-08 as eco-07 (runs/eco-07.rst).
