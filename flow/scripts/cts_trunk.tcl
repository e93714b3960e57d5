# =============================================================================
# cts_trunk.tcl : pin-rooted clock trunks, cluster trees and balance
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan by query
# -----------------------------------------------------------------------------
# Every coordinate below is in die microns and comes from the placed macros,
# the rows and the clock pins, so the trunk follows the floorplan.
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

set staves {}
set north_row {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set entry [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
                    [microns [$box yMax]] [$inst getOrient]]
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
        lappend staves $entry
    } else {
        lappend north_row $entry
    }
}

# stave columns and the gaps between them
set column_left [lsort -real -unique [lmap stave $staves {lindex $stave 0}]]
set column_right [lsort -real -unique [lmap stave $staves {lindex $stave 2}]]
set array_left  [lindex $column_left 0]
set array_right [lindex $column_right end]
set array_top   [tcl::mathfunc::max {*}[lmap stave $staves {lindex $stave 3}]]
set column_centres {}
foreach left $column_left right $column_right {
    lappend column_centres [expr {($left + $right) / 2}]
}
set column_bounds {}
foreach right [lrange $column_right 0 end-1] left [lrange $column_left 1 end] {
    lappend column_bounds [expr {($right + $left) / 2}]
}

# Channels lie between a flipped stave memory and the upright one above it,
# which face each other with their pin edges. The pairs are split halfway
# across the gap between them.
set first_column [lsort -real -index 1 [lsearch -all -inline -real -index 0 $staves $array_left]]
set channel_centres {}
set pair_bounds {}
foreach lower [lrange $first_column 0 end-1] upper [lrange $first_column 1 end] {
    set gap_centre [expr {([lindex $lower 3] + [lindex $upper 1]) / 2}]
    if {[lindex $lower 4] eq "MX" && [lindex $upper 4] eq "R0"} {
        lappend channel_centres $gap_centre
    } else {
        lappend pair_bounds $gap_centre
    }
}

# row segments beside the stave array (the ingress strip and the east region)
# and the first row of the north band
set strip_right  $array_left
set strip_left   $array_left
set east_left    [microns [[$block getCoreArea] xMax]]
set band_bottom  [microns [[$block getCoreArea] yMax]]
set row_at_array [expr {([lindex $first_column 0 1] + [lindex $first_column 0 3]) / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] >= $array_top && [microns [$box xMin]] < $array_left} {
        set band_bottom [tcl::mathfunc::min $band_bottom [microns [$box yMin]]]
    }
    if {[microns [$box yMin]] > $row_at_array || [microns [$box yMax]] < $row_at_array} {
        continue
    }
    if {[microns [$box xMax]] <= $array_left} {
        set strip_left  [microns [$box xMin]]
        set strip_right [microns [$box xMax]]
    } elseif {[microns [$box xMin]] >= $array_right} {
        set east_left [tcl::mathfunc::min $east_left [microns [$box xMin]]]
    }
}
set strip_centre [expr {($strip_left + $strip_right) / 2}]
set east_bound   [expr {($array_right + $east_left) / 2}]

# north band, between the stave array and the north row
set north_row_bottom [tcl::mathfunc::min {*}[lmap macro $north_row {lindex $macro 1}]]
set band_centre [expr {($array_top + $north_row_bottom) / 2}]
set band_bound  [expr {($array_top + $band_bottom) / 2}]

# The root repeater stands in the row nearest the clock's pin.
proc pin_height {port} {
    set pin_box [[$::block findBTerm $port] getBBox]
    return [expr {max([microns [$pin_box yMin]], [microns [[$::block getCoreArea] yMin]])}]
}

lassign $channel_centres south_y north_y
set middle_x [lindex $column_centres 1]
set die_top  [microns [[$block getDieArea] yMax]]
set die_right [microns [[$block getDieArea] xMax]]

# -----------------------------------------------------------------------------
# Trunk repeaters
# -----------------------------------------------------------------------------
# The spine climbs the ingress strip from the pin, and each branch runs east
# along the row band of a stave channel or the north band, so every repeater
# lands in rows. The clock gates of the east region head the latest branches,
# so they get a feed of their own from the north channel spine node, three
# repeaters from the pin. The root stands at the height of the clock's pin.
set trunk_repeaters [list \
    root         $strip_centre pin          clock \
    spine_south  $strip_centre $south_y     root \
    spine_north  $strip_centre $north_y     root \
    spine_band   $strip_centre $band_centre spine_north \
    south        $middle_x     $south_y     spine_south \
    north        $middle_x     $north_y     spine_north \
    band         $middle_x     $band_centre spine_band \
    east_feed    $middle_x     $north_y     spine_north \
    east         $east_left    $north_y     north]

# -----------------------------------------------------------------------------
# Tap regions
# -----------------------------------------------------------------------------
# A clock pin goes to the first tap whose box holds it. Boxes are x and y
# ranges in um: the column gaps split the channels and the north band into
# thirds, the pairs are split halfway between them, and the east region and
# the north band start halfway between the array and their first rows.
lassign $column_bounds west_bound middle_bound
lassign $pair_bounds pair_bound
set trunk_taps [list \
    ingress      0              $array_left    0            $die_top     root \
    south_west   $array_left    $west_bound    0            $pair_bound  spine_south \
    south_middle $west_bound    $middle_bound  0            $pair_bound  south \
    south_east   $middle_bound  $east_bound    0            $pair_bound  south \
    north_west   $array_left    $west_bound    $pair_bound  $band_bound  spine_north \
    north_middle $west_bound    $middle_bound  $pair_bound  $band_bound  north \
    north_east   $middle_bound  $east_bound    $pair_bound  $band_bound  north \
    band_west    $array_left    $west_bound    $band_bound  $die_top     spine_band \
    band_middle  $west_bound    $middle_bound  $band_bound  $die_top     band \
    band_east    $middle_bound  $east_bound    $band_bound  $die_top     band \
    east_south   $east_bound    $die_right     0            $pair_bound  east \
    east_middle  $east_bound    $die_right     $pair_bound  $band_bound  east \
    east_north   $east_bound    $die_right     $band_bound  $die_top     east]

# Clock gates west of the east region hang on the north band's repeater,
# those in the east region on their own feed.
set gate_taps [list \
    gates_band   0              $east_bound    0            $die_top     band \
    gates_east   $east_bound    $die_right     0            $die_top     east_feed]

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

proc trunk_buffer {name x y} {
    set inst [odb::dbInst_create $::block $::trunk_master clkbuf_trunk_$name]
    set net  [odb::dbNet_create $::block clknet_trunk_$name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc trunk_input {parent} {
    if {$parent in {clk_core clk_sample}} {
        return [$::block findNet $parent]
    }
    return [$::block findNet clknet_trunk_$parent]
}

proc region_of {taps x y} {
    foreach {name x_min x_max y_min y_max parent} $taps {
        if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
            return $name
        }
    }
    error "no tap region holds $x $y"
}

proc centre_of {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc inst_location {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

# -----------------------------------------------------------------------------
# Cluster trees
# -----------------------------------------------------------------------------
# Splits a list of {object x y} into groups of at most 8 by halving along the
# longer side of their bounding box, so that every group is compact.
proc split_groups {items} {
    set count [llength $items]
    if {$count <= 8} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set groups [expr {($count + 7) / 8}]
    set cut    [expr {int(round($count * double($groups / 2) / $groups))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]]] \
                   [split_groups [lrange $sorted $cut end]]]
}

set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set tree_index 0

proc tree_buffer {master x y} {
    set inst [odb::dbInst_create $::block $master "clkbuf_tree_$::tree_index"]
    set net  [odb::dbNet_create $::block "clknet_tree_$::tree_index"]
    incr ::tree_index
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Puts the sinks of a net below clusters of at most 8, then groups of at most
# 8 of those buffers, until the net drives 8 loads or fewer. Leaves are
# sg13g2_buf_8 at the centre of their sinks, upper levels sg13g2_buf_16. This
# takes as few levels as the fanout limit allows: 3 for the lanes' 320
# registers, where the builder's H-tree took 5 and left 0.2 ns of spread in
# a region tap.
proc cluster_tree {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [list $iterm {*}[pin_location $iterm]]
        }
    }
    set master $::leaf_master
    while {[llength $items] > 8} {
        set next {}
        foreach group [split_groups $items] {
            set buffer [tree_buffer $master {*}[centre_of $group]]
            set group_net [[$buffer findITerm X] getNet]
            foreach item $group {
                set object [lindex $item 0]
                set iterm [expr {[string match *dbITerm* $object] ? $object : [$object findITerm A]}]
                $iterm disconnect
                $iterm connect $group_net
            }
            lappend next [list $buffer {*}[centre_of $group]]
        }
        set items $next
        set master $::trunk_master
    }
    foreach item $items {
        set object [lindex $item 0]
        if {![string match *dbITerm* $object]} {
            set iterm [$object findITerm A]
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# -----------------------------------------------------------------------------
# Trunk of one clock
# -----------------------------------------------------------------------------
# Builds the repeaters that lead to a tap with sinks or to one of the feeds,
# then one tap for each region that holds sinks, all named with the prefix.
# Each sink (iterm, x, y) moves to its tap, which stands at the centre of its
# sinks and heads a cluster tree. That centre lies in rows for every region.
set clock_branches [dict create]

proc build_trunk {clock prefix sinks {feeds {}}} {
    set parents [dict create]
    foreach {name x y parent} $::trunk_repeaters {
        dict set parents $name $parent
    }
    foreach {name x_min x_max y_min y_max parent} $::trunk_taps {
        dict set parents $name $parent
        dict set parents ${name}_memory $parent
    }
    set needed {}
    foreach parent [concat [lmap tap [dict keys $sinks] {dict get $parents $tap}] $feeds] {
        while {[dict exists $parents $parent] && $parent ni $needed} {
            lappend needed $parent
            set parent [dict get $parents $parent]
        }
    }
    foreach {name x y parent} $::trunk_repeaters {
        if {$name ni $needed} {
            continue
        }
        if {$y eq "pin"} {
            set y [pin_height $clock]
        }
        set inst [trunk_buffer $prefix$name $x $y]
        [$inst findITerm A] connect [trunk_input [expr {$parent eq "clock" ? $clock : "$prefix$parent"}]]
        puts [format "repeater %-20s x %7.1f y %7.1f" $prefix$name $x $y]
    }
    foreach tap [lsort [dict keys $sinks]] {
        set tap_sinks [dict get $sinks $tap]
        set centre [centre_of $tap_sinks]
        set inst [trunk_buffer $prefix$tap {*}$centre]
        [$inst findITerm A] connect [trunk_input $prefix[dict get $parents $tap]]
        set net [[$inst findITerm X] getNet]
        foreach sink $tap_sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        dict lappend ::clock_branches $clock $inst A
        cluster_tree $net
        puts [format "tap %-24s %5d sinks  x %7.1f y %7.1f" $prefix$tap [llength $tap_sinks] {*}$centre]
    }
}

# -----------------------------------------------------------------------------
# Core clock trunk
# -----------------------------------------------------------------------------
# The SRAM read clocks are sinks like the registers, so each joins a leaf
# cluster with the capture registers beside its pins.
set core_sinks [dict create]
set gate_sinks [dict create]
foreach iterm [[$block findNet clk_core] getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    lassign [pin_location $iterm] x y
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict lappend gate_sinks [region_of $gate_taps $x $y] [list $inst $x $y]
    } else {
        dict lappend core_sinks [region_of $trunk_taps $x $y] [list $iterm $x $y]
    }
}
build_trunk clk_core "" $core_sinks [lmap {name x_min x_max y_min y_max parent} $gate_taps {set parent}]

# -----------------------------------------------------------------------------
# Sample clock trunk
# -----------------------------------------------------------------------------
# clk_sample takes the same spine and regions from its own pin. The write
# clocks of the stave memories get a tap of their own in each channel third,
# because their wrappers hold no clk_sample register. They are balanced with
# the ingress registers that write them.
set sample_sinks [dict create]
foreach iterm [[$block findNet clk_sample] getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [pin_location $iterm] x y
    set tap [region_of $trunk_taps $x $y]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set tap ${tap}_memory
    }
    dict lappend sample_sinks $tap [list $iterm $x $y]
}
build_trunk clk_sample sample_ $sample_sinks

# -----------------------------------------------------------------------------
# Clock gate feeds
# -----------------------------------------------------------------------------
# A gate that clocks more than 64 registers heads a deep subtree and hangs
# on its hub directly. Smaller gates share a buffer per group of 8, which
# costs them the level that their shallower subtree saves.
set gate_groups [dict create]
foreach {name x_min x_max y_min y_max parent} $gate_taps {
    if {![dict exists $gate_sinks $name]} {
        continue
    }
    set gates [dict get $gate_sinks $name]
    set hub [trunk_buffer $name {*}[centre_of $gates]]
    [$hub findITerm A] connect [trunk_input $parent]
    set deep {}
    set shallow {}
    foreach gate $gates {
        set loads 0
        foreach iterm [[[[lindex $gate 0] findITerm GCLK] getNet] getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads > 64} {
            lappend deep $gate
        } else {
            lappend shallow $gate
        }
    }
    foreach gate $deep {
        set iterm [[lindex $gate 0] findITerm CLK]
        $iterm disconnect
        $iterm connect [[$hub findITerm X] getNet]
        dict lappend clock_branches clk_core [lindex $gate 0] CLK
    }
    set index 0
    foreach group [expr {[llength $shallow] ? [split_groups $shallow] : {}}] {
        set feed [trunk_buffer ${name}_$index {*}[centre_of $group]]
        [$feed findITerm A] connect [[$hub findITerm X] getNet]
        foreach gate $group {
            set iterm [[lindex $gate 0] findITerm CLK]
            $iterm disconnect
            $iterm connect [[$feed findITerm X] getNet]
        }
        dict set gate_groups [$feed getName] [lmap gate $group {lindex $gate 0}]
        dict lappend clock_branches clk_core $feed A
        incr index
    }
    puts [format "gate hub %-12s %2d deep, %2d shallow gates in %d groups" $name \
        [llength $deep] [llength $shallow] $index]
}

# -----------------------------------------------------------------------------
# Gated subtrees
# -----------------------------------------------------------------------------
# A clock gate drives a single buffer beside it, the root of its cluster tree.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set root [tree_buffer $trunk_master {*}[inst_location $inst]]
    set root_net [[$root findITerm X] getNet]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    [$root findITerm A] connect $gated_net
    cluster_tree $root_net
}
puts "cluster tree buffers: $tree_index"

# -----------------------------------------------------------------------------
# Tap balance
# -----------------------------------------------------------------------------
# Delay buffers go in front of early branches in two steps: each small clock
# gate up to the latest of its feed, then each tap, deep clock gate and feed
# of small gates up to the latest one of its clock.
#
# Branches are compared on their latest slow arrival plus a quarter of their
# latest fast one. A chain of delay buffers is about 2.4 times slower at the
# slow corner than at the fast one, the trunk about 2.0 times, so a branch
# padded to match the sum of both corners arrived about 0.2 ns late at the
# slow corner, where the limits are tight. The fast corner, whose skew is
# about half, gets the rest of the error.
#
# The target is the latest branch before any padding, and each round rounds
# the gap to whole buffers, so that no branch is padded more than half a
# buffer past it. A target that followed the latest branch rose by about
# 0.1 ns a round, since some branch always overshot by a fraction of a
# buffer.
set delay_cell       sg13g2_buf_2
set delay_per_buffer 0.12
set fast_weight      0.25

proc sinks_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set out_net [[$inst findITerm X] getNet]
                if {$out_net ne "NULL"} {
                    lappend nets $out_net
                }
            } elseif {$master eq "sg13g2_slgcp_1"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $found
}

# Latest slow and latest fast arrival of a clock over the pins, in ns.
proc arrivals {pins clock} {
    set latest [dict create slow 0.0 fast 0.0]
    foreach pin $pins {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ (slow|fast) \\S+ $clock \\^" [$path tag] -> corner]
                    && [$path arrival] > [dict get $latest $corner]} {
                dict set latest $corner [$path arrival]
            }
        }
        $paths finish
    }
    return [list [expr {[dict get $latest slow] * 1e9}] [expr {[dict get $latest fast] * 1e9}]]
}

proc delay_branch {inst pin_name count} {
    set pin [get_pins "[$inst getName]/$pin_name"]
    lassign [$inst getLocation] x y
    set location [list [microns $x] [microns $y]]
    for {set step 0} {$step < $count} {incr step} {
        set net [[$inst findITerm $pin_name] getNet]
        insert_buffer -buffer_cell $::delay_cell -net [$net getName] -load_pins $pin \
            -location $location -buffer_name "clkdelay_$::delay_index" \
            -net_name "clknet_delay_$::delay_index"
        incr ::delay_index
    }
}

# Brings every branch of each group (instance, pin, sink pins) up to the
# latest one of its group on the clock, in rounds. Returns the number of
# buffers added.
proc delay_branches {groups clock label log} {
    set total 0
    for {set round 1} {$round <= 8} {incr round} {
        sta::worst_slack_cmd max
        set added 0
        foreach branches $groups group_index [lsearch -all $groups *] {
            set metric [dict create]
            set corners [dict create]
            foreach {inst pin_name sinks} $branches {
                lassign [arrivals $sinks $clock] slow fast
                dict set metric $inst [expr {$slow + $::fast_weight * $fast}]
                dict set corners $inst [list $slow $fast]
            }
            if {$round == 1} {
                set target($group_index) [tcl::mathfunc::max {*}[dict values $metric]]
            }
            foreach {inst pin_name sinks} $branches {
                set gap [expr {$target($group_index) - [dict get $metric $inst]}]
                puts $log [format "%-5s round %d  %-48s slow %6.3f fast %6.3f ns  gap %6.3f" \
                    $label $round [$inst getName] {*}[dict get $corners $inst] $gap]
                set count [expr {int(round($gap / $::delay_per_buffer))}]
                if {$count > 0} {
                    delay_branch $inst $pin_name $count
                    incr added $count
                }
            }
        }
        incr total $added
        if {!$added} {
            break
        }

        # Each chain is inserted at one spot and spread by the legalizer,
        # which lengthens its wires, so the next round sees legal places.
        detailed_placement
        estimate_parasitics -placement
    }
    return $total
}

proc balance_taps {} {
    set ::delay_index 0
    set log [open $::reports_dir/cts_tap_balance.rpt w]

    # small clock gates of one feed
    set groups {}
    dict for {feed gates} $::gate_groups {
        set branches {}
        foreach gate $gates {
            lappend branches $gate CLK [sinks_below [[$gate findITerm GCLK] getNet]]
        }
        lappend groups $branches
    }
    delay_branches $groups clk_core gate $log

    # every branch of a clock
    dict for {clock taps} $::clock_branches {
        set branches {}
        foreach {inst pin_name} $taps {
            set out_pin [expr {$pin_name eq "CLK" ? "GCLK" : "X"}]
            lappend branches $inst $pin_name [sinks_below [[$inst findITerm $out_pin] getNet]]
        }
        delay_branches [list $branches] $clock tap $log
    }

    puts $log "delay buffers: $::delay_index"
    close $log
    puts "tap balance: $::delay_index delay buffers"
    detailed_placement
}
