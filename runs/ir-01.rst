ir-01: static drop in the walk-cache corner
===========================================

signoff-01 failed ``ir`` on both rails::

    fail drop/VDD: 9.5236 % (at most 3), 66.7 mV at u_s2wc_ram[0].u_ram (254.35, 12.96)
    fail drop/VSS: 7.4396 % (at most 3), 52.1 mV at u_s2wc_ram[0].u_ram (254.35, 12.576)
    note: static, with ideal supplies: VDD at the 20 points of power.sources; VSS at the 18 points

The power at the workload is 97.8 mW on 0.047 mm2, about 2.1 W/mm2, of which the macros take
92.7 mW (the assumed 5 and 2 mW a macro plus their Liberty power). A walk-cache macro draws
about 4.3 mW on 361 um2.

Where the drop is
-----------------

Worst VDD drop in mV on 20 um tiles of signoff-01's ``ir/VDD.voltage.csv``, north at the top,
west at the left. The walk caches lie in the three rightmost columns of the five lowest rows::

       20    21     -    22    21    22    22     -    19    18    15    13     -     -
       18    18     -    20    20    21    21     -    18    17    15    14    14    14
       20    18    20    20    23    23    21    20    17    17    15    14    17    17
       15    15     -    17    17    19    19     -    16    16    18    23    25    25
       15    15    15    17    18    19    19    16    17    21    23    37    34    28
       13    12    13    14    16    16    15    16    19    25    28    43    45     -
       10    10    11    12    14    14    15    18    22    29    33    49    55     -
        9     9    10    12    13    14    16    19    24    32    36    54    63     -
        9     9    11    12    14    15    16    20    26    34    38    56    67     -

Two things add up there.

- Each bump is fed as one point, a 1.6 um square on its M9 strap. One rail's M9 straps (1.6 um
  every 21.6 um at 0.4 ohm a square) make a sheet of about 5.4 ohm a square, and the current
  crowds into the point. Away from the walk caches this alone gives 10 to 20 mV.
- The walk-cache columns draw about 34 mW in the south-east corner. The nearest VDD bumps stand
  on the strap at x = 223.4 um, and no VDD bump lies over the host column (x 246 to 263 um), so
  its current runs 20 to 30 um sideways on M8 and down through M7 to M5.

Trials
------

We re-ran sign-off's own grid script (``ir/VDD.tcl``, the same powers and grid) with the
sources and layer resistances changed, one change at a time. None of these is in the flow.

================================================= ===========
VDD case                                          Worst drop
================================================= ===========
As signed off, one point a bump                   9.52%
Each bump as a 16 um pad on its strap             5.01%
Pad, and M8 and M9 at half the resistance         3.53%
Pad, and M5 to M7 at half the resistance          3.79%
Pad, and M4 and V4 at half the resistance         4.77%
Pad, and M6, M8 and M9 at half the resistance     3.07%
Pad, and M5 to M9 at half the resistance          2.81%
================================================= ===========

With pads, every tile outside the walk-cache columns stays under 13 mV (1.9%). The columns
reach 21 to 35 mV.

What follows
------------

The miss stands in signoff/pending. The configuration keeps one point a bump, as planned. A
fix needs both a bump model that the die team confirms (pad size, pitch, and whether a bump
lands over the host column) and a stronger grid over the walk caches: about twice the
conductance on M6, M8 and M9 there (M6 straps at 0.544 um, M8 and M9 at 3.2 um) gets to 3.1%
with pads, and M5 and M7 as well to 2.8%, which leaves no room. Moving the walk caches away
from the corner is a floorplan change after RTL freeze. VSS was not re-run; it failed by less
(7.44%) at the same macro.
