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
sources.VDD = [
  ["M9", 20.848, 28.190], ["M9", 20.848, 33.190], ["M9", 20.848, 38.190], ["M9", 20.848, 43.190],
  ["M9", 20.848, 48.190], ["M9", 27.248, 28.190], ["M9", 27.248, 33.190], ["M9", 27.248, 38.190],
  ["M9", 27.248, 43.190], ["M9", 27.248, 48.190], ["M9", 33.648, 28.190], ["M9", 33.648, 33.190],
  ["M9", 33.648, 38.190], ["M9", 33.648, 43.190], ["M9", 33.648, 48.190], ["M9", 20.848, 78.190],
  ["M9", 20.848, 83.190], ["M9", 20.848, 88.190], ["M9", 20.848, 93.190], ["M9", 20.848, 98.190],
  ["M9", 27.248, 78.190], ["M9", 27.248, 83.190], ["M9", 27.248, 88.190], ["M9", 27.248, 93.190],
  ["M9", 27.248, 98.190], ["M9", 33.648, 78.190], ["M9", 33.648, 83.190], ["M9", 33.648, 88.190],
  ["M9", 33.648, 93.190], ["M9", 33.648, 98.190], ["M9", 20.848, 128.190], ["M9", 20.848, 133.190],
  ["M9", 20.848, 138.190], ["M9", 20.848, 143.190], ["M9", 20.848, 148.190], ["M9", 27.248, 128.190],
  ["M9", 27.248, 133.190], ["M9", 27.248, 138.190], ["M9", 27.248, 143.190], ["M9", 27.248, 148.190],
  ["M9", 33.648, 128.190], ["M9", 33.648, 133.190], ["M9", 33.648, 138.190], ["M9", 33.648, 143.190],
  ["M9", 33.648, 148.190], ["M9", 20.848, 178.190], ["M9", 20.848, 183.190], ["M9", 20.848, 188.190],
  ["M9", 20.848, 193.190], ["M9", 20.848, 198.190], ["M9", 27.248, 178.190], ["M9", 27.248, 183.190],
  ["M9", 27.248, 188.190], ["M9", 27.248, 193.190], ["M9", 27.248, 198.190], ["M9", 33.648, 178.190],
  ["M9", 33.648, 183.190], ["M9", 33.648, 188.190], ["M9", 33.648, 193.190], ["M9", 33.648, 198.190],
  ["M9", 20.848, 228.190], ["M9", 20.848, 233.190], ["M9", 20.848, 238.190], ["M9", 20.848, 243.190],
  ["M9", 20.848, 248.190], ["M9", 27.248, 228.190], ["M9", 27.248, 233.190], ["M9", 27.248, 238.190],
  ["M9", 27.248, 243.190], ["M9", 27.248, 248.190], ["M9", 33.648, 228.190], ["M9", 33.648, 233.190],
  ["M9", 33.648, 238.190], ["M9", 33.648, 243.190], ["M9", 33.648, 248.190], ["M9", 20.848, 278.190],
  ["M9", 20.848, 283.190], ["M9", 20.848, 288.190], ["M9", 20.848, 293.190], ["M9", 20.848, 298.190],
  ["M9", 27.248, 278.190], ["M9", 27.248, 283.190], ["M9", 27.248, 288.190], ["M9", 27.248, 293.190],
  ["M9", 27.248, 298.190], ["M9", 33.648, 278.190], ["M9", 33.648, 283.190], ["M9", 33.648, 288.190],
  ["M9", 33.648, 293.190], ["M9", 33.648, 298.190], ["M9", 20.848, 328.190], ["M9", 20.848, 333.190],
  ["M9", 20.848, 338.190], ["M9", 20.848, 343.190], ["M9", 20.848, 348.190], ["M9", 27.248, 328.190],
  ["M9", 27.248, 333.190], ["M9", 27.248, 338.190], ["M9", 27.248, 343.190], ["M9", 27.248, 348.190],
  ["M9", 33.648, 328.190], ["M9", 33.648, 333.190], ["M9", 33.648, 338.190], ["M9", 33.648, 343.190],
  ["M9", 33.648, 348.190], ["M9", 123.248, 28.190], ["M9", 123.248, 33.190], ["M9", 123.248, 38.190],
  ["M9", 123.248, 43.190], ["M9", 123.248, 48.190], ["M9", 129.648, 28.190], ["M9", 129.648, 33.190],
  ["M9", 129.648, 38.190], ["M9", 129.648, 43.190], ["M9", 129.648, 48.190], ["M9", 136.048, 28.190],
  ["M9", 136.048, 33.190], ["M9", 136.048, 38.190], ["M9", 136.048, 43.190], ["M9", 136.048, 48.190],
  ["M9", 123.248, 78.190], ["M9", 123.248, 83.190], ["M9", 123.248, 88.190], ["M9", 123.248, 93.190],
  ["M9", 123.248, 98.190], ["M9", 129.648, 78.190], ["M9", 129.648, 83.190], ["M9", 129.648, 88.190],
  ["M9", 129.648, 93.190], ["M9", 129.648, 98.190], ["M9", 136.048, 78.190], ["M9", 136.048, 83.190],
  ["M9", 136.048, 88.190], ["M9", 136.048, 93.190], ["M9", 136.048, 98.190], ["M9", 123.248, 128.190],
  ["M9", 123.248, 133.190], ["M9", 123.248, 138.190], ["M9", 123.248, 143.190], ["M9", 123.248, 148.190],
  ["M9", 129.648, 128.190], ["M9", 129.648, 133.190], ["M9", 129.648, 138.190], ["M9", 129.648, 143.190],
  ["M9", 129.648, 148.190], ["M9", 136.048, 128.190], ["M9", 136.048, 133.190], ["M9", 136.048, 138.190],
  ["M9", 136.048, 143.190], ["M9", 136.048, 148.190], ["M9", 123.248, 178.190], ["M9", 123.248, 183.190],
  ["M9", 123.248, 188.190], ["M9", 123.248, 193.190], ["M9", 123.248, 198.190], ["M9", 129.648, 178.190],
  ["M9", 129.648, 183.190], ["M9", 129.648, 188.190], ["M9", 129.648, 193.190], ["M9", 129.648, 198.190],
  ["M9", 136.048, 178.190], ["M9", 136.048, 183.190], ["M9", 136.048, 188.190], ["M9", 136.048, 193.190],
  ["M9", 136.048, 198.190], ["M9", 123.248, 228.190], ["M9", 123.248, 233.190], ["M9", 123.248, 238.190],
  ["M9", 123.248, 243.190], ["M9", 123.248, 248.190], ["M9", 129.648, 228.190], ["M9", 129.648, 233.190],
  ["M9", 129.648, 238.190], ["M9", 129.648, 243.190], ["M9", 129.648, 248.190], ["M9", 136.048, 228.190],
  ["M9", 136.048, 233.190], ["M9", 136.048, 238.190], ["M9", 136.048, 243.190], ["M9", 136.048, 248.190],
  ["M9", 123.248, 278.190], ["M9", 123.248, 283.190], ["M9", 123.248, 288.190], ["M9", 123.248, 293.190],
  ["M9", 123.248, 298.190], ["M9", 129.648, 278.190], ["M9", 129.648, 283.190], ["M9", 129.648, 288.190],
  ["M9", 129.648, 293.190], ["M9", 129.648, 298.190], ["M9", 136.048, 278.190], ["M9", 136.048, 283.190],
  ["M9", 136.048, 288.190], ["M9", 136.048, 293.190], ["M9", 136.048, 298.190], ["M9", 123.248, 328.190],
  ["M9", 123.248, 333.190], ["M9", 123.248, 338.190], ["M9", 123.248, 343.190], ["M9", 123.248, 348.190],
  ["M9", 129.648, 328.190], ["M9", 129.648, 333.190], ["M9", 129.648, 338.190], ["M9", 129.648, 343.190],
  ["M9", 129.648, 348.190], ["M9", 136.048, 328.190], ["M9", 136.048, 333.190], ["M9", 136.048, 338.190],
  ["M9", 136.048, 343.190], ["M9", 136.048, 348.190], ["M9", 225.648, 28.190], ["M9", 225.648, 33.190],
  ["M9", 225.648, 38.190], ["M9", 225.648, 43.190], ["M9", 225.648, 48.190], ["M9", 232.048, 28.190],
  ["M9", 232.048, 33.190], ["M9", 232.048, 38.190], ["M9", 232.048, 43.190], ["M9", 232.048, 48.190],
  ["M9", 225.648, 78.190], ["M9", 225.648, 83.190], ["M9", 225.648, 88.190], ["M9", 225.648, 93.190],
  ["M9", 225.648, 98.190], ["M9", 232.048, 78.190], ["M9", 232.048, 83.190], ["M9", 232.048, 88.190],
  ["M9", 232.048, 93.190], ["M9", 232.048, 98.190], ["M9", 225.648, 128.190], ["M9", 225.648, 133.190],
  ["M9", 225.648, 138.190], ["M9", 225.648, 143.190], ["M9", 225.648, 148.190], ["M9", 232.048, 128.190],
  ["M9", 232.048, 133.190], ["M9", 232.048, 138.190], ["M9", 232.048, 143.190], ["M9", 232.048, 148.190],
  ["M9", 225.648, 178.190], ["M9", 225.648, 183.190], ["M9", 225.648, 188.190], ["M9", 225.648, 193.190],
  ["M9", 225.648, 198.190], ["M9", 232.048, 178.190], ["M9", 232.048, 183.190], ["M9", 232.048, 188.190],
  ["M9", 232.048, 193.190], ["M9", 232.048, 198.190], ["M9", 225.648, 228.190], ["M9", 225.648, 233.190],
  ["M9", 225.648, 238.190], ["M9", 225.648, 243.190], ["M9", 225.648, 248.190], ["M9", 232.048, 228.190],
  ["M9", 232.048, 233.190], ["M9", 232.048, 238.190], ["M9", 232.048, 243.190], ["M9", 232.048, 248.190],
  ["M9", 225.648, 278.190], ["M9", 225.648, 283.190], ["M9", 225.648, 288.190], ["M9", 225.648, 293.190],
  ["M9", 225.648, 298.190], ["M9", 232.048, 278.190], ["M9", 232.048, 283.190], ["M9", 232.048, 288.190],
  ["M9", 232.048, 293.190], ["M9", 232.048, 298.190], ["M9", 225.648, 328.190], ["M9", 225.648, 333.190],
  ["M9", 225.648, 338.190], ["M9", 225.648, 343.190], ["M9", 225.648, 348.190], ["M9", 232.048, 328.190],
  ["M9", 232.048, 333.190], ["M9", 232.048, 338.190], ["M9", 232.048, 343.190], ["M9", 232.048, 348.190],
  ["M9", 321.648, 28.190], ["M9", 321.648, 33.190], ["M9", 321.648, 38.190], ["M9", 321.648, 43.190],
  ["M9", 321.648, 48.190], ["M9", 328.048, 28.190], ["M9", 328.048, 33.190], ["M9", 328.048, 38.190],
  ["M9", 328.048, 43.190], ["M9", 328.048, 48.190], ["M9", 334.448, 28.190], ["M9", 334.448, 33.190],
  ["M9", 334.448, 38.190], ["M9", 334.448, 43.190], ["M9", 334.448, 48.190], ["M9", 321.648, 78.190],
  ["M9", 321.648, 83.190], ["M9", 321.648, 88.190], ["M9", 321.648, 93.190], ["M9", 321.648, 98.190],
  ["M9", 328.048, 78.190], ["M9", 328.048, 83.190], ["M9", 328.048, 88.190], ["M9", 328.048, 93.190],
  ["M9", 328.048, 98.190], ["M9", 334.448, 78.190], ["M9", 334.448, 83.190], ["M9", 334.448, 88.190],
  ["M9", 334.448, 93.190], ["M9", 334.448, 98.190], ["M9", 321.648, 128.190], ["M9", 321.648, 133.190],
  ["M9", 321.648, 138.190], ["M9", 321.648, 143.190], ["M9", 321.648, 148.190], ["M9", 328.048, 128.190],
  ["M9", 328.048, 133.190], ["M9", 328.048, 138.190], ["M9", 328.048, 143.190], ["M9", 328.048, 148.190],
  ["M9", 334.448, 128.190], ["M9", 334.448, 133.190], ["M9", 334.448, 138.190], ["M9", 334.448, 143.190],
  ["M9", 334.448, 148.190], ["M9", 321.648, 178.190], ["M9", 321.648, 183.190], ["M9", 321.648, 188.190],
  ["M9", 321.648, 193.190], ["M9", 321.648, 198.190], ["M9", 328.048, 178.190], ["M9", 328.048, 183.190],
  ["M9", 328.048, 188.190], ["M9", 328.048, 193.190], ["M9", 328.048, 198.190], ["M9", 334.448, 178.190],
  ["M9", 334.448, 183.190], ["M9", 334.448, 188.190], ["M9", 334.448, 193.190], ["M9", 334.448, 198.190],
  ["M9", 321.648, 228.190], ["M9", 321.648, 233.190], ["M9", 321.648, 238.190], ["M9", 321.648, 243.190],
  ["M9", 321.648, 248.190], ["M9", 328.048, 228.190], ["M9", 328.048, 233.190], ["M9", 328.048, 238.190],
  ["M9", 328.048, 243.190], ["M9", 328.048, 248.190], ["M9", 334.448, 228.190], ["M9", 334.448, 233.190],
  ["M9", 334.448, 238.190], ["M9", 334.448, 243.190], ["M9", 334.448, 248.190], ["M9", 321.648, 278.190],
  ["M9", 321.648, 283.190], ["M9", 321.648, 288.190], ["M9", 321.648, 293.190], ["M9", 321.648, 298.190],
  ["M9", 328.048, 278.190], ["M9", 328.048, 283.190], ["M9", 328.048, 288.190], ["M9", 328.048, 293.190],
  ["M9", 328.048, 298.190], ["M9", 334.448, 278.190], ["M9", 334.448, 283.190], ["M9", 334.448, 288.190],
  ["M9", 334.448, 293.190], ["M9", 334.448, 298.190], ["M9", 321.648, 328.190], ["M9", 321.648, 333.190],
  ["M9", 321.648, 338.190], ["M9", 321.648, 343.190], ["M9", 321.648, 348.190], ["M9", 328.048, 328.190],
  ["M9", 328.048, 333.190], ["M9", 328.048, 338.190], ["M9", 328.048, 343.190], ["M9", 328.048, 348.190],
  ["M9", 334.448, 328.190], ["M9", 334.448, 333.190], ["M9", 334.448, 338.190], ["M9", 334.448, 343.190],
  ["M9", 334.448, 348.190], ["M9", 424.048, 28.190], ["M9", 424.048, 33.190], ["M9", 424.048, 38.190],
  ["M9", 424.048, 43.190], ["M9", 424.048, 48.190], ["M9", 430.448, 28.190], ["M9", 430.448, 33.190],
  ["M9", 430.448, 38.190], ["M9", 430.448, 43.190], ["M9", 430.448, 48.190], ["M9", 436.848, 28.190],
  ["M9", 436.848, 33.190], ["M9", 436.848, 38.190], ["M9", 436.848, 43.190], ["M9", 436.848, 48.190],
  ["M9", 424.048, 78.190], ["M9", 424.048, 83.190], ["M9", 424.048, 88.190], ["M9", 424.048, 93.190],
  ["M9", 424.048, 98.190], ["M9", 430.448, 78.190], ["M9", 430.448, 83.190], ["M9", 430.448, 88.190],
  ["M9", 430.448, 93.190], ["M9", 430.448, 98.190], ["M9", 436.848, 78.190], ["M9", 436.848, 83.190],
  ["M9", 436.848, 88.190], ["M9", 436.848, 93.190], ["M9", 436.848, 98.190], ["M9", 424.048, 128.190],
  ["M9", 424.048, 133.190], ["M9", 424.048, 138.190], ["M9", 424.048, 143.190], ["M9", 424.048, 148.190],
  ["M9", 430.448, 128.190], ["M9", 430.448, 133.190], ["M9", 430.448, 138.190], ["M9", 430.448, 143.190],
  ["M9", 430.448, 148.190], ["M9", 436.848, 128.190], ["M9", 436.848, 133.190], ["M9", 436.848, 138.190],
  ["M9", 436.848, 143.190], ["M9", 436.848, 148.190], ["M9", 424.048, 178.190], ["M9", 424.048, 183.190],
  ["M9", 424.048, 188.190], ["M9", 424.048, 193.190], ["M9", 424.048, 198.190], ["M9", 430.448, 178.190],
  ["M9", 430.448, 183.190], ["M9", 430.448, 188.190], ["M9", 430.448, 193.190], ["M9", 430.448, 198.190],
  ["M9", 436.848, 178.190], ["M9", 436.848, 183.190], ["M9", 436.848, 188.190], ["M9", 436.848, 193.190],
  ["M9", 436.848, 198.190], ["M9", 424.048, 228.190], ["M9", 424.048, 233.190], ["M9", 424.048, 238.190],
  ["M9", 424.048, 243.190], ["M9", 424.048, 248.190], ["M9", 430.448, 228.190], ["M9", 430.448, 233.190],
  ["M9", 430.448, 238.190], ["M9", 430.448, 243.190], ["M9", 430.448, 248.190], ["M9", 436.848, 228.190],
  ["M9", 436.848, 233.190], ["M9", 436.848, 238.190], ["M9", 436.848, 243.190], ["M9", 436.848, 248.190],
  ["M9", 424.048, 278.190], ["M9", 424.048, 283.190], ["M9", 424.048, 288.190], ["M9", 424.048, 293.190],
  ["M9", 424.048, 298.190], ["M9", 430.448, 278.190], ["M9", 430.448, 283.190], ["M9", 430.448, 288.190],
  ["M9", 430.448, 293.190], ["M9", 430.448, 298.190], ["M9", 436.848, 278.190], ["M9", 436.848, 283.190],
  ["M9", 436.848, 288.190], ["M9", 436.848, 293.190], ["M9", 436.848, 298.190], ["M9", 424.048, 328.190],
  ["M9", 424.048, 333.190], ["M9", 424.048, 338.190], ["M9", 424.048, 343.190], ["M9", 424.048, 348.190],
  ["M9", 430.448, 328.190], ["M9", 430.448, 333.190], ["M9", 430.448, 338.190], ["M9", 430.448, 343.190],
  ["M9", 430.448, 348.190], ["M9", 436.848, 328.190], ["M9", 436.848, 333.190], ["M9", 436.848, 338.190],
  ["M9", 436.848, 343.190], ["M9", 436.848, 348.190], ["M9", 526.448, 28.190], ["M9", 526.448, 33.190],
  ["M9", 526.448, 38.190], ["M9", 526.448, 43.190], ["M9", 526.448, 48.190], ["M9", 532.848, 28.190],
  ["M9", 532.848, 33.190], ["M9", 532.848, 38.190], ["M9", 532.848, 43.190], ["M9", 532.848, 48.190],
  ["M9", 526.448, 78.190], ["M9", 526.448, 83.190], ["M9", 526.448, 88.190], ["M9", 526.448, 93.190],
  ["M9", 526.448, 98.190], ["M9", 532.848, 78.190], ["M9", 532.848, 83.190], ["M9", 532.848, 88.190],
  ["M9", 532.848, 93.190], ["M9", 532.848, 98.190], ["M9", 526.448, 128.190], ["M9", 526.448, 133.190],
  ["M9", 526.448, 138.190], ["M9", 526.448, 143.190], ["M9", 526.448, 148.190], ["M9", 532.848, 128.190],
  ["M9", 532.848, 133.190], ["M9", 532.848, 138.190], ["M9", 532.848, 143.190], ["M9", 532.848, 148.190],
  ["M9", 526.448, 178.190], ["M9", 526.448, 183.190], ["M9", 526.448, 188.190], ["M9", 526.448, 193.190],
  ["M9", 526.448, 198.190], ["M9", 532.848, 178.190], ["M9", 532.848, 183.190], ["M9", 532.848, 188.190],
  ["M9", 532.848, 193.190], ["M9", 532.848, 198.190], ["M9", 526.448, 228.190], ["M9", 526.448, 233.190],
  ["M9", 526.448, 238.190], ["M9", 526.448, 243.190], ["M9", 526.448, 248.190], ["M9", 532.848, 228.190],
  ["M9", 532.848, 233.190], ["M9", 532.848, 238.190], ["M9", 532.848, 243.190], ["M9", 532.848, 248.190],
  ["M9", 526.448, 278.190], ["M9", 526.448, 283.190], ["M9", 526.448, 288.190], ["M9", 526.448, 293.190],
  ["M9", 526.448, 298.190], ["M9", 532.848, 278.190], ["M9", 532.848, 283.190], ["M9", 532.848, 288.190],
  ["M9", 532.848, 293.190], ["M9", 532.848, 298.190], ["M9", 526.448, 328.190], ["M9", 526.448, 333.190],
  ["M9", 526.448, 338.190], ["M9", 526.448, 343.190], ["M9", 526.448, 348.190], ["M9", 532.848, 328.190],
  ["M9", 532.848, 333.190], ["M9", 532.848, 338.190], ["M9", 532.848, 343.190], ["M9", 532.848, 348.190],
  ["M9", 622.448, 28.190], ["M9", 622.448, 33.190], ["M9", 622.448, 38.190], ["M9", 622.448, 43.190],
  ["M9", 622.448, 48.190], ["M9", 628.848, 28.190], ["M9", 628.848, 33.190], ["M9", 628.848, 38.190],
  ["M9", 628.848, 43.190], ["M9", 628.848, 48.190], ["M9", 635.248, 28.190], ["M9", 635.248, 33.190],
  ["M9", 635.248, 38.190], ["M9", 635.248, 43.190], ["M9", 635.248, 48.190], ["M9", 622.448, 78.190],
  ["M9", 622.448, 83.190], ["M9", 622.448, 88.190], ["M9", 622.448, 93.190], ["M9", 622.448, 98.190],
  ["M9", 628.848, 78.190], ["M9", 628.848, 83.190], ["M9", 628.848, 88.190], ["M9", 628.848, 93.190],
  ["M9", 628.848, 98.190], ["M9", 635.248, 78.190], ["M9", 635.248, 83.190], ["M9", 635.248, 88.190],
  ["M9", 635.248, 93.190], ["M9", 635.248, 98.190], ["M9", 622.448, 128.190], ["M9", 622.448, 133.190],
  ["M9", 622.448, 138.190], ["M9", 622.448, 143.190], ["M9", 622.448, 148.190], ["M9", 628.848, 128.190],
  ["M9", 628.848, 133.190], ["M9", 628.848, 138.190], ["M9", 628.848, 143.190], ["M9", 628.848, 148.190],
  ["M9", 635.248, 128.190], ["M9", 635.248, 133.190], ["M9", 635.248, 138.190], ["M9", 635.248, 143.190],
  ["M9", 635.248, 148.190], ["M9", 622.448, 178.190], ["M9", 622.448, 183.190], ["M9", 622.448, 188.190],
  ["M9", 622.448, 193.190], ["M9", 622.448, 198.190], ["M9", 628.848, 178.190], ["M9", 628.848, 183.190],
  ["M9", 628.848, 188.190], ["M9", 628.848, 193.190], ["M9", 628.848, 198.190], ["M9", 635.248, 178.190],
  ["M9", 635.248, 183.190], ["M9", 635.248, 188.190], ["M9", 635.248, 193.190], ["M9", 635.248, 198.190],
  ["M9", 622.448, 228.190], ["M9", 622.448, 233.190], ["M9", 622.448, 238.190], ["M9", 622.448, 243.190],
  ["M9", 622.448, 248.190], ["M9", 628.848, 228.190], ["M9", 628.848, 233.190], ["M9", 628.848, 238.190],
  ["M9", 628.848, 243.190], ["M9", 628.848, 248.190], ["M9", 635.248, 228.190], ["M9", 635.248, 233.190],
  ["M9", 635.248, 238.190], ["M9", 635.248, 243.190], ["M9", 635.248, 248.190], ["M9", 622.448, 278.190],
  ["M9", 622.448, 283.190], ["M9", 622.448, 288.190], ["M9", 622.448, 293.190], ["M9", 622.448, 298.190],
  ["M9", 628.848, 278.190], ["M9", 628.848, 283.190], ["M9", 628.848, 288.190], ["M9", 628.848, 293.190],
  ["M9", 628.848, 298.190], ["M9", 635.248, 278.190], ["M9", 635.248, 283.190], ["M9", 635.248, 288.190],
  ["M9", 635.248, 293.190], ["M9", 635.248, 298.190], ["M9", 622.448, 328.190], ["M9", 622.448, 333.190],
  ["M9", 622.448, 338.190], ["M9", 622.448, 343.190], ["M9", 622.448, 348.190], ["M9", 628.848, 328.190],
  ["M9", 628.848, 333.190], ["M9", 628.848, 338.190], ["M9", 628.848, 343.190], ["M9", 628.848, 348.190],
  ["M9", 635.248, 328.190], ["M9", 635.248, 333.190], ["M9", 635.248, 338.190], ["M9", 635.248, 343.190],
  ["M9", 635.248, 348.190], ["M9", 724.848, 28.190], ["M9", 724.848, 33.190], ["M9", 724.848, 38.190],
  ["M9", 724.848, 43.190], ["M9", 724.848, 48.190], ["M9", 731.248, 28.190], ["M9", 731.248, 33.190],
  ["M9", 731.248, 38.190], ["M9", 731.248, 43.190], ["M9", 731.248, 48.190], ["M9", 737.648, 28.190],
  ["M9", 737.648, 33.190], ["M9", 737.648, 38.190], ["M9", 737.648, 43.190], ["M9", 737.648, 48.190],
  ["M9", 724.848, 78.190], ["M9", 724.848, 83.190], ["M9", 724.848, 88.190], ["M9", 724.848, 93.190],
  ["M9", 724.848, 98.190], ["M9", 731.248, 78.190], ["M9", 731.248, 83.190], ["M9", 731.248, 88.190],
  ["M9", 731.248, 93.190], ["M9", 731.248, 98.190], ["M9", 737.648, 78.190], ["M9", 737.648, 83.190],
  ["M9", 737.648, 88.190], ["M9", 737.648, 93.190], ["M9", 737.648, 98.190], ["M9", 724.848, 128.190],
  ["M9", 724.848, 133.190], ["M9", 724.848, 138.190], ["M9", 724.848, 143.190], ["M9", 724.848, 148.190],
  ["M9", 731.248, 128.190], ["M9", 731.248, 133.190], ["M9", 731.248, 138.190], ["M9", 731.248, 143.190],
  ["M9", 731.248, 148.190], ["M9", 737.648, 128.190], ["M9", 737.648, 133.190], ["M9", 737.648, 138.190],
  ["M9", 737.648, 143.190], ["M9", 737.648, 148.190], ["M9", 724.848, 178.190], ["M9", 724.848, 183.190],
  ["M9", 724.848, 188.190], ["M9", 724.848, 193.190], ["M9", 724.848, 198.190], ["M9", 731.248, 178.190],
  ["M9", 731.248, 183.190], ["M9", 731.248, 188.190], ["M9", 731.248, 193.190], ["M9", 731.248, 198.190],
  ["M9", 737.648, 178.190], ["M9", 737.648, 183.190], ["M9", 737.648, 188.190], ["M9", 737.648, 193.190],
  ["M9", 737.648, 198.190], ["M9", 724.848, 228.190], ["M9", 724.848, 233.190], ["M9", 724.848, 238.190],
  ["M9", 724.848, 243.190], ["M9", 724.848, 248.190], ["M9", 731.248, 228.190], ["M9", 731.248, 233.190],
  ["M9", 731.248, 238.190], ["M9", 731.248, 243.190], ["M9", 731.248, 248.190], ["M9", 737.648, 228.190],
  ["M9", 737.648, 233.190], ["M9", 737.648, 238.190], ["M9", 737.648, 243.190], ["M9", 737.648, 248.190],
  ["M9", 724.848, 278.190], ["M9", 724.848, 283.190], ["M9", 724.848, 288.190], ["M9", 724.848, 293.190],
  ["M9", 724.848, 298.190], ["M9", 731.248, 278.190], ["M9", 731.248, 283.190], ["M9", 731.248, 288.190],
  ["M9", 731.248, 293.190], ["M9", 731.248, 298.190], ["M9", 737.648, 278.190], ["M9", 737.648, 283.190],
  ["M9", 737.648, 288.190], ["M9", 737.648, 293.190], ["M9", 737.648, 298.190], ["M9", 724.848, 328.190],
  ["M9", 724.848, 333.190], ["M9", 724.848, 338.190], ["M9", 724.848, 343.190], ["M9", 724.848, 348.190],
  ["M9", 731.248, 328.190], ["M9", 731.248, 333.190], ["M9", 731.248, 338.190], ["M9", 731.248, 343.190],
  ["M9", 731.248, 348.190], ["M9", 737.648, 328.190], ["M9", 737.648, 333.190], ["M9", 737.648, 338.190],
  ["M9", 737.648, 343.190], ["M9", 737.648, 348.190],
]
sources.VSS = [
  ["M9", 75.248, 28.190], ["M9", 75.248, 33.190], ["M9", 75.248, 38.190], ["M9", 75.248, 43.190],
  ["M9", 75.248, 48.190], ["M9", 81.648, 28.190], ["M9", 81.648, 33.190], ["M9", 81.648, 38.190],
  ["M9", 81.648, 43.190], ["M9", 81.648, 48.190], ["M9", 88.048, 28.190], ["M9", 88.048, 33.190],
  ["M9", 88.048, 38.190], ["M9", 88.048, 43.190], ["M9", 88.048, 48.190], ["M9", 75.248, 78.190],
  ["M9", 75.248, 83.190], ["M9", 75.248, 88.190], ["M9", 75.248, 93.190], ["M9", 75.248, 98.190],
  ["M9", 81.648, 78.190], ["M9", 81.648, 83.190], ["M9", 81.648, 88.190], ["M9", 81.648, 93.190],
  ["M9", 81.648, 98.190], ["M9", 88.048, 78.190], ["M9", 88.048, 83.190], ["M9", 88.048, 88.190],
  ["M9", 88.048, 93.190], ["M9", 88.048, 98.190], ["M9", 75.248, 128.190], ["M9", 75.248, 133.190],
  ["M9", 75.248, 138.190], ["M9", 75.248, 143.190], ["M9", 75.248, 148.190], ["M9", 81.648, 128.190],
  ["M9", 81.648, 133.190], ["M9", 81.648, 138.190], ["M9", 81.648, 143.190], ["M9", 81.648, 148.190],
  ["M9", 88.048, 128.190], ["M9", 88.048, 133.190], ["M9", 88.048, 138.190], ["M9", 88.048, 143.190],
  ["M9", 88.048, 148.190], ["M9", 75.248, 178.190], ["M9", 75.248, 183.190], ["M9", 75.248, 188.190],
  ["M9", 75.248, 193.190], ["M9", 75.248, 198.190], ["M9", 81.648, 178.190], ["M9", 81.648, 183.190],
  ["M9", 81.648, 188.190], ["M9", 81.648, 193.190], ["M9", 81.648, 198.190], ["M9", 88.048, 178.190],
  ["M9", 88.048, 183.190], ["M9", 88.048, 188.190], ["M9", 88.048, 193.190], ["M9", 88.048, 198.190],
  ["M9", 75.248, 228.190], ["M9", 75.248, 233.190], ["M9", 75.248, 238.190], ["M9", 75.248, 243.190],
  ["M9", 75.248, 248.190], ["M9", 81.648, 228.190], ["M9", 81.648, 233.190], ["M9", 81.648, 238.190],
  ["M9", 81.648, 243.190], ["M9", 81.648, 248.190], ["M9", 88.048, 228.190], ["M9", 88.048, 233.190],
  ["M9", 88.048, 238.190], ["M9", 88.048, 243.190], ["M9", 88.048, 248.190], ["M9", 75.248, 278.190],
  ["M9", 75.248, 283.190], ["M9", 75.248, 288.190], ["M9", 75.248, 293.190], ["M9", 75.248, 298.190],
  ["M9", 81.648, 278.190], ["M9", 81.648, 283.190], ["M9", 81.648, 288.190], ["M9", 81.648, 293.190],
  ["M9", 81.648, 298.190], ["M9", 88.048, 278.190], ["M9", 88.048, 283.190], ["M9", 88.048, 288.190],
  ["M9", 88.048, 293.190], ["M9", 88.048, 298.190], ["M9", 75.248, 328.190], ["M9", 75.248, 333.190],
  ["M9", 75.248, 338.190], ["M9", 75.248, 343.190], ["M9", 75.248, 348.190], ["M9", 81.648, 328.190],
  ["M9", 81.648, 333.190], ["M9", 81.648, 338.190], ["M9", 81.648, 343.190], ["M9", 81.648, 348.190],
  ["M9", 88.048, 328.190], ["M9", 88.048, 333.190], ["M9", 88.048, 338.190], ["M9", 88.048, 343.190],
  ["M9", 88.048, 348.190], ["M9", 171.248, 28.190], ["M9", 171.248, 33.190], ["M9", 171.248, 38.190],
  ["M9", 171.248, 43.190], ["M9", 171.248, 48.190], ["M9", 177.648, 28.190], ["M9", 177.648, 33.190],
  ["M9", 177.648, 38.190], ["M9", 177.648, 43.190], ["M9", 177.648, 48.190], ["M9", 184.048, 28.190],
  ["M9", 184.048, 33.190], ["M9", 184.048, 38.190], ["M9", 184.048, 43.190], ["M9", 184.048, 48.190],
  ["M9", 171.248, 78.190], ["M9", 171.248, 83.190], ["M9", 171.248, 88.190], ["M9", 171.248, 93.190],
  ["M9", 171.248, 98.190], ["M9", 177.648, 78.190], ["M9", 177.648, 83.190], ["M9", 177.648, 88.190],
  ["M9", 177.648, 93.190], ["M9", 177.648, 98.190], ["M9", 184.048, 78.190], ["M9", 184.048, 83.190],
  ["M9", 184.048, 88.190], ["M9", 184.048, 93.190], ["M9", 184.048, 98.190], ["M9", 171.248, 128.190],
  ["M9", 171.248, 133.190], ["M9", 171.248, 138.190], ["M9", 171.248, 143.190], ["M9", 171.248, 148.190],
  ["M9", 177.648, 128.190], ["M9", 177.648, 133.190], ["M9", 177.648, 138.190], ["M9", 177.648, 143.190],
  ["M9", 177.648, 148.190], ["M9", 184.048, 128.190], ["M9", 184.048, 133.190], ["M9", 184.048, 138.190],
  ["M9", 184.048, 143.190], ["M9", 184.048, 148.190], ["M9", 171.248, 178.190], ["M9", 171.248, 183.190],
  ["M9", 171.248, 188.190], ["M9", 171.248, 193.190], ["M9", 171.248, 198.190], ["M9", 177.648, 178.190],
  ["M9", 177.648, 183.190], ["M9", 177.648, 188.190], ["M9", 177.648, 193.190], ["M9", 177.648, 198.190],
  ["M9", 184.048, 178.190], ["M9", 184.048, 183.190], ["M9", 184.048, 188.190], ["M9", 184.048, 193.190],
  ["M9", 184.048, 198.190], ["M9", 171.248, 228.190], ["M9", 171.248, 233.190], ["M9", 171.248, 238.190],
  ["M9", 171.248, 243.190], ["M9", 171.248, 248.190], ["M9", 177.648, 228.190], ["M9", 177.648, 233.190],
  ["M9", 177.648, 238.190], ["M9", 177.648, 243.190], ["M9", 177.648, 248.190], ["M9", 184.048, 228.190],
  ["M9", 184.048, 233.190], ["M9", 184.048, 238.190], ["M9", 184.048, 243.190], ["M9", 184.048, 248.190],
  ["M9", 171.248, 278.190], ["M9", 171.248, 283.190], ["M9", 171.248, 288.190], ["M9", 171.248, 293.190],
  ["M9", 171.248, 298.190], ["M9", 177.648, 278.190], ["M9", 177.648, 283.190], ["M9", 177.648, 288.190],
  ["M9", 177.648, 293.190], ["M9", 177.648, 298.190], ["M9", 184.048, 278.190], ["M9", 184.048, 283.190],
  ["M9", 184.048, 288.190], ["M9", 184.048, 293.190], ["M9", 184.048, 298.190], ["M9", 171.248, 328.190],
  ["M9", 171.248, 333.190], ["M9", 171.248, 338.190], ["M9", 171.248, 343.190], ["M9", 171.248, 348.190],
  ["M9", 177.648, 328.190], ["M9", 177.648, 333.190], ["M9", 177.648, 338.190], ["M9", 177.648, 343.190],
  ["M9", 177.648, 348.190], ["M9", 184.048, 328.190], ["M9", 184.048, 333.190], ["M9", 184.048, 338.190],
  ["M9", 184.048, 343.190], ["M9", 184.048, 348.190], ["M9", 273.648, 28.190], ["M9", 273.648, 33.190],
  ["M9", 273.648, 38.190], ["M9", 273.648, 43.190], ["M9", 273.648, 48.190], ["M9", 280.048, 28.190],
  ["M9", 280.048, 33.190], ["M9", 280.048, 38.190], ["M9", 280.048, 43.190], ["M9", 280.048, 48.190],
  ["M9", 286.448, 28.190], ["M9", 286.448, 33.190], ["M9", 286.448, 38.190], ["M9", 286.448, 43.190],
  ["M9", 286.448, 48.190], ["M9", 273.648, 78.190], ["M9", 273.648, 83.190], ["M9", 273.648, 88.190],
  ["M9", 273.648, 93.190], ["M9", 273.648, 98.190], ["M9", 280.048, 78.190], ["M9", 280.048, 83.190],
  ["M9", 280.048, 88.190], ["M9", 280.048, 93.190], ["M9", 280.048, 98.190], ["M9", 286.448, 78.190],
  ["M9", 286.448, 83.190], ["M9", 286.448, 88.190], ["M9", 286.448, 93.190], ["M9", 286.448, 98.190],
  ["M9", 273.648, 128.190], ["M9", 273.648, 133.190], ["M9", 273.648, 138.190], ["M9", 273.648, 143.190],
  ["M9", 273.648, 148.190], ["M9", 280.048, 128.190], ["M9", 280.048, 133.190], ["M9", 280.048, 138.190],
  ["M9", 280.048, 143.190], ["M9", 280.048, 148.190], ["M9", 286.448, 128.190], ["M9", 286.448, 133.190],
  ["M9", 286.448, 138.190], ["M9", 286.448, 143.190], ["M9", 286.448, 148.190], ["M9", 273.648, 178.190],
  ["M9", 273.648, 183.190], ["M9", 273.648, 188.190], ["M9", 273.648, 193.190], ["M9", 273.648, 198.190],
  ["M9", 280.048, 178.190], ["M9", 280.048, 183.190], ["M9", 280.048, 188.190], ["M9", 280.048, 193.190],
  ["M9", 280.048, 198.190], ["M9", 286.448, 178.190], ["M9", 286.448, 183.190], ["M9", 286.448, 188.190],
  ["M9", 286.448, 193.190], ["M9", 286.448, 198.190], ["M9", 273.648, 228.190], ["M9", 273.648, 233.190],
  ["M9", 273.648, 238.190], ["M9", 273.648, 243.190], ["M9", 273.648, 248.190], ["M9", 280.048, 228.190],
  ["M9", 280.048, 233.190], ["M9", 280.048, 238.190], ["M9", 280.048, 243.190], ["M9", 280.048, 248.190],
  ["M9", 286.448, 228.190], ["M9", 286.448, 233.190], ["M9", 286.448, 238.190], ["M9", 286.448, 243.190],
  ["M9", 286.448, 248.190], ["M9", 273.648, 278.190], ["M9", 273.648, 283.190], ["M9", 273.648, 288.190],
  ["M9", 273.648, 293.190], ["M9", 273.648, 298.190], ["M9", 280.048, 278.190], ["M9", 280.048, 283.190],
  ["M9", 280.048, 288.190], ["M9", 280.048, 293.190], ["M9", 280.048, 298.190], ["M9", 286.448, 278.190],
  ["M9", 286.448, 283.190], ["M9", 286.448, 288.190], ["M9", 286.448, 293.190], ["M9", 286.448, 298.190],
  ["M9", 273.648, 328.190], ["M9", 273.648, 333.190], ["M9", 273.648, 338.190], ["M9", 273.648, 343.190],
  ["M9", 273.648, 348.190], ["M9", 280.048, 328.190], ["M9", 280.048, 333.190], ["M9", 280.048, 338.190],
  ["M9", 280.048, 343.190], ["M9", 280.048, 348.190], ["M9", 286.448, 328.190], ["M9", 286.448, 333.190],
  ["M9", 286.448, 338.190], ["M9", 286.448, 343.190], ["M9", 286.448, 348.190], ["M9", 376.048, 28.190],
  ["M9", 376.048, 33.190], ["M9", 376.048, 38.190], ["M9", 376.048, 43.190], ["M9", 376.048, 48.190],
  ["M9", 382.448, 28.190], ["M9", 382.448, 33.190], ["M9", 382.448, 38.190], ["M9", 382.448, 43.190],
  ["M9", 382.448, 48.190], ["M9", 376.048, 78.190], ["M9", 376.048, 83.190], ["M9", 376.048, 88.190],
  ["M9", 376.048, 93.190], ["M9", 376.048, 98.190], ["M9", 382.448, 78.190], ["M9", 382.448, 83.190],
  ["M9", 382.448, 88.190], ["M9", 382.448, 93.190], ["M9", 382.448, 98.190], ["M9", 376.048, 128.190],
  ["M9", 376.048, 133.190], ["M9", 376.048, 138.190], ["M9", 376.048, 143.190], ["M9", 376.048, 148.190],
  ["M9", 382.448, 128.190], ["M9", 382.448, 133.190], ["M9", 382.448, 138.190], ["M9", 382.448, 143.190],
  ["M9", 382.448, 148.190], ["M9", 376.048, 178.190], ["M9", 376.048, 183.190], ["M9", 376.048, 188.190],
  ["M9", 376.048, 193.190], ["M9", 376.048, 198.190], ["M9", 382.448, 178.190], ["M9", 382.448, 183.190],
  ["M9", 382.448, 188.190], ["M9", 382.448, 193.190], ["M9", 382.448, 198.190], ["M9", 376.048, 228.190],
  ["M9", 376.048, 233.190], ["M9", 376.048, 238.190], ["M9", 376.048, 243.190], ["M9", 376.048, 248.190],
  ["M9", 382.448, 228.190], ["M9", 382.448, 233.190], ["M9", 382.448, 238.190], ["M9", 382.448, 243.190],
  ["M9", 382.448, 248.190], ["M9", 376.048, 278.190], ["M9", 376.048, 283.190], ["M9", 376.048, 288.190],
  ["M9", 376.048, 293.190], ["M9", 376.048, 298.190], ["M9", 382.448, 278.190], ["M9", 382.448, 283.190],
  ["M9", 382.448, 288.190], ["M9", 382.448, 293.190], ["M9", 382.448, 298.190], ["M9", 376.048, 328.190],
  ["M9", 376.048, 333.190], ["M9", 376.048, 338.190], ["M9", 376.048, 343.190], ["M9", 376.048, 348.190],
  ["M9", 382.448, 328.190], ["M9", 382.448, 333.190], ["M9", 382.448, 338.190], ["M9", 382.448, 343.190],
  ["M9", 382.448, 348.190], ["M9", 472.048, 28.190], ["M9", 472.048, 33.190], ["M9", 472.048, 38.190],
  ["M9", 472.048, 43.190], ["M9", 472.048, 48.190], ["M9", 478.448, 28.190], ["M9", 478.448, 33.190],
  ["M9", 478.448, 38.190], ["M9", 478.448, 43.190], ["M9", 478.448, 48.190], ["M9", 484.848, 28.190],
  ["M9", 484.848, 33.190], ["M9", 484.848, 38.190], ["M9", 484.848, 43.190], ["M9", 484.848, 48.190],
  ["M9", 472.048, 78.190], ["M9", 472.048, 83.190], ["M9", 472.048, 88.190], ["M9", 472.048, 93.190],
  ["M9", 472.048, 98.190], ["M9", 478.448, 78.190], ["M9", 478.448, 83.190], ["M9", 478.448, 88.190],
  ["M9", 478.448, 93.190], ["M9", 478.448, 98.190], ["M9", 484.848, 78.190], ["M9", 484.848, 83.190],
  ["M9", 484.848, 88.190], ["M9", 484.848, 93.190], ["M9", 484.848, 98.190], ["M9", 472.048, 128.190],
  ["M9", 472.048, 133.190], ["M9", 472.048, 138.190], ["M9", 472.048, 143.190], ["M9", 472.048, 148.190],
  ["M9", 478.448, 128.190], ["M9", 478.448, 133.190], ["M9", 478.448, 138.190], ["M9", 478.448, 143.190],
  ["M9", 478.448, 148.190], ["M9", 484.848, 128.190], ["M9", 484.848, 133.190], ["M9", 484.848, 138.190],
  ["M9", 484.848, 143.190], ["M9", 484.848, 148.190], ["M9", 472.048, 178.190], ["M9", 472.048, 183.190],
  ["M9", 472.048, 188.190], ["M9", 472.048, 193.190], ["M9", 472.048, 198.190], ["M9", 478.448, 178.190],
  ["M9", 478.448, 183.190], ["M9", 478.448, 188.190], ["M9", 478.448, 193.190], ["M9", 478.448, 198.190],
  ["M9", 484.848, 178.190], ["M9", 484.848, 183.190], ["M9", 484.848, 188.190], ["M9", 484.848, 193.190],
  ["M9", 484.848, 198.190], ["M9", 472.048, 228.190], ["M9", 472.048, 233.190], ["M9", 472.048, 238.190],
  ["M9", 472.048, 243.190], ["M9", 472.048, 248.190], ["M9", 478.448, 228.190], ["M9", 478.448, 233.190],
  ["M9", 478.448, 238.190], ["M9", 478.448, 243.190], ["M9", 478.448, 248.190], ["M9", 484.848, 228.190],
  ["M9", 484.848, 233.190], ["M9", 484.848, 238.190], ["M9", 484.848, 243.190], ["M9", 484.848, 248.190],
  ["M9", 472.048, 278.190], ["M9", 472.048, 283.190], ["M9", 472.048, 288.190], ["M9", 472.048, 293.190],
  ["M9", 472.048, 298.190], ["M9", 478.448, 278.190], ["M9", 478.448, 283.190], ["M9", 478.448, 288.190],
  ["M9", 478.448, 293.190], ["M9", 478.448, 298.190], ["M9", 484.848, 278.190], ["M9", 484.848, 283.190],
  ["M9", 484.848, 288.190], ["M9", 484.848, 293.190], ["M9", 484.848, 298.190], ["M9", 472.048, 328.190],
  ["M9", 472.048, 333.190], ["M9", 472.048, 338.190], ["M9", 472.048, 343.190], ["M9", 472.048, 348.190],
  ["M9", 478.448, 328.190], ["M9", 478.448, 333.190], ["M9", 478.448, 338.190], ["M9", 478.448, 343.190],
  ["M9", 478.448, 348.190], ["M9", 484.848, 328.190], ["M9", 484.848, 333.190], ["M9", 484.848, 338.190],
  ["M9", 484.848, 343.190], ["M9", 484.848, 348.190], ["M9", 574.448, 28.190], ["M9", 574.448, 33.190],
  ["M9", 574.448, 38.190], ["M9", 574.448, 43.190], ["M9", 574.448, 48.190], ["M9", 580.848, 28.190],
  ["M9", 580.848, 33.190], ["M9", 580.848, 38.190], ["M9", 580.848, 43.190], ["M9", 580.848, 48.190],
  ["M9", 587.248, 28.190], ["M9", 587.248, 33.190], ["M9", 587.248, 38.190], ["M9", 587.248, 43.190],
  ["M9", 587.248, 48.190], ["M9", 574.448, 78.190], ["M9", 574.448, 83.190], ["M9", 574.448, 88.190],
  ["M9", 574.448, 93.190], ["M9", 574.448, 98.190], ["M9", 580.848, 78.190], ["M9", 580.848, 83.190],
  ["M9", 580.848, 88.190], ["M9", 580.848, 93.190], ["M9", 580.848, 98.190], ["M9", 587.248, 78.190],
  ["M9", 587.248, 83.190], ["M9", 587.248, 88.190], ["M9", 587.248, 93.190], ["M9", 587.248, 98.190],
  ["M9", 574.448, 128.190], ["M9", 574.448, 133.190], ["M9", 574.448, 138.190], ["M9", 574.448, 143.190],
  ["M9", 574.448, 148.190], ["M9", 580.848, 128.190], ["M9", 580.848, 133.190], ["M9", 580.848, 138.190],
  ["M9", 580.848, 143.190], ["M9", 580.848, 148.190], ["M9", 587.248, 128.190], ["M9", 587.248, 133.190],
  ["M9", 587.248, 138.190], ["M9", 587.248, 143.190], ["M9", 587.248, 148.190], ["M9", 574.448, 178.190],
  ["M9", 574.448, 183.190], ["M9", 574.448, 188.190], ["M9", 574.448, 193.190], ["M9", 574.448, 198.190],
  ["M9", 580.848, 178.190], ["M9", 580.848, 183.190], ["M9", 580.848, 188.190], ["M9", 580.848, 193.190],
  ["M9", 580.848, 198.190], ["M9", 587.248, 178.190], ["M9", 587.248, 183.190], ["M9", 587.248, 188.190],
  ["M9", 587.248, 193.190], ["M9", 587.248, 198.190], ["M9", 574.448, 228.190], ["M9", 574.448, 233.190],
  ["M9", 574.448, 238.190], ["M9", 574.448, 243.190], ["M9", 574.448, 248.190], ["M9", 580.848, 228.190],
  ["M9", 580.848, 233.190], ["M9", 580.848, 238.190], ["M9", 580.848, 243.190], ["M9", 580.848, 248.190],
  ["M9", 587.248, 228.190], ["M9", 587.248, 233.190], ["M9", 587.248, 238.190], ["M9", 587.248, 243.190],
  ["M9", 587.248, 248.190], ["M9", 574.448, 278.190], ["M9", 574.448, 283.190], ["M9", 574.448, 288.190],
  ["M9", 574.448, 293.190], ["M9", 574.448, 298.190], ["M9", 580.848, 278.190], ["M9", 580.848, 283.190],
  ["M9", 580.848, 288.190], ["M9", 580.848, 293.190], ["M9", 580.848, 298.190], ["M9", 587.248, 278.190],
  ["M9", 587.248, 283.190], ["M9", 587.248, 288.190], ["M9", 587.248, 293.190], ["M9", 587.248, 298.190],
  ["M9", 574.448, 328.190], ["M9", 574.448, 333.190], ["M9", 574.448, 338.190], ["M9", 574.448, 343.190],
  ["M9", 574.448, 348.190], ["M9", 580.848, 328.190], ["M9", 580.848, 333.190], ["M9", 580.848, 338.190],
  ["M9", 580.848, 343.190], ["M9", 580.848, 348.190], ["M9", 587.248, 328.190], ["M9", 587.248, 333.190],
  ["M9", 587.248, 338.190], ["M9", 587.248, 343.190], ["M9", 587.248, 348.190], ["M9", 670.448, 28.190],
  ["M9", 670.448, 33.190], ["M9", 670.448, 38.190], ["M9", 670.448, 43.190], ["M9", 670.448, 48.190],
  ["M9", 676.848, 28.190], ["M9", 676.848, 33.190], ["M9", 676.848, 38.190], ["M9", 676.848, 43.190],
  ["M9", 676.848, 48.190], ["M9", 683.248, 28.190], ["M9", 683.248, 33.190], ["M9", 683.248, 38.190],
  ["M9", 683.248, 43.190], ["M9", 683.248, 48.190], ["M9", 670.448, 78.190], ["M9", 670.448, 83.190],
  ["M9", 670.448, 88.190], ["M9", 670.448, 93.190], ["M9", 670.448, 98.190], ["M9", 676.848, 78.190],
  ["M9", 676.848, 83.190], ["M9", 676.848, 88.190], ["M9", 676.848, 93.190], ["M9", 676.848, 98.190],
  ["M9", 683.248, 78.190], ["M9", 683.248, 83.190], ["M9", 683.248, 88.190], ["M9", 683.248, 93.190],
  ["M9", 683.248, 98.190], ["M9", 670.448, 128.190], ["M9", 670.448, 133.190], ["M9", 670.448, 138.190],
  ["M9", 670.448, 143.190], ["M9", 670.448, 148.190], ["M9", 676.848, 128.190], ["M9", 676.848, 133.190],
  ["M9", 676.848, 138.190], ["M9", 676.848, 143.190], ["M9", 676.848, 148.190], ["M9", 683.248, 128.190],
  ["M9", 683.248, 133.190], ["M9", 683.248, 138.190], ["M9", 683.248, 143.190], ["M9", 683.248, 148.190],
  ["M9", 670.448, 178.190], ["M9", 670.448, 183.190], ["M9", 670.448, 188.190], ["M9", 670.448, 193.190],
  ["M9", 670.448, 198.190], ["M9", 676.848, 178.190], ["M9", 676.848, 183.190], ["M9", 676.848, 188.190],
  ["M9", 676.848, 193.190], ["M9", 676.848, 198.190], ["M9", 683.248, 178.190], ["M9", 683.248, 183.190],
  ["M9", 683.248, 188.190], ["M9", 683.248, 193.190], ["M9", 683.248, 198.190], ["M9", 670.448, 228.190],
  ["M9", 670.448, 233.190], ["M9", 670.448, 238.190], ["M9", 670.448, 243.190], ["M9", 670.448, 248.190],
  ["M9", 676.848, 228.190], ["M9", 676.848, 233.190], ["M9", 676.848, 238.190], ["M9", 676.848, 243.190],
  ["M9", 676.848, 248.190], ["M9", 683.248, 228.190], ["M9", 683.248, 233.190], ["M9", 683.248, 238.190],
  ["M9", 683.248, 243.190], ["M9", 683.248, 248.190], ["M9", 670.448, 278.190], ["M9", 670.448, 283.190],
  ["M9", 670.448, 288.190], ["M9", 670.448, 293.190], ["M9", 670.448, 298.190], ["M9", 676.848, 278.190],
  ["M9", 676.848, 283.190], ["M9", 676.848, 288.190], ["M9", 676.848, 293.190], ["M9", 676.848, 298.190],
  ["M9", 683.248, 278.190], ["M9", 683.248, 283.190], ["M9", 683.248, 288.190], ["M9", 683.248, 293.190],
  ["M9", 683.248, 298.190], ["M9", 670.448, 328.190], ["M9", 670.448, 333.190], ["M9", 670.448, 338.190],
  ["M9", 670.448, 343.190], ["M9", 670.448, 348.190], ["M9", 676.848, 328.190], ["M9", 676.848, 333.190],
  ["M9", 676.848, 338.190], ["M9", 676.848, 343.190], ["M9", 676.848, 348.190], ["M9", 683.248, 328.190],
  ["M9", 683.248, 333.190], ["M9", 683.248, 338.190], ["M9", 683.248, 343.190], ["M9", 683.248, 348.190],
  ["M9", 772.848, 28.190], ["M9", 772.848, 33.190], ["M9", 772.848, 38.190], ["M9", 772.848, 43.190],
  ["M9", 772.848, 48.190], ["M9", 779.248, 28.190], ["M9", 779.248, 33.190], ["M9", 779.248, 38.190],
  ["M9", 779.248, 43.190], ["M9", 779.248, 48.190], ["M9", 785.648, 28.190], ["M9", 785.648, 33.190],
  ["M9", 785.648, 38.190], ["M9", 785.648, 43.190], ["M9", 785.648, 48.190], ["M9", 772.848, 78.190],
  ["M9", 772.848, 83.190], ["M9", 772.848, 88.190], ["M9", 772.848, 93.190], ["M9", 772.848, 98.190],
  ["M9", 779.248, 78.190], ["M9", 779.248, 83.190], ["M9", 779.248, 88.190], ["M9", 779.248, 93.190],
  ["M9", 779.248, 98.190], ["M9", 785.648, 78.190], ["M9", 785.648, 83.190], ["M9", 785.648, 88.190],
  ["M9", 785.648, 93.190], ["M9", 785.648, 98.190], ["M9", 772.848, 128.190], ["M9", 772.848, 133.190],
  ["M9", 772.848, 138.190], ["M9", 772.848, 143.190], ["M9", 772.848, 148.190], ["M9", 779.248, 128.190],
  ["M9", 779.248, 133.190], ["M9", 779.248, 138.190], ["M9", 779.248, 143.190], ["M9", 779.248, 148.190],
  ["M9", 785.648, 128.190], ["M9", 785.648, 133.190], ["M9", 785.648, 138.190], ["M9", 785.648, 143.190],
  ["M9", 785.648, 148.190], ["M9", 772.848, 178.190], ["M9", 772.848, 183.190], ["M9", 772.848, 188.190],
  ["M9", 772.848, 193.190], ["M9", 772.848, 198.190], ["M9", 779.248, 178.190], ["M9", 779.248, 183.190],
  ["M9", 779.248, 188.190], ["M9", 779.248, 193.190], ["M9", 779.248, 198.190], ["M9", 785.648, 178.190],
  ["M9", 785.648, 183.190], ["M9", 785.648, 188.190], ["M9", 785.648, 193.190], ["M9", 785.648, 198.190],
  ["M9", 772.848, 228.190], ["M9", 772.848, 233.190], ["M9", 772.848, 238.190], ["M9", 772.848, 243.190],
  ["M9", 772.848, 248.190], ["M9", 779.248, 228.190], ["M9", 779.248, 233.190], ["M9", 779.248, 238.190],
  ["M9", 779.248, 243.190], ["M9", 779.248, 248.190], ["M9", 785.648, 228.190], ["M9", 785.648, 233.190],
  ["M9", 785.648, 238.190], ["M9", 785.648, 243.190], ["M9", 785.648, 248.190], ["M9", 772.848, 278.190],
  ["M9", 772.848, 283.190], ["M9", 772.848, 288.190], ["M9", 772.848, 293.190], ["M9", 772.848, 298.190],
  ["M9", 779.248, 278.190], ["M9", 779.248, 283.190], ["M9", 779.248, 288.190], ["M9", 779.248, 293.190],
  ["M9", 779.248, 298.190], ["M9", 785.648, 278.190], ["M9", 785.648, 283.190], ["M9", 785.648, 288.190],
  ["M9", 785.648, 293.190], ["M9", 785.648, 298.190], ["M9", 772.848, 328.190], ["M9", 772.848, 333.190],
  ["M9", 772.848, 338.190], ["M9", 772.848, 343.190], ["M9", 772.848, 348.190], ["M9", 779.248, 328.190],
  ["M9", 779.248, 333.190], ["M9", 779.248, 338.190], ["M9", 779.248, 343.190], ["M9", 779.248, 348.190],
  ["M9", 785.648, 328.190], ["M9", 785.648, 333.190], ["M9", 785.648, 338.190], ["M9", 785.648, 343.190],
  ["M9", 785.648, 348.190],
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
