# Tool sessions side by side for the checks
#
# Each session runs COMMAND with CHECK_SESSION set to its name and its own
# variables, writes OUT/NAME.log and leaves its exit status beside it. At
# most CHECK_JOBS (4) run at once, each for CHECK_TIMEOUT seconds (3600).
# The result lists the sessions that failed.

proc run_sessions {command out sessions} {
    set jobs [expr {[info exists ::env(CHECK_JOBS)] ? $::env(CHECK_JOBS) : 4}]
    set seconds [expr {[info exists ::env(CHECK_TIMEOUT)] ? $::env(CHECK_TIMEOUT) : 3600}]
    file mkdir $out
    set waiting $sessions
    set running {}
    set failures {}
    while {[llength $waiting] || [llength $running]} {
        while {[llength $waiting] && [llength $running] < $jobs} {
            lassign [lindex $waiting 0] name variables
            set waiting [lrange $waiting 1 end]
            file delete $out/$name.status
            set ::env(CHECK_SESSION) $name
            dict for {key value} $variables {
                set ::env($key) $value
            }
            # The status appears whole: a reader that found it empty took
            # a finished session for a failed one
            exec sh -c {timeout "$@" > "$0.log" 2>&1; echo $? > "$0.status.tmp"; mv "$0.status.tmp" "$0.status"} \
                $out/$name $seconds {*}$command &
            lappend running $name
        }
        after 1000
        set still {}
        foreach name $running {
            if {![file exists $out/$name.status]} {
                lappend still $name
                continue
            }
            set handle [open $out/$name.status]
            set status [string trim [read $handle]]
            close $handle
            if {$status eq "124"} {
                lappend failures "$name: timed out after $seconds s"
            } elseif {$status ne "0"} {
                set handle [open $out/$name.log]
                set lines [split [string trim [read $handle]] "\n"]
                close $handle
                set errors [lsearch -all -inline -regexp $lines {(?i)error}]
                lappend failures "$name: the session failed ([lindex [concat $errors [lindex $lines end]] 0])"
            }
        }
        set running $still
    }
    return $failures
}
