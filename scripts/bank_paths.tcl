# Worst slack of each bank's write and read path in the flat setting of
# scripts/flat_setup.tcl, func at ss_100C_1v60 unless FLAT_MODE and
# FLAT_CORNER say otherwise. Run in sta; the table goes to BANK_REPORT.

if {![info exists ::env(FLAT_MODE)]} {
    set ::env(FLAT_MODE) func
}
if {![info exists ::env(FLAT_CORNER)]} {
    set ::env(FLAT_CORNER) ss_100C_1v60
}
set report [expr {[info exists ::env(BANK_REPORT)] ? $::env(BANK_REPORT) : "build/checks/bank_paths.rpt"}]
file mkdir [file dirname $report]

if {[catch {source [file join [file dirname [info script]] flat_setup.tcl]} message]} {
    puts "FAIL: $message"
    puts "BANK PATHS FAIL"
    exit 1
}

# Worst path of one segment: slack, start and end, or a failure when the
# segment has no constrained path at all
set failures {}
proc worst {bank segment side args} {
    global failures
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        lappend failures "u_bank_$bank: no $side path for '$segment'"
        return [list "" "" ""]
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Segments of bank N, as -from, -through and -to selections (empty for none)
#   write: hub to the bank-local registers and their clock gates, then those
#          registers to the SRAM's inputs
#   read:  the SRAM's data pins to the bank-local capture, then the capture
#          to the hub return registers
set segments {
    "hub to bank registers"  {} {}
        {concat [get_pins u_bank_$N/port*_q*/D] [get_pins -quiet u_bank_$N/u_port*_gate/u_gate/GATE]}
    "bank registers to SRAM" {} {}
        {get_pins u_bank_$N/u_sram/u_macro/* -filter "direction == input && lib_pin_name !~ clk*"}
    "SRAM to capture"        {} {get_pins u_bank_$N/u_sram/u_macro/dout*}
        {get_pins u_bank_$N/capture*/D}
    "capture to hub return"  {get_cells u_bank_$N/capture*} {}
        {get_pins u_bank_$N/return_*/D}
}

set handle [open $report w]
puts $handle "Bank paths, mode $mode, corner $corner, parasitics $parasitics, clocks $::env(FLAT_CLOCKS)"
puts $handle "top netlist $::env(FLAT_TOP_NETLIST), partition netlist $::env(FLAT_PARTITION_NETLIST)"
set worst_setup {}
for {set N 0} {$N < 8} {incr N} {
    puts $handle ""
    puts $handle "u_bank_$N"
    puts $handle [format "  %-24s %8s %8s  %s" segment setup hold "worst setup path"]
    foreach {segment from through to} $segments {
        set arguments {}
        foreach option {from through to} {
            set selection [set $option]
            if {$selection eq ""} continue
            set objects [eval $selection]
            if {[llength $objects] == 0} {
                lappend failures "u_bank_$N: '$segment' finds no -$option objects"
                set arguments ""
                break
            }
            lappend arguments -$option $objects
        }
        if {$arguments eq ""} continue
        lassign [worst $N $segment max {*}$arguments] setup start end
        lassign [worst $N $segment min {*}$arguments] hold
        if {$setup eq "" || $hold eq ""} continue
        puts $handle [format "  %-24s %8.3f %8.3f  %s -> %s" $segment $setup $hold $start $end]
        if {![dict exists $worst_setup $segment] || $setup < [dict get $worst_setup $segment]} {
            dict set worst_setup $segment $setup
        }
        if {$setup < 0 || $hold < 0} {
            lappend failures [format "u_bank_%d %s: setup %.3f ns, hold %.3f ns" $N $segment $setup $hold]
        }
    }
}
puts $handle ""
puts $handle "worst setup slack over the eight banks"
dict for {segment slack} $worst_setup {
    puts $handle [format "  %-24s %8.3f" $segment $slack]
}
if {$parasitics eq "none"} {
    puts $handle "note: timed WITHOUT parasitics"
}
foreach failure $failures {
    puts $handle "FAIL: $failure"
}
close $handle

set handle [open $report]
puts -nonewline [read $handle]
close $handle
if {[llength $failures]} {
    puts "BANK PATHS FAIL ([llength $failures] failed)"
    exit 1
}
if {$parasitics eq "none" || $::env(FLAT_CLOCKS) ne "propagated" || ![info exists ::env(FLAT_STAGE)] || $::env(FLAT_STAGE) ne "final"} {
    puts "BANK PATHS PARTIAL (no negative slack, but not on sign-off inputs)"
    exit 0
}
puts "BANK PATHS PASS"
exit 0
