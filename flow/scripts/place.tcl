# =============================================================================
# place.tcl : global placement, scan chains, repair and legalization
# =============================================================================

source [file dirname [info script]]/load.tcl
load_stage $flow_dir/2_floorplan.odb

foreach cell $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$cell]
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# Timing driven, with the resizer's changes kept. The scan flops are not
# stitched yet, so only functional paths weigh the nets.
set place_density 0.55
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

write_db $flow_dir/3_1_global.odb

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
# The test controls are freed while ports are buffered and nets repaired:
# under case analysis, buffer_ports skips them and repair_design leaves the
# scan enable, which drives every scan flop, unbuffered.
unset_case_analysis [get_ports {test_mode scan_enable}]

# The Liberty fanout limit of 8 reaches repair_design only when it is set on
# the design.
set_max_fanout 8 [current_design]

estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20

# back to the functional values of func.sdc
set_case_analysis 0 [get_ports {test_mode scan_enable}]

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/3_place.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
source [file dirname [info script]]/reports.tcl
