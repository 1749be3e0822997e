#!/usr/bin/env bash
# Build the load and stall testbench of whf_top at WIRES = 8 and 10 with Verilator and run it.
#   tb/run_load.sh
#   LOAD_NETLIST="top.v partition.v" tb/run_load.sh   (the layout's netlists, WIRES = 8 only)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# BENCH_OUT moves the builds and the logs elsewhere under build/, and BENCH_RTL
# takes the design files of design.json from another folder than rtl/
out=${BENCH_OUT:-build/bench_load}
rtl=${BENCH_RTL:-rtl}
mkdir -p "$out"

# Design sources: the RTL of design.json, or the netlists of both levels
# joined into one file. The layout is built at WIRES = 8, so a netlist runs
# only the stalls at that size, and its whf_top has no WIRES parameter,
# which the bench then leaves out (WHF_NETLIST).
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
runs=(8:9500 8:9800 10:8000)
options=()
if [ -n "${LOAD_NETLIST:-}" ]; then
    read -r -a netlists <<< "$LOAD_NETLIST"
    for file in "${netlists[@]}"; do
        if [ ! -f "$file" ]; then
            echo "run_load: missing netlist $file" >&2
            echo "LOAD BENCH FAIL (no netlist)"
            exit 1
        fi
    done
    if ! python3 scripts/merge_netlists.py "$out/netlist.v" "${netlists[@]}" > "$out/merge.log" 2>&1; then
        cat "$out/merge.log" >&2
        echo "LOAD BENCH FAIL (netlists not joined)"
        exit 1
    fi
    # Verilator turns the kit's flops, user-defined primitives, into processes
    # with blocking assignments, so a register of the SRAM model clocked at
    # the same edge takes their new outputs. tb/models/sky130_sequential.v
    # stands in for the kit's sequential cells and must come before its cell file.
    sources=("$out/netlist.v" tb/models/sky130_sequential.v)
    runs=(8:9500 8:9800)
    # The netlists' C++ is split into files that compile side by side
    options=(+define+WHF_NETLIST --output-split 20000 --output-split-cfuncs 2000)
    echo "run_load: netlists ${netlists[*]}"
else
    mapfile -t sources < <(python3 -c 'import json; print(*json.load(open("design.json"))["files"], sep="\n")')
    if [ ${#sources[@]} -eq 0 ]; then
        echo "run_load: no design files in design.json" >&2
        exit 1
    fi
    sources=("${sources[@]/#rtl\//$rtl/}")
fi
sources+=(tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
for file in "${sources[@]}" tb/whf_tb_load.sv; do
    if [ ! -f "$file" ]; then
        echo "run_load: missing $file" >&2
        exit 1
    fi
done

# Build and run each size and stall
# A run passes only when its last line is BENCH PASS. Verilator's own $finish
# notice is dropped first because it follows the bench's last line. At
# WIRES = 8 a stall of 9,800 cycles leaves a ring with fewer writes than its
# depth since an event's start point but past the entries it held, which the
# stall of 9,500 does not.
failed=()
for run in "${runs[@]}"; do
    wires=${run%%:*}
    stall=${run#*:}
    dir=$out/wires${wires}_stall$stall
    mkdir -p "$dir"
    echo "run_load: WIRES = $wires, stall of $stall cycles"

    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style ${options[@]+"${options[@]}"} \
            --top-module whf_tb_load -GWIRES=$wires -GSTALL_LENGTH=$stall -DFUNCTIONAL -DUNIT_DELAY=#0 \
            -Mdir "$dir/obj" -o whf_tb_load \
            tb/whf_tb_load.sv "${sources[@]}" > "$dir/build.log" 2>&1; then
        tail -n 30 "$dir/build.log" >&2
        echo "run_load: build failed at WIRES = $wires, see $dir/build.log" >&2
        failed+=("$run")
        continue
    fi

    status=0
    "$dir/obj/whf_tb_load" +verilator+quiet > "$dir/run.log" 2>&1 || status=$?
    grep -v -E '^- .*: Verilog \$finish$' "$dir/run.log" > "$dir/bench.log" || true
    cat "$dir/bench.log"
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$dir/bench.log")" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$dir/run.log"; then
        failed+=("$run")
    fi
done

if [ ${#failed[@]} -eq 0 ]; then
    echo "LOAD BENCH PASS"
    exit 0
fi
echo "LOAD BENCH FAIL (WIRES:stall ${failed[*]})"
exit 1
