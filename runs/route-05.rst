route-05: back inside the utilization target
============================================

route-04 cured the scan enable slew, but the project's outline check then failed on it::

    utilization 54.09%, target 52% +- 2 points
    FAIL utilization 54.09% is off 52% by more than 2 points

Diagnosis
---------

The cell area grew by 157 um2 from route-03. The larger scan enable tree (675 buffers of
``BUFx6f`` and ``BUFx12f``) took about 25 um2 of it; the rest came with a placement that the
new walk-cache grid had moved, and the repairs after it. Most of the area that timing repair adds is hold buffers: route-04
held 10,771 of them (6,928 ``BUFx2`` and 3,842 ``BUFx4``, about 900 um2) for 11,231 flops,
repaired to a margin of 15 ps, where sign-off then found +8.3 ps at FF.

Fix
---

- The hold margin of the repairs is 10 ps.
- The scan enable tree keeps its shape but takes ``BUFx4f`` at the leaves and ``BUFx8`` above
  them; its repair with ``scan_en`` free still holds the slew.

Results
-------

=================================== ============== ==============
Figure                              route-04       route-05
=================================== ============== ==============
Hold buffers                        10,771         9,093
Cell area (no taps or fill)         10,054.0 um2   9,880.5 um2
Utilization                         54.09%         53.71%
Setup WNS at global route           +75.5 ps       +65.5 ps
Hold at global route                +15.0 ps       +10.4 ps
Setup WNS, extracted (router)       +44.8 ps       +24.9 ps
Hold WNS, extracted (router)        +5.5 ps        +6.3 ps
Router markers                      0              0
Sign-off setup, func at SS          +85.7 ps       +62.6 ps
Sign-off hold, func at SS           +19.9 ps       +23.3 ps
Sign-off hold, func at FF           +8.3 ps        +8.0 ps
Sign-off worst slew at SS           252.7 ps       261.3 ps
Sign-off clock slew at TT           28.8 ps        28.1 ps
Sign-off port register skew         24.9 ps        25.3 ps
=================================== ============== ==============

Sign-off figures come from ``--only slack,electrical,clocks``, which passed all items. On
route-05 the project's own checks pass as well: report rules (21 and 20 items), floorplan
and scan structure, equivalence of the final netlist with the RTL, the scan shift through
all eight chains (11,070 flops), the four-state reset check of the final netlist, the SLVT
share (0.5%) and the outline.

Of the 9,093 hold buffers of route-05, 5,073 stand ahead of scan inputs alone, 1,153 ahead of
functional data inputs alone and 2,867 ahead of both or of macro pins. A scan order that
follows the clock tree's leaves, stitched after the tree, would take many of the first kind
away; it is not done.
