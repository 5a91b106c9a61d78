release-1.0: both builds signed off at the release bars
=======================================================

Release 1.0 is commit b8f2856. A fresh clone of it, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release

which built the base from synthesis to GDS, its pictures and views, ran the base's whole sign-off
and the project's own checks, then built the late change as an ECO on that layout (eco-02), its
views, its equivalence proof and own checks, and ran its whole sign-off. Each sign-off ran at the
release bars, under which nothing may stay open, and its ``record`` check compared the run's main
figures with runs/signoff.csv. The run started at 02:56 and ended at 05:22 (146 minutes
in all).

Verdicts
--------

::

    SIGNOFF PASS ptw: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ptw-eco: 31 passed; not applicable: antenna, levels, faults
    signoff-eco: every step passed
    signoff: every step passed

``frozen`` does not apply to the base, and on the ECO it found no change but the 3,753 removed
cells. ASAP7 has no antenna rules, no ``[[fault]]`` is listed, and
``levels`` has nothing to judge in a flat block. signoff/pending has no row.

The base layout came out identical to route-06 (its final DEF has the sha256 ``d40b37f6...``, as in
signoff-03), and the ECO's final DEF is the one of its recorded run (``5d2a3795...``,
runs/eco-02.rst), so every figure equals the recorded one. The two layout pictures that the run drew
equal the committed ones pixel for pixel, and differ only in the time stamp of the file.

The ECO's clock slew at TT rose from 26.1 to 34.9 ps, against a limit of 60 ps. The worst pin is the
clock pin of ``u_walk.g_ctx[16].pend``, a base flop among the walk contexts, where the restart flops
joined the leaf nets of their neighbours (runs/eco-01.rst). The load of that leaf was not measured.

The tag ``v1.0`` is on the commit that adds this record and the README's release figures. It
differs from b8f2856 only in README.md, the run records and the run table under runs/, which no
build or sign-off step reads. runs/signoff.csv, which the ``record`` check reads, is unchanged.

Figures
-------

================================= ================= =================
Figure                            ptw               ptw-eco
================================= ================= =================
Setup, func at SS                 +88.3 ps          +76.6 ps
Hold, func at FF                  +5.8 ps           +6.6 ps
Setup, shift at SS                +5,100 ps         +5,100 ps
Hold, shift at FF                 +5.8 ps           +6.6 ps
Clock slew at TT                  26.1 ps of 60     34.9 ps of 60
Worst slew                        238.3 ps of 320   249.9 ps of 320
Static IR drop, VDD and VSS       1.37%, 1.30%      1.37%, 1.30%
Power on the workload             82.3 mW           82.4 mW
Cell area                         9,794.7 um2       9,937.7 um2
Wire length                       790,400 um        826,000 um
Synthesized cells                 49,773            49,853
Coverage, lines and branches      100%, 100%        100%, 100%
Mutants, all and control          29/30, 17/20      29/30, 18/20
Record, figures within bounds     15 of 15          15 of 15
================================= ================= =================

Own checks
----------

On the base (``make signoff``): the report rules of the flow's logs (21 and 20 items), the floorplan
check (6 rules), equivalence of the final netlist with the RTL, the scan shift through 8 chains
(11,070 flops, 16 plain flops all in synchronizer stages), the four-state reset check of the RTL and
the netlist, the SLVT share (0.9%), the outline (53.52%), the LEF and SDC view checks, the IR split
and the SRAM clock-pin slew. All passed.

On the ECO (``make signoff-eco``): equivalence of the patched netlist with the ECO RTL, the LEF and SDC
view checks, the scan shift (11,093 flops), the four-state reset check of the netlist, the SLVT share
(2.1%) and the outline (53.84%). All passed.

Not run
-------

- The SRAM clock-pin slew check on the ECO, which leaves the macros' clock nets as they are.
- A test pattern set for either build.
- DRC and LVS of the handed-off GDS beyond sign-off's own, which read the same layouts.
