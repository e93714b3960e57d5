# =============================================================================
# handoff_model_check.tcl : block timing views against flat port slack
# =============================================================================

# Arguments are groups of mode, corner, input driver, flat report and views
# report, as written by handoff_port_slack.tcl. A view may read at most 5 ps
# more slack than the flat block, and at most 0.15 ns less, so that the chip
# is not held to margins that the block does not need.
set optimism_limit  0.005
set pessimism_limit 0.150
set failures        0

proc fail {message} {
    puts "FAIL   $message"
    incr ::failures
}

proc read_slacks {file} {
    if {![file readable $file]} {
        fail "no report $file"
        return {}
    }
    set channel [open $file]
    gets $channel
    set slacks {}
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 7} {
            fail "$file: unread line '$line'"
            continue
        }
        lappend slacks $line
    }
    close $channel
    if {![llength $slacks]} {
        fail "$file: no port"
    }
    return $slacks
}

# -----------------------------------------------------------------------------
# Port edges, corner by corner
# -----------------------------------------------------------------------------
if {![llength $argv] || [llength $argv] % 5} {
    fail "arguments must be groups of mode, corner, driver, flat report and views report"
}

set worst [dict create]
set compared 0
puts [format "%-5s %-5s %-17s %-16s %-10s %-5s %-4s %10s %10s %10s" \
    mode corner driver port clock check edge flat views difference]
foreach {mode corner driver flat_file view_file} $argv {
    set case [format "%-5s %-5s %-17s" $mode $corner $driver]
    set views [dict create]
    foreach line [read_slacks $view_file] {
        dict set views [lrange $line 0 2] $line
    }
    set flat_keys {}
    set case_compared 0
    foreach line [read_slacks $flat_file] {
        lassign $line port side clock
        lappend flat_keys [lrange $line 0 2]
        if {![dict exists $views [lrange $line 0 2]]} {
            fail "$case $port $clock: timed flat, not through the views"
            continue
        }
        set view_line [dict get $views [lrange $line 0 2]]
        foreach check {setup setup hold hold} edge {rise fall rise fall} index {3 4 5 6} {
            set flat_slack [lindex $line $index]
            set view_slack [lindex $view_line $index]
            if {$flat_slack eq "none" || $view_slack eq "none"} {
                if {$flat_slack ne $view_slack} {
                    fail [format "%s %-16s %-10s %-5s %-4s flat %s, views %s" \
                        $case $port $clock $check $edge $flat_slack $view_slack]
                }
                continue
            }
            set difference [expr {$view_slack - $flat_slack}]
            incr compared
            incr case_compared
            puts [format "%s %-16s %-10s %-5s %-4s %10.4f %10.4f %10.4f" \
                $case $port $clock $check $edge $flat_slack $view_slack $difference]
            if {$difference > $optimism_limit} {
                fail [format "%s %-16s %-10s %-5s %-4s optimistic by %.4f ns" \
                    $case $port $clock $check $edge $difference]
            } elseif {-$difference > $pessimism_limit} {
                fail [format "%s %-16s %-10s %-5s %-4s pessimistic by %.4f ns" \
                    $case $port $clock $check $edge [expr {-$difference}]]
            }

            set key [list $mode $corner $driver $side $check]
            if {![dict exists $worst $key]} {
                dict set worst $key [list $difference $port $difference $port]
            }
            lassign [dict get $worst $key] most_optimism optimism_port most_pessimism pessimism_port
            if {$difference > $most_optimism} {
                set most_optimism $difference
                set optimism_port $port
            }
            if {$difference < $most_pessimism} {
                set most_pessimism $difference
                set pessimism_port $port
            }
            dict set worst $key [list $most_optimism $optimism_port $most_pessimism $pessimism_port]
        }
    }
    foreach key [dict keys $views] {
        if {$key ni $flat_keys} {
            fail "$case [lindex $key 0] [lindex $key 2]: timed through the views, not flat"
        }
    }
    if {!$case_compared} {
        fail "$case: no port slack compared"
    }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
# Views minus flat slack, ns: the largest value is the worst optimism and the
# smallest the worst pessimism.
puts ""
puts [format "%-5s %-5s %-17s %-6s %-5s %10s %-16s %10s %-16s" \
    mode corner driver side check largest port smallest port]
dict for {key values} $worst {
    lassign $key mode corner driver side check
    lassign $values most_optimism optimism_port most_pessimism pessimism_port
    puts [format "%-5s %-5s %-17s %-6s %-5s %10.4f %-16s %10.4f %-16s" \
        $mode $corner $driver $side $check $most_optimism $optimism_port $most_pessimism $pessimism_port]
}
if {!$compared} {
    fail "no port slack compared"
}
puts ""
puts [format "%d port slacks compared, optimism limit %.3f ns, pessimism limit %.3f ns" \
    $compared $optimism_limit $pessimism_limit]
if {$failures} {
    puts "handoff_model_check: $failures failed"
    exit 1
}
puts "handoff_model_check: passed"
