route-09: the base again, with the walk scheduler taking turns
==============================================================

The walk scheduler's four picks (read issue, guest paging-structure cache lookup, stage-2 walk-cache
lookup, walk answer) now start after the context granted last, and the finish request, kill term
and keep-mask select of each context are kept nets (commit f2013af). The RTL changed after freeze,
so the base was laid out again from synthesis with route-08's flow, outline, pins, pin order and
macro placement. ``views/ptw.lef`` and ``views/ptw_pins.txt`` came out byte for byte the same. The
final DEF's sha256 begins ``28cd76ad``.

Two layouts of the same scheduler came before this one, without the kept nets, and their setup
slack in the flow's own SS report moved with the synthesis from +50.1 ps to +98.4 ps. With the
kept nets the flow reported +70.5 ps. The worst path of the first one ran from a context's state
through the rotating lookup pick to the address pins of a walk-cache macro.

Figures
-------

Sign-off figures are from record run rec-base (``signoff run signoff/ptw.toml --record``, all
checks, on the working tree of commit 8aa9a81 with the new views): ``SIGNOFF PASS ptw: 29
passed``, with frozen, antenna, levels and faults not applicable, and record not compared because
it wrote the rows.

============================== ============================ ============================
Figure                         route-08 (release 1.3)       route-09 (rec-base)
============================== ============================ ============================
Synthesized cells              49,773                       50,456
Cells placed, cell area        62,324, 9,441.2 um2          62,706, 9,493.0 um2
Workload power                 82.253 mW                    82.581 mW
Setup, func, SS / TT / FF      +89.9 / +233.0 / +304.6 ps   +88.2 / +238.0 / +313.4 ps
Hold, func, SS / TT / FF       +24.9 / +13.9 / +8.4 ps      +27.2 / +16.7 / +9.0 ps
Setup, shift, SS               +5,127.3 ps                  +5,079.5 ps
Clock-pin slew                 28.3 ps                      30.7 ps
Static IR drop, VDD            1.37%                        1.38%
Wire length (sign-off)         797,150 um                   815,512 um
Timed endpoints                47,772                       48,140
Coverage, lines and branches   100%, 100%                   100%, 100%
Mutants, all and control       29/30, 17/20                 29/30, 16/20
DRC violations, router markers 0, 0                         0, 0
============================== ============================ ============================

The flow's own figures: global route setup +52.5 ps and hold +9.2 ps, the hold repair on
extracted wires added 97 cells, and the final summary gives setup +70.5 ps and hold +9.1 ps.

The mutant sample is drawn again whenever the RTL changes. The control survivors are the counter
snapshot start (94), ``state == S_S2`` in the guest-physical window (98), ``cfg_en`` stuck at 1 in
the miss buffer's start (100) and the drop arm of the fill's end (110). 100 and 110 are new to the
sample. No better test was written for them in this release, and they stay open. We expect the
first needs a miss parked while a configuration with EN = 0 loads, and the second a run that
drops fills and then needs every context, but neither was tried.
