route-08: route-07 with the asynchronous resets buffered
========================================================

route-07 (runs/route-07.rst) ordered the scan chains by clock leaf, derived the hold margins and
added a hold repair on extracted wires, but sign-off's electrical check found ``cfg_rst_n`` meeting
logic with no buffer. route-08 is the same flow with one change at placement: ``core_rst_n`` and
``cfg_rst_n`` each get a BUFx4 port buffer by hand, as ``scan_en`` and ``test_mode`` already did,
and the two are held (dont_touch) so that no repair removes them. The first try named the buffers
wrongly (the command adds a number to the name), and the placement report rules caught the
warning. Every figure below comes from commit 6916c51 (``make finish``, base DEF sha256
``5138f61b...``) unless a line says otherwise. The first version of this record gave the digest as
``50a6df11...``, which is not that of the DEF that the flow wrote (its log prints ``5138f61b...``,
and the release run rebuilt the same file).

The extra buffers change global placement, so route-08 is a new layout and not route-07 with two
cells more: placement, tree and repairs all differ. The synthesized netlist, outline, pins, pin
order and macro placement are still route-06's, and ``views/ptw.lef`` and ``views/ptw_pins.txt`` are
byte for byte the same.

Scan chains
-----------

``make scan-leaves`` on the final DEF:

===== ====== ====== ============= ============== ================
Chain Flops  Leaves Leaf changes  Hold buffers   Link length um
===== ====== ====== ============= ============== ================
0     1,543  66     65 (1,265)    9 (916)        3,515 (3,500)
1     1,548  90     89 (1,105)    8 (702)        5,334 (4,416)
2     1,546  171    170 (1,214)   8 (829)        10,617 (4,220)
3     1,546  101    100 (1,324)   11 (996)       5,379 (3,841)
4     1,540  108    107 (1,222)   14 (754)       6,085 (3,725)
5     1,550  125    124 (831)     4 (336)        8,054 (5,158)
6     1,541  126    125 (734)     13 (361)       7,516 (4,976)
7     256    15     14 (82)       1 (0)          653 (981)
All   11,070 802    794 (7,777)   68 (4,894)     47,154 (30,816)
===== ====== ====== ============= ============== ================

Figures in brackets are route-06's. Chains 0 to 6 hold 1,540 to 1,550 flops, 10 apart, against 34
sinks on the largest ``core_clk`` leaf.

- No hold buffer stands between two flops of one leaf. The 143 same-leaf links that pass through
  any cell pass through logic or repair buffers that also feed functional loads.
- 47 leaf changes carry one hold buffer, 3 carry two and one carries four. At FF on the flow's
  extraction each of those four inputs ends with room to spare, so the extra buffers were not
  needed at the end; the stage estimates asked for them:

  ====================================== ======= ======= ======= ===== ======= =======
  Scan input (from)                      Launch  Capture CRPR    Hold  Buffers Slack
  ====================================== ======= ======= ======= ===== ======= =======
  ``g_ctx[20].htable[40]`` (ctx 15)      180.9   221.6   -14.8   8.5   4       +48.1
  ``g_ctx[14].gtable[39]`` (ctx 15)      190.5   223.9   -11.9   9.1   2       +29.5
  ``g_ctx[11].gtable[31]`` (ctx 13)      186.4   221.6   -19.5   9.1   2       +34.0
  ``u_inv.g_slot[2].word[25]`` (slot 3)  189.4   230.0   -14.5   8.4   2       +24.8
  ====================================== ======= ======= ======= ===== ======= =======

  Launch and capture are the clock arrivals at FF in ps, CRPR the reconvergence pessimism given
  back, and the uncertainty is 10 ps on each. Clock to QN is 34 to 42 ps. Each link enters a
  branch of the tree whose clock comes 33 to 41 ps later; one of the four buffers of the first
  link also feeds logic.
- 11 hold buffers sit on the links from the scan input ports of chains 0, 1, 2 and 7 to their
  first flops, which meet the ports' budget (minimum input delay 0 from the reference register).

Hold buffers
------------

``flow/hold_buffers.py`` on the final netlists:

============================= ======== ======== ========
Hold buffers                  route-06 route-07 route-08
============================= ======== ======== ========
Ahead of scan inputs alone    4,860    77       66
Ahead of flop data inputs     1,398    2,045    2,240
Ahead of SRAM inputs          617      769      392
Ahead of other logic inputs   199      288      137
Mixed kinds                   36       3        8
All                           7,110    3,182    2,843
Of them behind input ports    1,129    1,402    1,195
Added at the tree repair      4,744    1,354    1,066
Added at global route         2,366    1,767    1,596
Added on extracted wires      --       61       181
============================= ======== ======== ========

The repair on extracted wires found one endpoint under its 6 ps margin, ``u_axi.cap_id[0]`` at
-1.4 ps (the same endpoint as on route-06 and route-07), and added 181 buffers and resized 136
cells before it ended at +8.5 ps. Its view after the first change is not the extraction's, and we
did not look into why it does so much for one endpoint. The buffers ahead of flop data are more
than route-06's; the causes of that kind and of the SRAM and port kinds are discussed in
runs/route-07.rst and were not fixed at the tree.

``make hold-gap HOLD_GAP_MARGIN=7`` on route-08 finds 21 endpoints within 6 ps above the margin by
each estimate, which overstate the extracted slack there by at most 0.49 ps (placement) and 0.44 ps
(global route). The margins derived on route-06 stand.

Sign-off
--------

The record run signoff-05 ran ``signoff run signoff/ptw.toml --only
placement,routing,power,slack,exceptions,constrained,clocks,electrical --record`` on this layout and
renewed the ``ptw`` rows of runs/signoff.csv: SIGNOFF PARTIAL, 8 of 8 run checks passed, the
electrical check among them. The other checks (function, logic, DRC, LVS, IR drop, views) were not
run on route-08; they are for the release run. The project's own checks on route-08 all passed
(report rules, final floorplan and scan rules, SLVT share 0.4%, outline, SRAM clock pins at 77.2 ps
of 227, scan leaves, scan shift through 11,070 flops, the final netlist's equivalence proof and the
four-state reset check of the netlist).

============================== ============================ ==================================
Figure                         route-06 (signoff-03)        route-08 (signoff-05)
============================== ============================ ==================================
Cells placed, cell area        66,866, 9,794.7 um2          62,324, 9,441.2 um2
Workload power                 82.318 mW                    82.253 mW
Switching, internal, leakage   2.263, 21.967, 2.088 mW      2.252, 21.919, 2.082 mW
Setup, func, SS / TT / FF      +88.3 / +229.7 / +303.6 ps   +89.9 / +233.0 / +304.6 ps
Hold, func, SS / TT / FF       +23.7 / +15.1 / +5.8 ps      +24.9 / +13.9 / +8.4 ps
Setup, shift, SS / TT / FF     +5,100 / +5,395 / +5,554 ps  +5,127.3 / +5,407.2 / +5,563.8 ps
Hold, shift, SS / TT / FF      +23.7 / +15.1 / +5.8 ps      +24.9 / +13.9 / +8.4 ps
Clock-pin slew at TT           26.1 ps                      28.3 ps
Worst slew at SS               238.3 ps                     283.2 ps
Wire length (sign-off)         790,404 um                   797,150 um
Scan leaf changes              7,777                        794
Global-route overflow          0                            0
Router markers                 0                            0
============================== ============================ ==================================

route-06's power split is from run r06-power (``--only power`` on a build of commit 52d6791). Every
figure that release 1.2 is held to is on the right side of route-06's: hold buffers 2,843 against 7,110,
cell area 9,441.2 against 9,794.7 um2, power 82.253 against 82.318 mW (the macros draw 77.1 mW of
both), setup at SS +89.9 against +88.3 ps and hold at FF +8.4 against +5.8 ps. Hold at TT is 1.2 ps
lower than route-06's, and the worst slew rose by 44.9 ps to 283.2 ps of 320.

Run rows: route-08 and signoff-05.
