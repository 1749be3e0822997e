#!/usr/bin/env bash
# Four-state reset check of whf_top in Icarus, on the RTL or on a netlist.
#   tests/xcheck/run.sh
#   XCHECK_NETLIST="top.v partition.v" tests/xcheck/run.sh
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${XCHECK_OUT:-build/checks/xcheck}
mkdir -p "$out"
log=$out/xcheck.log
: > "$log"

fail() {
    echo "xcheck: $*" | tee -a "$log"
    echo "XCHECK FAIL"
    exit 1
}

cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models=(tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")

# Design: the RTL, or the netlists of both levels joined into one file
if [ -n "${XCHECK_NETLIST:-}" ]; then
    read -r -a netlists <<< "$XCHECK_NETLIST"
    for file in "${netlists[@]}"; do
        [ -f "$file" ] || fail "missing netlist $file"
    done
    python3 scripts/merge_netlists.py "$out/netlist.v" "${netlists[@]}" >> "$log" 2>&1 \
        || fail "could not join ${netlists[*]}"
    design=("$out/netlist.v")
    echo "xcheck: netlist ${netlists[*]}"
else
    mapfile -t design < <(python3 -c 'import json; print(*json.load(open("design.json"))["files"], sep="\n")')
    [ ${#design[@]} -gt 0 ] || fail "no RTL listed in design.json"
    echo "xcheck: RTL of design.json"
fi
for file in "${design[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# Build and run
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s whf_xcheck_tb -o "$out/xcheck.vvp" \
    tests/xcheck/whf_xcheck_tb.v "${design[@]}" "${models[@]}" >> "$log" 2>&1 \
    || { tail -n 20 "$log"; fail "build failed, see $log"; }
timeout "${XCHECK_TIMEOUT:-1800}" vvp -n "$out/xcheck.vvp" ${XCHECK_ARGS:-} > "$out/run.log" 2>&1
status=$?
cat "$out/run.log" >> "$log"
grep -E '^(xcheck|XCHECK)' "$out/run.log" | grep -v '^XCHECK \(PASS\|FAIL\)'
[ $status -eq 0 ] || fail "simulation ended with status $status (124 is the time-out)"

# The verdict, and no line that the bench did not write
unread=$(grep -v -E '^(xcheck: |XCHECK |.*: \$finish called at )' "$out/run.log" | head -n 3)
[ -z "$unread" ] || fail "unexpected output: $unread"
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$out/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
if [ "$verdict" != "XCHECK PASS" ]; then
    echo "$verdict"
    exit 1
fi
echo "XCHECK PASS"
