cts-01: SRAM clocks on the register tree
========================================

The first clock tree stage ran on the placed design of commit dfd78cd (57,987 cells). The
sixteen SRAM clock pins were taken off ``core_clk`` before the tree was built, and after it
one buffer at the upper end of each channel (four in the splinter band, one in the
walk-cache channel) drove them. Each buffer hung on the tree net whose clock, plus a
guessed 25 ps for the buffer, came nearest the registers' mean arrival, with each micron to
the net priced at 0.5 ps. Setup and hold were then repaired one after the other.

What failed
-----------

The SRAM clocks came late, by 35 to 60 ps in the band and by up to 200 ps in the walk-cache
channel, and the walk-cache buffer broke its slew limit::

    CLOCK u_way\[4\].u_ram: 408.4 ps, registers 346.8 ps
    CLOCK u_gpsc_ram\[0\].u_ram: 548.2 ps, registers 346.8 ps
    CLOCK u_gpsc_ram\[3\].u_ram: 445.8 ps, registers 346.8 ps
    sram_clock_4_buffer/Y                 320.00  329.23   -9.23 (VIOLATED)
    [INFO RSZ-0032] Inserted 6798 hold buffers.

Hold repair after setup repair also took setup from +33.6 ps down to +1.6 ps.

Diagnosis
---------

- The band's clock pins lie at the top of the die, about 80 um from the nearest tree net
  below the band. The wire up the channel and the buffer add about 100 ps, not 25, so the
  ranking always favoured nets that were already as late as the registers.
- The walk-cache net runs 86 um down the channel to eight clock pins of 25 fF each. On a
  thin wire of about 19 ohm/um that is 1.6 kohm against 200 fF, which spreads the arrivals
  over 100 ps and slows the edge at the buffer.
- A late SRAM clock moves hold into the macros' inputs, which is most of the extra buffers.

Fix
---

- The taps are tried in place. For each channel the eight best-ranked nets are connected in
  turn in two rounds, the mean arrival at the channel's clock pins is measured on estimated
  wires, and the added delay measured in the first round re-ranks the nets for the second.
  Distance is priced at 0.2 ps/um.
- The macros' clock nets get a non-default rule of five times the least width and spacing
  on M5 to M7 (0.12, 0.16 and 0.16 um), and the channel buffers are ``BUFx24``.
- Setup and hold are repaired in one call, with margins of 20 and 15 ps.

Results
-------

Estimated wires after the tree, SRAM clock arrivals at SS against the registers' mean:

============================== ================= =================
Figure                         cts-01            after the fix
============================== ================= =================
Band SRAM clocks, late by      35 to 61 ps       1 to 32 ps
Walk-cache SRAM clocks         +97 to +201 ps    +8 to +31 ps
Walk-cache buffer slew         329 ps (BUFx12f)  no violation
Hold buffers of the stage      6,798             5,351
Setup WNS after repair         +1.6 ps           +75.7 ps
============================== ================= =================

On the routed and extracted layout of route-03 every SRAM clock arrives within 12 ps of the
registers' mean at SS (359.5 to 378.6 ps against 371.9 ps). The slew at the clock pins is
41 ps in the band and 154 to 163 ps in the walk-cache channel, under the macros' own limit of
227 ps. Sign-off's ``clocks`` check does not judge the macros' clock pins, so these figures
come from the flow's own extraction.
