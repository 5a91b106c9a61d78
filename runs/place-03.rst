place-03: a later state of the RTL
==================================

The RTL moved after place-02, and the flow ran again from synthesis: the input digests of
every stage changed. Settings were those of place-02. The file list was still taken from
``rtl/`` without a ``design.json``.

Results
-------

=============================== ============= =============
Figure                          place-02      place-03
=============================== ============= =============
Synthesized cells               40,621        40,909
Registers                       9,547         9,557
Placed cells (no taps)          47,101        47,457
Placed cell area                7,397.3 um2   7,403.8 um2
Core                            250.61 x      250.78 x
                                168.48 um     168.48 um
Utilization at placement        51.38%        51.36%
SLVT share of cells             3.2%          1.5%
Setup WNS, core_clk             +37.8 ps      -20.5 ps
Setup TNS                       0.0 ps        -42.7 ps
=============================== ============= =============

Failing paths
-------------

::

    Startpoint: iotlb_rsp_ready (input port clocked by core_clk)
    u_regs.core_fault_count[31]$_DFF_P_/D  1178.94  1199.43  -20.49 (VIOLATED)
    u_regs.core_fault_count[30]$_DFF_P_/D  1179.50  1199.98  -20.48 (VIOLATED)
    u_regs.core_fault_count[29]$_DFF_P_/D  1179.68  1181.45   -1.77 (VIOLATED)
    u_intake.ready$_DFF_P_/D               1170.42  1129.98   40.44 (MET)
    u_regs.core_walk_count[31]$_DFF_P_/D   1170.63  1128.48   42.15 (MET)

The paths ahead of the fault counter swing by 60 ps from one netlist to the next, because
the 450 ps of outside delay on ``iotlb_rsp_ready`` leaves 700 ps for the handshake, the fault
flag and a 32-bit increment. The walk counter starts at ``u_miss.candidate[0]`` and the
intake's ``ready`` at ``iotlb_req_valid``, both within 45 ps of failing.

The SRAM read path (``u_way`` read data to ``u_lookup.hq_frame``) has 221 ps of slack with
ideal clocks. The clock tree will take part of it at the macros' clock pins.

Densities reached under the limits, in percent of the area:

============================ ====== =======
Area                         Limit  Reached
============================ ====== =======
Way channel 0                50     6.7
Way channel 1                50     11.0
Way channel 2                50     23.4
Way channel 3                50     11.1
Walk-cache channel           50     8.1
ECO strip under the band     40     13.8
============================ ====== =======

Fix
---

None in the flow. The counters should count a registered copy of their event, so that no
port or compare feeds a 32-bit increment in the same cycle; that is an RTL change in
``u_regs``. The run meets the placement target of -62 ps, and the equivalence check proved
the synthesized and the placed netlists. Not checked: clock tree, routing, hold at FF.
