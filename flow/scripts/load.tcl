# =============================================================================
# load.tcl : opens a stage database with libraries and SDC
# =============================================================================

set flow_dir    $::env(FLOW_DIR)
set reports_dir $flow_dir/reports
file mkdir $reports_dir

proc load_stage {odb} {
    define_corners slow fast
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $library
    }
    foreach library $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $library
    }

    read_db $odb
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}
