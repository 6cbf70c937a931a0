# cgh_top sign-off

include = ["signoff/cgh_top.limits.toml"]
design = "designs/cgh_top.json"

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

# The hardened partition, eight copies
[[macro]]
name = "cgh_partition"
lef = "build/cgh_partition/cgh_partition.lef"
gds = "build/cgh_partition/results/asap7/cgh_partition/base/6_final.gds"
lib = { slow = "build/cgh_partition/cgh_partition_slow.lib", fast = "build/cgh_partition/cgh_partition_fast.lib" }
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
reason = "the flow swaps the flops for SDFH after the floorplan and stitches the top's segment of each chain ahead of the partitions' chains in slot order"
