#!/usr/bin/env bash
# Lint, unit tests and a rough synthesis of the time base, the fast-command
# decoder and the readout engine. Output goes to build/unit_readout/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

out=build/unit_readout
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log

cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd
rtl=(rtl/whf_timebase.v rtl/whf_fcmd_decoder.v rtl/whf_l1a_convert.v rtl/whf_l1a_queue.v
     rtl/whf_readout_scan.v rtl/whf_readout_fifo.v rtl/whf_readout.v rtl/whf_clock_gate.v)
tops=(whf_readout whf_fcmd_decoder whf_timebase)
status=0

# Lint. The kit cell is declared here only for Verilator, which cannot
# read the kit's own model with -Wall.
cat > "$out/lint_cells.v" <<'EOF'
/* verilator lint_off DECLFILENAME */
module sky130_fd_sc_hd__sdlclkp_4 (output GCLK, input SCE, input GATE, input CLK);
assign GCLK = CLK & (GATE | SCE);
endmodule
EOF
lint() {
    local log=$1
    shift
    if ! verilator --lint-only -Wall "$@" "${rtl[@]}" "$out/lint_cells.v" > "$log" 2>&1 || grep -q '%Warning' "$log"; then
        echo "FAIL lint $* (see $log)"
        status=1
    fi
}
for wires in 6 8 10; do
    lint "$out/logs/lint_readout_$wires.log" -GWIRES=$wires --top-module whf_readout
    lint "$out/logs/lint_decoder_$wires.log" -GWIRES=$wires --top-module whf_fcmd_decoder
done
lint "$out/logs/lint_timebase.log" --top-module whf_timebase
for top in "${tops[@]}"; do
    log=$out/logs/yosys_read_$top.log
    if ! yosys -q -l "$log" -p "read_liberty -lib $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib;
            read_verilog -sv ${rtl[*]}; hierarchy -check -top $top; proc; check -assert" > /dev/null 2>&1; then
        echo "FAIL yosys read_verilog $top (see $log)"
        status=1
    fi
    log=$out/logs/slang_read_$top.log
    if ! yosys -q -l "$log" -p "read_liberty -lib $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib;
            read_slang ${rtl[*]} --top $top; hierarchy -check -top $top; proc; check -assert" > /dev/null 2>&1; then
        echo "FAIL yosys read_slang $top (see $log)"
        status=1
    fi
done
[ $status -eq 0 ] && echo "lint: clean (Verilator -Wall at WIRES 6, 8, 10, yosys read_verilog and read_slang)"

# Testbench, with Icarus from unknown values and with Verilator from random
# register values (seeds 1 to 3)
tb=(tests/unit/readout/ring_standin.sv tests/unit/readout/readout_tb.sv rtl/whf_reset_sync.v)
models=(-DFUNCTIONAL -DUNIT_DELAY=#0 "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v")
iverilog -g2012 -o "$out/readout_tb.vvp" -s readout_tb "${models[@]}" "${rtl[@]}" "${tb[@]}" \
    > "$out/logs/iverilog.log" 2>&1 || { echo "FAIL Icarus testbench build (see $out/logs/iverilog.log)"; exit 1; }
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module readout_tb -Mdir "$out/verilator" -o readout_tb "${models[@]}" "${rtl[@]}" "${tb[@]}" \
    > "$out/logs/verilator.log" 2>&1 || { echo "FAIL Verilator testbench build (see $out/logs/verilator.log)"; exit 1; }

runs=(
    "test=convert"
    "test=early"
    "test=lost"
    "test=stream ready=always"
    "test=stream ready=toggle"
    "test=stream ready=random grant=random"
    "test=stream ready=toggle grant=rare spacing=8000 hit_rate=16"
    "test=packet"
    "test=overwrite write_lag=1"
    "test=overwrite write_lag=2 grant=random"
    "test=datalost ready=toggle"
    "test=boundary write_lag=1"
    "test=boundary write_lag=2"
    "test=cutoverwrite write_lag=1"
    "test=cutoverwrite write_lag=2"
)

# A run passes when it prints PASS and no ERROR or FAIL line
run_one() {
    local simulator=$1
    local args=$2
    local seed=$3
    local name=${args// /,}
    local plusargs=()
    for a in $args; do
        plusargs+=("+$a")
    done
    local log=$out/logs/${simulator}_$name.log
    local command=(vvp -n "$out/readout_tb.vvp")
    if [ "$simulator" = verilator ]; then
        command=("$out/verilator/readout_tb" +verilator+rand+reset+2 "+verilator+seed+$seed")
        log=$out/logs/${simulator}_${name}_seed$seed.log
    elif [ "$simulator" = broken ]; then
        command=(vvp -n "$out/broken_tb.vvp")
    fi
    if timeout 600 "${command[@]}" "${plusargs[@]}" > "$log" 2>&1 && grep -q '^PASS ' "$log" \
       && ! grep -q 'ERROR\|^FAIL' "$log"; then
        echo "PASS $simulator $name"
    else
        echo "FAIL $simulator $name (see $log)"
    fi
}
export -f run_one
export out

jobs=()
for args in "${runs[@]}"; do
    jobs+=("icarus|$args|0")
    for seed in 1 2 3; do
        jobs+=("verilator|$args|$seed")
    done
done
results=$(printf '%s\n' "${jobs[@]}" | xargs -P 4 -I{} bash -c 'IFS="|" read -r s a n <<< "{}"; run_one "$s" "$a" "$n"')
echo "$results" | sort | uniq -c | awk '{$1 = ($1 > 1) ? $1 "x" : ""; print}' | sed 's/^ //'
if echo "$results" | grep -q '^FAIL'; then
    status=1
fi
echo "runs: $(echo "$results" | grep -c '^PASS') passed, $(echo "$results" | grep -c '^FAIL') failed"

# The checker must fail on a bad design: here the output register loads
# whatever ro_ready does, so words are lost while it is low.
mkdir -p "$out/broken"
sed 's/wire load = ro_ready | ~ro_valid;/wire load = 1'"'"'b1;/' rtl/whf_readout_fifo.v > "$out/broken/whf_readout_fifo.v"
if cmp -s rtl/whf_readout_fifo.v "$out/broken/whf_readout_fifo.v"; then
    echo "FAIL the broken copy of whf_readout_fifo.v is unchanged"
    status=1
else
    broken=("${rtl[@]/rtl\/whf_readout_fifo.v/$out/broken/whf_readout_fifo.v}")
    iverilog -g2012 -o "$out/broken_tb.vvp" -s readout_tb "${models[@]}" "${broken[@]}" "${tb[@]}" \
        > "$out/logs/iverilog_broken.log" 2>&1 || { echo "FAIL broken testbench build"; exit 1; }
    result=$(run_one broken "test=stream ready=toggle" 0)
    if echo "$result" | grep -q '^FAIL'; then
        echo "broken FIFO caught: $result"
    else
        echo "FAIL the testbench passed a FIFO that ignores ro_ready"
        status=1
    fi
fi

# Rough size: generic synthesis mapped to the kit's flip-flops and gates
for top in whf_readout whf_fcmd_decoder whf_timebase; do
    log=$out/logs/synth_$top.log
    if yosys -q -l "$log" -p "read_liberty -lib $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib;
            read_verilog -sv ${rtl[*]}; synth -flatten -top $top;
            dfflibmap -liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib;
            abc -D 12475 -liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib; delete t:\$scopeinfo; opt_clean;
            stat -liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" > /dev/null 2>&1; then
        count=$(awk '$NF == "cells" && $1 ~ /^[0-9]+$/ {n = $1} END {print n}' "$log")
        area=$(awk '/Chip area for module/ {a = $NF} END {print a}' "$log")
        if [ -z "$count" ] || [ -z "$area" ]; then
            echo "FAIL no cell count in $log"
            status=1
        else
            echo "size $top: $count cells, $area um2 (ss 100C 1.60V library, before placement)"
        fi
    else
        echo "FAIL synthesis of $top (see $log)"
        status=1
    fi
done

exit $status
