# =============================================================================
# cts_trunk.tcl : pin-rooted core clock trunk, taps and balance
# =============================================================================

# -----------------------------------------------------------------------------
# Trunk repeaters
# -----------------------------------------------------------------------------
# Die coordinates in um. The spine climbs the ingress strip from the pin, and
# each branch runs along the row band of a stave channel or the north band,
# so every repeater lands in rows without legalization moving it far.
set trunk_repeaters {
    spine_0    60    60   clk_core
    spine_1    60   341   spine_0
    spine_2    60   980   spine_1
    spine_3    60  1530   spine_2
    south     1238   341   spine_1
    north     1238   980   spine_2
    band      1238  1530   spine_3
    east      2420   980   north
}

# -----------------------------------------------------------------------------
# Tap regions
# -----------------------------------------------------------------------------
# A register clock pin goes to the first tap whose box holds its cell. Boxes
# are x and y ranges in um. The column gaps (x 835 to 895 and 1581 to 1641)
# split the channels and the north band into thirds. Clock gates get taps of
# their own, so that their branches can be delayed apart from the free
# registers beside them. The lane and delay generator gates are split from
# the egress gates at x 2480, because they head the latest branches.
set trunk_taps {
    ingress        0   150     0  2004   spine_2
    south_west   150   860     0   660   spine_1
    south_middle 860  1600     0   660   south
    south_east  1600  2366     0   660   south
    north_west   150   860   660  1290   spine_2
    north_middle 860  1600   660  1290   north
    north_east  1600  2366   660  1290   north
    band_west    150   860  1290  2004   spine_3
    band_middle  860  1600  1290  2004   band
    band_east   1600  2366  1290  2004   band
    east_south  2366  2990     0   660   east
    east_middle 2366  2990   660  1290   east
    east_north  2366  2990  1290  2004   east
}
set gate_taps {
    gates_band     0  2366     0  2004   band
    gates_lane  2366  2480     0  2004   east
    gates_egress 2480 2990     0  2004   east
}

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
    if {$parent eq "clk_core"} {
        return [$::block findNet clk_core]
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

# -----------------------------------------------------------------------------
# Sinks to their regions
# -----------------------------------------------------------------------------
set core_net  [$block findNet clk_core]
set tap_sinks [dict create]
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set tap [region_of $gate_taps $x $y]
    } else {
        set tap [region_of $trunk_taps $x $y]
    }
    dict lappend tap_sinks $tap [list $iterm $x $y]
}

# -----------------------------------------------------------------------------
# Repeaters and taps
# -----------------------------------------------------------------------------
foreach {name x y parent} $trunk_repeaters {
    set inst [trunk_buffer $name $x $y]
    [$inst findITerm A] connect [trunk_input $parent]
}

# A tap stands at the centre of its sinks, which lies in rows for every
# region above. A tap with at most 8 sinks drives them directly and is kept
# off the builder's list, which saves the two levels of a root buffer and a
# cluster buffer.
set tap_nets     {}
set subtree_nets {}
foreach {name x_min x_max y_min y_max parent} [concat $trunk_taps $gate_taps] {
    if {![dict exists $tap_sinks $name]} {
        continue
    }
    set sinks  [dict get $tap_sinks $name]
    set centre [list 0.0 0.0]
    foreach sink $sinks {
        lassign $sink iterm x y
        lset centre 0 [expr {[lindex $centre 0] + $x / [llength $sinks]}]
        lset centre 1 [expr {[lindex $centre 1] + $y / [llength $sinks]}]
    }
    set inst [trunk_buffer $name {*}$centre]
    [$inst findITerm A] connect [trunk_input $parent]
    set net [[$inst findITerm X] getNet]
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets [$net getName]
    if {[llength $sinks] > 8} {
        lappend subtree_nets [$net getName]
    }
    puts [format "tap %-14s %5d sinks  x %7.1f y %7.1f" $name [llength $sinks] {*}$centre]
}

# -----------------------------------------------------------------------------
# Subtrees below the taps
# -----------------------------------------------------------------------------
# Only the listed nets get a tree, so the gated clocks and clk_sample are
# listed with the taps. The trunk nets are left out, which keeps the builder
# from buffering them again. Names are joined by spaces rather than passed as
# a Tcl list, since a list escapes the brackets of the egress gate nets.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend subtree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend subtree_nets clk_sample

# Leaf clusters of at most 8 sinks for the Liberty fanout limit, which binds
# clock nets too, and buffers every 200 um so that no branch point drives 16
# or 32 loads. The tree is built without non-default rules, which
# repair_timing cannot handle (ODB-0445). Obstruction awareness stays off,
# since it moved branch points over the stave array out into the north band.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

clock_tree_synthesis \
    -clk_nets                    [join $subtree_nets " "] \
    -root_buf                    sg13g2_buf_16 \
    -buf_list                    $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size        8 \
    -distance_between_buffers    200 \
    -apply_ndr                   none \
    -no_obstruction_aware \
    -repair_clock_nets

# -----------------------------------------------------------------------------
# Tap balance
# -----------------------------------------------------------------------------
# The builder balances each subtree on its own, and the trunk reaches the taps
# over different lengths. Delay buffers go in front of the early branches:
# first in front of each clock gate up to the latest gate of its tap, then in
# front of each tap up to the latest tap.
#
# Branches are compared on the sum of their slow and fast arrivals. A buffer
# chain is about 2.1 times slower at the slow corner, the wire of the trunk
# only about 1.7 times, so a chain matched at the slow corner leaves its
# branch early at the fast one. Matching the sum splits that error between
# the corners. A branch within 0.15 ns of its target is left alone, and each
# round assumes 0.3 ns of sum a buffer, more than a buffer gives here, so the
# rounds approach the target from below.
set delay_cell       sg13g2_buf_2
set delay_per_buffer 0.3
set delay_tolerance  0.15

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

# Latest slow plus latest fast arrival of clk_core over the pins, in ns.
proc arrival_sum {pins} {
    set latest [dict create slow 0.0 fast 0.0]
    foreach pin $pins {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (slow|fast) \S+ clk_core \^} [$path tag] -> corner]
                    && [$path arrival] > [dict get $latest $corner]} {
                dict set latest $corner [$path arrival]
            }
        }
        $paths finish
    }
    return [expr {([dict get $latest slow] + [dict get $latest fast]) * 1e9}]
}

proc delay_branch {inst pin_name count} {
    set pin [get_pins "[$inst getName]/$pin_name"]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    for {set step 0} {$step < $count} {incr step} {
        set net [[$inst findITerm $pin_name] getNet]
        insert_buffer -buffer_cell $::delay_cell -net [$net getName] -load_pins $pin \
            -location $location -buffer_name "clkdelay_$::delay_index" \
            -net_name "clknet_delay_$::delay_index"
        incr ::delay_index
    }
}

# Brings every branch of the dictionary (instance, pin, sink pins) up to the
# latest one, in rounds. Returns the number of buffers added.
proc delay_branches {branches label log} {
    set total 0
    for {set round 1} {$round <= 8} {incr round} {
        sta::worst_slack_cmd max
        set sums [dict create]
        foreach {inst pin_name sinks} $branches {
            dict set sums $inst [arrival_sum $sinks]
        }
        set target [tcl::mathfunc::max {*}[dict values $sums]]
        set added 0
        foreach {inst pin_name sinks} $branches {
            set gap [expr {$target - [dict get $sums $inst]}]
            puts $log [format "%-5s round %d  %-48s %6.3f ns  gap %6.3f" $label $round \
                [$inst getName] [dict get $sums $inst] $gap]
            if {$gap > $::delay_tolerance} {
                set count [expr {max(1, int($gap / $::delay_per_buffer))}]
                delay_branch $inst $pin_name $count
                incr added $count
            }
        }
        estimate_parasitics -placement
        incr total $added
        if {!$added} {
            break
        }
    }
    return $total
}

# The trunk tap above a gate, up through the buffers in front of it.
proc trunk_tap_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "no trunk tap above [$inst getName]"
        }
        set name [[$driver getInst] getName]
        if {[string match clkbuf_trunk_* $name]} {
            return $name
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc balance_taps {} {
    set ::delay_index 0
    set log [open $::reports_dir/cts_tap_balance.rpt w]

    # clock gates of one tap against each other
    set groups [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            dict lappend groups [trunk_tap_of $inst] $inst CLK [sinks_below [[$inst findITerm GCLK] getNet]]
        }
    }
    dict for {tap branches} $groups {
        if {[llength $branches] > 3} {
            delay_branches $branches gate $log
        }
    }

    # taps against the latest tap
    set branches {}
    foreach tap_name $::tap_nets {
        set inst [[[$::block findNet $tap_name] getFirstOutput] getInst]
        lappend branches $inst A [sinks_below [[$inst findITerm X] getNet]]
    }
    delay_branches $branches tap $log

    puts $log "delay buffers: $::delay_index"
    close $log
    puts "tap balance: $::delay_index delay buffers"
    detailed_placement
}
