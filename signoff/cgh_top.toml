# cgh_top sign-off

include = ["signoff/cgh_top.limits.toml"]
design = "design.json"

# core_clk and axi_clk come from one source through the outside divider
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/cgh_top/results/asap7/cgh_top/base/1_2_yosys.v"
odb = "build/cgh_top/results/asap7/cgh_top/base/6_final.odb"
gds = "build/cgh_top/results/asap7/cgh_top/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cgh_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgh_top.sdc"]

# Port budgets the locked limits leave to the specification
[[timing.port]]
name = "target_ready"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "phase_ready"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.236]
output_ns = [0.0, 0.236]

# In shift the functional ports keep their functional budgets
[[timing.port]]
name = "target_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "phase_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 2.5]

# Supply feed points
# Bumps on a 50 um pitch over the whole die, columns alternating VDD and VSS
# from the west. Each bump feeds the M9 straps of its rail under its 20 um
# pad, at five points on each. Written by scripts/power_sources.py from the
# top floorplan (make sources).
[power]
# Take the power over the sustained iterations of the workload run, which
# the bench marks with its busy window figures.
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
sources.VDD = [
  ["M9", 26.048, 28.190], ["M9", 26.048, 33.190], ["M9", 26.048, 38.190], ["M9", 26.048, 43.190],
  ["M9", 26.048, 48.190], ["M9", 32.048, 28.190], ["M9", 32.048, 33.190], ["M9", 32.048, 38.190],
  ["M9", 32.048, 43.190], ["M9", 32.048, 48.190], ["M9", 38.048, 28.190], ["M9", 38.048, 33.190],
  ["M9", 38.048, 38.190], ["M9", 38.048, 43.190], ["M9", 38.048, 48.190], ["M9", 26.048, 78.190],
  ["M9", 26.048, 83.190], ["M9", 26.048, 88.190], ["M9", 26.048, 93.190], ["M9", 26.048, 98.190],
  ["M9", 32.048, 78.190], ["M9", 32.048, 83.190], ["M9", 32.048, 88.190], ["M9", 32.048, 93.190],
  ["M9", 32.048, 98.190], ["M9", 38.048, 78.190], ["M9", 38.048, 83.190], ["M9", 38.048, 88.190],
  ["M9", 38.048, 93.190], ["M9", 38.048, 98.190], ["M9", 26.048, 128.190], ["M9", 26.048, 133.190],
  ["M9", 26.048, 138.190], ["M9", 26.048, 143.190], ["M9", 26.048, 148.190], ["M9", 32.048, 128.190],
  ["M9", 32.048, 133.190], ["M9", 32.048, 138.190], ["M9", 32.048, 143.190], ["M9", 32.048, 148.190],
  ["M9", 38.048, 128.190], ["M9", 38.048, 133.190], ["M9", 38.048, 138.190], ["M9", 38.048, 143.190],
  ["M9", 38.048, 148.190], ["M9", 26.048, 178.190], ["M9", 26.048, 183.190], ["M9", 26.048, 188.190],
  ["M9", 26.048, 193.190], ["M9", 26.048, 198.190], ["M9", 32.048, 178.190], ["M9", 32.048, 183.190],
  ["M9", 32.048, 188.190], ["M9", 32.048, 193.190], ["M9", 32.048, 198.190], ["M9", 38.048, 178.190],
  ["M9", 38.048, 183.190], ["M9", 38.048, 188.190], ["M9", 38.048, 193.190], ["M9", 38.048, 198.190],
  ["M9", 26.048, 228.190], ["M9", 26.048, 233.190], ["M9", 26.048, 238.190], ["M9", 26.048, 243.190],
  ["M9", 26.048, 248.190], ["M9", 32.048, 228.190], ["M9", 32.048, 233.190], ["M9", 32.048, 238.190],
  ["M9", 32.048, 243.190], ["M9", 32.048, 248.190], ["M9", 38.048, 228.190], ["M9", 38.048, 233.190],
  ["M9", 38.048, 238.190], ["M9", 38.048, 243.190], ["M9", 38.048, 248.190], ["M9", 26.048, 278.190],
  ["M9", 26.048, 283.190], ["M9", 26.048, 288.190], ["M9", 26.048, 293.190], ["M9", 26.048, 298.190],
  ["M9", 32.048, 278.190], ["M9", 32.048, 283.190], ["M9", 32.048, 288.190], ["M9", 32.048, 293.190],
  ["M9", 32.048, 298.190], ["M9", 38.048, 278.190], ["M9", 38.048, 283.190], ["M9", 38.048, 288.190],
  ["M9", 38.048, 293.190], ["M9", 38.048, 298.190], ["M9", 26.048, 328.190], ["M9", 26.048, 333.190],
  ["M9", 26.048, 338.190], ["M9", 26.048, 343.190], ["M9", 26.048, 348.190], ["M9", 32.048, 328.190],
  ["M9", 32.048, 333.190], ["M9", 32.048, 338.190], ["M9", 32.048, 343.190], ["M9", 32.048, 348.190],
  ["M9", 38.048, 328.190], ["M9", 38.048, 333.190], ["M9", 38.048, 338.190], ["M9", 38.048, 343.190],
  ["M9", 38.048, 348.190], ["M9", 122.048, 28.190], ["M9", 122.048, 33.190], ["M9", 122.048, 38.190],
  ["M9", 122.048, 43.190], ["M9", 122.048, 48.190], ["M9", 128.048, 28.190], ["M9", 128.048, 33.190],
  ["M9", 128.048, 38.190], ["M9", 128.048, 43.190], ["M9", 128.048, 48.190], ["M9", 134.048, 28.190],
  ["M9", 134.048, 33.190], ["M9", 134.048, 38.190], ["M9", 134.048, 43.190], ["M9", 134.048, 48.190],
  ["M9", 122.048, 78.190], ["M9", 122.048, 83.190], ["M9", 122.048, 88.190], ["M9", 122.048, 93.190],
  ["M9", 122.048, 98.190], ["M9", 128.048, 78.190], ["M9", 128.048, 83.190], ["M9", 128.048, 88.190],
  ["M9", 128.048, 93.190], ["M9", 128.048, 98.190], ["M9", 134.048, 78.190], ["M9", 134.048, 83.190],
  ["M9", 134.048, 88.190], ["M9", 134.048, 93.190], ["M9", 134.048, 98.190], ["M9", 122.048, 128.190],
  ["M9", 122.048, 133.190], ["M9", 122.048, 138.190], ["M9", 122.048, 143.190], ["M9", 122.048, 148.190],
  ["M9", 128.048, 128.190], ["M9", 128.048, 133.190], ["M9", 128.048, 138.190], ["M9", 128.048, 143.190],
  ["M9", 128.048, 148.190], ["M9", 134.048, 128.190], ["M9", 134.048, 133.190], ["M9", 134.048, 138.190],
  ["M9", 134.048, 143.190], ["M9", 134.048, 148.190], ["M9", 122.048, 178.190], ["M9", 122.048, 183.190],
  ["M9", 122.048, 188.190], ["M9", 122.048, 193.190], ["M9", 122.048, 198.190], ["M9", 128.048, 178.190],
  ["M9", 128.048, 183.190], ["M9", 128.048, 188.190], ["M9", 128.048, 193.190], ["M9", 128.048, 198.190],
  ["M9", 134.048, 178.190], ["M9", 134.048, 183.190], ["M9", 134.048, 188.190], ["M9", 134.048, 193.190],
  ["M9", 134.048, 198.190], ["M9", 122.048, 228.190], ["M9", 122.048, 233.190], ["M9", 122.048, 238.190],
  ["M9", 122.048, 243.190], ["M9", 122.048, 248.190], ["M9", 128.048, 228.190], ["M9", 128.048, 233.190],
  ["M9", 128.048, 238.190], ["M9", 128.048, 243.190], ["M9", 128.048, 248.190], ["M9", 134.048, 228.190],
  ["M9", 134.048, 233.190], ["M9", 134.048, 238.190], ["M9", 134.048, 243.190], ["M9", 134.048, 248.190],
  ["M9", 122.048, 278.190], ["M9", 122.048, 283.190], ["M9", 122.048, 288.190], ["M9", 122.048, 293.190],
  ["M9", 122.048, 298.190], ["M9", 128.048, 278.190], ["M9", 128.048, 283.190], ["M9", 128.048, 288.190],
  ["M9", 128.048, 293.190], ["M9", 128.048, 298.190], ["M9", 134.048, 278.190], ["M9", 134.048, 283.190],
  ["M9", 134.048, 288.190], ["M9", 134.048, 293.190], ["M9", 134.048, 298.190], ["M9", 122.048, 328.190],
  ["M9", 122.048, 333.190], ["M9", 122.048, 338.190], ["M9", 122.048, 343.190], ["M9", 122.048, 348.190],
  ["M9", 128.048, 328.190], ["M9", 128.048, 333.190], ["M9", 128.048, 338.190], ["M9", 128.048, 343.190],
  ["M9", 128.048, 348.190], ["M9", 134.048, 328.190], ["M9", 134.048, 333.190], ["M9", 134.048, 338.190],
  ["M9", 134.048, 343.190], ["M9", 134.048, 348.190], ["M9", 224.048, 28.190], ["M9", 224.048, 33.190],
  ["M9", 224.048, 38.190], ["M9", 224.048, 43.190], ["M9", 224.048, 48.190], ["M9", 230.048, 28.190],
  ["M9", 230.048, 33.190], ["M9", 230.048, 38.190], ["M9", 230.048, 43.190], ["M9", 230.048, 48.190],
  ["M9", 236.048, 28.190], ["M9", 236.048, 33.190], ["M9", 236.048, 38.190], ["M9", 236.048, 43.190],
  ["M9", 236.048, 48.190], ["M9", 224.048, 78.190], ["M9", 224.048, 83.190], ["M9", 224.048, 88.190],
  ["M9", 224.048, 93.190], ["M9", 224.048, 98.190], ["M9", 230.048, 78.190], ["M9", 230.048, 83.190],
  ["M9", 230.048, 88.190], ["M9", 230.048, 93.190], ["M9", 230.048, 98.190], ["M9", 236.048, 78.190],
  ["M9", 236.048, 83.190], ["M9", 236.048, 88.190], ["M9", 236.048, 93.190], ["M9", 236.048, 98.190],
  ["M9", 224.048, 128.190], ["M9", 224.048, 133.190], ["M9", 224.048, 138.190], ["M9", 224.048, 143.190],
  ["M9", 224.048, 148.190], ["M9", 230.048, 128.190], ["M9", 230.048, 133.190], ["M9", 230.048, 138.190],
  ["M9", 230.048, 143.190], ["M9", 230.048, 148.190], ["M9", 236.048, 128.190], ["M9", 236.048, 133.190],
  ["M9", 236.048, 138.190], ["M9", 236.048, 143.190], ["M9", 236.048, 148.190], ["M9", 224.048, 178.190],
  ["M9", 224.048, 183.190], ["M9", 224.048, 188.190], ["M9", 224.048, 193.190], ["M9", 224.048, 198.190],
  ["M9", 230.048, 178.190], ["M9", 230.048, 183.190], ["M9", 230.048, 188.190], ["M9", 230.048, 193.190],
  ["M9", 230.048, 198.190], ["M9", 236.048, 178.190], ["M9", 236.048, 183.190], ["M9", 236.048, 188.190],
  ["M9", 236.048, 193.190], ["M9", 236.048, 198.190], ["M9", 224.048, 228.190], ["M9", 224.048, 233.190],
  ["M9", 224.048, 238.190], ["M9", 224.048, 243.190], ["M9", 224.048, 248.190], ["M9", 230.048, 228.190],
  ["M9", 230.048, 233.190], ["M9", 230.048, 238.190], ["M9", 230.048, 243.190], ["M9", 230.048, 248.190],
  ["M9", 236.048, 228.190], ["M9", 236.048, 233.190], ["M9", 236.048, 238.190], ["M9", 236.048, 243.190],
  ["M9", 236.048, 248.190], ["M9", 224.048, 278.190], ["M9", 224.048, 283.190], ["M9", 224.048, 288.190],
  ["M9", 224.048, 293.190], ["M9", 224.048, 298.190], ["M9", 230.048, 278.190], ["M9", 230.048, 283.190],
  ["M9", 230.048, 288.190], ["M9", 230.048, 293.190], ["M9", 230.048, 298.190], ["M9", 236.048, 278.190],
  ["M9", 236.048, 283.190], ["M9", 236.048, 288.190], ["M9", 236.048, 293.190], ["M9", 236.048, 298.190],
  ["M9", 224.048, 328.190], ["M9", 224.048, 333.190], ["M9", 224.048, 338.190], ["M9", 224.048, 343.190],
  ["M9", 224.048, 348.190], ["M9", 230.048, 328.190], ["M9", 230.048, 333.190], ["M9", 230.048, 338.190],
  ["M9", 230.048, 343.190], ["M9", 230.048, 348.190], ["M9", 236.048, 328.190], ["M9", 236.048, 333.190],
  ["M9", 236.048, 338.190], ["M9", 236.048, 343.190], ["M9", 236.048, 348.190], ["M9", 326.048, 28.190],
  ["M9", 326.048, 33.190], ["M9", 326.048, 38.190], ["M9", 326.048, 43.190], ["M9", 326.048, 48.190],
  ["M9", 332.048, 28.190], ["M9", 332.048, 33.190], ["M9", 332.048, 38.190], ["M9", 332.048, 43.190],
  ["M9", 332.048, 48.190], ["M9", 338.048, 28.190], ["M9", 338.048, 33.190], ["M9", 338.048, 38.190],
  ["M9", 338.048, 43.190], ["M9", 338.048, 48.190], ["M9", 326.048, 78.190], ["M9", 326.048, 83.190],
  ["M9", 326.048, 88.190], ["M9", 326.048, 93.190], ["M9", 326.048, 98.190], ["M9", 332.048, 78.190],
  ["M9", 332.048, 83.190], ["M9", 332.048, 88.190], ["M9", 332.048, 93.190], ["M9", 332.048, 98.190],
  ["M9", 338.048, 78.190], ["M9", 338.048, 83.190], ["M9", 338.048, 88.190], ["M9", 338.048, 93.190],
  ["M9", 338.048, 98.190], ["M9", 326.048, 128.190], ["M9", 326.048, 133.190], ["M9", 326.048, 138.190],
  ["M9", 326.048, 143.190], ["M9", 326.048, 148.190], ["M9", 332.048, 128.190], ["M9", 332.048, 133.190],
  ["M9", 332.048, 138.190], ["M9", 332.048, 143.190], ["M9", 332.048, 148.190], ["M9", 338.048, 128.190],
  ["M9", 338.048, 133.190], ["M9", 338.048, 138.190], ["M9", 338.048, 143.190], ["M9", 338.048, 148.190],
  ["M9", 326.048, 178.190], ["M9", 326.048, 183.190], ["M9", 326.048, 188.190], ["M9", 326.048, 193.190],
  ["M9", 326.048, 198.190], ["M9", 332.048, 178.190], ["M9", 332.048, 183.190], ["M9", 332.048, 188.190],
  ["M9", 332.048, 193.190], ["M9", 332.048, 198.190], ["M9", 338.048, 178.190], ["M9", 338.048, 183.190],
  ["M9", 338.048, 188.190], ["M9", 338.048, 193.190], ["M9", 338.048, 198.190], ["M9", 326.048, 228.190],
  ["M9", 326.048, 233.190], ["M9", 326.048, 238.190], ["M9", 326.048, 243.190], ["M9", 326.048, 248.190],
  ["M9", 332.048, 228.190], ["M9", 332.048, 233.190], ["M9", 332.048, 238.190], ["M9", 332.048, 243.190],
  ["M9", 332.048, 248.190], ["M9", 338.048, 228.190], ["M9", 338.048, 233.190], ["M9", 338.048, 238.190],
  ["M9", 338.048, 243.190], ["M9", 338.048, 248.190], ["M9", 326.048, 278.190], ["M9", 326.048, 283.190],
  ["M9", 326.048, 288.190], ["M9", 326.048, 293.190], ["M9", 326.048, 298.190], ["M9", 332.048, 278.190],
  ["M9", 332.048, 283.190], ["M9", 332.048, 288.190], ["M9", 332.048, 293.190], ["M9", 332.048, 298.190],
  ["M9", 338.048, 278.190], ["M9", 338.048, 283.190], ["M9", 338.048, 288.190], ["M9", 338.048, 293.190],
  ["M9", 338.048, 298.190], ["M9", 326.048, 328.190], ["M9", 326.048, 333.190], ["M9", 326.048, 338.190],
  ["M9", 326.048, 343.190], ["M9", 326.048, 348.190], ["M9", 332.048, 328.190], ["M9", 332.048, 333.190],
  ["M9", 332.048, 338.190], ["M9", 332.048, 343.190], ["M9", 332.048, 348.190], ["M9", 338.048, 328.190],
  ["M9", 338.048, 333.190], ["M9", 338.048, 338.190], ["M9", 338.048, 343.190], ["M9", 338.048, 348.190],
  ["M9", 422.048, 28.190], ["M9", 422.048, 33.190], ["M9", 422.048, 38.190], ["M9", 422.048, 43.190],
  ["M9", 422.048, 48.190], ["M9", 428.048, 28.190], ["M9", 428.048, 33.190], ["M9", 428.048, 38.190],
  ["M9", 428.048, 43.190], ["M9", 428.048, 48.190], ["M9", 434.048, 28.190], ["M9", 434.048, 33.190],
  ["M9", 434.048, 38.190], ["M9", 434.048, 43.190], ["M9", 434.048, 48.190], ["M9", 422.048, 78.190],
  ["M9", 422.048, 83.190], ["M9", 422.048, 88.190], ["M9", 422.048, 93.190], ["M9", 422.048, 98.190],
  ["M9", 428.048, 78.190], ["M9", 428.048, 83.190], ["M9", 428.048, 88.190], ["M9", 428.048, 93.190],
  ["M9", 428.048, 98.190], ["M9", 434.048, 78.190], ["M9", 434.048, 83.190], ["M9", 434.048, 88.190],
  ["M9", 434.048, 93.190], ["M9", 434.048, 98.190], ["M9", 422.048, 128.190], ["M9", 422.048, 133.190],
  ["M9", 422.048, 138.190], ["M9", 422.048, 143.190], ["M9", 422.048, 148.190], ["M9", 428.048, 128.190],
  ["M9", 428.048, 133.190], ["M9", 428.048, 138.190], ["M9", 428.048, 143.190], ["M9", 428.048, 148.190],
  ["M9", 434.048, 128.190], ["M9", 434.048, 133.190], ["M9", 434.048, 138.190], ["M9", 434.048, 143.190],
  ["M9", 434.048, 148.190], ["M9", 422.048, 178.190], ["M9", 422.048, 183.190], ["M9", 422.048, 188.190],
  ["M9", 422.048, 193.190], ["M9", 422.048, 198.190], ["M9", 428.048, 178.190], ["M9", 428.048, 183.190],
  ["M9", 428.048, 188.190], ["M9", 428.048, 193.190], ["M9", 428.048, 198.190], ["M9", 434.048, 178.190],
  ["M9", 434.048, 183.190], ["M9", 434.048, 188.190], ["M9", 434.048, 193.190], ["M9", 434.048, 198.190],
  ["M9", 422.048, 228.190], ["M9", 422.048, 233.190], ["M9", 422.048, 238.190], ["M9", 422.048, 243.190],
  ["M9", 422.048, 248.190], ["M9", 428.048, 228.190], ["M9", 428.048, 233.190], ["M9", 428.048, 238.190],
  ["M9", 428.048, 243.190], ["M9", 428.048, 248.190], ["M9", 434.048, 228.190], ["M9", 434.048, 233.190],
  ["M9", 434.048, 238.190], ["M9", 434.048, 243.190], ["M9", 434.048, 248.190], ["M9", 422.048, 278.190],
  ["M9", 422.048, 283.190], ["M9", 422.048, 288.190], ["M9", 422.048, 293.190], ["M9", 422.048, 298.190],
  ["M9", 428.048, 278.190], ["M9", 428.048, 283.190], ["M9", 428.048, 288.190], ["M9", 428.048, 293.190],
  ["M9", 428.048, 298.190], ["M9", 434.048, 278.190], ["M9", 434.048, 283.190], ["M9", 434.048, 288.190],
  ["M9", 434.048, 293.190], ["M9", 434.048, 298.190], ["M9", 422.048, 328.190], ["M9", 422.048, 333.190],
  ["M9", 422.048, 338.190], ["M9", 422.048, 343.190], ["M9", 422.048, 348.190], ["M9", 428.048, 328.190],
  ["M9", 428.048, 333.190], ["M9", 428.048, 338.190], ["M9", 428.048, 343.190], ["M9", 428.048, 348.190],
  ["M9", 434.048, 328.190], ["M9", 434.048, 333.190], ["M9", 434.048, 338.190], ["M9", 434.048, 343.190],
  ["M9", 434.048, 348.190], ["M9", 524.048, 28.190], ["M9", 524.048, 33.190], ["M9", 524.048, 38.190],
  ["M9", 524.048, 43.190], ["M9", 524.048, 48.190], ["M9", 530.048, 28.190], ["M9", 530.048, 33.190],
  ["M9", 530.048, 38.190], ["M9", 530.048, 43.190], ["M9", 530.048, 48.190], ["M9", 536.048, 28.190],
  ["M9", 536.048, 33.190], ["M9", 536.048, 38.190], ["M9", 536.048, 43.190], ["M9", 536.048, 48.190],
  ["M9", 524.048, 78.190], ["M9", 524.048, 83.190], ["M9", 524.048, 88.190], ["M9", 524.048, 93.190],
  ["M9", 524.048, 98.190], ["M9", 530.048, 78.190], ["M9", 530.048, 83.190], ["M9", 530.048, 88.190],
  ["M9", 530.048, 93.190], ["M9", 530.048, 98.190], ["M9", 536.048, 78.190], ["M9", 536.048, 83.190],
  ["M9", 536.048, 88.190], ["M9", 536.048, 93.190], ["M9", 536.048, 98.190], ["M9", 524.048, 128.190],
  ["M9", 524.048, 133.190], ["M9", 524.048, 138.190], ["M9", 524.048, 143.190], ["M9", 524.048, 148.190],
  ["M9", 530.048, 128.190], ["M9", 530.048, 133.190], ["M9", 530.048, 138.190], ["M9", 530.048, 143.190],
  ["M9", 530.048, 148.190], ["M9", 536.048, 128.190], ["M9", 536.048, 133.190], ["M9", 536.048, 138.190],
  ["M9", 536.048, 143.190], ["M9", 536.048, 148.190], ["M9", 524.048, 178.190], ["M9", 524.048, 183.190],
  ["M9", 524.048, 188.190], ["M9", 524.048, 193.190], ["M9", 524.048, 198.190], ["M9", 530.048, 178.190],
  ["M9", 530.048, 183.190], ["M9", 530.048, 188.190], ["M9", 530.048, 193.190], ["M9", 530.048, 198.190],
  ["M9", 536.048, 178.190], ["M9", 536.048, 183.190], ["M9", 536.048, 188.190], ["M9", 536.048, 193.190],
  ["M9", 536.048, 198.190], ["M9", 524.048, 228.190], ["M9", 524.048, 233.190], ["M9", 524.048, 238.190],
  ["M9", 524.048, 243.190], ["M9", 524.048, 248.190], ["M9", 530.048, 228.190], ["M9", 530.048, 233.190],
  ["M9", 530.048, 238.190], ["M9", 530.048, 243.190], ["M9", 530.048, 248.190], ["M9", 536.048, 228.190],
  ["M9", 536.048, 233.190], ["M9", 536.048, 238.190], ["M9", 536.048, 243.190], ["M9", 536.048, 248.190],
  ["M9", 524.048, 278.190], ["M9", 524.048, 283.190], ["M9", 524.048, 288.190], ["M9", 524.048, 293.190],
  ["M9", 524.048, 298.190], ["M9", 530.048, 278.190], ["M9", 530.048, 283.190], ["M9", 530.048, 288.190],
  ["M9", 530.048, 293.190], ["M9", 530.048, 298.190], ["M9", 536.048, 278.190], ["M9", 536.048, 283.190],
  ["M9", 536.048, 288.190], ["M9", 536.048, 293.190], ["M9", 536.048, 298.190], ["M9", 524.048, 328.190],
  ["M9", 524.048, 333.190], ["M9", 524.048, 338.190], ["M9", 524.048, 343.190], ["M9", 524.048, 348.190],
  ["M9", 530.048, 328.190], ["M9", 530.048, 333.190], ["M9", 530.048, 338.190], ["M9", 530.048, 343.190],
  ["M9", 530.048, 348.190], ["M9", 536.048, 328.190], ["M9", 536.048, 333.190], ["M9", 536.048, 338.190],
  ["M9", 536.048, 343.190], ["M9", 536.048, 348.190], ["M9", 626.048, 28.190], ["M9", 626.048, 33.190],
  ["M9", 626.048, 38.190], ["M9", 626.048, 43.190], ["M9", 626.048, 48.190], ["M9", 632.048, 28.190],
  ["M9", 632.048, 33.190], ["M9", 632.048, 38.190], ["M9", 632.048, 43.190], ["M9", 632.048, 48.190],
  ["M9", 638.048, 28.190], ["M9", 638.048, 33.190], ["M9", 638.048, 38.190], ["M9", 638.048, 43.190],
  ["M9", 638.048, 48.190], ["M9", 626.048, 78.190], ["M9", 626.048, 83.190], ["M9", 626.048, 88.190],
  ["M9", 626.048, 93.190], ["M9", 626.048, 98.190], ["M9", 632.048, 78.190], ["M9", 632.048, 83.190],
  ["M9", 632.048, 88.190], ["M9", 632.048, 93.190], ["M9", 632.048, 98.190], ["M9", 638.048, 78.190],
  ["M9", 638.048, 83.190], ["M9", 638.048, 88.190], ["M9", 638.048, 93.190], ["M9", 638.048, 98.190],
  ["M9", 626.048, 128.190], ["M9", 626.048, 133.190], ["M9", 626.048, 138.190], ["M9", 626.048, 143.190],
  ["M9", 626.048, 148.190], ["M9", 632.048, 128.190], ["M9", 632.048, 133.190], ["M9", 632.048, 138.190],
  ["M9", 632.048, 143.190], ["M9", 632.048, 148.190], ["M9", 638.048, 128.190], ["M9", 638.048, 133.190],
  ["M9", 638.048, 138.190], ["M9", 638.048, 143.190], ["M9", 638.048, 148.190], ["M9", 626.048, 178.190],
  ["M9", 626.048, 183.190], ["M9", 626.048, 188.190], ["M9", 626.048, 193.190], ["M9", 626.048, 198.190],
  ["M9", 632.048, 178.190], ["M9", 632.048, 183.190], ["M9", 632.048, 188.190], ["M9", 632.048, 193.190],
  ["M9", 632.048, 198.190], ["M9", 638.048, 178.190], ["M9", 638.048, 183.190], ["M9", 638.048, 188.190],
  ["M9", 638.048, 193.190], ["M9", 638.048, 198.190], ["M9", 626.048, 228.190], ["M9", 626.048, 233.190],
  ["M9", 626.048, 238.190], ["M9", 626.048, 243.190], ["M9", 626.048, 248.190], ["M9", 632.048, 228.190],
  ["M9", 632.048, 233.190], ["M9", 632.048, 238.190], ["M9", 632.048, 243.190], ["M9", 632.048, 248.190],
  ["M9", 638.048, 228.190], ["M9", 638.048, 233.190], ["M9", 638.048, 238.190], ["M9", 638.048, 243.190],
  ["M9", 638.048, 248.190], ["M9", 626.048, 278.190], ["M9", 626.048, 283.190], ["M9", 626.048, 288.190],
  ["M9", 626.048, 293.190], ["M9", 626.048, 298.190], ["M9", 632.048, 278.190], ["M9", 632.048, 283.190],
  ["M9", 632.048, 288.190], ["M9", 632.048, 293.190], ["M9", 632.048, 298.190], ["M9", 638.048, 278.190],
  ["M9", 638.048, 283.190], ["M9", 638.048, 288.190], ["M9", 638.048, 293.190], ["M9", 638.048, 298.190],
  ["M9", 626.048, 328.190], ["M9", 626.048, 333.190], ["M9", 626.048, 338.190], ["M9", 626.048, 343.190],
  ["M9", 626.048, 348.190], ["M9", 632.048, 328.190], ["M9", 632.048, 333.190], ["M9", 632.048, 338.190],
  ["M9", 632.048, 343.190], ["M9", 632.048, 348.190], ["M9", 638.048, 328.190], ["M9", 638.048, 333.190],
  ["M9", 638.048, 338.190], ["M9", 638.048, 343.190], ["M9", 638.048, 348.190], ["M9", 722.048, 28.190],
  ["M9", 722.048, 33.190], ["M9", 722.048, 38.190], ["M9", 722.048, 43.190], ["M9", 722.048, 48.190],
  ["M9", 728.048, 28.190], ["M9", 728.048, 33.190], ["M9", 728.048, 38.190], ["M9", 728.048, 43.190],
  ["M9", 728.048, 48.190], ["M9", 734.048, 28.190], ["M9", 734.048, 33.190], ["M9", 734.048, 38.190],
  ["M9", 734.048, 43.190], ["M9", 734.048, 48.190], ["M9", 722.048, 78.190], ["M9", 722.048, 83.190],
  ["M9", 722.048, 88.190], ["M9", 722.048, 93.190], ["M9", 722.048, 98.190], ["M9", 728.048, 78.190],
  ["M9", 728.048, 83.190], ["M9", 728.048, 88.190], ["M9", 728.048, 93.190], ["M9", 728.048, 98.190],
  ["M9", 734.048, 78.190], ["M9", 734.048, 83.190], ["M9", 734.048, 88.190], ["M9", 734.048, 93.190],
  ["M9", 734.048, 98.190], ["M9", 722.048, 128.190], ["M9", 722.048, 133.190], ["M9", 722.048, 138.190],
  ["M9", 722.048, 143.190], ["M9", 722.048, 148.190], ["M9", 728.048, 128.190], ["M9", 728.048, 133.190],
  ["M9", 728.048, 138.190], ["M9", 728.048, 143.190], ["M9", 728.048, 148.190], ["M9", 734.048, 128.190],
  ["M9", 734.048, 133.190], ["M9", 734.048, 138.190], ["M9", 734.048, 143.190], ["M9", 734.048, 148.190],
  ["M9", 722.048, 178.190], ["M9", 722.048, 183.190], ["M9", 722.048, 188.190], ["M9", 722.048, 193.190],
  ["M9", 722.048, 198.190], ["M9", 728.048, 178.190], ["M9", 728.048, 183.190], ["M9", 728.048, 188.190],
  ["M9", 728.048, 193.190], ["M9", 728.048, 198.190], ["M9", 734.048, 178.190], ["M9", 734.048, 183.190],
  ["M9", 734.048, 188.190], ["M9", 734.048, 193.190], ["M9", 734.048, 198.190], ["M9", 722.048, 228.190],
  ["M9", 722.048, 233.190], ["M9", 722.048, 238.190], ["M9", 722.048, 243.190], ["M9", 722.048, 248.190],
  ["M9", 728.048, 228.190], ["M9", 728.048, 233.190], ["M9", 728.048, 238.190], ["M9", 728.048, 243.190],
  ["M9", 728.048, 248.190], ["M9", 734.048, 228.190], ["M9", 734.048, 233.190], ["M9", 734.048, 238.190],
  ["M9", 734.048, 243.190], ["M9", 734.048, 248.190], ["M9", 722.048, 278.190], ["M9", 722.048, 283.190],
  ["M9", 722.048, 288.190], ["M9", 722.048, 293.190], ["M9", 722.048, 298.190], ["M9", 728.048, 278.190],
  ["M9", 728.048, 283.190], ["M9", 728.048, 288.190], ["M9", 728.048, 293.190], ["M9", 728.048, 298.190],
  ["M9", 734.048, 278.190], ["M9", 734.048, 283.190], ["M9", 734.048, 288.190], ["M9", 734.048, 293.190],
  ["M9", 734.048, 298.190], ["M9", 722.048, 328.190], ["M9", 722.048, 333.190], ["M9", 722.048, 338.190],
  ["M9", 722.048, 343.190], ["M9", 722.048, 348.190], ["M9", 728.048, 328.190], ["M9", 728.048, 333.190],
  ["M9", 728.048, 338.190], ["M9", 728.048, 343.190], ["M9", 728.048, 348.190], ["M9", 734.048, 328.190],
  ["M9", 734.048, 333.190], ["M9", 734.048, 338.190], ["M9", 734.048, 343.190], ["M9", 734.048, 348.190],
]
sources.VSS = [
  ["M9", 71.048, 28.190], ["M9", 71.048, 33.190], ["M9", 71.048, 38.190], ["M9", 71.048, 43.190],
  ["M9", 71.048, 48.190], ["M9", 77.048, 28.190], ["M9", 77.048, 33.190], ["M9", 77.048, 38.190],
  ["M9", 77.048, 43.190], ["M9", 77.048, 48.190], ["M9", 83.048, 28.190], ["M9", 83.048, 33.190],
  ["M9", 83.048, 38.190], ["M9", 83.048, 43.190], ["M9", 83.048, 48.190], ["M9", 71.048, 78.190],
  ["M9", 71.048, 83.190], ["M9", 71.048, 88.190], ["M9", 71.048, 93.190], ["M9", 71.048, 98.190],
  ["M9", 77.048, 78.190], ["M9", 77.048, 83.190], ["M9", 77.048, 88.190], ["M9", 77.048, 93.190],
  ["M9", 77.048, 98.190], ["M9", 83.048, 78.190], ["M9", 83.048, 83.190], ["M9", 83.048, 88.190],
  ["M9", 83.048, 93.190], ["M9", 83.048, 98.190], ["M9", 71.048, 128.190], ["M9", 71.048, 133.190],
  ["M9", 71.048, 138.190], ["M9", 71.048, 143.190], ["M9", 71.048, 148.190], ["M9", 77.048, 128.190],
  ["M9", 77.048, 133.190], ["M9", 77.048, 138.190], ["M9", 77.048, 143.190], ["M9", 77.048, 148.190],
  ["M9", 83.048, 128.190], ["M9", 83.048, 133.190], ["M9", 83.048, 138.190], ["M9", 83.048, 143.190],
  ["M9", 83.048, 148.190], ["M9", 71.048, 178.190], ["M9", 71.048, 183.190], ["M9", 71.048, 188.190],
  ["M9", 71.048, 193.190], ["M9", 71.048, 198.190], ["M9", 77.048, 178.190], ["M9", 77.048, 183.190],
  ["M9", 77.048, 188.190], ["M9", 77.048, 193.190], ["M9", 77.048, 198.190], ["M9", 83.048, 178.190],
  ["M9", 83.048, 183.190], ["M9", 83.048, 188.190], ["M9", 83.048, 193.190], ["M9", 83.048, 198.190],
  ["M9", 71.048, 228.190], ["M9", 71.048, 233.190], ["M9", 71.048, 238.190], ["M9", 71.048, 243.190],
  ["M9", 71.048, 248.190], ["M9", 77.048, 228.190], ["M9", 77.048, 233.190], ["M9", 77.048, 238.190],
  ["M9", 77.048, 243.190], ["M9", 77.048, 248.190], ["M9", 83.048, 228.190], ["M9", 83.048, 233.190],
  ["M9", 83.048, 238.190], ["M9", 83.048, 243.190], ["M9", 83.048, 248.190], ["M9", 71.048, 278.190],
  ["M9", 71.048, 283.190], ["M9", 71.048, 288.190], ["M9", 71.048, 293.190], ["M9", 71.048, 298.190],
  ["M9", 77.048, 278.190], ["M9", 77.048, 283.190], ["M9", 77.048, 288.190], ["M9", 77.048, 293.190],
  ["M9", 77.048, 298.190], ["M9", 83.048, 278.190], ["M9", 83.048, 283.190], ["M9", 83.048, 288.190],
  ["M9", 83.048, 293.190], ["M9", 83.048, 298.190], ["M9", 71.048, 328.190], ["M9", 71.048, 333.190],
  ["M9", 71.048, 338.190], ["M9", 71.048, 343.190], ["M9", 71.048, 348.190], ["M9", 77.048, 328.190],
  ["M9", 77.048, 333.190], ["M9", 77.048, 338.190], ["M9", 77.048, 343.190], ["M9", 77.048, 348.190],
  ["M9", 83.048, 328.190], ["M9", 83.048, 333.190], ["M9", 83.048, 338.190], ["M9", 83.048, 343.190],
  ["M9", 83.048, 348.190], ["M9", 173.048, 28.190], ["M9", 173.048, 33.190], ["M9", 173.048, 38.190],
  ["M9", 173.048, 43.190], ["M9", 173.048, 48.190], ["M9", 179.048, 28.190], ["M9", 179.048, 33.190],
  ["M9", 179.048, 38.190], ["M9", 179.048, 43.190], ["M9", 179.048, 48.190], ["M9", 185.048, 28.190],
  ["M9", 185.048, 33.190], ["M9", 185.048, 38.190], ["M9", 185.048, 43.190], ["M9", 185.048, 48.190],
  ["M9", 173.048, 78.190], ["M9", 173.048, 83.190], ["M9", 173.048, 88.190], ["M9", 173.048, 93.190],
  ["M9", 173.048, 98.190], ["M9", 179.048, 78.190], ["M9", 179.048, 83.190], ["M9", 179.048, 88.190],
  ["M9", 179.048, 93.190], ["M9", 179.048, 98.190], ["M9", 185.048, 78.190], ["M9", 185.048, 83.190],
  ["M9", 185.048, 88.190], ["M9", 185.048, 93.190], ["M9", 185.048, 98.190], ["M9", 173.048, 128.190],
  ["M9", 173.048, 133.190], ["M9", 173.048, 138.190], ["M9", 173.048, 143.190], ["M9", 173.048, 148.190],
  ["M9", 179.048, 128.190], ["M9", 179.048, 133.190], ["M9", 179.048, 138.190], ["M9", 179.048, 143.190],
  ["M9", 179.048, 148.190], ["M9", 185.048, 128.190], ["M9", 185.048, 133.190], ["M9", 185.048, 138.190],
  ["M9", 185.048, 143.190], ["M9", 185.048, 148.190], ["M9", 173.048, 178.190], ["M9", 173.048, 183.190],
  ["M9", 173.048, 188.190], ["M9", 173.048, 193.190], ["M9", 173.048, 198.190], ["M9", 179.048, 178.190],
  ["M9", 179.048, 183.190], ["M9", 179.048, 188.190], ["M9", 179.048, 193.190], ["M9", 179.048, 198.190],
  ["M9", 185.048, 178.190], ["M9", 185.048, 183.190], ["M9", 185.048, 188.190], ["M9", 185.048, 193.190],
  ["M9", 185.048, 198.190], ["M9", 173.048, 228.190], ["M9", 173.048, 233.190], ["M9", 173.048, 238.190],
  ["M9", 173.048, 243.190], ["M9", 173.048, 248.190], ["M9", 179.048, 228.190], ["M9", 179.048, 233.190],
  ["M9", 179.048, 238.190], ["M9", 179.048, 243.190], ["M9", 179.048, 248.190], ["M9", 185.048, 228.190],
  ["M9", 185.048, 233.190], ["M9", 185.048, 238.190], ["M9", 185.048, 243.190], ["M9", 185.048, 248.190],
  ["M9", 173.048, 278.190], ["M9", 173.048, 283.190], ["M9", 173.048, 288.190], ["M9", 173.048, 293.190],
  ["M9", 173.048, 298.190], ["M9", 179.048, 278.190], ["M9", 179.048, 283.190], ["M9", 179.048, 288.190],
  ["M9", 179.048, 293.190], ["M9", 179.048, 298.190], ["M9", 185.048, 278.190], ["M9", 185.048, 283.190],
  ["M9", 185.048, 288.190], ["M9", 185.048, 293.190], ["M9", 185.048, 298.190], ["M9", 173.048, 328.190],
  ["M9", 173.048, 333.190], ["M9", 173.048, 338.190], ["M9", 173.048, 343.190], ["M9", 173.048, 348.190],
  ["M9", 179.048, 328.190], ["M9", 179.048, 333.190], ["M9", 179.048, 338.190], ["M9", 179.048, 343.190],
  ["M9", 179.048, 348.190], ["M9", 185.048, 328.190], ["M9", 185.048, 333.190], ["M9", 185.048, 338.190],
  ["M9", 185.048, 343.190], ["M9", 185.048, 348.190], ["M9", 275.048, 28.190], ["M9", 275.048, 33.190],
  ["M9", 275.048, 38.190], ["M9", 275.048, 43.190], ["M9", 275.048, 48.190], ["M9", 281.048, 28.190],
  ["M9", 281.048, 33.190], ["M9", 281.048, 38.190], ["M9", 281.048, 43.190], ["M9", 281.048, 48.190],
  ["M9", 287.048, 28.190], ["M9", 287.048, 33.190], ["M9", 287.048, 38.190], ["M9", 287.048, 43.190],
  ["M9", 287.048, 48.190], ["M9", 275.048, 78.190], ["M9", 275.048, 83.190], ["M9", 275.048, 88.190],
  ["M9", 275.048, 93.190], ["M9", 275.048, 98.190], ["M9", 281.048, 78.190], ["M9", 281.048, 83.190],
  ["M9", 281.048, 88.190], ["M9", 281.048, 93.190], ["M9", 281.048, 98.190], ["M9", 287.048, 78.190],
  ["M9", 287.048, 83.190], ["M9", 287.048, 88.190], ["M9", 287.048, 93.190], ["M9", 287.048, 98.190],
  ["M9", 275.048, 128.190], ["M9", 275.048, 133.190], ["M9", 275.048, 138.190], ["M9", 275.048, 143.190],
  ["M9", 275.048, 148.190], ["M9", 281.048, 128.190], ["M9", 281.048, 133.190], ["M9", 281.048, 138.190],
  ["M9", 281.048, 143.190], ["M9", 281.048, 148.190], ["M9", 287.048, 128.190], ["M9", 287.048, 133.190],
  ["M9", 287.048, 138.190], ["M9", 287.048, 143.190], ["M9", 287.048, 148.190], ["M9", 275.048, 178.190],
  ["M9", 275.048, 183.190], ["M9", 275.048, 188.190], ["M9", 275.048, 193.190], ["M9", 275.048, 198.190],
  ["M9", 281.048, 178.190], ["M9", 281.048, 183.190], ["M9", 281.048, 188.190], ["M9", 281.048, 193.190],
  ["M9", 281.048, 198.190], ["M9", 287.048, 178.190], ["M9", 287.048, 183.190], ["M9", 287.048, 188.190],
  ["M9", 287.048, 193.190], ["M9", 287.048, 198.190], ["M9", 275.048, 228.190], ["M9", 275.048, 233.190],
  ["M9", 275.048, 238.190], ["M9", 275.048, 243.190], ["M9", 275.048, 248.190], ["M9", 281.048, 228.190],
  ["M9", 281.048, 233.190], ["M9", 281.048, 238.190], ["M9", 281.048, 243.190], ["M9", 281.048, 248.190],
  ["M9", 287.048, 228.190], ["M9", 287.048, 233.190], ["M9", 287.048, 238.190], ["M9", 287.048, 243.190],
  ["M9", 287.048, 248.190], ["M9", 275.048, 278.190], ["M9", 275.048, 283.190], ["M9", 275.048, 288.190],
  ["M9", 275.048, 293.190], ["M9", 275.048, 298.190], ["M9", 281.048, 278.190], ["M9", 281.048, 283.190],
  ["M9", 281.048, 288.190], ["M9", 281.048, 293.190], ["M9", 281.048, 298.190], ["M9", 287.048, 278.190],
  ["M9", 287.048, 283.190], ["M9", 287.048, 288.190], ["M9", 287.048, 293.190], ["M9", 287.048, 298.190],
  ["M9", 275.048, 328.190], ["M9", 275.048, 333.190], ["M9", 275.048, 338.190], ["M9", 275.048, 343.190],
  ["M9", 275.048, 348.190], ["M9", 281.048, 328.190], ["M9", 281.048, 333.190], ["M9", 281.048, 338.190],
  ["M9", 281.048, 343.190], ["M9", 281.048, 348.190], ["M9", 287.048, 328.190], ["M9", 287.048, 333.190],
  ["M9", 287.048, 338.190], ["M9", 287.048, 343.190], ["M9", 287.048, 348.190], ["M9", 371.048, 28.190],
  ["M9", 371.048, 33.190], ["M9", 371.048, 38.190], ["M9", 371.048, 43.190], ["M9", 371.048, 48.190],
  ["M9", 377.048, 28.190], ["M9", 377.048, 33.190], ["M9", 377.048, 38.190], ["M9", 377.048, 43.190],
  ["M9", 377.048, 48.190], ["M9", 383.048, 28.190], ["M9", 383.048, 33.190], ["M9", 383.048, 38.190],
  ["M9", 383.048, 43.190], ["M9", 383.048, 48.190], ["M9", 371.048, 78.190], ["M9", 371.048, 83.190],
  ["M9", 371.048, 88.190], ["M9", 371.048, 93.190], ["M9", 371.048, 98.190], ["M9", 377.048, 78.190],
  ["M9", 377.048, 83.190], ["M9", 377.048, 88.190], ["M9", 377.048, 93.190], ["M9", 377.048, 98.190],
  ["M9", 383.048, 78.190], ["M9", 383.048, 83.190], ["M9", 383.048, 88.190], ["M9", 383.048, 93.190],
  ["M9", 383.048, 98.190], ["M9", 371.048, 128.190], ["M9", 371.048, 133.190], ["M9", 371.048, 138.190],
  ["M9", 371.048, 143.190], ["M9", 371.048, 148.190], ["M9", 377.048, 128.190], ["M9", 377.048, 133.190],
  ["M9", 377.048, 138.190], ["M9", 377.048, 143.190], ["M9", 377.048, 148.190], ["M9", 383.048, 128.190],
  ["M9", 383.048, 133.190], ["M9", 383.048, 138.190], ["M9", 383.048, 143.190], ["M9", 383.048, 148.190],
  ["M9", 371.048, 178.190], ["M9", 371.048, 183.190], ["M9", 371.048, 188.190], ["M9", 371.048, 193.190],
  ["M9", 371.048, 198.190], ["M9", 377.048, 178.190], ["M9", 377.048, 183.190], ["M9", 377.048, 188.190],
  ["M9", 377.048, 193.190], ["M9", 377.048, 198.190], ["M9", 383.048, 178.190], ["M9", 383.048, 183.190],
  ["M9", 383.048, 188.190], ["M9", 383.048, 193.190], ["M9", 383.048, 198.190], ["M9", 371.048, 228.190],
  ["M9", 371.048, 233.190], ["M9", 371.048, 238.190], ["M9", 371.048, 243.190], ["M9", 371.048, 248.190],
  ["M9", 377.048, 228.190], ["M9", 377.048, 233.190], ["M9", 377.048, 238.190], ["M9", 377.048, 243.190],
  ["M9", 377.048, 248.190], ["M9", 383.048, 228.190], ["M9", 383.048, 233.190], ["M9", 383.048, 238.190],
  ["M9", 383.048, 243.190], ["M9", 383.048, 248.190], ["M9", 371.048, 278.190], ["M9", 371.048, 283.190],
  ["M9", 371.048, 288.190], ["M9", 371.048, 293.190], ["M9", 371.048, 298.190], ["M9", 377.048, 278.190],
  ["M9", 377.048, 283.190], ["M9", 377.048, 288.190], ["M9", 377.048, 293.190], ["M9", 377.048, 298.190],
  ["M9", 383.048, 278.190], ["M9", 383.048, 283.190], ["M9", 383.048, 288.190], ["M9", 383.048, 293.190],
  ["M9", 383.048, 298.190], ["M9", 371.048, 328.190], ["M9", 371.048, 333.190], ["M9", 371.048, 338.190],
  ["M9", 371.048, 343.190], ["M9", 371.048, 348.190], ["M9", 377.048, 328.190], ["M9", 377.048, 333.190],
  ["M9", 377.048, 338.190], ["M9", 377.048, 343.190], ["M9", 377.048, 348.190], ["M9", 383.048, 328.190],
  ["M9", 383.048, 333.190], ["M9", 383.048, 338.190], ["M9", 383.048, 343.190], ["M9", 383.048, 348.190],
  ["M9", 473.048, 28.190], ["M9", 473.048, 33.190], ["M9", 473.048, 38.190], ["M9", 473.048, 43.190],
  ["M9", 473.048, 48.190], ["M9", 479.048, 28.190], ["M9", 479.048, 33.190], ["M9", 479.048, 38.190],
  ["M9", 479.048, 43.190], ["M9", 479.048, 48.190], ["M9", 485.048, 28.190], ["M9", 485.048, 33.190],
  ["M9", 485.048, 38.190], ["M9", 485.048, 43.190], ["M9", 485.048, 48.190], ["M9", 473.048, 78.190],
  ["M9", 473.048, 83.190], ["M9", 473.048, 88.190], ["M9", 473.048, 93.190], ["M9", 473.048, 98.190],
  ["M9", 479.048, 78.190], ["M9", 479.048, 83.190], ["M9", 479.048, 88.190], ["M9", 479.048, 93.190],
  ["M9", 479.048, 98.190], ["M9", 485.048, 78.190], ["M9", 485.048, 83.190], ["M9", 485.048, 88.190],
  ["M9", 485.048, 93.190], ["M9", 485.048, 98.190], ["M9", 473.048, 128.190], ["M9", 473.048, 133.190],
  ["M9", 473.048, 138.190], ["M9", 473.048, 143.190], ["M9", 473.048, 148.190], ["M9", 479.048, 128.190],
  ["M9", 479.048, 133.190], ["M9", 479.048, 138.190], ["M9", 479.048, 143.190], ["M9", 479.048, 148.190],
  ["M9", 485.048, 128.190], ["M9", 485.048, 133.190], ["M9", 485.048, 138.190], ["M9", 485.048, 143.190],
  ["M9", 485.048, 148.190], ["M9", 473.048, 178.190], ["M9", 473.048, 183.190], ["M9", 473.048, 188.190],
  ["M9", 473.048, 193.190], ["M9", 473.048, 198.190], ["M9", 479.048, 178.190], ["M9", 479.048, 183.190],
  ["M9", 479.048, 188.190], ["M9", 479.048, 193.190], ["M9", 479.048, 198.190], ["M9", 485.048, 178.190],
  ["M9", 485.048, 183.190], ["M9", 485.048, 188.190], ["M9", 485.048, 193.190], ["M9", 485.048, 198.190],
  ["M9", 473.048, 228.190], ["M9", 473.048, 233.190], ["M9", 473.048, 238.190], ["M9", 473.048, 243.190],
  ["M9", 473.048, 248.190], ["M9", 479.048, 228.190], ["M9", 479.048, 233.190], ["M9", 479.048, 238.190],
  ["M9", 479.048, 243.190], ["M9", 479.048, 248.190], ["M9", 485.048, 228.190], ["M9", 485.048, 233.190],
  ["M9", 485.048, 238.190], ["M9", 485.048, 243.190], ["M9", 485.048, 248.190], ["M9", 473.048, 278.190],
  ["M9", 473.048, 283.190], ["M9", 473.048, 288.190], ["M9", 473.048, 293.190], ["M9", 473.048, 298.190],
  ["M9", 479.048, 278.190], ["M9", 479.048, 283.190], ["M9", 479.048, 288.190], ["M9", 479.048, 293.190],
  ["M9", 479.048, 298.190], ["M9", 485.048, 278.190], ["M9", 485.048, 283.190], ["M9", 485.048, 288.190],
  ["M9", 485.048, 293.190], ["M9", 485.048, 298.190], ["M9", 473.048, 328.190], ["M9", 473.048, 333.190],
  ["M9", 473.048, 338.190], ["M9", 473.048, 343.190], ["M9", 473.048, 348.190], ["M9", 479.048, 328.190],
  ["M9", 479.048, 333.190], ["M9", 479.048, 338.190], ["M9", 479.048, 343.190], ["M9", 479.048, 348.190],
  ["M9", 485.048, 328.190], ["M9", 485.048, 333.190], ["M9", 485.048, 338.190], ["M9", 485.048, 343.190],
  ["M9", 485.048, 348.190], ["M9", 575.048, 28.190], ["M9", 575.048, 33.190], ["M9", 575.048, 38.190],
  ["M9", 575.048, 43.190], ["M9", 575.048, 48.190], ["M9", 581.048, 28.190], ["M9", 581.048, 33.190],
  ["M9", 581.048, 38.190], ["M9", 581.048, 43.190], ["M9", 581.048, 48.190], ["M9", 587.048, 28.190],
  ["M9", 587.048, 33.190], ["M9", 587.048, 38.190], ["M9", 587.048, 43.190], ["M9", 587.048, 48.190],
  ["M9", 575.048, 78.190], ["M9", 575.048, 83.190], ["M9", 575.048, 88.190], ["M9", 575.048, 93.190],
  ["M9", 575.048, 98.190], ["M9", 581.048, 78.190], ["M9", 581.048, 83.190], ["M9", 581.048, 88.190],
  ["M9", 581.048, 93.190], ["M9", 581.048, 98.190], ["M9", 587.048, 78.190], ["M9", 587.048, 83.190],
  ["M9", 587.048, 88.190], ["M9", 587.048, 93.190], ["M9", 587.048, 98.190], ["M9", 575.048, 128.190],
  ["M9", 575.048, 133.190], ["M9", 575.048, 138.190], ["M9", 575.048, 143.190], ["M9", 575.048, 148.190],
  ["M9", 581.048, 128.190], ["M9", 581.048, 133.190], ["M9", 581.048, 138.190], ["M9", 581.048, 143.190],
  ["M9", 581.048, 148.190], ["M9", 587.048, 128.190], ["M9", 587.048, 133.190], ["M9", 587.048, 138.190],
  ["M9", 587.048, 143.190], ["M9", 587.048, 148.190], ["M9", 575.048, 178.190], ["M9", 575.048, 183.190],
  ["M9", 575.048, 188.190], ["M9", 575.048, 193.190], ["M9", 575.048, 198.190], ["M9", 581.048, 178.190],
  ["M9", 581.048, 183.190], ["M9", 581.048, 188.190], ["M9", 581.048, 193.190], ["M9", 581.048, 198.190],
  ["M9", 587.048, 178.190], ["M9", 587.048, 183.190], ["M9", 587.048, 188.190], ["M9", 587.048, 193.190],
  ["M9", 587.048, 198.190], ["M9", 575.048, 228.190], ["M9", 575.048, 233.190], ["M9", 575.048, 238.190],
  ["M9", 575.048, 243.190], ["M9", 575.048, 248.190], ["M9", 581.048, 228.190], ["M9", 581.048, 233.190],
  ["M9", 581.048, 238.190], ["M9", 581.048, 243.190], ["M9", 581.048, 248.190], ["M9", 587.048, 228.190],
  ["M9", 587.048, 233.190], ["M9", 587.048, 238.190], ["M9", 587.048, 243.190], ["M9", 587.048, 248.190],
  ["M9", 575.048, 278.190], ["M9", 575.048, 283.190], ["M9", 575.048, 288.190], ["M9", 575.048, 293.190],
  ["M9", 575.048, 298.190], ["M9", 581.048, 278.190], ["M9", 581.048, 283.190], ["M9", 581.048, 288.190],
  ["M9", 581.048, 293.190], ["M9", 581.048, 298.190], ["M9", 587.048, 278.190], ["M9", 587.048, 283.190],
  ["M9", 587.048, 288.190], ["M9", 587.048, 293.190], ["M9", 587.048, 298.190], ["M9", 575.048, 328.190],
  ["M9", 575.048, 333.190], ["M9", 575.048, 338.190], ["M9", 575.048, 343.190], ["M9", 575.048, 348.190],
  ["M9", 581.048, 328.190], ["M9", 581.048, 333.190], ["M9", 581.048, 338.190], ["M9", 581.048, 343.190],
  ["M9", 581.048, 348.190], ["M9", 587.048, 328.190], ["M9", 587.048, 333.190], ["M9", 587.048, 338.190],
  ["M9", 587.048, 343.190], ["M9", 587.048, 348.190], ["M9", 671.048, 28.190], ["M9", 671.048, 33.190],
  ["M9", 671.048, 38.190], ["M9", 671.048, 43.190], ["M9", 671.048, 48.190], ["M9", 677.048, 28.190],
  ["M9", 677.048, 33.190], ["M9", 677.048, 38.190], ["M9", 677.048, 43.190], ["M9", 677.048, 48.190],
  ["M9", 683.048, 28.190], ["M9", 683.048, 33.190], ["M9", 683.048, 38.190], ["M9", 683.048, 43.190],
  ["M9", 683.048, 48.190], ["M9", 671.048, 78.190], ["M9", 671.048, 83.190], ["M9", 671.048, 88.190],
  ["M9", 671.048, 93.190], ["M9", 671.048, 98.190], ["M9", 677.048, 78.190], ["M9", 677.048, 83.190],
  ["M9", 677.048, 88.190], ["M9", 677.048, 93.190], ["M9", 677.048, 98.190], ["M9", 683.048, 78.190],
  ["M9", 683.048, 83.190], ["M9", 683.048, 88.190], ["M9", 683.048, 93.190], ["M9", 683.048, 98.190],
  ["M9", 671.048, 128.190], ["M9", 671.048, 133.190], ["M9", 671.048, 138.190], ["M9", 671.048, 143.190],
  ["M9", 671.048, 148.190], ["M9", 677.048, 128.190], ["M9", 677.048, 133.190], ["M9", 677.048, 138.190],
  ["M9", 677.048, 143.190], ["M9", 677.048, 148.190], ["M9", 683.048, 128.190], ["M9", 683.048, 133.190],
  ["M9", 683.048, 138.190], ["M9", 683.048, 143.190], ["M9", 683.048, 148.190], ["M9", 671.048, 178.190],
  ["M9", 671.048, 183.190], ["M9", 671.048, 188.190], ["M9", 671.048, 193.190], ["M9", 671.048, 198.190],
  ["M9", 677.048, 178.190], ["M9", 677.048, 183.190], ["M9", 677.048, 188.190], ["M9", 677.048, 193.190],
  ["M9", 677.048, 198.190], ["M9", 683.048, 178.190], ["M9", 683.048, 183.190], ["M9", 683.048, 188.190],
  ["M9", 683.048, 193.190], ["M9", 683.048, 198.190], ["M9", 671.048, 228.190], ["M9", 671.048, 233.190],
  ["M9", 671.048, 238.190], ["M9", 671.048, 243.190], ["M9", 671.048, 248.190], ["M9", 677.048, 228.190],
  ["M9", 677.048, 233.190], ["M9", 677.048, 238.190], ["M9", 677.048, 243.190], ["M9", 677.048, 248.190],
  ["M9", 683.048, 228.190], ["M9", 683.048, 233.190], ["M9", 683.048, 238.190], ["M9", 683.048, 243.190],
  ["M9", 683.048, 248.190], ["M9", 671.048, 278.190], ["M9", 671.048, 283.190], ["M9", 671.048, 288.190],
  ["M9", 671.048, 293.190], ["M9", 671.048, 298.190], ["M9", 677.048, 278.190], ["M9", 677.048, 283.190],
  ["M9", 677.048, 288.190], ["M9", 677.048, 293.190], ["M9", 677.048, 298.190], ["M9", 683.048, 278.190],
  ["M9", 683.048, 283.190], ["M9", 683.048, 288.190], ["M9", 683.048, 293.190], ["M9", 683.048, 298.190],
  ["M9", 671.048, 328.190], ["M9", 671.048, 333.190], ["M9", 671.048, 338.190], ["M9", 671.048, 343.190],
  ["M9", 671.048, 348.190], ["M9", 677.048, 328.190], ["M9", 677.048, 333.190], ["M9", 677.048, 338.190],
  ["M9", 677.048, 343.190], ["M9", 677.048, 348.190], ["M9", 683.048, 328.190], ["M9", 683.048, 333.190],
  ["M9", 683.048, 338.190], ["M9", 683.048, 343.190], ["M9", 683.048, 348.190], ["M9", 773.048, 28.190],
  ["M9", 773.048, 33.190], ["M9", 773.048, 38.190], ["M9", 773.048, 43.190], ["M9", 773.048, 48.190],
  ["M9", 779.048, 28.190], ["M9", 779.048, 33.190], ["M9", 779.048, 38.190], ["M9", 779.048, 43.190],
  ["M9", 779.048, 48.190], ["M9", 785.048, 28.190], ["M9", 785.048, 33.190], ["M9", 785.048, 38.190],
  ["M9", 785.048, 43.190], ["M9", 785.048, 48.190], ["M9", 773.048, 78.190], ["M9", 773.048, 83.190],
  ["M9", 773.048, 88.190], ["M9", 773.048, 93.190], ["M9", 773.048, 98.190], ["M9", 779.048, 78.190],
  ["M9", 779.048, 83.190], ["M9", 779.048, 88.190], ["M9", 779.048, 93.190], ["M9", 779.048, 98.190],
  ["M9", 785.048, 78.190], ["M9", 785.048, 83.190], ["M9", 785.048, 88.190], ["M9", 785.048, 93.190],
  ["M9", 785.048, 98.190], ["M9", 773.048, 128.190], ["M9", 773.048, 133.190], ["M9", 773.048, 138.190],
  ["M9", 773.048, 143.190], ["M9", 773.048, 148.190], ["M9", 779.048, 128.190], ["M9", 779.048, 133.190],
  ["M9", 779.048, 138.190], ["M9", 779.048, 143.190], ["M9", 779.048, 148.190], ["M9", 785.048, 128.190],
  ["M9", 785.048, 133.190], ["M9", 785.048, 138.190], ["M9", 785.048, 143.190], ["M9", 785.048, 148.190],
  ["M9", 773.048, 178.190], ["M9", 773.048, 183.190], ["M9", 773.048, 188.190], ["M9", 773.048, 193.190],
  ["M9", 773.048, 198.190], ["M9", 779.048, 178.190], ["M9", 779.048, 183.190], ["M9", 779.048, 188.190],
  ["M9", 779.048, 193.190], ["M9", 779.048, 198.190], ["M9", 785.048, 178.190], ["M9", 785.048, 183.190],
  ["M9", 785.048, 188.190], ["M9", 785.048, 193.190], ["M9", 785.048, 198.190], ["M9", 773.048, 228.190],
  ["M9", 773.048, 233.190], ["M9", 773.048, 238.190], ["M9", 773.048, 243.190], ["M9", 773.048, 248.190],
  ["M9", 779.048, 228.190], ["M9", 779.048, 233.190], ["M9", 779.048, 238.190], ["M9", 779.048, 243.190],
  ["M9", 779.048, 248.190], ["M9", 785.048, 228.190], ["M9", 785.048, 233.190], ["M9", 785.048, 238.190],
  ["M9", 785.048, 243.190], ["M9", 785.048, 248.190], ["M9", 773.048, 278.190], ["M9", 773.048, 283.190],
  ["M9", 773.048, 288.190], ["M9", 773.048, 293.190], ["M9", 773.048, 298.190], ["M9", 779.048, 278.190],
  ["M9", 779.048, 283.190], ["M9", 779.048, 288.190], ["M9", 779.048, 293.190], ["M9", 779.048, 298.190],
  ["M9", 785.048, 278.190], ["M9", 785.048, 283.190], ["M9", 785.048, 288.190], ["M9", 785.048, 293.190],
  ["M9", 785.048, 298.190], ["M9", 773.048, 328.190], ["M9", 773.048, 333.190], ["M9", 773.048, 338.190],
  ["M9", 773.048, 343.190], ["M9", 773.048, 348.190], ["M9", 779.048, 328.190], ["M9", 779.048, 333.190],
  ["M9", 779.048, 338.190], ["M9", 779.048, 343.190], ["M9", 779.048, 348.190], ["M9", 785.048, 328.190],
  ["M9", 785.048, 333.190], ["M9", 785.048, 338.190], ["M9", 785.048, 343.190], ["M9", 785.048, 348.190],
]

# AXI4-Lite bits without a register behind them
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access completes with OKAY, and an address without a register reads 0 and ignores writes"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the two low address bits are ignored, and no register has a writable bit above bit 15"

# The hardened partition, eight copies
[[macro]]
name = "cgh_partition"
lef = "build/cgh_partition/cgh_partition.lef"
gds = "build/cgh_partition/results/asap7/cgh_partition/base/6_final.gds"
lib = { slow = "build/cgh_partition/cgh_partition_slow.lib", typical = "build/cgh_partition/cgh_partition_typical.lib", fast = "build/cgh_partition/cgh_partition_fast.lib" }
report = "build/signoff/cgh_partition/report.json"

# SRAM macros inside the partitions, with the bench's models, which can carry memory faults
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["tb/macros/fakeregfile_32x46.sv"]

# Resets
# Each reset pin is asynchronous and passes its own two-flop synchroniser.
# The synchronisers stay plain flops off the chains, so shift needs the
# same entry.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronised in its own domain by cgh_reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the reset synchronisers are kept off the scan chains, so shift sees the same two-flop chains"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for SDFH after the floorplan, joins the spine registers' scan inputs to their data inputs, and stitches the top's own segment after slot 7"
