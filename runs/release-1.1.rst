release-1.1: both builds at the release bars, the late change as eco-04
=========================================================================

Release 1.1 is commit 3bf917d. A fresh clone of it, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

which built the base from synthesis to GDS, its pictures and views, ran the base's whole sign-off
and the project's own checks, then built the late change as an ECO on that layout (eco-04: the
probe and ECO syntheses, the rectifier with its mapping of the patch, the ECO stage), its views,
its equivalence proof and own checks, and ran its whole sign-off. Each sign-off ran at the release
bars, under which nothing may stay open, and its ``record`` check compared the run's main figures
with runs/signoff.csv. The run started at 01:06 and ended at 03:34 (148 minutes in all).

Verdicts
--------

::

    SIGNOFF PASS ptw: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ptw-eco: 31 passed; not applicable: antenna, levels, faults
    signoff-eco: every step passed
    signoff: every step passed

``frozen`` does not apply to the base, and on the ECO it found no change but the 11 removed ties
of the spares that took gates. ASAP7 has no antenna rules, no ``[[fault]]`` is listed, and
``levels`` has nothing to judge in a flat block. signoff/pending has no row.

The base layout came out identical to route-06 (its final DEF has the sha256 ``d40b37f6...``, as in
signoff-03 and release-1.0), and the ECO's final DEF is the one of its recorded run (``87ee7f3b...``,
signoff-eco-04 on commit 1bfd71b), so every figure equals the recorded one: the ``record`` check of
both sign-offs passed (17 of 17 figures within bounds each). The rectifier in the clone printed the
same counts as in runs/eco-04.rst (1,313 gates mapped to 479 cells, 92 inverters replaced, 11 spares,
1,206 cells added by the ECO stage, router markers none). The two layout pictures that the run drew
equal the committed ones pixel for pixel (same header, palette and image data) and differ only in
their text and time chunks.

The ECO's clock slew at TT is 42.1 ps against a limit of 60 ps, at the clock pin of
``u_walk.g_ctx[14].restart`` on ``clknet_leaf_175_core_clk``, the leaf that 22 of the 23 restart
flops joined (45 sinks; runs/eco-04.rst).

Figures
-------

================================= ================= =================
Figure                            ptw               ptw-eco
================================= ================= =================
Setup, func at SS                 +88.3 ps          +32.7 ps
Hold, func at FF                  +5.8 ps           +5.8 ps
Setup, shift at SS                +5,100 ps         +5,100 ps
Hold, shift at FF                 +5.8 ps           +5.8 ps
Clock slew at TT                  26.1 ps of 60     42.1 ps of 60
Worst slew                        238.3 ps of 320   272.9 ps of 320
Static IR drop, VDD and VSS       1.37%, 1.30%      1.37%, 1.30%
Power on the workload             82.3 mW           82.4 mW
Cell area                         9,794.7 um2       9,906.5 um2
Wire length                       790,400 um        836,300 um
Synthesized cells                 49,773            49,853
Coverage, lines and branches      100%, 100%        100%, 100%
Mutants, all and control          29/30, 17/20      29/30, 18/20
Record, figures within bounds     17 of 17          17 of 17
Cells added, removed (ECO)        --                1,206, 11
Patch gates and flops (ECO)       --                479 and 23
================================= ================= =================

Own checks
----------

On the base (``make signoff``): the report rules of the flow's logs (21 and 20 items), the floorplan
check (6 rules), equivalence of the final netlist with the RTL (EQUIVALENT, exit 0), the scan shift
through 8 chains (11,070 flops), the four-state reset check of the RTL and the netlist, the SLVT share
(0.9%), the outline (53.52%), the LEF and SDC view checks, the IR split and the SRAM clock-pin slew
(77.3 ps of 227). All passed.

On the ECO (``make signoff-eco``): equivalence of the patched netlist with the ECO RTL (EQUIVALENT,
exit 0), the LEF and SDC view checks, the scan shift (11,093 flops), the four-state reset check of
the netlist, the SLVT share (1.7%), the outline (53.77%) and the SRAM clock-pin slew (77.3 ps of 227).
All passed.

An earlier run
--------------

A release run of commit 3e765cd (the late change as eco-03) started at 23:02 the evening before in a
fresh clone. Its base sign-off ended in ``SIGNOFF PASS ptw: 30 passed`` at the release bars, and the
run was then stopped, before its ECO part, because eco-04 (commit 1bfd71b) replaced eco-03's patch
of 1,343 two-input gates by the same patch mapped onto the kit's cells (479 gates). It released
nothing.

A second run, of commit 8600460
-------------------------------

Two commits after the release add code that a build reads: an option of the ECO rectifier that the
ECO stage does not use (f6c9309, for the trial eco-05, runs/eco-05.rst) and ``make eco-outside``
with its script (8600460). So that the landed code is shown to rebuild the release, a fresh clone of
8600460 with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--release`` from 04:42 to 07:29
(166 minutes)::

    SIGNOFF PASS ptw: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ptw-eco: 31 passed; not applicable: antenna, levels, faults
    signoff-eco: every step passed
    signoff: every step passed

Its base DEF has the sha256 ``d40b37f6...`` and its ECO DEF ``87ee7f3b...``, the same as above; the
rectifier printed the same counts (1,313 gates mapped to 479 cells, 92 inverters replaced, 11
spares) and the ECO stage added 1,206 cells. Both ``record`` checks passed (17 of 17), and the main
figures equal the table above (setup +88.3 and +32.7 ps, hold +5.8 ps on both). Both equivalence
proofs ended EQUIVALENT (exit 0), and every own check passed on both builds. The three pictures equal
the committed ones pixel for pixel. runs/runs.csv has the run as rows release-1.1-recheck-ptw and
release-1.1-recheck-ptw-eco.

Not run
-------

- A test pattern set for either build.
- DRC and LVS of the handed-off GDS beyond sign-off's own, which read the same layouts.

The commits that add this record, the run table's rows and the README's figures differ from 3bf917d
only in README.md, doc/integration.rst and runs/, which no build or sign-off step reads, and in the
two commits named in the section above, whose build the second run shows to be the release's.
runs/signoff.csv, which the ``record`` check reads, is unchanged.
