#!/usr/bin/env bash
# Scan shift through every chain of a whf_top netlist in Icarus.
#   SCAN_NETLIST="top.v partition.v" tests/scan/run.sh
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${SCAN_OUT:-build/checks/scan}
mkdir -p "$out"
log=$out/scan.log
: > "$log"

fail() {
    echo "scan: $*" | tee -a "$log"
    echo "SCAN FAIL"
    exit 1
}

cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models=(tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")

[ -n "${SCAN_NETLIST:-}" ] || fail "SCAN_NETLIST names no netlist"
read -r -a netlists <<< "$SCAN_NETLIST"
for file in "${netlists[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
echo "scan: netlist ${netlists[*]}"
python3 scripts/merge_netlists.py "$out/netlist.v" "${netlists[@]}" >> "$log" 2>&1 \
    || fail "could not join ${netlists[*]}"

# Flop counts: a chain can be no longer than the top's flops and one
# partition's together
counts=$(python3 tests/scan/count_flops.py "$out/netlist.v" 2>> "$log") || fail "could not count the flops"
echo "scan: $counts"
eval "$counts"
longest=$((top_scan + top_plain + partition_scan + partition_plain + 2))
[ "$partitions" -eq 4 ] || fail "whf_top holds $partitions partitions, not 4"
if [ $((top_plain + partition_plain)) -gt 0 ]; then
    fail "$top_plain plain flops at the top and $partition_plain in the partition cannot shift"
fi

# Flops switch 1 ns after the edge. At #0 a flop behind a clock gate can
# take its input's next value, as the bank probe saw on the placed top.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s whf_scan_tb -o "$out/scan.vvp" \
    tests/scan/whf_scan_tb.v "$out/netlist.v" "${models[@]}" >> "$log" 2>&1 \
    || { tail -n 20 "$log"; fail "build failed, see $log"; }
timeout "${SCAN_TIMEOUT:-3600}" vvp -n "$out/scan.vvp" +longest=$longest \
    +top_flops="$top_scan" +partition_flops="$partition_scan" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log" >> "$log"
grep -v -E '^SCAN (PASS|FAIL)|\$finish called at ' "$out/run.log"
[ $status -eq 0 ] || fail "simulation ended with status $status (124 is the time-out)"

unread=$(grep -v -E '^(scan: |SCAN |chain  partition|scan flops on chains|\s+[0-9]+ +[0-9]+\.[0-9] |.*: \$finish called at )' \
    "$out/run.log" | head -n 3)
[ -z "$unread" ] || fail "unexpected output: $unread"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
echo "$verdict"
[ "$verdict" = "SCAN PASS" ]
