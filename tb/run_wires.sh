#!/usr/bin/env bash
# Build the WIRES = 10 testbench of whf_top with Verilator and run it
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# BENCH_OUT moves the build and the logs elsewhere under build/, and BENCH_RTL
# takes the design files of design.json from another folder than rtl/
out=${BENCH_OUT:-build/bench_wires}
rtl=${BENCH_RTL:-rtl}
mkdir -p "$out"

# Design sources
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mapfile -t sources < <(python3 -c 'import json; print(*json.load(open("design.json"))["files"], sep="\n")')
if [ ${#sources[@]} -eq 0 ]; then
    echo "run_wires: no design files in design.json" >&2
    exit 1
fi
sources=("${sources[@]/#rtl\//$rtl/}")
sources+=(tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
for file in "${sources[@]}" tb/whf_tb_wires.sv; do
    if [ ! -f "$file" ]; then
        echo "run_wires: missing $file" >&2
        exit 1
    fi
done

# Build
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module whf_tb_wires -DFUNCTIONAL -DUNIT_DELAY=#0 \
        -Mdir "$out/obj" -o whf_tb_wires \
        tb/whf_tb_wires.sv "${sources[@]}" > "$out/build.log" 2>&1; then
    tail -n 30 "$out/build.log" >&2
    echo "run_wires: build failed, see $out/build.log" >&2
    exit 1
fi

# Run
# The last line must be BENCH PASS. Verilator's own $finish notice is dropped
# first because it follows the bench's last line.
status=0
"$out/obj/whf_tb_wires" +verilator+quiet > "$out/run.log" 2>&1 || status=$?
grep -v -E '^- .*: Verilog \$finish$' "$out/run.log" > "$out/bench.log" || true
cat "$out/bench.log"
if [ $status -eq 0 ] && [ "$(tail -n 1 "$out/bench.log")" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$out/run.log"; then
    exit 0
fi
grep -q '^BENCH FAIL$' "$out/bench.log" || echo "BENCH FAIL"
exit 1
