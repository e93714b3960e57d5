# =============================================================================
# handoff_sdc.tcl : stand-alone block constraints of one mode
# =============================================================================

set flow_dir    $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(HANDOFF_MODE)
set reports_dir $flow_dir/reports
file mkdir $reports_dir

# -----------------------------------------------------------------------------
# Final database with the flow constraints
# -----------------------------------------------------------------------------
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $flow_dir/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $handoff_dir/sas_beamformer_$corner.spef
}

set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/$mode.sdc

# -----------------------------------------------------------------------------
# Port slack under the flow constraints
# -----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, the worst path through
# each port. handoff_sdc_check.tcl compares the delivered file against it.
proc port_slack {port scene delay} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $side $port -path_delay $delay -scenes [get_scenes $scene] \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return none
    }
    return [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]
}

set report [open $reports_dir/handoff_${mode}_ports.rpt w]
puts $report [format "%-16s %10s %10s" port setup_slow hold_fast]
set port_names {}
foreach port [concat [all_inputs] [all_outputs]] {
    lappend port_names [get_full_name $port]
}
foreach name [lsort -dictionary $port_names] {
    if {$name in {clk_core clk_sample}} {
        continue
    }
    set port [get_ports $name]
    puts $report [format "%-16s %10s %10s" $name [port_slack $port slow max] [port_slack $port fast min]]
}
close $report

# -----------------------------------------------------------------------------
# Clock arrival at a reference pin
# -----------------------------------------------------------------------------
# Late arrival at the slow corner for -max delays and early arrival at the
# fast corner for -min delays, in ns, as OpenSTA takes it for a
# -reference_pin.
proc reference_arrival {pin_name clock edge side} {
    set scene  [dict get {max slow min fast} $side]
    set mark   [dict get {rise ^ fall v} $edge]
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found  ""
    set paths  [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) (\S)} [$path tag] -> tag_scene tag_clock tag_mark]
                && $tag_scene eq $scene && $tag_clock eq $clock && $tag_mark eq $mark} {
            set found [expr {$found eq "" ? [$path arrival] : [::tcl::mathfunc::$side $found [$path arrival]]}]
        }
    }
    $paths finish
    if {$found eq ""} {
        error "no $clock arrival at $pin_name, $scene corner"
    }
    return [expr {$found * 1e9}]
}

# -----------------------------------------------------------------------------
# Delivered file
# -----------------------------------------------------------------------------
# OpenSTA writes the constraints as read, with the sourced procedures and
# conditions resolved. Each -reference_pin is then replaced by its arrival,
# so that every port delay counts from the clock edge at the block's clock
# pin, and set_driving_cell is left to the chip.
set written $reports_dir/handoff_${mode}_written.sdc
write_sdc -digits 6 $written

set source [open $written]
set lines  [split [read $source] \n]
close $source

set body {}
set references [dict create]
foreach line $lines {
    if {[string match "#*" $line] || [string match "set_driving_cell *" $line] || $line eq ""} {
        continue
    }
    if {[string first -reference_pin $line] >= 0} {
        if {![regexp {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\] .*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
                $line -> command direction delay options clock pin ports]} {
            error "unexpected port delay: $line"
        }
        set side [expr {[string match "* -min *" " $options "] ? "min" : "max"}]
        set edge [expr {[string match "* -clock_fall *" " $options "] ? "fall" : "rise"}]
        if {![dict exists $references $clock $pin $side $edge]} {
            dict set references $clock $pin $side $edge [reference_arrival $pin $clock $edge $side]
        }
        set arrival [dict get $references $clock $pin $side $edge]
        set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format "%s %.4f %s%s" $command $delay $options $ports]
    }
    lappend body $line
}

set delivered [open $handoff_dir/sas_beamformer_$mode.sdc w]
puts $delivered "###############################################################################"
puts $delivered "# sas_beamformer_$mode.sdc : $mode mode constraints at the block boundary"
puts $delivered "###############################################################################"
puts $delivered "# Written from flow/constraints/$mode.sdc on the final database. Port delays"
puts $delivered "# count from the clock edge at the block's clock pin: each budget of the flow"
puts $delivered "# is moved by the propagated clock arrival at its reference register, late at"
puts $delivered "# the slow corner for -max and early at the fast corner for -min (ns)."
dict for {clock pins} $references {
    dict for {pin sides} $pins {
        puts $delivered [format "#   %-10s %-44s max %.4f  min %.4f" $clock $pin \
            [dict get $sides max rise] [dict get $sides min rise]]
    }
}
puts $delivered [join $body \n]
close $delivered
