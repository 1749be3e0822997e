#!/usr/bin/env bash
# Probe bench: per-bank read latency, writes per cycle, pin-to-ring delay.
#   tests/probe/run.sh [case ...]      default: workload conflict
# PROBE_ARGS adds plusargs, e.g. PROBE_ARGS=+expect_latency=5 to see it fail.
# NETLIST="top.v partition.v" runs a gate-level netlist of both levels instead
# of the RTL, in Icarus, with its output under build/probe/netlist.
# PROBE_OUT moves the output from build/probe.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${PROBE_OUT:-build/probe}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

if [ -n "${NETLIST:-}" ]; then
    out=$out/netlist
    mkdir -p "$out"
    read -r -a netlists <<< "$NETLIST"
    for file in "${netlists[@]}"; do
        [ -f "$file" ] || { echo "probe: missing netlist $file" >&2; exit 1; }
    done
    python3 scripts/merge_netlists.py "$out/netlist.v" "${netlists[@]}"
    python3 tests/probe/names.py "${netlists[0]}" "$out/probe_names.vh"
    design=("$out/netlist.v")
else
    mkdir -p "$out"
    cp tests/probe/names_hier.vh "$out/probe_names.vh"
    design=(rtl/*.v)
fi

# Verilator for the RTL, Icarus for a netlist: with the kit's cell models,
# Verilator returned every bank read of the synthesized netlist in 2 cycles,
# where Icarus and the RTL give 4. In a netlist the flops switch 1 ns after
# the edge (UNIT_DELAY=#1): at #0, a flop behind a clock gate took the next
# cycle's data wherever its D path had fewer zero-delay steps than the gate.
if [ -n "${NETLIST:-}" ]; then
    iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I"$out" -s whf_probe_tb -o "$out/whf_probe_tb.vvp" \
        tests/probe/whf_probe_tb.sv "${design[@]}" tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1 \
        || { tail -n 20 "$out/build.log"; echo "probe: build failed" >&2; exit 1; }
    simulate=(vvp -n "$out/whf_probe_tb.vvp")
else
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module whf_probe_tb -DFUNCTIONAL -DUNIT_DELAY=#0 -I"$out" \
        -Mdir "$out/obj" -o whf_probe_tb \
        tests/probe/whf_probe_tb.sv "${design[@]}" tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1 \
        || { tail -n 20 "$out/build.log"; echo "probe: build failed" >&2; exit 1; }
    simulate=("$out/obj/whf_probe_tb")
fi

status=0
for name in "${@:-workload conflict}"; do
    for one in $name; do
        "${simulate[@]}" +test="$one" ${PROBE_ARGS:-} | tee "$out/$one.log"
        grep -q '^PROBE PASS$' "$out/$one.log" || status=1
    done
done
exit $status
