#!/usr/bin/env bash
# Build the whf_top testbench with Verilator and run it on the bench cases
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# BENCH_OUT moves the build and the logs elsewhere under build/
out=${BENCH_OUT:-build/bench}
mkdir -p "$out/logs"

# Design sources
# BENCH_SOURCES replaces them, for example with a behavioural stand-in of whf_top.
if [ -n "${BENCH_SOURCES:-}" ]; then
    read -r -a sources <<< "$BENCH_SOURCES"
    defines=()
else
    cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
    shopt -s nullglob
    sources=(rtl/*.v)
    shopt -u nullglob
    if [ ${#sources[@]} -eq 0 ]; then
        echo "run_bench: no RTL in rtl/" >&2
        exit 1
    fi
    sources+=(tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
    defines=(-DFUNCTIONAL -DUNIT_DELAY=#0)
fi
for file in "${sources[@]}" tb/whf_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "run_bench: missing $file" >&2
        exit 1
    fi
done

# Build
start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module whf_tb "${defines[@]}" \
        -Mdir "$out/obj" -o whf_tb \
        tb/whf_tb.sv "${sources[@]}" > "$out/logs/build.log" 2>&1; then
    tail -n 30 "$out/logs/build.log" >&2
    echo "run_bench: build failed, see $out/logs/build.log" >&2
    exit 1
fi
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Runs of design.json, or the cases named on the command line
if [ $# -gt 0 ]; then
    runs=()
    for name in "$@"; do
        runs+=("+test=$name")
    done
else
    mapfile -t runs < <(python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")')
fi
if [ ${#runs[@]} -eq 0 ]; then
    echo "run_bench: no runs" >&2
    exit 1
fi

# The last line of a run must be BENCH PASS. Verilator's own $finish notice is dropped
# first because it follows the bench's last line.
failed=0
total=0
for run in "${runs[@]}"; do
    read -r -a args <<< "$run"
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/^test=//')
    log=$out/logs/$name.log
    start=$(date +%s.%N)
    status=0
    "$out/obj/whf_tb" +verilator+quiet "${args[@]}" "+period_ns=${PERIOD_NS:-12.475}" > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v -E '^- .*: Verilog \$finish$' "$log" | tail -n 1 || true)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | paste -sd, - || true)
    printf '%-14s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
    if [ $verdict = FAIL ]; then
        grep -m 3 '^ERROR' "$log" | sed 's/^/    /' || true
    fi
done
printf 'runs %d, failed %d, run time %.2f s\n' "${#runs[@]}" "$failed" "$total"
[ $failed -eq 0 ]
