#!/usr/bin/env bash
# Probe bench: per-bank read latency, writes per cycle, pin-to-ring delay.
#   tests/probe/run.sh [case ...]      default: workload conflict
# PROBE_ARGS adds plusargs, e.g. PROBE_ARGS=+expect_latency=5 to see it fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/probe
mkdir -p "$out"
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module whf_probe_tb -DFUNCTIONAL -DUNIT_DELAY=#0 \
    -Mdir "$out/obj" -o whf_probe_tb \
    tests/probe/whf_probe_tb.sv rtl/*.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; echo "probe: build failed" >&2; exit 1; }

status=0
for name in "${@:-workload conflict}"; do
    for one in $name; do
        "$out/obj/whf_probe_tb" +test="$one" ${PROBE_ARGS:-} | tee "$out/$one.log"
        grep -q '^PROBE PASS$' "$out/$one.log" || status=1
    done
done
exit $status
