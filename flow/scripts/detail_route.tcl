# =============================================================================
# detail_route.tcl : detailed route, antennas and fill cells
# =============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
load_stage $flow_dir/5_1_grt.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# The thread count is fixed, because the router's result depends on it.
set_thread_count 8
set route_arguments [list -output_drc $reports_dir/route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# -----------------------------------------------------------------------------
# Antennas left by the router
# -----------------------------------------------------------------------------
# The repair at global route leaves a few long nets over the limit. Each
# further round places diodes and reroutes the design.
set firm_insts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        lappend firm_insts $inst
    }
}
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$route_arguments
}
set_thread_count 4

# repair_antennas legalizes with every cell PLACED, the hold delay cells
# in front of the SRAM pins too, so they are set FIRM again.
set refirmed 0
foreach inst $firm_insts {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
        incr refirmed
    }
}
puts "detail_route: $refirmed of [llength $firm_insts] FIRM cells set FIRM again"

check_antennas -report_file $reports_dir/route_antennas.rpt

# -----------------------------------------------------------------------------
# Fill cells
# -----------------------------------------------------------------------------
# Plain fill only: the decap cells break M1.b beside some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $flow_dir/5_route.odb
