eco-02: the restart flops on the scan chains
============================================

eco-01 (runs/eco-01.rst) left the 23 new restart flops as plain ``DFFHQNx1`` cells on no chain,
although the design has full scan: every flop but the synchronizer and reset-synchronizer stages is
a scan flop. The scan check only traced the chains and counted scan flops that none of them reached,
so it passed eco-01 with 11,070 flops. It now also fails on any plain flop outside those stages. On
the final netlist of eco-01 it said::

    FAIL 23 plain flops outside the synchronizers, such as \u_walk.g_ctx[0].restart$_DFF_P_
    scan: 8 chains traced, 11070 flops, FAIL

and its bad input (``make scan-check-bad``) now also plants one plain flop, which it reports. The base
route-06 passes, with 16 plain flops, all in synchronizer and reset-synchronizer stages.

The fix
-------

The ECO stage (``flow/eco.tcl``, section SCAN) turns each new flop into its scan twin as the base's
floorplan stage did (``SDFHx1``, SE on ``scan_en``), then links it into the chain of the nearest base
scan flop on the same clock, just ahead of that flop. The new flop takes that flop's scan input, and
its own output becomes that flop's scan input. At the patch's first placement the chosen flops lay
0.9 to 4.8 um away (median 1.9 um). Nothing else in the stage changed, and the new scan links are
ordinary free nets for the stage's placement, repair and routing. Hold repair added 788 buffers
(797 on eco-01).

``make eco-gds`` built eco-02 from route-06 twice, once in a trial folder and once in
``build/eco/flow``, with the same figures. ``make eco-checks`` then passed on it: the LEF and SDC
view checks, the scan shift, the four-state reset check of the netlist, the SLVT share and the
outline. ``make eco-equivalence`` proved the patched netlist equal to the ECO RTL with ``scan_en``
held low.

======================================= ============== ==============
Figure, flow (extracted, worst corner)  eco-01         eco-02
======================================= ============== ==============
Cells added, removed                    5,451, 3,753   5,446, 3,753
Cells resized, moved                    0, 0           0, 0
Nets rerouted, flow count               12,556         12,562
Cell area                               9,935.3 um2    9,937.7 um2
Utilization                             53.83%         53.84%
Setup WNS                               +52.2 ps       +54.9 ps
Hold WNS                                +3.1 ps        +3.1 ps
Router markers                          0              0
Scan chains, flops                      8, 11,070      8, 11,093
Plain flops outside the synchronizers   23             0
SLVT share                              2.1%           2.1%
======================================= ============== ==============

Chains 1, 2 and 3 grew by 6, 12 and 5 flops, and chains 0 and 4 to 7 are as long as before. The
longest chain, 1,557 flops, sets the shift time.

Whole sign-off
--------------

``signoff run signoff/ptw-eco.toml --record -j 6`` on ``build/eco/flow`` (commit db23421) took 56
minutes and renewed the ``ptw-eco`` rows of runs/signoff.csv::

    SIGNOFF PASS ptw-eco: 30 passed; not applicable: antenna, levels, faults, record

Every check passed, ``rebuilt`` among them (the ECO's two timing models and two SDC views against
views/eco, and its LEF and pin order against the base's), and ``frozen`` with the 3,753 removed
cells excepted and no other change.

=================================== ============== ============== ==============
Figure, whole sign-off              base           eco-01         eco-02
=================================== ============== ============== ==============
Setup, func at SS                   +88.3 ps       +74.0 ps       +76.6 ps
Hold, func at FF                    +5.8 ps        +5.9 ps        +6.6 ps
Worst slew                          238.3 ps       247.7 ps       249.9 ps
Static IR drop, VDD and VSS         1.37%, 1.30%   1.37%, 1.30%   1.37%, 1.30%
Power on the workload               82.3 mW        82.4 mW        82.4 mW
Wire length                         790,404 um     824,893 um     825,960 um
Cell area                           9,794.7 um2    9,935.3 um2    9,937.7 um2
Coverage, lines and branches        100%, 100%     100%, 100%     100%, 100%
Mutants, all and control            29/30, 17/20   29/30, 18/20   29/30, 18/20
=================================== ============== ============== ==============

The base column is signoff-03 (runs/signoff-03.rst), and eco-01's is its whole run, which failed on
``rebuilt`` alone (runs/eco-01.rst).

Placement in the ECO strip
--------------------------

On eco-02, 40 of the added cells stand in the rows of the ECO strip (y 82.32 to 90.96 um): 20 slew
buffers, 14 setup buffers and 6 hold buffers of the stage's repair. None of the patch's own logic
cells is there. The 22 spares that took new gates were already in the strip.

Not run
-------

- A test pattern set. The scan check shifts a pattern through each chain and does not test the
  restart logic's faults.
