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
# check and edge, and its sweep report one for each pair of data and clock
# pin transition as well, kept by the pair.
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
        lassign $line port side clock data_transition clock_transition setup_rise setup_fall hold_rise hold_fall
        foreach check {setup hold} {
            foreach edge {rise fall} {
                dict set slacks [list $port $clock $check $edge] [list $data_transition $clock_transition] \
                    [set ${check}_$edge]
            }
        }
        if {$data_transition ne "-"} {
            dict set ::data_transitions $data_transition 1
        }
        dict set ::clock_transitions $clock_transition 1
    }
    close $channel
    return $slacks
}

set flat [read_slacks $flat_file]
set view [read_slacks $view_file]
set data_transitions [dict create]
set clock_transitions [dict create]
set flat_sweep [read_transition_slacks $flat_transition_file]
set view_sweep [read_transition_slacks $view_transition_file]
set data_transitions [lsort -real [dict keys $data_transitions]]
set clock_transitions [lsort -real [dict keys $clock_transitions]]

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

# The same at each point of the sweep, as rows over the clock pin
# transition, one row for each data transition of an input and a single row
# for an output. An empty list leaves the arc as written.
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
    set data_points [expr {[dict exists $flat_slacks [list - [lindex $::clock_transitions 0]]] \
        ? "-" : $::data_transitions}]
    set rows {}
    foreach data_transition $data_points {
        set row {}
        foreach clock_transition $::clock_transitions {
            set point [list $data_transition $clock_transition]
            set flat_slack [dict get $flat_slacks $point]
            set view_slack [dict get $view_slacks $point]
            if {$flat_slack eq "none" || $view_slack eq "none"} {
                puts "handoff_liberty_shift: $port $clock $check $edge at $point ns,\
                    flat $flat_slack, model $view_slack, not moved"
                return {}
            }
            lappend row [expr {$view_slack - $flat_slack}]
        }
        lappend rows $row
    }
    return $rows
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

# Writes a table group over the sweep: index lines, then one quoted row
# for each entry of the first index.
proc table_lines {indent name template indexes rows} {
    set lines [list "$indent$name\($template\) \{"]
    set number 1
    foreach index $indexes {
        lappend lines "$indent  index_$number\(\"[join $index {, }]\"\);"
        incr number
    }
    set quoted {}
    foreach row $rows {
        lappend quoted "\"[join $row {, }]\""
    }
    lappend lines "$indent  values\([join $quoted ", \\\n$indent         "]\);"
    return $lines
}

# Turns the named tables of a timing group into tables over the sweep. A
# scalar check table becomes a table over the data and the clock pin
# transition, the written value plus each difference. A clock-to-output
# table over the load becomes one over the clock pin transition and the
# load, each row the written one plus the difference at that transition.
proc sweep_tables {lines sweeps} {
    set result {}
    set table ""
    set loads {}
    foreach line $lines {
        if {$table eq "" && [regexp {^(\s*)(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*$} $line -> indent name template]
                && [dict exists $sweeps $name]} {
            set table $name
            continue
        }
        if {$table eq ""} {
            lappend result $line
            continue
        }
        if {[regexp {^\s*index_1\s*\(\s*"([^"]+)"\s*\)} $line -> index]} {
            set loads [lmap load [split $index ,] {string trim $load}]
        } elseif {[regexp {^\s*values\s*\(\s*"([^"]+)"\s*\)} $line -> values]} {
            set written [lmap value [split $values ,] {string trim $value}]
            set rows {}
            if {$template eq "scalar"} {
                foreach differences [dict get $sweeps $table] {
                    lappend rows [lmap difference $differences {format %.5f [expr {$written + $difference}]}]
                }
                lappend result {*}[table_lines $indent $table check_transition \
                    [list $::data_index $::clock_index] $rows]
            } elseif {[llength $loads] == [llength $written]} {
                foreach difference [lindex [dict get $sweeps $table] 0] {
                    lappend rows [lmap value $written {format %.5f [expr {$value + $difference}]}]
                }
                lappend result {*}[table_lines $indent $table clock_output \
                    [list $::clock_index $loads] $rows]
            } else {
                error "$table table over $template is neither a scalar nor over the load"
            }
        } elseif {[regexp {^\s*\}\s*$} $line]} {
            lappend result $line
            set table ""
            set loads {}
        }
    }
    return $result
}

set data_index  [lmap transition $data_transitions {format %.5f $transition}]
set clock_index [lmap transition $clock_transitions {format %.5f $transition}]

# The timing groups of one pin, each moved by the port's own differences.
# The check arcs are the same in the late and the early view. The late view
# keeps the latest clock-to-output path moved onto flat setup slack, and the
# early view the same table moved onto flat hold slack, because one Liberty
# arc holds one delay. Where the sweep timed an arc, its tables follow the
# transitions.
proc shift_group {port lines} {
    set text [join $lines \n]
    regexp {timing_type\s*:\s*(\w+)} $text -> type
    set clock ""
    regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $text -> clock
    set shifts [dict create]
    set sweeps [dict create]
    switch -glob $type {
        setup_* - recovery_* - hold_* - removal_* {
            set check [expr {[string match setup_* $type] || [string match recovery_* $type] ? "setup" : "hold"}]
            foreach edge {rise fall} {
                set rows [sweep_optimism $port $clock $check $edge]
                if {[llength $rows]} {
                    dict set sweeps ${edge}_constraint $rows
                } else {
                    dict set shifts ${edge}_constraint [optimism $port $clock $check $edge]
                }
            }
        }
        rising_edge - falling_edge {
            set check [expr {$::view_side eq "late" ? "setup" : "hold"}]
            set scale [expr {$::view_side eq "late" ? 1.0 / $::late : -1.0 / $::early}]
            foreach edge {rise fall} {
                set rows [sweep_optimism $port $clock $check $edge]
                if {[llength $rows]} {
                    dict set sweeps cell_$edge [list [lmap difference [lindex $rows 0] {
                        expr {$difference * $scale}}]]
                } else {
                    dict set shifts cell_$edge [expr {[optimism $port $clock $check $edge] * $scale}]
                }
            }
        }
        default {
            return $lines
        }
    }
    return [sweep_tables [shift_tables $lines $shifts] $sweeps]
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
    if {$port eq "" && [regexp {^\s*lu_table_template\s*\(\s*template_1\s*\)} $line]} {
        set template_loads 1
    }
    if {[info exists template_loads] && [regexp {^\s*index_1\s*\(\s*"([^"]+)"} $line -> loads]} {
        set load_index [lmap load [split $loads ,] {string trim $load}]
        unset template_loads
    }
    if {$port eq "" && [llength $clock_transitions] && [regexp {^\s*cell\s*\(} $line]} {
        lappend output "  lu_table_template(check_transition) \{"
        lappend output "    variable_1 : constrained_pin_transition;"
        lappend output "    variable_2 : related_pin_transition;"
        lappend output "    index_1(\"[join $data_index {, }]\");"
        lappend output "    index_2(\"[join $clock_index {, }]\");"
        lappend output "  \}"
        lappend output "  lu_table_template(clock_output) \{"
        lappend output "    variable_1 : input_net_transition;"
        lappend output "    variable_2 : total_output_net_capacitance;"
        lappend output "    index_1(\"[join $clock_index {, }]\");"
        lappend output "    index_2(\"[join $load_index {, }]\");"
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
