#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: tb/run_case.sh TEST SEED"
  exit 1
fi
test=$1
seed=$2
out=${BUILD_DIR:-build/case}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"

# BUILD
# The sign-off's bench files only. The rule checks stay out, so a failure here is one that the
# ports show.
sources=("$rtl/ptw_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/ptw_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/models/*.sv tb/ptw_tb_handshake.sv tb/ptw_tb_memory.sv tb/ptw_tb.sv)
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module ptw_tb \
    -Mdir "$out/obj" -o ptw_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "case $test: bench build failed"
  exit 1
fi

# RUN
log="$out/$test.log"
"$out/obj/ptw_tb" +test="$test" +seed="$seed" +period_ns=1.25 > "$log" 2>&1 || true
verdict=$(grep -v "^- " "$log" | tail -n 1)
if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
  grep -m 3 "ERROR" "$log" || tail -n 5 "$log"
  echo "FAIL test=$test,seed=$seed"
  exit 1
fi
echo "PASS test=$test,seed=$seed"
