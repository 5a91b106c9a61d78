Interface of ptw
================

``ptw`` answers IOTLB misses with a host frame or a fault. It looks each request up in the splinter cache,
walks the guest and host page tables over an AXI4 read port when the lookup misses, and removes translations
when invalidation descriptors arrive. This note gives everything that can be seen at the ports and registers.
A testbench written from this note alone must be able to check the block.

Clocks and resets
-----------------

Two clocks are used, and they are asynchronous to each other.

========== ======= ========================================================================
Clock      Period  Ports timed by it
========== ======= ========================================================================
core_clk   1.25 ns iotlb_*, axi_*, inv_*, scan ports of chains 0 to 6
cfg_clk    10 ns   reg_*, scan port of chain 7
========== ======= ========================================================================

Each domain has its own asynchronous, active-low reset (``core_rst_n``, ``cfg_rst_n``). Either may be asserted
alone. All ports transfer on the rising edge of their clock with valid/ready rules: a transfer happens at an edge
where valid and ready are both high. A valid that is raised stays high, with its payload unchanged, until the
transfer. Ready may change at any time.

Ports
-----

IOTLB request and response (west, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ==== ===== ===================================================================
Port                Dir  Width Meaning
=================== ==== ===== ===================================================================
iotlb_req_valid     in   1     a request is offered
iotlb_req_ready     out  1     the block takes the request at this edge
iotlb_req_id        in   8     requester's tag, echoed in the response
iotlb_req_dev       in   16    device ID (carried, not used for translation)
iotlb_req_dom       in   16    domain ID
iotlb_req_iova      in   48    I/O virtual address; bits [11:0] are ignored
iotlb_req_acc       in   3     access type: bit 0 read, bit 1 write, bit 2 execute
iotlb_rsp_valid     out  1     a response is offered
iotlb_rsp_ready     in   1     the requester takes the response at this edge
iotlb_rsp_id        out  8     ``iotlb_req_id`` of the request answered
iotlb_rsp_frame     out  40    host physical address [51:12] of the requested 4 KB page
iotlb_rsp_size      out  2     size of the translation: 0 = 4 KB, 1 = 2 MB, 2 = 1 GB
iotlb_rsp_perm      out  3     permissions of the translation: bit 0 read, bit 1 write, bit 2 execute
iotlb_rsp_fault     out  1     the request failed; ``iotlb_rsp_cause`` says why
iotlb_rsp_cause     out  4     fault cause (table below); 0 when ``iotlb_rsp_fault`` is 0
=================== ==== ===== ===================================================================

Each accepted request gets exactly one response. Responses come back in any order, so the requester must not
reuse an ID until its response has been taken. When ``iotlb_rsp_fault`` is 1, frame, size and perm are 0.

AXI4 read master (south, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ==== ===== =============================================================================
Port          Dir  Width Meaning
============= ==== ===== =============================================================================
axi_arvalid   out  1     read address valid
axi_arready   in   1     read address ready
axi_araddr    out  52    byte address
axi_arid      out  5     walk context number
axi_arlen     out  8     always 0 (one beat)
axi_arsize    out  3     3 (8 bytes) for a PTE read, 5 (32 bytes) for a domain table read
axi_arburst   out  2     always 1 (INCR)
axi_arcache   out  4     always 4'b0010 (normal, non-cacheable, non-bufferable)
axi_arprot    out  3     always 3'b011 (privileged, non-secure, data)
axi_rvalid    in   1     read data valid
axi_rready    out  1     high whenever the core is out of reset
axi_rdata     in   256   read data; a PTE is taken from the 64-bit lane that address bits [4:3] select
axi_rid       in   5     ID of the read answered
axi_rresp     in   2     0 OKAY and 1 EXOKAY are good; 2 SLVERR and 3 DECERR end the walk with a bus fault
axi_rlast     in   1     expected 1; not checked
============= ==== ===== =============================================================================

A PTE read is 8-byte aligned and a domain table read is 32-byte aligned. The block has at most 16 reads
outstanding, and at most one for each ID. Read data may return in any order across IDs. A beat whose ID has no
read outstanding is dropped. The memory behind this port is reset together with the core (see Resets).

Invalidation queue and wait completion (north, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ==== ===== ==========================================================
Port           Dir  Width Meaning
============== ==== ===== ==========================================================
inv_valid      in   1     a descriptor is offered
inv_ready      out  1     the queue takes the descriptor at this edge
inv_desc       in   128   descriptor (format below)
inv_cpl_valid  out  1     a wait descriptor has completed
inv_cpl_ready  in   1     the command unit takes the completion at this edge
inv_cpl_tag    out  16    tag of the completed wait descriptor
============== ==== ===== ==========================================================

Register port (north, cfg_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ==== ===== ================================================
Port        Dir  Width Meaning
=========== ==== ===== ================================================
reg_req     in   1     an access is requested
reg_we      in   1     1 for a write, 0 for a read
reg_addr    in   12    byte address; bits [1:0] are ignored
reg_wdata   in   32    write data
reg_ack     out  1     the access completes at this edge
reg_rdata   out  32    read data, valid while ``reg_ack`` is high, else 0,
                       except that it may be nonzero up to the second
                       ``cfg_clk`` edge after ``cfg_rst_n`` falls
=========== ==== ===== ================================================

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The access completes at
the ``cfg_clk`` edge where ``reg_req`` and ``reg_ack`` are both high. ``reg_ack`` is registered and rises at
the first ``cfg_clk`` edge at which ``reg_req`` is high, so an access completes at the second edge after
``reg_req`` rises. It is high for exactly one cycle and is never high in two cycles in a row. The
requester may keep ``reg_req`` high to present the next access at once.

Scan and test
~~~~~~~~~~~~~

============ ==== ===== ===============================================================
Port         Dir  Width Meaning
============ ==== ===== ===============================================================
scan_en      in   1     shift enable; also opens every clock gate except those of
                        the eight walk-cache macros, which follow their chip enable
test_mode    in   1     bypasses the reset synchronizers; 0 in functional use
scan_in      in   8     chain inputs; chains 0 to 6 on core_clk, chain 7 on cfg_clk
scan_out     out  8     chain outputs; 0 in the RTL, driven once the chains are stitched
============ ==== ===== ===============================================================

In functional use ``scan_en`` and ``test_mode`` are 0.

Registers
---------

All registers are 32 bits wide and sit on ``cfg_clk``. Addresses not listed read 0 and ignore writes.

====== =========== ==== ================================================================= =======
Offset Name        Type Fields                                                            Reset
====== =========== ==== ================================================================= =======
0x000  CTRL        rw   bit 0 EN: translation enabled; other bits read 0                  0
0x004  DT_BASE_LO  rw   bits [31:12]: DT_BASE[31:12]; bits [11:0] read 0                  0
0x008  DT_BASE_HI  rw   bits [19:0]: DT_BASE[51:32]; other bits read 0                    0
0x00C  COMMIT      wo   bit 0: 1 sends CTRL and DT_BASE to the core; reads 0              0
0x010  STATUS      ro   bit 0 COMMITTED, bit 1 BUSY, bit 2 CORE_LOADED                    0
0x020  HIT_COUNT   ro   lookups that hit                                                  0
0x024  WALK_COUNT  ro   walks started                                                     0
0x028  FAULT_COUNT ro   responses with ``iotlb_rsp_fault`` = 1                            0
====== =========== ==== ================================================================= =======

Writes to CTRL and DT_BASE only stage a value. The core takes the configuration only from a write of 1 to
COMMIT, which copies CTRL and DT_BASE into the committed set and sends that set to the core. This is needed
because DT_BASE takes two writes, and a core that took each write on its own would walk with a half-written
base. COMMITTED is set by a commit and cleared by a cfg reset. BUSY is 1 from a commit until the core has
acknowledged the newest committed set. CORE_LOADED is 1 while the core holds a configuration loaded since its
last reset; it follows the core a few cfg cycles late.

The counters count in the core from its reset, wrap at 2^32, and reach the registers as a snapshot that is a few
cfg cycles old. After a cfg reset they read 0 until the next snapshot arrives. After a core reset they keep the
last snapshot taken before it until about 12 ``cfg_clk`` cycles after the reset ends. A replayed lookup (see
Misses) that hits counts as a hit. Retry, disabled and every other fault count in FAULT_COUNT.

Configuration in the core
~~~~~~~~~~~~~~~~~~~~~~~~~

The core starts with no configuration after its reset and holds ``iotlb_req_ready`` low until it has loaded one.
It then asks the cfg side to send the committed set again; if nothing has been committed since the cfg reset, it
waits for the next commit. With EN = 0 in the loaded configuration every request is answered five edges after
acceptance, as a hit, with a fault of cause 2 (disabled); no walk starts and the splinter cache is neither read for
the answer nor filled. A walk that started before the load still fills.

A newly loaded configuration applies to lookups that read the splinter cache and to domain table reads issued
after the load. Walks already past their domain table read finish with what they read. Loading a configuration
removes no cached translation: software sends a domain invalidation when it moves the domain table.

Formats
-------

Domain table entry
~~~~~~~~~~~~~~~~~~

A walk reads one 32-byte entry at ``DT_BASE + domain x 32`` (``DT_BASE`` is 4 KB aligned, 52 bits).

========== ==================================================================
Bits       Field
========== ==================================================================
[0]        V: the domain is valid
[47:12]    guest root: guest-physical address of the guest level-3 table
[115:76]   host root: host physical address [51:12] of the host level-3 table
others     ignored
========== ==================================================================

That is, the host root occupies bits [51:12] of the second 64-bit word.

Page table entries
~~~~~~~~~~~~~~~~~~

Guest and host tables have the same 8-byte entry format, 512 entries to a 4 KB table, and four levels (3 down
to 0) over a 48-bit input address. Level 3 is indexed by address bits [47:39], level 2 by [38:30], level 1 by
[29:21] and level 0 by [20:12]. The entry's address is ``table + index x 8``.

======= =====================================================================================
Bits    Field
======= =====================================================================================
[0]     V: valid
[1]     R: read allowed (leaf only)
[2]     W: write allowed (leaf only)
[3]     X: execute allowed (leaf only)
[7]     S: leaf at level 2 (1 GB) or level 1 (2 MB); ignored at level 3 (never a leaf) and level 0 (always a leaf)
[51:12] address: the next table, or the page frame of a leaf, aligned to its page size (low bits ignored)
others  ignored
======= =====================================================================================

In a guest entry the address is guest-physical and bits [51:48] are ignored. In a host entry it is host
physical. R, W and X of table entries are ignored, and so are those of host entries that translate guest table
pages.

Translation
~~~~~~~~~~~

The guest table maps the IOVA to a guest-physical address (GPA). Every guest table page, the guest root included,
is itself a GPA, and the host table maps it to a host address before the guest entry can be read. The final GPA
is mapped by the host table as well. With no walk-cache hits a walk makes one domain table read and up to 24 PTE
reads (five host walks of four reads and four guest reads). The result is:

- frame: host physical address [51:12] of the 4 KB page that holds the request's IOVA;
- size: the smaller of the guest leaf's and the final host leaf's page size;
- perm: the guest leaf's R, W, X and the final host leaf's R, W, X, bit by bit ANDed.

A guest 2 MB leaf backed by host 4 KB pages therefore answers with size 0 (4 KB). The response is a fault of cause
6 (permission) when ``iotlb_req_acc`` asks for a right that perm lacks; the translation is still cached, and a later
request is checked against its own access type.

Fault causes
~~~~~~~~~~~~

===== ============== ==============================================================================
Cause Name           Reason
===== ============== ==============================================================================
1     retry          the walk was killed by an invalidation; the requester sends the request again
2     disabled       CTRL.EN is 0 in the core's configuration
3     domain         the domain table entry has V = 0
4     guest          a guest entry on the walk has V = 0
5     host           a host entry on the walk has V = 0 (for a guest table page or the final page)
6     permission     the access asks for a right that the translation lacks
7     bus            a read of the walk answered SLVERR or DECERR
===== ============== ==============================================================================

Causes 0 and 8 to 15 are not used. A walk ends at its first fault. Faults are not cached.

Invalidation descriptor
~~~~~~~~~~~~~~~~~~~~~~~

========== ================================================================================
Bits       Field
========== ================================================================================
[3:0]      type: 0 domain, 1 IOVA range, 2 guest-physical range, 3 wait; 4 to 15 do nothing
[13:8]     order: the range covers ``4 KB << order`` bytes (0 to 36)
[31:16]    domain ID (not used by a wait)
[47:32]    tag, returned on ``inv_cpl_tag`` (wait only)
[111:64]   address [47:0]: base of the range; bits below the range size are ignored
others     ignored
========== ================================================================================

Normal operation
----------------

Lookups and hits
~~~~~~~~~~~~~~~~

A request that hits in the splinter cache is answered five edges after it is accepted when the response port is
free: accepted at edge 0, ``iotlb_rsp_valid`` high after edge 4, taken at edge 5 when ``iotlb_rsp_ready`` is high.
The hit latency is therefore 5 cycles. Lookups run at one a cycle while no fill or sweep uses the splinter cache.
The block accepts a request only when a response slot and a miss-buffer slot are free for it and for every lookup
in flight, so ``iotlb_req_ready`` falls when many misses are parked or the response port is held.

A cached entry covers one 4 KB page and reports the size of the translation that produced it. Only complete
translations are cached. The 8-way, 256-set cache uses IOVA bits [19:12] as the set index. Its replacement order is
free.

Misses and walks
~~~~~~~~~~~~~~~~

A miss starts a walk in a free walk context. When every context is busy the miss waits in the 8-entry miss buffer.
A miss on a page (same domain and 4 KB IOVA page) that a live walk is already translating waits for that walk
instead of starting another. When that walk ends, by fill, fault or kill, each waiting miss looks the cache up
again (a replay) and then hits, or misses and starts its own walk, and is checked against its own access type.

The guest paging-structure cache and the host stage-2 walk cache hold parts of earlier walks. A hit in either
saves reads, and never changes a result. They are empty after a core reset.

Invalidation
~~~~~~~~~~~~

Descriptors are executed one at a time, in order. A descriptor is accepted when it leaves the queue head and
becomes the active descriptor. A descriptor that reaches an empty queue with no descriptor active is accepted at
the second ``core_clk`` edge after its transfer. The active descriptor matches:

============================ ======================================== ===============================================
Descriptor                   splinter entries and pending fills       walks in flight
============================ ======================================== ===============================================
domain                       same domain                              same domain
IOVA range                   same domain, and the range overlaps the  same domain, and the range overlaps the
                             whole translation (the page of the       translation's page of its final size; a walk
                             entry's size that holds its IOVA)        whose final size is not yet known (until its
                                                                      guest leaf and its final host leaf have both
                                                                      returned) counts as covering the 1 GB page
                                                                      that holds its IOVA
guest-physical range         same domain, and the range overlaps the  same domain, and the range holds one of the
                             2 MB guest frame that produced it        guest-physical pages listed below
wait                         nothing                                  nothing
============================ ======================================== ===============================================

A walk matches a guest-physical range on:

- each guest table page (the guest root included) from the start of the host walk that translates it until the
  guest entry read from it has returned;
- the 4 KB page of its final GPA while the host walk of that page runs;
- the 2 MB guest frame of its finished translation while that translation waits to fill or to answer.

A matching walk is killed at the edge that accepts the descriptor. It issues no further read, absorbs the read it
has outstanding, caches nothing, and answers its request with a fault of cause 1 (retry). A pending fill that
matches is dropped.

The ECO build restarts some walks instead, as section "Late change: restart of a walk in its 2 MB phase" states.

Domain and range descriptors then sweep all 256 sets of the splinter cache and all 128 sets of both walk caches,
clearing every matching entry. The guest paging-structure cache is matched by domain and IOVA range, the stage-2
walk cache by domain and guest-physical range, and a guest-physical range clears no guest paging-structure entry.
While a sweep runs, a fill of any cache that matches the active descriptor is dropped, and a walk-cache hit that
matches it counts as a miss. The sweep takes at least 256 core cycles. The queue takes new descriptors while a
sweep runs.

A wait completes, and ``inv_cpl_valid`` rises with its tag, when every older descriptor has finished its sweep,
every walk that was in flight when the wait was accepted has ended, and every response created before the wait was
accepted has been taken at ``iotlb_rsp_*``. After that no response carries a translation that an older
invalidation removed. The next descriptor is accepted only after the completion has been taken.

Where requests meet
-------------------

The outcome, or that the order is free, for every place where two requests meet on one address or resource:

================================================ ===================================================================
Case                                             Outcome
================================================ ===================================================================
A lookup and a fill of the same set or page      The fill has the cache port first. The lookup reads the set
                                                 before or after the fill's write, so it hits the new entry or
                                                 misses. A miss then waits on a live walk of that page, or, if the
                                                 walk has ended, starts a new walk whose fill finds the entry and
                                                 writes nothing. Either way the answer is the same.
A lookup during a sweep                          The sweep has the cache port before lookups, so lookups wait until
                                                 it ends (fills still go first). ``iotlb_req_ready`` may fall.
Two misses on one page                           The second waits on the first's walk while that walk is live (not
                                                 killed and not answering in that cycle), then replays. A miss on a
                                                 killed or answering walk starts its own walk.
Two lookups of one page in flight                Both are looked up. A second fill of the same domain and page finds
                                                 the first and writes nothing, so no set holds a page twice.
Invalidation accepted with a fill in that cycle  A fill whose write is at that edge completes, and the sweep that
                                                 follows clears it. A pending fill that has not written is compared
                                                 and, if it matches, dropped.
Invalidation accepted with a walk start          A walk that starts at that edge is not compared. It issues all its
                                                 reads after the descriptor was accepted, and the sweep filter stops
                                                 it from using or leaving a matching walk-cache entry.
Invalidation accepted with a walk-cache fill     A walk-cache write at that edge completes and the sweep clears it;
                                                 a later one that matches the active descriptor is dropped.
Invalidation accepted with a context's last read A walk whose last read returns at that edge is compared as it was
                                                 before the edge (its final page known, its translation not yet
                                                 finished) and killed if that matches.
A wait with responses still queued               The wait completes only after they are taken (see Invalidation).
A wait with walks in flight                      The wait completes after those walks end; walks that start after the
                                                 wait was accepted do not hold it.
Two descriptors in the queue                     Executed in order; the second is accepted after the first's sweep
                                                 (and a wait's completion) ends.
A register write while walks use the config      Only a commit reaches the core. It applies to lookups and domain
                                                 table reads after the load; walks already past their domain table
                                                 read keep what they read.
A read answer for a killed walk                  Absorbed; its ID is free again after it arrives.
Walks waiting for a read slot                    Served in turn, from the context after the one that read last, so a
                                                 walk waits for at most one read of each other context. Walk-cache
                                                 lookups and walk answers take turns the same way.
Responses of hits and of walks                   Order free; the requester matches them by ID.
================================================ ===================================================================

Software's part
---------------

The block removes what a descriptor names and nothing else, so software must name every change:

- A change of a guest entry needs an IOVA range (or domain) descriptor that covers, for each translation it
  changes, at least one page of that translation at its final size. The whole-size match then removes every
  splinter of it.
- A change of a host entry needs a guest-physical range descriptor that covers every 4 KB guest-physical page
  whose host frame, size or permissions changed.
- Moving a guest table page to another host page needs a guest-physical range over that page. Changing the
  guest table page's own content also needs an IOVA range over what it maps, because a guest-physical range
  clears no guest paging-structure entry and no splinter entry built through that page.
- A new DT_BASE or domain table entry needs a domain descriptor.

Detailed rules
--------------

These follow from the rules above and are stated so that a testbench can count on them.

- FAULT_COUNT counts a fault when its response enters the output register.
- With EN = 0 a parked miss is answered with cause 2 when it would start a walk. A walk that has already
  started reads its domain table entry with the DT_BASE loaded at the time of that read.
- A finished walk answers and hands over its fill at the same edge. It stays live for waiting misses and for
  waits until its fill is written, found already cached, or dropped; a kill in that time drops only the fill.
  No walk answers at an edge that accepts a descriptor.
- A miss waits only on a walk that is not killed and holds no fault.
- A killed walk absorbs its outstanding read, then answers retry when a response slot is free. It holds a wait
  until its retry has entered the response queue.
- A walk-cache hit on a guest table page opens that page's guest-physical match window, as a host walk does.
- ``inv_ready`` rises one cycle after the core's reset ends. ``iotlb_req_ready`` counts freed slots one cycle
  late, so it may stay low for a cycle after a slot frees.

Resets
------

Each reset may be asserted alone, at any time.

Core reset
~~~~~~~~~~

From the moment ``core_rst_n`` falls, ``iotlb_req_ready``, ``iotlb_rsp_valid``, ``axi_arvalid``, ``axi_rready``,
``inv_ready`` and ``inv_cpl_valid`` are low, so no port of the core transfers at or after the edge at which the reset
begins. The reset clears the valid bits of all three caches, the walk contexts, the miss buffer, the response queue,
the invalidation queue and the outstanding read count. The requester, the memory behind the AXI port and the command
unit are reset with ``core_rst_n``: outstanding requests, reads and waits are dropped on both sides. After the reset
ends the core takes the configuration again from the cfg side (see Configuration in the core) and only then raises
``iotlb_req_ready``. ``inv_ready`` rises within a few cycles of the release.

Cfg reset
~~~~~~~~~

The registers return to their reset values, COMMITTED is cleared and ``reg_ack`` stays low while ``cfg_rst_n`` is
low. An access that has not completed when ``cfg_rst_n`` falls has no effect. The core keeps the configuration
it last loaded and keeps translating. Nothing is sent to the core until software commits again, so a partly
restored set never reaches it. A register access presented in the first cycle after the reset ends completes
normally.

Integration
-----------

- Tie ``scan_en`` and ``test_mode`` low in functional use.
- Reset the IOTLB requester, the AXI memory path and the command unit with ``core_rst_n``.
- Provide VDD and VSS bumps on a 50 um pitch or finer over the block; the block's IR-drop figure assumes it.

Late change: restart of a walk in its 2 MB phase
------------------------------------------------

This section applies to the ECO build only, the signed-off database with the late change. The base build
behaves as the sections above state, and nothing here changes it.

A walk is in its 2 MB phase from the edge at which its guest leaf read returns a valid 2 MB leaf until the host
walk of its final page has ended. In that phase it also matches a guest-physical range descriptor of its domain
that overlaps the 2 MB guest frame of that leaf. A walk that matches so is not killed but restarts. It issues no
further read of the old walk, absorbs the read it has outstanding, and then walks again from its domain table
read with the tables and configuration of that time. It caches nothing of the old walk, keeps its request and
answers it once, with the result of the new walk. A restart under EN = 0 walks again with the loaded DT_BASE and
answers the new walk's result.

We settled the following points.

- Restart or kill. A descriptor has one type, so at its acceptance it either restarts a walk or kills it. A
  guest-physical range that overlaps the 2 MB frame restarts a walk in its 2 MB phase also where the range
  covers the walk's final 4 KB page, which the base rules would kill. The restart wins, because the rule asks a
  matching walk to restart rather than drop its fill. Domain and IOVA-range descriptors kill a walk in this
  phase as in the base build.
- A second descriptor while the walk absorbs. Until its old read has returned, a restarting walk holds no
  guest-physical compare address and no final size. A guest-physical range does not touch it, and a domain or
  IOVA-range descriptor that matches it (the IOVA range compared with the 1 GB page) kills it. The kill wins,
  and the walk answers retry once the old read has returned.
- Waits. A wait accepted while a walk restarts, absorbing or walking again, completes only after that walk has
  answered or been killed, like any walk in flight at the wait's acceptance.
- Counters and fault records. A restart does not end the walk. No counter counts it as a walk, kill, fault or
  retry, and the walk is counted once, by its final outcome. The absorbed read's data and response code are
  dropped, so an error response on it records no fault. A fault of the new walk is recorded as any fault.
- AXI ID. The new walk reads its domain table on its own ID only after the old read has returned, that is after
  its response was accepted at an edge with ``axi_rvalid`` and ``axi_rready`` high. No read ever issues on an
  ID whose earlier read is still outstanding.

For misses a restart ends the walk as a kill does. Misses that wait on it replay their lookup, and a miss on
its page does not wait on it until it walks again.

The late change adds these entries to section "Where requests meet":

================================================ ===================================================================
Case                                             Outcome
================================================ ===================================================================
A range over the final page in the 2 MB phase    The walk restarts and is not killed. It never answers retry for
                                                 that range, and its answer is the result of the new walk.
A descriptor while a restarting walk absorbs     A guest-physical range does not touch the walk. A domain or
                                                 IOVA-range descriptor that matches it kills it, and it answers
                                                 retry once the old read has returned.
A wait during a restart                          The wait completes after that walk has answered or been killed,
                                                 whether it was absorbing or walking again at the acceptance.
A range accepted as the 2 MB phase ends          A walk whose last host read returns at the edge that accepts the
                                                 range is compared as it was before the edge, still in its 2 MB
                                                 phase, so it restarts when the range overlaps its frame. The
                                                 returning beat is the read it absorbs.
The new domain read and the old read             The domain read is issued after the old read's response has been
                                                 accepted, never beside it on the walk's ID.
================================================ ===================================================================
