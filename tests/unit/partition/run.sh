#!/usr/bin/env bash
# Unit checks of whf_hitfind, the clock gate and the SRAM wrapper.
# Usage: tests/unit/partition/run.sh   (output in build/unit_partition)
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/partition
out=$root/build/unit_partition
rm -rf "$out/run"
mkdir -p "$out/run"
cd "$out/run"

kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cells="$kit/primitives.v $kit/sky130_fd_sc_hd.v"
sram_model=$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
partition_names="whf_hitfind whf_wire_channel whf_pedestal whf_hit_finder whf_record_fifo whf_merger whf_reset_sync whf_clock_gate"
partition=""
for name in $partition_names; do
    partition="$partition $root/rtl/$name.v"
done
threads=4
failures=0
summary=""

record() {
    summary="$summary$(printf '%-36s %s' "$1" "$2")"$'\n'
    if [ "$2" != "pass" ] && [ "$2" != "caught" ]; then
        failures=$((failures + 1))
    fi
}

# A simulation passes only with exit code 0 and the line RESULT PASS; a
# mutant is caught only when the bench itself reports RESULT FAIL
judge() {
    local name=$1 log=$2 rc=$3 expect=$4
    if [ "$expect" = "pass" ]; then
        if [ "$rc" -eq 0 ] && grep -qx "RESULT PASS" "$log"; then
            record "$name" pass
        else
            record "$name" "FAIL (see $log)"
        fi
    else
        if grep -qx "RESULT FAIL" "$log"; then
            record "$name" caught
        else
            record "$name" "NOT CAUGHT (see $log)"
        fi
    fi
}

icarus() {
    local name=$1 top=$2 expect=$3 plusargs=$4
    shift 4
    if iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s "$top" -o "$name.vvp" "$@" > "$name.log" 2>&1; then
        timeout 300 vvp -n "$name.vvp" $plusargs >> "$name.log" 2>&1
        judge "$name" "$PWD/$name.log" $? "$expect"
    else
        record "$name" "FAIL (compile, see $PWD/$name.log)"
    fi
}

verilate() {
    local name=$1 top=$2 expect=$3
    shift 3
    if timeout 900 verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
            -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module "$top" -Mdir "obj_$name" "$@" > "$name.log" 2>&1; then
        timeout 300 "./obj_$name/V$top" >> "$name.log" 2>&1
        judge "$name" "$PWD/$name.log" $? "$expect"
    else
        record "$name" "FAIL (build, see $PWD/$name.log)"
    fi
}

# Port list of the clock-gate cell for lint and yosys
awk '/^module sky130_fd_sc_hd__sdlclkp_4 /{p=1; print "(* blackbox *)"} p{print} p&&/^endmodule/{exit}' \
    "$kit/sky130_fd_sc_hd__blackbox.v" > cell_blackbox.v
if ! grep -q "^module sky130_fd_sc_hd__sdlclkp_4" cell_blackbox.v; then
    record "cell port list" "FAIL (not found in the kit)"
fi

# Lint
for wires in 6 8 10; do
    if verilator --lint-only -Wall -GWIRES=$wires --top-module whf_hitfind "$here/lint_waivers.vlt" \
            $partition cell_blackbox.v > lint_$wires.log 2>&1; then
        record "verilator lint WIRES=$wires" pass
    else
        record "verilator lint WIRES=$wires" "FAIL (see $PWD/lint_$wires.log)"
    fi
done
if verilator --lint-only -Wall --timescale 1ns/1ps --top-module whf_sram_256x32 "$root/rtl/whf_sram_256x32.v" "$sram_model" > lint_sram.log 2>&1; then
    record "verilator lint whf_sram_256x32" pass
else
    record "verilator lint whf_sram_256x32" "FAIL (see $PWD/lint_sram.log)"
fi

# Yosys, both front ends
if yosys -l yosys_read.log -p "read_verilog -sv cell_blackbox.v $partition; hierarchy -check -top whf_hitfind; proc; opt; stat" > /dev/null 2>&1 \
        && ! grep -qi "warning\|error" yosys_read.log; then
    record "yosys read_verilog" pass
    cell_count=$(grep -E "^ +[0-9]+ +cells$" yosys_read.log | tail -1 | awk '{print $1}')
else
    record "yosys read_verilog" "FAIL (see $PWD/yosys_read.log)"
    cell_count="none"
fi
if yosys -l yosys_slang.log -p "read_slang cell_blackbox.v $partition --top whf_hitfind; hierarchy -check -top whf_hitfind; proc; opt; stat" > /dev/null 2>&1 \
        && ! grep -i "warning\|error" yosys_slang.log | grep -qv "0 errors, 0 warnings"; then
    record "yosys read_slang" pass
else
    record "yosys read_slang" "FAIL (see $PWD/yosys_slang.log)"
fi
if yosys -l yosys_sram.log -p "read_verilog -sv $root/rtl/whf_sram_256x32.v; hierarchy -top whf_sram_256x32" > /dev/null 2>&1; then
    record "yosys read whf_sram_256x32" pass
else
    record "yosys read whf_sram_256x32" "FAIL (see $PWD/yosys_sram.log)"
fi

# Benches
bench=$here/tb_hitfind.v
icarus hitfind_icarus tb_hitfind pass "" $bench $partition $cells
verilate hitfind_verilator tb_hitfind pass $bench $partition $cells
icarus hitfind_icarus_w10 tb_hitfind pass "" -Ptb_hitfind.WIRES=10 $bench $partition $cells
verilate hitfind_verilator_w10 tb_hitfind pass -GWIRES=10 $bench $partition $cells
# Random power-up state in Verilator, three seeds
if timeout 900 verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module tb_hitfind -Mdir obj_hitfind_random $bench $partition $cells > hitfind_random.log 2>&1; then
    for seed in 1 2 3; do
        timeout 300 ./obj_hitfind_random/Vtb_hitfind +verilator+rand+reset+2 +verilator+seed+$seed > hitfind_random_$seed.log 2>&1
        judge "hitfind_verilator_random_seed_$seed" "$PWD/hitfind_random_$seed.log" $? pass
    done
else
    record "hitfind_verilator_random" "FAIL (build, see $PWD/hitfind_random.log)"
fi
icarus gate_race_icarus tb_gate_race pass "" $here/tb_gate_race.v $root/rtl/whf_clock_gate.v $cells
verilate gate_race_verilator tb_gate_race pass $here/tb_gate_race.v $root/rtl/whf_clock_gate.v $cells
icarus sram_icarus tb_sram pass +four_state $here/tb_sram.v $root/rtl/whf_sram_256x32.v $sram_model
verilate sram_verilator tb_sram pass $here/tb_sram.v $root/rtl/whf_sram_256x32.v $sram_model

# Mutants: each must make its bench fail
mutate() {
    local name=$1 file=$2 from=$3 to=$4
    mkdir -p "mutant_$name"
    for source in $partition $root/rtl/whf_sram_256x32.v; do
        cp "$source" "mutant_$name/"
    done
    if ! grep -qF -- "$from" "mutant_$name/$file"; then
        record "mutant $name" "FAIL (pattern not found)"
        return 1
    fi
    python3 - "mutant_$name/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
}

mutant_files() {
    for name in $partition_names; do
        printf '%s ' "mutant_$1/$name.v"
    done
}

while IFS='@' read -r name file from to; do
    [ -z "$name" ] && continue
    if mutate "$name" "$file" "$from" "$to"; then
        icarus "mutant_$name" tb_hitfind fail "" $bench $(mutant_files "$name") $cells
    fi
done <<'LIST'
k_not_travelling@whf_wire_channel.v@.shift_onehot(shift_3),@.shift_onehot(shift_onehot),
freeze_by_next_sample@whf_wire_channel.v@.above(above),@.above(above_now),
no_freeze_limit@whf_pedestal.v@freeze = above & ~frozen_count[5];@freeze = above;
above_reset_low@whf_hit_finder.v@above_last <= 1'b1;@above_last <= 1'b0;
cut_hit_not_flagged@whf_hit_finder.v@{cut_short | pile,@{pile,
merger_starts_at_wire_1@whf_merger.v@last_served <= LAST_WIRE[3:0];@last_served <= 4'd0;
fifo_three_entries@whf_record_fifo.v@full = fill[2];@full = (fill == 3'd3);
ready_ignored@whf_merger.v@nonempty & {WIRES{ready}};@nonempty;
LIST

# Gates closed during reset: a reset low from time 0 loads no configuration
# in two-state simulation
if mutate gates_closed_in_reset whf_wire_channel.v ".enable(cfg_write | ~rst_n)," ".enable(cfg_write),"; then
    verilate mutant_gates_closed_in_reset tb_hitfind fail $bench $(mutant_files gates_closed_in_reset) $cells
fi

# A gate model with a delta-cycle race must fail the race check
mkdir -p mutant_gate
cat > mutant_gate/whf_clock_gate.v <<'V'
module whf_clock_gate (input wire clk, input wire enable, input wire scan_en, output reg gclk);
always @(clk) gclk <= clk & (enable | scan_en);
endmodule
V
icarus mutant_gate_icarus tb_gate_race fail "" $here/tb_gate_race.v mutant_gate/whf_clock_gate.v
verilate mutant_gate_verilator tb_gate_race fail $here/tb_gate_race.v mutant_gate/whf_clock_gate.v

# An SRAM wrapper with port 0 selected by the wrong polarity must fail
if mutate sram_select whf_sram_256x32.v ".csb0(~enable0)," ".csb0(enable0),"; then
    icarus mutant_sram_select tb_sram fail +four_state $here/tb_sram.v mutant_sram_select/whf_sram_256x32.v $sram_model
fi

printf '\n%s' "$summary"
echo "yosys cells after proc; opt (WIRES=8): $cell_count"
if [ $failures -eq 0 ]; then
    echo "unit_partition: PASS"
    exit 0
fi
echo "unit_partition: FAIL ($failures)"
exit 1
