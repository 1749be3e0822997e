#!/usr/bin/env bash
# Runs every check of scripts/checks.mk on its bad input in this folder. Each
# run must end in its FAIL verdict, and the mended scan netlist must pass.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bad=build/checks/bad
mkdir -p "$bad"
checks=(make --no-print-directory -f scripts/checks.mk CHECKS="$bad")
failed=0

# name, expected verdict, command
expect() {
    local name=$1 verdict=$2
    shift 2
    "$@" > "$bad/$name.log" 2>&1
    local status=$?
    local last
    last=$(grep -E "^[A-Z ]+ (PASS|PARTIAL|FAIL)" "$bad/$name.log" | tail -n 1)
    if { [ "$verdict" = FAIL ] && [ $status -ne 0 ] && [[ "$last" == *FAIL* ]]; } \
        || { [ "$verdict" = PASS ] && [ $status -eq 0 ] && [[ "$last" == *PASS* ]]; }; then
        printf '%-22s %s as expected: %s\n' "$name" "$verdict" "$last"
    else
        printf '%-22s expected %s, got status %d: %s (see %s)\n' "$name" "$verdict" $status "${last:-no verdict}" \
            "$bad/$name.log"
        failed=$((failed + 1))
    fi
}

stand_in=(CHECK_TOP_NETLIST=tests/cases/stand_in_top.v CHECK_HITFIND_NETLIST=tests/cases/stand_in_hitfind.v
    CHECK_TOP_SPEF= CHECK_HITFIND_SPEF= CHECK_STAGE=stand-in CHECK_CLOCKS=propagated)
expect flat-timing FAIL "${checks[@]}" flat-timing "${stand_in[@]}"
expect bank-paths FAIL "${checks[@]}" bank-paths "${stand_in[@]}"

STAND_IN_NETLIST=tests/cases/stand_in_hitfind.v STAND_IN_TOP=whf_hitfind STAND_IN_ODB=$bad/stand_in_hitfind.odb \
    openroad -exit -no_init -threads 1 scripts/stand_in_db.tcl > "$bad/stand_in_db.log" 2>&1 \
    || echo "stand_in_db.tcl failed, see $bad/stand_in_db.log"
expect port-skew FAIL "${checks[@]}" port-skew PORT_LEVELS=whf_hitfind PORT_ODB_whf_hitfind=$bad/stand_in_hitfind.odb
expect clock-latency FAIL env PLATFORM_DIR="$FLOW_HOME/platforms/sky130hd" LATENCY_ODB=$bad/stand_in_hitfind.odb \
    LATENCY_SPEF=none LATENCY_LIBS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
    LATENCY_SDC=constraints/whf_hitfind.sdc LATENCY_CORNER=ss_100C_1v60 LATENCY_OUT=$bad/clock_latency.txt \
    openroad -exit -no_init -threads 1 scripts/clock_latency.tcl
expect utilization FAIL "${checks[@]}" utilization \
    UTIL_LEVELS="whf_hitfind $bad/stand_in_hitfind.odb $bad/stand_in_hitfind.odb"

expect xcheck FAIL "${checks[@]}" xcheck XCHECK_NETLIST=tests/cases/xcheck_unreset_valid.v
expect bank-latency FAIL env PROBE_OUT=$bad/probe "${checks[@]}" bank-latency \
    LATENCY_NETLIST=tests/cases/xcheck_unreset_valid.v

expect scan-shift FAIL "${checks[@]}" scan-shift SCAN_NETLIST=tests/cases/scan_cut_chain.v
sed 's/\.SCD(tie_low)/.SCD(chain5[1])/' tests/cases/scan_cut_chain.v > "$bad/scan_mended_chain.v"
expect scan-shift-mended PASS "${checks[@]}" scan-shift SCAN_NETLIST=$bad/scan_mended_chain.v

if [ $failed -gt 0 ]; then
    echo "BAD INPUTS FAIL ($failed checks did not end as expected)"
    exit 1
fi
echo "BAD INPUTS PASS"
