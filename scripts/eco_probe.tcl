# =============================================================================
# eco_probe.tcl : database of a probe's DEF copy
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

read_def $::env(FLOW_DIR)/6_final.def
write_db $::env(FLOW_DIR)/6_final.odb
