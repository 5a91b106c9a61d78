place-02: synthesis aims at a later derate
==========================================

Same RTL and file order as place-01. The only change is the late derate of 1.10 on cells in
the synthesis script, against 1.05 in the constraints.

Results
-------

=============================== ============= =============
Figure                          place-01      place-02
=============================== ============= =============
Synthesized cells               40,711        40,621
Synthesized area (with macros)  19,992.7 um2  19,988.8 um2
Placed cells (no taps)          47,292        47,101
Placed cell area                7,387.5 um2   7,397.3 um2
Utilization at placement        51.35%        51.38%
SLVT share of cells             2.4%          3.2%
Setup WNS, core_clk             -33.7 ps      +37.8 ps
Setup TNS                       -87.0 ps      0.0 ps
Global placement overflow       not kept      0.0985
=============================== ============= =============

The worst path is still the fault counter from ``iotlb_rsp_ready``, now met by 37.8 ps::

    u_regs.core_fault_count[31]$_DFF_P_/D  1179.23  1141.46   37.78 (MET)
    u_regs.core_fault_count[30]$_DFF_P_/D  1179.64  1139.94   39.70 (MET)
    u_axi.out_addr[51]$_DFFE_PP_/D          1171.30  1087.11   84.19 (MET)
    u_regs.core_walk_count[31]$_DFF_P_/D   1172.32  1082.64   89.67 (MET)

The equivalence check proved both the synthesized and the placed netlist equal to the RTL.
Not checked in this run: clock tree, routing, hold at FF, and the SRAM read path with a real
clock arrival at the macros. The fault and walk counters stay the paths to watch when the
clock tree adds its skew.
