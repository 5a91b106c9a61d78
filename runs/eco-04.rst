eco-04: the rectified patch mapped onto the kit's cells
========================================================

eco-03 (runs/eco-03.rst) put the late change in at its rectification points with 1,343 two-input
gates and inverters (10 of them on spares), five times the change's own cost. eco-04 is the same
patch at the same points, on the same signed-off base (route-06), with the same RTL patch, tests and
sign-off configuration; only the gates are built differently. Every figure below comes from commit
1bfd71b on route-06 rebuilt by ``make gds``, unless a line says otherwise.

What changed against eco-03
---------------------------

``flow/eco_rectify.py`` finds the points as before and builds each term from two-input gates. It
then writes all of the patch's gates as one combinational block, whose inputs are the base's nets
and the restart flops' outputs and whose outputs are the nets that base pins, moved drivers' loads
and the restart flops read, and hands it to synthesis (``--map``, ``tools/synth_patch.tcl``: no
clock, so the block is mapped for area onto the base's libraries and cells, its barred cells
included). The mapped block is read back and proved equal to the gates it replaces, output by
output, on free inputs (SAT sweeping, 208 outputs). Then each inverter of the mapped block that sits
on a base net whose complement the base already carries is dropped, and its loads read that net;
each such pair is proved with the whole patch in place, and the net must lie outside the patch's
fanout. The closing proof at every register, clock-gate and macro input is unchanged, and ``make
eco-equivalence`` proves the final netlist.

The rectifier also now looks for the base's nets of five sub-terms (the context's fill end, its
decode of the fill's context, the walk's hold of its state, guest_size 2 MB and the S2/HOST state
pair). The base has them in 2, 1, 0, 0 and 0 of the 23 contexts; the others are built as before.

``make eco`` (the rectifier, 14 minutes) printed::

    eco_rectify: the patch's 1313 gates mapped to 479 cells (469 inputs, 208 outputs), proved equal
        output by output; 92 inverters on its inputs replaced by the base's nets of the complement
    eco_rectify: 479 gates (11 of them on spares) and 23 flops; 23 drivers and 172 pins moved to new
        nets; 11 cells removed
        gates AND2 97 AND3 5 AND4 5 AND5 4 AO21 21 AO221 4 AO32 8 AO33 6 AOI21 2 AOI211 2 INV 112
        NAND2 20 NOR2 23 OA21 15 OA211 1 OA33 36 OR2 48 OR3 1 OR4 38 OR5 31

The rectification points are those of eco-03 in every context but 6, 7 and 20, where the base's net
of the fill end or of its decode serves the restart arm's term (``eco_points.txt`` in the build).

Against the change's cost
-------------------------

``make eco-cost`` (runs/eco-03.rst): the change costs 249 gates and 23 registers in ``ptw_walk``
synthesized alone, 10.8 gates a context.

============================== ========= ========= =========
Patch                          eco-03    eco-04    Cost
============================== ========= ========= =========
Gates (spares included)        1,343     479       249
Gates a context                58        18 to 22  10.8
Inverters                      458       112       --
Restart flops                  23        23        23
============================== ========= ========= =========

The patch is still 1.9 times the change's own cost. The rest is what a patch at fixed points pays:
the restart arm of the state goes in at the registers' inputs, below the finish grant, the fill's
end and the walk's start, which the base has merged into its own gates, so those three overrides
are built again in each context; the restart flop has only its inverted output, so each context
inverts it once (23 inverters); 51 inverters stay on base nets whose complement the base does not
carry outside the patch's fanout, and the mapping keeps 38 inverters of its own. The target of the
change's cost plus repair buffers is not met.

Placement, clock and scan
-------------------------

Placement is eco-03's: incremental global placement in a fence of the ECO strip and the band's
four channels, the base locked. ``make eco-regions``:

=============== ====== ======== ========= =====
Added cells     Strip  Channels Elsewhere All
=============== ====== ======== ========= =====
Patch logic     468    0        0         468
Restart flops   23     0        0         23
Repair buffers  41     0        674       715
Spares used     11     0        0         11
=============== ====== ======== ========= =====

Every cell of the patch fits in the strip. The repair's buffers are not fenced; 674 stand along the
new nets between the strip and the contexts, 10 to 90 um south (runs/ptw_eco.png: patch logic red,
restart flops yellow, repair buffers cyan, spares green). Before repair 1,295 endpoints failed setup,
by up to 451 ps (eco-03: 1,003, 342 ps): the mapped cells are smaller and slower (OR4, OR5 and OA33
at x1), so the repair added 484 buffers for setup, where eco-03 took 335.

Each of the 674 cells outside the strip and the channels is listed in runs/eco-outside.txt
(``make eco-outside``, ``flow/eco_outside.py``, from the ECO DEF 87ee7f3b...), with its kind, its
place, the first driver ahead of it that is not an added buffer, and the pins behind it. All 674
are the repair's (462 setup, 194 slew, 18 hold); no patch cell or restart flop stands outside the
strip. 609 of them (418 setup, 191 slew) sit on nets from a context's driver to the patch's inputs
in the strip, 43 (33 setup, 10 hold) on nets from the patch or a restart flop to base pins, and 21 on
branches towards base pins of nets that gained a patch load. The last one (``rebuffer20116``) is on
the net of ``_060624_``, which lost its load ``_073404_/B`` to the patch's copy of that gate (context
8's kill term). They stand from 38.6 um above the strip's lower edge to 80.2 um below it, 51.8 um
below at the median.

Clock, by ``make eco-clock`` at TT with the typical views alone:

====================================== ================= ================= =================
Figure, TT                             Base              eco-03            eco-04
====================================== ================= ================= =================
Leaf 133: sinks, worst sink slew       14, 22.3 ps       25, 43.1 ps       15, 25.8 ps
Leaf 175: sinks, worst sink slew       23, 23.0 ps       35, 37.5 ps       45, 42.9 ps
Restart flops' latency                 --                290.6 to 297.9 ps 288.3 to 296.0 ps
Against their contexts' flops          --                -9.5 to +4.6 ps   -12.3 to +5.8 ps
====================================== ================= ================= =================

The flops stand closer together than in eco-03, so 22 of them take the nearest leaf, 175, which now
drives 45 sinks; its worst sink slew at TT is 42.9 ps against the limit of 60.

Scan: as in eco-03, each restart flop takes its scan twin and joins the chain just ahead of the
nearest base scan flop on ``core_clk``; the scan check shifted a pattern through all 8 chains (11,093
flops).

The ECO layout
--------------

``make eco-gds``:

======================================= ============== ============== ==============
Figure, flow (extracted, worst corner)  eco-02         eco-03         eco-04
======================================= ============== ============== ==============
Cells added, removed                    5,446, 3,753   1,881, 10      1,206, 11
Cells resized, moved                    0, 0           0, 0           0, 0
Repair buffers: slew, setup, hold       (not counted)  169, 335, 21   194, 484, 37
Nets rerouted, flow count               12,562         2,367          1,771
Spares used                             22             10             11
Cell area                               9,937.7 um2    9,943.3 um2    9,906.5 um2
Utilization                             53.84%         53.85%         53.77%
Setup WNS                               +54.9 ps       +32.5 ps       +13.0 ps
Hold WNS (both corners in one session)  +3.1 ps        +2.5 ps        +2.6 ps
Global-route overflow, tracks           0              534            279
Router markers                          0              0              0
SLVT share                              2.1%           1.8%           1.7%
======================================= ============== ============== ==============

Own checks, ``make eco-checks`` from commit 1bfd71b: the LEF and SDC view checks, the scan shift,
the four-state reset check of the netlist, the SLVT share (1.7%), the outline (53.77%) and the SRAM
clock pins (worst slew 77.3 ps of 227 at SS) all passed. ``make eco-equivalence``::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0 ...

The ECO's LEF and pin order are byte for byte the base's. Its timing models and SDC views were
renewed in ``views/eco``. Cells removed: the ties of the 11 spares that took gates (10 NOR2, 1 NAND2),
listed in ``signoff/ptw-eco-removed.toml``.

Whole sign-off
--------------

``signoff run signoff/ptw-eco.toml --record -j 6`` on ``build/eco/flow`` (the tree of commit 1bfd71b)
took 55 minutes and renewed the ``ptw-eco`` rows of runs/signoff.csv::

    SIGNOFF PASS ptw-eco: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` read its except list from ``signoff/ptw-eco-removed.toml`` (11 ties) and found no other
change to placement, pins, pin order and outline.

=================================== ============== ============== ==============
Figure, whole sign-off              eco-02         eco-03         eco-04
=================================== ============== ============== ==============
Setup, func at SS                   +76.6 ps       +57.0 ps       +32.7 ps
Hold, func and shift at FF          +6.6 ps        +5.8 ps        +5.8 ps
Setup, shift at SS                  +5,100 ps      +5,101 ps      +5,100 ps
Clock slew at TT (limit 60)         34.9 ps        41.6 ps        42.1 ps
Worst slew (limit 320)              249.9 ps       238.4 ps       272.9 ps
Static IR drop, VDD and VSS         1.37%, 1.30%   1.37%, 1.30%   1.37%, 1.30%
Power on the workload               82.4 mW        82.4 mW        82.4 mW
Wire length                         825,961 um     831,448 um     836,256 um
Cell area                           9,937.7 um2    9,943.3 um2    9,906.5 um2
Cells added, removed (sign-off)     5,446, 3,753   1,881, 10      1,206, 11
Nets rerouted (sign-off)            18,043         2,914          2,475
Coverage, lines and branches        100%, 100%     100%, 100%     100%, 100%
Mutants, all and control            29/30, 18/20   29/30, 18/20   29/30, 18/20
=================================== ============== ============== ==============

The worst setup path is eco-03's, from ``u_walk.g_ctx[0].cause[0]`` to ``u_rsp.g_slot[3].word[6]``
(the response multiplexer), 24 ps shorter of slack; the worst hold path is the base's, from
``u_walk.g_ctx[3].gtable[22]`` to the scan input of ``u_walk.g_ctx[0].gtable[22]``. The worst slew
is at ``_075490_/A``, the pin where context 0's kill term enters (runs/eco-03.rst), at SS. The
clock-slew pin is ``u_walk.g_ctx[14].restart``'s clock pin on leaf 175.

What a metal-only change would need
-----------------------------------

Of the 1,206 added cells, 491 are the patch (468 gates and 23 flops); a metal-only ECO would need
them among the base's spares, which hold 41 left (12 INVx2, 9 NAND2x1, 8 AOI21x1, 4 AOI22x1, 8
SDFHx1) besides the 11 used. By type the spares could take at most 12 of the 112 inverters, 10 of the
20 NAND2, 10 of the 23 NOR2, 2 AOI21 and 8 of the 23 flops; the AND, OR, AO and OA cells (296) have no
spare. A metal-only version of this change is out of reach on route-06.

Not run
-------

- A test pattern set: the scan check shifts a pattern through each chain and does not test the
  restart logic's faults.
- A mapping for delay: the block is mapped for area, and the repair then buffers its paths.
