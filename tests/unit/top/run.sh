#!/usr/bin/env bash
# Lint of the hub RTL and the top unit test, with output in build/unit_top/.
#
#   tests/unit/top/run.sh          lint, unit test, seeded faults, cell count
#
# The partition and the readout are replaced by the stand-ins in this folder,
# so the test drives records and read requests directly.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

out=build/unit_top
mkdir -p "$out"
failures=0

fail() {
    echo "FAIL $1"
    failures=$((failures + 1))
}

for tool in verilator iverilog vvp yosys; do
    if ! command -v "$tool" > /dev/null; then
        echo "run.sh: $tool not found" >&2
        exit 1
    fi
done
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
slow_lib=$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

own=(rtl/whf_top.v rtl/whf_crossbar.v rtl/whf_input_buffer.v rtl/whf_bank.v
     rtl/whf_segment_builder.v rtl/whf_segment_compare.v rtl/whf_segment_fifo.v)
shared=(rtl/whf_clock_gate.v rtl/whf_reset_sync.v rtl/whf_sram_256x32.v rtl/whf_timebase.v
        rtl/whf_fcmd_decoder.v)
readout=(rtl/whf_readout.v rtl/whf_readout_fifo.v rtl/whf_readout_scan.v rtl/whf_l1a_convert.v
         rtl/whf_l1a_queue.v)
model=tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
for file in "${own[@]}" "${shared[@]}" "${readout[@]}" rtl/whf_hitfind.v "$model"; do
    if [ ! -f "$file" ]; then
        echo "run.sh: missing $file" >&2
        exit 1
    fi
done

# Interfaces of the kit cells, for lint and synthesis
cat > "$out/kit_interfaces.v" <<'EOF'
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (output GCLK, input SCE, input GATE, input CLK);
endmodule
(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0,
    output [31:0] dout0, input clk1, input csb1, input [7:0] addr1, output [31:0] dout1);
endmodule
EOF

# Verilator lint of the whole top; every warning in the files above counts
verilator --lint-only -Wall -Wno-fatal --top-module whf_top tests/unit/top/lint_waivers.vlt \
    rtl/*.v "$out/kit_interfaces.v" > "$out/verilator_lint.log" 2>&1 || true
if grep -q "^%Error" "$out/verilator_lint.log"; then
    fail "verilator lint: errors, see $out/verilator_lint.log"
fi
own_pattern=$(printf '%s\\|' "${own[@]}")
own_warnings=$(grep "^%Warning" "$out/verilator_lint.log" | grep -c "${own_pattern%\\|}" || true)
if [ "$own_warnings" -ne 0 ]; then
    grep "^%Warning" "$out/verilator_lint.log" | grep "${own_pattern%\\|}"
    fail "verilator lint: $own_warnings warnings in the hub RTL"
else
    echo "ok    verilator -Wall: no warning in the hub RTL"
fi

# Icarus and both Yosys front ends
if iverilog -g2012 -o "$out/parse.vvp" -s whf_top rtl/*.v "$out/kit_interfaces.v" > "$out/iverilog_parse.log" 2>&1; then
    echo "ok    iverilog -g2012 reads the top"
else
    cat "$out/iverilog_parse.log"
    fail "iverilog parse"
fi
if yosys -q -l "$out/yosys_read.log" -p "read_verilog -sv $out/kit_interfaces.v rtl/*.v; hierarchy -check -top whf_top" > /dev/null 2>&1; then
    echo "ok    yosys read_verilog -sv reads the top"
else
    fail "yosys read_verilog, see $out/yosys_read.log"
fi
if yosys -q -l "$out/yosys_slang.log" -p "read_slang $out/kit_interfaces.v rtl/*.v --top whf_top; hierarchy -check -top whf_top" > /dev/null 2>&1; then
    echo "ok    yosys read_slang reads the top"
else
    fail "yosys read_slang, see $out/yosys_slang.log"
fi

# Unit test
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -o "$out/tb_top.vvp" -s tb_top \
        tests/unit/top/tb_top.v tests/unit/top/hitfind_standin.v tests/unit/top/readout_standin.v \
        "${own[@]}" "${shared[@]}" "$model" "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" \
        > "$out/tb_build.log" 2>&1; then
    cat "$out/tb_build.log"
    fail "unit test build"
else
    timeout 300 vvp -n "$out/tb_top.vvp" > "$out/tb_top.log" 2>&1 || true
    grep -v "^\$finish\|finish called" "$out/tb_top.log" | grep -v "^VCD" || true
    if [ "$(tail -n 2 "$out/tb_top.log" | grep -c '^unit_top: PASS')" -ne 1 ]; then
        fail "unit test, see $out/tb_top.log"
    fi

    # Seeded faults must be found
    for fault in 1 2; do
        timeout 300 vvp -n "$out/tb_top.vvp" +fault=$fault > "$out/tb_fault_$fault.log" 2>&1 || true
        if grep -q "^unit_top: FAIL" "$out/tb_fault_$fault.log"; then
            echo "ok    seeded fault $fault is found"
        else
            fail "seeded fault $fault not found, see $out/tb_fault_$fault.log"
        fi
    done
fi

# Cell count of the top's own logic (partitions as black boxes, SRAMs as macros)
cat > "$out/synth.ys" <<EOF
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib
read_verilog -lib rtl/whf_hitfind.v
read_verilog -sv ${own[*]} ${shared[*]} ${readout[*]}
synth -top whf_top
dfflibmap -liberty $slow_lib
abc -D 12475 -liberty $slow_lib
opt_clean
stat -liberty $slow_lib
EOF
if yosys -q -l "$out/synth.log" -s "$out/synth.ys" > /dev/null 2>&1; then
    total=$(awk '/=== design hierarchy ===/{found=1} found && / cells$/{count=$1; found=0} END{print count}' "$out/synth.log")
    echo "info  yosys cell count of whf_top without the partitions and SRAMs: ${total:-unknown}"
    if [ -z "$total" ]; then
        fail "cell count not found in $out/synth.log"
    fi
else
    fail "yosys synthesis, see $out/synth.log"
fi

if [ "$failures" -eq 0 ]; then
    echo "unit_top: all checks passed"
else
    echo "unit_top: $failures checks failed"
    exit 1
fi
