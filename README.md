# Awasa-PTW

`ptw` is the nested page-table walker of a server IOMMU. It takes IOTLB misses on the west edge,
looks them up in an 8-way splinter cache of eight 256x128 SRAMs, walks the guest and host page tables
over an AXI4 read port on the south edge with 23 walk contexts and two walk caches (eight 128x64
SRAMs), and removes translations when invalidation descriptors arrive on the north edge. It is one
flat block in ASAP7 at 800 MHz, placed four times on the server IO die.

![Routed layout](runs/ptw_routed.png)

## Targets and results

Figures of the base design come from the whole sign-off run signoff-03, which ended in SIGNOFF PASS on
the layout route-06 that `make signoff` built from a clean checkout of commit 481e7db
(runs/signoff-03.rst). Its figures equal those of signoff-02 on the same layout (runs/signoff-02.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookup rate | 800 M/s | 800.0 M/s | sign-off `bench`, run `test=workload,seed=1` |
| Hit latency without contention | 5 cycles | 5 cycles | sign-off `bench`, run `test=workload,seed=1` |
| Cell count | about 50,000 (ceiling 100,000) | 49,773 synthesized at NUM_CONTEXTS = 23 | sign-off `size`, signoff-03 |
| Setup, func, SS, extracted | no negative slack | +88.3 ps | sign-off `slack`, signoff-03 |
| Hold, func, FF, extracted | no negative slack | +5.8 ps | sign-off `slack`, signoff-03 |
| Setup and hold in mode shift | no negative slack | +5,100 ps setup at SS, +5.8 ps hold at FF | sign-off `slack`, signoff-03 |
| Clock-pin slew at TT | 60 ps | 26.1 ps | sign-off `clocks`, signoff-03 |
| SRAM clock-pin slew at SS | 227 ps (the macros' Liberty) | 77.3 ps | `make sram-clock` on route-06 |
| Slew, capacitance, fanout | Liberty's limits | worst slew 238.3 ps of 320 | sign-off `electrical`, signoff-03 |
| Static IR drop | 3% per rail | VDD 1.37%, VSS 1.30% | sign-off `ir`, signoff-03 (runs/ir-02.rst) |
| Power on the workload | none | 82.3 mW, 77.1 mW of it in the macros | sign-off `power`, signoff-03 |
| SLVT share | at most 35% of cells | 0.9% | `make vt-check` on route-06 |
| Utilization | 52% | 52.2% at freeze (specification), 53.52% on route-06 | `make outline-check` on route-06 |
| Outline | about 3:2, wider than tall, frozen | die 264.87 x 177.12 um (46,914 um2 goal met), 1.495:1 | sign-off `goals`, `flow/outline.tcl` |
| DRC, LVS, crossings, equivalence | clean | pass | sign-off, signoff-03 |
| Router markers, overflow | none | 0 and 0 | sign-off `routing`, signoff-03 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, signoff-03 |
| Mutants caught | 85% of 30, 70% of 20 in control | 97% (29 of 30), 85% (17 of 20) | sign-off `mutants`, signoff-03 (runs/mutants-02.rst) |
| Scan shift | every chain | 8 chains, 11,070 flops | `make scan-check` on route-06 |

Figures that rest on the SRAM macros' timing are estimates, because the macros have a typical view
only (derated by 10%), and the macros' power is the specification's assumed figure added to their
Liberty power.

signoff-02 ended in SIGNOFF FAIL on one check only, `record`, because runs/signoff.csv still held
the figures of the first sign-off, which the IR fix moved by design. signoff-03 renewed it with
`--record`.

## RTL freeze

The RTL was frozen at commit dfd78cd. One change came after freeze, as the IR drop closure asked for
a fix at the cause: the walk-cache SRAM wrapper clocks its macro through a clock gate that the
macro's own enable opens (commit 5b466cd, runs/ir-02.rst). No other file of `rtl/` has changed. The
outline that 52% utilization gives at 3:2 is frozen in `flow/outline.tcl`: core 260.55 x 172.80 um
(4,825 sites by 640 rows), die 264.87 x 177.12 um, 46,914 um2. It never grows.

The late change (a walk in its 2 MB phase restarts on a guest-physical range) is an ECO: a patch in
`eco/` that `make eco-rtl` applies to a copy of `rtl/`. `make eco-gds` patches it into the routed
base layout (`flow/eco.tcl`), and `signoff/ptw-eco.toml` is its own sign-off configuration, with a
frozen table that keeps the base's placement, pins, pin order and outline (runs/eco-01.rst).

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
| `make signoff` | the layout, views, the whole sign-off and the project's own checks |
| `make views`, `make handoff` | the hand-off views, and the hand-off folder with GDS, SPEF and a manifest |
| `make eco-rtl`, `make eco-bench` | the late change's patched copy of the RTL, and the bench on it |
| `make eco-gds`, `make signoff-eco` | the ECO on the routed base layout, and its proof and whole sign-off |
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
| `views/` | hand-off views of the signed-off layout: LEF, timing models, SDC per mode, pin order |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations of the base and the ECO, locked limits, pending list |
| `runs/` | run table, run records, layout pictures, drop and density maps |

## Status

Closed: specification, interface and review table; Murphi models, the late change's included; RTL at
full size; testbench with 12 runs and rule checks inside the block; coverage (100% of lines and
branches) and mutants above their bars; the layout route-06 with setup and hold met in both modes,
the IR drop at 1.37% and 1.30% of 3%, and every sign-off check passing; the hand-off views in
`views/`, compared by the sign-off, with `doc/integration.rst`; the late change's specification,
model, patch and bench (100% of lines and branches, 29 of 30 and 18 of 20 mutants on the patched
RTL, runs/eco-bench-01.rst).

The base design is signed off by run signoff-03 (runs/signoff-03.rst) on the layout that a clean
checkout of commit 481e7db builds. The late change is laid out as an ECO on that layout (eco-01:
5,451 cells added, 3,753 removed, none moved; setup +74.0 ps, hold +5.9 ps, IR drop 1.37%). Its
whole sign-off passed every check of the design but ended in SIGNOFF FAIL on `rebuilt`, a fault of
its configuration that is now mended; the run has not been repeated, so the ECO is not signed off,
and there is no release yet.

Open:
- The whole sign-off of `ptw-eco` again, then the release run of both configurations
  (`--release`), runs/release-1.0.rst and the tag `v1.0`.
- The ECO patch is large (3,876 logic cells), because the restart flop feeds the walk's finish
  arbiter and with it the response and fill paths; none of its cells landed in the ECO strip, and
  only 22 spare gates were used. Its restart flops are on no scan chain.
- Mutant survivors: the fill `done` reset value and the counter snapshot start have no effect at the
  ports, and `state == S_S2` in the guest-physical window is caught only by the rule checks, which the
  sign-off's mutant count does not see (runs/mutants-02.rst).
- Hold at FF is met by 5.8 ps; 4,860 of the 7,110 hold buffers stand ahead of scan inputs, which a scan
  order by clock leaf would remove.
- The two SPEF views are the same, because the platform has one set of extraction rules. The final
  netlist is built by `make views`, not committed.
