# =============================================================================
# floorplan.tcl : outline, tracks and macro placement
# =============================================================================

source [file dirname [info script]]/load.tcl
load_stage $::env(RESULTS_DIR)/1_synth.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Frozen at RTL freeze: 6,228 sites by 527 rows, 52% of the core for the cell
# area measured after the tree and repair. The margins hold the pins and keep
# the core on the row and track grid (rows start on a multiple of 3.78 um).
set margin_x    10.08
set margin_y    11.34
set core_width  2989.44
set core_height 1992.06
set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site      CoreSite

# Tracks on the cell grid: 0.48 um across and 0.42 um up on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# -----------------------------------------------------------------------------
# Netlist clean-up
# -----------------------------------------------------------------------------
# ABC's buffers are stripped here and placement rebuilds what the loads need.
# They are named one by one: remove_buffers without a list would also take
# the hold delay cells that the SRAM wrappers instantiate.
set synthesis_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend synthesis_buffers [$inst getName]
    }
}
if {[llength $synthesis_buffers]} {
    remove_buffers {*}$synthesis_buffers
}

# Synthesis leaves one tie cell of each kind for the whole block. Each is
# split so that a tie cell drives at most eight pins, neighbours by name,
# as in the memory wrappers; repair_tie_fanout would give every pin its own.
# The new net is named apart from its cell, because a SPEF reader takes the
# nodes of a net named like an instance (NAME:1) for that instance's pins.
proc split_ties {master_name pin_name} {
    set master [[ord::get_db] findMaster $master_name]
    foreach inst [$::block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set net   [[$inst findITerm $pin_name] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
            }
        }
        set loads [lsort -dictionary -index 0 $loads]
        for {set first 8} {$first < [llength $loads]} {incr first 8} {
            set name      "[$inst getName]_part[expr {$first / 8}]"
            set new_inst  [odb::dbInst_create $::block $master $name]
            set new_net   [odb::dbNet_create $::block ${name}_net]
            [$new_inst findITerm $pin_name] connect $new_net
            foreach load [lrange $loads $first [expr {$first + 7}]] {
                set iterm [lindex $load 1]
                $iterm disconnect
                $iterm connect $new_net
            }
        }
    }
}

split_ties sg13g2_tielo L_LO
split_ties sg13g2_tiehi L_HI

# Logic cells without buffers, hold delays and ties, as the estimate counts them.
set counts [dict create logic 0 buffer 0 delay 0 tie 0 macro 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        RM_*             { dict incr counts macro }
        sg13g2_buf_*     { dict incr counts buffer }
        sg13g2_dlygate*  { dict incr counts delay }
        sg13g2_tie*      { dict incr counts tie }
        default          { dict incr counts logic }
    }
}
set report [open $reports_dir/synth_cells.rpt w]
dict for {kind count} $counts {
    puts $report [format "%-8s %8d" $kind $count]
}
close $report

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
proc macros_of {master_name} {
    set by_name {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set by_name [$inst getName] $inst
        }
    }
    set found {}
    foreach name [lsort -dictionary [dict keys $by_name]] {
        lappend found [dict get $by_name $name]
    }
    return $found
}

# Lower left corner in core coordinates, on the 10 nm grid; the macro is then
# fixed.
proc put_macro {inst x y orient} {
    set die_x [expr {round(($::core_left + $x) * 100) / 100.0}]
    set die_y [expr {round(($::core_bottom + $y) * 100) / 100.0}]
    place_macro -macro_name [$inst getName] -location [list $die_x $die_y] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

set stave_memories     [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set reference_memories [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set coefficient_memory [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]

if {[llength $stave_memories] != 12 || [llength $reference_memories] != 2 || [llength $coefficient_memory] != 1} {
    error "found [llength $stave_memories] stave, [llength $reference_memories] reference and\
           [llength $coefficient_memory] coefficient memories, expected 12, 2 and 1"
}

set halo 40.0

# -----------------------------------------------------------------------------
# Stave array
# -----------------------------------------------------------------------------
# Three columns by four rows east of the ingress strip. The two rows of each
# pair face one channel with their pin edges: the lower row is flipped (FS),
# the upper one upright (N). Memories 0 to 5 form the north pair and 6 to 11
# the south pair, two to a column from west to east, lower row first.
set ingress_width 100.0
set column_gap    60.0
set channel       140.0
set pair_gap      60.0

lassign [size_of [lindex $stave_memories 0]] stave_width stave_height

set array_left   [expr {$ingress_width + $halo}]
set array_bottom $halo
set pair_height  [expr {2 * $stave_height + $channel}]
set pair_bottom  [dict create \
    north [expr {$array_bottom + $pair_height + $pair_gap}] \
    south $array_bottom]

for {set index 0} {$index < 12} {incr index} {
    set inst   [lindex $stave_memories $index]
    set pair   [expr {$index < 6 ? "north" : "south"}]
    set column [expr {($index % 6) / 2}]
    set upper  [expr {$index % 2}]
    set x [expr {$array_left + $column * ($stave_width + $column_gap)}]
    set y [expr {[dict get $pair_bottom $pair] + $upper * ($stave_height + $channel)}]
    put_macro $inst $x $y [expr {$upper ? "R0" : "MX"}]
}

set array_right [expr {$array_left + 3 * $stave_width + 2 * $column_gap}]
set array_top   [expr {$array_bottom + 2 * $pair_height + $pair_gap}]

# -----------------------------------------------------------------------------
# North macro row
# -----------------------------------------------------------------------------
# Flush with the north edge and upright, so the pins face the logic below.
# The reference stream pins enter between the two reference memories and the
# navigation pins between the second one and the coefficient memory.
set reference_gap 160.0

lassign [size_of [lindex $reference_memories 0]] reference_width reference_height
lassign [size_of $coefficient_memory] coefficient_width coefficient_height

foreach inst $reference_memories index {0 1} {
    set x [expr {$array_left + $index * ($reference_width + $reference_gap)}]
    put_macro $inst $x [expr {$core_height - $reference_height}] R0
}
put_macro $coefficient_memory [expr {$core_width - $coefficient_width}] \
    [expr {$core_height - $coefficient_height}] R0

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------
# Rows are removed under every macro and within 40 um of it, which keeps
# standard cells out of the halos and out of the 60 um gaps. Global placement
# ignores missing rows, so placement blockages cover the same halos and
# legalization does not have to move cells far.
cut_rows -halo_width_x $halo -halo_width_y $halo

set halo_dbu [expr {round($halo * $dbu)}]
set core_box [$block getCoreArea]
foreach inst [concat $stave_memories $reference_memories $coefficient_memory] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo_dbu, [$core_box xMin])}] \
        [expr {max([$box yMin] - $halo_dbu, [$core_box yMin])}] \
        [expr {min([$box xMax] + $halo_dbu, [$core_box xMax])}] \
        [expr {min([$box yMax] + $halo_dbu, [$core_box yMax])}]
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report [open $reports_dir/floorplan.rpt w]
puts $report [format "%-52s %-4s %10s %10s" instance orient x_um y_um]
foreach inst [concat $stave_memories $reference_memories $coefficient_memory] {
    lassign [$inst getLocation] x y
    puts $report [format "%-52s %-4s %10.2f %10.2f" [$inst getName] [$inst getOrient] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report [format "\nstave array   %.2f to %.2f um east, %.2f to %.2f um north (core)" \
    $array_left $array_right $array_bottom $array_top]
close $report
report_design_area

write_db $flow_dir/2_1_floorplan.odb
