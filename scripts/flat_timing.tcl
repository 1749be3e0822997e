# Flat static timing of both levels: setup and hold in every mode at both
# corners. Run in sta, this starts one session of itself for each mode and
# corner (scripts/flat_setup.tcl reads the inputs), then reports and judges.

set modes {func shift}
set corners {ss_100C_1v60 ff_n40C_1v95}
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/checks/flat_timing"}]

if {[info exists ::env(CHECK_SESSION)]} {
    source [file join [file dirname [info script]] flat_setup.tcl]
    set name $out/${mode}_$corner
    set paths [open $name.paths w]
    puts $paths "mode $mode, corner $corner, parasitics $parasitics, clocks $::env(FLAT_CLOCKS)"
    close $paths
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $name.paths
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $name.paths

    # Annotation: every driver with loads, tie cells aside, needs parasitics
    # for its whole net, across the partition's edge too
    set partial 0
    set unannotated 0
    if {$parasitics ne "none"} {
        report_parasitic_annotation -report_unannotated > $name.annotation
        set handle [open $name.annotation]
        set lines [split [read $handle] "\n"]
        close $handle
        set section ""
        foreach line $lines {
            if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count partly]} {
                set section [expr {$partly eq "" ? "none" : "partial"}]
                if {$partly ne ""} {
                    set partial $count
                }
            } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> driver]} {
                set pin [get_pins -quiet $driver]
                if {$pin eq "" || [string match *conb* [get_property [get_cells -of_objects $pin] ref_name]]} continue
                set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
                if {[llength $loads]} {
                    incr unannotated
                }
            }
        }
    }

    set result [open $name.txt w]
    foreach {side label} {max setup min hold} {
        puts $result [format "%s_wns %.4f" $label [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
        puts $result [format "%s_tns %.4f" $label [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
        set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
        if {$path ne ""} {
            puts $result "${label}_path [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    puts $result "partial $partial"
    puts $result "unannotated $unannotated"
    puts $result "parasitics $parasitics"
    close $result
    exit 0
}

# Sessions
foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_CLOCKS} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        puts "FLAT TIMING FAIL"
        exit 1
    }
}
set stage [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "unknown"}]
source [file join [file dirname [info script]] sessions.tcl]
set sessions {}
foreach mode $modes {
    foreach corner $corners {
        file delete $out/${mode}_$corner.txt
        lappend sessions [list ${mode}_$corner [list FLAT_MODE $mode FLAT_CORNER $corner]]
    }
}
set failures [run_sessions [list sta -no_init -exit [info script]] $out $sessions]

# Report
set report [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : "$out.rpt"}]
set handle [open $report w]
puts $handle "Flat timing of whf_top with four whf_hitfind instances"
puts $handle "top netlist        $::env(FLAT_TOP_NETLIST)"
puts $handle "partition netlist  $::env(FLAT_PARTITION_NETLIST)"
puts $handle "clocks             $::env(FLAT_CLOCKS)"
puts $handle ""
puts $handle [format "%-6s %-14s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
set without_parasitics 0
foreach mode $modes {
    foreach corner $corners {
        set name $out/${mode}_$corner.txt
        if {![file exists $name]} {
            puts $handle [format "%-6s %-14s %10s" $mode $corner "no result"]
            continue
        }
        set values {}
        set source [open $name]
        foreach line [split [string trim [read $source]] "\n"] {
            if {[regexp {^(setup|hold)_(wns|tns) (-?[0-9.]+)$} $line -> side figure value]} {
                dict set values ${side}_$figure $value
            } elseif {[regexp {^(setup|hold)_path (.*)$} $line -> side path]} {
                dict set values ${side}_path $path
            } elseif {[regexp {^partial ([0-9]+)$} $line -> count]} {
                if {$count > 0} {
                    lappend failures "$mode $corner: $count drivers have parasitics for only part of their net"
                }
            } elseif {[regexp {^unannotated ([0-9]+)$} $line -> count]} {
                if {$count > 0} {
                    lappend failures "$mode $corner: $count drivers with loads have no parasitics"
                }
            } elseif {[regexp {^parasitics (.*)$} $line -> files]} {
                dict set values parasitics $files
            } else {
                lappend failures "$mode $corner: unread line '$line'"
            }
        }
        close $source
        foreach key {setup_wns setup_tns hold_wns hold_tns parasitics} {
            if {![dict exists $values $key]} {
                lappend failures "$mode $corner: no $key"
                dict set values $key 0
            }
        }
        puts $handle [format "%-6s %-14s %10.3f %10.3f %10.3f %10.3f" $mode $corner \
            [dict get $values setup_wns] [dict get $values setup_tns] [dict get $values hold_wns] [dict get $values hold_tns]]
        foreach side {setup hold} {
            if {[dict get $values ${side}_wns] < 0} {
                lappend failures [format "%s %s: %s slack %.3f ns" $mode $corner $side [dict get $values ${side}_wns]]
            }
        }
        foreach side {setup hold} {
            if {[dict exists $values ${side}_path]} {
                puts $handle "    worst $side path [dict get $values ${side}_path]"
            }
        }
        if {[dict get $values parasitics] eq "none"} {
            set without_parasitics 1
        } else {
            puts $handle "    parasitics [dict get $values parasitics]"
        }
    }
}

set notes {}
if {$without_parasitics} {
    lappend notes "timed WITHOUT parasitics (no SPEF given), so this is no sign-off result"
}
if {$::env(FLAT_CLOCKS) ne "propagated"} {
    lappend notes "clocks ideal (no clock tree at the top yet), so this is no sign-off result"
}
if {$stage ne "final"} {
    lappend notes "inputs of stage $stage, not the final databases"
}
puts $handle ""
foreach note $notes {
    puts $handle "note: $note"
}
foreach failure $failures {
    puts $handle "FAIL: $failure"
}
close $handle

set handle [open $report]
puts -nonewline [read $handle]
close $handle
puts "report: $report, paths: $out/MODE_CORNER.paths"
if {[llength $failures]} {
    puts "FLAT TIMING FAIL ([llength $failures] failed)"
    exit 1
}
if {$without_parasitics || $::env(FLAT_CLOCKS) ne "propagated" || $stage ne "final"} {
    puts "FLAT TIMING PARTIAL (no negative slack, but not on sign-off inputs)"
    exit 0
}
puts "FLAT TIMING PASS"
exit 0
