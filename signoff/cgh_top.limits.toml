# Tilefish-CGH top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000

[limits]
# 2.25% at 1.25 times peak power, the top's share of the 3% limit
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "target_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "phase_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: 25 iterations in a sub-frame at 4,320 sub-frames a second
[[goal]]
figure = "bench_iteration_cycles"
max = 8800

[[goal]]
figure = "iterations_per_subframe"
value = "(1060000000.0 / 4320 - bench_subframe_overhead_cycles) / bench_iteration_cycles"
min = 25

# Outline frozen with the RTL: 808.704 x 376.380 um, eight partition slots, spine and channels
[[goal]]
figure = "die_area_um2"
max = 304381
