# =============================================================================
# clock_report.tcl : core clock insertion delay, skew and SRAM lead
# =============================================================================

source [file dirname [info script]]/../flow/scripts/load.tcl

set ::clock_tree_built 1
load_stage $::env(CHECK_ODB)

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
set limits [dict create insertion 3.0 skew 0.6 sram_lead 0.1]
foreach name [dict keys $limits] {
    set variable "CLOCK_LIMIT_[string toupper $name]"
    if {[info exists ::env($variable)]} {
        dict set limits $name $::env($variable)
    }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Extracted SPEF of each corner when the routed views exist, otherwise the
# placement estimate.
set corners {slow fast}
if {[info exists ::env(CHECK_SPEF_DIR)]} {
    foreach corner $corners {
        set spef $::env(CHECK_SPEF_DIR)/sas_beamformer_$corner.spef
        if {![file exists $spef]} {
            error "no parasitics at $spef"
        }
        read_spef -corner $corner $spef
    }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# -----------------------------------------------------------------------------
# Sinks of the core clock
# -----------------------------------------------------------------------------
# Every register clock pin and every SRAM clock pin that the core clock
# reaches, clock gates left out.
proc on_core_clock {pin} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "clk_core"} {
            return 1
        }
    }
    return 0
}

set sinks {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    if {[[[$pin instance] cell] name] ne "sg13g2_slgcp_1" && [on_core_clock $pin]} {
        lappend sinks $pin
    }
}
set sram_pins {}
foreach pin [get_pins -hierarchical */*_CLK] {
    set master [[$pin instance] cell]
    if {[string match RM_IHPSG13_* [$master name]] && [get_property $pin lib_pin_name] in {A_CLK B_CLK}
            && [on_core_clock $pin]} {
        lappend sram_pins $pin
        if {[lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
        }
    }
}
if {[llength $sinks] < 1000 || [llength $sram_pins] != 15} {
    error "found [llength $sinks] core clock sinks and [llength $sram_pins] SRAM clock pins"
}

# Latest rising arrival of clk_core at a pin, for one corner.
proc arrival_at {pin corner} {
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    set paths  [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk_core \^} [$path tag] -> scene] || $scene ne $corner} {
            continue
        }
        if {$latest eq "" || [$path arrival] > $latest} {
            set latest [$path arrival]
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "no clk_core arrival at [get_full_name $pin] at $corner"
    }
    return [expr {$latest * 1e9}]
}

set sink_pins [dict create]
foreach pin $sinks {
    dict set sink_pins [get_full_name $pin] $pin
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

sta::worst_slack_cmd max

# -----------------------------------------------------------------------------
# Measure and judge
# -----------------------------------------------------------------------------
set failures 0
proc judge {ok item detail} {
    puts [format "%-6s %-30s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

puts "clk_core: [llength $sinks] sinks, [llength $sram_pins] SRAM clock pins, $parasitics"
foreach corner $corners {
    set arrival [dict create]
    foreach pin $sinks {
        dict set arrival [get_full_name $pin] [arrival_at $pin $corner]
    }
    set values    [dict values $arrival]
    set earliest  [tcl::mathfunc::min {*}$values]
    set latest    [tcl::mathfunc::max {*}$values]
    set skew      [expr {$latest - $earliest}]
    judge [expr {$latest <= [dict get $limits insertion]}] "insertion_delay/$corner" \
        [format "%.3f ns (earliest %.3f), limit %.2f" $latest $earliest [dict get $limits insertion]]
    judge [expr {$skew <= [dict get $limits skew]}] "skew/$corner" \
        [format "%.3f ns, limit %.2f" $skew [dict get $limits skew]]

    # earliest and latest sinks with their place
    set ordered [lsort -real -stride 2 -index 1 $arrival]
    foreach {label first last} {early 0 9 late end-9 end} {
        foreach {name time} [lrange $ordered $first $last] {
            lassign [[sta::sta_to_db_inst [[dict get $sink_pins $name] instance]] getLocation] x y
            puts [format "       %-5s %7.3f ns  x %7.1f y %7.1f  %s" $label $time \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name]
        }
    }

    # SRAM lead against the mean of the registers in its own wrapper
    set worst_lead ""
    foreach pin $sram_pins {
        set sram_name [get_full_name $pin]
        set wrapper   [join [lrange [split [get_full_name [$pin instance]] .] 0 end-1] .]
        set flops {}
        dict for {name time} $arrival {
            if {[string first "$wrapper." $name] == 0 && $name ne $sram_name} {
                lappend flops $time
            }
        }
        if {![llength $flops]} {
            error "no register of $wrapper on clk_core"
        }
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        set lead [expr {$mean - [dict get $arrival $sram_name]}]
        if {$worst_lead eq "" || $lead > [lindex $worst_lead 0]} {
            set worst_lead [list $lead $sram_name]
        }
    }
    judge [expr {[lindex $worst_lead 0] <= [dict get $limits sram_lead]}] "sram_lead/$corner" \
        [format "%.3f ns at %s, limit %.2f" {*}$worst_lead [dict get $limits sram_lead]]
}

if {$failures} {
    puts "clock_report: $failures failed"
    exit 1
}
puts "clock_report: all passed"
