# =============================================================================
# handoff_liberty.tcl : block timing model of one mode and corner
# =============================================================================

# One corner per session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the chip level. The model written
# here is not delivered. handoff_liberty_shift.tcl moves its port arcs onto
# the flat block's slack and writes the late and early views.
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

set corner      $::env(HANDOFF_CORNER)
set mode        $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set libraries   [dict get [dict create \
    slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]

define_corners $corner
foreach library $libraries {
    read_liberty -corner $corner $library
}
read_db $flow_dir/6_final.odb

# The hand-off SDC has no set_driving_cell, which the model would otherwise
# fold into every input arc.
read_sdc $handoff_dir/sas_beamformer_$mode.sdc
read_spef -corner $corner $handoff_dir/sas_beamformer_$corner.spef

# The model leaves the SDC's derates out and keeps the latest clock-to-output
# arc only, so it reads more slack than the flat block at its ports.
set library_name [expr {$mode eq "func" ? "sas_beamformer_$corner" : "sas_beamformer_${mode}_$corner"}]
write_timing_model -library_name $library_name -cell_name sas_beamformer \
    $reports_dir/handoff_model_${mode}_$corner.lib
