Design review of ptw
====================

The plan was reviewed before any design work, against the requirements alone, by working concrete
cases through it and recomputing its budgets. Every finding was fixed in the plan, and the specification and
*Interface of ptw* state the result. A bench run is a run of the top-level testbench. The Murphi models are
described in *Model checking of the invalidation rules*.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Every context is walking and the miss buffer is full of misses on distinct pages. The next miss reaches ``hit_q`` with nowhere to go, and its ID is never answered.
     - serious
     - An 8-entry miss buffer. The intake reserves a miss-buffer entry and a response slot for every lookup in flight, and a hit returns its miss credit.
     - bench runs ``test=stress,seed=3`` and ``test=stress_b,seed=4``
   * - R2
     - A killed walk keeps its context while it absorbs its read, and the retried request merges into it and is lost. A merge decided in the cycle in which a walk answers is lost the same way.
     - serious
     - A miss waits only on a live walk, one not killed and not answering. Waiting misses replay their lookup when the walk ends by fill, fault or kill.
     - bench run ``test=directed,seed=7``, Murphi message model
   * - R3
     - With a toggle handshake, a cfg reset after an odd number of writes flips the toggle, and the core loads DT_BASE 0 and the reset enables.
     - serious
     - Four-phase request and acknowledge with the request reset low. The core loads on a rising request only and asks for a resend after its own reset.
     - bench run ``test=reset_cfg,seed=9``
   * - R4
     - A core reset alone with 16 reads outstanding. Context 0 reuses ID 0 and takes an old PTE beat as its domain entry, the read count wraps, and an AR in mid-handshake is dropped.
     - serious
     - The IOTLB, invalidation and AXI interfaces belong to the core reset domain, and their partners are reset with ``core_rst_n``, as the integration notes say. The testbench resets its memory model with the core.
     - bench runs ``test=reset_core,seed=8`` and ``test=reset_core,seed=11``
   * - R5
     - A walk has translated guest table page G to an old host page and not yet read it. A guest-physical range over G is accepted, the walk is not killed, reads the freed page and fills an entry whose 2 MB frame is unrelated to G.
     - serious
     - A walk matches guest-physical ranges on the guest table page it reads next, on its final 4 KB page during the host walk, and on the 2 MB frame of a finished translation.
     - bench run ``test=directed,seed=7``, Murphi counterexample
   * - R6
     - ``iotlb_rsp_ready`` is held low with hits on the old frame queued. The sweep ends, the wait completes, and the stale translations are delivered after the completion.
     - serious
     - A wait also waits until every response created before its acceptance has been taken.
     - bench run ``test=directed,seed=7``
   * - R7
     - A walk finished before the descriptor was accepted and waits behind another fill. It is neither translating nor the pending fill, so it survives and fills after the sweep.
     - serious
     - A finished translation waiting to fill or answer matches like the pending fill.
     - bench run ``test=directed,seed=7``, Murphi pipeline model
   * - R8
     - Fed along every M9 pin, the IR analysis reads about 0.2% for any grid, while the macros alone draw 1.3 W/mm2. The check could not fail.
     - serious
     - The analysis is fed at assumed bump sites, VDD and VSS each on a 50 um pitch, so 3% covers bump to cell. The integration notes ask the die for that pitch or finer.
     - sign-off ``ir`` with ``power.sources`` at the assumed bumps, and its runs record
   * - R9
     - The grid had no M7 straps. M6 and M8 are both horizontal, so M8 met M6 only by chance and the M9 pins could be cut off from the core grid.
     - moderate
     - Vertical M7 straps between M6 and M8, stopped at the keep-out, with cut pitches that meet the via spacing rules.
     - sign-off ``grid``, the CI's unconnected-supply check
   * - R10
     - The SRAM clock pins lie about 90 um from the nearest register leaf. A leaf wire gives about 200 ps of slew against a 60 ps limit, and the late clock eats the read cycle and worsens SRAM input hold.
     - moderate
     - One clock buffer at the top of each channel and of the walk-cache channel, balanced with the register tree. Its delay is counted in the read and hold budgets.
     - sign-off ``clocks`` and ``slack``, runs record of the read-cycle path
   * - R11
     - Synchronously reset flops hold ``iotlb_req_ready`` high at the edge after ``core_rst_n`` falls. The partner counts a transfer that the cleared intake loses.
     - moderate
     - Ready, valid and acknowledge outputs are gated by the asynchronously asserted reset of their domain.
     - reset monitors in bench runs ``test=reset_core`` and ``test=reset_cfg``
   * - R12
     - A walk restarted by the late change sends its domain read on its own ID while its old PTE read is still out. The old beat returns first.
     - moderate
     - A restarting walk first absorbs its outstanding read.
     - bench run ``test=eco/restart`` on the ECO build, Murphi ``ptw_msg_restart`` and its broken variant ``msg_restart_early``
   * - R13
     - The duplicate check reads the set's tags from the SRAM, so a fill needs a read and a write. Gating the write on the same cycle's compare does not fit.
     - minor
     - The write goes in the port cycle after the check, with the valid bit. Throughput counts two port cycles per fill.
     - Murphi pipeline model, bench run ``test=workload,seed=1``
   * - R14
     - The domain table read comes before the 24 PTE reads, so the longest walk is 25 reads.
     - minor
     - None needed beyond stating it in the specification.
     - bench run ``test=walks,seed=2``
   * - R15
     - The plan gave 117 bits for a splinter entry, which holds 116. It also said two stacked 84 um macros do not fit in 170 um, which they do, leaving no rows for logic.
     - minor
     - Both numbers corrected. The band stays, because stacking leaves no rows.
     - *Specification of ptw*, sections "Splinter entry" and "Area and outline"

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - An invalidation of one 4 KB IOVA page left entries and walks that report an old 2 MB or 1 GB translation covering that page.
     - serious
     - IOVA ranges are matched against the whole page of an entry's, pending fill's or finished walk's size. A walk of unknown size counts as 1 GB.
     - bench run ``test=directed,seed=7``, Murphi models
   * - C2
     - A guest-physical invalidation missed a walk whose host leaf read for a guest table page was still in flight.
     - serious
     - The guest table page is compared from the start of its host walk until its guest entry read returns.
     - bench run ``test=directed,seed=7``, Murphi models
   * - C3
     - After a core reset alone a request was accepted before the configuration was sent again, and was walked with the reset DT_BASE.
     - serious
     - ``iotlb_req_ready`` is held low until the core has loaded a configuration.
     - bench run ``test=reset_core,seed=8``
   * - C4
     - Restoring the registers after a cfg reset sent a partly written DT_BASE to the running core.
     - serious
     - Configuration reaches the core only on a COMMIT write. After a cfg reset nothing is sent until software commits.
     - bench run ``test=reset_cfg,seed=9``
   * - C5
     - A cfg reset asserted near a cfg edge could load a mixed configuration, because the asynchronously asserted reset reached synchronously reset flops with no setup time.
     - serious
     - The reset used inside each domain is registered, so it asserts on a clock edge and is timed. The asynchronous version only gates port outputs.
     - bench run ``test=reset_cfg,seed=9``, sign-off ``slack``
