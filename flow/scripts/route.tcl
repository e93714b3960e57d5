# =============================================================================
# route.tcl : global route and antenna repair
# =============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
load_stage $flow_dir/4_cts.odb

foreach cell $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$cell]
}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# Signals stay on Metal5 and below. The clock range applies to non-leaf
# clock nets only, which puts the upper tree on Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Metal2 carries the pin access of every row and is kept the least loaded.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >  $reports_dir/route_global.rpt
report_tns         -max -digits 3 >> $reports_dir/route_global.rpt
report_worst_slack -min -digits 3 >> $reports_dir/route_global.rpt

# -----------------------------------------------------------------------------
# Repair on the global routes
# -----------------------------------------------------------------------------
# The routed clock wires move the gated subtrees apart (hold missed by up to
# 0.49 ns at the fast corner), and the nets from the read network hub to the
# stave channels run a millimetre on weak drivers (1.2 ns short and 3.5 ns of
# slew once extracted).
global_route -start_incremental

# The Liberty fanout limit of 8 reaches repair_design only when it is set on
# the design.
set_max_fanout 8 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $reports_dir/route_global.rpt
report_tns         -max -digits 3 >> $reports_dir/route_global.rpt
report_worst_slack -min -digits 3 >> $reports_dir/route_global.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# Repaired on the global routes with a margin, because every later round
# costs another pass of the detailed router.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
check_antennas -report_file $reports_dir/route_global_antennas.rpt

write_db $flow_dir/5_1_grt.odb
