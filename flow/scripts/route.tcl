# =============================================================================
# route.tcl : global route and antenna repair
# =============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
load_stage $flow_dir/4_cts.odb

foreach cell $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$cell]
}

# -----------------------------------------------------------------------------
# Wire estimate at sign-off's RC corners
# -----------------------------------------------------------------------------
# As in cts.tcl: nominal capacitance per layer (pF/um) fitted to the extracted
# nets of trial run d, scaled by 1.12 at the slow and 0.88 at the fast corner
# as sign-off scales its extraction, and the platform's resistance. Repair on
# the platform's values left the read network 0.58 ns short of setup and
# 4.1 ns of slew at sign-off, because its Metal5 capacitance is less than
# half the extracted one.
set layer_resistance  {Metal2 2.53519e-3 Metal3 1.54329e-3 Metal4 6.31424e-4 Metal5 6.84051e-4}
set layer_capacitance {Metal2 1.54e-4    Metal3 1.53e-4    Metal4 1.58e-4    Metal5 1.86e-4}
foreach {corner scale} {slow 1.12 fast 0.88} {
    dict for {layer resistance} $layer_resistance {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {[dict get $layer_capacitance $layer] * $scale}]
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
    set_wire_rc -corner $corner -clock  -layer Metal4
}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# Signals stay on Metal5 and below. The clock range applies to non-leaf
# clock nets only, which puts the upper tree on Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Metal2 carries the pin access of every row and is kept the least loaded.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# -----------------------------------------------------------------------------
# Antenna diodes at the SRAM clock pins and outputs
# -----------------------------------------------------------------------------
# As at the SRAM inputs (place.tcl), the clock pins that the tree now drives
# get a diode in the first row clear of the halo in front of the pin, and
# every cell input that an SRAM output drives gets one beside its cell. The
# legalizer then finds each a free site.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set halo         [expr {round(40.0 * $dbu)}]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]

set row_bottoms {}
foreach row [$block getRows] {
    lappend row_bottoms [lindex [$row getOrigin] 1]
}
set row_bottoms [lsort -integer -unique $row_bottoms]

set output_diodes 0
proc add_diode {net x y} {
    set diode [odb::dbInst_create $::block $::diode_master sram_output_diode_$::output_diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr ::output_diodes
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [sram_clock_iterms $inst] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set y [lindex $row_bottoms 0]
        if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
            foreach bottom $row_bottoms {
                if {$bottom + $row_height <= [$box yMin] - $halo} {
                    set y $bottom
                }
            }
        } else {
            foreach bottom [lreverse $row_bottoms] {
                if {$bottom >= [$box yMax] + $halo} {
                    set y $bottom
                }
            }
        }
        add_diode [$iterm getNet] $pin_x $y
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set load_inst [$load getInst]
            if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]
                    || [[$load_inst getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            lassign [$load_inst getLocation] x y
            add_diode [$iterm getNet] $x $y
        }
    }
}
puts "antenna diodes placed at SRAM clock pins and outputs: $output_diodes"
detailed_placement
global_connect

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >  $reports_dir/route_global.rpt
report_tns         -max -digits 3 >> $reports_dir/route_global.rpt
report_worst_slack -min -digits 3 >> $reports_dir/route_global.rpt

# -----------------------------------------------------------------------------
# Repair on the global routes
# -----------------------------------------------------------------------------
# The routed clock wires move the gated subtrees apart (hold missed by up to
# 0.49 ns at the fast corner), and the nets from the read network hub to the
# stave channels run a millimetre on weak drivers (1.2 ns short and 3.5 ns of
# slew once extracted).
global_route -start_incremental

# The hold delay cells of the RTL stand FIRM at their SRAM pins (place.tcl).
# The resizer sets some of them PLACED while it repairs (33 of 875 in run R3),
# so each is set FIRM again once the repaired design is legal, before the
# antenna round legalizes again.
set firm_insts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        lappend firm_insts $inst
    }
}
proc keep_firm {} {
    set count 0
    foreach inst $::firm_insts {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    puts "route: $count of [llength $::firm_insts] FIRM cells set FIRM again"
}

# The Liberty fanout limit of 8 reaches repair_design only when it is set on
# the design.
set_max_fanout 8 [current_design]
set diode_nets [hold_diode_nets]
repair_design -slew_margin 20 -cap_margin 20
release_nets $diode_nets
repair_timing -setup -setup_margin 0.1
repair_timing -hold  -hold_margin 0.08
detailed_placement
keep_firm
global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $reports_dir/route_global.rpt
report_tns         -max -digits 3 >> $reports_dir/route_global.rpt
report_worst_slack -min -digits 3 >> $reports_dir/route_global.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# Repaired on the global routes with a margin, because every later round
# costs another pass of the detailed router.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
keep_firm
check_placement -verbose
check_antennas -report_file $reports_dir/route_global_antennas.rpt

write_db $flow_dir/5_1_grt.odb
