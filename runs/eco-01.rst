eco-01: the walk restart, patched into the routed layout
========================================================

The base is route-06, the layout that sign-off run signoff-03 passed: its ``7_final.def`` has the
sha256 ``d40b37f6...`` in the work tree, in the clean checkout of signoff-03 and in the copy on which
the stage was developed (``build/eco-dev/base``). ``make eco-gds`` then built the ECO from
``build/flow`` into ``build/eco/flow``, and its final DEF equals the development copy's
(``8c52fda9...``).

The ECO RTL (``make eco-rtl``) was synthesized with the flow's own script into
``build/eco-dev/flow/synth``. It has 11,109 registers, 23 more than the base.

Changed registers
-----------------

A structural comparison of the two synthesized netlists listed 6,979 registers, because
synthesis rebuilt much unchanged logic in another form. ``flow/eco_patch.py`` therefore
compares functions. It reads both netlists into one AIG with registers, clock gates, macros and
ports as its inputs, and SAT sweeping in ABC proves every other register input equal. The
restart flop feeds ``finish_request``, so everything behind the finish arbiter changes along
with the walk state:

=========================================== ======== ===== =====
Registers                                   Kind     Pins  Count
=========================================== ======== ===== =====
``u_walk.g_ctx[0:22].restart``              new      D     23
``u_walk.g_ctx[0:22].state[0:2]``           changed  D     69
``u_walk.g_ctx[0:22].killed``               changed  D     23
``u_walk.g_ctx[0:22].final_page``           changed  D     23
``u_rsp.g_slot[0:7].word[0:55]``            changed  D     448
``u_rsp.g_slot[0:7].u_gate.u_icg``          changed  ENA   8
``u_rsp.count[0:3]``, ``write_ptr[0:2]``    changed  D     7
``u_fill`` context, fill data, state        changed  D     130
``u_fill.u_load_gate.u_icg``                changed  ENA   1
``u_intake.ready``, ``finish_ok``,          changed  D     3
``replay_ok``
=========================================== ======== ===== =====

The new flops are plain ``DFFHQNx1``. They are on no scan chain and take the clock leaf of the
nearest register that shares their clock.

The patch
---------

Where an existing net equals an ECO net while the restart flops rest, its loads move to the
ECO net and the logic behind it stays. 503 nets were mended that way. The inputs of 159
registers, mostly the kill and state logic of the walk contexts, take whole new cones from the
ECO netlist, down to nets that the final netlist already carries (5,637 of them are reused).
Three rounds of substitutions failed the SAT proof on rare patterns and were barred. The
fourth proved every touched input equal to the ECO netlist. 22 new gates went to spares
within 40 um of their place (6 inverters, 4 NAND2, 10 NOR2, 2 AOI21), and the spares' ties
were removed. The spare flops got no work, because the restart flops belong beside their
contexts, 30 to 80 um from the strip.

At first the 3,876 new cells were placed at the centres of their pins. They crowded the walk
contexts, global routing overflowed by 163,000 tracks and detailed routing stopped with
314,704 markers. Now the cells of the base are locked while incremental global placement
spreads the new ones at the placement stage's density of 0.45. They stay beside their loads,
between 0 and 80 um from the south edge, and none lands in the strip itself. Repair reaches
only new cells and nets whose pins changed. It adds 407 buffers for slew, 371 for setup (402
in, 31 out) and 797 for hold. The stage took 63 to 108 s and routed with no marker.

Results
-------

Flow figures are the finish stage's (extracted, worst corner). The flow counts a net as
rerouted when its pins changed or moved; sign-off counts every net whose wires differ, which
includes those the router shifted to make way. Sign-off figures come from
``signoff run signoff/ptw-eco.toml --only equiv,frozen,slack,electrical -j 4`` with
``-D base`` and ``-D eco`` on the copies, and from the base's whole run of 21:45.

=================================== ============== ==============
Figure                              base           eco-01
=================================== ============== ==============
Cells (no taps or fill)             66,866         68,564
Cell area                           9,794.7 um2    9,935.3 um2
Utilization                         53.52%         53.83%
Setup WNS, flow                     +67.0 ps       +52.2 ps
Hold WNS, flow                      +3.2 ps        +3.1 ps
Router markers                      0              0
Sign-off setup, func at SS          +88.3 ps       +74.0 ps
Sign-off hold, func at SS           +23.7 ps       +27.2 ps
Sign-off hold, func at FF           +5.8 ps        +5.9 ps
Cells added                                        5,451
Cells removed                                      3,753
Cells resized, moved                               0, 0
Nets rerouted, flow count                          12,556
Nets rerouted, sign-off count                      18,043
Spares used                                        22 of 52
=================================== ============== ==============

Sign-off said ``SIGNOFF PARTIAL``: ``equiv`` (11,117 registers' next states proved equal to
the ECO netlist), ``frozen`` (placement with the 3,753 removed cells excepted, pins, pin order,
outline), ``slack`` (42 items) and ``electrical`` (13 items, worst slew 247.7 ps) passed.
On a copy of the ECO DEF with ``u_way[3].u_ram`` moved by 0.54 um, the frozen check failed
as it should, so placement covers the macros too::

    fail placement: 1 changes: u_way[3].u_ram (was 84.32 90.96 R0, is 84.86 90.96 R0)

``make eco-equivalence`` proved the patched netlist equal to the ECO RTL.

Whole sign-off
--------------

``signoff run signoff/ptw-eco.toml --record -j 6`` on ``build/eco/flow`` took 58 minutes::

    SIGNOFF FAIL ptw-eco (not signed off): 29 passed; failed: rebuilt
    ERROR rebuilt      0 of 1 items passed
            error run: rebuilt.built: there is no file $flow/views/ptw_[SF][SF].lib

Every check that judges the design passed: lock, size, structure, bench, design, coverage (100% of
lines and branches), equiv, frozen, rtl, lvs, grid, placement, crossings, power, ir, gatesim,
macros, electrical, parasitics, slack, corners, routing, drc, mutants (29 of 30, control 18 of 20),
clocks, constrained, exceptions, sdc and goals (die area included); record wrote the figures of
``ptw-eco`` to runs/signoff.csv. ``rebuilt`` failed on the configuration, not the layout: the tables
of the base's views had been copied into ``ptw-eco.toml`` with a variable that it does not define,
and the ECO build writes no views. The tables are removed, and the whole run has not been repeated.

=================================== ============== ==============
Figure, whole sign-off              base           eco-01
=================================== ============== ==============
Setup, func at SS                   +88.3 ps       +74.0 ps
Hold, func at FF                    +5.8 ps        +5.9 ps
Static IR drop, worst rail          1.37%          1.37%
Power on the workload               82.3 mW        82.4 mW
Wire length                         790,404 um     824,893 um
Cell area                           9,794.7 um2    9,935.3 um2
=================================== ============== ==============

``make eco-equivalence`` proved the patched netlist of ``build/eco/flow`` equal to the ECO RTL.

Not run
-------

- The whole ECO sign-off again with the view tables removed, which would end the ``rebuilt`` error.
- Views of the ECO build, and the release run (``--release``) of either configuration.
- The report and floorplan checks of the final stage on the ECO. The scan shift (8 chains, 11,070
  flops), the reset-unknown check, the SLVT share (2.1%) and the outline check did pass on the ECO
  netlist and DEF of the development copy, run by hand rather than through their make targets.
- The new restart flops are on no scan chain.

The scan gap was closed by eco-02 (runs/eco-02.rst), whose whole sign-off, ``rebuilt`` included,
passed.
