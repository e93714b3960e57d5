# =============================================================================
# finish.tcl : final database, parasitics and routed timing
# =============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
load_stage $flow_dir/5_3_eco.odb

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# -----------------------------------------------------------------------------
# Final database, DEF and netlist
# -----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/6_final.v
file copy -force $flow_dir/6_final.v $handoff_dir/sas_beamformer.v
write_abstract_lef -bloat_occupied_layers $handoff_dir/sas_beamformer.lef

save_image -width 1600 \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $reports_dir/6_final.png

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The platform's extraction rules are nominal only. The slow and fast files
# scale their capacitance by 1.12 and 0.88, as sign-off does for its maximum
# and minimum RC corners. Each adjust_rc scales the extracted values, not the
# last adjusted ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff_dir/sas_beamformer_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $handoff_dir/sas_beamformer_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $handoff_dir/sas_beamformer_fast.spef

foreach corner {slow fast} {
    read_spef -corner $corner $handoff_dir/sas_beamformer_$corner.spef
}

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------
set slow [get_scenes slow]
set fast [get_scenes fast]

report_checks -path_delay max -scenes $slow -group_path_count 10 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 3 > $reports_dir/final_setup.rpt
report_checks -path_delay min -scenes $fast -group_path_count 10 -sort_by_slack \
    -digits 3 > $reports_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.rpt
report_clock_latency -clocks clk_core -scenes $slow > $reports_dir/final_latency.rpt

# Worst slack and total negative slack of one scene, in ns
proc slack_of {scene delay} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] : 0.0}]
    set total 0.0
    foreach path_end $paths {
        set total [expr {$total + [$path_end slack]}]
        set worst [expr {min($worst, [$path_end slack])}]
    }
    if {![llength $paths]} {
        set worst ""
        foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
            if {$worst eq "" || [$path_end slack] < $worst} {
                set worst [$path_end slack]
            }
        }
    }
    return [list [expr {$worst * 1e9}] [expr {$total * 1e9}]]
}

set summary [open $reports_dir/final_summary.rpt w]
foreach corner {slow fast} {
    lassign [slack_of [get_scenes $corner] max] setup_wns setup_tns
    lassign [slack_of [get_scenes $corner] min] hold_wns hold_tns
    puts $summary [format "%-28s %10.3f" "setup WNS, $corner (ns)" $setup_wns]
    puts $summary [format "%-28s %10.3f" "setup TNS, $corner (ns)" $setup_tns]
    puts $summary [format "%-28s %10.3f" "hold WNS, $corner (ns)"  $hold_wns]
    puts $summary [format "%-28s %10.3f" "hold TNS, $corner (ns)"  $hold_tns]
}

# delay recursion loop, from and to the delay registers of every generator
set loop_registers [get_cells {*.generator.delay[*}]
if {![llength $loop_registers]} {
    error "no delay recursion register found"
}
set loop_paths [find_timing_paths -path_delay max -scenes $slow -from $loop_registers \
    -to $loop_registers -group_path_count 1 -sort_by_slack]
if {![llength $loop_paths]} {
    error "no path found through the delay recursion loop"
}

# A later report_checks frees the path ends, so the slack is read first.
puts $summary [format "%-28s %10.3f" "loop slack, slow (ns)" [expr {[[lindex $loop_paths 0] slack] * 1e9}]]
report_checks -path_delay max -scenes $slow -from $loop_registers -to $loop_registers \
    -fields {fanout capacitance slew} -digits 3 > $reports_dir/final_loop.rpt
puts $summary [format "%-28s %10d" "antenna nets" [check_antennas]]
close $summary
puts [exec cat $reports_dir/final_summary.rpt]
