# cgh_partition flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = cgh_partition
export DESIGN_NICKNAME = cgh_partition
export LEVEL = partition

# Sources
export RTL_DIRS ?= $(PROJECT_DIR)/rtl/common $(PROJECT_DIR)/rtl/partition
export VERILOG_FILES = $(PROJECT_DIR)/rtl/cgh_pkg.sv $(foreach dir,$(RTL_DIRS),$(sort $(wildcard $(dir)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/cgh_partition.sdc
export CGH_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Floorplan
# The outline, the macro places and the pins come from the floorplan
# generator, which reads the synthesised netlist.
export PLAN_DIR = $(WORK_HOME)/plan
-include $(PLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(PLAN_DIR)/macros.tcl
export FOOTPRINT_TCL = $(PLAN_DIR)/pins.tcl
export PLAN_UTILISATION = 0.53
export PLAN_ASPECT = 1.2
export PLAN_GROWTH = 1.0
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# Views
# Transition grids of the views' tables, with a point at each bound that
# the specification allows: 5 to 30 ps at the clock pin, 5 to 320 ps at the
# data inputs (write_views.tcl)
export VIEW_CLOCK_TRANSITIONS = 5 15 30
export VIEW_DATA_TRANSITIONS = 5 20 80 160 320

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/global_place_skip_io.tcl
export PORT_REGISTER_SKIP = core_clk scan_en test_mode scan_in* scan_out*
export PORT_REGISTER_ROWS = 12
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl

# Clock tree
# Leaves of about ten sinks left the clock pin slew at 64 to 65 ps at TT
# against 60 on a few leaves. Smaller clusters on a shorter span load each
# leaf buffer less.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 25

# Repair slews to 20% inside the Liberty limit
# At 10% a BUFx5 (already SLVT, so beyond the slew ECO) drove 66 loads of
# u_field and u_ctrl at 0.338 ns against 0.32 in sign-off run 16, while the
# flow's own extraction put it under 0.31.
export SLEW_MARGIN = 20

# Power grid
# M6 straps every 2.16 um: at 4.32 um the register files' VDD drop was
# 0.601% against 0.6% (sign-off run 16), and a trial at 2.16 um gave 0.438%
# (runs/partition_route.rst). The M6 straps are the supply pins, and the
# top's M7 straps land on them.
export PDN_M5_PITCH = 2.16
export PDN_M5_OFFSET = 1.5
export PDN_M6_PITCH = 2.16
export PDN_M6_OFFSET = 1.504

# ECO
# The slew ECO's detailed route stopped on this flop's scan input pin
# without an access point (DRT-1231), 25 minutes in, on a net that the ECO
# had not touched (build of commit 1bfcebc), until the net's wires were
# taken off and routed again (eco_fix.tcl).
export ECO_REROUTE_PINS = u_fft/u_line16/stage[450]$$_DFF_P_/SI
