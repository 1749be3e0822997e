#!/usr/bin/env bash
# The top's routed netlist with the flop of u_timebase/tcount[0] renamed, on which the bank latency check must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:-build/checks/bad}/bank-latency
shift || true
good=${SIGNOFF_OUT:-build/signoff}
top=${PROBE_TOP_NETLIST:-$good/whf_top/layout/final.v}
partition=${PROBE_PARTITION_NETLIST:-$good/whf_hitfind/layout/final.v}
mkdir -p "$out"

# Synthesis keeps the counter's bit 0 under its own name or its twin's
# (tests/probe/names.py), so whichever of the two the netlist holds is renamed
sed -E 's#^( *sky130_fd_sc_hd__[a-z0-9_]+ +\\u_timebase/)(tcount|time_now)\[0\](\$_[A-Z0-9_]+ +\()#\1spare[0]\3#' \
    "$top" > "$out/whf_top.v"
renamed=$(diff "$top" "$out/whf_top.v" | grep -c '^>' || true)
if [ "$renamed" -ne 1 ]; then
    echo "probe_missing_register.sh: renamed $renamed instances in $top, not 1" >&2
    exit 1
fi

PROBE_OUT="$out" make --no-print-directory -f scripts/checks.mk bank-latency \
    LATENCY_NETLIST="$out/whf_top.v $partition" "$@"
