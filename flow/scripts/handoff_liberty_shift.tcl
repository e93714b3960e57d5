# =============================================================================
# handoff_liberty_shift.tcl : block timing model moved onto flat port slack
# =============================================================================

lassign $argv model_file flat_file view_file flat_transition_file view_transition_file \
    sdc_file view_side output_file
if {$view_side ni {late early}} {
    error "view side must be late or early, not $view_side"
}

# -----------------------------------------------------------------------------
# Port slack, flat and through the written model
# -----------------------------------------------------------------------------
# A report of handoff_port_slack.tcl gives one slack for each port, clock,
# check and edge, and its transition report one for each input transition
# as well, kept as a list of transition and slack pairs.
proc read_slacks {file} {
    set channel [open $file]
    gets $channel
    set slacks [dict create]
    while {[gets $channel line] >= 0} {
        lassign $line port side clock setup_rise setup_fall hold_rise hold_fall
        foreach check {setup hold} {
            foreach edge {rise fall} {
                dict set slacks $port $clock $check $edge [set ${check}_$edge]
            }
        }
    }
    close $channel
    return $slacks
}

proc read_transition_slacks {file} {
    set slacks [dict create]
    if {$file eq ""} {
        return $slacks
    }
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign $line port side clock transition setup_rise setup_fall hold_rise hold_fall
        foreach check {setup hold} {
            foreach edge {rise fall} {
                dict lappend slacks [list $port $clock $check $edge] $transition [set ${check}_$edge]
            }
        }
        dict set ::transitions $transition 1
    }
    close $channel
    return $slacks
}

set flat [read_slacks $flat_file]
set view [read_slacks $view_file]
set transitions [dict create]
set flat_sweep [read_transition_slacks $flat_transition_file]
set view_sweep [read_transition_slacks $view_transition_file]
set transitions [lsort -real [dict keys $transitions]]

# Slack that the model reads above flat timing, in ns, for the paths between
# a port and the registers of the clock on one clock pin. A port edge that
# only one side times is left as written, and the view check reports it.
proc optimism {port clock check edge} {
    set slacks {}
    foreach timing [list $::flat $::view] {
        if {[dict exists $timing $port $clock $check $edge]} {
            lappend slacks [dict get $timing $port $clock $check $edge]
        } else {
            lappend slacks none
        }
    }
    lassign $slacks flat_slack view_slack
    if {$flat_slack eq "none" || $view_slack eq "none"} {
        if {$flat_slack ne $view_slack} {
            puts "handoff_liberty_shift: $port $clock $check $edge, flat $flat_slack, model $view_slack, not moved"
        }
        return 0.0
    }
    return [expr {$view_slack - $flat_slack}]
}

# The same at each input transition of the sweep, as a list in the order of
# the transitions. An empty list leaves the arc as written.
proc sweep_optimism {port clock check edge} {
    set key [list $port $clock $check $edge]
    if {![dict exists $::flat_sweep $key] || ![dict exists $::view_sweep $key]} {
        if {[dict exists $::flat_sweep $key] || [dict exists $::view_sweep $key]} {
            puts "handoff_liberty_shift: $port $clock $check $edge, swept on one side only, not moved"
        }
        return {}
    }
    set flat_slacks [dict get $::flat_sweep $key]
    set view_slacks [dict get $::view_sweep $key]
    if {[lsort -unique [concat [dict values $flat_slacks] [dict values $view_slacks]]] eq "none"} {
        return {}
    }
    set differences {}
    foreach transition $::transitions {
        set flat_slack [dict get $flat_slacks $transition]
        set view_slack [dict get $view_slacks $transition]
        if {$flat_slack eq "none" || $view_slack eq "none"} {
            puts "handoff_liberty_shift: $port $clock $check $edge at $transition ns,\
                flat $flat_slack, model $view_slack, not moved"
            return {}
        }
        lappend differences [expr {$view_slack - $flat_slack}]
    }
    return $differences
}

# -----------------------------------------------------------------------------
# Derates of the delivered SDC
# -----------------------------------------------------------------------------
# The chip's derates multiply a delay arc of the model, so a clock-to-output
# table moves by the slack difference over the derate. Check arcs are not
# derated and move by the difference itself.
set derates [dict create]
set channel [open $sdc_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^set_timing_derate\s} $line] && ![regexp {\-(net_delay|cell_check)} $line]
            && [regexp {\-(early|late)\s+([0-9.]+)} $line -> derate_side factor]} {
        dict set derates $derate_side $factor
    }
}
close $channel
foreach derate_side {early late} {
    if {![dict exists $derates $derate_side]} {
        error "no $derate_side cell derate in $sdc_file"
    }
}
set early [dict get $derates early]
set late  [dict get $derates late]

# -----------------------------------------------------------------------------
# Table editing
# -----------------------------------------------------------------------------
# Adds a constant to every entry of the named tables of a timing group, the
# index vectors and the transition tables left as they are.
proc shift_tables {lines shifts} {
    set result {}
    set table ""
    set in_values 0
    foreach line $lines {
        if {$table eq "" && [regexp {^\s*(\w+)\s*\(.*\{\s*$} $line -> name] && [dict exists $shifts $name]} {
            set table $name
        } elseif {$table ne "" && [regexp {^\s*\}\s*$} $line]} {
            set table ""
        } elseif {$table ne "" && ($in_values || [regexp {^\s*values\s*\(} $line])} {
            set delta [dict get $shifts $table]
            set pieces [split $line \"]
            for {set i 1} {$i < [llength $pieces]} {incr i 2} {
                set numbers {}
                foreach number [split [lindex $pieces $i] ,] {
                    lappend numbers [format %.5f [expr {[string trim $number] + $delta}]]
                }
                lset pieces $i [join $numbers ,]
            }
            set line [join $pieces \"]
            set in_values [expr {[string first ")" $line] < 0}]
        }
        lappend result $line
    }
    return $result
}

# Turns the named scalar tables of a check group into tables over the
# constrained pin's transition, the written value plus each difference.
proc sweep_tables {lines sweeps} {
    set result {}
    set table ""
    foreach line $lines {
        if {$table eq "" && [regexp {^(\s*)(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*$} $line -> indent name template]
                && [dict exists $sweeps $name]} {
            if {$template ne "scalar"} {
                error "$name table over $template, a scalar was expected"
            }
            set table $name
            continue
        }
        if {$table ne "" && [regexp {^\s*values\s*\(\s*"([^"]+)"\s*\)} $line -> value]} {
            set numbers {}
            foreach difference [dict get $sweeps $table] {
                lappend numbers [format %.5f [expr {[string trim $value] + $difference}]]
            }
            lappend result "$indent$table\(input_transition\) \{"
            lappend result "$indent  index_1(\"[join $::transition_index {, }]\");"
            lappend result "$indent  values(\"[join $numbers {, }]\");"
            continue
        }
        if {$table ne "" && [regexp {^\s*\}\s*$} $line]} {
            set table ""
        }
        lappend result $line
    }
    return $result
}

set transition_index {}
foreach transition $transitions {
    lappend transition_index [format %.5f $transition]
}

# The timing groups of one pin, each moved by the port's own differences.
# The check arcs are the same in the late and the early view, and follow the
# input transition where the sweep timed them. The late view keeps the
# latest clock-to-output path moved onto flat setup slack, and the early
# view the same table moved onto flat hold slack, because one Liberty arc
# holds one delay.
proc shift_group {port lines} {
    set text [join $lines \n]
    regexp {timing_type\s*:\s*(\w+)} $text -> type
    set clock ""
    regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $text -> clock
    switch -glob $type {
        setup_* - recovery_* - hold_* - removal_* {
            set check [expr {[string match setup_* $type] || [string match recovery_* $type] ? "setup" : "hold"}]
            set shifts [dict create]
            set sweeps [dict create]
            foreach edge {rise fall} {
                set differences [sweep_optimism $port $clock $check $edge]
                if {[llength $differences]} {
                    dict set sweeps ${edge}_constraint $differences
                } else {
                    dict set shifts ${edge}_constraint [optimism $port $clock $check $edge]
                }
            }
            return [sweep_tables [shift_tables $lines $shifts] $sweeps]
        }
        rising_edge - falling_edge {
            set shifts [dict create]
            foreach edge {rise fall} {
                if {$::view_side eq "late"} {
                    dict set shifts cell_$edge [expr {[optimism $port $clock setup $edge] / $::late}]
                } else {
                    dict set shifts cell_$edge [expr {-[optimism $port $clock hold $edge] / $::early}]
                }
            }
            return [shift_tables $lines $shifts]
        }
        default {
            return $lines
        }
    }
}

# -----------------------------------------------------------------------------
# Model, group by group
# -----------------------------------------------------------------------------
set channel [open $model_file]
set model_lines [split [read -nonewline $channel] \n]
close $channel

set output {}
set port ""
set group {}
set depth 0
foreach line $model_lines {
    if {$port eq "" && [regexp {^library\s*\((\w+)\)(.*)$} $line -> name rest]} {
        if {$view_side eq "early" && ![string match *_early $name]} {
            set name ${name}_early
        }
        set line "library ($name)$rest"
    }
    if {$port eq "" && [regexp {^\s*comment\s*:} $line]} {
        set line "  comment : \"$view_side view, port arcs moved onto flat timing with the SDC derates\";"
    }
    if {$port eq "" && [llength $transitions] && [regexp {^\s*cell\s*\(} $line]} {
        lappend output "  lu_table_template(input_transition) \{"
        lappend output "    variable_1 : constrained_pin_transition;"
        lappend output "    index_1(\"[join $transition_index {, }]\");"
        lappend output "  \}"
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set port $name
    }
    if {!$depth && [regexp {^\s*timing\s*\(\s*\)} $line]} {
        set group {}
    }
    if {$depth || [regexp {^\s*timing\s*\(\s*\)} $line]} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {!$depth} {
            lappend output {*}[shift_group $port $group]
        }
        continue
    }
    lappend output $line
}

set channel [open $output_file w]
puts $channel [join $output \n]
close $channel
