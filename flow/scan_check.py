#!/usr/bin/env python3
"""Traces the scan chains of a netlist and shifts a pattern through each of them in the simulator.

    scan_check.py NETLIST --out DIR --simulate "COMMAND" --bench TB.sv [MODELS...]

Each chain is followed from scan_in[k] through buffers, inverters and scan inputs to
scan_out[k], which gives its length and polarity. The simulation must then return every
pattern bit at scan_out[k] exactly that many cycles after it entered. Every scan flop but the
spares must lie on a chain, and every flop but the synchronizer and reset-synchronizer stages
must be a scan flop. Any fault, and a simulation that cannot run, fails.
"""

import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

CHAINS = 8
EXTRA_CYCLES = 256
TIMEOUT_S = 300
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
SCAN_EXEMPT = re.compile(r"sync_stage|reset_stage")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


# NETLIST
def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and net -> [(instance, pin)]."""
    text = pathlib.Path(path).read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    loads = defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "module", "assign"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                net = net.strip()
                connections[pin] = net
                loads[net].append((name.strip(), pin))
        instances[name.strip()] = (master, connections)
    if not instances:
        raise ValueError(f"no instances in {path}")
    return instances, loads


def trace_chain(index, instances, loads):
    """(flops, inversions, end, findings) of the chain that starts at scan_in[index]."""
    net = f"scan_in[{index}]"
    flops = []
    inversions = 0
    findings = []
    seen = set()
    while True:
        links = []
        stack = [(net, 0)]
        while stack:
            current, inverted = stack.pop()
            if re.fullmatch(r"scan_out\[\d+\]", current):
                links.append(("PORT", current, inverted))
            for name, pin in loads.get(current, []):
                master, connections = instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    links.append((name, connections.get("QN"), inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and name not in seen:
                    seen.add(name)
                    if "Y" in connections:
                        stack.append((connections["Y"], inverted ^ bool(INVERTER.match(master))))
        if len(links) != 1:
            findings.append(f"chain {index} {'stops' if not links else 'forks'} after {len(flops)} flops")
            return flops, inversions, None, findings
        name, output, inverted = links[0]
        inversions += inverted
        if name == "PORT":
            if output != f"scan_out[{index}]":
                findings.append(f"chain {index} ends at {output}")
            return flops, inversions, output, findings
        if name in flops:
            findings.append(f"chain {index} loops at {name}")
            return flops, inversions, None, findings
        flops.append(name)
        inversions += 1
        if output is None:
            findings.append(f"chain {index} stops at {name}, whose output is open")
            return flops, inversions, None, findings
        net = output


# SIMULATION
def run_simulation(args, lengths, findings):
    out = pathlib.Path(args.out)
    cycles = max((length for length, _ in lengths.values()), default=0) + EXTRA_CYCLES
    generator = random.Random(7)
    pattern = []
    for cycle in range(cycles):
        # Alternating bits, with a marker every 16 cycles and a random bit every 5, so that no
        # shift of the stream matches itself.
        bits = []
        for chain in range(CHAINS):
            bit = (cycle + chain) % 2
            if cycle % 16 == chain:
                bit = 1 - bit
            if cycle % 5 == chain % 5:
                bit = generator.randint(0, 1)
            bits.append(bit)
        pattern.append(bits)
    (out / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(bits)) + "\n" for bits in pattern))

    command = shlex.split(args.simulate) + args.models + [args.bench, args.netlist,
                                                          f"+pattern={(out / 'pattern.txt').resolve()}", f"+cycles={cycles}"]
    log = out / "simulation.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        findings.append(f"the simulation did not end within {TIMEOUT_S} s")
        return
    log.write_text(result.stdout)
    if result.returncode != 0:
        findings.append(f"the simulation exited with {result.returncode} (see {log})")
    samples = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xz]+) ([01xz]+)$", line.strip(), re.I)
        if match:
            samples[int(match.group(1))] = (match.group(2)[::-1], match.group(3)[::-1])
    if f"SHIFT END {cycles}" not in result.stdout or len(samples) != cycles:
        findings.append(f"the simulation printed {len(samples)} of {cycles} cycles (see {log})")
        return

    # Each chain's stream against its input, delayed by its length and inverted by its parity
    for chain in range(CHAINS):
        stream_in = [samples[cycle][0][chain] for cycle in range(cycles)]
        stream_out = [samples[cycle][1][chain] for cycle in range(cycles)]
        found = measured_delay(stream_in, stream_out)
        if chain not in lengths:
            findings.append(f"chain {chain}: no traced length; the pattern came out {found}")
            continue
        length, inverted = lengths[chain]
        wrong = [cycle for cycle in range(length, cycles)
                 if stream_out[cycle] != str(int(stream_in[cycle - length]) ^ inverted)]
        unknown = sum(1 for cycle in range(length, cycles) if stream_out[cycle] not in "01")
        if wrong:
            findings.append(f"chain {chain}: {len(wrong)} of {cycles - length} bits wrong after {length} cycles "
                            f"({unknown} unknown), first at cycle {wrong[0]}; the pattern came out {found}")
        else:
            print(f"    chain {chain}: {cycles - length} bits out after exactly {length} cycles"
                  f"{', inverted' if inverted else ''}")


def measured_delay(stream_in, stream_out):
    """The delay and polarity at which the output repeats the input, in words."""
    cycles = len(stream_in)
    for delay in range(0, cycles - EXTRA_CYCLES // 2 + 1):
        for inverted in (0, 1):
            if all(stream_out[cycle] == str(int(stream_in[cycle - delay]) ^ inverted) for cycle in range(delay, cycles)):
                return f"after {delay} cycles{' inverted' if inverted else ''}"
    return "at no delay"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("models", nargs="*")
    args = parser.parse_intermixed_args()
    pathlib.Path(args.out).mkdir(parents=True, exist_ok=True)
    findings = []

    # TRACE
    instances, loads = read_netlist(args.netlist)
    scan_flops = {name for name, (master, connections) in instances.items()
                  if SCAN_FLOP.match(master) and not name.startswith("spare")}
    lengths = {}
    on_chain = set()
    for chain in range(CHAINS):
        flops, inversions, end, chain_findings = trace_chain(chain, instances, loads)
        findings += chain_findings
        on_chain.update(flops)
        if end is not None and not chain_findings:
            lengths[chain] = (len(flops), inversions % 2)
            print(f"    chain {chain}: {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    missing = scan_flops - on_chain
    if missing:
        findings.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    plain = sorted(name for name, (master, _) in instances.items()
                   if PLAIN_FLOP.match(master) and not SCAN_EXEMPT.search(name))
    exempt = sum(1 for name, (master, _) in instances.items()
                 if PLAIN_FLOP.match(master) and SCAN_EXEMPT.search(name))
    print(f"    {exempt} plain flops in synchronizer and reset-synchronizer stages")
    if plain:
        findings.append(f"{len(plain)} plain flops outside the synchronizers, such as {plain[0]}")

    # SHIFT
    run_simulation(args, lengths, findings)

    for finding in findings:
        print(f"FAIL {finding}")
    print(f"scan: {len(lengths)} chains traced, {sum(length for length, _ in lengths.values())} flops, "
          f"{'FAIL' if findings else 'PASS'}")
    return 1 if findings else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        sys.exit(1)
