#!/usr/bin/env python3
"""Writes the cell models that a zero-delay run of the netlist reads, in a build folder.

    cell_models.py OUT_DIR

The kit's combinational models are copied once for each threshold voltage, with the module
names renamed, because the kit ships RVT models only. Flops and clock gates get our own
models, which update with nonblocking assignments, so that a flop behind a deeper clock
tree never sees its neighbour's new value in the same edge.
"""

import os
import pathlib
import re
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell"
COMBINATIONAL = ["AO", "INVBUF", "OA", "SIMPLE"]
THRESHOLDS = ["R", "L", "SL"]

SEQUENTIAL = """\
`timescale 1ns / 10ps

module DFFHQNx{drive}_ASAP7_75t_{vt} (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= !D;
endmodule
"""

SCAN_FLOP = """\
module SDFHx{drive}_ASAP7_75t_{vt} (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule
"""

RESET_FLOP = """\
module DFFASRHQNx1_ASAP7_75t_{vt} (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= !D;
endmodule
"""

# The enable is latched while the clock is low; test enable opens the gate as well.
CLOCK_GATE = """\
module ICG{size}_ASAP7_75t_{vt} (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

EMPTY = "module {name}_ASAP7_75t_{vt};\nendmodule\n"

CLOCK_GATE_SIZES = ["x1", "x2", "x2p67DC", "x3", "x4", "x4DC", "x5", "x5p33DC", "x6p67DC", "x8DC"]
EMPTY_CELLS = ["TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / KIT_MODELS
    written = []

    # Combinational cells of each threshold voltage
    # The kit's user-defined primitives serve only its flops and repeat in every file, so they are dropped.
    for group in COMBINATIONAL:
        sources = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(sources) != 1:
            raise FileNotFoundError(f"no single {group} model file in {kit}")
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", sources[0].read_text(), flags=re.S | re.M)
        for vt in THRESHOLDS:
            path = out / f"{group}_{vt}.v"
            path.write_text(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{vt}("))
            written.append(path)

    # Flops, clock gates and physical cells
    parts = ["`timescale 1ns / 10ps\n"]
    for vt in THRESHOLDS:
        parts += [SEQUENTIAL.split("\n", 2)[2].format(drive=drive, vt=vt) for drive in (1, 2, 3)]
        parts += [SCAN_FLOP.format(drive=drive, vt=vt) for drive in (1, 2, 3, 4)]
        parts.append(RESET_FLOP.format(vt=vt))
        parts += [CLOCK_GATE.format(size=size, vt=vt) for size in CLOCK_GATE_SIZES]
        parts += [EMPTY.format(name=name, vt=vt) for name in EMPTY_CELLS]
    path = out / "sequential.v"
    path.write_text("\n".join(parts))
    written.append(path)

    (out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"{len(written)} model files in {out}")


if __name__ == "__main__":
    main()
