# =============================================================================
# pins.tcl : block pins by interface and edge
# =============================================================================

source [file dirname [info script]]/load.tcl
load_stage $flow_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

lassign [list [expr {[[$block getDieArea] xMax] / double($dbu)}] \
              [expr {[[$block getDieArea] yMax] / double($dbu)}]] die_width die_height

# Ports of one interface in bus order, for example every sample_* port.
proc ports_like {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# A row of pins on one edge, from a start position along the edge at a fixed
# pitch: up the west and east edges on Metal3, left to right along the north
# and south edges on Metal2.
proc place_row {names edge start pitch} {
    set position $start
    foreach name $names {
        switch $edge {
            west  { set layer Metal3; set location [list 0 $position] }
            east  { set layer Metal3; set location [list $::die_width $position] }
            south { set layer Metal2; set location [list $position 0] }
            north { set layer Metal2; set location [list $position $::die_height] }
        }
        set size [expr {$layer eq "Metal3" ? {1.0 0.3} : {0.3 1.0}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# Centre of a free gap in the north macro row, between two macros.
proc gap_centre {west_inst east_inst} {
    set west_edge [[$west_inst getBBox] xMax]
    set east_edge [[$east_inst getBBox] xMin]
    return [expr {($west_edge + $east_edge) / 2.0 / $::dbu}]
}

proc inst_of {master_name index} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [$::block findInst [lindex [lsort -dictionary $names] $index]]
}

# -----------------------------------------------------------------------------
# Clocks and resets, west edge by the southwest corner
# -----------------------------------------------------------------------------
place_row {clk_core clk_sample rst_core_n rst_sample_n} west 24.0 12.0

# -----------------------------------------------------------------------------
# Sample ingress, west edge beside the ingress strip
# -----------------------------------------------------------------------------
set sample_ports [concat sample_valid sample_ready sample_first [ports_like {sample_data*}]]
place_row $sample_ports west 560.0 5.04

# -----------------------------------------------------------------------------
# Reference and navigation streams, north edge over the macro row gaps
# -----------------------------------------------------------------------------
set reference_0   [inst_of RM_IHPSG13_1P_512x64_c2_bm_bist 0]
set reference_1   [inst_of RM_IHPSG13_1P_512x64_c2_bm_bist 1]
set coefficient   [inst_of RM_IHPSG13_1P_256x64_c2_bm_bist 0]

set ref_ports [concat ref_valid ref_ready ref_first [ports_like {ref_data*}]]
set ref_pitch 1.92
place_row $ref_ports north \
    [expr {[gap_centre $reference_0 $reference_1] - ([llength $ref_ports] - 1) * $ref_pitch / 2}] $ref_pitch

set nav_ports [concat nav_valid nav_ready nav_first nav_last [ports_like {nav_data*}]]
set nav_pitch 3.84
place_row $nav_ports north \
    [expr {[gap_centre $reference_1 $coefficient] - ([llength $nav_ports] - 1) * $nav_pitch / 2}] $nav_pitch

# -----------------------------------------------------------------------------
# Beam output, east edge below the coefficient memory
# -----------------------------------------------------------------------------
set beam_ports [concat beam_valid beam_ready [ports_like {beam_data*}]]
place_row $beam_ports east 760.0 5.04

# -----------------------------------------------------------------------------
# Test and scan, south edge
# -----------------------------------------------------------------------------
# Chain 7 holds the ingress registers, so its pins sit under the ingress strip;
# the core chains and the test controls sit under the east region.
place_row {scan_in[7] scan_out[7]} south 40.0 20.16

set core_test_ports {test_mode scan_enable}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend core_test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $core_test_ports south 2400.0 20.16

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}

write_db $flow_dir/2_2_pins.odb
