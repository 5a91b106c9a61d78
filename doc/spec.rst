Specification of ptw
====================

``ptw`` is the nested page-table walker of a server IOMMU, with its splinter cache and two walk caches.
It takes IOTLB misses from the translation unit on the west edge and looks each one up in an 8-way
splinter cache. A hit is answered five cycles after it is accepted. A miss is walked through the guest
and host page tables over an AXI4 read port on the south edge, and the result is cached as a 4 KB
splinter entry. Invalidation descriptors and the register port enter on the north edge. The block is one
flat level in ASAP7 with 16 SRAM macros and about 50,000 standard cells, clocked at 800 MHz, and the die
team places four copies of it.

What is seen at the ports and registers is specified in *Interface of ptw* and is not repeated here.

Units
-----

========================================== ==================== ========================================================================
Instance                                   Module               Contents
========================================== ==================== ========================================================================
``u_intake``                               ``ptw_intake``       request register, skid entry, credits for response queue and miss buffer
``u_lookup``                               ``ptw_lookup``       splinter port arbitration, valid bits, replacement, compare, way select
``u_way[0..7]``                            ``ptw_sram_256x128`` one ``fakeram_256x128`` per way
``u_miss``                                 ``ptw_miss``         8-entry miss buffer, context allocation, misses waiting on a live walk
``u_walk``                                 ``ptw_walk``         ``NUM_CONTEXTS`` walk contexts, walk scheduler, invalidation match
``u_gpsc``, ``u_s2wc``                     ``ptw_walk_cache``   guest paging-structure cache, host stage-2 walk cache
``u_gpsc_ram[0..3]``, ``u_s2wc_ram[0..3]`` ``ptw_sram_128x64``  one ``fakeram7_128x64``, two per walk-cache way
``u_axi``                                  ``ptw_axi_rd``       AR skid buffer, R capture register, PTE lane select, read count
``u_fill``                                 ``ptw_fill``         pending fill register and its write request
``u_rsp``                                  ``ptw_rsp``          8-entry response queue, answer arbitration, output register
``u_inv``                                  ``ptw_inv``          8-entry descriptor queue, active descriptor, sweep, wait completion
``u_regs``                                 ``ptw_regs``         register file on ``cfg_clk``, crossings to ``core_clk``
========================================== ==================== ========================================================================

Clock gates, synchronizers and reset synchronizers are used only through ``ptw_clock_gate``,
``ptw_sync`` and ``ptw_reset_sync``.

Lookup pipeline
---------------

Every port is registered. Each way has one SRAM port, and ``u_lookup`` grants the eight ports together to
one operation a cycle. A fill goes first, then a sweep, then a lookup.

==== ============================================ ===========================================================
Edge Register loaded                              Work in the cycle before the edge
==== ============================================ ===========================================================
0    request register in ``u_intake``             west input delay
1    SRAM address and enables, inside the macros  port arbitration, set index IOVA[19:12], valid-bit read
2    ``hit_q`` and the selected entry             SRAM read, compare in each way, way pre-mux, combine
3    response queue entry                         permission check, fault cause, size
4    ``iotlb_rsp_*`` output register              arbitration between hit and walk answers
5    taken by the requester                       west output delay
==== ============================================ ===========================================================

The intake accepts a request only when the response queue and the miss buffer each hold a free entry for
the new request and for every lookup in flight. Once a lookup has read the SRAM it therefore never stalls.
A hit returns its miss-buffer credit at ``hit_q``.

No two valid entries of a set may hold the same domain and page. Two mechanisms keep it so.

- A miss on a page that a live walk already translates (same domain and page, not killed, not answering
  in that cycle) is parked in the miss buffer behind that walk. When the walk ends by fill, fault or kill,
  the parked misses replay their lookup.
- A fill reads its set first and writes in the following port cycle only if no valid entry of the set
  holds its domain and page. The valid bit is set with the write.

Replacement takes an invalid way when the set has one. Which valid way is replaced is left to the RTL,
because the interface leaves the order free.

Splinter entry
--------------

An entry uses 116 of the 128 bits of a way. Valid bits are kept in 2,048 flip-flops (8 ways by 256 sets)
rather than in the SRAM, so a core reset or a sweep clears entries without SRAM writes. Tag and domain sit
in the low bits, whose read pins are lowest on the macro edge and closest to the compare logic.

========== ========================================================================
Bits       Field
========== ========================================================================
[27:0]     IOVA tag, IOVA[47:20]
[43:28]    domain ID
[83:44]    host 4 KB frame, PA[51:12]
[86:84]    permissions, bit 84 read, bit 85 write, bit 86 execute
[88:87]    size of the translation, coded as ``iotlb_rsp_size``
[115:89]   guest-physical 2 MB frame that produced the entry, GPA[47:21]
[127:116]  unused, written 0
========== ========================================================================

Walks
-----

A walk context takes one miss at a time. It first reads the domain table entry, one 32-byte beat, to get
the guest root and the host root. It then walks four guest levels. Each guest table page, the guest root
included, is a guest-physical address and needs a host walk of four levels before its entry can be read.
The final guest-physical address needs one more host walk. A full two-dimensional walk is therefore
5 x 4 host reads and 4 guest reads, 24 PTE reads, and 25 reads with the domain table read.

- A context has at most one read outstanding, and ``u_axi`` caps the total at 16.
- The AXI ID is the context number. Five ID bits cover every value of ``NUM_CONTEXTS``.
- The walk scheduler offers one read a cycle to the AR skid buffer. Contexts that wait for a read take
  turns, starting after the context that read last, and the two walk-cache lookups and the walk answers
  take turns the same way. A lowest-first order would starve the contexts above the 16 read slots.
- A returning beat is captured whole at the south edge. The 64-bit lane is selected in the next cycle by
  the address bits [4:3] that the context kept.
- A guest 2 MB leaf backed by host 4 KB pages gives a 4 KB splinter that records the 2 MB guest frame.

A finished walk hands its entry to ``u_fill`` and its answer to ``u_rsp``. A miss that finds every context
busy waits in the miss buffer.

Walk caches
-----------

The guest paging-structure cache maps a domain, an IOVA prefix and a level to the guest-physical address of
the next guest table. The host stage-2 walk cache maps a domain and a guest-physical 4 KB frame to its host
frame. Each has 2 ways of 128 entries. A way is 128 bits wide and made of two 128x64 macros side by side.
Valid bits are flip-flops, 512 for both caches, and are cleared by a core reset.

Each cache has one SRAM port, shared by lookups, fills and sweeps with the same priority order as the
splinter cache. A hit saves reads and never changes a result.

Memories
--------

======================================== =================== ============== ===== ===============
Instance                                 Macro               Size (um)      Count Assumed power
======================================== =================== ============== ===== ===============
``u_way[*]``                             ``fakeram_256x128`` 16.72 x 84.0   8     5 mW each
``u_gpsc_ram[*]``, ``u_s2wc_ram[*]``     ``fakeram7_128x64`` 16.72 x 21.6   8     2 mW each
======================================== =================== ============== ===== ===============

The macros come with typical timing views only. We derate their arcs by 10% in every corner, and every
figure that rests on these views is an estimate. So is every power figure, as the macro power is assumed. Clock to data is 218 ps, and setup and
hold at the inputs are 50 ps each.

Pins are on M4 along one long edge, and the macros block M1 to M4. In the N orientation the read data
takes the lower 37 um of a 256x128 macro's edge, the write data lies above it, and address, enables and
clock take the top 6 um. The platform ships no simulation model of ``fakeram7_128x64``, so its wrapper
holds a behavioural model of our own.

Invalidation and the kill
-------------------------

Descriptors are executed in order from an 8-entry queue. The match rules for cache entries, pending fills
and walks are given in *Interface of ptw*, section "Invalidation", and the collisions in section "Where
requests meet".

A descriptor is accepted when it moves from the queue head into the active descriptor register. In that
cycle the active descriptor is compared with every walk context and with the pending fill, and each match
is killed at the same edge. The comparison is combinational from the active descriptor register. A
pipelined match would leave a cycle in which a matching fill could still write, so the match must finish
in one cycle.

- A context keeps one guest-physical compare address with its size. It holds a guest table page from
  the start of that page's host walk until the guest entry read from it returns, then the final 4 KB page
  during the last host walk, then the 2 MB frame of the finished translation. These phases never overlap,
  so one comparator per context suffices.
- A context keeps the size of its translation once both leaves are known, and counts as 1 GB before that.
- An aligned power-of-two range overlaps an aligned page exactly when both agree above the larger of the
  two sizes, so every comparator is a masked equality.

A killed walk issues no new read, drops its fill, absorbs its outstanding read and answers with cause
retry. A range or domain descriptor then sweeps the 256 splinter sets and the 128 sets of each walk cache,
and the active descriptor filters fills and walk-cache hits until the sweep ends.

The late change adds one case. A walk that holds a guest 2 MB leaf and has not finished its host walk also
matches guest-physical ranges that overlap that 2 MB frame, and restarts from its domain table read
instead of answering retry. It first absorbs its outstanding read, so its AXI ID is free. The change is
made as an ECO on the frozen database, in the strip below the splinter band.

The invalidation, walk, fill and wait rules are model-checked in Murphi before their RTL is written, with
two contexts, two sets, one way and a two-entry queue.

Clocking
--------

In functional mode ``core_clk`` runs at 1.25 ns and ``cfg_clk`` at 10 ns, asynchronous to it. In shift
mode both run at 10 ns. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. Uncertainty is 38 ps for setup
and 10 ps for hold in both modes.

The register file runs on ``cfg_clk``. Writes to CTRL and DT_BASE only stage values. A write of 1 to
COMMIT copies them into the committed set, a held bus of 41 bits (EN and DT_BASE[51:12]), and starts a
four-phase handshake to the core.

- The request resets low. The core samples it through a two-flop ``ptw_sync`` and loads the bus only on a
  rising request, so a reset of either side never loads reset values.
- The acknowledge returns through a synchronizer on the cfg side, which then drops the request and waits
  for the acknowledge to fall before it sends again.
- After a core reset the core has no configuration, and its loaded flag (CORE_LOADED on the cfg side)
  is low. That flag is the resend request. The cfg side sends the committed set again if one exists, and
  otherwise nothing is sent until software commits.
- The counters cross back to ``cfg_clk`` as a snapshot bus with the same four-phase handshake, and
  CORE_LOADED as a synchronized level.

A held bus is loaded at the edge at which its request rises and stays stable until the acknowledge
returns. The request needs two destination edges to pass its synchronizer, so we bound every crossing path
to one core period in both directions instead of leaving it untimed.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each enters its own domain through a
``ptw_reset_sync`` with two outputs.

- The asynchronously asserted version gates the handshake outputs of the domain (``iotlb_req_ready``,
  ``iotlb_rsp_valid``, ``axi_arvalid``, ``axi_rready``, ``inv_ready``, ``inv_cpl_valid`` and ``reg_ack``)
  and nothing else. No port can then transfer on the edge at which reset begins.
- A registered version is the synchronous reset of every flop in the domain. It asserts and releases on a
  clock edge, so it is timed like any other path. No ASAP7 scan flop has an asynchronous reset.

The asynchronous version must never reach a synchronously reset flop. A reset asserted close to a clock
edge would then arrive with no setup time, and a cfg reset could load a mixed configuration.

A core reset alone clears all valid bits, the walk contexts, the queues, the counters and the loaded
configuration. The core then holds ``iotlb_req_ready`` low until a configuration has been loaded through
the resend. A cfg reset alone clears the register file and leaves the core running with the configuration
it last loaded. A request presented just after either reset waits at the port until the logic behind it
is out of reset.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift``
mode both are 1. In both modes the scan ports carry 40% of the period as input and output delay.

- Scan replaces every flop except the stages of ``ptw_sync`` and ``ptw_reset_sync``.
- There are eight chains. Chains 0 to 6 hold ``core_clk`` flops and chain 7 holds the ``cfg_clk`` flops,
  so no chain crosses a clock.
- ``scan_en`` opens every clock gate except those of the eight walk-cache macros, which follow their chip
  enable.
- ``test_mode`` bypasses the reset synchronizers, so the tester drives each domain's reset directly.

Floorplan
---------

The core is 255 x 170 um. The eight splinter ways form one band, 84 um tall, flush with the north core
edge. The walk caches stand at the south-east and the logic fills the rows between.

::

   y=170 +----+--+----+----+--+----+----+--+----+----+--+----+----------+-----+
         |    |  |    |    |  |    |    |  |    |    |  |    |          | KO  |
         | W0 |c0| W1 | W2 |c1| W3 | W4 |c2| W5 | W6 |c3| W7 |  u_inv   +-----+
         | FN |  | N  | FN |  | N  | FN |  | N  | FN |  | N  |  u_regs        |
   y=86  +----+--+----+----+--+----+----+--+----+----+--+----+--+----+--+----+
         | ECO strip, spare cells, walk contexts              |  |    |  |    |
    west | intake   lookup control   combine   fill   rsp     |  |gpsc|c4|s2wc|
    pins | miss buffer   walk scheduler                       |  | FN |  | N  |
         | axi with AR skid and R capture at the edge         |  |    |  |    |
   y=0   +-------------------- south pins, axi_* -------------+--+----+--+----+
         x=0                                            x=198              x=255

- The ways stand in four pairs. Each pair faces a 16 um channel with pins inward (west way FN, east way N),
  and pairs abut back to back, so the band is 4 x (2 x 16.72 + 16) = 197.8 um wide.
- Each channel compares the tags of its two ways in its lower part and pre-muxes their payload. Four
  partial results of about 90 bits, not 1,024 read bits, travel to the combine point under the band's
  centre. The outer channels lie about 74 um from that point.
- Address, enables and clock enter at the top of each channel. One clock buffer there drives the clock pins
  of its two macros, and one at the top of the walk-cache channel drives its eight.
- The walk caches form two columns of four macros, 86.4 um tall, facing a shared channel. The east column
  has its back on the pin-free east edge.
- The north-east 25 x 25 um keep-out holds no cells and no shapes on M1 to M7.
- ``u_inv`` and ``u_regs`` sit east of the band, beside and below the keep-out.
- An ECO strip of spare cells with low placement density runs along the band's south face, where the walk
  contexts and the copy of the active descriptor sit.

===== ============================================== ===== ============================= ===============
Side  Ports                                          Pins  Edge used                     Pitch per pin
===== ============================================== ===== ============================= ===============
West  ``iotlb_*``, ``core_clk``, ``core_rst_n``      155   lower 86 um, below the band   0.55 um
South ``axi_*``                                      345   about 205 um, west of caches  0.59 um
North ``inv_*``, ``reg_*``, scan, ``cfg_*``          247   230 um, west of the keep-out  0.93 um
East  none                                           0
===== ============================================== ===== ============================= ===============

North nets cross the band on M5 to M7, which the macros leave free. The core clock tree starts at the west
edge, and the channel clock buffers join it after the tree is built.

Power grid
----------

- M1 and M2 carry the standard-cell rails.
- Straps run on M5 (vertical), M6 (horizontal), M7 (vertical), M8 (horizontal) and M9 (vertical), so each
  strap layer crosses the one below it.

===== ============= ================================= =====================================
Layer Width         Pitch of a VDD and VSS pair       Note
===== ============= ================================= =====================================
M5    0.12 um       5.4 um, over the SRAMs 2.16 um    on the SRAMs' horizontal M4 supply bars
M6    0.288 um      5.4 um
M7    0.544 um      10.8 um
M8    1.92 um       6 um, VDD and VSS 3 um apart      power only
M9    1.92 um       6 um, VDD and VSS 3 um apart      power only, the block's supply pins
===== ============= ================================= =====================================

- M8 and M9 take the widest metal that the rule deck allows (2 um) at the spacing of wide metal (1 um),
  since they carry no signals. Their offsets put a strap of each rail within 2 um of every assumed bump
  centre (see IR drop below).
- Rails and straps below M8 stop at the keep-out.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The macros take 8 x 16.72 x 84.0 = 11,236 um2 and 8 x 16.72 x 21.6 = 2,889 um2, 14,125 um2 in all. We
estimate the cells at about 8,500 um2 after scan insertion and repair, an average of 0.17 um2 for each of
50,000 cells, between a NAND2 (0.058 um2) and a scan flop (0.36 um2). The synthesized figure replaces
this estimate. Utilization counts cells, taps and macros over the core. At 52% the core needs
(14,125 + 8,500) / 0.52 = 43,510 um2, about 43,000 um2, which at 3:2 is 255 x 170 um (43,350 um2, 52.2%).
At that outline each 434 um2 of cells adds one point of utilization, and the outline never grows.

Two 84 um macros stacked in one column would take 168 of the 170 um. That leaves no rows for the compare
logic and splits the block in two below M5, so the eight ways form one band along the north edge.

Read cycle
~~~~~~~~~~

The critical cycle runs from the SRAM clock to ``hit_q``. The gate delays are estimates from the SS RVT
tables at the expected loads, before placement. The record of the read-cycle path replaces them.

================================================================ ==========
Item                                                             Delay (ps)
================================================================ ==========
SRAM clock late by the channel buffer, two 25 fF clock pins      50
SRAM clock to data, 218 ps with 10% derate                       240
tag and domain compare, 44 bits, in each way                     140
way pre-mux in the channel, select buffered to about 90 bits     100
route to the combine point, up to about 85 um                    40
combine of four partial results                                  80
setup of ``hit_q``                                               25
sum                                                              675
OCV, 5% of the sum                                               34
setup uncertainty                                                38
total against 1,250 ps                                           747
================================================================ ==========

This leaves about 500 ps for wire and slew that the estimate omits. The band and the channel pre-mux are
chosen for routing rather than delay, because eight ways deliver 1,024 read bits. The same clock buffer
delays the SRAM capture clock, so address, data and enable paths into a macro need at least the buffer
delay (about 24 ps at FF) plus the 55 ps derated hold plus 10 ps uncertainty, about 90 ps.

Port budgets
~~~~~~~~~~~~

Each interface leaves the period less its outside delay and the 38 ps uncertainty for the path inside the
block.

=============== ====== ======= ========= ============ ========== =============
Interface       Side   Period  Input     Left inside  Output     Left inside
=============== ====== ======= ========= ============ ========== =============
``iotlb_*``     west   1.25 ns 450 ps    762 ps       500 ps     712 ps
``inv_*``       north  1.25 ns 550 ps    662 ps       550 ps     662 ps
``axi_*``       south  1.25 ns 650 ps    562 ps       650 ps     562 ps
``reg_*``       north  10 ns   4 ns      5,962 ps     4 ns       5,962 ps
=============== ====== ======= ========= ============ ========== =============

On the output side the launch clock's insertion delay, the flop's clock to output (about 80 ps) and, for
handshake outputs, the reset gate come out of that figure. With 150 ps of insertion, a west output keeps
about 480 ps for its wire.

- The AXI port keeps the least. The R capture register sits at the south edge, so each of its 265 inputs
  is a short wire into a flop with no logic in front. ID decode and lane select follow in the next cycle.
  Logic ahead of the register would have to gather 256 data bits from 205 um of edge within 562 ps.
- ``axi_arready`` enters only the AR skid buffer, never the walk scheduler.
- The request register sits at the west edge for the same reason. The credit check and arbitration then
  work from registered values, and ``iotlb_req_ready`` comes from a flop through the reset gate.
- North nets run up to about 200 um over the band before they can be buffered. On M6 that costs well under
  100 ps of their 662 ps.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A hit is accepted at edge 0 and taken at edge 5, 5 cycles or 6.25 ns. One lookup a cycle at 1.25 ns is
800 M lookups/s. A fill takes two port cycles and a sweep 256, so a stream with one fill in every ten
lookups runs at 800 x 10 / 12 = 667 M/s, and a sweep holds lookups for at least 320 ns. The workload
run of the testbench prints ``FIGURE lookup_mps`` (sustained hit lookups per microsecond) and ``FIGURE hit_latency_cycles``
(largest hit latency without contention). The goals are 800 and 5.

Each lookup holds a miss-buffer credit from acceptance until the credit returned at ``hit_q`` is seen by
the intake. In the cycle in which the intake decides, four lookups hold one: the new request, the one in
the request register, the one reading the SRAM and the one in ``hit_q``. With 8 entries, hits keep one a
cycle while four or fewer misses are parked. With more parked misses the intake slows, which is the
back-pressure the translation unit sees.

IR drop
~~~~~~~

The die's bump map is not known. We assume VDD and VSS bumps each on a 50 um pitch over the block, VSS
offset by half a pitch in both directions, and feed the analysis at each bump's point on the nearest M9
strap of its rail, so the 3% limit covers the drop from bump to cell. The feed is a square of the strap's
width under that point, not the whole strap.

The sign-off counts each macro's power as the assumed figure added to its Liberty power on the workload
run. A macro's clock pin draws 1.345 pJ at every edge, enabled or not, which at 800 MHz is 2.15 mW. The
walk caches are read only while walks run, so each walk-cache macro is clocked through a clock gate
enabled by its own chip enable. The splinter ways are read on every lookup and keep a free clock. Figures
from the sign-off run signoff-02:

================================================================ ==================
Quantity                                                         Value
================================================================ ==================
splinter way, 5 mW assumed + 2.29 mW Liberty, 8 of them          58.3 mW
walk-cache macro, 2 mW assumed + 0.35 mW Liberty, 8 of them      18.8 mW
standard cells                                                   5.0 mW
block on the workload run                                        82.2 mW, 117 mA at 0.7 V
walk-cache macro before its clock gate, 2 + 2.28 mW              4.28 mW (route-03)
allowed drop per rail, 3% of 0.7 V                               21 mV
================================================================ ==================

The drop budget below follows the path from a bump to the worst pin. On route-03, with 1.6 um straps every
21.6 um on M8 and M9 and free SRAM clocks, the worst VDD pin (``u_s2wc_ram[0]``, 66.7 mV) had 35.6 mV on
15 um of M9 between its bump and the first M8 crossing, 7.8 mV on M8, 6.5 mV on M7, 11.2 mV on M6 and
3.2 mV on the macro's own M4 bars. The vias took under 2 mV together, and the M1 and M2 rails under
0.4 mV at a logic cell. The grid was designed to the budget from there.

=================================== ======= ================================ ================================
Part of the path                    Budget  Worst VDD pin, ``u_s2wc_ram[2]`` Worst VSS pin, ``u_s2wc_ram[0]``
=================================== ======= ================================ ================================
M9 and V8                           6 mV    4.1 mV                           2.9 mV
M8 and V7                           6 mV    3.0 mV                           3.2 mV
M5 to M7 with V4 to V6              5 mV    1.4 mV                           1.6 mV
the macro's M4 bars                 2 mV    1.1 mV                           1.4 mV
M1 to M3 rails and V1 to V3         1 mV    none (macro pin)                 none (macro pin)
total                               20 mV   9.6 mV (1.37%)                   9.1 mV (1.30%)
=================================== ======= ================================ ================================

The split comes from ``make ir-split``, which walks the sign-off's current files from the pin to its bump
and sums current times resistance by layer. At the worst logic cell south of the band the drop is 2.8 mV
(VDD), 2.1 mV of it on M7.

Number of walk contexts
~~~~~~~~~~~~~~~~~~~~~~~

``NUM_CONTEXTS`` sets the concurrent walks. It defaults to 16 and may take any value from 8 to 24. The AXI
port is the same across that range. Trial synthesis gives the cells per context, and we set the value in
that range whose count comes nearest 50,000 cells. The chosen value and the cell counts behind it are
recorded in the runs record of the first synthesis.
