route-02: fillers and the port budgets' reference register
==========================================================

route-02 routed clean (no overflow, no router marker), and its finish stage failed twice
before route-03 passed.

What failed
-----------

First the fillers::

    [ERROR DPL-0050] No fillers found for LVTN.

Then, with fillers for every threshold flavour, the finish stage reported hold misses of up
to 47 ps at the input ports on the extracted wires, where global routing had shown +15 ps::

    Startpoint: scan_in[5] (input port clocked by core_clk)
    Endpoint: u_inv.head_keep[27]$_DFFE_PP_
     200.23 ^ u_lookup.g_valid[13].bits[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       0.00  200.23 v input external delay
     268.23 ^ u_inv.head_keep[27]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
     -47.41   slack (VIOLATED)

Diagnosis
---------

- The fillers must match the implant of their neighbours, so each of LVT, RVT and SLVT needs
  its own ``FILLER`` and ``FILLERxp5``.
- The port budgets count from the register whose clock arrival lies nearest the mean
  (``at_mean_arrival``), and that register is chosen when the constraints are read. The finish
  stage read them before the wires had any parasitics, so it chose a register that sits
  70 ps early once the wires are extracted, and every input looked 70 ps early. The route
  stage read them only before global routing, so its repair on global routes aimed at a
  reference that no longer held.

Fix
---

- ``filler_cells`` lists the two fillers of each flavour.
- The route stage reads the constraints again after the first estimate on global routes and
  after extraction, and the finish stage reads them after extraction. Extracted parasitics
  are written and read back as SPEF, because the router keeps its estimates until then.

Results
-------

Flow figures on extracted wires (SS setup, worst hold), and sign-off's own on route-03:

=============================== ============== ==============
Figure                          route-02       route-03
=============================== ============== ==============
Setup WNS at global route       +81.8 ps       +55.8 ps
Hold at global route            +15.0 ps       +15.0 ps
Setup WNS, extracted            +158.9 ps      +20.9 ps
Hold WNS, extracted             -47.4 ps       +6.0 ps
Router markers                  0              0
Cell area (no taps or fill)     9,902.0 um2    9,896.8 um2
Sign-off setup, func at SS      not run        +48.2 ps
Sign-off hold, func at FF       not run        +7.2 ps
Sign-off clock slew at TT       not run        26.8 ps
Sign-off port skew, core_clk    not run        24.6 ps
=============================== ============== ==============

The setup figure of route-02 on extracted wires is as wrong as its hold, for the same reason.
Sign-off's numbers come from ``--only slack,electrical,clocks``, which passed all 71 items.
