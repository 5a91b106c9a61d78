route-04: the scan enable tree's real edge
==========================================

The whole sign-off of route-03 failed ``electrical`` on the scan enable tree alone, in both
modes at SS::

    fail slew/func/SS: 11 pins over; worst scan_en_tree_1_13_buffer/A 0.4065 ns (at most 0.32),
         load_slew16424/A 0.4064 ns (at most 0.32)

The router's own reports of route-03 showed no slew violation anywhere.

Diagnosis
---------

``scan_en`` is held by case analysis in both modes (0 in func, 1 in shift), so the router
takes its nets for ideal. On the extracted wires of route-03 it gave 55 ps at
``scan_en_tree_1_13_buffer/A``, and 434 ps once the case analysis was lifted. Its repairs had
also sized the driver of that net down to a ``BUFx2`` because nothing was timed through it.
Sign-off's timer computes the edge of a constant net all the same. The failing net was the
second level of the tree (one buffer to ten buffers spread over 90 um): with one master
and a fanout of 20 at every level, the upper levels carried the long wires with leaf-sized
buffers.

Fix
---

- The tree's levels above the leaves use ``BUFx12f`` and a fanout of 6
  (``scan_enable_branch``, ``scan_enable_branches``); the leaves keep ``BUFx6f`` and 20 scan
  flops. The tree has 675 buffers in five levels, against 593 in four.
- The clock tree stage lifts the case analysis on ``scan_en``, runs ``repair_design`` with a
  30% slew margin, and sets ``dont_touch`` on every buffer of the tree, so that later repairs
  do not size them down. The constraints are read again before timing repair.

The run also carries the walk-cache grid of the power grid commits (straps past the macro
edges), which moved the placement a little.

Results
-------

Slews on the router's extracted wires at SS with ``scan_en`` free (the router's view of what
sign-off times), and the flow's figures:

=============================== ============== ==============
Figure                          route-03       route-04
=============================== ============== ==============
Worst slew on the scan tree     434 ps         under 257 ps
Pins over 320 ps, scan_en free  11             0
Setup WNS at global route       +55.8 ps       +75.5 ps
Setup WNS, extracted            +20.9 ps       +44.8 ps
Hold WNS, extracted             +6.0 ps        +5.5 ps
Router markers                  0              0
Cells (no taps or fill)         68,067         69,397
Cell area                       9,896.8 um2    10,054.0 um2
Utilization                     53.75%         54.09%
=============================== ============== ==============

The worst slew left with ``scan_en`` free, 256.6 ps, is on a net outside the tree.

Sign-off on route-04 (``--only slack,electrical,clocks``) agrees: no pin over its slew limit
in either mode (worst 252.7 ps at SS, on a net outside the tree), and all 42 slack items and
16 clock items pass:

=============================== ============== ==============
Sign-off figure                 route-03       route-04
=============================== ============== ==============
Setup slack, func at SS         +48.2 ps       +85.7 ps
Hold slack, func at SS          +17.0 ps       +19.9 ps
Hold slack, func at FF          +7.2 ps        +8.3 ps
Pins over the slew limit        11             0
Clock slew at TT                26.8 ps        28.8 ps
Clock skew                      50.2 ps        49.9 ps
Port register skew, core_clk    24.6 ps        24.9 ps
=============================== ============== ==============

The worst setup path of route-04 runs from ``u_walk.g_ctx[1].state[0]`` to the address of
``u_gpsc_ram[0]``, and the worst hold path at FF from ``axi_rid[2]`` to ``u_axi.cap_id[2]``.
