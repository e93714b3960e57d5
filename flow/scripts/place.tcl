# =============================================================================
# place.tcl : global placement, scan chains, repair and legalization
# =============================================================================

source [file dirname [info script]]/load.tcl
load_stage $flow_dir/2_floorplan.odb

foreach cell $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$cell]
}

# -----------------------------------------------------------------------------
# Hold delay cells
# -----------------------------------------------------------------------------
# The delay cells that the SRAM wrappers instantiate are placed first, in the
# row at the halo edge straight in front of the SRAM pin that each drives, so
# that the wire from the register carries the distance and the cell drives
# only the stub across the halo. They are FIRM from here on: timing-driven
# placement and repair remove unfixed buffers, and a dont_touch load stops
# the resizer when it buffers the net in front of it (RSZ-3006).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round(40.0 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_bottoms [lsort -integer [dict keys $row_orient]]

# Wanted place of each cell: the x of its pin, the first row clear of the halo
set wanted [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1" || ![string match *delay_cell [$inst getName]]} {
        continue
    }
    set sram_pin NULL
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set sram_pin $iterm
        }
    }
    if {$sram_pin eq "NULL"} {
        error "hold delay cell [$inst getName] drives no SRAM pin"
    }
    lassign [$sram_pin getAvgXY] found pin_x pin_y
    set box [[$sram_pin getInst] getBBox]
    set y ""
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
    dict lappend wanted $y [list $inst $pin_x]
}

# Along each row in pin order, on the site grid and without overlap
set hold_cells 0
dict for {y cells} $wanted {
    set free_x 0
    foreach entry [lsort -integer -index 1 $cells] {
        lassign $entry inst pin_x
        set width [[$inst getMaster] getWidth]
        set x [expr {max((($pin_x - $width / 2) / $site_width) * $site_width, $free_x)}]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set free_x [expr {$x + $width}]
        incr hold_cells
    }
}
if {!$hold_cells} {
    error "no hold delay cells of the SRAM wrappers found"
}
puts "hold delay cells placed at their SRAM pins: $hold_cells"

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# Timing driven, with the resizer's changes kept. The scan flops are not
# stitched yet, so only functional paths weigh the nets.
set place_density 0.55
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

write_db $flow_dir/3_1_global.odb

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
# The test controls are freed while ports are buffered and nets repaired:
# under case analysis, buffer_ports skips them and repair_design leaves the
# scan enable, which drives every scan flop, unbuffered.
unset_case_analysis [get_ports {test_mode scan_enable}]

# The Liberty fanout limit of 8 reaches repair_design only when it is set on
# the design.
set_max_fanout 8 [current_design]

estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20

# back to the functional values of func.sdc
set_case_analysis 0 [get_ports {test_mode scan_enable}]

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/3_place.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
source [file dirname [info script]]/reports.tcl
