signoff-02: whole sign-off on route-06
======================================

route-06 is the layout of the commits up to 912c314: the walk-cache macros clocked through their own
clock gates, M8 and M9 straps of 1.92 um every 6 um per rail, and placement at a target density of
0.45 (runs/ir-02.rst). ``make signoff`` ran the whole sign-off in func and shift at SS, TT and FF and
then the project's own checks. Verdict::

    SIGNOFF FAIL ptw (not signed off): 28 passed; failed: record
    FAIL  record       14 of 17 items passed
            fail power_mw: 82.318, recorded as 97.848 (within 1.96)
            fail setup_slack_ns: 0.088347, recorded as 0.048173 (within 0.025)
            fail wire_length_um: 7.904e+05, recorded as 7.3735e+05 (within 1.47e+04)
    PASS  ir           2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed

Every other check passed: lock, size, structure, design, bench, placement, crossings, coverage, equiv,
rtl, lvs, grid, electrical, parasitics, slack, corners, macros, power, gatesim, exceptions,
constrained, clocks, sdc, ir, routing, drc (no marker beyond the 16 rules that stock blocks break)
and mutants. frozen, antenna, rebuilt, levels and faults had nothing to judge. ``record`` compares
the main figures with runs/signoff.csv, which still held signoff-01's; the figures moved by design,
and the file is renewed with ``--record`` on the release run.

Of the project's own checks, the floorplan check failed on the keep-out::

    FAIL keepout
        a shape on M7 at 252.38 2.64 lies in the keep-out

The check extended every special wire by half its width at its ends. The M7 straps at x 241.8 and
252.6 um end at y 152.048 um, 72 nm short of the keep-out, and the GDS holds no M7 in the keep-out
box. The check now extends special wires sideways only, as the DEF defines them, and still fails
its bad input. Every other own check passed: report rules (21 and 20 items), equivalence of the
final netlist, scan shift through all eight chains (11,070 flops), the four-state reset check of
the RTL and of the netlist, the SLVT share (0.9% of 66,866 cells) and the outline (53.52%).

Figures
-------

========================= ================ ================
Figure                    func             shift
========================= ================ ================
Setup slack, SS           +88.3 ps         +5,100 ps
Setup slack, TT           +229.7 ps        +5,395 ps
Setup slack, FF           +303.6 ps        +5,554 ps
Hold slack, SS            +23.7 ps         +23.7 ps
Hold slack, TT            +15.1 ps         +15.1 ps
Hold slack, FF            +5.8 ps          +5.8 ps
Worst slew, SS            238.3 ps of 320  238.3 ps of 320
Clock pin slew, TT        26.1 ps of 60    26.1 ps of 60
Port register skew, SS    21.0 ps of 62.5  21.0 ps of 500
========================= ================ ================

The static IR drop is 1.37% on VDD and 1.30% on VSS against 3%, at 82.3 mW on the workload, of
which the macros draw 77.1 mW.

Worst paths at func SS (setup) and FF (hold):

======== ================================== ==================================
Slack    Startpoint                         Endpoint
======== ================================== ==================================
+88.3 ps ``u_walk.g_ctx[0].state[2]``       ``u_gpsc_ram[1].u_ram``
+88.6 ps ``u_walk.g_ctx[0].state[2]``       ``u_gpsc_ram[0].u_ram``
+88.8 ps ``u_walk.g_ctx[15].state[2]``      ``u_axi.out_addr[44]``
+89.5 ps ``axi_rid[1]``                     ``u_axi.cap_valid``
+89.8 ps ``u_walk.g_ctx[1].state[2]``       ``u_s2wc_ram[0].u_ram``
+5.8 ps  ``u_walk.g_ctx[3].gtable[22]``     ``u_walk.g_ctx[0].gtable[22]``
+6.4 ps  ``axi_rid[0]``                     ``u_axi.cap_id[0]``
+6.9 ps  ``u_walk.g_ctx[1].gtable[37]``     ``u_walk.g_ctx[0].gtable[23]``
+7.4 ps  ``u_walk.g_ctx[1].gtable[38]``     ``u_walk.g_ctx[8].gtable[45]``
+8.0 ps  ``u_walk.g_ctx[15].gtable[24]``    ``u_walk.g_ctx[18].gtable[24]``
======== ================================== ==================================

The hold paths between ``gtable`` registers of different contexts are scan shift paths.

Hold buffers and SRAM clocks
----------------------------

``flow/hold_buffers.py`` on the final netlist counts 7,110 hold buffers, against 9,093 on route-05:
4,860 ahead of scan inputs alone, 1,398 ahead of flop data inputs, 617 ahead of SRAM inputs, 235 ahead
of other logic inputs; 1,129 of them stand behind input ports. The count fell with the SRAM clock
gates and the spread placement, and no change was made to raise it.

``make sram-clock`` holds each macro's clock pin to its Liberty limit of 227 ps at SS: the walk caches
read 75.8 to 77.3 ps (margin 149.7 ps), because each now has its own ICGx4 beside its pin; route-03's
single channel buffer gave them 154 to 163 ps. The splinter ways read 41.2 to 42.3 ps.
