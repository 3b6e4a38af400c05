kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

# Throughput: one luma 4x4 block with its chroma every 4 cycles with four luma lanes. The design is
# built with LUMA_LANES = 2, the accepted lane count nearest the planned cell count, and two lanes
# are accepted at half the throughput: one block every 8 cycles.
[[goal]]
figure = "bench_cycles_per_block"
max = 8.0

[[goal]]
figure = "bench_segment_latency"
max = 57

# Outline fixed at RTL freeze: 55% utilization of the frozen netlist's cell and macro area on a
# 3:1 core, die 613.44 x 207.36 um.
[[goal]]
figure = "die_area_um2"
max = 127204
