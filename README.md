# Awasa-PTW

`ptw` is the nested page-table walker of a server IOMMU. It takes IOTLB misses on the west edge,
looks them up in an 8-way splinter cache of eight 256x128 SRAMs, walks the guest and host page tables
over an AXI4 read port on the south edge with 23 walk contexts and two walk caches (eight 128x64
SRAMs), and removes translations when invalidation descriptors arrive on the north edge. It is one
flat block in ASAP7 at 800 MHz, placed four times on the server IO die.

![Routed layout](runs/ptw_routed.png)

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookup rate | 800 M/s | 800.0 M/s | bench run `test=workload,seed=1`, commit 0c967e7 |
| Hit latency without contention | 5 cycles | 5 cycles | bench run `test=workload,seed=1`, commit 0c967e7 |
| Cell count | about 50,000 (ceiling 100,000) | 50,123 synthesized at NUM_CONTEXTS = 23 | runs/contexts.rst |
| Setup, func, SS, extracted | no negative slack | +48.2 ps | sign-off `slack` on route-03 (runs/route-02.rst) |
| Hold, func, FF, extracted | no negative slack | +7.2 ps | sign-off `slack` on route-03 |
| Setup and hold in mode shift | no negative slack | +5,260 ps setup at SS, +7.2 ps hold at FF | sign-off on route-03 (runs/signoff-first.rst) |
| Clock-pin slew at TT | 60 ps | 26.8 ps | sign-off `clocks` on route-03 |
| SLVT share | at most 35% of cells | 0.4% | `make vt-check` on route-03 |
| Utilization | 52% | 53.75% (cells, taps and macros over the core) | `make outline-check` on route-03 |
| Outline | about 3:2, wider than tall, frozen | die 264.87 x 177.12 um (46,913 um2), 1.495:1 | `flow/outline.tcl` |
| Static IR drop | 3% per rail | 9.52% VDD, 7.44% VSS: missed, pending | sign-off `ir` on route-03 |
| Slew, capacitance, fanout | Liberty's limits | 11 scan enable tree pins over 320 ps (406.5 ps): missed, pending | sign-off `electrical` on route-03 |
| DRC, LVS, crossings, equivalence | clean | pass | sign-off on route-03 |
| Router markers, overflow | none | 0 and 0 | route-03 |
| Coverage | 90% of lines and branches | 99.8% and 98.9% | sign-off `coverage`, commit 0c967e7 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 85% (17 of 20) | runs/mutants-01.rst |

Figures that rest on the SRAM macros' timing are estimates, because the macros have a typical view
only (derated by 10%). The route-03 layout was built by the scripts of commit f26f9b6; the later
fix of the walk-cache power straps (commit f2fb50e) has not yet been routed.

## RTL freeze

The RTL is frozen at commit dfd78cd (no file of `rtl/` has changed since). The outline that 52%
utilization gives at 3:2 on that netlist is frozen in `flow/outline.tcl`: core 260.55 x 172.80 um
(4,825 sites by 640 rows), die 264.87 x 177.12 um, 46,913 um2. It never grows.

## Test command

```
make ci
```

It runs, side by side: the sign-off command's function checks (`lock`, `design`, `bench`, `mutants`);
the flow through placement with its log checks, the equivalence proof of the synthesized and the
placed netlists, the early sign-off run on the placed DEF and the floorplan check, each check also
seen to fail on a bad input; a check that `tests/cases` is what the reference model writes; and a
warning-free build of every document. It ends with a `passed, failed` line.

Other targets: `make place` (flow through placement), `make model` (Murphi models, outside CI),
`make model-faults` (each model's broken variants), `tb/run_bench.sh` (the bench in Verilator).

## What it needs

- The `signoff` command of the build machine, which is the project's sign-off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also
  says which tool runs each step.
- Verilator 5, Python 3 with docutils, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
  and `rumur` for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, test plan, model-checking notes |
| `rtl/` | SystemVerilog of `ptw`, one module per file |
| `tb/` | self-checking testbench, memory model, own models of the SRAMs and the clock gate |
| `model/` | Python reference model and case generator, Murphi models |
| `tests/cases/` | generated test inputs and expected results, and the flow checks' bad inputs |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage, and the project's own checks |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, layout pictures |

## Status

Closed: specification and interface, review table, Murphi models, RTL at full size and frozen,
testbench (all twelve runs pass), coverage and mutants above their bars in CI, NUM_CONTEXTS chosen,
flow through routing and GDS with setup and hold met in func on the extracted layout, the
project's own scan, reset, Vt and outline checks.

Open: the first whole sign-off run (runs/signoff-first.rst) fails on static IR drop (9.52% and
7.44% against 3%) and on the slew of the scan enable tree; both stand in signoff/pending. The design
is not signed off. The walk-cache grid fix of commit f2fb50e has not been routed yet. Five mutants
survive (runs/mutants-01.rst); two RTL lines stay uncovered (`ptw_miss` resend, `ptw_walk`
`table_high`).
