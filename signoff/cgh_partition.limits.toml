# Tilefish-CGH partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000

[limits]
# 0.75% at 1.25 times peak power, the partition's share of the 3% limit
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeregfile_64x64 = 1.5, fakeregfile_32x46 = 1.5 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline frozen with the RTL: 188.352 x 159.300 um, near 1.2 to 1 at 53% utilisation
[[goal]]
figure = "die_area_um2"
max = 30005
