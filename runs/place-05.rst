place-05: 23 walk contexts, raw reset kept to the port gates
============================================================

First placement at the chosen size. The RTL of commit dfd78cd sets ``NUM_CONTEXTS`` to 23
(runs/contexts.rst), drops stray read beats on IDs whose address still waits, and keeps the
asynchronous reset gate at the ports only. Flow settings were those of place-04.

Results
-------

=============================== ============= =============
Figure                          place-04      place-05
=============================== ============= =============
Walk contexts                   16            23
Synthesized cells               40,927        50,123
Placed cells (with taps)        48,181        57,987
Flip-flops                      9,640         11,231
Placed cell area                7,462.6 um2   8,856.8 um2
Die                             255.47 x      264.87 x
                                172.80 um     177.12 um
Utilization at placement        51.42%        51.44%
SLVT share of cells             2.1%          2.6%
Setup WNS, core_clk             -10.5 ps      +105.4 ps
Setup TNS                       -20.5 ps      0.0 ps
Hold WNS, ideal clocks          +18.9 ps      +19.0 ps
=============================== ============= =============

The fault counter no longer limits: ``u_rsp`` now registers the fault pulse when a fault
response enters the output register, so the 450 ps of outside delay on ``iotlb_rsp_ready`` no
longer reaches the 32-bit increment in ``u_regs``. The outline grows with the area, because the floorplan script still
derives it from the netlist at 52%; it is fixed at RTL freeze.

The equivalence check proved the synthesized and the placed netlists equal to the RTL, the early
sign-off run passed lock, placement (taps), sdc, constrained and exceptions in both modes, and the
floorplan check passed.

Not checked in this run: clock tree, routing, hold at FF, SRAM read path with real clock arrival.
