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
| Lookup rate | 800 M/s | 800.0 M/s | bench run `test=workload,seed=1`, commit ca2c946 |
| Hit latency without contention | 5 cycles | 5 cycles | bench run `test=workload,seed=1`, commit ca2c946 |
| Cell count | about 50,000 (ceiling 100,000) | 50,123 synthesized, NUM_CONTEXTS = 23 | runs/contexts.rst |
| Setup, core_clk at SS | no negative slack | +105 ps at placement, ideal clocks | runs/place-05.rst, commit dfd78cd |
| Setup and hold, both modes, SS and FF, extracted | no negative slack | open: sign-off on the routed layout in progress | runs/ |
| SLVT share | at most 35% of cells | 2.6% at placement | runs/place-05.rst |
| Utilization | 52% | 51.4% at placement | runs/place-05.rst |
| Outline | about 3:2, wider than tall | 264.87 x 177.12 um (1.50:1), not yet frozen | runs/place-05.rst |
| Static IR drop | 3% per rail | not measured yet | |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 85% (17 of 20); survivors listed | runs/mutants-01.rst, commit 0c967e7 |

Figures that rest on the SRAM macros' timing are estimates, because the macros have a typical view
only (derated by 10%).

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

Closed: specification and interface, review table, Murphi models, RTL at full size, testbench
(all twelve runs pass), NUM_CONTEXTS chosen, flow through placement with setup met at placement.

Open: better tests for the nine surviving mutants, the routed layout's full sign-off,
coverage, scan shift simulation, RTL freeze. The design is not signed off.
