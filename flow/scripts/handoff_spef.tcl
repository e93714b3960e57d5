# =============================================================================
# handoff_spef.tcl : extracted parasitics of the final database
# =============================================================================

set flow_dir    $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_db $flow_dir/6_final.odb

# The platform's extraction rules are nominal only. The slow and fast files
# scale the capacitance by 1.12 and 0.88, as sign-off does for its maximum
# and minimum RC corners. Each adjust_rc scales the extracted values, not the
# last adjusted ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff_dir/sas_beamformer_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $handoff_dir/sas_beamformer_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $handoff_dir/sas_beamformer_fast.spef
