# Clock arrival at the port registers of each level against the mean of all
# its registers. Run in openroad, this starts one session of itself for each
# level, mode and corner, then reports and judges.

set modes {func shift}
set corners {ss_100C_1v60 slow ff_n40C_1v95 fast}
set out [expr {[info exists ::env(PORT_OUT)] ? $::env(PORT_OUT) : "build/checks/port_skew"}]

if {[info exists ::env(CHECK_SESSION)]} {
    set level $::env(PORT_LEVEL)
    set mode $::env(PORT_MODE)
    set corner $::env(PORT_CORNER)
    set role [dict get $corners $corner]
    set odb $::env(PORT_ODB_$level)
    # An empty PORT_SPEF_<level> estimates the parasitics from placement
    set spef [string map [list CORNER $corner] $::env(PORT_SPEF_$level)]

    read_db $odb
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
    if {$level eq "whf_top"} {
        read_liberty [string map [list ROLE $role] $::env(PORT_PARTITION_LIB)]
    }
    if {$spef eq ""} {
        source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc constraints/$level.sdc
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        read_spef $spef
    }

    # Without a tree the clock port drives every register itself
    set clock_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [sta::find_pin clk]] -filter "direction == input"]]
    if {$clock_loads > 64} {
        error "$odb has no clock tree: clk drives $clock_loads pins"
    }

    # Registers: edge-triggered cells of the level itself, not macros
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
        set vertex [lindex [$pin vertices] 0]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $early eq "NULL"} continue
        dict set arrivals [get_full_name $inst] [expr {([$late arrival] + [$early arrival]) / 2e-9}]
    }
    if {[dict size $arrivals] == 0} {
        error "no register has a clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

    # Port registers: the first after each input, the last before each
    # output. Ports held by case analysis, and the clock, have none.
    set groups {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        if {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} continue
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
        }
        set group [regsub {\[[0-9]+\]$} $name ""]
        foreach pin $pins {
            # Asynchronous reset and set pins end no port path
            if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
            set cell_name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $arrivals $cell_name]} {
                dict set groups $group $cell_name [dict get $arrivals $cell_name]
            }
        }
        if {![dict exists $groups $group]} {
            dict set groups $group {}
        }
    }

    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macros 1
            break
        }
    }
    # The larger of 2% of the period and 300 ps, or of 3% and 500 ps at a
    # level with macros
    set period [get_property [get_clocks clk] period]
    set tolerance [expr {$macros ? max(0.03 * $period, 0.5) : max(0.02 * $period, 0.3)}]

    set result [open $out/$::env(CHECK_SESSION).txt w]
    puts $result [format "mean %.4f registers %d tolerance %.4f period %.4f" $mean [dict size $arrivals] $tolerance $period]
    puts $result "parasitics [expr {$spef eq "" ? "estimated from placement" : $spef}]"
    dict for {group registers} $groups {
        if {[dict size $registers] == 0} {
            puts $result "group $group 0 0 0"
            continue
        }
        set offsets [lmap time [dict values $registers] {expr {$time - $mean}}]
        puts $result [format "group %s %d %.4f %.4f" $group [dict size $registers] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    close $result
    exit 0
}

# Sessions
source [file join [file dirname [info script]] sessions.tcl]
set levels [expr {[info exists ::env(PORT_LEVELS)] ? $::env(PORT_LEVELS) : "whf_hitfind whf_top"}]
set failures {}
set sessions {}
foreach level $levels {
    if {![info exists ::env(PORT_ODB_$level)] || ![info exists ::env(PORT_SPEF_$level)]} {
        lappend failures "$level: PORT_ODB_$level or PORT_SPEF_$level is not set"
        continue
    }
    if {![file exists $::env(PORT_ODB_$level)]} {
        lappend failures "$level: $::env(PORT_ODB_$level) is missing"
        continue
    }
    foreach mode $modes {
        foreach corner [dict keys $corners] {
            file delete $out/${level}_${mode}_$corner.txt
            lappend sessions [list ${level}_${mode}_$corner [list PORT_LEVEL $level PORT_MODE $mode PORT_CORNER $corner]]
        }
    }
}
set failures [concat $failures [run_sessions [list openroad -exit -no_init -threads 1 [info script]] $out $sessions]]

# Report
set report [expr {[info exists ::env(PORT_REPORT)] ? $::env(PORT_REPORT) : "$out.rpt"}]
set handle [open $report w]
puts $handle "Clock arrival at the port registers against the mean of all registers (ns)"
set estimated 0
foreach session $sessions {
    set name [lindex $session 0]
    if {![file exists $out/$name.txt]} {
        puts $handle "\n$name: no result"
        continue
    }
    set source [open $out/$name.txt]
    set lines [split [string trim [read $source]] "\n"]
    close $source
    puts $handle ""
    foreach line $lines {
        if {[regexp {^mean (\S+) registers (\d+) tolerance (\S+) period (\S+)$} $line -> mean count tolerance period]} {
            puts $handle [format "%s: mean arrival %.3f over %d registers, limit +-%.3f (period %.3f)" $name $mean $count $tolerance $period]
            puts $handle [format "  %-14s %9s %9s %9s" group registers earliest latest]
        } elseif {[regexp {^parasitics (.*)$} $line -> parasitics]} {
            if {[string match estimated* $parasitics]} {
                set estimated 1
            }
        } elseif {[regexp {^group (\S+) (\d+) (\S+) (\S+)$} $line -> group count low high]} {
            if {$count == 0} {
                puts $handle [format "  %-14s %9s" $group "none"]
                continue
            }
            set mark [expr {max(-$low, $high) > $tolerance ? "  VIOLATED" : ""}]
            puts $handle [format "  %-14s %9d %+9.3f %+9.3f%s" $group $count $low $high $mark]
            if {$mark ne ""} {
                lappend failures [format "%s %s: port registers from %+.3f to %+.3f ns of the mean, limit %.3f" \
                    $name $group $low $high $tolerance]
            }
        } else {
            lappend failures "$name: unread line '$line'"
        }
    }
}
puts $handle ""
if {$estimated} {
    puts $handle "note: parasitics estimated from placement, not extracted"
}
foreach failure $failures {
    puts $handle "FAIL: $failure"
}
close $handle

set handle [open $report]
puts -nonewline [read $handle]
close $handle
if {[llength $failures]} {
    puts "PORT SKEW FAIL ([llength $failures] failed)"
    exit 1
}
if {$estimated} {
    puts "PORT SKEW PARTIAL (within the limits, with estimated parasitics)"
    exit 0
}
puts "PORT SKEW PASS"
exit 0
