#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BUILD_DIR:-build/bench}
rtl=${RTL_DIR:-rtl}
period=${PERIOD_NS:-1.25}
mkdir -p "$out"

# BUILD
sources=("$rtl/ptw_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/ptw_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/models/*.sv tb/ptw_tb_handshake.sv tb/ptw_tb_memory.sv tb/ptw_tb.sv)

# The rule checks reach inside the block. They stay out of the bench that design.json names,
# because the sign-off also runs that bench on flat netlists.
sources+=(tb/ptw_tb_rules.sv)

if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module ptw_tb \
    -Mdir "$out/obj" -o ptw_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "bench build failed"
  exit 1
fi

# RUNS
# Arguments replace the list of runs with one run of those plusargs.
if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < "${RUN_LIST:-tb/runs.txt}"
fi

milliseconds() {
  echo $(($(date +%s%N) / 1000000))
}

failed=0
passed=0
start=$(milliseconds)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')

  # a test in a subfolder of tests/cases has a slash in its name
  log="$out/$(echo "$name" | tr / -).log"
  begin=$(milliseconds)
  # shellcheck disable=SC2086
  "$out/obj/ptw_tb" $run +period_ns="$period" > "$log" 2>&1 || true
  elapsed=$(($(milliseconds) - begin))

  # the simulator's own report lines start with "- "
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-28s %5d ms  %s\n" "$name" "$elapsed" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL %-28s %5d ms  %s\n" "$name" "$elapsed" "$(grep -m 1 'ERROR' "$log" || echo "$last")"
  fi
done
echo "run time $(($(milliseconds) - start)) ms"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
