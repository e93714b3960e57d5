# =============================================================================
# reset_clear_arc.tcl : delay from rst_core_n to sample_ready through the
# asynchronous clear of the core reset's synchronizer in the sample domain
# =============================================================================
#
# A report, not a check. OpenSTA traces no preset or clear arc unless
# sta_preset_clear_arcs_enabled is set, and sign-off does not time this path:
# under the delivered SDC it would miss the reset ports' 8.0 ns bound less
# the port's output delay by about 5 ns, and sign-off passes. This session
# turns those arcs on, reads the delivered netlist, the delivered SDC of one
# mode and the SPEF of one corner, and prints the latest arrival at
# sample_ready from rst_core_n with zero input delay. The slack that
# report_checks prints below it applies the bound and the output delay of a
# clocked path, which an asynchronous assertion does not have; the arrival is
# the figure. The SDC takes the hold check from the reset ports, so there is
# no earliest path. One corner per session, as the hand-off views are written.
#
#   SLOW_LIB_FILES, TYP_LIB_FILES, FAST_LIB_FILES  the flow's Liberty lists
#   HANDOFF_DIR     delivered netlist, SDC and SPEF
#   HANDOFF_MODE    func or shift
#   HANDOFF_CORNER  slow, typ or fast
#
# It stops with an error when no path is found, so that a changed netlist
# cannot give an empty report.

set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(HANDOFF_MODE)
set corner      $::env(HANDOFF_CORNER)
set libraries   [dict get [dict create \
    slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]

define_corners $corner
foreach library $libraries {
    read_liberty -corner $corner $library
}
read_verilog $handoff_dir/sas_beamformer.v
link_design sas_beamformer
read_sdc $handoff_dir/sas_beamformer_$mode.sdc
read_spef -corner $corner $handoff_dir/sas_beamformer_$corner.spef

set sta_preset_clear_arcs_enabled 1

foreach {kind label} {max latest} {
    set paths [find_timing_paths -from [get_ports rst_core_n] -to [get_ports sample_ready] \
                   -path_delay $kind -unconstrained -group_path_count 1]
    if {![llength $paths]} {
        error "reset_clear_arc: no $kind path from rst_core_n to sample_ready ($mode, $corner)"
    }
    set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
    puts [format "reset_clear_arc: %s %s %s arrival at sample_ready %.3f ns" $mode $corner $label $arrival]
    report_checks -from [get_ports rst_core_n] -to [get_ports sample_ready] -path_delay $kind \
        -unconstrained -fields {slew cap} -digits 3
}
