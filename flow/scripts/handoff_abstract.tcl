# =============================================================================
# handoff_abstract.tcl : abstract LEF and pin order of the final database
# =============================================================================

set flow_dir    $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_db $flow_dir/6_final.odb
write_abstract_lef -bloat_occupied_layers $handoff_dir/sas_beamformer.lef

# -----------------------------------------------------------------------------
# Signal pins by edge
# -----------------------------------------------------------------------------
# A pin belongs to the die edge that its shape touches. Order 1 is the
# southern pin of the west and east edges and the western pin of the north
# and south edges.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        lappend shapes {*}[$bpin getBoxes]
    }
    if {[llength $shapes] != 1} {
        error "[$bterm getName]: [llength $shapes] pin shapes"
    }
    set box [lindex $shapes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] == [$die xMin]} {
        set edge W
        set along $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge E
        set along $y
    } elseif {[$box yMax] == [$die yMax]} {
        set edge N
        set along $x
    } elseif {[$box yMin] == [$die yMin]} {
        set edge S
        set along $x
    } else {
        error "[$bterm getName]: pin off the die edge"
    }
    lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}

set order_file [open $handoff_dir/sas_beamformer_pins.txt w]
puts $order_file [format "%-4s %5s  %-16s %-7s %10s %10s" edge order pin layer x_um y_um]
foreach edge {W N E S} {
    set order 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name layer x y
        puts $order_file [format "%-4s %5d  %-16s %-7s %10.3f %10.3f" $edge [incr order] $name $layer $x $y]
    }
}
close $order_file

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set layers {}
    set starts {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            lappend starts [expr {[$box xMin] / double($dbu)}]
        }
    }
    set starts [lsort -real $starts]
    puts [format "supply %-4s %3d shapes on %s, x %.2f to %.2f um" [$bterm getName] [llength $starts] \
        [lsort -unique $layers] [lindex $starts 0] [lindex $starts end]]
}
