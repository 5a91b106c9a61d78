Test plan
=========

The testbench ``ptw_tb`` checks one ``ptw`` with default parameters from its ports alone, against the
interface specification. A Python reference model (``model/ptw_model.py``) walks the page tables,
models the splinter cache, the walk caches, fills, the invalidation matching tables and the wait rule.
Its generator (``model/gen_cases.py``) builds the page tables of each test, runs the test through the
model one request at a time, and writes the inputs and expected results into ``tests/cases/``. The
bench reads them with ``$readmemh`` and never writes a file.

Testbench
---------

The bench has three parts besides the block:

- ``tb/ptw_tb.sv``: clocks, resets, a command sequencer, the requester and scoreboard, the
  invalidation and completion driver, the register driver and the reset and port monitors.
- ``tb/ptw_tb_memory.sv``: the AXI memory. It holds the page tables as a sparse map of 8-byte words,
  answers after a random latency and in random order across IDs, and returns the whole 32-byte block
  so that the lane select is exercised. Read data is taken when the address is accepted, so a read
  accepted before a page-table change returns the old entry. It is reset with the core.
- ``tb/ptw_tb_handshake.sv``: valid held until ready, payload stable, on ``iotlb_rsp_*``,
  ``axi_ar*`` and ``inv_cpl_*``.

Each test has five files: the memory image, the request keys (domain, IOVA, access, device), the
expected results of each key in each version of the page tables, the request list with IDs, and the
command stream. Commands push requests, patch memory, send descriptors, wait for completions, set
back-pressure, hold chosen reads in the memory and release all but one of them, wait a bounded time
for chosen requests to be answered, reset either domain at a given offset from a clock edge, access
registers and check counters.

Every page-table change opens a new version. A response is accepted when it equals the key's
result in some version from the oldest still allowed to the newest written. A completed wait raises
the oldest allowed version for responses taken after it, and a loaded configuration raises it for
requests accepted after the load. This checks that no response after a wait carries a translation
that an older invalidation removed, whatever the interleaving. A retry (cause 1) is accepted only
while a domain, IOVA or guest-physical descriptor sent after the request's acceptance, or not yet
covered by a completed wait, may have killed its walk. The bench then sends the request again with
the same ID. Directed cases mark requests whose first answer must be a retry, and requests whose
walk matches no descriptor and so must never be answered with one.

The generator replays every test through the sequential model and stops if a result falls outside
the allowed set, so an invalidation that does not cover a page-table change is found before a run.

Checks
~~~~~~

- Every accepted ID is answered exactly once, with the expected frame, size, perm, fault and cause
  (frame, size and perm 0 on a fault, cause 0 otherwise).
- AXI reads: ``arlen`` 0, ``arburst`` 1, ``arcache`` 4'b0010, ``arprot`` 3'b011, ``arsize`` 3 with
  8-byte alignment or 5 with 32-byte alignment inside a committed domain table, at most 16 reads
  outstanding and one per ID, and no read of a word that no modelled walk reads.
- Pages freed after a wait (poisoned) are never read again.
- At every edge in reset, no core port has a ready or valid high and ``reg_ack`` is low. After a
  reset, ``axi_rready`` is high and no control output is unknown; ``inv_ready`` rises within 32 cycles.
- Register port: ``reg_ack`` never high in two cycles in a row or without a request in the cycle
  before, ``reg_rdata`` 0 while ``reg_ack`` is low, register reset values, masks and unlisted
  addresses.
- At quiet points ``FAULT_COUNT`` equals the fault responses since the core reset, and
  ``HIT_COUNT + WALK_COUNT`` equals the accepted requests that were not answered as disabled.
- The workload run prints ``FIGURE lookup_mps`` (accepted hit requests over a 1,000-cycle window
  with ``iotlb_rsp_ready`` held high) and ``FIGURE hit_latency_cycles`` (largest accept-to-take
  distance of those hits). In that window, with hits only and the response port free, a request
  must be accepted in every cycle and answered at edge 5, ``HIT_COUNT`` must grow by exactly the
  number of requests and ``WALK_COUNT`` must not change.

The register port is driven and sampled at the falling edge of ``cfg_clk``. With the inputs driven at
the rising edge from the sequencer, Verilator returned each register read one access late while the
four-state simulator did not, so we keep the rising edge free of bench activity on that port.

Running
-------

``python3 model/gen_cases.py`` rewrites the files in ``tests/cases/`` from fixed seeds, so the output
only changes with the generator. ``tb/run_bench.sh`` builds the bench with Verilator into
``build/bench/`` and runs every line of ``tb/runs.txt``; with plusargs as arguments it runs only that
run. ``+trace`` prints every acceptance, response, read and descriptor, and ``+max_errors=N`` lets a
failing run go on past the default of 10 errors.

Runs
----

All runs add ``+period_ns`` of the core clock. ``cfg_clk`` runs at 10 ns with a phase that depends on
the seed. Together the twelve runs take 5 to 9 s of Verilator time at 1.25 ns, depending on the
load of the machine.

============================= =========================================================================
Run                           What it covers
============================= =========================================================================
``+test=workload +seed=1``    768 pages warmed over three domains (2M/4K, 4K/1G, 1G/2M) and 88 pages
                              whose domain or IOVA tag differs from another cached page in one bit,
                              a 1,200-request hit window over all of them for the figures, then 3,000
                              requests with 15% misses at full rate for the power activity; counters
``+test=walks +seed=2``       R14 first (one domain read and 24 PTE reads with empty walk caches);
                              every guest and host page-size pair with guest tables behind 4 KB, 2 MB
                              and 1 GB host pages; guest faults at levels 3 to 0; host faults at each
                              host level for the guest table of each guest level and for the final
                              page; domain V = 0 and an absent domain; SLVERR and DECERR on the domain
                              read, guest reads and host reads; permissions against all eight access
                              types, including later requests to a cached translation; several
                              requests on one page; domain IDs and IOVA tags that differ in one bit
                              (every bit); all eight access types waiting on walks of pages with
                              partial permissions; EN = 0 (cause 2, and no read at all, also for pages
                              never seen) and back; EXOKAY answers
``+test=stress +seed=3``      Random tables in six domains with random sizes, permissions, faults and
                              bus errors, 2,500 requests with back-pressure at every port; R1 (72
                              distinct-page misses with 120 to 200-cycle memory); a last phase with
                              beats on IDs that have no read outstanding
``+test=stress_b +seed=4``    The same with another table set weighted to 1 GB and 2 MB leaves
``+test=inval +seed=5``       Every descriptor kind in mid-traffic with the tables changed before the
                              descriptor: domain, IOVA of orders 0, 9, 18, 27 and 36, guest-physical
                              of orders 0, 9 and 18, a moved guest table page whose old page is
                              reused and poisoned after the wait, types 4, 9 and 15, several
                              descriptors before one wait, two waits back to back, a burst of 12
                              descriptors; cold pages keep walks in flight so that walks are killed;
                              pages that must keep their cached translation check that nothing
                              outside a range is removed; ``inv_cpl_ready``, ``iotlb_rsp_ready`` and
                              ``axi_arready`` low in random stretches, ``axi_rvalid`` gaps,
                              ``inv_valid`` in bursts
``+test=inval +seed=6``       The same with other timing
``+test=directed +seed=7``    C1, C2, R2 (two release times), R5, R6, R7 (16 release offsets); a
                              matching walk killed while 0 to 22 other walks are held, so that it
                              runs in each context (past 16 it waits for the read limit), by domain,
                              IOVA and guest-physical descriptors, with two misses waiting on its
                              page, while the held walks of other domains must not be killed; the
                              same for the host walk of a guest table page in the first 16 contexts;
                              walks in their final host walk that a guest-physical descriptor on
                              another 4 KB page of the same 2 MB frame must not kill; a wait held by
                              a walk in flight; a finished translation in context 16, held by a
                              full response queue, that a guest-physical descriptor on an unused
                              page of its 2 MB guest frame must kill; a walk killed in context 17
                              while its read is held, where a new miss on its page must be answered
                              within 2,000 cycles, before that read returns; EN = 0 committed 0 to
                              48 cycles before 16 held walks are released, with eight misses waiting
                              for their contexts; a second miss on a page sent 0 to 29 cycles after
                              the first walk's last read is released, then a wait that must complete
                              within 3,000 cycles
``+test=directed +seed=10``   The same with other timing
``+test=reset_core +seed=8``  R4 and C3: four core resets with ten or more reads outstanding, asserted
                              at 0.96, 0.50, 0.04 and 0.75 of a period after an edge, one during an
                              address waiting for ``axi_arready``, one with responses held, one during
                              a sweep with a wait pending and a wait offered in the first cycle after
                              the release; R11 on every core port; a cfg reset then a core reset, where
                              no request may be accepted for 3,000 cycles until a commit
``+test=reset_core +seed=11`` The same with another cfg phase
``+test=reset_cfg +seed=9``   Register map; R3 with cfg resets after an even and an odd number of
                              writes and commits, walks on new pages keeping the old domain table; C4;
                              C5 with six assertion and release offsets from 0.002 to 0.999 of a cfg
                              period, with a commit in flight; a register write in the first cycle
                              after each release; R11 on ``reg_ack``
``+test=sweep +seed=12``      Eight 2 MB translations fill all eight ways of all 256 splinter sets,
                              then guest-physical 2 MB, IOVA 2 MB, IOVA 1 GB and domain descriptors
                              must each clear exactly the matching entries in every set and way; 256
                              level-0 pointers change behind an IOVA descriptor so that stale guest
                              paging-structure entries show; the 1 GB host page of all guest tables
                              moves behind a guest-physical descriptor and the old one is poisoned,
                              so that stale stage-2 entries show
============================= =========================================================================

Cases and findings
------------------

======== ============================================================================================
Case     How it is checked
======== ============================================================================================
C1       A 2 MB translation is looked up on pages A and B, the guest leaf is split into a 4 KB table
         with A moved, and a 4 KB IOVA descriptor on A and a wait follow. B must then answer size 0.
C2       The host leaf read of guest table page G is held. G moves to a new host page, a
         guest-physical descriptor on G and a wait are sent, the old page is reused and poisoned
         after the completion, and only then is the read released. The walk must answer retry, and
         later walks through G must not read the old page.
C3       After each core reset the next request is offered in the first cycle. It is a miss, so its
         domain read must use the committed DT_BASE and its answer the committed translation.
C4       After a cfg reset only DT_BASE_LO is rewritten (in the first cycle after the release). New
         pages must still walk the old domain table until DT_BASE_HI, CTRL and COMMIT follow, and
         the new table's different translations appear only after a domain invalidation and a wait.
C5       Commits of two domain tables with equal content are in flight while cfg resets assert and
         release near cfg edges. Domain reads must hit one of the two tables and walks must stay
         right.
R1       Stress runs, 72 distinct-page misses behind slow memory.
R2       A walk is held on its last read with three misses waiting on its page; an IOVA descriptor
         kills it, and its request is resent after the retry that follows the read's release (after
         150 and after 700 cycles).
R3       ``reset_cfg``, cfg resets after even and odd write and commit counts.
R4       ``reset_core``, the memory model drops its reads with the core.
R5       The host leaf read of G is released while ``axi_arready`` is held low, so the walk knows the
         old host page but cannot read it; G then moves. The walk must answer retry.
R6       ``iotlb_rsp_ready`` is held low over queued hits, a domain descriptor and a wait for 1,200
         cycles. No hit taken after the completion may carry the old frame.
R7       Three walks finish together (held final reads released at once) while a guest-physical
         descriptor on the first walk's page is sent from 11 cycles before to 4 cycles after the
         release. After the wait the page must answer its new frame.
R8-R10   Layout findings. They are covered by the sign-off runs (IR drop, power grid, clocks and
         slack), not by the testbench.
R11      Reset monitors on every core port and on ``reg_ack`` in the reset runs.
R12      The late change's cases ``eco/restart`` and ``eco/restart_meet``, and the AXI ID rule of the
         memory model (see Late change below).
R13      The workload figures, with fills interleaved with hits in the mixed phase.
R14      First case of ``walks``.
======== ============================================================================================

Rule checks inside the block
----------------------------

``tb/ptw_tb_rules.sv`` binds three checks into the block: the guest-physical window of a context
(open from the stage-2 lookup until the guest read returns, and for a finished translation until it
answers), the held buses of the two crossings, and a finished walk that stays live until its fill
ends. They run with ``tb/run_bench.sh`` only (``make bench-rules``), because the sign-off runs its
bench on flat netlists too. ``make bench-rules-bad`` drops the stage-2 state from the window in a
copy of the RTL, which the first check must catch. Both run in CI.

Read turns
----------

``+test=read_turns +seed=15`` keeps more walks busy than there are read slots. It offers 820 requests
for new pages in eight domains back to back, half behind 4 KB and half behind 2 MB guest leaves, all
over 4 KB host leaves. ``iotlb_rsp_ready`` and ``axi_arready`` stay high and memory answers every read
25 cycles after its address, so the run lasts about 24,000 cycles. Requests are checked in order, each
answered within 4,000 cycles of the one before, which is about two full walks at that latency.

``tb/ptw_tb_turns.sv`` binds a check into ``ptw_walk``. For every context it counts the cycles from a
read's return to the grant of the same walk's next read, and it fails the run when one count exceeds
``NUM_CONTEXTS`` memory latencies (575 cycles with 23 contexts). Every context must read at least once.
``tb/run_turns.sh`` builds the bench with the check and runs read_turns, on the RTL (``make read-turns``)
and on the patched copy (``make eco-read-turns``). ``make read-turns-bad`` and
``make eco-read-turns-bad`` put a lowest-context-first pick back into copies of each, which must fail.
All four run in CI. The run is listed in ``tb/eco_runs.txt``. ``tb/runs.txt`` is a locked copy without
it and the sign-off's bench already has twelve runs, so the base RTL runs it through
``make read-turns`` only.

Mutant survivors
----------------

Two control mutants of the sign-off's draw pass every run of ``tb/runs.txt``: ``cfg_en`` stuck at 1 in
the start term of the miss buffer (survivor 100, ``rtl/ptw_miss.sv``) and the value of ``finished``
inverted where the fill's drop arm takes it (survivor 110, ``rtl/ptw_fill.sv``). Each has a directed
case of its own. ``tb/run_case.sh`` builds the bench from the sign-off's bench files, without the rule
checks, and runs one case, so a mutant is killed only by what the ports show.

``+test=parked_disable +seed=16`` starts a walk in each of the 23 contexts, holds the last reads of 16
of them and offers eight more misses, which wait in the miss buffer. EN = 0 is staged in CTRL and
then committed alone, so the commit sets the time of the load. The held reads are released from 0 to
21 cycles after the commit and from 0 to 12 cycles before it, one offset in each of 13 rounds. In five
rounds contexts free up while misses are still parked. Those misses must be answered disabled and start no walk. With the
mutant they start a walk as well, and its answer finds no request outstanding. The EN = 0 rounds of
``directed`` load EN before any held read returns, so their parked misses are all answered while
every context is still busy and the mutant never acts there.

``+test=fill_replay +seed=17`` runs six rounds. Each walks one page alone, then walks a page of a new
domain with its last read held and one to three misses on that page parked behind it. Both walks run
in context 0. The walk stays live until its fill is written, so the parked misses replay after the
write and hit, and the round must make exactly the 1 domain read and 24 PTE reads of the held walk.
With the mutant the fill reports done while it is idle, so a context whose fill follows its own
previous fill leaves its fill state in the cycle after the hand-over. The misses then replay before
the write, miss and walk the page again, and the round makes 2 domain reads and 25 PTE reads or more.

=========================== ==========================================================================
Target                      Run
=========================== ==========================================================================
``make parked-disable``     ``parked_disable`` on the RTL, which must pass
``make parked-disable-bad`` the same on a copy of the RTL with survivor 100 planted, which must fail
``make fill-replay``        ``fill_replay`` on the RTL, which must pass
``make fill-replay-bad``    the same on a copy of the RTL with survivor 110 planted, which must fail
=========================== ==========================================================================

The bad targets plant their mutant with sed and fail unless it changed exactly one line.
``make mutants-check`` runs all four in ``make bench-check`` and takes about 100 s, almost all of it in the
three bench builds. Like read_turns, neither case is in ``tb/runs.txt`` or in the sign-off's bench, so
the sign-off's mutant count still lists both survivors.

Late change
-----------

The ECO build runs the bench on the patched copy that ``make eco-rtl`` writes, with the runs of
``tb/eco_runs.txt`` (``make eco-bench``). Its cases come from ``model/gen_eco_cases.py`` with the
model's late change on, in ``tests/cases/eco/``:

- ``eco/directed``: the base directed case, in which five held walks now restart instead of
  answering retry.
- ``eco/restart``: random traffic with guest-physical descriptors, then held walks that meet a range
  inside the 2 MB frame but outside the final page, a range on the final page (the restart wins over
  the kill), a domain descriptor while the walk absorbs its read (the kill wins), and an error
  response on the absorbed read (no fault is recorded).
- ``eco/restart_meet``: a restart and a kill of a restarting walk in each of the 23 contexts; a walk
  with a 4 KB guest leaf that a range elsewhere in its 2 MB frame must leave alone (its domain table
  page is poisoned, so a restart fails the run); IOVA and guest-physical ranges while a walk absorbs
  its read; waits accepted while a walk absorbs and while it walks again; a fault of the restarted walk.

The memory model fails any read issued on an AXI ID whose earlier read is still outstanding, the edge
that accepts its beat included. ``make eco-bench-bad`` lets a restarting walk stop absorbing at once,
in a copy of the patched RTL, and the rule must catch it. The sign-off takes at most twelve runs, so
``eco/design.json`` leaves out the second seeds of ``inval`` and ``reset_core``, which
``tb/eco_runs.txt`` keeps.

Not covered
-----------

- In the late change, a restart at the very edge where the walk's last read returns cannot be told
  apart at the ports from a retry one edge later, which the interface also allows.
- The acceptance edge of a descriptor cannot be seen at the ports, so the kill "in the cycle the
  invalidation is accepted" is checked only through its results: the retries that C2, R2, R5 and
  the kills in every context demand, and the R7 sweep. The R7 window is found for the present pipeline; a change of its latency
  may move the window out of the 16 offsets.
- A retry is allowed for any request while a domain, IOVA or guest-physical descriptor may be
  active, whatever its domain or range.
- Pages that must keep their cached translation assume that no entry is evicted while its set holds
  eight entries or fewer, although the replacement order is free.
- Outside the hit window the counters are compared only at quiet points and only as a sum of hits
  and walks. Counter wrap, the snapshot delay and the zero reading after a cfg reset are not
  checked, and neither is the timing of ``STATUS.CORE_LOADED`` and ``BUSY``.
- "The next descriptor is accepted only after the completion has been taken" and the credit rules
  behind ``iotlb_req_ready`` are not observed directly.
- A reset edge that coincides with a clock edge is not simulated, because its outcome depends on
  event order.
- ``axi_rlast`` is always 1, ``iotlb_req_dev`` is random and never checked, and the scan ports are
  held at 0 (scan shift has its own simulation).
- The bench runs only with the default number of walk contexts. The generator reads that default
  from the parameter list of ``rtl/ptw.sv`` for the kill cases, so ``tests/cases`` must be
  generated again when it changes.
- With EN = 0 loaded while misses are parked, either answer is accepted for them, because the load
  edge cannot be seen at the ports. A parked miss that starts a walk after the load is still caught,
  because it is also answered as disabled and its second answer finds no request outstanding. The
  offsets of ``parked_disable`` that reach it were found for the present pipeline and crossing, and a
  change of either may move them out of the 13 rounds.
- A finished walk that stops counting as live a cycle or two before its fill is written is seen only
  through the misses parked on it, in ``fill_replay``. A new miss in that gap may start a second walk
  of the page, which the lookup and fill collision rule also allows when the lookup reads the set just
  before the write, so the bench cannot tell that case apart. ``fill_replay`` relies on both walks of a
  round taking the lowest free context, which the interface leaves free.
- The guest-physical window of a walk opens when its host walk starts, which is the walk-cache lookup.
  That lookup takes about two cycles, and no descriptor acceptance can be aimed at it from the ports.
- A counter snapshot that is younger than the others is not seen, because the interface gives no
  lower bound on the age of a snapshot.
- Walk-cache hits are never required, so a cache that fills the wrong way or none at all is seen only
  in read counts, which the bench checks for the first walk alone. A stage-2 walk cache that never
  writes its second way keeps one entry a set and gives the same results with more reads.
