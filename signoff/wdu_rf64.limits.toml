# WDU 64-word register file derivative limits: ASAP7, 850 MHz at SS (0.63 V, 100 C), hold at FF,
# with revision A's clocks and port budgets and 20 two-port register files of 64 x 64
kind = "block"
kit = "asap7"
# a ceiling: twice the planned size of about 24,000 synthesized cells (the compact netlist)
cells = 48000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# the block's share of the 3% static drop; the top's grid takes the other 1.5%
[limits]
ir_drop_pct = 1.5

[power]
# each SRAM at 1.5 mW, as the requirements count it
macro_mw.fakeregfile_64x64 = 1.5

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.176

# clocks: scan shift first, since the first entry that matches binds
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ports in scan shift
[[timing.port]]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional ports, by interface
[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["desc_*", "lane_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port, every mode
[[timing.port]]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the testbench
[[goal]]
figure = "bench_quads_per_cycle"
min = 2.0

[[goal]]
figure = "bench_lane_quads_per_cycle"
min = 2.0

[[goal]]
figure = "bench_close_latency_cycles"
max = 14

# revision A's width, taller for the 20 macros: about 3% over the estimate of 20,360 um2
# (187 row pairs at 49%), at most 193 row pairs
[[goal]]
figure = "die_area_um2"
max = 21000
