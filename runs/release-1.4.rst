release-1.4: both builds at the release bars, on route-09, the late change as eco-11
====================================================================================

Release 1.4 is commit d67575e. A fresh clone of it, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

which built the base from synthesis to GDS, its pictures and views, ran the base's whole sign-off
and the project's own checks, then built the late change as an ECO on that layout (eco-11: the probe
and ECO syntheses, the rectifier, the ECO stage with the restart flops' own clock buffer on a tree
buffer whose leaves run on a chain that can take them), its views, its equivalence proof and own
checks, and ran its whole sign-off. Each sign-off ran at the release bars, under which nothing may
stay open, and its ``record`` check compared the run's main figures with runs/signoff.csv of the
commit. The run started at 17:05 and ended at 20:12 (187 minutes in all). The record run rec-eco11
of the same ECO layout ran beside it in the working copy (runs/eco-11.rst).

Verdicts
--------

::

    SIGNOFF PASS ptw: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ptw-eco: 31 passed; not applicable: antenna, levels, faults
    signoff-eco: every step passed
    signoff: every step passed

``frozen`` does not apply to the base, and on the ECO it found no change but the 11 removed ties of
the spares that took gates. ASAP7 has no antenna rules, no ``[[fault]]`` is listed, and ``levels``
has nothing to judge in a flat block. signoff/pending has no row.

The base layout came out identical to route-09 and its record run rec-base (final DEF sha256
``28cd76ad...``), and the ECO's final DEF is the one of eco-11 and rec-eco11 (``4810777f...``).
The rectifier printed the counts of eco-10 and eco-11 (466 gates, 11 spares), and the ECO stage
added 1,049 cells and removed 11. The ``record`` check of the ECO sign-off passed (17 of 17 figures
within bounds) against the rows that rec-eco wrote on eco-10, which the release commit holds. Setup
at SS is 2.7 ps below those rows, within the bound of 2% of the period. The rows of rec-eco11 were
committed after the run (0ff2f78). The base's record check passed as well, against rec-base.

Figures
-------

================================= ================= ================= ================= =================
Figure                            ptw 1.3           ptw 1.4           ptw-eco 1.3       ptw-eco 1.4
================================= ================= ================= ================= =================
Setup, func at SS                 +89.9 ps          +88.2 ps          +38.0 ps          +19.9 ps
Hold, func at FF                  +8.4 ps           +9.0 ps           +8.4 ps           +9.0 ps
Setup, shift at SS                +5,127.3 ps       +5,079.5 ps       +5,127.3 ps       +5,079.5 ps
Clock-pin slew at TT (limit 60)   28.3 ps           30.7 ps           29.3 ps           30.7 ps
Worst slew at SS (limit 320)      283.2 ps          290.3 ps          283.2 ps          290.3 ps
Static IR drop, VDD and VSS       1.37%, 1.30%      1.38%, 1.31%      1.37%, 1.30%      1.38%, 1.31%
Power on the workload             82.253 mW         82.581 mW         82.341 mW         82.644 mW
Cell area                         9,441.2 um2       9,493.0 um2       9,586.8 um2       9,591.8 um2
Cells placed                      62,324            62,706            63,733            63,744
Wire length                       797,150 um        815,512 um        846,122 um        843,292 um
Synthesized cells                 49,773            50,456            49,853            51,879
Lookup rate, hit latency          800 M/s, 5        800 M/s, 5        800 M/s, 5        800 M/s, 5
Coverage, lines and branches      100%, 100%        100%, 100%        100%, 100%        100%, 100%
Mutants, all and control          29/30, 17/20      29/30, 16/20      29/30, 18/20      29/30, 17/20
DRC violations, router markers    0, 0              0, 0              0, 0              0, 0
================================= ================= ================= ================= =================

The 1.3 columns are release-1.3's (runs/release-1.3.rst). The 1.4 figures equal those of the record
runs rec-base and rec-eco11. The IR drop of both builds is at ``u_s2wc_ram[2].u_ram`` (VDD, 9.67 mV)
and ``u_s2wc_ram[0].u_ram`` (VSS, 9.18 mV), the worst slew at SS at ``rebuffer4948/A``, and the worst
clock pin at ``u_gpsc.g_valid[6].bits[4]`` of the base. The mutant sample is drawn from the RTL, so
1.4's differs from 1.3's (runs/route-09.rst).

Own checks
----------

On the base (``make signoff``): the report rules of the flow's logs (22 and 25 items), the floorplan
check (6 rules), equivalence of the final netlist with the RTL (EQUIVALENT, exit 0), the scan shift
through 8 chains (11,162 flops), the scan leaf order (5 rules) and its bad-input test, the four-state
reset check of the RTL and the netlist, the SLVT share (1.0%), the outline, the LEF and SDC view
checks, the IR split at six points (within 0.03% of the pin drop) and the SRAM clock-pin slew (77.3
ps of 227). All passed.

On the ECO (``make signoff-eco``): equivalence of the patched netlist with the ECO RTL (EQUIVALENT,
exit 0), the LEF and SDC view checks, the scan shift through 8 chains (11,185 flops), the scan leaf
order with its balance rule (chains 0 to 6 hold 1,550 to 1,578 flops, 28 apart, of the 33 allowed),
the four-state check of the netlist, the SLVT share (1.6%), the outline, the SRAM clock-pin slew
(77.3 ps) and the bad-input test of the rule for the change's own leaf. All passed.

Not run in this release run: the read turns check, the late change's bench and the directed cases of
the mutant survivors, which run in CI (``make bench-check``) and not in ``make signoff``.
