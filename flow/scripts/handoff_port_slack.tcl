# =============================================================================
# handoff_port_slack.tcl : port slack of the flat block or its views
# =============================================================================

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set mode        $::env(HANDOFF_MODE)
lassign $::env(PORT_SLACK_VIEWS) view early_view
set libraries   [dict get [dict create \
    slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]

# -----------------------------------------------------------------------------
# Flat block
# -----------------------------------------------------------------------------
# The delivered netlist and the corner's SPEF, as the chip would time the
# block without its views.
if {$view eq ""} {
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $handoff_dir/sas_beamformer.v
    link_design sas_beamformer
    read_spef $handoff_dir/sas_beamformer_$corner.spef
}

# -----------------------------------------------------------------------------
# Block view in a chip of its own
# -----------------------------------------------------------------------------
# A top with the block's own ports, taken from the netlist's port list. The
# cell library is read for the drivers. With an early view, max analysis
# reads the late view and min analysis the early one, as a chip would read
# them.
if {$view ne ""} {
    read_liberty [lindex $libraries 0]
    if {$early_view eq ""} {
        read_liberty $view
    } else {
        read_liberty -max $view
        read_liberty -min $early_view
    }

    set channel [open $handoff_dir/sas_beamformer.v]
    set names {}
    set body {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend names $name
            lappend body "  $direction [string trim $range] $name;"
        }
        if {[string match "*endmodule*" $line]} {
            break
        }
    }
    close $channel

    set connections {}
    foreach name $names {
        lappend connections ".$name\($name\)"
    }
    # Sessions of other modes and corners may write the same file at once,
    # so it is written under a name of its own and then renamed.
    set top_file $::env(PORT_SLACK_TOP)
    set channel [open $top_file.[pid] w]
    puts $channel "module sas_beamformer_chip ([join $names {, }]);"
    puts $channel [join $body \n]
    puts $channel "  sas_beamformer block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    file rename -force $top_file.[pid] $top_file

    read_verilog $top_file
    link_design sas_beamformer_chip
}

# -----------------------------------------------------------------------------
# Delivered constraints
# -----------------------------------------------------------------------------
# The file's 5% derates act on the flat block's cells and wires, and on the
# views' delay arcs as a chip's own derates would. On the views, the
# exceptions on synchronizer pins find nothing and OpenSTA warns about them.
set sdc_file $handoff_dir/sas_beamformer_$mode.sdc
read_sdc $sdc_file

# A driving cell takes precedence over set_input_transition in OpenSTA, so
# the drivers are set only after the transition sweep.
set clock_pins {}
foreach clock [all_clocks] {
    lappend clock_pins [get_full_name [get_property $clock sources]]
}
set port_names {}
set data_inputs {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_pins} {
        continue
    }
    lappend port_names $name
    if {[get_property $port direction] eq "input"} {
        lappend data_inputs $port
    }
}
set port_names [lsort -dictionary $port_names]
set clock_ports [get_ports $clock_pins]

# -----------------------------------------------------------------------------
# Clocks reached by each port
# -----------------------------------------------------------------------------
# A Liberty arc has a table for each clock pin, so slack is kept apart by
# clock, as for the reset ports, which reach the registers of both.
proc port_paths {port clock delay {edge ""}} {
    set edge_prefix [expr {$edge eq "" ? "" : "${edge}_"}]
    if {[get_property $port direction] eq "input"} {
        return [find_timing_paths -${edge_prefix}from $port -to $clock -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
    }
    return [find_timing_paths -from $clock -${edge_prefix}to $port -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
}

# The delays (max, min) with a path are kept too, so that the sweep runs no
# path search that can find nothing.
set port_clocks [dict create]
set port_delays [dict create]
foreach name $port_names {
    set reached {}
    foreach clock [all_clocks] {
        set delays {}
        foreach delay {max min} {
            if {[llength [port_paths [get_ports $name] $clock $delay]]} {
                lappend delays $delay
            }
        }
        if {[llength $delays]} {
            lappend reached $clock
            dict set port_delays $name [get_full_name $clock] $delays
        }
    }
    dict set port_clocks $name $reached
}

# -----------------------------------------------------------------------------
# Slack of each port, clock and data edge
# -----------------------------------------------------------------------------
# The worst path from a rising or falling input to the registers of one
# clock, or from the registers of one clock to a rising or falling output,
# in ns. Where a port reaches one clock only, that is the slack of the port
# itself, which is read without a path search. A port path shares no clock
# path with its other end, so no clock pessimism credit can part the two. No
# path of the port and edge gives none.
proc edge_slack {port clock edge delay} {
    if {[llength [dict get $::port_clocks [get_full_name $port]]] == 1} {
        set slack [get_property $port slack_${delay}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            return none
        }
        return [format %.4f $slack]
    }
    if {$delay ni [dict get $::port_delays [get_full_name $port] [get_full_name $clock]]} {
        return none
    }
    set worst ""
    foreach end [port_paths $port $clock $delay $edge] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.4f $worst]
}

# Lines of one port, one for each clock that it reaches, each starting with
# the given prefix. A port that no path of any clock passes gets one line
# with no clock.
proc port_lines {name prefix} {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set lines {}
    foreach clock [dict get $::port_clocks $name] {
        set slacks {}
        foreach delay {max min} {
            foreach edge {rise fall} {
                lappend slacks [edge_slack $port $clock $edge $delay]
            }
        }
        set clock_pin [get_full_name [get_property $clock sources]]
        lappend lines [format "%-16s %-6s %-10s %s%10s %10s %10s %10s" \
            $name $direction $clock_pin $prefix {*}$slacks]
    }
    if {![llength $lines]} {
        lappend lines [format "%-16s %-6s %-10s %s%10s %10s %10s %10s" \
            $name $direction - $prefix none none none none]
    }
    return $lines
}

set header [format "%-16s %-6s %-10s %%s%10s %10s %10s %10s" \
    port side clock setup_rise setup_fall hold_rise hold_fall]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# The name of each report file tells what it holds: a name ending in
# _sweep.rpt the transition sweep, _weak.rpt the weak driver on every input
# and clock pin, _weak_data.rpt the weak driver on every data input with the
# delivered one on the clock pins, and any other the delivered driver on
# every input. A .new suffix is left out.
set reports [dict create]
foreach report_file $::env(PORT_SLACK_REPORTS) {
    set name [regsub {\.new$} $report_file ""]
    set kind delivered
    foreach {pattern pattern_kind} {*_sweep.rpt sweep *_weak.rpt weak *_weak_data.rpt weak_data} {
        if {[string match $pattern $name]} {
            set kind $pattern_kind
        }
    }
    dict set reports $kind $report_file
}

# -----------------------------------------------------------------------------
# Transition sweep
# -----------------------------------------------------------------------------
# Slack at each pair of a data input transition and a clock pin transition
# of the lists, each up to the SDC's limit, with the ports as ideal ramps and
# so without a driver delay. Outputs depend on the clock pin transition
# alone and have - for the data transition. handoff_liberty_shift.tcl builds
# the views' tables from it.
proc sdc_limit {pattern} {
    set limit ""
    set channel [open $::sdc_file]
    while {[gets $channel line] >= 0} {
        if {[regexp $pattern $line -> value] && ($limit eq "" || $value > $limit)} {
            set limit $value
        }
    }
    close $channel
    if {$limit eq ""} {
        error "no transition limit matching $pattern in $::sdc_file"
    }
    return $limit
}

proc sweep_points {points limit} {
    foreach point $points {
        if {$point >= $limit} {
            error "transition $point ns not below the limit of $limit ns"
        }
    }
    return [concat $points $limit]
}

if {[dict exists $reports sweep]} {
    set data_transitions [sweep_points $::env(PORT_SLACK_TRANSITIONS) \
        [sdc_limit {^set_max_transition\s+([0-9.]+)\s+\[current_design\]}]]
    set clock_transitions [sweep_points $::env(PORT_SLACK_CLOCK_TRANSITIONS) \
        [sdc_limit {^set_max_transition\s+-clock_path\s+([0-9.]+)\s}]]

    set report [open [dict get $reports sweep] w]
    puts $report [format $header [format "%10s %10s " data clock]]
    foreach clock_transition $clock_transitions {
        set_input_transition $clock_transition $clock_ports
        foreach data_transition $data_transitions {
            set_input_transition $data_transition $data_inputs
            foreach name $port_names {
                if {[get_property [get_ports $name] direction] eq "input"
                        && [llength [dict get $port_clocks $name]]} {
                    set prefix [format "%10.4f %10.4f " $data_transition $clock_transition]
                    puts $report [join [port_lines $name $prefix] \n]
                }
            }
        }
        foreach name $port_names {
            if {[get_property [get_ports $name] direction] eq "output"
                    && [llength [dict get $port_clocks $name]]} {
                puts $report [join [port_lines $name [format "%10s %10.4f " - $clock_transition]] \n]
            }
        }
    }
    close $report
}

# -----------------------------------------------------------------------------
# Drivers
# -----------------------------------------------------------------------------
# The delivered driver on every input, then the weak driver on every data
# input, and then on the clock pins as well, each with a report of every
# port.
foreach {kind driver pins} [list delivered $::env(PORT_SLACK_DRIVER) [concat $data_inputs $clock_ports] \
                                 weak_data $::env(PORT_SLACK_WEAK_DRIVER) $data_inputs \
                                 weak $::env(PORT_SLACK_WEAK_DRIVER) $clock_ports] {
    set_driving_cell -lib_cell $driver -pin X $pins
    if {![dict exists $reports $kind]} {
        continue
    }
    set report [open [dict get $reports $kind] w]
    puts $report [format $header ""]
    foreach name $port_names {
        puts $report [join [port_lines $name ""] \n]
    }
    close $report
}
