# =============================================================================
# handoff_model_check.tcl : block timing views against the flow's port slack
# =============================================================================

set handoff_dir $::env(HANDOFF_DIR)
set reference   $::env(CHECK_REFERENCE)
set top_file    $::env(CHECK_TOP)
set tolerance   0.005
set failures    0

proc fail {message} {
    puts "FAIL   $message"
    incr ::failures
}

# -----------------------------------------------------------------------------
# Block views in a chip of their own
# -----------------------------------------------------------------------------
# The block's slow and fast views, and the cell libraries for the driver that
# the flow puts on every input.
define_corners slow fast
foreach corner {slow fast} {
    set variable [string toupper $corner]_LIB_FILES
    read_liberty -corner $corner [lindex $::env($variable) 0]
    read_liberty -corner $corner $handoff_dir/sas_beamformer_$corner.lib
}

# A top with the block's own ports, taken from the netlist's port list.
set channel [open $handoff_dir/sas_beamformer.v]
set declarations {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    }
    if {[string match "*endmodule*" $line]} {
        break
    }
}
close $channel

set names {}
set body {}
foreach declaration $declarations {
    lassign $declaration direction range name
    lappend names $name
    lappend body "  $direction $range $name;"
}
set connections {}
foreach name $names {
    lappend connections ".$name\($name\)"
}
set channel [open $top_file w]
puts $channel "module sas_beamformer_chip ([join $names {, }]);"
puts $channel [join $body \n]
puts $channel "  sas_beamformer block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $top_file
link_design sas_beamformer_chip

# -----------------------------------------------------------------------------
# Delivered constraints
# -----------------------------------------------------------------------------
# The exceptions on synchronizer pins find nothing in a model, and OpenSTA
# warns about them. The file's 5% derates act on the views' delay arcs as a
# chip's own would.
read_sdc $handoff_dir/sas_beamformer_func.sdc
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# -----------------------------------------------------------------------------
# Port slack
# -----------------------------------------------------------------------------
proc port_slack {port scene delay} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $side $port -path_delay $delay -scenes [get_scenes $scene] \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return none
    }
    return [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]
}

# The reset ports carry a set_max_delay bound, which no timing view holds.
set bound_ports {rst_core_n rst_sample_n}

set channel [open $reference]
gets $channel
set compared 0
set worst 0.0
puts [format "%-16s %-5s %10s %10s %10s" port check flow views difference]
while {[gets $channel line] >= 0} {
    lassign $line name setup hold
    if {$name in $bound_ports} {
        continue
    }
    set port [get_ports $name]
    foreach {label scene delay expected} [list setup slow max $setup hold fast min $hold] {
        set measured [port_slack $port $scene $delay]
        if {$expected eq "none" || $measured eq "none"} {
            if {$expected ne $measured} {
                fail [format "%-16s %-5s flow %s, views %s" $name $label $expected $measured]
            }
            continue
        }
        set difference [expr {$measured - $expected}]
        set worst [expr {max($worst, abs($difference))}]
        incr compared
        puts [format "%-16s %-5s %10.4f %10.4f %10.4f" $name $label $expected $measured $difference]
        if {abs($difference) > $tolerance} {
            fail [format "%-16s %-5s flow %s ns, views %s ns" $name $label $expected $measured]
        }
    }
}
close $channel

puts [format "%d port slacks compared, largest difference %.4f ns (tolerance %.3f)" \
    $compared $worst $tolerance]
if {$failures} {
    puts "handoff_model_check: $failures failed"
    exit 1
}
puts "handoff_model_check: passed"
