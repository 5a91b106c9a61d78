signoff-01: first whole sign-off, on route-03
=============================================

The whole sign-off command ran in both modes (func, shift) at SS, TT and FF on the routed layout
route-03, built by the scripts of commit f26f9b6 from the RTL frozen at dfd78cd. Verdict::

    SIGNOFF FAIL ptw (not signed off)
    ir          fail drop/VDD: 9.5236 % (at most 3), 66.7 mV at u_s2wc_ram[0].u_ram (254.35, 12.96)
                     drop/VSS: 7.4396 % (at most 3), 52.1 mV at u_s2wc_ram[0].u_ram (254.35, 12.576)
    electrical  fail slew/func/SS: 11 pins over; worst scan_en_tree_1_13_buffer/A 0.4065 ns (at most 0.32)
                     slew/shift/SS: 11 pins over; worst scan_en_tree_1_13_buffer/A 0.4065 ns (at most 0.32)

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing (0 router markers), power, drc (no marker
beyond those of stock blocks), lvs, corners, parasitics, slack, clocks, sdc, constrained,
exceptions and goals. frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels, faults and
record had nothing to judge.

Figures
-------

========================= ================ ================
Figure                    func             shift
========================= ================ ================
Setup slack, SS           +48.2 ps         +5,260 ps
Setup slack, TT           +246.1 ps        +5,501 ps
Setup slack, FF           +323.4 ps        +5,630 ps
Hold slack, SS            +17.0 ps         +17.0 ps
Hold slack, TT            +14.5 ps         +14.5 ps
Hold slack, FF            +7.2 ps          +7.2 ps
========================= ================ ================

Power at the workload is 97.8 mW, of which 92.7 mW is the macros' (the assumed 5 and 2 mW a
macro plus their Liberty figures). Placed cells 68,067 with fill, utilization 53.7%.

Diagnosis
---------

- IR drop. The worst point is the lowest host walk-cache macro in the south-east corner, fed from
  assumed bumps 50 um apart at points on the M9 straps. The cause has not been analysed yet; the
  strap density over the walk-cache columns and the distance from that corner to the nearest
  assumed bump are the first things to read in ir/VDD.voltage.csv.
- Slew. The scan enable tree's last buffers drive too many scan flops at the slow corner (406.5 ps
  against 320 ps). A lower fanout for the tree (``scan_enable_fanout``) is the first fix to try.

Both misses stand in signoff/pending with these figures.

Follow-up
---------

- The project's own checks of that ``make signoff`` ran after the command, on a layout that
  make had rebuilt meanwhile because the flow's settings had changed during the run, so their
  passes do not belong to route-03. All of them pass on route-05.
- Scan enable slew: the router takes a net that case analysis holds constant for ideal, and
  had sized the tree's upper buffers down. route-04 repairs the tree with ``scan_en`` free and
  holds its buffers, and route-05 brings the area back within the utilization target.
  Sign-off finds no pin over its slew limit on either (worst 252.7 and 261.3 ps), so the
  electrical rows left the pending list.
- IR drop: analysed in run ir-01. It stays at 9.69% (VDD) and 7.86% (VSS) on route-04 and
  route-05 and remains pending.

============================== ============ ============ ============
Sign-off figure                route-03     route-04     route-05
============================== ============ ============ ============
Setup slack, func at SS        +48.2 ps     +85.7 ps     +62.6 ps
Hold slack, func at FF         +7.2 ps      +8.3 ps      +8.0 ps
Pins over the slew limit       11           0            0
IR drop, VDD                   9.52%        9.69%        9.69%
IR drop, VSS                   7.44%        7.86%        7.86%
============================== ============ ============ ============

The figures of route-04 and route-05 come from ``--only slack,electrical,clocks`` and
``--only power,ir``; the whole command has not run again since.
