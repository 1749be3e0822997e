#!/usr/bin/env bash
# Slow-corner timing estimate of whf_hitfind after a quick synthesis and a
# global placement (ideal clocks, no CTS, no routing). Not the sign-off flow.
# RTL_DIR=path takes the RTL from another folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit_partition/timing
mkdir -p "$out"
cd "$out"

lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
platform=$FLOW_HOME/platforms/sky130hd
rtl=${RTL_DIR:-$root/rtl}

# Synthesis: generic mapping is skipped so that the liberty mapping sees the
# adder structure of the RTL
cat > synth.ys <<YS
read_liberty -lib $lib
read_verilog -sv $rtl/whf_hitfind.v $rtl/whf_wire_channel.v $rtl/whf_pedestal.v $rtl/whf_hit_finder.v $rtl/whf_record_fifo.v $rtl/whf_merger.v $rtl/whf_reset_sync.v $rtl/whf_clock_gate.v
synth -top whf_hitfind -flatten -noabc
dfflibmap -liberty $lib
abc -D 12475 -liberty $lib
opt_clean -purge
splitnets
rename -wire -suffix _reg t:sky130_fd_sc_hd__*df*
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
stat -liberty $lib
write_verilog -noattr netlist.v
YS
timeout 1200 yosys -q -l synth.log synth.ys > /dev/null

# Placement, buffering and timing at ss 1.60 V 100 C
cat > place.tcl <<TCL
set_thread_count 4
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $lib
read_verilog netlist.v
link_design whf_hitfind

create_clock -name clk -period 12.475 [get_ports clk]
set_clock_uncertainty 0.40 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.02 [all_outputs]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

initialize_floorplan -die_area {0 0 840 420} -core_area {10 10 830 410} -site unithd
source $platform/make_tracks.tcl
place_pins -hor_layers met3 -ver_layers met2
global_placement -density 0.55
source $platform/setRC.tcl
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

puts "FIGURE design_area_um2 [sta::format_area [rsz::design_area] 0]"
puts "FIGURE worst_slack_ns [format %.3f [sta::worst_slack -max]]"
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout cap slew}

set loop_cells [get_cells {channel[*].u_channel.u_pedestal.pedestal*_reg channel[*].u_channel.baseline*_reg}]
set loop_path [find_timing_paths -path_delay max -from \$loop_cells -to \$loop_cells]
puts "FIGURE pedestal_loop_slack_ns [format %.3f [get_property \$loop_path slack]]"
report_checks -path_delay max -from \$loop_cells -to \$loop_cells -digits 3
TCL
timeout 1200 openroad -no_splash -exit place.tcl > place.log 2>&1

grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$" synth.log | tail -1 | awk '{print "FIGURE cells " $1}'
grep "^FIGURE" place.log

# The pedestal loop must close at the slow corner
loop_slack=$(awk '/^FIGURE pedestal_loop_slack_ns/{print $3}' place.log)
if [ -z "$loop_slack" ]; then
    echo "timing estimate: FAIL (no pedestal loop slack in $out/place.log)"
    exit 1
fi
if awk -v slack="$loop_slack" 'BEGIN {exit !(slack < 0)}'; then
    echo "timing estimate: FAIL (pedestal loop slack $loop_slack ns)"
    exit 1
fi
echo "timing estimate: pedestal loop closes with $loop_slack ns"
