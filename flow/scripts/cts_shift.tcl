# =============================================================================
# cts_shift.tcl : hold repair of the scan shift paths
# =============================================================================

# The shift constraints replace the functional ones for this session, since
# func.sdc holds scan_enable at 0 and hides every shift path.
set ::clock_tree_built 1
set ::env(SDC_FILE) [file normalize [file dirname [info script]]/../constraints/shift.sdc]

source [file dirname [info script]]/load.tcl
load_stage $flow_dir/4_2_cts_func.odb

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Wire estimate at sign-off's RC corners
# -----------------------------------------------------------------------------
# The same values as in cts.tcl, so that the shift paths are repaired on the
# estimate that the tree was balanced on and the functional paths repaired on,
# rather than on the platform's values.
set layer_resistance  {Metal2 2.53519e-3 Metal3 1.54329e-3 Metal4 6.31424e-4 Metal5 6.84051e-4}
set layer_capacitance {Metal2 1.54e-4    Metal3 1.53e-4    Metal4 1.58e-4    Metal5 1.86e-4}
set clock_resistance  [expr {[dict get $layer_resistance Metal4] * 0.5}]
set clock_capacitance [expr {[dict get $layer_capacitance Metal4] * 0.9}]
foreach {corner scale} {slow 1.12 fast 0.88} {
    dict for {layer resistance} $layer_resistance {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {[dict get $layer_capacitance $layer] * $scale}]
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
    set_wire_rc -corner $corner -clock -resistance $clock_resistance \
        -capacitance [expr {$clock_capacitance * $scale}]
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Delay cells on scan data pins
# -----------------------------------------------------------------------------
# repair_timing puts its delay cells at the driver, where they also lengthen
# the functional paths that this session cannot see (one lane path lost
# 1.4 ns that way). Delay cells go in front of the scan data pin alone.
set hold_margin 0.08
set inserted    0
set report      [open $reports_dir/cts_shift_hold.rpt w]

for {set round 1} {$round <= 4} {incr round} {
    set scan_pins {}
    set other_pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "SCD"} {
            lappend scan_pins [list $pin [expr {$hold_margin - [$path_end slack] * 1e9}]]
        } else {
            lappend other_pins [list [get_full_name $pin] [expr {[$path_end slack] * 1e9}]]
        }
    }
    puts $report [format "round %d: %d scan data pins, %d other endpoints under %.2f ns" \
        $round [llength $scan_pins] [llength $other_pins] $hold_margin]
    if {![llength $scan_pins]} {
        break
    }

    foreach entry $scan_pins {
        lassign $entry pin deficit
        set cell [expr {$deficit > 0.25 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        insert_buffer -buffer_cell $cell -net [get_full_name [$pin net]] -load_pins [list $pin] \
            -buffer_name scan_hold_$inserted -net_name scan_hold_net_$inserted
        incr inserted
    }
    estimate_parasitics -placement
}

# Endpoints that are no scan data pin: functional D pins, which scan_enable
# does not select in this mode, and ports.
foreach entry $other_pins {
    puts $report [format "  %-70s %8.3f" {*}$entry]
}
close $report
puts "scan hold delay cells: $inserted"

detailed_placement
check_placement -verbose

write_db $flow_dir/4_cts.odb
