# Awasa-PTW

`ptw` is the nested page-table walker of a server IOMMU. It takes IOTLB misses on the west edge,
looks them up in an 8-way splinter cache of eight 256x128 SRAMs, walks the guest and host page tables
over an AXI4 read port on the south edge with 23 walk contexts and two walk caches (eight 128x64
SRAMs), and removes translations when invalidation descriptors arrive on the north edge. It is one
flat block in ASAP7 at 800 MHz, placed four times on the server IO die. Two builds exist: the base
`ptw`, and `ptw-eco`, the base with one late change patched into its routed layout. `ptw-eco` is the
build that is handed off; `doc/integration.rst` is the note for the die team.

![Routed layout](runs/ptw_routed.png)

## Targets and results

The layouts of release 1.4 are the base route-09 (runs/route-09.rst) and the late change eco-11 on
route-09 (runs/eco-11.rst), after the walk scheduler was made to take turns. Their figures come from
the whole-sign-off record runs rec-base and rec-eco11, made on the layouts and views that the landed
commit builds, unless the row names another run. The fresh-clone release run of commit d67575e
(`make signoff SIGNOFF_FLAGS=--release`) gave the same figures, with `SIGNOFF PASS` for both builds
at the release bars and every own check passing (runs/release-1.4.rst).

| Target | Limit | ptw (route-09) | ptw-eco (eco-11) | Check |
|---|---|---|---|---|
| Lookup rate | 800 M/s | 800.0 M/s | 800.0 M/s | sign-off `bench` |
| Hit latency without contention | 5 cycles | 5 cycles | 5 cycles | sign-off `bench` |
| Cell count | about 50,000 (ceiling 100,000) | 50,456 synthesized | 51,879 synthesized | sign-off `size` |
| Setup, func, SS, extracted | no negative slack | +88.2 ps | +19.9 ps | sign-off `slack` |
| Hold, func, FF, extracted | no negative slack | +9.0 ps | +9.0 ps | sign-off `slack` |
| Setup and hold in mode shift | no negative slack | +5,079.5 ps at SS, +9.0 ps at FF | +5,079.5 ps at SS, +9.0 ps at FF | sign-off `slack` |
| Clock-pin slew at TT | 60 ps | 30.7 ps | 30.7 ps | sign-off `clocks` |
| SRAM clock-pin slew at SS | 227 ps (the macros' Liberty) | 77.3 ps | 77.3 ps | `make sram-clock`, `make eco-checks` |
| Slew, capacitance, fanout | Liberty's limits | worst slew 290.3 ps of 320 | worst slew 290.3 ps of 320 | sign-off `electrical` |
| Static IR drop | 3% per rail | VDD 1.38%, VSS 1.31% | VDD 1.38%, VSS 1.31% | sign-off `ir` |
| Power on the workload | none | 82.581 mW | 82.644 mW | sign-off `power` |
| SLVT share | at most 35% of cells | 1.0% | 1.6% | `make vt-check`, `make eco-checks` |
| Utilization | 52% | 52.2% at freeze, 52.85% final | 53.07% | `make outline-check`, `make eco-checks` |
| Outline | about 3:2, wider than tall, frozen | die 264.87 x 177.12 um | the same, frozen | sign-off `goals`, `frozen` |
| DRC, LVS, crossings, equivalence | clean | pass | pass | sign-off |
| Router markers, overflow | none | 0 and 0 | 0 and 0 | sign-off `routing` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| Scan shift | every chain, full scan | 8 chains, 11,162 flops | 8 chains, 11,185 flops | `make scan-check`, `make eco-checks` |
| Read turns | every context's wait between reads within 575 cycles | 53 cycles | 53 cycles | `make read-turns`, `make eco-read-turns` |

Figures that rest on the SRAM macros' timing are estimates, because the macros have a typical view
only (derated by 10%), and the macros' power is the specification's assumed figure added to their
Liberty power. The history of earlier releases and layouts is in their run records in `runs/`, and
`runs/runs.csv` lists every run with the commit it ran.

## The late change

The RTL was frozen at commit dfd78cd. Two fixes came after: the walk-cache SRAM wrapper's clock gate
(5b466cd, runs/ir-02.rst), and the walk scheduler's four picks, which take turns since f2013af so
that no walk starves when more contexts wait than there are read slots. The late change (a walk in
its 2 MB phase restarts on a guest-physical range) is the patch `eco/late_change.patch`, which `make
eco-rtl` applies to a copy of `rtl/`. `make eco-gds` synthesizes that copy and a probe copy of the
frozen RTL, works out the patch at its rectification points against the base's final netlist
(`flow/eco_rectify.py`) and applies it to the routed base layout (`flow/eco.tcl`): 466 gates (11 on
spares) and 23 restart flops. The gates that drive cells of the base stand beside those cells, and
the rest of the patch stands in the ECO strip under the splinter band. The flops have a clock buffer
of their own, the long nets to the contexts are planned as sized buffers before the repair, and
nothing of the base is moved or resized. `signoff/ptw-eco.toml` is its own sign-off configuration,
whose frozen table keeps the base's placement, pins, pin order and outline.

## Building

| Command | What it builds |
|---|---|
| `make gds` | the base, from synthesis to the routed layout and its GDS, in `build/flow` |
| `make eco-gds` | the late change on the base's routed layout, in `build/eco/flow` |
| `make handoff`, `make eco-handoff` | each build's hand-off folder: LEF, timing models at SS and FF, SPEF, SDC of modes func and shift, pin order, netlists, GDS and a manifest |
| `make signoff` | both builds, their views, both whole sign-offs and every own check |

Stages redo when their inputs' content changes. The landed commit builds route-09 and eco-11, the
layouts of release 1.4 (commit d67575e; the later commits change no input of the layouts). eco-10,
with the ECO stage that hung the restart flops' clock on the tree buffer of most of them, is built
from commit 75a5585.
Earlier releases are built from their own commits: `git checkout 83a3fe3` for release 1.3 (route-08
and eco-09, with the ECO stage that put every patch gate in the strip), `git checkout 3703f73` for
release 1.2 (route-08 and
eco-08), `git checkout 3bf917d` for release 1.1 (route-06 and eco-04) and `git checkout 6007285` for
release 1.0 (eco-02), then `make signoff` (or `make eco-gds` for the layouts alone).

## Test command

```
make ci
```

It runs, side by side: the sign-off command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`); the flow through placement with its log checks, the equivalence proof of the synthesized
and the placed netlists, the early sign-off run on the placed DEF and the floorplan check; a check
that `tests/cases` is what the reference model writes; a warning-free build of every document; and
the bench with its rule checks inside the block, the late change's cases and its bench on the patched
RTL, the read turns check on both, and the directed cases of two mutant survivors on the RTL and
on copies with each mutant planted. Each check of the project's own is also seen to fail on a bad
input. It ends with a `passed, failed` line. The other targets are described where they are defined: `Makefile`,
`eco/eco.mk`, `tb/turns.mk`, `tb/mutants.mk`, `flow/views.mk` and `flow/ir.mk`.

## What it needs

- The `signoff` command of the build machine, which is the project's sign-off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also
  says which tool runs each step.
- OpenROAD's viewer and OpenSTA, KLayout's Python library, Verilator 5, Python 3 with docutils and
  NumPy, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and `rumur` for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, test plan, model-checking notes, integration notes |
| `rtl/` | SystemVerilog of `ptw`, one module per file |
| `eco/` | the late change as a patch, its design file and make rules |
| `tb/` | self-checking testbench, memory model, rule checks, own models of the SRAMs and the clock gate |
| `model/` | Python reference model and case generators, Murphi models |
| `tests/` | generated test inputs and expected results, the own checks' bad inputs and their generators |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage, the ECO stage, the views, and the project's own checks |
| `views/` | hand-off views of the signed-off layouts: LEF, timing models, SDC per mode, pin order; the ECO's in `views/eco/` |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations of the base and the ECO, locked limits, pending list |
| `runs/` | run table, run records, layout pictures, drop and density maps |

## Status

Closed: specification, interface and review table; Murphi models, the late change's included; RTL at
full size, with the walk scheduler taking turns; testbench with 12 runs, rule checks inside the
block, the read turns check and the directed cases of two mutant survivors; coverage above its bar
and mutants above their bars on both builds; the layouts route-09 and eco-11, with setup and hold met
in both modes, the IR drop at 1.38% and 1.31% of 3%, full scan, every own check passing on both,
`SIGNOFF PASS` for `ptw` and `ptw-eco` at the release bars in the fresh-clone release run of release
1.4 (runs/release-1.4.rst); the hand-off views of both, compared by the sign-off, with
`doc/integration.rst`. signoff/pending has no row.

Open:
- The patch is not within the change's own cost: its 466 gates are 3.1 times the 149 that the change
  costs in the walk contexts alone on the new RTL (`make eco-cost`; 249 on release 1.3's). The restart
  arm goes in at the registers' inputs, so gates that the base holds only inside its own cells are
  built again in each context. Missed after three attempts (runs/eco-03.rst, runs/eco-04.rst,
  runs/eco-05.rst).
- The restart flops' clock arrives 19.8 to 28.4 ps after their own contexts' flops at TT (23.6 to 35.1
  ps at SS), because the tree buffer they hang on, the nearest whose leaves run on a chain that can
  take their run, has a later branch. The stage added 19 hold buffers for it (eco-10: 1) and ended at
  +3.6 ps (eco-10: +7.1 ps). Choosing the tree buffer by arrival as well as by chain was not tried
  (runs/eco-11.rst).
- eco-11 adds 716 cells outside the strip and channels (runs/eco-outside.txt): 192 patch gates placed
  beside the base cells they drive, 310 buffers planned on the long nets between the strip and the
  contexts, and 214 repair buffers.
- The base needs three kept nets in each context (finish request, kill term, keep-mask select) for
  the rectifier to find its points.
- Only 11 of the 52 spares took gates.
- No test pattern set was generated for either build; the chains are checked by the scan shift.
- Mutant survivors: the fill `done` reset value (all), and in the control draw the counter snapshot
  start, `state == S_S2` in the guest-physical window (caught only by the rule checks, which the
  sign-off's mutant count does not see), `cfg_en` stuck at 1 in the miss buffer's start and the drop
  arm of the fill's end. The last two are new to the sample (runs/route-09.rst). The directed cases
  `parked_disable` and `fill_replay` kill them at the ports (`make mutants-check`), but they are
  outside the sign-off's bench, so its count still shows both.
- The read turns run is not in the sign-off's bench, which has twelve runs already, nor in
  `tb/runs.txt`, which is a locked copy; it runs through `make read-turns` and `make eco-read-turns`.
- Scan links on route-09 are 47.6 mm long, and the worst slew at SS is 290.3 ps (limit 320). route-09's
  hold buffers were not counted by kind.
- The two SPEF views are the same, because the platform has one set of extraction rules. The final
  netlists are built by `make views` and `make eco-views`, not committed.

