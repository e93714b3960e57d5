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

# Clock wires get half the resistance and 0.9 of the capacitance of Metal4.
# The upper tree is routed at double width on Metal4 and Metal5, and with
# Metal4's own values the trunk's 1.2 mm stages read 0.05 ns slow each, and
# the tree 0.27 ns late on average, against the extraction of run G1. Stages
# under 300 um matched it within 1 ps on average.
set clock_resistance [expr {[dict get $layer_resistance Metal4] * 0.5}]
set clock_capacitance [expr {[dict get $layer_capacitance Metal4] * 0.9}]
foreach {corner scale} {slow 1.12 fast 0.88} {
    dict for {layer resistance} $layer_resistance {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {[dict get $layer_capacitance $layer] * $scale}]
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
    set_wire_rc -corner $corner -clock -resistance $clock_resistance \
        -capacitance [expr {$clock_capacitance * $scale}]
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

balance_taps

report_clock_latency -clocks clk_core -scenes [get_scenes slow] > $reports_dir/cts_latency.rpt
report_checks -path_delay max -scenes [get_scenes slow] -format end -group_path_count 5 >> $reports_dir/cts_latency.rpt

# -----------------------------------------------------------------------------
# Timing repair, both corners loaded
# -----------------------------------------------------------------------------
# Slew first, to the SDC's data limit, on the nets that the tree's legalization
# moved as well as those that placement left long.
set_max_fanout 8 [current_design]
set diode_nets [hold_diode_nets]
repair_design -slew_margin 20 -cap_margin 20
release_nets $diode_nets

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
