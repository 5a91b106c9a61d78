eco-bench-01: function checks of the late change
=================================================

The ECO build is the frozen RTL with ``eco/late_change.patch`` applied by ``make eco-rtl``. We ran
the sign-off function checks on it from the project root, with a copy of ``signoff/ptw.toml`` whose
design is ``eco/design.json``::

    signoff run build/eco-bench/ptw-eco-func.toml --only design,bench,coverage,mutants -j 4 --out build/eco-bench/signoff

The draw is the command's default. The other checks (lock, gatesim and the layout groups) were not
run. Verdict of the final run::

    PASS  design       14 of 14 items passed, 46 s
    PASS  bench        16 of 16 items passed, 92 s
    PASS  coverage     4 of 4 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 525 s
    lines     100 % (at least 90), 838 of 838 covered
    branches  100 % (at least 90), 354 of 354 covered
    all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Runs
----

The sign-off takes at most twelve runs, and the ECO build needs four of its own. ``eco/design.json``
therefore runs ``eco/directed`` (seeds 7 and 10) in place of ``directed``, adds ``eco/restart``
(seed 13) and ``eco/restart_meet`` (seed 14), and leaves out the second seeds of ``inval`` (6) and
``reset_core`` (11). ``make eco-bench`` runs all fourteen through ``tb/run_bench.sh`` with the rule
checks, and all fourteen pass. The sign-off names a run after its plusargs without the folder, so
its ``test=directed,seed=7`` is the ECO case.

``eco/directed`` is the base directed case built again with the late-change model. Its requests
147, 171, 204, 246 and 297 are the walks killed by a guest-physical range on their final page in
contexts 2, 5, 8, 11 and 14, which restart with the late change. They must now answer without a
retry, and nothing else in the case differs.

``eco/restart_meet`` holds walks against each settled point of the late change:

======================================================= =====================================
Point                                                   Case
======================================================= =====================================
Range inside the 2 MB frame, outside the walk's page    ``eco/restart`` (4 KB range on another
                                                        page of the frame)
Restart wins over kill for a range on the final page    ``eco/restart``, and in every context
                                                        in ``eco/restart_meet``
Guest 4 KB leaf, range on another page of its frame     ``eco/restart_meet``, six walks held at
                                                        host levels 3 to 0, domain table poisoned
Domain descriptor while the walk absorbs                ``eco/restart``, and in odd contexts
IOVA range while the walk absorbs (1 GB compare)        ``eco/restart_meet``: own page, another
                                                        2 MB page of the 1 GB, another 1 GB
Guest-physical range while the walk absorbs             ``eco/restart_meet``
Wait accepted while absorbing or walking again          ``eco/restart_meet``, new walk held again
Error response on the absorbed read                     ``eco/restart`` (counters checked)
Fault of the new walk, counted once                     ``eco/restart_meet``
Second restart of a restarted walk                      ``eco/restart_meet``
Misses waiting on a walk that restarts                  ``eco/restart_meet``
Range accepted as the 2 MB phase ends                   ``eco/restart_meet``, 12 delays
======================================================= =====================================

Survivors
---------

The first run had ``eco/restart_meet`` without the part in every context, and two mutants of the
late change survived: ``state == S_HOST`` stuck at 0 in ``guest_2mb`` of context 20 (control 96),
and ``restart`` stuck at 0 in ``kill_here`` of context 13 (control 109). The ECO cases restarted
walks only in contexts 0, 2, 5, 8, 11 and 14. The case now places a restart, and a restart turned into a kill by a
domain or IOVA range, in each of the 23 contexts, with held walks of other domains below it and,
from context 16 up, walks that share the last read slot. Both mutants are now caught by
``test=eco/restart_meet,seed=14``.

The three that remain are the survivors of the base draw, under other numbers:

- all 4, ``u_fill.done`` reset value inverted. It acts on no context (see mutants-01).
- control 95 (94 in the base draw), ``core_snap_start`` stuck at 1. Only the held-bus check of
  ``tb/ptw_tb_rules.sv`` sees it.
- control 100 (98 in the base draw), ``state == S_S2`` stuck at 0 in a context's window. Only the
  window check of ``tb/ptw_tb_rules.sv`` sees it.

Figures
-------

============ ====================== ====================== ======================
Figure       Base build, mutants-02 ECO build, first run   ECO build, final run
============ ====================== ====================== ======================
Lines        100% (829 of 829)      100% (838 of 838)      100% (838 of 838)
Branches     100% (352 of 352)      100% (354 of 354)      100% (354 of 354)
Mutants, all 29 of 30                29 of 30                29 of 30
Control      17 of 20                16 of 20                18 of 20
============ ====================== ====================== ======================

AXI ID check
------------

The AXI memory of the bench fails a read whose ID has an earlier read outstanding, with the message
``AXI ID rule broken``. A read counts as outstanding up to the edge that accepts its beat, so an
address accepted at that same edge also fails. The check is in every run, the sign-off's included.
``make eco-bench-bad`` copies the patched RTL and lets a restarting walk leave its absorbing state
at once, so that it sends its domain read while the old read is held. The four runs that restart a
walk fail with the rule as their first error, for example::

    ERROR 13093000 ps memory: AXI ID rule broken: read of 4ba8e9b72abe0 issued on ID 0 while an earlier read on that ID is still outstanding

Not checked
-----------

- ``make cases-check`` and ``make eco-cases-check`` write into shared build folders, so their steps
  were run into our own build folder. Both compare equal.
- A restart at the edge where the walk's last read returns is reached by the delay sweep, but a copy
  that lets such a walk answer from its done state still passes. It then answers retry, which the
  ports allow for a range accepted one edge later.
- No case checks that a wait accepted after a restarting walk was killed completes before the old
  read returns. The RTL holds such a wait until the retry answer.
