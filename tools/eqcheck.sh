#!/usr/bin/env bash
# tools/eqcheck.sh [--without PORT] NETLIST STAGES WORK_DIR RTL_FILES..
set -euo pipefail
without=""
if [ "$1" = "--without" ]; then
    without=$2
    shift 2
fi
netlist=$1
stages=$2
work=$3
shift 3

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/eq_report.json" "$work/eq.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

mapfile -t libs < <(printf 'source flow/settings.tcl\nputs [join [concat $slow_libs $macro_libs] \\n]\n' | tclsh)
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done

# REFERENCE
# Ports that only the netlist drives (the stitched scan outputs) leave both sides.
ref_words=()
if [ -n "$without" ]; then
    ref_words+=(--remove-port "$without")
    python3 tools/drop_port.py "$without" "$netlist" "$work/in/netlist.v"
else
    cp "$netlist" "$work/in/netlist.v"
fi
gatesyn ref --top ptw "${lib_words[@]}" "${ref_words[@]}" --threads 4 \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@"

# JOB
# Both clocks are listed. Scan enable is held low, as in functional mode.
python3 tools/eqcheck_job.py --job "$work/job.yaml" --top ptw \
    --reference in/ref.v --netlist in/netlist.v --findings "$work/in/ref.findings" \
    --hints in/stages --clock core_clk --clock cfg_clk --constant scan_en=0 \
    "${lib_words[@]}" --budget 1800 --threads 4 --report eq_report.json --log eq.log

# PROOF
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
    echo "no proof (exit $status); see $work/eq.log" >&2
    exit 1
fi
