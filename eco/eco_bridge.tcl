# =============================================================================
# eco_bridge.tcl : same-net line-end gaps closed on the joined leaves
# =============================================================================

# A stub that leaves its leaf's via through a jog can come back onto the
# leaf's own track just short of the leaf's wire. The router drew the stub as
# a net of its own, to which that gap is legal, but once the stub joins the
# leaf the two via pads on one net are closer than the layer's spacing. Where
# no other wire fits between two line ends of a joined leaf on one track, the
# gap is closed by a segment between them, so the leaf only gains wire.
set flow_dir    $::env(FLOW_DIR)
set reports_dir $flow_dir/reports
read_db $flow_dir/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Leaves that gained a flop
# -----------------------------------------------------------------------------
set leaves {}
set file [open $reports_dir/eco_clock_leaves.txt]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend leaves $line
}
close $file
if {![llength $leaves]} {
    error "eco_bridge: eco_clock_leaves.txt names no leaf"
}

# -----------------------------------------------------------------------------
# Gaps between segments on one track
# -----------------------------------------------------------------------------
# Each routed segment is keyed by layer and track, with its extent along the
# track. Vias are left out: their pads sit on segment ends.
proc track_segments {net} {
    set segments [dict create]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
            continue
        }
        set layer [$shape getTechLayer]
        set width [$layer getWidth]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
        if {$y2 - $y1 == $width && $x2 - $x1 > $width} {
            dict lappend segments [list [$layer getName] H [expr {($y1 + $y2) / 2}]] [list $x1 $x2 $width]
        } elseif {$x2 - $x1 == $width && $y2 - $y1 > $width} {
            dict lappend segments [list [$layer getName] V [expr {($x1 + $x2) / 2}]] [list $y1 $y2 $width]
        }
      }
    }
    return $segments
}

set tech    [ord::get_db_tech]
set bridges 0
set report  [open $reports_dir/eco_bridges.txt w]
puts $report "# line-end gaps closed on clock leaves that gained a flop, from eco/eco_bridge.tcl"
foreach name $leaves {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco_bridge: leaf $name has no routed wire"
    }
    dict for {key spans} [track_segments $net] {
        lassign $key layer_name direction track
        set layer [$tech findLayer $layer_name]
        set room  [expr {2 * [$layer getSpacing] + [$layer getWidth]}]
        set spans [lsort -integer -index 0 $spans]
        set reach [lindex $spans 0 1]
        foreach span [lrange $spans 1 end] {
            lassign $span low high width
            set gap [expr {$low - $reach}]
            if {$gap > 0 && $gap < $room} {
                # segment ends at the line ends' centres, as the router's points
                set from [expr {$reach - $width / 2}]
                set to   [expr {$low + $width / 2}]
                set temporary [odb::dbNet_create $block eco_bridge_$bridges]
                set wire      [odb::dbWire_create $temporary]
                set encoder   [odb::dbWireEncoder]
                $encoder begin $wire
                $encoder newPath $layer ROUTED
                if {$direction eq "H"} {
                    $encoder addPoint $from $track
                    $encoder addPoint $to $track
                    set place [format "x %.3f to %.3f, y %.3f" \
                        [expr {$from / double($dbu)}] [expr {$to / double($dbu)}] [expr {$track / double($dbu)}]]
                } else {
                    $encoder addPoint $track $from
                    $encoder addPoint $track $to
                    set place [format "x %.3f, y %.3f to %.3f" \
                        [expr {$track / double($dbu)}] [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
                }
                $encoder end
                [$net getWire] append $wire
                odb::dbWire_destroy $wire
                odb::dbNet_destroy $temporary
                puts $report "$name $layer_name $place gap [format %.3f [expr {$gap / double($dbu)}]] um"
                puts "eco_bridge: $name $layer_name $place"
                incr bridges
            }
            set reach [expr {max($reach, $high)}]
        }
    }
}
puts "eco_bridge: $bridges gaps closed on [llength $leaves] leaves"

# -----------------------------------------------------------------------------
# Notches on the joined leaves
# -----------------------------------------------------------------------------
# A stub that leaves its leaf's via through a jog of a few nanometres gives
# the joined leaf a notch narrower than the layer's spacing (M2.b at the
# buffer of clknet_tree_160 in run R16). Each routing layer of a joined leaf
# is closed by half the spacing, and what the closing adds is drawn as
# patches, so the leaf only gains metal. The path iterator leaves out a
# wire's RECT patches, so they are read from the route's DEF.
set leaf_names [dict create]
foreach name $leaves {
    dict set leaf_names $name 1
}
set patches [dict create]
set def_file [open $flow_dir/6_final.def]
set net_name ""
while {[gets $def_file line] >= 0} {
    if {[regexp {^    - (\S+)} $line -> name]} {
        set net_name $name
        continue
    }
    if {[string first RECT $line] < 0 || ![dict exists $leaf_names $net_name]} {
        continue
    }
    if {![regexp {(?:ROUTED|NEW) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
            $line -> layer x y dx1 dy1 dx2 dy2]} {
        error "eco_bridge: unread patch of $net_name: $line"
    }
    dict lappend patches $net_name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
}
close $def_file

proc leaf_shapes {net} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set point [$piece cget -point]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} {
                    continue
                }
                lappend shapes [list [$layer getName] [expr {[$point x] + [$box xMin]}] [expr {[$point y] + [$box yMin]}] \
                    [expr {[$point x] + [$box xMax]}] [expr {[$point y] + [$box yMax]}]]
            }
        }
    }
    return $shapes
}

set notches 0
foreach name $leaves {
    set net [$block findNet $name]
    set shapes [leaf_shapes $net]
    if {[dict exists $patches $name]} {
        lappend shapes {*}[dict get $patches $name]
    }
    set layer_sets [dict create]
    foreach shape $shapes {
        lassign $shape layer_name x1 y1 x2 y2
        set rect [odb::newSetFromRect $x1 $y1 $x2 $y2]
        if {[dict exists $layer_sets $layer_name]} {
            set rect [odb::orSet [dict get $layer_sets $layer_name] $rect]
        }
        dict set layer_sets $layer_name $rect
    }
    dict for {layer_name metal} $layer_sets {
        set layer  [$tech findLayer $layer_name]
        set half   [expr {([$layer getSpacing] + 1) / 2}]
        set closed [odb::shrinkSet [odb::bloatSet $metal $half] $half]
        foreach rect [odb::getRectangles [odb::subtractSet $closed $metal]] {
            set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
            set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
            set temporary [odb::dbNet_create $block eco_notch_$notches]
            set wire      [odb::dbWire_create $temporary]
            set encoder   [odb::dbWireEncoder]
            $encoder begin $wire
            $encoder newPath $layer ROUTED
            $encoder addPoint $x $y
            $encoder addRect [expr {[$rect xMin] - $x}] [expr {[$rect yMin] - $y}] \
                [expr {[$rect xMax] - $x}] [expr {[$rect yMax] - $y}]
            $encoder end
            [$net getWire] append $wire
            odb::dbWire_destroy $wire
            odb::dbNet_destroy $temporary
            set place [format "x %.3f to %.3f, y %.3f to %.3f" [expr {[$rect xMin] / double($dbu)}] \
                [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
            puts $report "$name $layer_name $place notch filled"
            puts "eco_bridge: notch of $name $layer_name $place"
            incr notches
        }
    }
}
close $report
puts "eco_bridge: $notches notches filled on [llength $leaves] leaves"

# -----------------------------------------------------------------------------
# Final database, DEF and netlist
# -----------------------------------------------------------------------------
# The netlist is written from the database as read here. The route's own
# netlist still held the stubs' temporary ports, which the database no longer
# has.
write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/6_final.v
