#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_regs}/verilator
mkdir -p "$out"

verilator --binary --timing --no-sched-zero-delay --timescale 1ns/100fs -j 4 --top-module ptw_regs_tb -Mdir "$out" -o ptw_regs_tb \
  "$root/rtl/ptw_sync.sv" \
  "$root/rtl/ptw_reset_sync.sv" \
  "$root/rtl/ptw_regs.sv" \
  "$root/tb/unit/ptw_regs_tb.sv" > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; exit 1; }

status=0
timeout 600 "$out/ptw_regs_tb" +verilator+seed+${SEED:-1} > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"

if [ "$status" -ne 0 ]; then
  echo "ptw_regs_tb: simulation exited with $status"
  exit 1
fi
if ! grep -Eq '^ptw_regs_tb: [0-9]+ passed, 0 failed$' "$out/sim.log"; then
  echo "ptw_regs_tb: no passing summary in the log"
  exit 1
fi
