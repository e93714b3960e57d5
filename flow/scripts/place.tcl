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
# Antenna diodes at the SRAM inputs
# -----------------------------------------------------------------------------
# The antenna check of the flow reads an SRAM as its LEF abstract, so the
# wires and gates inside the macro are not counted, and the GDS can break the
# rule where the router joins a pin's driver only on a higher metal. Every
# SRAM input therefore gets a diode in the rows at the halo edge in front of
# its pin, next to the hold delay cells, and the stub across the halo joins
# it. The clock pins get theirs after the tree is built (route.tcl).
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# The first four rows clear of the halo in front of each pin
set sram_inputs {}
set diode_rows  [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_iterms [sram_clock_iterms $inst]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {$iterm in $clock_iterms} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set rows {}
        if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
            foreach bottom [lreverse $row_bottoms] {
                if {$bottom + $row_height <= [$box yMin] - $halo && [llength $rows] < 4} {
                    lappend rows $bottom
                }
            }
        } else {
            foreach bottom $row_bottoms {
                if {$bottom >= [$box yMax] + $halo && [llength $rows] < 4} {
                    lappend rows $bottom
                }
            }
        }
        lappend sram_inputs [list $iterm $pin_x $pin_y $rows]
        foreach y $rows {
            dict set diode_rows $y 1
        }
    }
}

# Free sites of those rows, as the cut rows and the FIRM cells leave them
array set row_sites {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {![dict exists $diode_rows $row_y]} {
        continue
    }
    set first [expr {$row_x / $site_width}]
    for {set site $first} {$site < $first + [$row getSiteCount]} {incr site} {
        set row_sites($row_y,$site) 1
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set site [expr {[$box xMin] / $site_width}]} {$site < [$box xMax] / $site_width} {incr site} {
        unset -nocomplain row_sites([$box yMin],$site)
    }
}

proc sites_free {y site count} {
    for {set offset 0} {$offset < $count} {incr offset} {
        if {![info exists ::row_sites($y,[expr {$site + $offset}])]} {
            return 0
        }
    }
    return 1
}

# The free slot nearest a pin, up to 40 um along its rows, is taken.
set search_sites [expr {round(40.0 * $dbu) / $site_width}]
proc take_slot {rows pin_x pin_y width} {
    set sites  [expr {$width / $::site_width}]
    set target [expr {($pin_x - $width / 2) / $::site_width}]
    set best {}
    foreach y $rows {
        set rise [expr {abs($y - $pin_y)}]
        for {set step 0} {$step <= $::search_sites} {incr step} {
            set cost [expr {$step * $::site_width + $rise}]
            if {[llength $best] && $cost >= [lindex $best 0]} {
                break
            }
            set found ""
            foreach site [list [expr {$target + $step}] [expr {$target - $step}]] {
                if {[sites_free $y $site $sites]} {
                    set found $site
                    break
                }
            }
            if {$found ne ""} {
                set best [list $cost $y $found]
                break
            }
        }
    }
    if {![llength $best]} {
        error "no free site within 40 um of an SRAM pin at $pin_x $pin_y"
    }
    lassign $best cost y site
    for {set offset 0} {$offset < $sites} {incr offset} {
        unset ::row_sites($y,[expr {$site + $offset}])
    }
    return [list $y [expr {$site * $::site_width}]]
}

proc place_firm {inst slot} {
    lassign $slot y x
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Tie cells, one for each tied SRAM pin
# Two pins of one tie net that the router joins on Metal2 at the pin edge
# put the wires inside the SRAM behind both pins on one gate until the net
# reaches Metal3 (run R14: 222 on Metal2 at B_BIST_ADDR[7] of stave memory
# 11, where the pin's own wire is 80). Each tied pin therefore gets a tie
# cell and a net of its own, placed in front of it, so that its gate carries
# its own wire and stub only.
set pin_ties 0
foreach entry [lsort -integer -index 1 $sram_inputs] {
    lassign $entry iterm pin_x pin_y rows
    set net [$iterm getNet]
    if {![tie_driven $net]} {
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            break
        }
    }
    set tie [odb::dbInst_create $block [[$driver getInst] getMaster] sram_pin_tie_$pin_ties]
    set own_net [odb::dbNet_create $block sram_pin_tie_${pin_ties}_net]
    [$tie findITerm [[$driver getMTerm] getName]] connect $own_net
    $iterm disconnect
    $iterm connect $own_net
    place_firm $tie [take_slot $rows $pin_x $pin_y [[$tie getMaster] getWidth]]
    incr pin_ties
}

# Tie cells that drive nothing now
set idle_ties 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr idle_ties
    }
}
puts "tie cells for single SRAM pins: $pin_ties, idle tie cells removed: $idle_ties"

# Diodes, in pin order
set input_diodes 0
foreach entry [lsort -integer -index 1 $sram_inputs] {
    lassign $entry iterm pin_x pin_y rows
    set diode [odb::dbInst_create $block $diode_master sram_input_diode_$input_diodes]
    [$diode findITerm A] connect [$iterm getNet]
    place_firm $diode [take_slot $rows $pin_x $pin_y [$diode_master getWidth]]
    incr input_diodes
}
puts "antenna diodes placed at SRAM inputs: $input_diodes"
array unset row_sites

set diode_nets [hold_diode_nets]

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
release_nets $diode_nets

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
