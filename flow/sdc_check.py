#!/usr/bin/env python3
"""Reads a stand-alone SDC and its source into the timer with the final netlist, and compares them.

    sdc_check.py --mode MODE STANDALONE.sdc NETLIST.v [--source constraints/ptw.sdc] [--out DIR]

Rules: messages (no object that matches nothing, no error), clocks, endpoints (as many with a
setup check and with a hold check as under the source). Each prints PASS or FAIL; the exit
status is 1 if any rule fails or a timer run does not finish.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

TIMER = os.environ.get("STA", "sta")
TIMEOUT_S = 900
SHOWN = 10

SESSION = """\
source flow/settings.tcl
foreach lib [concat $slow_libs $macro_libs] {{
    read_liberty $lib
}}
read_verilog {netlist}
link_design $design
puts "SDC BEGIN"
if {{[catch {{read_sdc {sdc}}} message]}} {{
    puts "Error: $message"
}}
puts "SDC END"
foreach clock [all_clocks] {{
    puts "CLOCK [get_property $clock name] [get_property $clock period]"
}}
set setup 0
set hold 0
set ends [sta::endpoints]
foreach pin $ends {{
    if {{abs([get_property $pin slack_max]) < 1e20}} {{ incr setup }}
    if {{abs([get_property $pin slack_min]) < 1e20}} {{ incr hold }}
}}
puts "ENDPOINTS [llength $ends] setup $setup hold $hold"
"""


def start(name, sdc, netlist, out, mode):
    script = out / f"{name}.tcl"
    script.write_text(SESSION.format(netlist=netlist, sdc=sdc))
    environment = dict(os.environ, SIGNOFF_MODE=mode)
    log = open(out / f"{name}.log", "w")
    process = subprocess.Popen([TIMER, "-no_splash", "-exit", str(script)], stdout=log, stderr=subprocess.STDOUT,
                               env=environment, text=True)
    return process, out / f"{name}.log"


def results(process, log):
    try:
        process.wait(timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        raise RuntimeError(f"{TIMER} did not end within {TIMEOUT_S} s ({log})")
    text = log.read_text()
    if "SDC END" not in text or "ENDPOINTS" not in text:
        raise RuntimeError(f"{TIMER} stopped before the count (exit {process.returncode}, {log})")
    inside = text.split("SDC BEGIN", 1)[1].split("SDC END", 1)[0]
    messages = [line for line in inside.splitlines() if re.match(r"^(Warning|Error)", line)]
    clocks = dict(re.findall(r"^CLOCK (\S+) (\S+)$", text, re.M))
    total, setup, hold = (int(value) for value in re.search(r"^ENDPOINTS (\d+) setup (\d+) hold (\d+)$", text, re.M).groups())
    return {"messages": messages, "clocks": clocks, "total": total, "setup": setup, "hold": hold}


def report(rule, findings, summary):
    if findings:
        print(f"FAIL {rule}")
        for finding in findings[:SHOWN]:
            print(f"    {finding}")
        if len(findings) > SHOWN:
            print(f"    and {len(findings) - SHOWN} more")
        return 1
    print(f"PASS {rule}: {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", default="constraints/ptw.sdc")
    parser.add_argument("--out", default="build/views/sdc_check")
    parser.add_argument("sdc")
    parser.add_argument("netlist")
    args = parser.parse_args()
    out = pathlib.Path(args.out) / args.mode
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.sdc, args.netlist, args.source):
        if not pathlib.Path(path).is_file():
            raise RuntimeError(f"{path} is missing")

    # Both runs go side by side. The source is read as before the tree, with budgets on the
    # clock alone. After the tree its at_mean_arrival times the design halfway through the
    # reading, and in mode func the timer then kept setup checks at 4 endpoints that a fresh
    # reading of the same constraints does not have.
    netlist = pathlib.Path(args.netlist).resolve()
    source = start("source", pathlib.Path(args.source).resolve(), netlist, out, args.mode)
    standalone = start("standalone", pathlib.Path(args.sdc).resolve(), netlist, out, args.mode)
    reference = results(*source)
    found = results(*standalone)

    failed = report("messages", found["messages"], f"{args.sdc} matches every object and reads without error")
    if reference["messages"]:
        print(f"note: the source itself gave {len(reference['messages'])} messages, first: {reference['messages'][0]}")

    clocks = [f"clock {name}: period {found['clocks'].get(name, 'missing')} here, {period} in the source"
              for name, period in sorted(reference["clocks"].items()) if found["clocks"].get(name) != period]
    clocks += [f"clock {name} is not in the source" for name in sorted(found["clocks"].keys() - reference["clocks"].keys())]
    failed += report("clocks", clocks, ", ".join(f"{name} {period}" for name, period in sorted(found["clocks"].items())))

    counts = [f"{side} checks at {found[side]} endpoints here, {reference[side]} under the source"
              for side in ("setup", "hold") if found[side] != reference[side]]
    failed += report("endpoints", counts, f"{found['setup']} endpoints with a setup check and {found['hold']}"
                     f" with a hold check, of {found['total']}")

    print(f"sdc_check: {'FAIL' if failed else 'PASS'} ({failed} of 3 rules failed, mode {args.mode})")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, AttributeError, ValueError) as error:
        print(f"sdc_check: FAIL, the check could not run: {error}")
        sys.exit(1)
