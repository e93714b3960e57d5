# =============================================================================
# shift.sdc : scan shift mode constraints, sas_beamformer
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Both clock ports carry the tester's 25 MHz shift clock.
create_clock -name clk_core   -period 40.0 [get_ports clk_core]
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# Shift: every scan flop takes its scan input, clock gates are open, the
# reset synchronizers pass their port through and the SRAMs are disabled.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

# -----------------------------------------------------------------------------
# Derates, drivers and loads
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {beam_valid beam_data[*]}]

# -----------------------------------------------------------------------------
# Transition limits
# -----------------------------------------------------------------------------
# Data below the last characterized point of the cell tables but one
# (1.263 ns), the clock just above the routed tree's worst, 0.262 ns at the
# inputs of the trunk repeaters in run R3 (layout description, section 2.5). OpenSTA applies the clock
# limit to ideal clocks only, so the clock report holds the built tree to it.
set_max_transition 1.1 [current_design]
set_max_transition -clock_path 0.3 [all_clocks]

# -----------------------------------------------------------------------------
# Port budgets, 12 ns of the 40 ns shift period
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set sample_clock [at_mean_arrival clk_sample]
set core_clock   [at_mean_arrival clk_core]

# sample domain: sample stream and chain 7
set sample_inputs  [get_ports {sample_valid sample_first sample_data[*] scan_in[7]}]
set sample_outputs [get_ports {sample_ready scan_out[7]}]
set_input_delay  {*}$sample_clock -max 12.0 $sample_inputs
set_input_delay  {*}$sample_clock -min 0.0  $sample_inputs
set_output_delay {*}$sample_clock -max 12.0 $sample_outputs
set_output_delay {*}$sample_clock -min 0.0  $sample_outputs

# core domain: streams and chains 0 to 6
set core_inputs [get_ports {nav_valid nav_first nav_last nav_data[*] ref_valid ref_first ref_data[*] \
    beam_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {nav_ready ref_ready beam_valid beam_data[*] \
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max 12.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 12.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The reset ports stay asynchronous in shift, where they reach every register
# through the test bypass, so they keep a bound and no hold check.
set resets [get_ports {rst_core_n rst_sample_n}]
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# The tester drives both clock ports, with no phase relation between them that
# the design relies on, and the synchronizer first stages take their scan
# input in this mode. Each crossing therefore keeps the functional bound below
# one core period and has no hold check between the two clocks, as in func.sdc.
# The start is named by its clock, because synthesis merges the top bit of a
# Gray register with the binary count that it is formed from.
proc bound_crossing {from_clock to_pattern} {
    set to [get_pins $to_pattern]
    if {![llength $to]} {
        error "crossing from $from_clock: no synchronizer matches $to_pattern"
    }
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from_clock] -to $to
    set_false_path -hold -from [get_clocks $from_clock] -to $to
}

# write pointer, ping request and discarded word count into the core
bound_crossing clk_sample {*write_pointer_sync.first_stage*/D}
bound_crossing clk_sample {*ping_request_sync.first_stage*/D}
bound_crossing clk_sample {*discarded_sync.first_stage*/D}

# completed pointer and ping answer into the ingress
bound_crossing clk_core {*completed_sync.first_stage*/D}
bound_crossing clk_core {*answer_sync.first_stage*/D}
