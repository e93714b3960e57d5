# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

source [file dirname [info script]]/../flow/scripts/load.tcl
load_stage $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0
proc judge {ok item detail} {
    puts [format "%-6s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

set stave_memories     [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set north_row          [concat [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]]
set macros             [concat $stave_memories $north_row]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# Cells and macros over the core. The outline is frozen, so the 52% target
# holds within two points; OUTLINE_FROZEN=0 relaxes it to a sane range for
# trials of another outline.
# Fill, decap and tap cells (LEF class CORE SPACER or WELLTAP) take up the
# free rows of a routed database and are not counted.
set cell_area  0.0
set macro_area 0.0
set filler     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr filler
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set frozen [expr {![info exists ::env(OUTLINE_FROZEN)] || $::env(OUTLINE_FROZEN)}]
if {$frozen} {
    set band {50.0 54.0}
} else {
    set band {35.0 70.0}
}
judge [expr {$utilization >= [lindex $band 0] && $utilization <= [lindex $band 1]}] utilization \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, %d fill cells left out), band %s%%" \
        $utilization $cell_area $macro_area $filler [join $band " to "]]

# Outline
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
judge [expr {abs($aspect - 1.5) <= 0.01}] aspect_ratio \
    [format "core %.2f by %.2f um, %.4f to 1 (1.5 to 1 within 0.01)" $core_width $core_height $aspect]
if {$frozen} {
    judge [expr {abs($core_width - 2989.44) < 0.01 && abs($core_height - 1992.06) < 0.01}] outline \
        [format "core %.2f by %.2f um, frozen at 2989.44 by 1992.06 um" $core_width $core_height]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
judge [expr {[llength $stave_memories] == 12 && [llength $north_row] == 3}] macro_count \
    "[llength $stave_memories] stave and [llength $north_row] north row memories"

set bad_orient {}
set outside {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    if {![$inst isFixed]} {
        lappend outside "[$inst getName] (not fixed)"
    }
}
judge [expr {![llength $bad_orient]}] macro_orientation "N or FS only; [llength $bad_orient] others [lrange $bad_orient 0 3]"
judge [expr {![llength $outside]}] macro_inside_core "[llength $outside] outside the core or not fixed [lrange $outside 0 3]"

# A stave memory's pins lie on its south edge when upright (R0) and on its
# north edge when flipped (MX). The pin edge must face another stave memory's
# pin edge across a 140 um channel.
proc pin_edge {inst} {
    set box [$inst getBBox]
    return [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
}

set unpaired {}
foreach inst $stave_memories {
    set box     [$inst getBBox]
    set partner ""
    foreach other $stave_memories {
        if {$other eq $inst || [[$other getBBox] xMin] != [$box xMin]} {
            continue
        }
        set channel [expr {abs([pin_edge $other] - [pin_edge $inst])}]
        set facing  [expr {([$inst getOrient] eq "MX") == ([pin_edge $other] > [pin_edge $inst])}]
        if {$facing && $channel >= 139.0 * $dbu && $channel <= 141.0 * $dbu} {
            set partner [$other getName]
        }
    }
    if {$partner eq ""} {
        lappend unpaired [$inst getName]
    }
}
judge [expr {![llength $unpaired]}] stave_pins_face_channel "[llength $unpaired] without a facing partner [lrange $unpaired 0 2]"

set not_flush {}
foreach inst $north_row {
    if {[$inst getOrient] ne "R0" || abs([[$inst getBBox] yMax] - [$core yMax]) > $dbu} {
        lappend not_flush [$inst getName]
    }
}
judge [expr {![llength $not_flush]}] north_row_flush_upright "[llength $not_flush] not upright at the north edge [lrange $not_flush 0 2]"

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------
set halo [expr {40 * $dbu}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [$inst getName]
            break
        }
    }
}
judge [expr {![llength $intruders]}] macro_halo_40um "[llength $intruders] cells inside a halo [lrange $intruders 0 2]"

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
judge [expr {$unplaced == 0}] cells_placed "$unplaced unplaced instances"

# -----------------------------------------------------------------------------
# Hold delay cells
# -----------------------------------------------------------------------------
# The SRAM wrappers instantiate 875 delay cells (54 in each stave memory, 76
# in each reference bank, 75 in the coefficient memory). Each must survive,
# stay FIRM and lie at the halo edge in front of the SRAM pin it drives. The
# routed repair may put its own buffer or delay cell between the two, so the
# SRAM pin is found through those.
proc sram_pin_behind {net} {
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                return $iterm
            }
            if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        set net $next
    }
    return NULL
}

set hold_cells 0
set hold_loose {}
set hold_far   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1" || ![string match *delay_cell [$inst getName]]} {
        continue
    }
    incr hold_cells
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend hold_loose [$inst getName]
    }
    set sram_pin [sram_pin_behind [[$inst findITerm X] getNet]]
    if {$sram_pin eq "NULL"} {
        lappend hold_far [$inst getName]
        continue
    }
    set box [$inst getBBox]
    lassign [$sram_pin getAvgXY] found pin_x pin_y
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
    if {$distance > 100.0} {
        lappend hold_far [$inst getName]
    }
}
judge [expr {$hold_cells == 875 && ![llength $hold_far]}] hold_delay_cells \
    "$hold_cells of 875, [llength $hold_far] over 100 um from their SRAM pin or driving none [lrange $hold_far 0 2]"
judge [expr {$hold_cells == 875 && ![llength $hold_loose]}] hold_delay_cells_firm \
    "[expr {$hold_cells - [llength $hold_loose]}] of 875 FIRM, [llength $hold_loose] not [lrange $hold_loose 0 2]"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc pin_side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set sides {
    sample_*    west
    clk_*       west
    rst_*       west
    nav_*       north
    ref_*       north
    beam_*      east
    test_mode   south
    scan_*      south
}

set wrong_side {}
set unmatched  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        lappend wrong_side "$name unplaced"
        continue
    }
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq ""} {
        lappend unmatched $name
    } elseif {[pin_side $bterm] ne $expected} {
        lappend wrong_side "$name [pin_side $bterm]"
    }
}
judge [expr {![llength $wrong_side] && ![llength $unmatched]}] pin_sides \
    "[llength $wrong_side] on the wrong edge [lrange $wrong_side 0 3], [llength $unmatched] of no interface [lrange $unmatched 0 3]"

set far {}
foreach bterm [$block getBTerms] {
    if {[string match clk_* [$bterm getName]] || [string match rst_* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$box yMax] > [$die yMin] + 100 * $dbu} {
            lappend far [$bterm getName]
        }
    }
}
judge [expr {![llength $far]}] clocks_resets_southwest "[llength $far] beyond 100 um of the southwest corner $far"

set over_macro {}
foreach bterm [$block getBTerms] {
    if {![string match nav_* [$bterm getName]] && ![string match ref_* [$bterm getName]]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach inst $north_row {
        set keep [$inst getBBox]
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax]} {
            lappend over_macro [$bterm getName]
        }
    }
}
judge [expr {![llength $over_macro]}] north_pins_over_gaps "[llength $over_macro] over a north row macro [lrange $over_macro 0 3]"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 5} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
judge [expr {![llength $high_pins]}] signal_pin_layers "[llength $high_pins] signal pins above Metal5 [lrange $high_pins 0 3]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
judge [expr {[$block getMaxRoutingLayer] <= 5 && [$block getMaxLayerForClock] <= 5 && [$block getMaxRoutingLayer] > 0}] \
    routing_layers "signals up to routing level [$block getMaxRoutingLayer], clocks up to [$block getMaxLayerForClock] (Metal5 is 5)"

# Routing levels that a detailed-routed wire reaches, read path by path.
# A placed database has no wires and passes.
proc wire_levels {wire} {
    set levels {}
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        dict set levels [[odb::dbWirePath_layer_get $path] getRoutingLevel] 1
        while {[odb::dbWirePathItr_getNextShape $paths $shape]} {
            dict set levels [[odb::dbWirePathShape_layer_get $shape] getRoutingLevel] 1
        }
    }
    return [dict keys $levels]
}

set high_wires {}
set routed     0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    if {[tcl::mathfunc::max 0 {*}[wire_levels $wire]] > 5} {
        lappend high_wires [$net getName]
    }
}
judge [expr {![llength $high_wires]}] signal_wires \
    "[llength $high_wires] of $routed routed nets above Metal5 [lrange $high_wires 0 3]"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                dict set supply_layers [[$sbox getTechLayer] getName] 1
            }
        }
    }
}
set stray [lsearch -all -inline -not -regexp [dict keys $supply_layers] {^(Metal1|Metal5|TopMetal1)$}]
judge [expr {[dict size $supply_layers] && ![llength $stray]}] supply_layers \
    "grid on [lsort [dict keys $supply_layers]], expected Metal1 rails, Metal5 and TopMetal1"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each chain is traced from scan_in[N] through the scan data pins to
# scan_out[N]. Chains 0 to 6 must hold only clk_core flops, chain 7 only
# clk_sample flops, every scan flop must sit in one chain, and no chain may
# end on a flop whose D or reset input starts in the other domain or at a
# port.
set domain [dict create]
foreach clock {clk_core clk_sample} {
    foreach cell [all_registers -cells -edge_triggered -rise_clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            dict set domain [$inst getName] $clock
            dict set sta_cell [$inst getName] $cell
        }
    }
}

# Nets reached from a net through buffers and delay cells, which repair and
# the shift hold fix add on chain wires.
proc buffered_nets {net} {
    set reached [list $net]
    for {set index 0} {$index < [llength $reached]} {incr index} {
        foreach iterm [[lindex $reached $index] getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend reached [$output getNet]
                    }
                }
            }
        }
    }
    return $reached
}

proc scan_load {net} {
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

proc may_end_chain {inst domain} {
    set cell [dict get $::sta_cell [$inst getName]]
    foreach pin_name {D RESET_B} {
        foreach start [get_fanin -to [$cell find_pin $pin_name] -startpoints_only -flat -trace_arcs enabled] {
            if {[$start is_top_level_port]} {
                return 0
            }
            set register [[sta::sta_to_db_inst [$start instance]] getName]
            if {[dict exists $::domain $register] && [dict get $::domain $register] ne $domain} {
                return 0
            }
        }
    }
    return 1
}

set in_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain == 7 ? "clk_sample" : "clk_core"}]
    set net      [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_net  [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length   0
    set foreign  {}
    set last     ""
    while {$net ne "NULL" && [set inst [scan_load $net]] ne ""} {
        if {[dict exists $in_chain [$inst getName]]} {
            break
        }
        dict set in_chain [$inst getName] $chain
        if {![dict exists $domain [$inst getName]] || [dict get $domain [$inst getName]] ne $expected} {
            lappend foreign [$inst getName]
        }
        set last $inst
        set net  [[$inst findITerm Q] getNet]
        incr length
    }
    set closed [expr {$last ne "" && $out_net in [buffered_nets $net]}]
    set end_ok [expr {$last ne "" && [may_end_chain $last $expected]}]
    judge [expr {$closed && $length > 0 && ![llength $foreign] && $end_ok}] "scan_chain_$chain" \
        "$length flops on $expected, [llength $foreign] of another clock, [expr {$closed ? "reaches" : "does not reach"}] scan_out,\
         [expr {$end_ok ? "end flop allowed" : "ends on a synchronizer or reset stage"}]"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
judge [expr {$scan_flops > 0 && [dict size $in_chain] == $scan_flops}] scan_coverage \
    "[dict size $in_chain] of $scan_flops scan flops in a chain"

set plain 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        incr plain
    }
}
judge [expr {$plain == 0}] no_plain_flops "$plain flip-flops without scan"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
