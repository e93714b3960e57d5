# =============================================================================
# handoff_sdc_check.tcl : delivered SDC read alone against the flow's slack
# =============================================================================

set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(HANDOFF_MODE)
set sdc         $::env(CHECK_SDC)
set reference   $::env(CHECK_REFERENCE)
set tolerance   0.005
set failures    0

proc fail {message} {
    puts "FAIL   $message"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "handoff_sdc_check: $::mode, $::failures failed"
        exit 1
    }
    puts "handoff_sdc_check: $::mode, passed"
    exit 0
}

# -----------------------------------------------------------------------------
# Plain SDC only
# -----------------------------------------------------------------------------
# Every command and every bracketed command must be an SDC command, no
# variable may be read, and no delay may hang on a -reference_pin, whose
# arrival the reader would have to compute. The driver is the chip's own.
set sdc_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty
    set_propagated_clock set_clock_latency set_clock_groups set_case_analysis
    set_timing_derate set_load set_input_transition set_input_delay
    set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_fanout
    set_max_capacitance set_units
}
set object_commands {get_ports get_pins get_clocks get_cells get_nets list current_design}

if {![file readable $sdc]} {
    fail "no file $sdc"
    finish
}
set channel [open $sdc]
set text [read $channel]
close $channel

set command ""
set line_number 0
foreach line [split $text \n] {
    incr line_number
    if {$command eq "" && ([string match "#*" [string trim $line]] || [string trim $line] eq "")} {
        continue
    }
    append command $line
    if {[string index $line end] eq "\\"} {
        set command [string range $command 0 end-1]
        continue
    }
    if {![info complete $command]} {
        append command \n
        continue
    }
    regsub -all {\{[^\{\}]*\}} $command {{}} bare
    set name [lindex [split [string trim $bare]] 0]
    if {$name eq "set_driving_cell"} {
        fail "line $line_number: set_driving_cell is left to the chip"
    } elseif {$name ni $sdc_commands} {
        fail "line $line_number: $name is not an SDC command"
    }
    foreach {-> inner} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
        if {$inner ni $object_commands} {
            fail "line $line_number: \[$inner\] is not an object query"
        }
    }
    if {[string first \$ $bare] >= 0} {
        fail "line $line_number: reads a variable"
    }
    if {[string first -reference_pin $bare] >= 0} {
        fail "line $line_number: delay on a -reference_pin"
    }
    set command ""
}
if {$command ne ""} {
    fail "incomplete command at the end of the file"
}

# -----------------------------------------------------------------------------
# Netlist, parasitics and the file alone
# -----------------------------------------------------------------------------
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_verilog $handoff_dir/sas_beamformer.v
link_design sas_beamformer
foreach corner {slow fast} {
    read_spef -corner $corner $handoff_dir/sas_beamformer_$corner.spef
}

# A warning while reading (an object that matches nothing) fails too.
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set read_log [sta::redirect_string_end]
puts -nonewline $read_log
if {$read_error} {
    fail "read_sdc: $message"
}
foreach line [split $read_log \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        fail "read_sdc: $line"
    }
}

# -----------------------------------------------------------------------------
# Port slack
# -----------------------------------------------------------------------------
# The flow drives every input with sg13g2_buf_4. The delivered file leaves the
# driver to the chip, so the flow's is put back for the comparison.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

proc port_slack {port scene delay} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $side $port -path_delay $delay -scenes [get_scenes $scene] \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return none
    }
    return [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]
}

set channel [open $reference]
gets $channel
set compared 0
set worst 0.0
while {[gets $channel line] >= 0} {
    lassign $line name setup hold
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        fail "$name: no such port"
        continue
    }
    foreach {label scene delay expected} [list setup slow max $setup hold fast min $hold] {
        set measured [port_slack $port $scene $delay]
        if {$expected eq "none" || $measured eq "none"} {
            if {$expected ne $measured} {
                fail [format "%-16s %-5s flow %s, delivered %s" $name $label $expected $measured]
            }
            continue
        }
        set difference [expr {abs($measured - $expected)}]
        set worst [expr {max($worst, $difference)}]
        incr compared
        if {$difference > $tolerance} {
            fail [format "%-16s %-5s flow %s ns, delivered %s ns" $name $label $expected $measured]
        }
    }
}
close $channel

puts [format "%d port slacks compared, largest difference %.4f ns (tolerance %.3f)" \
    $compared $worst $tolerance]
finish
