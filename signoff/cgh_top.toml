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
# from the west. Each bump feeds its M9 strap over the 20 um of its pad, as
# five points. Written by scripts/power_sources.py from the top floorplan.
[power]
sources.VDD = [
  ["M9", 29.352, 27.650], ["M9", 29.352, 32.650], ["M9", 29.352, 37.650], ["M9", 29.352, 42.650],
  ["M9", 29.352, 47.650], ["M9", 29.352, 77.650], ["M9", 29.352, 82.650], ["M9", 29.352, 87.650],
  ["M9", 29.352, 92.650], ["M9", 29.352, 97.650], ["M9", 29.352, 127.650], ["M9", 29.352, 132.650],
  ["M9", 29.352, 137.650], ["M9", 29.352, 142.650], ["M9", 29.352, 147.650], ["M9", 29.352, 177.650],
  ["M9", 29.352, 182.650], ["M9", 29.352, 187.650], ["M9", 29.352, 192.650], ["M9", 29.352, 197.650],
  ["M9", 29.352, 227.650], ["M9", 29.352, 232.650], ["M9", 29.352, 237.650], ["M9", 29.352, 242.650],
  ["M9", 29.352, 247.650], ["M9", 29.352, 277.650], ["M9", 29.352, 282.650], ["M9", 29.352, 287.650],
  ["M9", 29.352, 292.650], ["M9", 29.352, 297.650], ["M9", 29.352, 327.650], ["M9", 29.352, 332.650],
  ["M9", 29.352, 337.650], ["M9", 29.352, 342.650], ["M9", 29.352, 347.650], ["M9", 129.352, 27.650],
  ["M9", 129.352, 32.650], ["M9", 129.352, 37.650], ["M9", 129.352, 42.650], ["M9", 129.352, 47.650],
  ["M9", 129.352, 77.650], ["M9", 129.352, 82.650], ["M9", 129.352, 87.650], ["M9", 129.352, 92.650],
  ["M9", 129.352, 97.650], ["M9", 129.352, 127.650], ["M9", 129.352, 132.650], ["M9", 129.352, 137.650],
  ["M9", 129.352, 142.650], ["M9", 129.352, 147.650], ["M9", 129.352, 177.650], ["M9", 129.352, 182.650],
  ["M9", 129.352, 187.650], ["M9", 129.352, 192.650], ["M9", 129.352, 197.650], ["M9", 129.352, 227.650],
  ["M9", 129.352, 232.650], ["M9", 129.352, 237.650], ["M9", 129.352, 242.650], ["M9", 129.352, 247.650],
  ["M9", 129.352, 277.650], ["M9", 129.352, 282.650], ["M9", 129.352, 287.650], ["M9", 129.352, 292.650],
  ["M9", 129.352, 297.650], ["M9", 129.352, 327.650], ["M9", 129.352, 332.650], ["M9", 129.352, 337.650],
  ["M9", 129.352, 342.650], ["M9", 129.352, 347.650], ["M9", 229.352, 27.650], ["M9", 229.352, 32.650],
  ["M9", 229.352, 37.650], ["M9", 229.352, 42.650], ["M9", 229.352, 47.650], ["M9", 229.352, 77.650],
  ["M9", 229.352, 82.650], ["M9", 229.352, 87.650], ["M9", 229.352, 92.650], ["M9", 229.352, 97.650],
  ["M9", 229.352, 127.650], ["M9", 229.352, 132.650], ["M9", 229.352, 137.650], ["M9", 229.352, 142.650],
  ["M9", 229.352, 147.650], ["M9", 229.352, 177.650], ["M9", 229.352, 182.650], ["M9", 229.352, 187.650],
  ["M9", 229.352, 192.650], ["M9", 229.352, 197.650], ["M9", 229.352, 227.650], ["M9", 229.352, 232.650],
  ["M9", 229.352, 237.650], ["M9", 229.352, 242.650], ["M9", 229.352, 247.650], ["M9", 229.352, 277.650],
  ["M9", 229.352, 282.650], ["M9", 229.352, 287.650], ["M9", 229.352, 292.650], ["M9", 229.352, 297.650],
  ["M9", 229.352, 327.650], ["M9", 229.352, 332.650], ["M9", 229.352, 337.650], ["M9", 229.352, 342.650],
  ["M9", 229.352, 347.650], ["M9", 329.352, 27.650], ["M9", 329.352, 32.650], ["M9", 329.352, 37.650],
  ["M9", 329.352, 42.650], ["M9", 329.352, 47.650], ["M9", 329.352, 77.650], ["M9", 329.352, 82.650],
  ["M9", 329.352, 87.650], ["M9", 329.352, 92.650], ["M9", 329.352, 97.650], ["M9", 329.352, 127.650],
  ["M9", 329.352, 132.650], ["M9", 329.352, 137.650], ["M9", 329.352, 142.650], ["M9", 329.352, 147.650],
  ["M9", 329.352, 177.650], ["M9", 329.352, 182.650], ["M9", 329.352, 187.650], ["M9", 329.352, 192.650],
  ["M9", 329.352, 197.650], ["M9", 329.352, 227.650], ["M9", 329.352, 232.650], ["M9", 329.352, 237.650],
  ["M9", 329.352, 242.650], ["M9", 329.352, 247.650], ["M9", 329.352, 277.650], ["M9", 329.352, 282.650],
  ["M9", 329.352, 287.650], ["M9", 329.352, 292.650], ["M9", 329.352, 297.650], ["M9", 329.352, 327.650],
  ["M9", 329.352, 332.650], ["M9", 329.352, 337.650], ["M9", 329.352, 342.650], ["M9", 329.352, 347.650],
  ["M9", 429.352, 27.650], ["M9", 429.352, 32.650], ["M9", 429.352, 37.650], ["M9", 429.352, 42.650],
  ["M9", 429.352, 47.650], ["M9", 429.352, 77.650], ["M9", 429.352, 82.650], ["M9", 429.352, 87.650],
  ["M9", 429.352, 92.650], ["M9", 429.352, 97.650], ["M9", 429.352, 127.650], ["M9", 429.352, 132.650],
  ["M9", 429.352, 137.650], ["M9", 429.352, 142.650], ["M9", 429.352, 147.650], ["M9", 429.352, 177.650],
  ["M9", 429.352, 182.650], ["M9", 429.352, 187.650], ["M9", 429.352, 192.650], ["M9", 429.352, 197.650],
  ["M9", 429.352, 227.650], ["M9", 429.352, 232.650], ["M9", 429.352, 237.650], ["M9", 429.352, 242.650],
  ["M9", 429.352, 247.650], ["M9", 429.352, 277.650], ["M9", 429.352, 282.650], ["M9", 429.352, 287.650],
  ["M9", 429.352, 292.650], ["M9", 429.352, 297.650], ["M9", 429.352, 327.650], ["M9", 429.352, 332.650],
  ["M9", 429.352, 337.650], ["M9", 429.352, 342.650], ["M9", 429.352, 347.650], ["M9", 529.352, 27.650],
  ["M9", 529.352, 32.650], ["M9", 529.352, 37.650], ["M9", 529.352, 42.650], ["M9", 529.352, 47.650],
  ["M9", 529.352, 77.650], ["M9", 529.352, 82.650], ["M9", 529.352, 87.650], ["M9", 529.352, 92.650],
  ["M9", 529.352, 97.650], ["M9", 529.352, 127.650], ["M9", 529.352, 132.650], ["M9", 529.352, 137.650],
  ["M9", 529.352, 142.650], ["M9", 529.352, 147.650], ["M9", 529.352, 177.650], ["M9", 529.352, 182.650],
  ["M9", 529.352, 187.650], ["M9", 529.352, 192.650], ["M9", 529.352, 197.650], ["M9", 529.352, 227.650],
  ["M9", 529.352, 232.650], ["M9", 529.352, 237.650], ["M9", 529.352, 242.650], ["M9", 529.352, 247.650],
  ["M9", 529.352, 277.650], ["M9", 529.352, 282.650], ["M9", 529.352, 287.650], ["M9", 529.352, 292.650],
  ["M9", 529.352, 297.650], ["M9", 529.352, 327.650], ["M9", 529.352, 332.650], ["M9", 529.352, 337.650],
  ["M9", 529.352, 342.650], ["M9", 529.352, 347.650], ["M9", 629.352, 27.650], ["M9", 629.352, 32.650],
  ["M9", 629.352, 37.650], ["M9", 629.352, 42.650], ["M9", 629.352, 47.650], ["M9", 629.352, 77.650],
  ["M9", 629.352, 82.650], ["M9", 629.352, 87.650], ["M9", 629.352, 92.650], ["M9", 629.352, 97.650],
  ["M9", 629.352, 127.650], ["M9", 629.352, 132.650], ["M9", 629.352, 137.650], ["M9", 629.352, 142.650],
  ["M9", 629.352, 147.650], ["M9", 629.352, 177.650], ["M9", 629.352, 182.650], ["M9", 629.352, 187.650],
  ["M9", 629.352, 192.650], ["M9", 629.352, 197.650], ["M9", 629.352, 227.650], ["M9", 629.352, 232.650],
  ["M9", 629.352, 237.650], ["M9", 629.352, 242.650], ["M9", 629.352, 247.650], ["M9", 629.352, 277.650],
  ["M9", 629.352, 282.650], ["M9", 629.352, 287.650], ["M9", 629.352, 292.650], ["M9", 629.352, 297.650],
  ["M9", 629.352, 327.650], ["M9", 629.352, 332.650], ["M9", 629.352, 337.650], ["M9", 629.352, 342.650],
  ["M9", 629.352, 347.650], ["M9", 729.352, 27.650], ["M9", 729.352, 32.650], ["M9", 729.352, 37.650],
  ["M9", 729.352, 42.650], ["M9", 729.352, 47.650], ["M9", 729.352, 77.650], ["M9", 729.352, 82.650],
  ["M9", 729.352, 87.650], ["M9", 729.352, 92.650], ["M9", 729.352, 97.650], ["M9", 729.352, 127.650],
  ["M9", 729.352, 132.650], ["M9", 729.352, 137.650], ["M9", 729.352, 142.650], ["M9", 729.352, 147.650],
  ["M9", 729.352, 177.650], ["M9", 729.352, 182.650], ["M9", 729.352, 187.650], ["M9", 729.352, 192.650],
  ["M9", 729.352, 197.650], ["M9", 729.352, 227.650], ["M9", 729.352, 232.650], ["M9", 729.352, 237.650],
  ["M9", 729.352, 242.650], ["M9", 729.352, 247.650], ["M9", 729.352, 277.650], ["M9", 729.352, 282.650],
  ["M9", 729.352, 287.650], ["M9", 729.352, 292.650], ["M9", 729.352, 297.650], ["M9", 729.352, 327.650],
  ["M9", 729.352, 332.650], ["M9", 729.352, 337.650], ["M9", 729.352, 342.650], ["M9", 729.352, 347.650],
]
sources.VSS = [
  ["M9", 79.352, 27.650], ["M9", 79.352, 32.650], ["M9", 79.352, 37.650], ["M9", 79.352, 42.650],
  ["M9", 79.352, 47.650], ["M9", 79.352, 77.650], ["M9", 79.352, 82.650], ["M9", 79.352, 87.650],
  ["M9", 79.352, 92.650], ["M9", 79.352, 97.650], ["M9", 79.352, 127.650], ["M9", 79.352, 132.650],
  ["M9", 79.352, 137.650], ["M9", 79.352, 142.650], ["M9", 79.352, 147.650], ["M9", 79.352, 177.650],
  ["M9", 79.352, 182.650], ["M9", 79.352, 187.650], ["M9", 79.352, 192.650], ["M9", 79.352, 197.650],
  ["M9", 79.352, 227.650], ["M9", 79.352, 232.650], ["M9", 79.352, 237.650], ["M9", 79.352, 242.650],
  ["M9", 79.352, 247.650], ["M9", 79.352, 277.650], ["M9", 79.352, 282.650], ["M9", 79.352, 287.650],
  ["M9", 79.352, 292.650], ["M9", 79.352, 297.650], ["M9", 79.352, 327.650], ["M9", 79.352, 332.650],
  ["M9", 79.352, 337.650], ["M9", 79.352, 342.650], ["M9", 79.352, 347.650], ["M9", 179.352, 27.650],
  ["M9", 179.352, 32.650], ["M9", 179.352, 37.650], ["M9", 179.352, 42.650], ["M9", 179.352, 47.650],
  ["M9", 179.352, 77.650], ["M9", 179.352, 82.650], ["M9", 179.352, 87.650], ["M9", 179.352, 92.650],
  ["M9", 179.352, 97.650], ["M9", 179.352, 127.650], ["M9", 179.352, 132.650], ["M9", 179.352, 137.650],
  ["M9", 179.352, 142.650], ["M9", 179.352, 147.650], ["M9", 179.352, 177.650], ["M9", 179.352, 182.650],
  ["M9", 179.352, 187.650], ["M9", 179.352, 192.650], ["M9", 179.352, 197.650], ["M9", 179.352, 227.650],
  ["M9", 179.352, 232.650], ["M9", 179.352, 237.650], ["M9", 179.352, 242.650], ["M9", 179.352, 247.650],
  ["M9", 179.352, 277.650], ["M9", 179.352, 282.650], ["M9", 179.352, 287.650], ["M9", 179.352, 292.650],
  ["M9", 179.352, 297.650], ["M9", 179.352, 327.650], ["M9", 179.352, 332.650], ["M9", 179.352, 337.650],
  ["M9", 179.352, 342.650], ["M9", 179.352, 347.650], ["M9", 279.352, 27.650], ["M9", 279.352, 32.650],
  ["M9", 279.352, 37.650], ["M9", 279.352, 42.650], ["M9", 279.352, 47.650], ["M9", 279.352, 77.650],
  ["M9", 279.352, 82.650], ["M9", 279.352, 87.650], ["M9", 279.352, 92.650], ["M9", 279.352, 97.650],
  ["M9", 279.352, 127.650], ["M9", 279.352, 132.650], ["M9", 279.352, 137.650], ["M9", 279.352, 142.650],
  ["M9", 279.352, 147.650], ["M9", 279.352, 177.650], ["M9", 279.352, 182.650], ["M9", 279.352, 187.650],
  ["M9", 279.352, 192.650], ["M9", 279.352, 197.650], ["M9", 279.352, 227.650], ["M9", 279.352, 232.650],
  ["M9", 279.352, 237.650], ["M9", 279.352, 242.650], ["M9", 279.352, 247.650], ["M9", 279.352, 277.650],
  ["M9", 279.352, 282.650], ["M9", 279.352, 287.650], ["M9", 279.352, 292.650], ["M9", 279.352, 297.650],
  ["M9", 279.352, 327.650], ["M9", 279.352, 332.650], ["M9", 279.352, 337.650], ["M9", 279.352, 342.650],
  ["M9", 279.352, 347.650], ["M9", 379.352, 27.650], ["M9", 379.352, 32.650], ["M9", 379.352, 37.650],
  ["M9", 379.352, 42.650], ["M9", 379.352, 47.650], ["M9", 379.352, 77.650], ["M9", 379.352, 82.650],
  ["M9", 379.352, 87.650], ["M9", 379.352, 92.650], ["M9", 379.352, 97.650], ["M9", 379.352, 127.650],
  ["M9", 379.352, 132.650], ["M9", 379.352, 137.650], ["M9", 379.352, 142.650], ["M9", 379.352, 147.650],
  ["M9", 379.352, 177.650], ["M9", 379.352, 182.650], ["M9", 379.352, 187.650], ["M9", 379.352, 192.650],
  ["M9", 379.352, 197.650], ["M9", 379.352, 227.650], ["M9", 379.352, 232.650], ["M9", 379.352, 237.650],
  ["M9", 379.352, 242.650], ["M9", 379.352, 247.650], ["M9", 379.352, 277.650], ["M9", 379.352, 282.650],
  ["M9", 379.352, 287.650], ["M9", 379.352, 292.650], ["M9", 379.352, 297.650], ["M9", 379.352, 327.650],
  ["M9", 379.352, 332.650], ["M9", 379.352, 337.650], ["M9", 379.352, 342.650], ["M9", 379.352, 347.650],
  ["M9", 479.352, 27.650], ["M9", 479.352, 32.650], ["M9", 479.352, 37.650], ["M9", 479.352, 42.650],
  ["M9", 479.352, 47.650], ["M9", 479.352, 77.650], ["M9", 479.352, 82.650], ["M9", 479.352, 87.650],
  ["M9", 479.352, 92.650], ["M9", 479.352, 97.650], ["M9", 479.352, 127.650], ["M9", 479.352, 132.650],
  ["M9", 479.352, 137.650], ["M9", 479.352, 142.650], ["M9", 479.352, 147.650], ["M9", 479.352, 177.650],
  ["M9", 479.352, 182.650], ["M9", 479.352, 187.650], ["M9", 479.352, 192.650], ["M9", 479.352, 197.650],
  ["M9", 479.352, 227.650], ["M9", 479.352, 232.650], ["M9", 479.352, 237.650], ["M9", 479.352, 242.650],
  ["M9", 479.352, 247.650], ["M9", 479.352, 277.650], ["M9", 479.352, 282.650], ["M9", 479.352, 287.650],
  ["M9", 479.352, 292.650], ["M9", 479.352, 297.650], ["M9", 479.352, 327.650], ["M9", 479.352, 332.650],
  ["M9", 479.352, 337.650], ["M9", 479.352, 342.650], ["M9", 479.352, 347.650], ["M9", 579.352, 27.650],
  ["M9", 579.352, 32.650], ["M9", 579.352, 37.650], ["M9", 579.352, 42.650], ["M9", 579.352, 47.650],
  ["M9", 579.352, 77.650], ["M9", 579.352, 82.650], ["M9", 579.352, 87.650], ["M9", 579.352, 92.650],
  ["M9", 579.352, 97.650], ["M9", 579.352, 127.650], ["M9", 579.352, 132.650], ["M9", 579.352, 137.650],
  ["M9", 579.352, 142.650], ["M9", 579.352, 147.650], ["M9", 579.352, 177.650], ["M9", 579.352, 182.650],
  ["M9", 579.352, 187.650], ["M9", 579.352, 192.650], ["M9", 579.352, 197.650], ["M9", 579.352, 227.650],
  ["M9", 579.352, 232.650], ["M9", 579.352, 237.650], ["M9", 579.352, 242.650], ["M9", 579.352, 247.650],
  ["M9", 579.352, 277.650], ["M9", 579.352, 282.650], ["M9", 579.352, 287.650], ["M9", 579.352, 292.650],
  ["M9", 579.352, 297.650], ["M9", 579.352, 327.650], ["M9", 579.352, 332.650], ["M9", 579.352, 337.650],
  ["M9", 579.352, 342.650], ["M9", 579.352, 347.650], ["M9", 679.352, 27.650], ["M9", 679.352, 32.650],
  ["M9", 679.352, 37.650], ["M9", 679.352, 42.650], ["M9", 679.352, 47.650], ["M9", 679.352, 77.650],
  ["M9", 679.352, 82.650], ["M9", 679.352, 87.650], ["M9", 679.352, 92.650], ["M9", 679.352, 97.650],
  ["M9", 679.352, 127.650], ["M9", 679.352, 132.650], ["M9", 679.352, 137.650], ["M9", 679.352, 142.650],
  ["M9", 679.352, 147.650], ["M9", 679.352, 177.650], ["M9", 679.352, 182.650], ["M9", 679.352, 187.650],
  ["M9", 679.352, 192.650], ["M9", 679.352, 197.650], ["M9", 679.352, 227.650], ["M9", 679.352, 232.650],
  ["M9", 679.352, 237.650], ["M9", 679.352, 242.650], ["M9", 679.352, 247.650], ["M9", 679.352, 277.650],
  ["M9", 679.352, 282.650], ["M9", 679.352, 287.650], ["M9", 679.352, 292.650], ["M9", 679.352, 297.650],
  ["M9", 679.352, 327.650], ["M9", 679.352, 332.650], ["M9", 679.352, 337.650], ["M9", 679.352, 342.650],
  ["M9", 679.352, 347.650], ["M9", 779.352, 27.650], ["M9", 779.352, 32.650], ["M9", 779.352, 37.650],
  ["M9", 779.352, 42.650], ["M9", 779.352, 47.650], ["M9", 779.352, 77.650], ["M9", 779.352, 82.650],
  ["M9", 779.352, 87.650], ["M9", 779.352, 92.650], ["M9", 779.352, 97.650], ["M9", 779.352, 127.650],
  ["M9", 779.352, 132.650], ["M9", 779.352, 137.650], ["M9", 779.352, 142.650], ["M9", 779.352, 147.650],
  ["M9", 779.352, 177.650], ["M9", 779.352, 182.650], ["M9", 779.352, 187.650], ["M9", 779.352, 192.650],
  ["M9", 779.352, 197.650], ["M9", 779.352, 227.650], ["M9", 779.352, 232.650], ["M9", 779.352, 237.650],
  ["M9", 779.352, 242.650], ["M9", 779.352, 247.650], ["M9", 779.352, 277.650], ["M9", 779.352, 282.650],
  ["M9", 779.352, 287.650], ["M9", 779.352, 292.650], ["M9", 779.352, 297.650], ["M9", 779.352, 327.650],
  ["M9", 779.352, 332.650], ["M9", 779.352, 337.650], ["M9", 779.352, 342.650], ["M9", 779.352, 347.650],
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

# SRAM macros inside the partitions
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/macros/fakeregfile_32x46.sv"]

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
reason = "the flow swaps the flops for SDFH after the floorplan, puts a spine flop between slots 3 and 4 on each chain, and stitches the top's own segment after slot 7"
