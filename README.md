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

Release 1.3: the base is layout route-08 (runs/route-08.rst), the late change is eco-09 on route-08
(runs/eco-09.rst). Every figure comes from the release run release-1.3, `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of commit 83a3fe3 with an empty build folder
(runs/release-1.3.rst), unless the row names another run.

| Target | Limit | ptw (route-08) | ptw-eco (eco-09) | Check |
|---|---|---|---|---|
| Lookup rate | 800 M/s | 800.0 M/s | 800.0 M/s | sign-off `bench` |
| Hit latency without contention | 5 cycles | 5 cycles | 5 cycles | sign-off `bench` |
| Cell count | about 50,000 (ceiling 100,000) | 49,773 synthesized | 49,853 synthesized | sign-off `size` |
| Setup, func, SS, extracted | no negative slack | +89.9 ps | +38.0 ps | sign-off `slack` |
| Hold, func, FF, extracted | no negative slack | +8.4 ps | +8.4 ps | sign-off `slack` |
| Setup and hold in mode shift | no negative slack | +5,127.3 ps at SS, +8.4 ps at FF | +5,127.3 ps at SS, +8.4 ps at FF | sign-off `slack` |
| Clock-pin slew at TT | 60 ps | 28.3 ps | 29.3 ps | sign-off `clocks` |
| SRAM clock-pin slew at SS | 227 ps (the macros' Liberty) | 77.2 ps | 77.2 ps | `make sram-clock`, `make eco-checks` |
| Slew, capacitance, fanout | Liberty's limits | worst slew 283.2 ps of 320 | worst slew 283.2 ps of 320 | sign-off `electrical` |
| Static IR drop | 3% per rail | VDD 1.37%, VSS 1.30% | VDD 1.37%, VSS 1.30% | sign-off `ir` |
| Power on the workload | none | 82.253 mW | 82.341 mW | sign-off `power` |
| SLVT share | at most 35% of cells | 0.4% | 1.5% | `make vt-check`, `make eco-checks` |
| Utilization | 52% | 52.2% at freeze, 52.73% final | 53.06% | `make outline-check`, `make eco-checks` |
| Outline | about 3:2, wider than tall, frozen | die 264.87 x 177.12 um | the same, frozen | sign-off `goals`, `frozen` |
| DRC, LVS, crossings, equivalence | clean | pass | pass | sign-off |
| Router markers, overflow | none | 0 and 0 | 0 and 0 | sign-off `routing` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| Scan shift | every chain, full scan | 8 chains, 11,070 flops | 8 chains, 11,093 flops | `make scan-check`, `make eco-checks` |

Figures that rest on the SRAM macros' timing are estimates, because the macros have a typical view
only (derated by 10%), and the macros' power is the specification's assumed figure added to their
Liberty power. The history of earlier releases and layouts is in their run records in `runs/`, and
`runs/runs.csv` lists every run with the commit it ran.

## The late change

The RTL was frozen at commit dfd78cd; one fix came after, in the walk-cache SRAM wrapper's clock
gate (5b466cd, runs/ir-02.rst). The late change (a walk in its 2 MB phase restarts on a
guest-physical range) is the patch `eco/late_change.patch`, which `make eco-rtl` applies to a copy of
`rtl/`. `make eco-gds` synthesizes that copy and a probe copy of the frozen RTL, works out the patch at
its rectification points against the base's final netlist (`flow/eco_rectify.py`) and applies it to the
routed base layout (`flow/eco.tcl`): 478 gates (12 on spares) and 23 restart flops in the ECO strip
under the splinter band, the flops on a clock buffer of their own, the long nets to the contexts
planned as sized buffers before the repair, and nothing of the base moved or resized.
`signoff/ptw-eco.toml` is its own sign-off configuration, whose frozen table keeps the base's
placement, pins, pin order and outline.

## Building

| Command | What it builds |
|---|---|
| `make gds` | the base, from synthesis to the routed layout and its GDS, in `build/flow` |
| `make eco-gds` | the late change on the base's routed layout, in `build/eco/flow` |
| `make handoff`, `make eco-handoff` | each build's hand-off folder: LEF, timing models at SS and FF, SPEF, SDC of modes func and shift, pin order, netlists, GDS and a manifest |
| `make signoff` | both builds, their views, both whole sign-offs and every own check |

Stages redo when their inputs' content changes. The landed commit builds release 1.3. Earlier
releases are built from their own commits: `git checkout 3703f73` for release 1.2 (route-08 and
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
RTL. Each check of the project's own is also seen to fail on a bad input. It ends with a
`passed, failed` line. The other targets are described where they are defined: `Makefile`,
`eco/eco.mk`, `flow/views.mk` and `flow/ir.mk`.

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

## Status at commit 83a3fe3

Closed: specification, interface and review table; Murphi models, the late change's included; RTL at
full size; testbench with 12 runs and rule checks inside the block; coverage and mutants above their
bars on both builds; the layouts of release 1.3, route-08 and eco-09, with setup and hold met in
both modes, the IR drop at 1.37% and 1.30% of 3%, full scan, and every sign-off check passing in
release-1.3 (`SIGNOFF PASS` for `ptw` and for `ptw-eco`, every own check passing); the hand-off
views of both, compared by the sign-off, with `doc/integration.rst`. signoff/pending has no row. The
commits after 83a3fe3 change only this README, `doc/integration.rst` and `runs/`, which no build or
sign-off step reads.

Open:
- The patch is not within the change's own cost: its 478 gates are 1.9 times the 249 that the change
  costs in the walk contexts alone. The restart arm goes in at the registers' inputs, so gates that
  the base holds only inside its own cells are built again in each context. Missed after three
  attempts (runs/eco-03.rst, runs/eco-04.rst, runs/eco-05.rst).
- eco-09 adds 928 cells outside the strip and channels (runs/eco-outside.txt): 665 buffers planned
  beside the contexts' registers that drive the patch, and 263 repair buffers (eco-08: 696 repair
  buffers). The registers that feed the patch stand in one column under it, and the patch's nets to
  them are 25 to 90 um long.
- eco-09's global-route overflow after the repair is 259 tracks, and 89 after two more router calls
  (eco-08: 181 after one); it lies in that column.
- eco-09's worst setup path (+38.0 ps at SS) runs from a context's register through 21 cells of the
  base up to the patch in the strip and back (runs/eco-09.rst); the round trip costs 95 ps, and the
  patch stays in the strip.
- Only 12 of the 52 spares took gates: the inverter spares lie 45 um and more from the patch, and most
  of the patch's AND, OR, AO and OA cells have no spare.
- No test pattern set was generated for either build; the chains are checked by the scan shift.
- Mutant survivors: the fill `done` reset value and the counter snapshot start have no effect at the
  ports, and `state == S_S2` in the guest-physical window is caught only by the rule checks, which the
  sign-off's mutant count does not see (runs/mutants-02.rst).
- route-08 has 2,843 hold buffers: 2,240 ahead of flop data (route-06: 1,398), 392 ahead of SRAM
  inputs and 1,195 behind input ports (runs/route-07.rst, runs/route-08.rst). The last repair on
  extracted wires adds 181 buffers for one endpoint, which was not looked into.
- Scan links on route-08 are 47.2 mm long against route-06's 30.8 mm, and the worst slew at SS is
  283.2 ps (route-06: 238.3; limit 320).
- The two SPEF views are the same, because the platform has one set of extraction rules. The final
  netlists are built by `make views` and `make eco-views`, not committed.
