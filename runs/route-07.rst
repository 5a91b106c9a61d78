route-07: scan chains by clock leaf, derived hold margins, hold repair on extracted wires
=========================================================================================

route-06 carried 7,110 hold buffers, 4,860 of them ahead of scan inputs alone. Its chains were
stitched after the first global placement as one serpentine over 10 um bands, before the clock
tree existed, so neighbours on a chain hung on different leaves 7,777 times out of 11,062 links.
route-07 keeps the synthesized netlist, constraints, outline, pins, pin order and macro placement of
route-06. Its placement is route-06's, byte for byte (``4_place.def``), and its clock tree is
built from the same placement by the same commands. Every figure below comes from commit 93895bd
(``make finish``, base DEF sha256 ``30fac017...``) unless a line says otherwise.

What changed
------------

- ``flow/cts.tcl`` stitches the chains again once the tree and the scan-enable tree stand, before
  the repair (``stitch_scan_chains_by_leaf`` in ``flow/scan.tcl``). Every scan input is unhooked,
  the buffers and inverters that placement put on the old links go (87), and the flops are linked
  in the order of a walk down the clock tree from the port side: at each tree net the branches are
  taken nearest first from where the walk stands, and the flops of a leaf follow each other in
  nearest-neighbour order. The walk is cut into chains 0 to 6 at the leaf boundaries nearest to
  equal shares; chain 7 takes the ``cfg_clk`` tree the same way. The port buffers of the scan
  ports stay, so ports, sides and order are unchanged.
- The placement-stage serpentine stays. CI stops at placement, and its floorplan and scan checks
  read the chains there; the leaf order is checked on the final DEF by ``make scan-leaves``.
- ``flow/settings.tcl``: the hold margins of the tree and global-route repairs are derived below
  (7 ps each, were 10). The ECO keeps its 10 ps.
- ``flow/finish.tcl`` repairs hold once more on the extracted wires of the routed layout, to 6 ps,
  and routes again only the nets that the repair or legalization touched.

Which corners each repair sees: the repairs at placement, tree and global route, and the one on
extracted wires, all load the SS and FF libraries as two corners (``read_corner_views``) and take
setup and hold at the worse of the two. Hold binds at FF everywhere. TT is seen by no repair.

Hold margins
------------

``make hold-gap`` times one netlist three ways: the global-route checkpoint with placement
estimates (the tree repair's view), the same with its global routes (the global-route repair's
view), and the final layout on its extracted wires. The global-route checkpoint holds the final
netlist of route-06, since detailed routing and fill add no logic there. The margin must cover the
most by which a stage's estimate overstates the extracted slack at the endpoints that the repair
holds near its margin (estimate within 6 ps above 10 ps on route-06):

============== ========= ======== ======= ======= ======= =============
Estimate       Endpoints Mean     Median  99%     Most    Margin chosen
============== ========= ======== ======= ======= ======= =============
Placement      1,035     -0.75    -0.47   +3.01   +6.05   7 ps
Global route   918       -0.51    -0.33   +4.00   +6.48   7 ps
============== ========= ======== ======= ======= ======= =============

Figures are estimate minus extracted slack in ps at FF, on route-06 (``make hold-gap
FLOW_DIR=...`` on a build of commit 52d6791). 906 of the 918 held endpoints were scan inputs.

The derivation missed one kind of endpoint. On the first leaf-ordered layout the global-route
estimate gave ``axi_rid[0]`` to ``u_axi.cap_id[0]$_DFF_P_/D`` +20.7 ps and extraction -6.0 ps: the
estimate put 22.4 fF on the net behind the port buffer where extraction found 14.9 fF, and the
buffer's delay fell from 48.5 to 22.5 ps. On route-06 the same endpoint read +19.9 and +3.2 ps; it
was the flow's worst hold there. Such nets are not found by a margin, so the last repair now runs on
the extracted wires. Its margin of 6 ps is route-06's sign-off hold at FF (+5.8 ps), rounded up,
since the flow's extraction read 2.6 ps below sign-off at route-06's worst endpoints. On route-07
it found 2 endpoints under 6 ps and added 61 buffers, and 120 nets were routed again with no
router violation. The repair's own view after its first change is not the extraction's; we did
not look further into why it added more than two.

On route-07 itself, ``make hold-gap HOLD_GAP_MARGIN=7`` finds only 20 endpoints within 6 ps above
the margin by placement estimates and 17 by global routes, and overstatements of at most 0.16 and
0.10 ps there.

Scan chains
-----------

``make scan-leaves`` on the final DEF (``flow/scan_leaves.py``, links in ``scan_links.tsv``):

===== ====== ====== ============= =============== ================
Chain Flops  Leaves Leaf changes  Hold buffers    Link length um
===== ====== ====== ============= =============== ================
0     1,545  62     61 (1,265)    10 (916)        3,451 (3,500)
1     1,545  87     86 (1,105)    15 (702)        4,417 (4,416)
2     1,542  177    176 (1,214)   11 (829)        12,515 (4,220)
3     1,558  123    122 (1,324)   7 (996)         6,467 (3,841)
4     1,538  97     96 (1,222)    12 (754)        5,810 (3,725)
5     1,536  112    111 (831)     14 (336)        6,340 (5,158)
6     1,550  122    121 (734)     12 (361)        7,913 (4,976)
7     256    15     14 (82)       1 (0)           650 (981)
All   11,070 795    787 (7,777)   82 (4,894)      47,563 (30,816)
===== ====== ====== ============= =============== ================

Figures in brackets are route-06's. Hold buffers are the repair's (``hold*``) on the path from a
flop's output, or a scan input port, to the next scan input; chains 0 to 6 hold 1,536 to 1,558 flops,
22 apart, against 34 sinks on the largest ``core_clk`` leaf.

- Leaf changes: 66 of the 82 buffers are on 58 of the 787 leaf changes, 53 with one buffer and 5
  with two. Each pair is on a link into a later branch of the tree (capture clock 28
  to 40 ps after launch at FF, 5 to 27 ps of it given back as reconvergence pessimism), and each such
  input ends at +32.1 to +95.0 ps at FF, so one buffer would have done. The five are ahead of
  ``u_walk.g_ctx[14].id[2]``, ``u_axi.cap_valid``, ``u_walk.g_ctx[8].htable[31]``,
  ``u_inv.g_slot[3].word[21]`` and ``u_gpsc.wr_key[29]`` (the last one's two also feed logic).
- Between flops of one leaf there are 3 hold buffers, on one link (chain 1, ``u_gpsc.wr_dom[5]``
  to ``u_gpsc.wr_key[28]``). They serve the functional load that shares the link's last inverter,
  not the scan input, which ends at +107.6 ps at FF: clock to QN 33.2 ps, library hold time 0.8 ps,
  skew 30.9 ps of which reconvergence pessimism gives back 30.5, uncertainty 10 ps.
- The other 16 are on the links from the scan input ports of chains 0, 1, 4, 5 and 7 to their
  first flops, whose budget (minimum input delay 0 from the reference register) they meet.
- The chains are 54% longer than route-06's serpentine. Within a leaf the nearest-neighbour order
  gives links of 3.4 um on average; untangling each leaf's order (reversing any stretch that
  shortens it) cut the total to 44.7 mm in a trial, but the layout came out with more wire
  (806.7 mm), more cells and 21 ps less setup slack, so it was not kept.

Trials
------

- route-07a, the first leaf order: a tour over the leaves by place, nearest first, that charged a
  leaf whose clock came more than 5 ps after the current one's 10 um for each ps beyond. The links
  still carried 701 hold buffers, and 150 leaf changes took two or more, although the leaves on
  either side of a change had clock arrivals within 2 ps of each other on average at FF. The hold check between two
  leaves keeps the 5% derates on both clock paths below the buffer they share: on route-07 the
  reconvergence pessimism gives back 30.5 ps between two flops of one leaf, and 5 to 27 ps on the
  leaf changes listed above. The walk down the tree keeps the unshared part short. Its first
  layout also showed the ``u_axi.cap_id[0]`` miss above.
- route-07b: the SRAM input nets held out of the global-route hold repair (below).
- route-07c: each leaf's order untangled (above).

Hold buffers by kind
--------------------

``flow/hold_buffers.py`` on each final netlist, by the pins that a buffer reaches through other
buffers (a buffer reaching two kinds counts under both names):

============================= ======== ========
Hold buffers                  route-06 route-07
============================= ======== ========
Ahead of scan inputs alone    4,860    77
Ahead of flop data inputs     1,398    2,045
Ahead of SRAM inputs          617      769
Ahead of other logic inputs   199      288
Mixed kinds                   36       3
All                           7,110    3,182
Of them behind input ports    1,129    1,402
Added at the tree repair      4,744    1,354
Added at global route         2,366    1,767
Added on extracted wires      --       61
============================= ======== ========

The buffers ahead of flop data (647 more) and SRAM inputs (152 more) rose, and so did those behind
input ports (273 more). We have not traced why. One difference we see is that the repairs used more fast cells (SLVT 1.7% of cells against 0.9%,
LVT 3.6% against 2.5%), which shortens data paths. We looked at two of these kinds at the tree:

- SRAM inputs. The macros' clock taps sit 4.5 to 12.2 ps from the registers' mean arrival at SS, as
  in route-06, so the tree sets no skew there worth moving. The buffers come from the global-route
  estimate: with the macros' clock nets on wide channel wires, it puts their clock pins 33 ps later
  on average than extraction does, so it asks for hold that extraction does not, and the least hold
  slack of any SRAM input on route-07's extracted layout is +28.9 ps (``make hold-gap``). The trial route-07b held
  the SRAM input nets out of the global-route hold repair and left them to the repair on extracted
  wires: SRAM-input buffers fell to 607, but the repair buffered further up instead (other logic
  inputs rose to 426), setup fell to +48.5 ps on the flow's extraction, and the total went down by
  10. It was not kept.
- Port registers. A port's minimum input delay of 0 counts from the reference register, the one
  nearest the registers' mean arrival (FF mean 199.7 ps). Registers behind clock gates arrive later:
  ``u_axi.cap_id[*]``, behind ``u_axi.u_cap_gate``, at 229 ps at FF, so each such port needs some
  40 ps of delay. Moving those registers to earlier taps of the tree is possible, as setup from the
  ports has 450 to 650 ps of budget, but it was not tried. The budgets stay as the specification
  gives them.

Sign-off
--------

The record run signoff-04 ran ``signoff run signoff/ptw.toml --only
placement,routing,power,slack,exceptions,constrained --record`` on this layout (commit a017593 with
route-07's views) and renewed the ``ptw`` rows of runs/signoff.csv: SIGNOFF PARTIAL, 6 of 6 run
checks passed. ``--only clocks,electrical`` on the same layout (run q-ptw) then failed the
electrical check (below), and we stopped it before its clock check ended. route-06's power split
comes from ``--only power`` on a build of commit 52d6791 (run r06-power).

============================== ============================ ==================================
Figure                         route-06                     route-07
============================== ============================ ==================================
Cells placed, cell area        66,866, 9,794.7 um2          62,826, 9,447.1 um2
Workload power                 82.318 mW                    82.315 mW
Switching, internal, leakage   2.263, 21.967, 2.088 mW      2.264, 21.958, 2.093 mW
Setup, func, SS / TT / FF      +88.3 / +229.7 / +303.6 ps   +111.8 / +245.5 / +312.3 ps
Hold, func, SS / TT / FF       +23.7 / +15.1 / +5.8 ps      +24.3 / +14.4 / +8.4 ps
Setup, shift, SS / TT / FF     +5,100 / +5,395 / +5,554 ps  +5,050.8 / +5,367.0 / +5,533.4 ps
Hold, shift, SS / TT / FF      +23.7 / +15.1 / +5.8 ps      +24.3 / +14.4 / +8.4 ps
Clock-pin slew at TT           26.1 ps                      not run
Worst slew at SS               238.3 ps                     288.9 ps
Wire length (sign-off)         790,404 um                   804,212 um
Scan leaf changes              7,777                        787
Global-route overflow          0                            0
Router markers                 0                            0
============================== ============================ ==================================

The worst hold at FF is now a link between two SLVT scan flops of one leaf (``u_inv.act_keep[27]``
to ``u_inv.act_keep[26]``, leaf 132): clock to QN 25.7 ps, library hold time 7.2 ps, uncertainty
10 ps, 29.3 ps of launch-to-capture skew of which reconvergence pessimism gives back 29.1 ps, slack
+8.4 ps. route-06's worst was a scan link between contexts (``u_walk.g_ctx[3].gtable[22]`` to
``u_walk.g_ctx[0].gtable[22]``, +5.8 ps).

Setup in mode shift is 49 ps lower than route-06's. Its worst path is the register read from
``reg_addr[10]`` to ``u_regs.cfg_reg_rdata[15]`` on ``cfg_clk`` (10 ns period, 4 ns input budget),
which ends 5,050.8 ps early at SS. The decode carries two inverter pairs that the repairs put in, and
the capture register's clock arrives 26.6 ps before the reference register's. Func mode times the
same path with the same clock, so its worst figure stays that of ``core_clk``.

The electrical check failed on one item: ``cfg_rst_n`` meets logic with no buffer between. The
asynchronous resets get no buffer from ``buffer_ports``. On route-06 each had one by chance, a
buffer that placement's repair had put in, and on route-07 the repair at the tree removed 836
buffers, that one among them (route-06: none). route-08 gives both resets their own port buffers at
placement and holds them (runs/route-08.rst), so route-07 was not signed off and nothing of it is
handed off.

Run rows: route-07a, route-07b, route-07c (trials in the work tree), route-07 and signoff-04.
