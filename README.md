# Awasa-PTW

`ptw` is the nested page-table walker of a server IOMMU. It takes IOTLB misses on the west edge,
looks them up in an 8-way splinter cache of eight 256x128 SRAMs, walks the guest and host page tables
over an AXI4 read port on the south edge with 23 walk contexts and two walk caches (eight 128x64
SRAMs), and removes translations when invalidation descriptors arrive on the north edge. It is one
flat block in ASAP7 at 800 MHz, placed four times on the server IO die.

![Routed layout](runs/ptw_routed.png)

## Targets and results

Figures of the base design come from the whole sign-off run signoff-02 on the layout route-06, built
by the scripts of commit 912c314 (runs/signoff-02.rst); a clean checkout rebuilds the same layout and
views bit for bit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookup rate | 800 M/s | 800.0 M/s | sign-off `bench`, run `test=workload,seed=1` |
| Hit latency without contention | 5 cycles | 5 cycles | sign-off `bench`, run `test=workload,seed=1` |
| Cell count | about 50,000 (ceiling 100,000) | 49,773 synthesized at NUM_CONTEXTS = 23 | sign-off `size`, signoff-02 |
| Setup, func, SS, extracted | no negative slack | +88.3 ps | sign-off `slack`, signoff-02 |
| Hold, func, FF, extracted | no negative slack | +5.8 ps | sign-off `slack`, signoff-02 |
| Setup and hold in mode shift | no negative slack | +5,100 ps setup at SS, +5.8 ps hold at FF | sign-off `slack`, signoff-02 |
| Clock-pin slew at TT | 60 ps | 26.1 ps | sign-off `clocks`, signoff-02 |
| SRAM clock-pin slew at SS | 227 ps (the macros' Liberty) | 77.3 ps | `make sram-clock` on route-06 |
| Slew, capacitance, fanout | Liberty's limits | worst slew 238.3 ps of 320 | sign-off `electrical`, signoff-02 |
| Static IR drop | 3% per rail | VDD 1.37%, VSS 1.30% | sign-off `ir`, signoff-02 (runs/ir-02.rst) |
| Power on the workload | none | 82.3 mW, 77.1 mW of it in the macros | sign-off `power`, signoff-02 |
| SLVT share | at most 35% of cells | 0.9% | `make vt-check` on route-06 |
| Utilization | 52% | 52.2% at freeze (specification), 53.52% on route-06 | `make outline-check` on route-06 |
| Outline | about 3:2, wider than tall, frozen | die 264.87 x 177.12 um (46,914 um2 goal met), 1.495:1 | sign-off `goals`, `flow/outline.tcl` |
| DRC, LVS, crossings, equivalence | clean | pass | sign-off, signoff-02 |
| Router markers, overflow | none | 0 and 0 | sign-off `routing`, signoff-02 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, signoff-02 |
| Mutants caught | 85% of 30, 70% of 20 in control | 97% (29 of 30), 85% (17 of 20) | sign-off `mutants`, signoff-02 (runs/mutants-02.rst) |
| Scan shift | every chain | 8 chains, 11,070 flops | `make scan-check` on route-06 |

Figures that rest on the SRAM macros' timing are estimates, because the macros have a typical view
only (derated by 10%), and the macros' power is the specification's assumed figure added to their
Liberty power.

signoff-02 ended in SIGNOFF FAIL on one check only, `record`: runs/signoff.csv still held the
figures of the first sign-off, which the IR fix moved by design. It is renewed with `--record`,
and the release run then compares against it (see Status).

## RTL freeze

The RTL was frozen at commit dfd78cd. One change came after freeze, as the IR drop closure asked for
a fix at the cause: the walk-cache SRAM wrapper clocks its macro through a clock gate that the
macro's own enable opens (commit 5b466cd, runs/ir-02.rst). No other file of `rtl/` has changed. The
outline that 52% utilization gives at 3:2 is frozen in `flow/outline.tcl`: core 260.55 x 172.80 um
(4,825 sites by 640 rows), die 264.87 x 177.12 um, 46,914 um2. It never grows.

The late change (a walk in its 2 MB phase restarts on a guest-physical range) is an ECO: a patch in
`eco/` that `make eco-rtl` applies to a copy of `rtl/`, with its own sign-off configuration
`signoff/ptw-eco.toml`.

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
| `make eco-rtl`, `make eco`, `make signoff-eco` | the patched RTL, the ECO on the routed layout, and its sign-off |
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
| `views/` | hand-off views of the released layout: LEF, timing models, SDC per mode, pin order |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, run records, layout pictures, drop and density maps |

## Status

STATUS_PLACEHOLDER
