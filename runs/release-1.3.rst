release-1.3: both builds at the release bars, on route-08, the late change as eco-09
====================================================================================

Release 1.3 is commit 83a3fe3. A fresh clone of it, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

which built the base from synthesis to GDS, its pictures and views, ran the base's whole sign-off
and the project's own checks, then built the late change as an ECO on that layout (eco-09: the
probe and ECO syntheses, the rectifier with its mapping of the patch, the ECO stage with the restart
flops' own clock buffer and the planned long nets), its views, its equivalence proof and own checks,
and ran its whole sign-off. Each sign-off ran at the release bars, under which nothing may stay
open, and its ``record`` check compared the run's main figures with runs/signoff.csv. The run
started at 21:39, 2.5 hours into the session, after the ECO stage's trials and the record run
signoff-eco-09 (runs/eco-09.rst), and ended at 00:19 (160 minutes in all).

Verdicts
--------

::

    SIGNOFF PASS ptw: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ptw-eco: 31 passed; not applicable: antenna, levels, faults
    signoff-eco: every step passed
    signoff: every step passed

``frozen`` does not apply to the base, and on the ECO it found no change but the 12 removed ties of
the spares that took gates. ASAP7 has no antenna rules, no ``[[fault]]`` is listed, and ``levels``
has nothing to judge in a flat block. signoff/pending has no row.

The base layout came out identical to route-08 (final DEF sha256 ``5138f61b...``, as in releases
1.2 and the record run signoff-05), and the ECO's final DEF is the one of eco-09 and its record run
signoff-eco-09 (``64ef4dd7...``). The rectifier printed release 1.2's counts (1,313 gates mapped to
478 cells, 92 inverters replaced, 12 spares), and the ECO stage added 1,421 cells and removed 12.
The ``record`` check of the ECO sign-off passed (17 of 17 figures within bounds), against the rows
that signoff-eco-09 wrote; the base's passed as well.

Figures
-------

================================= ================= ================= ================= =================
Figure                            ptw 1.2           ptw 1.3           ptw-eco 1.2       ptw-eco 1.3
================================= ================= ================= ================= =================
Setup, func at SS                 +89.9 ps          +89.9 ps          +35.5 ps          +38.0 ps
Hold, func at FF                  +8.4 ps           +8.4 ps           +8.4 ps           +8.4 ps
Setup, shift at SS                +5,127.3 ps       +5,127.3 ps       +5,127.3 ps       +5,127.3 ps
Clock-pin slew at TT (limit 60)   28.3 ps           28.3 ps           56.8 ps           29.3 ps
Worst slew at SS (limit 320)      283.2 ps          283.2 ps          283.2 ps          283.2 ps
Static IR drop, VDD and VSS       1.37%, 1.30%      1.37%, 1.30%      1.37%, 1.30%      1.37%, 1.30%
Power on the workload             82.253 mW         82.253 mW         82.332 mW         82.341 mW
Cell area                         9,441.2 um2       9,441.2 um2       9,557.1 um2       9,586.8 um2
Cells placed                      62,324            62,324            63,521            63,733
Wire length                       797,150 um        797,150 um        844,780 um        846,122 um
Synthesized cells                 49,773            49,773            49,853            49,853
Coverage, lines and branches      100%, 100%        100%, 100%        100%, 100%        100%, 100%
Mutants, all and control          29/30, 17/20      29/30, 17/20      29/30, 18/20      29/30, 18/20
DRC violations, router markers    0, 0              0, 0              0, 0              0, 0
================================= ================= ================= ================= =================

The 1.2 columns are release-1.2's (runs/release-1.2.rst). The base's IR drop is at
``u_s2wc_ram[2].u_ram`` (VDD, 9.6 mV) and ``u_s2wc_ram[0].u_ram`` (VSS, 9.11 mV), its worst slew at
``_067341_/A2``, as in 1.2. The ECO's worst clock pin is ``u_walk.g_ctx[9].restart`` on its own leaf.

Against the issue's bars for ``ptw-eco``: no clock net that takes a restart flop is above 40 ps at TT
(29.3 ps, on the one net that takes them); setup at SS is above eco-08's +35.5 ps and hold at FF at
+8.4 ps; 263 repair buffers stand outside the strip and channels (eco-08: 696), with 665 planned
buffers there as well; the global-route overflow after the repair is 259 tracks after its own
router call and 89 after two more (eco-08: 181 after one, runs/eco-09.rst); the worst slew at SS is
283.2 ps, as in eco-08.

Own checks
----------

On the base (``make signoff``): the report rules of the flow's logs (21 and 24 items), the floorplan
check (6 rules), equivalence of the final netlist with the RTL (EQUIVALENT, exit 0), the scan shift
through 8 chains (11,070 flops), the scan leaf order (5 rules) and its bad-input test, the four-state
reset check of the RTL and the netlist, the SLVT share (0.4%), the outline, the LEF and SDC view
checks, the IR split at six points (within 0.01% of the pin drop at the worst pin) and the SRAM
clock-pin slew (77.2 ps of 227). All passed.

On the ECO (``make signoff-eco``): equivalence of the patched netlist with the ECO RTL (EQUIVALENT,
exit 0), the LEF and SDC view checks, the scan shift (11,093 flops), the scan leaf order (5 rules,
``eco_leaves`` among them: the 23 restart flops in one run on chain 5, positions 723 to 745 of
1,573) and the bad-input test of the ECO rule (the clock buffer moved to another tree buffer), the
four-state reset check of the netlist, the SLVT share (1.5%), the outline and the SRAM clock-pin
slew (77.2 ps of 227). All passed.

Not run
-------

- A test pattern set for either build.
- DRC and LVS of the handed-off GDS beyond sign-off's own, which read the same layouts.

Run rows: release-1.3-ptw and release-1.3-ptw-eco.
