# =============================================================================
# cts.tcl : clock trees and functional timing repair
# =============================================================================

source [file dirname [info script]]/load.tcl
load_stage $flow_dir/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach cell $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$cell]
}

# -----------------------------------------------------------------------------
# Wire estimate at sign-off's RC corners
# -----------------------------------------------------------------------------
# Sign-off extracts with the platform's nominal rules and scales capacitance
# by 1.12 at the slow corner and 0.88 at the fast one, so the estimate does
# the same. The nominal capacitance per layer (pF/um) was fitted to the
# extracted nets of clock and route trial run d. The platform's Metal5 value
# (8.6e-5) is less than half of it, which hid the slew and setup misses on
# the read network's long nets. Resistance is the platform's.
set layer_resistance  {Metal2 2.53519e-3 Metal3 1.54329e-3 Metal4 6.31424e-4 Metal5 6.84051e-4}
set layer_capacitance {Metal2 1.54e-4    Metal3 1.53e-4    Metal4 1.58e-4    Metal5 1.86e-4}

# The upper tree is routed on Metal4 and Metal5, so clock wires are estimated
# with Metal4 rather than the platform's mix of lower layers, which is about
# four times as resistive and made the builder over-buffer the trunk.
foreach {corner scale} {slow 1.12 fast 0.88} {
    dict for {layer resistance} $layer_resistance {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {[dict get $layer_capacitance $layer] * $scale}]
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
    set_wire_rc -corner $corner -clock  -layer Metal4
}

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of their flops. Their clock pins are taken off here and hung on the
# register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# -----------------------------------------------------------------------------
# Clock tree synthesis
# -----------------------------------------------------------------------------
source [file dirname [info script]]/cts_trunk.tcl

# Clock nets from both ports down through buffers and clock gates.
proc clock_nets_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set out_net NULL
            if {[string match sg13g2_buf_* $master]} {
                set out_net [[$inst findITerm X] getNet]
            } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                set out_net [[$inst findITerm GCLK] getNet]
            }
            if {$out_net ne "NULL"} {
                lappend nets $out_net
            }
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# -----------------------------------------------------------------------------
# An SRAM clock pin joins the leaf net that clocks most registers of its own
# memory wrapper, where that leaf has room below the fanout limit of 8. In
# trial run d the parents of every g_stave[9] leaf drove 8 loads, and a copy
# of a leaf of another branch clocked the macro 0.37 ns ahead of its
# registers. A pin whose wrapper leaves are all full gets its own copy of a
# leaf buffer, fed from the same parent net: a wrapper leaf when its parent
# has room, or else the nearest leaf. The copy is sized further down. A net
# never takes the name of an instance, since a SPEF reader then takes its
# nodes (NAME:1) for instance pins.
proc leaf_buffers_of {root_net} {
    set leaves {}
    set nets   [list $root_net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set out_net [[$inst findITerm X] getNet]
            if {$out_net eq "NULL"} {
                continue
            }
            set drives_flops 0
            foreach load [$out_net getITerms] {
                if {[string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                    set drives_flops 1
                }
            }
            if {$drives_flops} {
                lappend leaves $inst
            } else {
                lappend nets $out_net
            }
        }
    }
    return $leaves
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set sram_buffers {}
set sram_on_leaves 0
set index 0
foreach entry $sram_clock_pins {
    lassign $entry iterm net_name
    set pin_box [$iterm getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set wrapper [join [lrange [split [[$iterm getInst] getName] .] 0 end-1] .]
    set own_leaves {}
    set candidates {}
    foreach leaf [leaf_buffers_of [$block findNet $net_name]] {
        set leaf_net [[$leaf findITerm X] getNet]
        set own 0
        foreach load [$leaf_net getITerms] {
            if {[string first "$wrapper." [[$load getInst] getName]] == 0} {
                incr own
            }
        }
        if {$own && [load_count $leaf_net] < 8} {
            lappend own_leaves [list $own $leaf_net]
        }
        if {[load_count [[$leaf findITerm A] getNet]] >= 8} {
            continue
        }
        lassign [$leaf getLocation] x y
        lappend candidates [list $own [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
    }
    if {[llength $own_leaves]} {
        $iterm connect [lindex [lsort -integer -decreasing -index 0 $own_leaves] 0 1]
        incr sram_on_leaves
        continue
    }
    if {![llength $candidates]} {
        error "no leaf buffer of $net_name can take [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set chosen [lindex [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $candidates]] 0 2]

    set buffer [odb::dbInst_create $block [$chosen getMaster] clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$chosen findITerm A] getNet]
    [$buffer findITerm X] connect $net
    $iterm connect $net
    lassign [$chosen getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [list $buffer $iterm $net_name]
    incr index
}
puts "SRAM clock pins on a wrapper leaf: $sram_on_leaves, on a copied leaf buffer: [llength $sram_buffers]"

# -----------------------------------------------------------------------------
# Fanout limit on the tree
# -----------------------------------------------------------------------------
# A root that drives more than 8 clusters (the correlator capture clock has
# 32) is split into slices of at most 8 loads from west to east, one buffer
# each, so that every load of that net gains the same level.
proc split_clock_net {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set loads  [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set slice [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $slice {
            lassign $load x y pin
            lappend pins [get_pins $pin]
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [expr {$sum_x / [llength $slice] / double($::dbu)}] \
                           [expr {$sum_y / [llength $slice] / double($::dbu)}]]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins \
            -location $location -buffer_name "clksplit_[$net getId]_$group" \
            -net_name "clknet_split_[$net getId]_$group"
    }
}

foreach port {clk_core clk_sample} {
    foreach net [clock_nets_below [$block findNet $port]] {
        if {[load_count $net] > 8} {
            puts "splitting [$net getName], [load_count $net] loads"
            split_clock_net $net
        }
    }
}

detailed_placement
global_connect

write_db $flow_dir/4_1_tree.odb

# -----------------------------------------------------------------------------
# Propagated clocks and port budgets
# -----------------------------------------------------------------------------
# The SDC is read again so that the port budgets count from the mean clock
# arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock balance
# -----------------------------------------------------------------------------
# A copy of a leaf buffer that drives one macro pin runs early. It is sized
# down one step at a time, to sg13g2_buf_4 at the least for the clock slew,
# while the macro leads the mean of its own wrapper's registers on the same
# clock by more than 50 ps at the slow corner.
proc slow_arrival {pin clock} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ slow \\S+ $clock \\^" [$path tag]] && ($latest eq "" || [$path arrival] > $latest)} {
            set latest [$path arrival]
        }
    }
    $paths finish
    return $latest
}

set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set balance [open $reports_dir/cts_sram_balance.rpt w]
foreach entry $sram_buffers {
    lassign $entry buffer iterm clock
    set sram    [$iterm getInst]
    set wrapper [join [lrange [split [$sram getName] .] 0 end-1] .]
    set macro_pin [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]
    set flop_pins {}
    foreach inst [$block getInsts] {
        if {[string first "$wrapper." [$inst getName]] == 0 && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flop_pins [get_pins "[$inst getName]/CLK"]
        }
    }
    set lead ""
    while 1 {
        sta::worst_slack_cmd max
        set times {}
        foreach flop_pin $flop_pins {
            set time [slow_arrival $flop_pin $clock]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            break
        }
        set lead [expr {([tcl::mathop::+ {*}$times] / [llength $times] - [slow_arrival $macro_pin $clock]) * 1e9}]
        set step [lsearch $smaller [[$buffer getMaster] getName]]
        if {$lead <= 0.05 || $step < 0 || $step == [llength $smaller] - 1} {
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $smaller [expr {$step + 1}]]]
    }
    if {$lead eq ""} {
        set lead "no register of $wrapper on $clock"
    } else {
        set lead [format "%7.3f" $lead]
    }
    puts $balance [format "%-64s %-14s %s" [get_full_name $macro_pin] [[$buffer getMaster] getName] $lead]
}
close $balance
estimate_parasitics -placement

balance_taps

report_clock_latency -clocks clk_core -scenes [get_scenes slow] > $reports_dir/cts_latency.rpt
report_checks -path_delay max -scenes [get_scenes slow] -format end -group_path_count 5 >> $reports_dir/cts_latency.rpt

# -----------------------------------------------------------------------------
# Timing repair, both corners loaded
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin 0.08

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Non-default rule on the upper tree
# -----------------------------------------------------------------------------
# Double width and spacing on every clock net that feeds only other clock
# cells (buffers and gates); leaf nets keep the default rule. The global
# router takes these non-leaf nets onto the clock layers, Metal4 and Metal5.
set metal4      [[ord::get_db_tech] findLayer Metal4]
set ndr_width   [expr {2.0 * [$metal4 getWidth] / $dbu}]
set ndr_spacing [expr {2.0 * [$metal4 getSpacing] / $dbu}]
create_ndr -name clock_double \
    -width   [list Metal4 $ndr_width   Metal5 $ndr_width] \
    -spacing [list Metal4 $ndr_spacing Metal5 $ndr_spacing]

set trunk_nets 0
foreach port {clk_core clk_sample} {
    foreach net [clock_nets_below [$block findNet $port]] {
        set upper 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1"} {
                set upper 0
            }
        }
        if {$upper && $loads} {
            assign_ndr -ndr clock_double -net [$net getName]
            incr trunk_nets
        }
    }
}
puts "clock nets with the double rule: $trunk_nets"

write_db $flow_dir/4_2_cts_func.odb
