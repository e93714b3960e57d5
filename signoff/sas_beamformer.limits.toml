# Sonar line beamformer front end: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the 32,000-cell estimate

[limits]
ir_drop_pct = 3.0                  # static drop on each supply net

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_delay_ns = 8.0                 # Gray pointers and reset releases: under one core period

# Clocks: functional first, then scan shift (25 MHz on both clock ports)
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333                  # 120 MHz at slow, 1.08 V, 125 C
uncertainty_ns = [0.05, 0.25]      # hold 50 ps, setup 3%

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 25.0                   # 40 MHz from the demodulator
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz
uncertainty_ns = [0.05, 1.2]

# Port budgets by interface, functional mode
[[timing.port]]
name = "sample_*"                  # sample ingress, west edge, clk_sample
modes = ["func"]
input_ns = [0.0, 11.3]
output_ns = [0.0, 11.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "nav_*"                     # navigation and configuration stream, north edge
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ref_*"                     # previous-ping reference stream, north edge
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "beam_*"                    # beam output, east edge, consumer across the die
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift: every port against the 25 MHz tester clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: the sonar needs 150 kS/s per stave, 800 cycles at 120 MHz;
# a range sample takes 1,536/lanes cycles plus at most 24
[[goal]]
figure = "bench_range_sample_cycles"
max = 800

[[goal]]
figure = "range_sample_overhead_cycles"
value = "bench_range_sample_cycles - 1536 / bench_lanes"
max = 24

# Outline frozen at RTL freeze: 52% utilization of a 1.5:1 core,
# die 3,009.60 by 2,014.74 um
[[goal]]
figure = "die_area_um2"
min = 6063000
max = 6064100

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
