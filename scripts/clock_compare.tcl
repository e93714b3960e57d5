# =============================================================================
# clock_compare.tcl : core clock arrivals against another database
# =============================================================================

source [file dirname [info script]]/../flow/scripts/load.tcl

set ::clock_tree_built 1
load_stage $::env(CHECK_ODB)

set limit 0.005
if {[info exists ::env(CLOCK_LIMIT_ARRIVAL)]} {
    set limit $::env(CLOCK_LIMIT_ARRIVAL)
}

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------
set corners {slow fast}
foreach corner $corners {
    set spef $::env(CHECK_SPEF_DIR)/sas_beamformer_$corner.spef
    if {![file exists $spef]} {
        error "no parasitics at $spef"
    }
    read_spef -corner $corner $spef
}

# -----------------------------------------------------------------------------
# Sinks of the core clock
# -----------------------------------------------------------------------------
# Register clock pins without the clock gates, and the SRAM clock pins, as
# the clock report counts them.
proc on_core_clock {pin} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "clk_core"} {
            return 1
        }
    }
    return 0
}

set sinks {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    if {[[[$pin instance] cell] name] ne "sg13g2_slgcp_1" && [on_core_clock $pin]} {
        lappend sinks $pin
    }
}
foreach pin [get_pins -hierarchical */*_CLK] {
    if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]] && [get_property $pin lib_pin_name] in {A_CLK B_CLK}
            && [on_core_clock $pin] && [lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
    }
}
if {[llength $sinks] < 1000} {
    error "found only [llength $sinks] core clock sinks"
}

proc arrival_at {pin corner} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk_core \^} [$path tag] -> scene] || $scene ne $corner} {
            continue
        }
        if {$latest eq "" || [$path arrival] > $latest} {
            set latest [$path arrival]
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "no clk_core arrival at [get_full_name $pin] at $corner"
    }
    return [expr {$latest * 1e9}]
}

sta::worst_slack_cmd max

# -----------------------------------------------------------------------------
# Arrival table
# -----------------------------------------------------------------------------
# Each line holds the corner, the sink, its arrival in ns and its clock net.
set arrival [dict create]
set table [open $::env(CLOCK_TABLE) w]
foreach corner $corners {
    foreach pin $sinks {
        set name [get_full_name $pin]
        set time [arrival_at $pin $corner]
        dict set arrival $corner $name $time
        puts $table [format "%s %s %.6f %s" $corner $name $time [get_full_name [$pin net]]]
    }
}
close $table
puts "clock_compare: [llength $sinks] clk_core sinks of $::env(CHECK_ODB) written to $::env(CLOCK_TABLE)"
if {![info exists ::env(CLOCK_BASE_TABLE)]} {
    exit 0
}

# -----------------------------------------------------------------------------
# Leaves that gain a flop
# -----------------------------------------------------------------------------
set leaf_limit 0.015
if {[info exists ::env(CLOCK_LIMIT_LEAF)]} {
    set leaf_limit $::env(CLOCK_LIMIT_LEAF)
}
if {![info exists ::env(CLOCK_LEAVES)] || ![file exists $::env(CLOCK_LEAVES)]} {
    error "no list of the leaves that gain a flop"
}
set leaves {}
set channel [open $::env(CLOCK_LEAVES)]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 1} {
        error "unreadable line in $::env(CLOCK_LEAVES): $line"
    }
    lappend leaves $line
}
close $channel
if {![llength $leaves]} {
    error "$::env(CLOCK_LEAVES) lists no leaf, but the ECO adds flops"
}

# -----------------------------------------------------------------------------
# Against the base
# -----------------------------------------------------------------------------
# A base sink on a listed leaf, as the base database connects it, is held to
# the leaf limit, every other base sink to the common one.
set base [dict create]
set on_leaf [dict create]
set channel [open $::env(CLOCK_BASE_TABLE)]
foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 4} {
        error "unreadable line in $::env(CLOCK_BASE_TABLE): $line"
    }
    lassign $line corner name time net
    dict set base $corner $name $time
    dict set on_leaf $name [expr {$net in $leaves}]
}
close $channel

set failures 0
foreach corner $corners {
    if {![dict exists $base $corner]} {
        error "no $corner arrivals in $::env(CLOCK_BASE_TABLE)"
    }
    set added 0
    foreach name [dict keys [dict get $arrival $corner]] {
        if {![dict exists $base $corner $name]} {
            incr added
        }
    }
    foreach group {0 1} {
        set count   0
        set missing {}
        set over    {}
        set worst   {0.0 ""}
        set bound   [expr {$group ? $leaf_limit : $limit}]
        dict for {name time} [dict get $base $corner] {
            if {[dict get $on_leaf $name] != $group} {
                continue
            }
            incr count
            if {![dict exists $arrival $corner $name]} {
                lappend missing $name
                continue
            }
            set difference [expr {[dict get $arrival $corner $name] - $time}]
            if {abs($difference) > abs([lindex $worst 0])} {
                set worst [list $difference $name]
            }
            if {abs($difference) > $bound} {
                lappend over [list $difference $name]
            }
        }
        if {$group && !$count} {
            puts [format "note   %-30s no base clk_core sink on the %d listed leaves" "arrival/$corner/leaves" [llength $leaves]]
            continue
        }
        set ok [expr {![llength $missing] && ![llength $over]}]
        puts [format "%-6s %-30s %d base sinks, worst %+.4f ns at %s, %d over %.3f ns, %d missing%s" \
            [expr {$ok ? "pass" : "FAIL"}] "arrival/$corner[expr {$group ? {/leaves} : {}}]" $count \
            {*}$worst [llength $over] $bound [llength $missing] [expr {$group ? "" : ", $added new sinks"}]]
        foreach item [lrange [lsort -real -decreasing -index 0 [lmap item $over {list [expr {abs([lindex $item 0])}] {*}$item}]] 0 9] {
            puts [format "       %+.4f ns  %s" [lindex $item 1] [lindex $item 2]]
        }
        foreach name [lrange $missing 0 9] {
            puts "       missing  $name"
        }
        if {!$ok} {
            incr failures
        }
    }
}

if {$failures} {
    puts "clock_compare: $failures failed"
    exit 1
}
puts "clock_compare: all passed"
