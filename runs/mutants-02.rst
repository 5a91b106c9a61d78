mutants-02: walk-cache and domain-table cases, rule checks inside the block
===========================================================================

The sign-off function checks ran on the work tree, with the RTL frozen at dfd78cd and a
regenerated ``walks`` case, the only case that changed::

    signoff run signoff/ptw.toml --only bench,coverage,mutants -j 4

The draw is the command's default, the same as in mutants-01, and it drew the same mutants. The
other checks (lock, design, gatesim and the layout groups) were not run. Verdict::

    PASS  bench        16 of 16 items passed, 96 s
    PASS  coverage     4 of 4 items passed, 100 s
    PASS  mutants      2 of 2 items passed, 590 s
    lines     100 % (at least 90), 829 of 829 covered
    branches  100 % (at least 90), 352 of 352 covered
    all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control   85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Stage-2 way select
------------------

The third run found that with this mutant way 1 of the stage-2 walk cache is never written, and
took that to be invisible. It is visible at the AXI port, because a walk that needs the lost entry
walks the host table again. The ``walks`` case now follows its longest walk with two walks of one
domain under one guest L0 table. That table page and the guest root share a stage-2 set, and no
other page walked so far uses it. The first walk makes its full 1 + 20 reads. The second hits the
guest paging-structure cache and must find the L0 table page in the second way, so it makes one
domain read and 5 PTE reads (the L0 entry and the host walk of its final page). With the mutant
it makes 8, and run ``test=walks,seed=2`` fails.

Note that the expected count rests on the RTL's walk-cache organisation: the guest
paging-structure cache keeps the level-1 entry, the stage-2 set is GPA[18:12], and an invalid way
is filled first. The specification gives only the size (2 ways of 128 sets), so a change of that
organisation would fail this count without breaking a rule of the interface.

Domain table across a 2 MB boundary
-----------------------------------

The ``table_high`` arm of ``rtl/ptw_walk.sv:510`` takes the carry of DT_BASE[20:12] + domain[15:7].
Every case placed DT_BASE on a 2 MB boundary, so the sum never carried. The ``walks`` case now ends
by loading a DT_BASE with bits [20:12] at 0x1FF and walking two domains numbered above 127, whose
entries lie past the next 2 MB boundary. A copy of the RTL that drops the carry fails the run with
``domain table read 4ec643d985620 outside the committed domain tables``.

The other uncovered line, the resend arm of ``rtl/ptw_miss.sv:183``, needed no new case. The
directed case of commit 0c967e7 (EN = 0 loaded while misses are parked) reaches it in both
``directed`` runs, as signoff-01 had already found. No exclusion was added.

Rule checks inside the block
----------------------------

``tb/ptw_tb_rules.sv`` binds three checks into the block for rules whose timing the ports cannot
aim at:

- the guest-physical window of each walk context is open from the stage-2 lookup of a page until
  its guest read returns, and on a finished translation (survivor 98);
- the counter snapshot bus and the configuration send bus do not change while their request is
  high (survivor 94);
- a context leaves its fill state only when its fill has been written, found cached or dropped
  (survivor 110).

``tb/run_bench.sh`` builds them in. The sign-off command cannot use them. Its design check fails a
bench that reaches inside ``dut``, and its mutant and gate-level runs build the bench on a flat
netlist, where the hierarchy is gone. The file is therefore not in the bench of ``design.json``,
and these three mutants stay survivors in the sign-off figures.

Each check was seen to fail on a copy of the RTL in the build folder with the mutant made by hand,
and all twelve runs pass on the RTL:

========================================== =================== =============================
RTL copy                                   Runs failed         First message
========================================== =================== =============================
98, ``state == S_S2`` dropped in context 2 12 of 12            guest-physical window rule
94, snapshot of WALK_COUNT every cycle     12 of 12            held bus rule (snapshot)
110, ``finished`` inverted before drop     12 of 12            live walk rule
send bus changed under its request         12 of 12            held bus rule (send bus)
8, stage-2 way 1 never written             1 of 12 (``walks``) 8 PTE reads, expected 5
carry of the domain table address lost     1 of 12 (``walks``) domain read outside the table
4, ``u_fill.done`` reset to 1              0 of 12             none
========================================== =================== =============================

Figures
-------

============ ========================= ==================== ====================
Figure       Before                    signoff-01           mutants-02
============ ========================= ==================== ====================
Lines        99.8% (829 of 831)        100% (829 of 829)    100% (829 of 829)
Branches     98.9% (352 of 356)        99.7% (351 of 352)   100% (352 of 352)
Mutants, all 28 of 30 (93%)            28 of 30 (93%)       29 of 30 (97%)
Control      17 of 20 (85%)            17 of 20 (85%)       17 of 20 (85%)
============ ========================= ==================== ====================

The mutant figures before are those of the third run in mutants-01. The coverage figures before
come from a coverage run that did not yet reach the resend arm and had no exclusion for
``ptw_reset_sync``. Survivors 4, 94, 98 and 110 remain. Why each one is not seen at the
ports or registers is in mutants-01.

Not checked
-----------

- ``make cases-check`` writes into the shared ``build/cases``, so its two steps were run into our
  own build folder instead. The generator's output equals ``tests/cases`` except for
  ``tests/cases/eco``, which ``model/gen_cases.py`` does not write and the Makefile's comparison
  does not exclude. ``make cases-check`` fails on that folder until it is excluded or generated
  there.
- The three rule checks run only under ``tb/run_bench.sh``, not under the sign-off command or in CI.
