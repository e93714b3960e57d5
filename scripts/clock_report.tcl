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

# -----------------------------------------------------------------------------
# Clock transition
# -----------------------------------------------------------------------------
# OpenSTA applies the SDC's clock path transition limit to ideal clocks only,
# so every pin of the built trees of both clocks is held to it here, at the
# worst of the loaded corners.
set sdc_file [file dirname [info script]]/../flow/constraints/func.sdc
set clock_limit ""
set channel [open $sdc_file]
foreach line [split [read $channel] \n] {
    regexp {^set_max_transition -clock_path ([0-9.]+) } $line -> clock_limit
}
close $channel
if {$clock_limit eq ""} {
    error "no clock path transition limit in $sdc_file"
}

set block [ord::get_db_block]
set clock_nets {}
set pending [list [$block findNet clk_core] [$block findNet clk_sample]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        set output ""
        if {[string match sg13g2_buf_* $master]} {
            set output X
        } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
            set output GCLK
        }
        if {$output ne "" && [[[$iterm getInst] findITerm $output] getNet] ne "NULL"} {
            lappend pending [[[$iterm getInst] findITerm $output] getNet]
        }
    }
}

set worst_slew 0.0
set worst_pin  ""
set clock_pins 0
foreach net $clock_nets {
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
        error "clock net [$net getName] not found by the timer"
    }
    foreach pin [get_pins -of_objects $sta_net] {
        set slew [get_property $pin slew_max]
        incr clock_pins
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  [get_full_name $pin]
        }
    }
}
judge [expr {$clock_pins > 1000 && $worst_slew <= $clock_limit}] "clock_transition" \
    [format "%.3f ns at %s over %d pins of %d nets, limit %.2f" \
        $worst_slew $worst_pin $clock_pins [llength $clock_nets] $clock_limit]

if {$failures} {
    puts "clock_report: $failures failed"
    exit 1
}
puts "clock_report: all passed"
