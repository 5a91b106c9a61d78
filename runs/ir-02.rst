ir-02: static drop back under 3%
================================

signoff-01 (route-03) failed ``ir`` with 9.52% on VDD and 7.44% on VSS, and route-04 and route-05 kept it
at 9.69% and 7.86%, worst at ``u_s2wc_ram[0]`` in the walk-cache corner. ir-01 traced it to the point feed
of each bump on thin straps and to the walk-cache corner's 34 mW. This run splits the drop by layer,
removes power at its cause, and rebuilds the top of the grid to a budget.

What was read
-------------

``make ir-split`` on signoff-01's current files walks from a pin to its bump, each step along the segment
that carries the most current, and sums current times resistance by layer; the sum must equal the
sign-off's pin drop within 2%, and it did within 0.02% at all six points. In mV:

===== ===================== ================ ============== =====================
Layer VDD ``u_s2wc_ram[0]`` VDD ``u_way[4]`` VDD logic cell VSS ``u_s2wc_ram[0]``
===== ===================== ================ ============== =====================
M9    35.6                  4.0              9.6            14.2
M8    7.8                   4.8              1.4            24.2
M7    6.5                   7.8              2.3            5.5
M6    11.2                  3.3              0.1            4.1
M5    0.6                   0.0              0.1            0.5
M4    3.2                   1.4              0.0            2.8
vias  1.8                   2.0              0.6            0.7
total 66.7                  23.3             14.0           52.1
===== ===================== ================ ============== =====================

The worst VDD pin had 35.6 mV on 15 um of one 1.6 um M9 strap, which carried 9.7 mA from its bump to the
first M8 crossing. The worst VSS path ran 86 um west along one M8 strap. Each rail had a 1.6 um strap every
21.6 um on M8 and M9, a twelfth of each layer. The macro power was 92.7 mW, of which the walk caches drew
4.3 mW each: 2 mW assumed and 2.28 mW from Liberty, almost all of it the clock pin's 1.345 pJ an edge,
which the macro draws in every cycle whether or not it is enabled.

Fixes
-----

- The walk-cache macros are clocked through a clock gate that their own chip enable opens, in the SRAM
  wrapper (commit 5b466cd). This is the one RTL change after freeze. The clock stage hangs each gate's
  clock pin on the channel buffer and puts an ICGx4 beside the macro's clock pin, because the smallest
  gate added about 130 ps to the channel's clock.
- M8 and M9 carry only power, so each rail gets a 1.92 um strap every 6 um on both, the widest metal
  that the deck allows at the spacing of wide metal. Their offsets put a strap of each rail within 2 um
  of each bump centre. The sign-off sources are printed from the DEF by ``flow/bump_sources.py``.
- M5 to M7 are unchanged, so signals lose no track. A trial with M7 doubled (5.4 um pitch) was not needed.

Each design was judged on a routed layout with ``signoff run --only power,ir`` and its own ``--out``:

============================================== ========== ========== ========== ===================
Layout                                         Power      VDD drop   VSS drop   Setup at the router
============================================== ========== ========== ========== ===================
route-05, as signed off in pending             97.8 mW    9.69%      7.86%      +24.9 ps
clock gates alone (trial)                      82.2 mW    5.65%      4.56%      +70.0 ps
clock gates and M8/M9 straps (trial)           82.2 mW    1.37%      passed     +83.9 ps
the same at density 0.45, route-06, signoff-02 82.2 mW    1.37%      1.30%      +67.0 ps
============================================== ========== ========== ========== ===================

The trials ran in their own build folders from the work tree; route-06 is the commits up to 912c314.
The drop maps of signoff-02 are ``runs/ir_VDD.png`` and ``runs/ir_VSS.png`` (``make ir-maps``): no 2 um
tile reaches 21 mV. The budget by layer and the split of signoff-02 are in the Specification, section IR
drop.

Placement density
-----------------

The routed picture of route-03 showed the logic packed south of the band and east of centre, and a
strip along the west edge, by the IOTLB pins, nearly empty. ``make density-map`` gives the standard-cell
density by 20 um column (cell area over the free row area, fill and taps left out). The target
density of global placement, 0.65, caused it: the cells need a third of the free rows, and the placer
packed them to its target where the nets pulled hardest. At 0.45 the logic spreads over the south half:

=============== ======================= =======================
Column (um)     density 0.65 (trial)    density 0.45 (route-06)
=============== ======================= =======================
0 to 20         1.0%                    6.5%
20 to 40        2.9%                    30.7%
80 to 100       59.3%                   39.2%
220 to 240      11.2%                   30.6%
240 to 260      2.0%                    26.0%
=============== ======================= =======================

The response registers (``u_rsp``, 518 flops) moved from a mean x of 57 um to 28 um, next to the
west pins, and the request intake (``u_intake``, 141 flops) from 78 to 65 um, as the Specification's
floorplan places them. On two trials that differed only in density (with M7 straps at twice the
final density), setup at the router went from +92.4 to +106.2 ps and hold from +7.3 to +0.5 ps.
route-06 reads +67.0 and +3.2 ps, against +83.9 and +6.4 ps for the trial at 0.65 with the final grid;
those two also differ in the size of the SRAM clock gates (ICGx1 there, which left the walk caches'
clock 70 ps late), so the difference is not density alone. Sign-off read +88.3 ps setup and +5.8 ps
hold on route-06. The IR drop did not change (1.37% on both), since the standard cells draw 5 mW of
the 82 mW. The map is ``runs/density.png``.

Not checked
-----------

- Current density: ASAP7's LEF gives no limit, and the sign-off does not judge it.
- Dynamic drop, and a bump map of the die: the bumps are the specification's assumption.
