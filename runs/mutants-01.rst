Mutants
=======

First run. The sign-off mutant check ran on commit dfd78cd with the eleven bench runs of that day
(seed of the draw: the command's default). It drew 30 mutants over all modules and 20 more in control logic; 15
were set aside by rule (idle SRAM pins, unused reads, scan mode) and redrawn.

============ ======== ============ ==========
Draw         Caught   Bar          Result
============ ======== ============ ==========
all          23 of 30 at least 85% 77%, fails
control      14 of 20 at least 70% 70%, passes
============ ======== ============ ==========

Survivors
---------

Each needs a better test; the design is not changed to remove one.

- all 0: ``rtl/ptw_lookup.sv:253: '&(~(base ^ addr) | ~(keep & pkeep))' stuck at 0 in 'act_gpa & overlap(act_base, act_keep, entry_gpa, page_keep(2'd1))', in the logic of u_lookup.g_way[2].act_match``
- all 4: ``rtl/ptw_fill.sv:162: the value after 'if (!rst_n) begin' inverted, in the logic of u_fill.done``
- all 8: ``rtl/ptw_walk_cache.sv:118: bit 1 of a constant inverted in 'wr_way ? 2'b10 : 2'b01', in the logic of u_s2wc.write_ways (Yosys's $mux, pin B, bit 1 of 2)``
- all 19: ``rtl/ptw_walk.sv:429: u_walk.g_ctx[16].has_result inverted in 'has_result | (state == S_S2)', in the logic of u_walk.g_ctx[16].gpa_exposed``
- all 22: ``rtl/ptw_lookup.sv:210: 'clear_valid & (clear_set == 8'(g * 16 + s))' stuck at 0 in 'clear_valid & (clear_set == 8'(g * 16 + s)) & clear_mask[w]', in the logic of u_lookup.g_valid[11].bits``
- all 24: ``rtl/ptw_lookup.sv:247: u_lookup.rd_dom[8] stuck at 0 in 'entry[E_DOM +: 16] == rd_dom', in the logic of u_lookup.hit_way (Yosys's $eq, pin B, bit 8 of 16)``
- all 27: ``rtl/ptw_lookup.sv:210: 'clear_valid & (clear_set == 8'(g * 16 + s))' stuck at 0, in the logic of u_lookup.g_valid[5].bits``
- control 90: ``rtl/ptw_walk.sv:459: u_walk.g_ctx[17].killed stuck at 0 in '~killed', in the logic of u_miss.ctx_live``
- control 94: ``rtl/ptw_regs.sv:270: u_regs.core_snap_start stuck at 1 as the condition of 'if (core_snap_start) begin', in the logic of u_regs.core_snap_walk``
- control 98: ``rtl/ptw_walk.sv:429: 'state == S_S2' stuck at 0, in the logic of u_walk.g_ctx[2].gpa_exposed``
- control 100: ``rtl/ptw_miss.sv:115: u_lookup.cfg_en stuck at 1 in 'candidate_any & cfg_en', in the logic of u_miss.start``
- control 101: ``rtl/ptw_inv.sv:185: u_inv.gpsc_count[4] stuck at 1 (Yosys's $dff, pin Q, bit 4 of 8)``
- control 110: ``rtl/ptw_fill.sv:154: the value after 'if (check_valid) begin' inverted in 'if (drop) begin', in the logic of u_fill.finished``

What they show
--------------

- Sweeps of a guest-physical range never left a splinter entry whose 2 MB guest frame was in
  range and then looked it up after the wait (survivor 0), and no run placed stale entries in
  every group of 16 sets (survivors 22 and 27), so a sweep that skips a group goes unseen.
- Domains differing only in bit 8 never shared an IOVA (survivor 24).
- A miss parked behind a walk that is then killed (survivor 90), EN cleared while misses are
  parked (survivor 100), and the guest-physical window of a finished walk (survivors 19 and 98)
  have no directed case that fails when the rule is broken.
- Survivor 8 only duplicates a stage-2 walk-cache entry in both ways with equal data, and
  survivor 101 changes a sweep counter bit that the sweep's length hides; both may change no
  output that a run can see, but no proof was made.

Second run
----------

The same draw on commit 266cc80, whose bench adds the run ``test=sweep,seed=12`` (stale entries in
every set, swept and then looked up again), in the CI command on a clean clone.

============ ======== ============ ==========
Draw         Caught   Bar          Result
============ ======== ============ ==========
all          26 of 30 at least 85% 87%, passes
control      15 of 20 at least 70% 75%, passes
============ ======== ============ ==========

Survivors 0, 22 and 27 are now caught. Survivors 4, 8, 19 and 24 (all) and 90, 94, 98, 100 and 110
(control) remain and still need better tests; the list above says what each misses.

Third run
---------

The bench of commit 0c967e7 adds four directed cases (a finished translation killed through its
2 MB guest frame while the response queue is full, misses waiting on a killed walk, EN = 0 with
misses parked, a second miss racing a fill). Each was checked against a copy of the RTL with the
mutant patched in. The same draw in a work tree of that bench:

============ ======== ============ ==========
Draw         Caught   Bar          Result
============ ======== ============ ==========
all          28 of 30 at least 85% 93%, passes
control      17 of 20 at least 70% 85%, passes
============ ======== ============ ==========

Still surviving, with the reason found by tracing each one:

- ``u_fill.done`` reset value inverted: ``done`` only ends a context in its fill state, and every
  context leaves reset idle, so no output changes.
- Stage-2 walk-cache way select: way 1 is never written, so the cache holds one entry a set and
  walks make more reads. The interface requires no walk-cache hit, so no rule is broken.
- ``core_snap_start`` stuck at 1: the walk counter's snapshot reloads every cycle and reads younger
  than the others. The interface gives no bound on a snapshot's age.
- ``state == S_S2`` stuck at 0 in a context's guest-physical window: this breaks the rule that the
  window opens when the host walk starts, but that state lasts about two cycles and the acceptance
  edge of a descriptor cannot be aimed at it from the ports. It stays a weakness of the bench.
- ``u_fill.finished`` with the drop branch inverted: a walk stops counting as live two cycles before
  its fill is written, so a miss in that gap may start a second walk; the interface allows that
  second walk, so the ports cannot tell.

Fourth run
----------

Run mutants-02 (``runs/mutants-02.rst``) adds two cases to ``walks`` and three rule checks that
only ``tb/run_bench.sh`` builds in. The same draw then gives:

============ ======== ============ ==========
Draw         Caught   Bar          Result
============ ======== ============ ==========
all          29 of 30 at least 85% 97%, passes
control      17 of 20 at least 70% 85%, passes
============ ======== ============ ==========

Survivor 8 is now caught by ``test=walks,seed=2``. The reason given above for it was wrong: an
entry lost from way 1 costs a host walk, and the AXI port shows those reads. The four that remain,
and why the ports and registers cannot show them:

- ``u_fill.done`` reset value (all 4). ``done`` is read only by the walk contexts, and it ends a
  context only if that context is in its fill state. Every context leaves reset idle at the edge
  that loads ``done``, and none can reach its fill state in the first cycle after reset, so the one
  cycle of ``done`` acts on nothing. All twelve runs pass on a copy of the RTL with this change.
- ``core_snap_start`` stuck at 1 for WALK_COUNT (control 94). The cfg side still loads the snapshot
  only on a rising request, and it gets a walk count up to a few cfg cycles younger than the hit
  and fault counts. The interface bounds a snapshot's age from above only, and the three counters are
  read by separate accesses between which a new snapshot may arrive, so no sequence of reads tells
  this apart. What is broken is the held-bus rule of the crossing, because in silicon the bus may
  change while ``cfg_clk`` samples it. Simulation has no metastability, so only a check inside the
  block sees it. The held-bus check of ``tb/ptw_tb_rules.sv`` fails on it.
- ``state == S_S2`` in a context's window (control 98). The window rule is broken only during the
  stage-2 lookup, which lasts about two cycles, and the acceptance of a descriptor cannot be placed
  there from the ports. The window check of ``tb/ptw_tb_rules.sv`` fails on it in every run. A
  port-level case would need a stale stage-2 hit returning at the edge that accepts a
  guest-physical descriptor, and we have not tried to build one.
- ``u_fill.finished`` with the drop branch inverted (control 110). The fill then reports done while
  it is idle or reading its set, so the walk leaves its fill state about two cycles before the
  write. The fill itself writes and drops as before. A miss on the page in that gap starts its own
  walk instead of waiting, which the interface allows for a miss whose lookup read the set before
  the write, and the answers are the same. A wait accepted in the gap may complete a few cycles
  earlier, which no port shows either. The live-walk check of ``tb/ptw_tb_rules.sv`` fails on it.

The sign-off command cannot count the three rule checks, because its bench must not reach inside
``dut``. These three mutants therefore stay survivors in its figures.
