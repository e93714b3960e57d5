# =============================================================================
# pdn.tcl : power grid on Metal5 and TopMetal1
# =============================================================================

source [file dirname [info script]]/load.tcl
load_stage $flow_dir/2_3_scan.odb

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------
# Metal1 rails are fed from TopMetal1 straps, which are also the block's
# supply pins. TopMetal2 is left to the chip, which lands its own straps on
# these pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -spacing 35.6 -offset 18.9

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 over the
# whole macro. Metal5 stripes cross them at a 30 um pitch, which puts a VDD
# stripe on the 47 um VDD! band in either orientation, and rise to TopMetal1.
define_pdn_grid -name sram -macro -grid_over_boundary -voltage_domains CORE \
    -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -spacing 13.0 -offset 10.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# Build and check
# -----------------------------------------------------------------------------
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $flow_dir/2_floorplan.odb
