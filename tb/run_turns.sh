#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BUILD_DIR:-build/turns}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"

# BOUND
# One memory latency for each context, with the latency that the read_turns case sets.
latency=$(sed -n 's/^READ_TURNS_LATENCY = \([0-9]*\)$/\1/p' model/gen_cases.py)
contexts=$(sed -n 's/.*parameter *int *NUM_CONTEXTS *= *\([0-9]*\).*/\1/p' "$rtl/ptw.sv" | head -n 1)
if [ -z "$latency" ] || [ -z "$contexts" ]; then
  echo "read turns: no memory latency in model/gen_cases.py or no NUM_CONTEXTS in $rtl/ptw.sv"
  exit 1
fi
bound=$((contexts * latency))

# BUILD
sources=("$rtl/ptw_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/ptw_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/models/*.sv tb/ptw_tb_handshake.sv tb/ptw_tb_memory.sv tb/ptw_tb.sv tb/ptw_tb_rules.sv tb/ptw_tb_turns.sv)
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module ptw_tb \
    -Mdir "$out/obj" -o ptw_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "read turns: bench build failed"
  exit 1
fi

# RUN
log="$out/read_turns.log"
"$out/obj/ptw_tb" +test=read_turns +seed=15 +read_wait_bound="$bound" +period_ns=1.25 > "$log" 2>&1 || true
grep "^turns: longest" "$log" || true
verdict=$(grep -v "^- \|^turns: " "$log" | tail -n 1)
summary=$(grep -c "^turns: context " "$log" || true)
fewest=$(sed -n 's/^turns: longest .*fewest reads \([0-9]*\)$/\1/p' "$log")
if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
  grep -m 3 "ERROR" "$log" || tail -n 5 "$log"
  echo "FAIL test=read_turns,seed=15 with $contexts contexts, bound $bound cycles"
  exit 1
fi
if [ "$summary" != "$contexts" ] || [ -z "$fewest" ] || [ "$fewest" -eq 0 ]; then
  echo "FAIL test=read_turns,seed=15: the wait of every one of $contexts contexts was not measured"
  exit 1
fi
echo "PASS test=read_turns,seed=15 with $contexts contexts, bound $bound cycles"
