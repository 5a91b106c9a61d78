route-01: pins at the foot of a walk-cache macro
================================================

The first route took the tree of cts-01 after its fix through global routing, repair on the
global routes, the antenna check and detailed routing on M2 to M7. Global routing ended
without overflow at +82.7 ps of setup and +15.0 ps of hold, so detailed routing went on.

What failed
-----------

Six markers stayed after seven rounds of the router, all M4 spacing at the walk caches::

    [WARNING DRT-9934] 6 pins can be entered only through a routing blockage or too near one
        (first: u_s2wc_ram\[1\].u_ram/rd_out[0]).
    Violations left: 6 Metal Spacing on M4.
      1 at ( 229.97 23.76 ) - ( 229.99 23.81 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 245.99 23.76 ) - ( 246.01 23.81 ): pins or wires hemmed in by obstructions or supply wires

The channel buffer of the walk caches, a ``BUFx12f``, also broke its slew limit on the
extracted wires (344.6 ps against 320 ps).

Diagnosis
---------

The four macros of each walk-cache column were stacked edge to edge. The lowest read-data
pin of a ``fakeram7_128x64`` (``rd_out[0]``) lies 48 nm above the macro's edge, and the macro
below it has an M4 obstruction up to that edge. Any wire onto the pin breaks the spacing to
that obstruction, in each of the three upper macros of both columns. No setting of the
router can mend it. The slew is the 200 fF of eight clock pins behind one buffer at the SS
corner.

Fix
---

- The floorplan leaves 0.48 um (ten M4 tracks) between the macros of a column
  (``cache_gap``); the column's top moves from 88.56 to 90.0 um, still clear of the band.
  The floorplan check allows that gap.
- The channel buffers are ``BUFx24``, which gives 154 to 163 ps at the walk-cache clock pins.

Results
-------

=============================== ============ ============
Figure                          route-01     route-02
=============================== ============ ============
Overflow after global routing   0            0
Router markers                  6            0
Slew at the walk-cache buffer   344.6 ps     no violation
Setup WNS at global route       +82.7 ps     +81.8 ps
=============================== ============ ============

route-02 also ran on the netlist of the current RTL (49,782 cells from synthesis, 57,823
placed), which the flow has used since. Its finish stage stopped at the fillers; see route-02.
