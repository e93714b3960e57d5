# =============================================================================
# eco_repair.tcl : repair on sign-off parasitics of the routed database
# =============================================================================

set ::clock_tree_built 1
set flow_dir    $::env(FLOW_DIR)
set reports_dir $flow_dir/reports
file mkdir $reports_dir

# -----------------------------------------------------------------------------
# Libraries, database and constraints
# -----------------------------------------------------------------------------
# All three sign-off corners are loaded, because typical hold is as close as
# fast hold on some paths (F2: +0.009 ns).
define_corners slow typ fast
foreach {corner libraries} [list slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) \
                                 fast $::env(FAST_LIB_FILES)] {
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}

read_db $flow_dir/$::env(ECO_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

foreach cell $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$cell]
}

# A net that the resizer makes has no parasitics in this session, so it
# sizes a new buffer against its load pins alone. In run R2 an sg13g2_buf_1
# that repair_design put on a net of 1.92 ns drove its three loads at 1.39 ns
# once routed, over the 1.1 ns limit, so the weakest buffer is kept out.
set_dont_use [get_lib_cells */sg13g2_buf_1]

# -----------------------------------------------------------------------------
# Sign-off parasitics
# -----------------------------------------------------------------------------
# The SPEF files are sign-off's own extraction of the input. No wire
# estimate is run afterwards, since it would replace them on every net.
set spef_dir $::env(ECO_SPEF_DIR)
foreach {corner spef_name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
    read_spef -corner $corner $spef_dir/$spef_name.spef
}

# Wire estimate for the buffering of repair_design, as in route.tcl
set layer_resistance  {Metal2 2.53519e-3 Metal3 1.54329e-3 Metal4 6.31424e-4 Metal5 6.84051e-4}
set layer_capacitance {Metal2 1.54e-4    Metal3 1.53e-4    Metal4 1.58e-4    Metal5 1.86e-4}
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    dict for {layer resistance} $layer_resistance {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {[dict get $layer_capacitance $layer] * $scale}]
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
    set_wire_rc -corner $corner -clock  -layer Metal4
}

# -----------------------------------------------------------------------------
# Timing summary
# -----------------------------------------------------------------------------
# Worst slack of every scene and check, in ns
proc write_summary {file_name} {
    set summary [open $file_name w]
    foreach corner {slow typ fast} {
        foreach {label delay} {setup max hold min} {
            set worst ""
            set failing 0
            foreach path_end [find_timing_paths -path_delay $delay -scenes [get_scenes $corner] \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                incr failing
            }
            foreach path_end [find_timing_paths -path_delay $delay -scenes [get_scenes $corner] \
                    -group_path_count 1] {
                if {$worst eq "" || [$path_end slack] < $worst} {
                    set worst [$path_end slack]
                }
            }
            puts $summary [format "%-24s %10.3f %8d" "$label WNS, $corner (ns)" \
                [expr {$worst * 1e9}] $failing]
        }
    }
    close $summary
    puts [exec cat $file_name]
}

write_summary $reports_dir/eco_before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/eco_before_electrical.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end -slack_max 0.05 > $reports_dir/eco_before_hold.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Every instance is recorded first, so that new and resized cells and their
# nets can be found afterwards.
set original_master {}
set original_status {}
foreach inst [$block getInsts] {
    dict set original_master [$inst getName] [[$inst getMaster] getName]
    dict set original_status [$inst getName] [$inst getPlacementStatus]
}

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

remove_fillers
global_route -start_incremental

# Antenna diodes count against the Liberty fanout limit of 8 but not at
# sign-off. Nets over it only through their diodes are held while
# repair_design runs, or it splits them with small buffers whose new wires
# this session cannot see (trial: 1.5 ns of slew on four stave memory
# data pins).
set held_nets {}
foreach net [$block getNets] {
    set loads  0
    set diodes 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr loads
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                incr diodes
            }
        }
    }
    if {$loads > 8 && $loads - $diodes <= 8 && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

repair_design -slew_margin 10 -cap_margin 10

foreach net $held_nets {
    $net setDoNotTouch 0
}

# Load pins still over their slew limit get a buffer at the pin. A hold
# delay cell on a stave memory address pin is left alone by repair_design.
set slew_cells 0
set slew_report [open $reports_dir/eco_slew.rpt w]
set slew_pins {}
report_check_types -max_slew -violators > $reports_dir/eco_slew_left.rpt
set report_file [open $reports_dir/eco_slew_left.rpt]
foreach line [split [read $report_file] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
        dict set slew_pins $pin_name 1
    }
}
close $report_file

foreach pin_name [dict keys $slew_pins] {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "input"} {
        puts $slew_report "$pin_name: driver, left"
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name eco_slew_$slew_cells -net_name eco_slew_net_$slew_cells
    puts $slew_report "$pin_name: sg13g2_buf_2"
    incr slew_cells
}
close $slew_report

# The last round repairs with wider margins, because the clock nets that it
# routes again move the arrivals by up to 0.07 ns (run rp3).
set setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -setup -setup_margin $setup_margin

# Hold endpoints with room for setup get a delay cell right in front of the
# pin, placed at the pin. repair_timing puts its cells at the driver, where
# the new net takes the old wire and has no parasitics in this session, so
# it would read the repair as larger than it is.
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_room   1.0
set hold_cells   0
set hold_report  [open $reports_dir/eco_hold.rpt w]

for {set round 1} {$round <= 4} {incr round} {
    # Path ends are released by the next search, so pins and slacks are
    # copied out before setup is asked for.
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {![$pin is_top_level_port]} {
            lappend misses [list $pin [expr {[$path_end slack] * 1e9}]]
        }
    }

    set endpoints {}
    foreach miss $misses {
        lassign $miss pin hold_slack
        set setup_slack 1e3
        foreach setup_end [find_timing_paths -path_delay max -to $pin] {
            set setup_slack [expr {min($setup_slack, [$setup_end slack] * 1e9)}]
        }
        if {$setup_slack < $setup_room} {
            puts $hold_report [format "round %d: %-70s hold %7.3f, setup %7.3f, left" \
                $round [get_full_name $pin] $hold_slack $setup_slack]
            continue
        }
        lappend endpoints [list $pin [expr {$hold_margin - $hold_slack}]]
    }
    puts $hold_report [format "round %d: %d endpoints under %.2f ns" $round [llength $endpoints] $hold_margin]
    if {![llength $endpoints]} {
        break
    }

    foreach entry $endpoints {
        lassign $entry pin deficit
        set cell [expr {$deficit > 0.15 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set micron [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
        puts $hold_report [format "  %-70s deficit %6.3f  %s" [get_full_name $pin] $deficit $cell]
        incr hold_cells
    }
}
close $hold_report

# Endpoints left above, with little setup room, go to the resizer.
repair_timing -hold -hold_margin $hold_margin

# -----------------------------------------------------------------------------
# Scan shift hold
# -----------------------------------------------------------------------------
# func.sdc hides the shift paths, which were repaired on the placement
# estimate only (cts_shift.tcl) and read 10 ps of hold at the fast corner once
# routed (run X1). shift.sdc is therefore read over func.sdc, which redefines
# both clocks and holds the test controls at 1, and each scan data pin under
# the margin gets a delay cell in front of it alone, placed at the pin.
# scan_enable selects that pin in this mode only, so no functional path
# changes. func.sdc is read again afterwards.
set shift_margin 0.12
set shift_cells  0
set shift_tag    [string map {5_ "" _eco.odb ""} $::env(ECO_OUTPUT)]
set shift_report [open $reports_dir/eco_shift.rpt w]

read_sdc [file dirname [info script]]/../constraints/shift.sdc
# func.sdc's false path from the scan inputs would still hide the first
# flop of each chain (run R3: +0.037 ns at the fast corner on scan_in ports,
# read by sign-off in shift mode alone), so it is taken off here; reading
# func.sdc again below restores it.
unset_path_exceptions -from [get_ports {scan_in[*]}]
for {set round 1} {$round <= 4} {incr round} {
    set scan_pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $shift_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "SCD"} {
            lappend scan_pins [list $pin [expr {$shift_margin - [$path_end slack] * 1e9}]]
        }
    }
    puts $shift_report [format "round %d: %d scan data pins under %.2f ns" $round [llength $scan_pins] $shift_margin]
    if {![llength $scan_pins]} {
        break
    }
    foreach entry $scan_pins {
        lassign $entry pin deficit
        set cell [expr {$deficit > 0.25 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set micron [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name eco${shift_tag}_shift_$shift_cells -net_name eco${shift_tag}_shift_net_$shift_cells
        puts $shift_report [format "  %-70s deficit %6.3f  %s" [get_full_name $pin] $deficit $cell]
        incr shift_cells
    }
}
close $shift_report
read_sdc $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move.
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original_master $name] \
            || [dict get $original_master $name] ne [[$inst getMaster] getName]} {
        lappend changed_insts $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    # A FIRM cell (the RTL's hold delay cells) stays FIRM even where the
    # resizer has set it PLACED.
    if {[dict exists $original_status $name] && ([$inst getPlacementStatus] eq "LOCKED"
            || [dict get $original_status $name] eq "FIRM")} {
        $inst setPlacementStatus [dict get $original_status $name]
    }
}
check_placement -verbose

set changes [open $reports_dir/eco_changes.rpt w]
foreach inst $changed_insts {
    set name [$inst getName]
    set before [expr {[dict exists $original_master $name] ? [dict get $original_master $name] : "new"}]
    puts $changes [format "%-44s %-24s %s" $name $before [[$inst getMaster] getName]]
}
close $changes
puts "changed instances: [llength $changed_insts], hold delay cells: $hold_cells, scan hold cells: $shift_cells, slew buffers: $slew_cells"

# Slack after repair, with the new nets unextracted
write_summary $reports_dir/eco_after.rpt

# -----------------------------------------------------------------------------
# Route the changed nets
# -----------------------------------------------------------------------------
# Old wires of every net on a new or resized cell are taken out, since they
# end at pins that have moved or now belong to another net.
set touched_nets {}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] $net
        }
    }
}

# The detailed router left 146 clock nets with the clock_double rule open
# when it started from their old wires, so those are routed afresh from
# their guides as well.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set touched_nets [$net getName] $net
    }
}

dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets rerouted: [dict size $touched_nets]"

global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt

# The router's result depends on the thread count, which is fixed.
set_thread_count 4
set route_arguments [list -output_drc $reports_dir/eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$route_arguments
}
check_antennas -report_file $reports_dir/eco_antennas.rpt

# The diodes' placement sets PLACED on FIRM cells beside them (two hold delay
# cells of run R8), without moving them, so FIRM is set again.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_status $name] && [dict get $original_status $name] eq "FIRM"
            && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
        puts "eco_repair: $name set FIRM again"
    }
}

# -----------------------------------------------------------------------------
# Fill cells
# -----------------------------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $flow_dir/$::env(ECO_OUTPUT)
