# Awasa-PTW

`ptw` is the nested page-table walker of a server IOMMU. It takes IOTLB misses on the west edge,
looks them up in an 8-way splinter cache of eight 256x128 SRAMs, walks the guest and host page tables
over an AXI4 read port on the south edge with 23 walk contexts and two walk caches (eight 128x64
SRAMs), and removes translations when invalidation descriptors arrive on the north edge. It is one
flat block in ASAP7 at 800 MHz, placed four times on the server IO die.

![Routed layout](runs/ptw_routed.png)

## Targets and results

Release 1.2 holds two builds of one block: the base `ptw` (layout route-08) and the late change
`ptw-eco` (eco-08 on route-08), which is the build to hand off. It rebuilds both builds on a new
base layout for area and power: the scan chains are stitched after the clock tree, leaf by leaf in
the order of a walk down the tree, the hold margins of the repairs are derived from route-06's
measured estimate errors, a last hold repair runs on the extracted wires (runs/route-07.rst), and
the asynchronous resets get held port buffers (runs/route-08.rst). The ECO stage hangs the new
flops' scan enable on the base's scan enable tree (runs/eco-08.rst). The RTL, constraints, limits,
outline, pins, pin order, macro placement and synthesized netlist are those of release 1.1. Every
figure below comes from the release run release-1.2, which ran `make signoff SIGNOFF_FLAGS=--release`
in a fresh clone of commit 3703f73 with an empty build folder (runs/release-1.2.rst):
`SIGNOFF PASS ptw: 30 passed` and `SIGNOFF PASS ptw-eco: 31 passed` at the release bars, with every
own check passing (`signoff: every step passed`).

| Figure | route-06 (1.1) | route-08 (1.2) | eco-04 (1.1) | eco-08 (1.2) |
|---|---|---|---|---|
| Hold buffers | 7,110 | 2,843 | 7,147 | 2,843 |
| Of them ahead of scan inputs alone | 4,860 | 66 | 4,860 | 66 |
| Scan leaf changes | 7,777 | 794 | -- | 794 |
| Cells placed, cell area | 66,866, 9,794.7 um2 | 62,324, 9,441.2 um2 | 68,061, 9,906.5 um2 | 63,521, 9,557.1 um2 |
| Workload power | 82.318 mW | 82.253 mW | 82.395 mW | 82.332 mW |
| Setup, func, SS | +88.3 ps | +89.9 ps | +32.7 ps | +35.5 ps |
| Hold, func, FF | +5.8 ps | +8.4 ps | +5.8 ps | +8.4 ps |
| Setup, shift, SS | +5,100 ps | +5,127.3 ps | +5,100 ps | +5,127.3 ps |
| Clock-pin slew at TT (limit 60) | 26.1 ps | 28.3 ps | 42.1 ps | 56.8 ps |
| Worst slew at SS (limit 320) | 238.3 ps | 283.2 ps | 272.9 ps | 283.2 ps |
| Static IR drop, VDD and VSS (limit 3%) | 1.37%, 1.30% | 1.37%, 1.30% | 1.37%, 1.30% | 1.37%, 1.30% |
| Wire length | 790,404 um | 797,150 um | 836,256 um | 844,780 um |

The hold buffers (counted by `flow/hold_buffers.py` on route-08's netlist; the ECO adds none), the
scan figures and the 1.1 columns come from the runs named in runs/route-08.rst and
runs/release-1.1.rst. Lookup rate (800 M/s), hit latency (5 cycles), synthesized cells (49,773 and
49,853), coverage (100% of lines and branches), mutants, DRC, LVS, crossings and equivalence are as
in release 1.1 below, and sign-off's `record` check compared the main figures of both builds with
runs/signoff.csv. Setup at SS and hold at FF are above release 1.1's in both builds.

Release 1.1 held two builds of one block: the base `ptw` (layout route-06) and the late change
`ptw-eco` (eco-04, a small ECO on route-06 beside the splinter-cache macros). Every figure comes from the release run release-1.1, which ran `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of commit 3bf917d with an empty build folder
(runs/release-1.1.rst). Release 1.0 (eco-02) is described in runs/release-1.0.rst.

| Target | Limit | ptw | ptw-eco | Source |
|---|---|---|---|---|
| Lookup rate | 800 M/s | 800.0 M/s | 800.0 M/s | sign-off `bench`, run `test=workload,seed=1` |
| Hit latency without contention | 5 cycles | 5 cycles | 5 cycles | sign-off `bench`, run `test=workload,seed=1` |
| Cell count | about 50,000 (ceiling 100,000) | 49,773 synthesized | 49,853 synthesized | sign-off `size` |
| Setup, func, SS, extracted | no negative slack | +88.3 ps | +32.7 ps | sign-off `slack` |
| Hold, func, FF, extracted | no negative slack | +5.8 ps | +5.8 ps | sign-off `slack` |
| Setup and hold in mode shift | no negative slack | +5,100 ps setup at SS, +5.8 ps hold at FF | +5,100 ps setup at SS, +5.8 ps hold at FF | sign-off `slack` |
| Clock-pin slew at TT | 60 ps | 26.1 ps | 42.1 ps | sign-off `clocks` |
| SRAM clock-pin slew at SS | 227 ps (the macros' Liberty) | 77.3 ps | 77.3 ps | `make sram-clock`, `make eco-checks` |
| Slew, capacitance, fanout | Liberty's limits | worst slew 238.3 ps of 320 | worst slew 272.9 ps of 320 | sign-off `electrical` |
| Static IR drop | 3% per rail | VDD 1.37%, VSS 1.30% | VDD 1.37%, VSS 1.30% | sign-off `ir` (runs/ir-02.rst) |
| Power on the workload | none | 82.3 mW | 82.4 mW | sign-off `power` |
| SLVT share | at most 35% of cells | 0.9% | 1.7% | `make vt-check`, `make eco-checks` |
| Utilization | 52% | 52.2% at freeze (specification), 53.52% final | 53.77% | `make outline-check`, `make eco-checks` |
| Outline | about 3:2, wider than tall, frozen | die 264.87 x 177.12 um (46,914 um2 goal met) | the same, frozen | sign-off `goals`, `frozen` |
| DRC, LVS, crossings, equivalence | clean | pass | pass | sign-off |
| Router markers, overflow | none | 0 and 0 | 0 and 0 | sign-off `routing` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` (runs/mutants-02.rst, runs/eco-bench-01.rst) |
| Scan shift | every chain, full scan | 8 chains, 11,070 flops | 8 chains, 11,093 flops | `make scan-check`, `make eco-checks` |

Release 1.0's late change (eco-02) had setup +76.6 ps, hold +6.6 ps and clock-pin slew 34.9 ps, but
5,446 cells added and 3,753 removed (runs/release-1.0.rst). eco-04 adds 1,206 cells (468 patch gates,
23 restart flops, 715 repair buffers; 11 more patch gates went on spares) and removes the 11 spares'
ties; its setup margin is smaller because
the new nets run 10 to 90 um from the strip to the contexts (runs/eco-04.rst).

Figures that rest on the SRAM macros' timing are estimates, because the macros have a typical view
only (derated by 10%), and the macros' power is the specification's assumed figure added to their
Liberty power.

## RTL freeze and the late change

The RTL was frozen at commit dfd78cd. One change came after freeze, as the IR drop closure asked for
a fix at the cause: the walk-cache SRAM wrapper clocks its macro through a clock gate that the
macro's own enable opens (commit 5b466cd, runs/ir-02.rst). No other file of `rtl/` has changed. The
outline that 52% utilization gives at 3:2 is frozen in `flow/outline.tcl`: core 260.55 x 172.80 um
(4,825 sites by 640 rows), die 264.87 x 177.12 um, 46,914 um2. It never grows.

The late change (a walk in its 2 MB phase restarts on a guest-physical range) is an ECO. Its RTL is
the patch `eco/late_change.patch`, which `make eco-rtl` applies to a copy of `rtl/`. `make eco-gds`
synthesizes that copy and a probe copy of the frozen RTL, works out the patch at its rectification
points against the base's final netlist (`flow/eco_rectify.py`) and applies it to the routed base
layout (`flow/eco.tcl`). The rectifier builds each term from two-input gates, then has synthesis map
the whole patch onto the kit's cells for area and proves the mapped block equal to those gates. In
eco-04 that is 479 gates (11 of them on spares) and 23 restart flops, all in the ECO strip under the
splinter band, 715 repair buffers, and 11 base cells removed (the spares' ties), none moved or
resized (runs/eco-04.rst). eco-03 was the same patch in 1,343 two-input gates and inverters
(runs/eco-03.rst). The change itself costs 249 gates and 23 flops in the walk contexts' module
(`make eco-cost`). `signoff/ptw-eco.toml` is its own sign-off configuration,
with a frozen table that keeps the base's placement, pins, pin order and outline, and takes its
except list from the generated `signoff/ptw-eco-removed.toml`.

## Building

| Command | What it builds |
|---|---|
| `make gds` | the base, from synthesis to the routed layout and its GDS, in `build/flow` |
| `make eco-gds` | the late change on the base's routed layout, in `build/eco/flow` |
| `make handoff`, `make eco-handoff` | each build's hand-off folder (`build/handoff`, `build/handoff-eco`) |
| `make signoff` | both builds, their views, both whole sign-offs and every own check |

The landed commit builds the base as route-08 and the late change as eco-08 (release 1.2). The
earlier releases are built from their own commits, whose base is route-06: `git checkout 3bf917d`
for release 1.1 (eco-04) or `git checkout 6007285` for release 1.0 (eco-02), then `make eco-gds`
(or `make signoff` for the whole release).

The hand-off of each build holds its LEF abstract, timing models at SS and FF, parasitics at each
corner, stand-alone SDC of modes func and shift, pin order, the netlist with and without supplies,
the GDS and a manifest of sizes and digests. The abstract, timing models, SDC and pin order are
committed in `views/` (base) and `views/eco/` (the late change), and sign-off compares them with
fresh ones. `doc/integration.rst` is the note for the die team.

## Test command

```
make ci
```

It runs, side by side: the sign-off command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`); the flow through placement with its log checks, the equivalence proof of the synthesized
and the placed netlists, the early sign-off run on the placed DEF and the floorplan check; a check
that `tests/cases` is what the reference model writes; a warning-free build of every document; and
the bench with its rule checks inside the block, the late change's cases and its bench on the
patched RTL. Each check of the project's own is also seen to fail on a bad input. It ends with a
`passed, failed` line.

Other targets:

| Target | What it does |
|---|---|
| `make finish`, `make gds` | the flow to the routed layout and its GDS, stage by stage, in `build/flow` |
| `make signoff` | both builds, their views, both whole sign-offs and the project's own checks |
| `make views`, `make handoff` | the hand-off views, and the hand-off folder with GDS, SPEF and a manifest |
| `make eco-rtl`, `make eco-bench` | the late change's patched copy of the RTL, and the bench on it |
| `make eco-gds`, `make signoff-eco` | the ECO on the routed base layout, and its proof, own checks and whole sign-off |
| `make eco-views`, `make eco-checks`, `make eco-handoff` | the ECO's views, the own checks on its layout, its hand-off folder |
| `make eco-removed`, `make eco-cost` | the patch's removal list into `signoff/`, and the change's cost in the walk contexts alone |
| `make eco-clock`, `make eco-regions`, `make eco-outside`, `make eco-picture` | the new flops' clock at TT, the added cells by region, each added cell outside the strip and channels with its net (`runs/eco-outside.txt`), `runs/ptw_eco.png` |
| `make eco-equivalence`, `make eco-equivalence-bad` | the patched netlist against the ECO RTL, and the same on a planted wrong gate |
| `make ir-split`, `make ir-maps` | the IR drop by layer and the drop maps, from the sign-off's IR files |
| `make model`, `make eco-model`, `make model-faults` | Murphi models and their broken variants, outside CI |
| `tb/run_bench.sh` | the bench in Verilator, every run of `tb/runs.txt` |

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
| `tests/cases/` | generated test inputs and expected results, and the own checks' bad inputs |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage, the ECO stage, the views, and the project's own checks |
| `views/` | hand-off views of the signed-off layouts: LEF, timing models, SDC per mode, pin order; the ECO's in `views/eco/` |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations of the base and the ECO, locked limits, pending list |
| `runs/` | run table, run records, layout pictures, drop and density maps |

## Status

Closed: specification, interface and review table; Murphi models, the late change's included; RTL at
full size; testbench with 12 runs and rule checks inside the block; coverage and mutants above their
bars on the base and on the late change; the base layout route-06 and the ECOs eco-02, eco-03 and eco-04, each with
setup and hold met in both modes, the IR drop at 1.37% and 1.30% of 3%, full scan, and every
sign-off check passing; the hand-off views of both, compared by the sign-off, with
`doc/integration.rst`.

Release 1.2 is signed off: run release-1.2 ended in SIGNOFF PASS for `ptw` (30 passed) and for
`ptw-eco` (31 passed) at the release bars, with every own check passing, from a fresh clone of
commit 3703f73 (runs/release-1.2.rst). Its base DEF is route-08's and its ECO DEF that of the record
run signoff-eco-08. The commits after 3703f73 change only this README, doc/integration.rst and runs/, which no build or
sign-off step reads. An earlier release run of 702a616 passed the base's sign-off and failed the
project's IR split, whose start-node rule was then corrected (commit 5da6d68).

Release 1.1 was signed off: run release-1.1 ended in SIGNOFF PASS for `ptw` (30 passed) and for
`ptw-eco` (31 passed) at the release bars, with every own check passing, from a fresh clone of
commit 3bf917d (runs/release-1.1.rst). Its base DEF is route-06's and its ECO DEF that of the
recorded run signoff-eco-04. The commits that add its record differ from 3bf917d only in this
README, the die's note (doc/integration.rst) and runs/ (the records and run table), which no build or
sign-off step reads; check out 3bf917d to rebuild it. Later commits add an option of the ECO
rectifier that the ECO stage does not use (f6c9309, for the trial eco-05) and a listing of the cells
outside the strip (8600460, `make eco-outside`); at f6c9309 the rectifier wrote eco-04's patch byte
for byte (runs/eco-05.rst), and a second fresh-clone `make signoff SIGNOFF_FLAGS=--release`, of
8600460, ended in SIGNOFF PASS for `ptw` (30 passed) and `ptw-eco` (31 passed) with the same base
and ECO DEFs and figures (run release-1.1-recheck, runs/release-1.1.rst).

Release 1.0 (eco-02) stays buildable from commit 6007285, which records run release-1.0 on a
fresh clone of b8f2856 (runs/release-1.0.rst); a clone has no tag for it, so check out 6007285.

Open:
- The patch is not within the change's own cost: its 479 gates are 1.9 times the 249 that the change
  costs in the walk contexts alone (18 to 22 a context against 10.8). The restart arm of the state
  goes in at the registers' inputs, so the finish grant, the fill's end and the walk's start, which
  the base holds only inside its own gates, are built again in each context; the restart flop gives
  only its complement (23 inverters); and 89 more inverters stay. The target is missed after three
  attempts: eco-03 (1,343 two-input gates), eco-04 (the same mapped for area, 479, landed) and the
  trial eco-05 (commit f6c9309, not landed), which searched the base for nets, or pairs of nets through one
  two-input cell, that carry any cone of the mapped patch and proved one, for 478 gates
  (runs/eco-05.rst). The base's synthesis kept no net of the sub-terms that the change reads, so a
  patch at these points needs some 18 to 21 cells a context.
- 720 repair buffers carry eco-08's new nets from the strip to the contexts; 696 of them stand
  outside the strip, each listed with its net in runs/eco-outside.txt (eco-04: 715 and 674). Before
  repair 1,160 endpoints failed setup by up to 427 ps. The patch is mapped for area, not for delay.
- Only 12 of the 52 spares took gates in eco-08 (11 in eco-04): the inverter spares lie 45 um and
  more from the patch, and most of the patch's AND, OR, AO and OA cells have no spare.
- eco-08's restart flops join three leaves near the strip; 15 go on `clknet_leaf_141_core_clk`,
  which goes from 8 to 23 sinks and to 56.8 ps of clock-pin slew at TT in sign-off (limit 60), 59.5
  ps on the flow's own extraction.
- The ECO's new scan links are checked by the scan shift alone. No test pattern set was generated for
  either build.
- Mutant survivors: the fill `done` reset value and the counter snapshot start have no effect at the
  ports, and `state == S_S2` in the guest-physical window is caught only by the rule checks, which the
  sign-off's mutant count does not see (runs/mutants-02.rst).
- Hold at FF is met by 8.4 ps on route-08 (route-06: 5.8 ps). route-08 still has 2,843 hold
  buffers: 2,240 ahead of flop data, 392 ahead of SRAM inputs and 1,195 behind input ports; the
  flop-data kind is above route-06's 1,398. The SRAM inputs are over-repaired at global route, whose
  estimate puts the macros' clock pins late, and port registers behind clock gates were not moved to
  earlier taps (runs/route-07.rst). The last repair on extracted wires adds 181 buffers for one
  endpoint, which was not looked into.
- Scan links on route-08 are 47.2 mm long against route-06's 30.8 mm, and the worst slew at SS rose
  from 238.3 to 283.2 ps (limit 320).
- The two SPEF views are the same, because the platform has one set of extraction rules. The final
  netlists are built by `make views` and `make eco-views`, not committed.
- The SRAM clock-pin slew check now runs on the ECO too (`make eco-sram-clock`, part of
  `make eco-checks`): 77.3 ps of 227 on eco-03 and eco-04, as on the base.
