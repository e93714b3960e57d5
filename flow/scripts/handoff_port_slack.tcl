# =============================================================================
# handoff_port_slack.tcl : port slack of the flat block or its views
# =============================================================================

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set view        $::env(PORT_SLACK_VIEW)
set early_view  $::env(PORT_SLACK_EARLY_VIEW)
set report_file $::env(PORT_SLACK_REPORT)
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
# cell library is read for the driver that the flow puts on every input. With
# an early view, max analysis reads the late view and min analysis the early
# one, as a chip would read them.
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
    set top_file $::env(PORT_SLACK_TOP)
    set channel [open $top_file w]
    puts $channel "module sas_beamformer_chip ([join $names {, }]);"
    puts $channel [join $body \n]
    puts $channel "  sas_beamformer block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $top_file
    link_design sas_beamformer_chip
}

# -----------------------------------------------------------------------------
# Delivered constraints
# -----------------------------------------------------------------------------
# The file's 5% derates act on the flat block's cells and wires, and on the
# views' delay arcs as a chip's own derates would. On the views, the
# exceptions on synchronizer pins find nothing and OpenSTA warns about them.
read_sdc $handoff_dir/sas_beamformer_func.sdc
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# -----------------------------------------------------------------------------
# Slack of each port, clock and data edge
# -----------------------------------------------------------------------------
# The worst path from a rising or falling input to the registers of one
# clock, or from the registers of one clock to a rising or falling output,
# in ns. A Liberty arc has a table for each edge and each clock pin, so they
# are kept apart. A port that no path of any clock passes gets one line with
# no clock.
proc edge_slack {port clock edge delay} {
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach end $ends {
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

set port_names {}
foreach port [concat [all_inputs] [all_outputs]] {
    lappend port_names [get_full_name $port]
}
set clock_pins {}
foreach clock [all_clocks] {
    lappend clock_pins [get_full_name [get_property $clock sources]]
}

set report [open $report_file w]
puts $report [format "%-16s %-6s %-10s %10s %10s %10s %10s" \
    port side clock setup_rise setup_fall hold_rise hold_fall]
foreach name [lsort -dictionary $port_names] {
    if {$name in $clock_pins} {
        continue
    }
    set port [get_ports $name]
    set direction [get_property $port direction]
    set timed 0
    foreach clock [all_clocks] {
        set slacks {}
        foreach delay {max min} {
            foreach edge {rise fall} {
                lappend slacks [edge_slack $port $clock $edge $delay]
            }
        }
        if {[lsort -unique $slacks] eq "none"} {
            continue
        }
        set clock_pin [get_full_name [get_property $clock sources]]
        puts $report [format "%-16s %-6s %-10s %10s %10s %10s %10s" $name $direction $clock_pin {*}$slacks]
        set timed 1
    }
    if {!$timed} {
        puts $report [format "%-16s %-6s %-10s %10s %10s %10s %10s" $name $direction - none none none none]
    }
}
close $report
