place-01: first placement of the full RTL
=========================================

The first run of the whole flow on the RTL as it stood, through synthesis, floorplan, power
grid and placement, at 1.25 ns with the SS views, 5% derates, 38 ps of setup uncertainty and
ideal clocks. The file list had no ``design.json`` yet, so it was taken as ``ptw_pkg.sv``
followed by the other files of ``rtl/`` in name order. Hold is that of ideal clocks and means
little before the clock tree.

Results
-------

=============================== ===========
Figure                          Value
=============================== ===========
Synthesized cells               40,711
Registers                       9,547
Placed cells (no taps)          47,292
Placed cell area                7,387.5 um2
Core                            250.67 x 168.48 um
Utilization at placement        51.35%
SLVT share of cells             2.4%
Setup WNS, core_clk             -33.7 ps
Setup TNS                       -87.0 ps
Endpoints that fail             4
=============================== ===========

Failing paths
-------------

All four failing endpoints are bits 28 to 31 of the fault counter::

    Startpoint: iotlb_rsp_ready (input port clocked by core_clk)
    Endpoint: u_regs.core_fault_count[31]$_DFF_P_
         450.00  450.00 ^ input external delay
    ...  (19 OR2 and OR3 gates of a ripple incrementer)
                1213.02   data arrival time
                1179.30   data required time
                 -33.72   slack (VIOLATED)

The counter increments in the cycle in which a fault response is taken, so the 450 ps of
outside delay on ``iotlb_rsp_ready`` leads straight into a 32-bit increment. Synthesis had
built the increment as a ripple chain because its own estimate met the clock by 1 ps.

Fix
---

Synthesis now aims at a late derate of 1.10 on cells, 5% over the layout's, so that its
estimate leaves room for the wires that placement finds. Run place-02 has the result. The RTL
would gain from counting a registered copy of the response handshake, which takes the port's
outside delay off the incrementer; that is left to the RTL.
