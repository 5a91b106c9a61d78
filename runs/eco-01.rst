eco-01: the walk restart, patched into the routed layout
========================================================

This is a development run on a copy of the base, not on a signed-off layout. The base is
``build/flow`` as it stood at 20:51 (``7_final.def`` sha256 ``d40b37f6...``). Its own whole
sign-off of 21:45 passed every check but ``record``, whose figures were not renewed, so its
verdict is FAIL. We copied ``7_final.odb``, ``7_final.def``, ``7_final.v`` and ``1_synth.v``
to ``build/eco-dev/base`` and built the patch into ``build/eco-dev/flow``::

    make eco eco-gds eco-equivalence FLOW_DIR=build/eco-dev/base ECO_FLOW_DIR=build/eco-dev/flow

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

Not run
-------

- The whole sign-off of the ECO, including rtl, gatesim, structure, crossings, drc, lvs,
  routing, power, ir and goals. The bench and the ECO cases on the ECO RTL were not run
  here either.
- The report and floorplan checks of the final stage. The scan shift (8 chains, 11,070
  flops), the reset-unknown check, the SLVT share (2.1%) and the outline check did pass on
  the ECO netlist and DEF, run by hand into ``build/eco-dev`` rather than through their make
  targets, which write to shared folders.
- The patch on the signed-off base. The frozen except list names the cells that this copy's
  patch removes, so it must be taken anew from ``eco_except.toml`` once the patch runs on
  another base.
