# =============================================================================
# eco_report.tcl : parasitics and routed timing of the ECO database
# =============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/../flow/scripts/load.tcl
load_stage $flow_dir/6_final.odb

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# As in the base's final stage, scaled by 1.12 and 0.88 for the slow and
# fast corners.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow_dir/eco_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $flow_dir/eco_fast.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_$corner.spef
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

# Worst slack and total negative slack of one scene, in ns
proc slack_of {scene delay} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path_end $paths {
        set total [expr {$total + [$path_end slack]}]
    }
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        if {$worst eq "" || [$path_end slack] < $worst} {
            set worst [$path_end slack]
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

# Delay recursion loop, from and to the delay registers of every generator
set loop_registers [get_cells {*.generator.delay[*}]
if {![llength $loop_registers]} {
    error "no delay recursion register found"
}
set loop_paths [find_timing_paths -path_delay max -scenes $slow -from $loop_registers \
    -to $loop_registers -group_path_count 1 -sort_by_slack]
if {![llength $loop_paths]} {
    error "no path found through the delay recursion loop"
}
puts $summary [format "%-28s %10.3f" "loop slack, slow (ns)" [expr {[[lindex $loop_paths 0] slack] * 1e9}]]
report_checks -path_delay max -scenes $slow -from $loop_registers -to $loop_registers \
    -fields {fanout capacitance slew} -digits 3 > $reports_dir/final_loop.rpt
puts $summary [format "%-28s %10d" "antenna nets" [check_antennas]]
close $summary
puts [exec cat $reports_dir/final_summary.rpt]
