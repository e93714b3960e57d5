# =============================================================================
# eco.tcl : clamp revision on the routed base database
# =============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/../flow/scripts/load.tcl
load_stage $::env(ECO_BASE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count 4

foreach cell $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$cell]
}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Wire estimate of the routing stage: capacitance per layer fitted to the
# extracted nets, scaled by 1.12 and 0.88 as sign-off scales its extraction.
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

set fanout_limit 8
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return ""
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# -----------------------------------------------------------------------------
# Fill cells and incremental global route
# -----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# Every cell of the base stays LOCKED until the database is written, so that
# the legalizer, the diode placement and the repair move only new cells.
set locked {}
set firm {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    } elseif {[$inst getPlacementStatus] eq "FIRM"} {
        lappend firm [$inst getName]
    }
}

# -----------------------------------------------------------------------------
# Patch cells and nets
# -----------------------------------------------------------------------------
set new_insts  {}
set new_flops  {}
set deferred   {}
set endpoints  {}
# Cells and nets are made first, since a connection may name a net that the
# patch lists later.
set patch [open $::env(ECO_EDITS)]
set patch_lines [split [string trim [read $patch]] "\n"]
close $patch
set ordered [concat [lsearch -all -inline -regexp $patch_lines {^(flop|cell|net)\t}] \
                    [lsearch -all -inline -regexp $patch_lines {^(connect|endpoint)\t}]]
foreach line $ordered {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        flop - cell {
            lassign $fields kind name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "master $master_name is missing"
            }
            set inst [odb::dbInst_create $block $master $name]
            lappend new_insts $inst
            if {$kind eq "flop"} {
                lappend new_flops [list $inst [lindex $fields 3] [lindex $fields 4]]
            }
        }
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        connect - endpoint {
            lassign $fields kind name pin source
            set inst [$block findInst $name]
            set iterm [$inst findITerm $pin]
            if {$kind eq "endpoint"} {
                touch [$iterm getNet]
                lappend endpoints [$iterm getNet]
                $iterm disconnect
            }
            if {$source eq "new"} {
                set net [$block findNet [lindex $fields 4]]
                $iterm connect $net
                touch $net
            } else {
                lappend deferred [list $iterm [lrange $fields 4 end]]
            }
        }
    }
}
puts "eco: [llength $new_insts] instances added, [llength $new_flops] of them flip-flops"

# -----------------------------------------------------------------------------
# First locations
# -----------------------------------------------------------------------------
# Each new cell goes to the mean of the pins it connects to, repeated so that
# chains of new cells spread between their fixed ends.
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $::position [$inst getName]]} {
            lappend points [$inst getLocation]
        }
    }
    return $points
}

set position [dict create]
foreach inst $new_insts {
    dict set position [$inst getName] {}
}
set anchors [dict create]
foreach item $deferred {
    lassign $item iterm candidates
    set location [driver_location [$block findNet [lindex $candidates 0]]]
    if {$location ne ""} {
        dict lappend anchors [[$iterm getInst] getName] $location
    }
}

set core [$block getCoreArea]
set centre [list [$core xCenter] [$core yCenter]]
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set points {}
        if {[dict exists $anchors [$inst getName]]} {
            set points [dict get $anchors [$inst getName]]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set name [$other_inst getName]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $position $name]} {
                    if {[dict get $position $name] ne ""} {
                        lappend points [dict get $position $name]
                    }
                } else {
                    lappend points [$other_inst getLocation]
                }
            }
        }
        if {[llength $points]} {
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}

# -----------------------------------------------------------------------------
# Connections to existing nets
# -----------------------------------------------------------------------------
# Among nets of equal function, the nearest one below the fanout limit.
# Where every copy is full, a new buffer takes over the load farthest from
# the driver of the nearest copy, and its net joins the copies.
set split_nets [dict create]

# A copy at the end of a long repeater chain is near but late, so each
# repeater counts as 100 um of distance.
set buffer_cost [expr {100 * $dbu}]
proc buffer_depth {net} {
    set depth 0
    while {$depth < 50} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $depth
        }
        incr depth
        set net [[$driver findITerm A] getNet]
    }
    return $depth
}

proc choose_net {candidates location} {
    set key [lindex $candidates 0]
    if {[dict exists $::split_nets $key]} {
        lappend candidates {*}[dict get $::split_nets $key]
    }

    # An input port keeps its own buffer as its only load where it has one.
    set buffered {}
    foreach name $candidates {
        if {[llength [[$::block findNet $name] getBTerms]] == 0} {
            lappend buffered $name
        }
    }
    if {[llength $buffered]} {
        set candidates $buffered
    }
    set best ""
    set nearest ""
    foreach name $candidates {
        set net [$::block findNet $name]
        set driver [driver_location $net]
        if {$driver eq ""} {
            continue
        }
        set far [expr {[distance $driver $location] + [buffer_depth $net] * $::buffer_cost}]
        if {[load_count $net] < $::fanout_limit && ($best eq "" || $far < $best_distance)} {
            set best $net
            set best_distance $far
        }
        if {$nearest eq "" || $far < $nearest_distance} {
            set nearest $net
            set nearest_distance $far
        }
    }
    if {$best ne ""} {
        return $best
    }

    set far_load ""
    set far_distance -1
    set driver [driver_location $nearest]
    foreach iterm [$nearest getITerms] {
        if {![$iterm isOutputSignal] && [distance [[$iterm getInst] getLocation] $driver] > $far_distance} {
            set far_load $iterm
            set far_distance [distance [[$iterm getInst] getLocation] $driver]
        }
    }
    incr ::split_count
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] eco_split_$::split_count]
    set output [odb::dbNet_create $::block eco_split_net_$::split_count]
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm X] connect $output
    $far_load disconnect
    $far_load connect $output
    lappend ::new_insts $buffer
    dict set ::position [$buffer getName] $location
    dict lappend ::split_nets $key [$output getName]
    touch $nearest
    touch $output
    puts "eco: [$nearest getName] is full, [$buffer getName] takes [[$far_load getInst] getName]"
    return $output
}
set split_count 0

foreach item $deferred {
    lassign $item iterm candidates
    set inst [$iterm getInst]
    set location [$inst getLocation]
    if {[dict exists $position [$inst getName]] && [dict get $position [$inst getName]] ne ""} {
        set location [dict get $position [$inst getName]]
    }
    set net [choose_net $candidates $location]
    $iterm connect $net
    touch $net
}

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------
# Gates whose every output is unloaded go, and then their drivers in turn.
# Registers, macros, clock gates and cells without outputs stay.
set removed {}
set queue $endpoints
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$block findNet [$net getName]] eq "NULL" || [load_count $net] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]
        || [string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
        continue
    }
    set inputs {}
    set alive 0
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[load_count $pin_net] > 0} {
                set alive 1
            }
        } else {
            lappend inputs $pin_net
        }
    }
    if {$alive} {
        continue
    }
    foreach iterm [$driver getITerms] {
        touch [$iterm getNet]
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
    lappend queue {*}$inputs
}
puts "eco: [llength $removed] dead instances removed"
# The frozen placement check counts each removed cell: its configuration
# lists these names under except.
set removed_file [open $reports_dir/eco_removed.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------
# The clock tree of a source, through buffers, inverters and clock gates;
# a leaf net clocks registers or macros.
proc clock_nets {root {through_gates 1}} {
    set nets [list $root]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                || ($through_gates && [string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_leaves {root {through_gates 1}} {
    set leaves {}
    foreach net [clock_nets $root $through_gates] {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isOutputSignal] && ([$master isSequential] || [$master isBlock])
                && ![string match sg13g2_*lgcp* [$master getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# A leaf of the flop's own source with room under the fanout limit, by the
# distance from the flop's intended place to the nearest pin already on the
# leaf. 267 of the base's 301 leaves drive the limit of 8 sinks, and those
# with room lie up to 1 mm from the new registers. In run E3 a flop joined
# to a leaf 435 um from its nearest sink read 180 ps of clock slew at the
# typical corner against 150 ps, while placement estimates of clock slew did
# not predict which leaves fail. So a flop further than leaf_reach from its
# leaf is placed beside the leaf's nearest sink instead: its data wires grow
# and are repaired below, while the leaf's wire stays as the base built it.
set leaf_reach [expr {40 * $dbu}]
set leaf_choice [dict create]
set leaf_added  [dict create]
set moved_flops [dict create]
# Distances count from the pin itself: an SRAM's origin lies up to 400 um
# from its clock pin.
proc nearest_pin {net location {skip ""}} {
    set best ""
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $skip} {
            continue
        }
        set box [$iterm getBBox]
        set pin_location [list [$box xCenter] [$box yCenter]]
        set far [distance $pin_location $location]
        if {$best eq "" || $far < [lindex $best 0]} {
            set best [list $far $pin_location]
        }
    }
    return $best
}
foreach item $new_flops {
    lassign $item inst kind source
    if {$kind eq "port"} {
        set root [[$block findBTerm $source] getNet]
    } else {
        set root [[[$block findInst $source] findITerm GCLK] getNet]
    }
    set location [dict get $position [$inst getName]]
    if {$location eq ""} {
        set location $centre
    }
    set best ""
    foreach leaf [clock_leaves $root 0] {
        set added 0
        if {[dict exists $leaf_added [$leaf getName]]} {
            set added [dict get $leaf_added [$leaf getName]]
        }
        if {[load_count $leaf] + $added >= $fanout_limit} {
            continue
        }
        lassign [nearest_pin $leaf $location] far sink_location
        if {$best eq "" || $far < $best_distance} {
            set best $leaf
            set best_distance $far
            set best_location $sink_location
        }
    }
    if {$best eq ""} {
        error "no leaf of $source has room for [$inst getName]"
    }
    dict set leaf_choice [$inst getName] $best
    dict incr leaf_added [$best getName]
    if {$best_distance > $leaf_reach} {
        dict set position [$inst getName] $best_location
        dict set moved_flops [$inst getName] 1
        puts [format "eco: %s placed beside a sink of %s, %.1f um from its logic" [$inst getName] \
            [$best getName] [expr {$best_distance / double($dbu)}]]
    }
}

# A flop placed beside its leaf takes its connections to existing nets
# (its reset among them) again, from the nets of equal function nearest to
# its new place: in run R3 the reset nets chosen at the logic ran up to
# 1.2 mm to these flops and read 1.667 ns of slew at slow.
foreach item $deferred {
    lassign $item iterm candidates
    set name [[$iterm getInst] getName]
    if {![dict exists $moved_flops $name]} {
        continue
    }
    $iterm disconnect
    set net [choose_net $candidates [dict get $position $name]]
    $iterm connect $net
    touch $net
    puts "eco: $name/[[$iterm getMTerm] getName] joins [$net getName] beside its new place"
}

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    if {$x eq ""} {
        lassign $centre x y
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
set patch_names [dict create]
foreach inst $new_insts {
    dict set patch_names [$inst getName] 1
}
detailed_placement -max_displacement {500 100}
check_placement

# -----------------------------------------------------------------------------
# Clock connections
# -----------------------------------------------------------------------------
set core_root [[$block findBTerm clk_core] getNet]
set core_tree [clock_nets $core_root]
# A leaf keeps its routed wire: the route joins each new flop to it by a
# stub from the leaf's via on its nearest pin (eco/eco_route.tcl). The
# leaf's buffer counts, because a flop can stand beside the buffer with
# every sink of the leaf over 100 um away. The incremental global route
# destroys the wire of a net whose pins changed, so a copy of each leaf's
# wire waits on a net without pins until the route. A flop joined before
# has no wire yet, so it is no join point.
set clock_joins {}
set joined [dict create]
foreach item $new_flops {
    set inst [lindex $item 0]
    set leaf [dict get $leaf_choice [$inst getName]]
    set copy_name eco_leaf_wire.[$leaf getName]
    if {[$block findNet $copy_name] eq "NULL"} {
        set copy [odb::dbWire_create [odb::dbNet_create $block $copy_name]]
        $copy append [$leaf getWire]
    }
    set sink ""
    foreach iterm [$leaf getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] || [dict exists $joined [$iterm getInst]]} {
            continue
        }
        set box [$iterm getBBox]
        set far [distance [list [$box xCenter] [$box yCenter]] [$inst getLocation]]
        if {$sink eq "" || $far < $sink_distance} {
            set sink $iterm
            set sink_distance $far
        }
    }
    [$inst findITerm CLK] connect $leaf
    dict set joined $inst 1
    lappend clock_joins [list [$leaf getName] [$inst getName] [[$sink getInst] getName] [[$sink getMTerm] getName]]
    puts [format "eco: %s on %s, %.1f um from its buffer, %.1f um from its nearest other pin" [$inst getName] \
        [$leaf getName] [expr {[distance [driver_location $leaf] [$inst getLocation]] / double($dbu)}] \
        [expr {[lindex [nearest_pin $leaf [$inst getLocation] $inst] 0] / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Data wires of the flops placed beside their leaves
# -----------------------------------------------------------------------------
# A flop placed beside its leaf lies up to 1 mm from the logic that drives
# and reads it. In run E4 a one-input-drive gate drove such a wire to the D
# pin of config_unit.correction_limit[4] (setup -0.52 ns at slow) and of
# egress.status_held_3[0] (2.554 ns of slew against 2.507 ns). So each of
# these flops gets a strong buffer beside the driver of its D net and one
# beside itself that drives its functional loads; the scan connection is
# made below, beside the flop.
set far_buffer_cell sg13g2_buf_8
proc micron_location {location} {
    return [list [expr {[lindex $location 0] / double($::dbu)}] [expr {[lindex $location 1] / double($::dbu)}]]
}
foreach item $new_flops {
    set inst [lindex $item 0]
    set name [$inst getName]
    if {![dict exists $moved_flops $name]} {
        continue
    }
    set driver [driver_location [[$inst findITerm D] getNet]]
    if {$driver ne ""} {
        insert_buffer -buffer_cell $far_buffer_cell -load_pins [get_pins "$name/D"] \
            -location [micron_location $driver] -buffer_name eco_far -net_name eco_far_net
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $loads]} {
        insert_buffer -buffer_cell $far_buffer_cell -load_pins $loads \
            -location [micron_location [$inst getLocation]] -buffer_name eco_far -net_name eco_far_net
    }
}
set far_buffers {}
foreach inst [$block getInsts] {
    if {[string match eco_far* [$inst getName]]} {
        lappend far_buffers $inst
        lappend new_insts $inst
        dict set patch_names [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                touch [$iterm getNet]
            }
        }
    }
}
puts "eco: [llength $far_buffers] buffers on the data wires of flops placed beside their leaves"
if {[llength $far_buffers]} {
    detailed_placement -max_displacement {500 100}
    check_placement
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The next element of a chain from a net: a scan data pin, a buffer or delay
# cell on the way to one, or a scan output port.
proc chain_hop {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list $bterm ""]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            return [list $iterm $inst]
        }
        if {[string match sg13g2_dlygate* $master] || [string match sg13g2_buf_* $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lassign [chain_hop $output] hop next
                if {$hop ne ""} {
                    return [list $iterm $next]
                }
            }
        }
    }
    return [list "" ""]
}

set chain_flops {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set flops {}
    while {$net ne "NULL"} {
        lassign [chain_hop $net] hop next
        if {$next eq ""} {
            break
        }
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    if {[llength $flops] && [lsearch -exact $core_tree [[[lindex $flops 0] findITerm CLK] getNet]] >= 0} {
        lappend chain_flops {*}$flops
    }
}
puts "eco: [llength $chain_flops] flip-flops on the clk_core chains"

foreach item $new_flops {
    set inst [lindex $item 0]
    set best ""
    foreach flop $chain_flops {
        set output [[$flop findITerm Q] getNet]
        if {[load_count $output] >= $fanout_limit} {
            continue
        }
        set far [distance [$flop getLocation] [$inst getLocation]]
        if {$best eq "" || $far < $best_distance} {
            set best $flop
            set best_distance $far
        }
    }
    set previous [[$best findITerm Q] getNet]
    lassign [chain_hop $previous] hop next
    $hop disconnect
    $hop connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $previous
    set enable ""
    set by_distance {}
    foreach flop $chain_flops {
        lappend by_distance [list [distance [$flop getLocation] [$inst getLocation]] $flop]
    }
    foreach item [lsort -integer -index 0 $by_distance] {
        set candidate [[[lindex $item 1] findITerm SCE] getNet]
        if {$candidate ne "NULL" && [load_count $candidate] < $fanout_limit} {
            set enable $candidate
            break
        }
    }
    [$inst findITerm SCE] connect $enable
    foreach net [list $previous [[$inst findITerm Q] getNet] $enable] {
        touch $net
    }
    lappend chain_flops $inst
    puts [format "eco: %s follows %s in its chain, %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------
foreach net [dict values $touched] {
    if {[$block findNet [$net getName]] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt

# -----------------------------------------------------------------------------
# Slew on base nets that the patch joined
# -----------------------------------------------------------------------------
# A base driver now also drives patch loads, at times far away: in run R3 a
# base gate read 1.543 ns at slow with a patch cell on its net, against the
# 1.1 ns limit of the SDC. Base drivers stay as they are, so a strong buffer
# beside the driver takes the patch loads of each touched net that reads
# more than 80% of the limit on the global routes. Nets with patch drivers
# are left to repair_design below.
set data_slew_limit ""
set sdc_file [open $::env(SDC_FILE)]
foreach line [split [read $sdc_file] "\n"] {
    regexp {^set_max_transition ([0-9.]+) \[current_design\]} $line -> data_slew_limit
}
close $sdc_file
if {$data_slew_limit eq ""} {
    error "no data transition limit in $::env(SDC_FILE)"
}
proc slew_nets {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition $::data_slew_limit [current_design]
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}
estimate_parasitics -global_routing
global_route -start_incremental
set slew_buffers 0
foreach net [slew_nets [expr {0.8 * $data_slew_limit}]] {
    if {![dict exists $touched [$net getName]]} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[dict exists $patch_names $name]} {
            lappend loads [get_pins "$name/[[$iterm getMTerm] getName]"]
        }
    }
    if {$driver eq "" || [dict exists $patch_names [[$driver getInst] getName]] || ![llength $loads]} {
        continue
    }
    insert_buffer -buffer_cell $far_buffer_cell -load_pins $loads \
        -location [micron_location [[$driver getInst] getLocation]] \
        -buffer_name eco_slew -net_name eco_slew_net
    incr slew_buffers
    puts "eco: [$net getName] gives its [llength $loads] patch loads to a buffer beside its driver"
}
foreach inst [$block getInsts] {
    if {[string match eco_slew* [$inst getName]] && ![dict exists $patch_names [$inst getName]]} {
        lappend new_insts $inst
        dict set patch_names [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                touch [$iterm getNet]
            }
        }
    }
}
puts "eco: $slew_buffers buffers take patch loads off base nets"
detailed_placement -max_displacement {500 100}
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion_slew.rpt

# -----------------------------------------------------------------------------
# Timing repair on the patch
# -----------------------------------------------------------------------------
# Only the cells and nets of the patch may be resized or buffered: every
# other cell and net is dont_touch while repair runs, so no routed wire of the
# base changes.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >  $reports_dir/eco_global.rpt
report_worst_slack -min -digits 3 >> $reports_dir/eco_global.rpt

set base_count [llength [$block getInsts]]
set held_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $patch_names [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

global_route -start_incremental

# Slew on the patch's own nets, repaired to 80% of the limit as placement
# does: the patch's cells are sized and its nets buffered, while base cells
# are held. The resizer cannot put a buffer in front of a held cell
# (RSZ-3006), so a touched net with base loads is held as well while
# repair_design runs; the buffers above serve the base nets.
set_max_fanout $fanout_limit [current_design]
set base_load_nets {}
foreach net [dict values $touched] {
    if {[$block findNet [$net getName]] eq "NULL" || [$net isDoNotTouch]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![dict exists $patch_names [[$iterm getInst] getName]]} {
            $net setDoNotTouch 1
            lappend base_load_nets $net
            break
        }
    }
}
repair_design -slew_margin 20 -cap_margin 20
foreach net $base_load_nets {
    $net setDoNotTouch 0
}
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports_dir/eco_slew.rpt

# Sign-off counts the port budgets from the clock arrival at the port's own
# registers, up to 1 ns later than the tree's mean that this estimate uses,
# and read the beam_ready paths of the patch 0.7 ns short. Hence the margin.
repair_timing -setup -setup_margin 1.0
repair_timing -hold -hold_margin 0.08

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_placement -max_displacement {500 100}

# -----------------------------------------------------------------------------
# Patch pins under held clock wires
# -----------------------------------------------------------------------------
# The route holds every base clock wire (eco/eco_route.tcl), so a signal
# pin of a patch cell under a clock wire on Metal2 may have no access left:
# a first trial ended with three such shorts. Such a cell moves along its
# row to the nearest free place where none of its signal pins lies under
# one. A leaf's wire waits on its copy net by now.
set held_clock [dict create]
foreach port {clk_core clk_sample} {
    foreach net [clock_nets [[$block findBTerm $port] getNet]] {
        dict set held_clock [$net getName] 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $patch_names [$net getName]]} {
        dict set held_clock [$net getName] 1
    }
}

set bin_size [expr {10 * $dbu}]
proc add_to_bins {bins_name box item} {
    upvar $bins_name bins
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
        for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
            dict lappend bins $bx,$by $item
        }
    }
}
proc overlaps {bins box {skip ""}} {
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
        for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
            if {![dict exists $bins $bx,$by]} {
                continue
            }
            foreach item [dict get $bins $bx,$by] {
                lassign $item a1 b1 a2 b2 name
                if {$name ne $skip && $a1 < $x2 && $x1 < $a2 && $b1 < $y2 && $y1 < $b2} {
                    return 1
                }
            }
        }
    }
    return 0
}

set clock_metal2 [dict create]
foreach name [dict keys $held_clock] {
    set net [$block findNet $name]
    set copy [$block findNet eco_leaf_wire.$name]
    set wire [expr {$copy ne "NULL" ? [$copy getWire] : [$net getWire]}]
    if {$wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || ![regexp {^Via[12]} [$via getName]]} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
                continue
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            add_to_bins clock_metal2 $box [concat $box $name]
        }
    }
}

set placed [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    add_to_bins placed $box [concat $box [list [$inst getName]]]
}

proc blocked_pins {inst dx} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [dict exists $::held_clock [$net getName]]} {
            continue
        }
        set box [$iterm getBBox]
        if {[overlaps $::clock_metal2 [list [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]]]} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    return $pins
}

# Candidate places lie in the cell's own row and the three rows above and
# below, nearest first, each in the orientation of its row.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set moved_cells 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    set pins [blocked_pins $inst 0]
    if {![llength $pins]} {
        continue
    }
    lassign [$inst getLocation] x0 y0
    set orient0 [$inst getOrient]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set step [[[$inst getMaster] getSite] getWidth]
    set candidates {}
    foreach row_count {0 1 -1 2 -2 3 -3} {
        set y [expr {$y0 + $row_count * $height}]
        if {![dict exists $rows $y]} {
            continue
        }
        for {set count -80} {$count <= 80} {incr count} {
            set x [expr {$x0 + $count * $step}]
            foreach segment [dict get $rows $y] {
                lassign $segment row_x1 row_x2 orient
                if {$x >= $row_x1 && $x + $width <= $row_x2 && ($count != 0 || $row_count != 0)} {
                    lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $orient]
                }
            }
        }
    }
    set found 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        set box [$inst getBBox]
        set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![overlaps $placed $box [$inst getName]] && ![llength [blocked_pins $inst 0]]} {
            set found 1
            break
        }
    }
    if {!$found} {
        $inst setOrient $orient0
        $inst setLocation $x0 $y0
        error "eco: no free place for [$inst getName] near its own clear of clock wires"
    }
    add_to_bins placed $box [concat $box [list [$inst getName]]]
    incr moved_cells
    puts [format "eco: %s moved %.2f um, %.2f um, pins %s were under clock wires" [$inst getName] \
        [expr {($x - $x0) / double($dbu)}] [expr {($y - $y0) / double($dbu)}] [join $pins ,]]
}
puts "eco: $moved_cells patch cells moved clear of clock wires"
check_placement

global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion_repair.rpt
puts "eco: [expr {[llength [$block getInsts]] - $base_count}] instances added by repair"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $reports_dir/eco_global.rpt
report_worst_slack -min -digits 3 >> $reports_dir/eco_global.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -digits 3 >> $reports_dir/eco_global.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_*]] -digits 3 >> $reports_dir/eco_global.rpt
check_placement

# -----------------------------------------------------------------------------
# Route plan
# -----------------------------------------------------------------------------
# Neither pin_access on the block nor antenna repair on the global routes
# runs here: either makes the router take up every base net (run H1).
set plan [open $reports_dir/eco_route_plan.txt w]
foreach name [lsort [dict keys $held_clock]] {
    puts $plan "held $name"
}
foreach join $clock_joins {
    puts $plan "join [join $join { }]"
}
foreach name $firm {
    puts $plan "firm $name"
}
foreach name $locked {
    puts $plan "locked $name"
}
close $plan

set leaves [open $reports_dir/eco_clock_leaves.txt w]
puts $leaves "# clock leaves that gain a new flop, from eco/eco.tcl"
foreach name [lsort -unique [lmap join $clock_joins {lindex $join 0}]] {
    puts $leaves $name
}
close $leaves
puts "eco: [dict size $held_clock] clock nets held, [llength $clock_joins] new flops joined by stubs"

write_db     $flow_dir/eco_grt.odb
write_def    $flow_dir/eco_grt.def
write_guides $flow_dir/eco_grt.guide
