release-1.2: both builds at the release bars, on route-08, the late change as eco-08
====================================================================================

Release 1.2 is commit 3703f73. A fresh clone of it, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

which built the base from synthesis to GDS, its pictures and views, ran the base's whole sign-off
and the project's own checks, then built the late change as an ECO on that layout (eco-08: the
probe and ECO syntheses, the rectifier with its mapping of the patch, the ECO stage), its views,
its equivalence proof and own checks, and ran its whole sign-off. Each sign-off ran at the release
bars, under which nothing may stay open, and its ``record`` check compared the run's main figures
with runs/signoff.csv. The run started at 15:47 and ended at 18:38 (171 minutes in all).

Verdicts
--------

::

    SIGNOFF PASS ptw: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ptw-eco: 31 passed; not applicable: antenna, levels, faults
    signoff-eco: every step passed
    signoff: every step passed

``frozen`` does not apply to the base, and on the ECO it found no change but the 12 removed ties
of the spares that took gates. ASAP7 has no antenna rules, no ``[[fault]]`` is listed, and
``levels`` has nothing to judge in a flat block. signoff/pending has no row.

The base layout came out identical to route-08 (final DEF sha256 ``5138f61b...``, as in the record
run signoff-05), and the ECO's final DEF is the one of its record run (``454d9d01...``, signoff-eco-08 on commit fa7ac10); the rectifier printed the same counts (1,313 gates mapped to 478 cells, 92 inverters replaced, 12 spares) and the ECO stage added 1,209 cells and removed 12. The ``record`` check of both sign-offs passed
(17 of 17 figures within bounds each).

Figures
-------

================================= ================= ================= ================= =================
Figure                            ptw 1.1           ptw 1.2           ptw-eco 1.1       ptw-eco 1.2
================================= ================= ================= ================= =================
Setup, func at SS                 +88.3 ps          +89.9 ps          +32.7 ps          +35.5 ps
Hold, func at FF                  +5.8 ps           +8.4 ps           +5.8 ps           +8.4 ps
Setup, shift at SS                +5,100 ps         +5,127.3 ps       +5,100 ps         +5,127.3 ps
Hold, shift at FF                 +5.8 ps           +8.4 ps           +5.8 ps           +8.4 ps
Clock slew at TT                  26.1 ps of 60     28.3 ps of 60     42.1 ps of 60     56.8 ps
Worst slew at SS                  238.3 ps of 320   283.2 ps of 320   272.9 ps of 320   283.2 ps of 320
Static IR drop, VDD and VSS       1.37%, 1.30%      1.37%, 1.30%      1.37%, 1.30%      1.37%, 1.30%
Power on the workload             82.318 mW         82.253 mW         82.395 mW         82.332 mW
Cell area                         9,794.7 um2       9,441.2 um2       9,906.5 um2       9,557.1 um2
Cells placed                      66,866            62,324            68,061            63,521
Hold buffers                      7,110             2,843             7,147             2,843
Wire length                       790,400 um        797,150 um        836,300 um        844,780 um
Synthesized cells                 49,773            49,773            49,853            49,853
Coverage, lines and branches      100%, 100%        100%, 100%        100%, 100%        100%, 100%
Mutants, all and control          29/30, 17/20      29/30, 17/20      29/30, 18/20      29/30, 18/20
DRC violations, router markers    0, 0              0, 0              0, 0              0, 0
================================= ================= ================= ================= =================

The 1.1 columns are release-1.1's (runs/release-1.1.rst); eco-04's hold buffers are route-06's
7,110 and the ECO's 37. The IR drop on the base is at ``u_s2wc_ram[2].u_ram`` (VDD, 9.6 mV) and
``u_s2wc_ram[0].u_ram`` (VSS, 9.11 mV), as on route-06. The switching, internal and leakage power of
the base are 2.252, 21.919 and 2.082 mW.

Own checks
----------

On the base (``make signoff``): the report rules of the flow's logs (21 and 24 items), the floorplan
check (6 rules), equivalence of the final netlist with the RTL (EQUIVALENT, exit 0), the scan shift
through 8 chains (11,070 flops), the scan leaf order (4 rules) and its bad-input test, the four-state
reset check of the RTL and the netlist, the SLVT share (0.4%), the outline (52.73%), the LEF and SDC
view checks, the IR split at six points (within 0.02% of the pin drop) and the SRAM clock-pin slew
(77.2 ps of 227). All passed.

On the ECO (``make signoff-eco``): equivalence of the patched netlist with the ECO RTL (EQUIVALENT,
exit 0), the LEF and SDC view checks, the scan shift (11,093 flops), the scan leaf order (4 rules;
the 23 restart flops on chain 5, 1,573 flops), the four-state reset check of the netlist, the SLVT
share (1.3%), the outline and the SRAM clock-pin slew (77.2 ps of 227). All passed.

An earlier run, of commit 702a616
---------------------------------

A release run of commit 702a616 started at 14:19 in a fresh clone. Its base sign-off ended in
``SIGNOFF PASS ptw: 30 passed`` with the same DEF and figures as above, and then the project's own
IR split (``make ir-split``) failed at its third point, the worst logic pin within 5 um of (130, 60)::

    VDD pin _077898_ VDD at 129.384 57.510, path from M1 129.474 57.510
    FAIL path sum 3.277 mV, least path sum 3.277 mV, pin drop 3.353 mV, off by 2.27% (limit 2%)

The split started its path at the rail node nearest the pin. The solver's voltage file shows that a
pin between two rail nodes takes the voltage of the node before it: filler pins 0.09 to 0.108 um past
a node read that node's voltage. With that rule (commit 5da6d68) the six points agree within 0.02%
on the same data, and the check's three bad-input cases still fail as expected. The run was stopped
during the ECO's rectifier, so it has no ECO verdict, and it released nothing.

Not run
-------

- A test pattern set for either build.
- DRC and LVS of the handed-off GDS beyond sign-off's own, which read the same layouts.

Run rows: release-1.2-702a616-ptw, release-1.2-ptw and release-1.2-ptw-eco.
