# =============================================================================
# eco_route.tcl : clamp revision's route with the base clock wires held
# =============================================================================

# The route runs on the DEF of the ECO's global route: on the database
# itself the router crashed on writing access points with nets held special.
set flow_dir    $::env(FLOW_DIR)
set reports_dir $flow_dir/reports
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $flow_dir/eco_grt.def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# -----------------------------------------------------------------------------
# Route plan
# -----------------------------------------------------------------------------
set held  {}
set joins {}
set firm  {}
set locked {}
set plan [open $reports_dir/eco_route_plan.txt]
foreach line [split [read $plan] "\n"] {
    if {$line eq ""} {
        continue
    }
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        held    { lappend held   [lindex $fields 1] }
        join    { lappend joins  [lrange $fields 1 end] }
        firm    { lappend firm   [lindex $fields 1] }
        locked  { lappend locked [lindex $fields 1] }
        default { error "eco_route: unknown line in the route plan: $line" }
    }
}
close $plan
if {![llength $held] || ![llength $joins]} {
    error "eco_route: the route plan names no held clock net or no new flop"
}

# -----------------------------------------------------------------------------
# Leaf wires
# -----------------------------------------------------------------------------
proc wire_shapes {net} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            set point [$piece cget -point]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via [$point x] [$point y] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            } else {
                lappend shapes [list rect [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# Leaves that gain a flop take back the wire that waited on a copy net.
foreach item $joins {
    set leaf [$block findNet [lindex $item 0]]
    set copy [$block findNet eco_leaf_wire.[$leaf getName]]
    if {$copy eq "NULL"} {
        continue
    }
    if {[$leaf getWire] ne "NULL"} {
        odb::dbWire_destroy [$leaf getWire]
    }
    [odb::dbWire_create $leaf] append [$copy getWire]
    odb::dbNet_destroy $copy
}

# -----------------------------------------------------------------------------
# Stubs to the new flops
# -----------------------------------------------------------------------------
# A new flop's clock pin is joined to the via of its leaf on the nearest
# sink. For the route the pin is moved to a stub net whose other end is a
# temporary pin on that via's Metal2 pad, so the router draws only the stub.
# The stub must start exactly at the via: a via of its own on the shared
# sink pin left the leaf in two pieces after extraction. New flops whose
# nearest sink is the same share one stub net and one pin: the global
# router stops (GRT-0080) on two block pins at one place, which it reads
# when the antenna round repairs.
set metal2 [$tech findLayer Metal2]
set stubs {}
set stub_at [dict create]
set index 0
foreach item $joins {
    lassign $item leaf_name flop_name sink_name sink_pin
    set leaf [$block findNet $leaf_name]
    set flop_clock [[$block findInst $flop_name] findITerm CLK]
    set sink_box [[[$block findInst $sink_name] findITerm $sink_pin] getBBox]
    set pad ""
    foreach shape [wire_shapes $leaf] {
        if {[lindex $shape 0] ne "via" || ![string match Via1* [[lindex $shape 1] getName]]} {
            continue
        }
        lassign $shape kind via x y box
        if {$x >= [$sink_box xMin] && $x <= [$sink_box xMax] && $y >= [$sink_box yMin] && $y <= [$sink_box yMax]} {
            set pad [list $x $y $box]
            break
        }
    }
    if {$pad eq ""} {
        error "eco_route: no Via1 of $leaf_name on $sink_name/$sink_pin"
    }
    $flop_clock disconnect
    set key [list $leaf_name {*}[lrange $pad 0 1]]
    if {[dict exists $stub_at $key]} {
        set position [dict get $stub_at $key]
        set entry [lindex $stubs $position]
        $flop_clock connect [lindex $entry 0]
        lset stubs $position 2 [concat [lindex $entry 2] [list $flop_clock]]
        puts "eco_route: $flop_name shares [[lindex $entry 0] getName]"
        continue
    }
    set stub [odb::dbNet_create $block eco_clock_stub_$index]
    $flop_clock connect $stub
    set terminal [odb::dbBTerm_create $stub eco_clock_stub_pin_$index]
    $terminal setIoType INPUT
    set pin [odb::dbBPin_create $terminal]
    lassign [lindex $pad 2] x1 y1 x2 y2
    odb::dbBox_create $pin $metal2 $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    dict set stub_at $key [llength $stubs]
    lappend stubs [list $stub $terminal [list $flop_clock] $leaf [lindex $pad 0] [lindex $pad 1]]
    incr index
}

# The stubs' guides span the flop's clock pin and the via's pad on Metal1
# to Metal3, in whole cells of the global route's grid, and join the global
# route's own guides.
set gcell [expr {int(7.2 * [$block getDbUnitsPerMicron])}]
set guide_file [open $reports_dir/eco_route.guide w]
puts -nonewline $guide_file [read [set source [open $flow_dir/eco_grt.guide]]]
close $source
foreach item $stubs {
    lassign $item stub terminal flop_clocks
    set pad_box [[lindex [$terminal getBPins] 0] getBBox]
    set x1 [$pad_box xMin]
    set y1 [$pad_box yMin]
    set x2 [$pad_box xMax]
    set y2 [$pad_box yMax]
    foreach flop_clock $flop_clocks {
        set pin_box [$flop_clock getBBox]
        set x1 [expr {min($x1, [$pin_box xMin])}]
        set y1 [expr {min($y1, [$pin_box yMin])}]
        set x2 [expr {max($x2, [$pin_box xMax])}]
        set y2 [expr {max($y2, [$pin_box yMax])}]
    }
    set x1 [expr {$x1 / $gcell * $gcell}]
    set y1 [expr {$y1 / $gcell * $gcell}]
    set x2 [expr {($x2 / $gcell + 1) * $gcell}]
    set y2 [expr {($y2 / $gcell + 1) * $gcell}]
    puts $guide_file "[$stub getName]\n("
    foreach layer {Metal1 Metal2 Metal3} {
        puts $guide_file "$x1 $y1 $x2 $y2 $layer"
    }
    puts $guide_file ")"
}
close $guide_file
read_guides $reports_dir/eco_route.guide

# -----------------------------------------------------------------------------
# Held clock nets
# -----------------------------------------------------------------------------
# The router moves any regular wire in its way, clock wires and wires of
# FIXED type too, and rebuilt the base's clock_double nets with widened
# segments (run H1). A special net is never rerouted, so each held clock net
# gets its shapes again as special wires and loses its global route, which
# the router would otherwise check against its pins. Its regular wire is
# detached while the router runs, because a special net came out of the
# route without it.
#
# A leaf's via under a stub's pin and the leaf's Metal2 next to it are left
# out of the special copy, so that the router reads no short between the
# two nets there. They are back once the stub joins the leaf.
set pads [dict create]
foreach item $stubs {
    lassign $item stub terminal flop_clocks leaf
    set box [[lindex [$terminal getBPins] 0] getBBox]
    dict lappend pads [$leaf getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [expr {int(0.24 * [$block getDbUnitsPerMicron])}]

# The path iterator leaves out a wire's RECT patches, so they are read from
# the DEF. A leaf's wire stands there under its copy net.
set patches [dict create]
set held_names [dict create]
foreach name $held {
    dict set held_names $name 1
}
set def_file [open $flow_dir/eco_grt.def]
set net_name ""
while {[gets $def_file line] >= 0} {
    if {[regexp {^    - (\S+)} $line -> name]} {
        regsub {^eco_leaf_wire\.} $name {} net_name
        continue
    }
    if {[string first RECT $line] < 0 || ![dict exists $held_names $net_name]} {
        continue
    }
    if {[regexp {(?:ROUTED|NEW) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
            $line -> layer x y dx1 dy1 dx2 dy2]} {
        dict lappend patches $net_name [list [$tech findLayer $layer] \
            [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    } else {
        error "eco_route: unread patch of $net_name: $line"
    }
}
close $def_file
puts "eco_route: [llength [concat {*}[dict values $patches]]] patches of held clock nets"

set special_wires {}
foreach name $held {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco_route: held clock net $name has no routed wire"
    }
    set net_pads [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [wire_shapes $net]
    if {[dict exists $patches $name]} {
        foreach patch [dict get $patches $name] {
            lappend shapes [concat rect $patch]
        }
    }
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            set under_pin 0
            foreach pad $net_pads {
                lassign $pad px1 py1 px2 py2
                if {$x >= $px1 && $x <= $px2 && $y >= $py1 && $y <= $py2} {
                    set under_pin 1
                }
            }
            if {!$under_pin} {
                odb::dbSBox_create $swire $via $x $y NONE
            }
            continue
        }

        # The router extends a special rectangle by half its width along
        # its length, as a path, so it gets the path's centre line.
        lassign $shape kind layer x1 y1 x2 y2
        set vertical [expr {$y2 - $y1 > $x2 - $x1}]
        set square [expr {$y2 - $y1 == $x2 - $x1}]
        set half_width [expr {min($x2 - $x1, $y2 - $y1) / 2}]
        if {[$layer getName] eq "Metal2"} {
            foreach pad $net_pads {
                lassign $pad px1 py1 px2 py2
                if {$x1 >= $px2 + $clearance || $x2 <= $px1 - $clearance
                    || $y1 >= $py2 + $clearance || $y2 <= $py1 - $clearance} {
                    continue
                }
                if {$vertical && ($y1 + $y2) / 2 >= ($py1 + $py2) / 2} {
                    set y1 [expr {max($y1, $py2 + $clearance)}]
                } elseif {$vertical} {
                    set y2 [expr {min($y2, $py1 - $clearance)}]
                } elseif {($x1 + $x2) / 2 >= ($px1 + $px2) / 2} {
                    set x1 [expr {max($x1, $px2 + $clearance)}]
                } else {
                    set x2 [expr {min($x2, $px1 - $clearance)}]
                }
            }
        }
        if {$square} {
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        } elseif {$vertical && $y2 - $y1 > 2 * $half_width} {
            odb::dbSBox_create $swire $layer $x1 [expr {$y1 + $half_width}] $x2 [expr {$y2 - $half_width}] NONE
        } elseif {!$vertical && $x2 - $x1 > 2 * $half_width} {
            odb::dbSBox_create $swire $layer [expr {$x1 + $half_width}] $y1 [expr {$x2 - $half_width}] $y2 NONE
        }
    }
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    $net clearGuides
    lappend special_wires [list $swire $wire]
}
puts "eco_route: [llength $held] clock nets held as special wires"

# -----------------------------------------------------------------------------
# Spacing of the new wires
# -----------------------------------------------------------------------------
# A new wire beside a held clock wire adds coupling to it: in a trial with
# the default rule, three sinks of clknet_tree_687 arrived 5.5 ps late at
# slow, with 7.7 fF more coupling to one rerouted net. Every net that the
# router draws anew gets double spacing, which leaves base wires alone.
set ndr_spacing {}
set ndr_width {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    lappend ndr_width   $name [expr {[$layer getWidth] / double([$block getDbUnitsPerMicron])}]
    lappend ndr_spacing $name [expr {2.0 * [$layer getSpacing] / [$block getDbUnitsPerMicron]}]
}
create_ndr -name eco_spacing -width $ndr_width -spacing $ndr_spacing
set spaced 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [string match eco_clock_stub_* [$net getName]]
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    assign_ndr -ndr eco_spacing -net [$net getName]
    incr spaced
}
puts "eco_route: $spaced nets routed with double spacing"

# -----------------------------------------------------------------------------
# Detailed route and antennas
# -----------------------------------------------------------------------------
# The thread count is fixed, because the router's result depends on it.
set_thread_count 4
set route_arguments [list -output_drc $reports_dir/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$route_arguments
}

# -----------------------------------------------------------------------------
# Held wires and stubs back on their leaves
# -----------------------------------------------------------------------------
foreach item $special_wires {
    lassign $item swire wire
    set net [$swire getNet]
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
}
# The stub's path must begin on the via's centre, where extraction joins it
# to the leaf.
proc path_points {net} {
    set points {}
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        lappend points [list [[$path cget -layer] getName] [$point x] [$point y]]
        while {[$paths getNextShape $piece]} {
            set point [$piece cget -point]
            lappend points [list [[$piece cget -layer] getName] [$point x] [$point y]]
        }
    }
    return $points
}
foreach item $stubs {
    lassign $item stub terminal flop_clocks leaf x y
    if {[$stub getWire] eq "NULL"} {
        error "eco_route: [$stub getName] was not routed"
    }
    set points [path_points $stub]
    puts "eco_route: [$stub getName] to [$leaf getName] at $x $y: $points"
    if {[lsearch -exact $points [list Metal2 $x $y]] < 0} {
        error "eco_route: [$stub getName] does not start on the via of [$leaf getName] at $x $y"
    }
    [$leaf getWire] append [$stub getWire]
    odb::dbWire_destroy [$stub getWire]
    foreach flop_clock $flop_clocks {
        $flop_clock disconnect
        $flop_clock connect $leaf
    }
    odb::dbBTerm_destroy $terminal
    odb::dbNet_destroy $stub
}
check_antennas -report_file $reports_dir/eco_antennas.rpt

# -----------------------------------------------------------------------------
# Fill and placement status
# -----------------------------------------------------------------------------
# The DEF holds no global connection rules, and only the base cells' supply
# pins are joined in it, so the rules of the power grid are given again.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement -verbose

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
# The base's FIRM cells (macros and the RTL's hold delay cells) stay FIRM,
# also where the resizer or the diode placement set one PLACED.
foreach name $firm {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
        puts "eco_route: $name set FIRM again"
    }
}

# -----------------------------------------------------------------------------
# Final database, DEF and netlist
# -----------------------------------------------------------------------------
write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/6_final.v
