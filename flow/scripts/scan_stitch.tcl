# =============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chain 7 holds the sample domain; chains 0 to 6 share the core domain.
set chains_of_domain {clk_core {0 1 2 3 4 5 6} clk_sample {7}}
set band_height      100.0

# -----------------------------------------------------------------------------
# Scan flip-flops by clock domain
# -----------------------------------------------------------------------------
proc scan_flops_of {clock} {
    set flops {}
    foreach cell [all_registers -cells -edge_triggered -rise_clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
            dict set ::sta_cell [$inst getName] $cell
        }
    }
    return $flops
}

set sta_cell [dict create]
set domain_flops [dict create]
set counted 0
foreach clock [dict keys $chains_of_domain] {
    dict set domain_flops $clock [scan_flops_of $clock]
    incr counted [llength [dict get $domain_flops $clock]]
}

set all_scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr all_scan_flops
    }
}
if {[llength [all_registers -fall_clock [all_clocks] -edge_triggered]]} {
    error "falling-edge registers need their own place in a chain"
}
if {$counted != $all_scan_flops} {
    error "$all_scan_flops scan flip-flops, but $counted are clocked by exactly one domain"
}

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------
# A chain may not end on the first stage of a synchronizer, or on a reset
# synchronizer, because the scan output would then be a second load of a
# stage that may feed only the next one. Such a flop has a D or reset input
# that starts at another domain's register or at a port.
proc may_end_chain {inst domain} {
    set cell [dict get $::sta_cell [$inst getName]]
    foreach pin_name {D RESET_B} {
        foreach start [get_fanin -to [$cell find_pin $pin_name] -startpoints_only -flat -trace_arcs enabled] {
            if {[$start is_top_level_port]} {
                return 0
            }
            set register [[sta::sta_to_db_inst [$start instance]] getName]
            if {[dict exists $::register_domain $register] && [dict get $::register_domain $register] ne $domain} {
                return 0
            }
        }
    }
    return 1
}

set register_domain [dict create]
dict for {clock flops} $domain_flops {
    foreach inst $flops {
        dict set register_domain [$inst getName] $clock
    }
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# A serpentine over 100 um bands, west to east and back, cut into chains of
# equal length; each chain starts at the end nearer its scan input.
proc serpentine {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($::band_height * $::dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc distance {inst bterm} {
    lassign [$inst getLocation] x y
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

# Scan outputs are tied low in the RTL; the tie cell goes once its port leaves.
proc drive_port {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
            set driver [[lindex [$old getITerms] 0] getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $net
}

set scan_enable [port_net scan_enable]
set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-11s %7s %12s" chain clock flops wire_um]

dict for {clock chains} $chains_of_domain {
    set ordered [serpentine [dict get $domain_flops $clock]]
    set count   [llength $ordered]
    set pieces  [llength $chains]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set chain [lindex $chains $piece]
        set flops [lrange $ordered [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]]
        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        if {[distance [lindex $flops end] $scan_in] < [distance [lindex $flops 0] $scan_in]} {
            set flops [lreverse $flops]
        }

        # swap an unsuitable last flop with the nearest one before it
        for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
            if {[may_end_chain [lindex $flops $index] $clock]} {
                break
            }
        }
        if {$index < 0} {
            error "chain $chain has no flop that may end it"
        }
        set last_flop [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend flops $last_flop

        set previous [port_net "scan_in\[$chain\]"]
        set wire 0
        set previous_inst ""
        foreach inst $flops {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_enable
            if {$previous_inst ne ""} {
                lassign [$inst getLocation] x1 y1
                lassign [$previous_inst getLocation] x0 y0
                set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set previous [output_net $inst]
            set previous_inst $inst
        }
        drive_port "scan_out\[$chain\]" $previous
        puts $report [format "%-6d %-11s %7d %12.0f" $chain $clock [llength $flops] [expr {$wire / double($dbu)}]]
    }
}
close $report
