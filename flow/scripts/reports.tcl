# =============================================================================
# reports.tcl : placed timing, area and layout picture
# =============================================================================

estimate_parasitics -placement

set slow  [get_scenes slow]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Setup at the slow corner
# -----------------------------------------------------------------------------
report_checks -path_delay max -scenes $slow -group_path_count 10 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 3 > $reports_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt

# Unit of a flat cell name: its first level, or two levels inside a
# generate block (g_lane[1].generator).
proc module_of {name} {
    set levels [split $name .]
    if {[llength $levels] < 2} {
        return "(top)"
    }
    if {[string match g_* [lindex $levels 0]] && [llength $levels] > 2} {
        return [join [lrange $levels 0 1] .]
    }
    return [lindex $levels 0]
}

# Slack, cells between the two registers, units at both ends, endpoint
proc path_summary {path_end} {
    set start [[[$path_end path] start_path] pin]
    set end   [$path_end pin]
    set cells {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && [lsearch -exact $cells [get_full_name $inst]] < 0} {
            lappend cells [get_full_name $inst]
        }
        if {$pin eq $start} {
            break
        }
    }
    set ends [expr {([$start instance] ne "NULL") + ([$end instance] ne "NULL")}]
    return [format "%8.3f %5d  %-28s %-28s %s" [expr {[$path_end slack] * 1e9}] \
        [expr {[llength $cells] - $ends}] [module_of [get_full_name $start]] \
        [module_of [get_full_name $end]] [get_full_name $end]]
}

set worst_paths [find_timing_paths -path_delay max -scenes $slow -group_path_count 50 \
    -endpoint_path_count 1 -sort_by_slack]

set report [open $reports_dir/place_worst.rpt w]
puts $report [format "%8s %5s  %-28s %-28s %s" slack_ns depth from to endpoint]
foreach path_end $worst_paths {
    puts $report [path_summary $path_end]
}
close $report

# Failing endpoints by the module that holds them
set wns [expr {[llength $worst_paths] ? [[lindex $worst_paths 0] slack] * 1e9 : 0.0}]
set tns 0.0
set by_module [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes $slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
    set slack  [expr {[$path_end slack] * 1e9}]
    set module [module_of [get_full_name [$path_end pin]]]
    set tns    [expr {$tns + $slack}]
    dict incr by_module "$module count"
    if {![dict exists $by_module "$module worst"] || $slack < [dict get $by_module "$module worst"]} {
        dict set by_module "$module worst" $slack
    }
}

set report [open $reports_dir/place_modules.rpt w]
puts $report [format "%-48s %9s %9s" module endpoints worst_ns]
foreach key [dict keys $by_module "* count"] {
    set module [lindex $key 0]
    puts $report [format "%-48s %9d %9.3f" $module [dict get $by_module $key] [dict get $by_module "$module worst"]]
}
close $report

# -----------------------------------------------------------------------------
# Delay recursion loop
# -----------------------------------------------------------------------------
# From and to the delay registers of every delay generator.
set loop_pattern   {*.generator.delay[*}
set loop_registers [get_cells $loop_pattern]
if {![llength $loop_registers]} {
    error "no delay register matches $loop_pattern"
}
set loop_paths [find_timing_paths -path_delay max -scenes $slow -from $loop_registers \
    -to $loop_registers -group_path_count 1 -sort_by_slack]
if {![llength $loop_paths]} {
    error "no path found from and to $loop_pattern"
}
set loop_slack [expr {[[lindex $loop_paths 0] slack] * 1e9}]
report_checks -path_delay max -scenes $slow -from $loop_registers -to $loop_registers \
    -fields {fanout capacitance slew} -digits 3 > $reports_dir/place_loop.rpt

# -----------------------------------------------------------------------------
# Area
# -----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set summary [open $reports_dir/place_summary.rpt w]
puts $summary [format "%-28s %12.3f" "setup WNS, slow (ns)"      $wns]
puts $summary [format "%-28s %12.3f" "setup TNS, slow (ns)"      $tns]
puts $summary [format "%-28s %12.3f" "delay loop slack, slow (ns)" $loop_slack]
puts $summary [format "%-28s %12d"   "standard cells"            $cells]
puts $summary [format "%-28s %12.0f" "cell area (um2)"           $cell_area]
puts $summary [format "%-28s %12.0f" "macro area (um2)"          $macro_area]
puts $summary [format "%-28s %12.0f" "core area (um2)"           $core_area]
puts $summary [format "%-28s %12.1f" "utilization (%)"           [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $reports_dir/place_summary.rpt]

report_cell_usage -verbose -file $reports_dir/place_cells.rpt

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
save_image -width 1600 \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $reports_dir/3_place.png
