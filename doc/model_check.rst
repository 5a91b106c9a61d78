Model checking of the invalidation rules
========================================

Two Murphi models check the rules by which ``ptw`` walks, fills, invalidates and completes waits. They
are sized as small as possible while requests can still collide. The message model
(``model/murphi/ptw_msg.m``) treats each request, read, fill, descriptor, sweep step, completion and
response as one message and lets them interleave in any order. The pipeline model
(``model/murphi/ptw_pipe.m``) steps the lookup, fill and sweep pipeline one ``core_clk`` edge at a
time, with the stalls and bypasses that *Interface of ptw* states and nothing else. The checker is rumur
2025.02.02. Its generated C is compiled with ``cc -O2 -mcx16 -pthread``.

Models
------

=================== ===================================================================== ========== ===== ======
Run                 Size                                                                  States     Time  Memory
=================== ===================================================================== ========== ===== ======
``ptw_msg``         3 IDs, 2 contexts, 2 IOVA pages in 2 sets of 1 way, 2 guest frames,   16,682,204 155 s 0.9 GB
                    queue of 2, 1 page-table change
``ptw_pipe``        2 IDs, 2 contexts, 2 sets of 2 ways, miss buffer 2, response queue 2, 1,767,428  21 s  0.1 GB
                    queue of 2, 1 domain, 1 page-table change
``ptw_pipe_rsp1``   as ``ptw_pipe`` with one response-queue slot                          756,260    8 s   40 MB
``ptw_msg_restart`` as ``ptw_msg`` with the late change, walks starting on the guest      18,291,750 184 s
                    frame of host 4 KB pages
=================== ===================================================================== ========== ===== ======

Times are with four threads and vary by about 10% between runs. Each verifier takes about 15 s more to
compile. ``make model`` runs the first three, and ``make eco-model`` the fourth. Each fails when rumur
is missing, a run exceeds 300 s, or a model reports an error. ``make model-faults`` builds each broken
variant below, expects it to stop on its own error, and fails on a variant that passes, times out or
stops on another error. Output goes to ``build/murphi/``, with one line per variant in ``faults.txt``
and each counterexample in ``faults/NAME.trace``. Neither target runs in CI.

The message model holds the page tables (domain entry, guest table content and its host page, host
leaves of two guest 2 MB frames), the requests and the miss buffer per ID, the walk contexts with their
steps (domain read, host walk of the guest table page, guest entry, host walk of the final page), the
pending fill, the splinter cache, the stage-2 walk-cache entry of the guest table page, the descriptor
queue, the active descriptor with its sweep pointer, and the responses. Software changes the tables and
queues the announcing descriptor in one step. A message that its receiver does not expect is an error.

The pipeline model holds the intake register, the SRAM read and ``hit_q`` stages, the miss buffer, the
contexts, the pending fill, the valid bits and entries, the response queue and output register, the
descriptor queue, and the active descriptor with its sweep pointer. The ready of the response and
completion ports and the progress of each walk are chosen afresh at every edge. Request and descriptor
valids are held until taken. The pipeline runs twice. With two response slots requests collide, and
with one the walk answers wait for a slot.

Checks
------

A page-table change sets a ghost flag that only the completion of a wait queued after the change clears.
While the flag is clear, everything the block holds (cache entries, the walk-cache entry, the pending
fill, finished walks, lookups, queued and presented responses) must equal a fresh walk of the present
tables. The requester and software may stop at any time, after which the block must drain. A state in
which every rule leads back to itself is reported as a deadlock, so a request that is never answered is
found as well.

- *Stale*: no stale translation survives a completed wait (both models).
- *Twice*: no set holds the same domain and page twice (pipeline).
- *Swept*: no fill writes a matching entry into a set that the active descriptor has swept (pipeline).
- *Order*: a wait completes only after older descriptors, older walks and older responses.
- *Holder*: every outstanding request has exactly one holder, and no request is answered twice.
- *Deadlock*: the block drains once the requester and software stop.
- *ID*: no AXI ID has two reads outstanding (``ptw_msg_restart`` only).

Each check fails on at least one broken variant, which is a switch in the model's constants.

================================= ================================================================ ======== =====
Variant                           Broken rule                                                      Check    Steps
================================= ================================================================ ======== =====
``msg_table_kill``                no kill of a walk on its guest table page                        Stale    13
``msg_iova_4k``                   IOVA ranges compared with the 4 KB page, not the whole size      Stale    13
``msg_final_kill``                no kill during the host walk of the final page                   Stale    13
``msg_done_kill``                 finished walk waiting to fill not compared                       Stale    13
``msg_wait_responses_stale``      wait ignores older responses, order check off                    Stale    13
``pipe_done_kill``                finished walk not compared, one response slot                    Stale    15
``pipe_wait_responses_stale``     wait ignores older responses, order check off                    Stale    14
``pipe_no_dup_check``             fill written without its duplicate check                         Twice    12
``pipe_no_filter``                no sweep filter on fills                                         Swept    13
``msg_wait_walks``                wait ignores older walks                                         Order    4
``msg_wait_responses``            wait ignores older responses                                     Order    6
``pipe_wait_responses``           wait ignores older responses                                     Order    6
``msg_merge_killed``              a miss may wait on a killed walk                                 Holder   4
``msg_double_retry``              a killed walk answers again when its read returns                Holder   4
``pipe_merge_answering``          a miss may wait on a walk that answers in that cycle             Holder   8
``pipe_kill_and_finish``          a walk killed as its last read returns also finishes             Holder   8
``msg_park_wake``                 parked misses wake only when a walk fills                        Deadlock 12
``msg_merge_killed_deadlock``     ``msg_merge_killed`` with the holder check off                   Deadlock 9
``pipe_merge_answering_deadlock`` ``pipe_merge_answering`` with the holder check off               Deadlock 11
``msg_restart_early``             a restarted walk reads its domain entry before its old read ends ID       6
================================= ================================================================ ======== =====

The variants run on one thread, so the search is breadth-first and each trace is a shortest one. The
steps count rule firings, and a pipeline step is a clock edge or an input change.

Decisions
---------

*Interface of ptw* leaves the following open. We fixed them in the models as stated here, so the RTL
must match them or the models must change with it.

- A read returns the memory content at the time it was issued. This is the earliest answer the
  memory may give and the worst case for stale data.
- A stage-2 walk-cache hit on a guest table page opens the guest-physical match window on that page,
  as the start of its host walk would.
- A walk's final size is known once its guest leaf and its final host leaf have both returned. Until
  then IOVA ranges compare it as 1 GB.
- A finished walk answers and hands its fill to the pending fill register at one edge, when the
  register is idle or writes at that edge and a response slot is free that no lookup in flight has
  reserved. Its waiting misses replay from that edge.
- A killed walk keeps its context until it has absorbed its read and its retry has entered the
  response queue. The intake reserves no slot for retries, and up to ``NUM_CONTEXTS`` walks can be
  killed at one edge.
- The cache port serves fill read, fill write, sweep, replay and new request, in that order. A replay
  needs a free response slot, as a new request does.
- A sweep reads and clears one set per port cycle. The stage-2 entry is cleared at the first step,
  and fills that match are dropped for the whole sweep.
- A miss is decided at the edge after ``hit_q``, from the state before that edge. It waits on a walk
  that is walking or finished and is neither killed nor answering at that edge, else starts in a
  context that was free before the edge, else parks. One parked miss, the oldest, takes a context at
  an edge, after checking again for a live walk of its page.
- A wait holds the walks that were walking or finished before its acceptance edge and do not end at
  it, killed walks whose retry is not yet queued, and every response in ``hit_q``, the response queue
  and the output register after that edge. A lookup that reads the cache at the acceptance edge is
  not held.
- ``inv_cpl_valid`` rises at the edge after the last hold clears. The next descriptor can be accepted
  at the edge after the completion is taken or after the sweep's last set.
- A fill takes the first invalid way, else way 0.

The models also assume what software does, since a stale entry is only defined against that:

- An IOVA descriptor covers at least one 4 KB page of every translation that the edit changes, taken
  at that translation's final size. A 4 KB range on one page therefore removes a changed 2 MB
  translation.
- A guest-physical descriptor names every 4 KB guest-physical page whose host frame or size changed.
- A guest table page that is moved to another host page keeps its content. Guest-physical ranges do
  not remove splinter entries by the table pages that produced them, so a content change needs a
  domain or IOVA descriptor as well.

Findings
--------

Beyond the counterexamples, the runs showed the following.

- The kill of a walk on its guest table page protects the stage-2 walk cache. A walk that is not
  killed fills the old host page into it after the sweep. With that walk-cache entry taken out of the
  model, the variant without the kill passes (19,217,608 states).
- With the kills and the sweep filter in place, the wait's hold on older walks is not needed for the
  stale check. The message model passes with that hold and the order check removed (16,805,984
  states). The hold stays as the contract states it.
- In the pipeline, holding lookups in ``hit_q`` never matters. The sweep takes a port cycle per set
  and so outlasts the two lookup stages, and a lookup that read a stale entry is queued before a wait
  can be accepted. The variant without that hold passes at both response-queue depths.
- A finished walk that is not compared leaves a stale entry only when its answer waits for a response
  slot. Otherwise its fill reaches the port ahead of the sweep and the filter drops it. The testbench
  case for it must therefore keep the walk waiting past the sweep by filling the response queue.
- Retries need response slots that no credit reserves, and a wait has to hold retries that are not
  yet queued. *Interface of ptw* should say so, and should define the guest-physical match window of
  a walk-cache hit and the software rules above.

What the models leave out
-------------------------

- One page-table change per run. The message model with two changes passed 60 million states in
  400 s (at two IDs) without finishing.
- One domain. The pipeline with two domains passed 30 million states in 300 s.
- In the message model: one guest table page, walks of four abstract reads, no guest paging-structure
  cache and no stage-2 entries of final pages, no guest, host, bus or permission faults, and IOVA
  space of one 2 MB page. Lookups are not stalled by sweeps there, which only adds behaviour. A walk
  with a 4 KB guest leaf is compared there with its 4 KB page during its final host walk, not as 1 GB,
  so the model kills fewer walks than the RTL.
- In the pipeline model: 4 KB translations, domain and page descriptors only (no guest-physical
  ranges), no walk caches, and walks as a delay. The miss buffer has as many entries as there are
  IDs, so its credit never binds. Hit latency and throughput are not checked.
- In both: configuration loads, resets, counters, the read limit and descriptor types 4 to 15. Only
  ``ptw_msg_restart`` has the restart of a walk on a guest 2 MB leaf, and with it the AXI ID of each
  context, checked by the invariant that no ID has two reads outstanding. Its software sends a domain
  descriptor that changes nothing only while a walk restarts, to keep the run under 300 s.
- The models answer a killed walk's retry before its absorbed read returns, and the RTL after it. Only
  in the RTL does a wait therefore also wait for that read.
- The pipeline model answers the lowest finished context first. The RTL answers finished walks in
  turn, from the context after the one that answered last, and the models do not search that order.
- The deadlock check finds states that cannot move on. It does not find a cycle that never drains.

Counterexamples as testbench cases
----------------------------------

Pages A and B are the two IOVA pages of one 2 MB page. A read that a step names is held in the
memory model until the step releases it. Each case follows the shortest trace, stated in port terms.

Walk on a guest table page (``msg_table_kill``):

#. Request A. Hold the host-walk read of guest table page G.
#. Move G to another host page, keeping its content. Send a guest-physical descriptor on G.
#. After the sweep, release the held read. It returns the old host page.
#. Send a wait.

The walk must answer retry. After the completion no walk through G may read the old host page, which
the memory model can poison from then on.

Whole translation (``msg_iova_4k``):

#. Guest and host leaves are 2 MB. Request A and let its walk finish, so it holds a 2 MB translation.
#. Split the guest leaf into 4 KB leaves with the same frames. Send a 4 KB IOVA descriptor on B, then
   a wait.

A's walk must answer retry, because B lies in its 2 MB page. After the completion A must answer size 0.

Final page (``msg_final_kill``):

#. The host leaf of guest frame F is 2 MB. Request A and hold the host-walk read of its final page in F.
#. Remap the host leaf of F. Send a guest-physical descriptor on F.
#. Release the read after the sweep. Send a wait.

The walk must answer retry, and no response after the completion may carry the old frame.

Finished walk (``msg_done_kill``, ``pipe_done_kill``):

#. Request 0 for A misses and walks. Request 1 for A follows one cycle behind, so its lookup holds the
   only free response slot.
#. Change A. Its IOVA descriptor is accepted at the edge after the walk's last read returns, while the
   finished walk cannot answer for want of a slot.
#. The sweep ends at the edge at which the walk answers. Its fill writes the old A after the sweep.
#. A wait completes, and request 1 replays and hits the old A.

With eight response slots the same window needs ``iotlb_rsp_ready`` held low until every slot is taken
or reserved, the descriptor sent while a walk is finished, and the back-pressure kept past the
256-cycle sweep. The walk must answer retry and a later request for A must walk again. In the message
model the same error comes from a domain descriptor that leaves a finished walk in place.

Responses before the wait (``msg_wait_responses``, ``pipe_wait_responses_stale``):

#. Request A and keep ``iotlb_rsp_ready`` low, so that its answer stays in the output register.
#. Change A. Send an IOVA descriptor on A and, after its sweep, a wait.

``inv_cpl_valid`` must not rise before that answer is taken.

Walks before the wait (``msg_wait_walks``):

#. Request A and hold its domain table read. Send a wait.

``inv_cpl_valid`` must stay low until the walk answers.

Miss on a killed walk (``msg_merge_killed``, ``msg_merge_killed_deadlock``):

#. Request A and hold its domain table read. Make the domain entry invalid and send a domain
   descriptor, which kills the walk.
#. Request A with another ID while the read is still held. Then release it.

The second request must start its own walk and be answered.

Miss on an answering walk (``pipe_merge_answering``, ``pipe_merge_answering_deadlock``):

#. Request 0 for A misses and walks. Request 1 for A follows one cycle behind.
#. Release the walk's last read so that the walk answers at the edge at which request 1's miss is
   decided, and repeat at offsets around that edge.

Request 1 must be answered. With the fault it waited on the freed context and was never answered.

Kill as the last read returns (``pipe_kill_and_finish``):

#. Request A and hold its last read. Change A and send an IOVA descriptor on A.
#. Release the read so that it returns at the acceptance edge, and repeat at offsets around it.

A must get exactly one response, a retry.

Second answer from a killed walk (``msg_double_retry``):

#. Request A and hold its domain table read. Make the domain entry invalid and send a domain
   descriptor, which kills the walk.
#. Take the retry and reuse the ID at once, then release the held read.

The reused ID must get only the answer to its new request.

Parked miss (``msg_park_wake``):

#. Request A and B and hold their domain table reads. Make the domain entry invalid and send a domain
   descriptor, which kills both walks.
#. Request A with a third ID. Every context is absorbing, so the miss parks. Release the held reads.

The parked miss must start a walk once a context frees and be answered.

Duplicate fill (``pipe_no_dup_check``):

#. Request 0 for A misses and walks. Request 1 for A follows one cycle behind, and its miss is decided
   at the edge at which the walk answers, so it starts its own walk.

Both answer the same frame and ``WALK_COUNT`` rises by two. The second fill must write nothing, which
only an assertion on the set's tags can see.

Sweep filter (``pipe_no_filter``):

#. Request B and then A, one cycle apart. Change A and send an IOVA descriptor on A.
#. B's walk fills first. A's walk starts after the acceptance, and its fill falls after A's set was
   swept while the sweep still runs.

The fill must be dropped, so a later request for A walks again.
