# =============================================================================
# func.sdc : functional mode constraints, sas_beamformer
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk_core   -period 8.333 [get_ports clk_core]
create_clock -name clk_sample -period 25.0  [get_ports clk_sample]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_sample]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# Scan and the test bypasses are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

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
# Sample ingress, clk_sample, west edge
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set sample_clock   [at_mean_arrival clk_sample]
set sample_inputs  [get_ports {sample_valid sample_first sample_data[*]}]
set sample_outputs [get_ports sample_ready]

set_input_delay  {*}$sample_clock -max 11.3 $sample_inputs
set_input_delay  {*}$sample_clock -min 0.0  $sample_inputs
set_output_delay {*}$sample_clock -max 11.3 $sample_outputs
set_output_delay {*}$sample_clock -min 0.0  $sample_outputs

# -----------------------------------------------------------------------------
# Core streams, clk_core
# -----------------------------------------------------------------------------
set core_clock [at_mean_arrival clk_core]

# navigation and configuration, north edge
set nav_inputs [get_ports {nav_valid nav_first nav_last nav_data[*]}]
set_input_delay  {*}$core_clock -max 3.3 $nav_inputs
set_input_delay  {*}$core_clock -min 0.0 $nav_inputs
set_output_delay {*}$core_clock -max 3.3 [get_ports nav_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports nav_ready]

# reference stream, north edge
set ref_inputs [get_ports {ref_valid ref_first ref_data[*]}]
set_input_delay  {*}$core_clock -max 3.75 $ref_inputs
set_input_delay  {*}$core_clock -min 0.0  $ref_inputs
set_output_delay {*}$core_clock -max 3.75 [get_ports ref_ready]
set_output_delay {*}$core_clock -min 0.0  [get_ports ref_ready]

# beam output, east edge
set beam_outputs [get_ports {beam_valid beam_data[*]}]
set_input_delay  {*}$core_clock -max 4.2 [get_ports beam_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports beam_ready]
set_output_delay {*}$core_clock -max 4.2 $beam_outputs
set_output_delay {*}$core_clock -min 0.0 $beam_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# The tester's 12 ns budget of shift mode, each chain against its own clock.
# With scan_enable low the scan inputs reach no register.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock   -max 12.0 $core_scan_inputs
set_input_delay  {*}$core_clock   -min 0.0  $core_scan_inputs
set_output_delay {*}$core_clock   -max 12.0 $core_scan_outputs
set_output_delay {*}$core_clock   -min 0.0  $core_scan_outputs
set_input_delay  {*}$sample_clock -max 12.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$sample_clock -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$sample_clock -max 12.0 [get_ports {scan_out[7]}]
set_output_delay {*}$sample_clock -min 0.0  [get_ports {scan_out[7]}]

# Scan data has no meaning in functional operation: the scan outputs show the
# last flop of each chain, and the scan data pins keep their setup checks with
# scan_enable low. shift.sdc times both.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Both reset ports assert asynchronously and are released through their own
# synchronizers; each also enters the other domain's reset request
# synchronizer. They get a bound instead of an input delay and no hold check.
set resets [get_ports {rst_core_n rst_sample_n}]
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# Every crossing enters the first stage of a two-stage synchronizer. Its path
# is bounded below one core period, so the bits of a Gray pointer arrive
# within one receiving cycle, and has no hold check between the unrelated
# clocks. The start is named by its clock, because synthesis merges the top
# bit of a Gray register with the binary count that it is formed from.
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
