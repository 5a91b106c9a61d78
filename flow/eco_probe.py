#!/usr/bin/env python3
"""Writes the probe copy of the frozen RTL, for finding the late change's rectification points.

    eco_probe.py RTL_DIR OUT_DIR

The copy is the frozen RTL with kept wires added in each walk context of ptw_walk, one for
each signal of the base that the late change reads or changes. Synthesized with the base's
settings, the copy names these signals, so that their functions in terms of the registers,
macros and ports are known; flow/eco_rectify.py then finds the nets of the base's final
netlist that carry them. The probe build is never laid out. OUT_DIR gets rtl/ and design.json.
"""

import json
import pathlib
import shutil
import sys

# Each probe: name and the expression, in the terms of the walk context.
PROBES = [
    ("p_fr", "finish_request[c]"),
    ("p_fg", "finish_grant[c]"),
    ("p_fdh", "fill_done_here"),
    ("p_start", "start"),
    ("p_hold", "~(finish_grant[c] | fill_done_here | start)"),
    ("p_root_en", "beat_here[c] & (state == S_TABLE)"),
    ("p_rst", "rst_n"),
    ("p_kill_here", "kill_here"),
    ("p_match", "match"),
    ("p_pm", "kill_valid & (state != S_IDLE) & (state != S_FILL) & match"),
    ("p_p", "kill_valid & (state != S_IDLE) & (state != S_FILL)"),
    ("p_m0", "(dom == kill_dom) & (kill_domain | (kill_iova & overlap(kill_base, kill_keep, iova, iova_keep)))"),
    ("p_pm0", "kill_valid & (state != S_IDLE) & (state != S_FILL) & (dom == kill_dom)"
              " & (kill_domain | (kill_iova & overlap(kill_base, kill_keep, iova, iova_keep)))"),
    ("p_dom_eq", "dom == kill_dom"),
    ("p_has_result", "has_result"),
    ("p_gpa_exposed", "gpa_exposed"),
    ("p_gpa_term", "kill_gpa & gpa_exposed & overlap(kill_base, kill_keep, gtable, gpa_keep)"),
    ("p_ovl_gpa", "overlap(kill_base, kill_keep, gtable, gpa_keep)"),
    ("p_gpa_hi", "&(~(kill_base[47:21] ^ gtable[47:21]) | ~kill_keep[47:21])"),
    ("p_gpa_lo", "&(~(kill_base[20:12] ^ gtable[20:12]) | ~kill_keep[20:12])"),
    ("p_gpa_lo_ok", "has_result | (&(~(kill_base[20:12] ^ gtable[20:12]) | ~kill_keep[20:12]))"),
    ("p_kg_exp_hi", "kill_gpa & gpa_exposed & (&(~(kill_base[47:21] ^ gtable[47:21]) | ~kill_keep[47:21]))"),
    ("p_killed_d", "killed_d"),
    ("p_final_page_d", "final_page_d"),
    ("p_state_d0", "state_d[0]"),
    ("p_state_d1", "state_d[1]"),
    ("p_state_d2", "state_d[2]"),
    ("p_walking", "walking"),
    ("p_fill_wanted", "fill_wanted"),
    ("p_s2_host", "(state == S_S2) | (state == S_HOST)"),
    ("p_gsize1", "gsize == 2'd1"),
    ("p_kg", "kill_gpa"),
    ("p_fdc", "fill_done & (fill_done_ctx == 5'(c))"),
    ("p_pend", "pend"),
]
ANCHOR = "    // read index, bits [11:3] of the next read\n"


def main():
    source, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    if (out / "rtl").exists():
        shutil.rmtree(out / "rtl")
    shutil.copytree(source, out / "rtl")
    walk = out / "rtl" / "ptw_walk.sv"
    text = walk.read_text()
    if text.count(ANCHOR) != 1:
        sys.exit("eco_probe: FAIL the anchor line of the walk context is not in ptw_walk.sv once")
    lines = ["    // probes of the late change\n"]
    for name, expression in PROBES:
        lines.append(f"    (* keep *) logic {name};\n")
        lines.append(f"    assign {name} = {expression};\n")
    walk.write_text(text.replace(ANCHOR, "".join(lines) + "\n" + ANCHOR))
    design = json.loads(pathlib.Path("design.json").read_text())
    design["files"] = [str(out / "rtl" / pathlib.Path(name).name) for name in design["files"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_probe: {len(PROBES)} probes in each walk context of {walk}")


if __name__ == "__main__":
    main()
