# cgh_top flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = cgh_top
export DESIGN_NICKNAME = cgh_top
export LEVEL = top

# Sources
# The partition is a hardened block: its RTL gives the ports, its abstract
# the views.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/cgh_pkg.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = cgh_partition
export SDC_FILE = $(PROJECT_DIR)/constraints/cgh_top.sdc
export CGH_SDC = $(SDC_FILE)

# Hardened partition
export PARTITION_DIR = $(WORK_HOME)/../cgh_partition
export ADDITIONAL_LEFS = $(wildcard $(PARTITION_DIR)/cgh_partition.lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(wildcard $(PARTITION_DIR)/cgh_partition_slow.lib)
export ADDITIONAL_GDS = $(wildcard $(PARTITION_DIR)/results/asap7/cgh_partition/base/6_final.gds)
# The top's shift views are timed through the partition's shift views
# (PARTITION_VIEW=cgh_partition_shift); everything else reads the functional
# ones.
export PARTITION_VIEW ?= cgh_partition
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(wildcard $(PARTITION_DIR)/$(PARTITION_VIEW)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(wildcard $(PARTITION_DIR)/$(PARTITION_VIEW)_fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(wildcard $(PARTITION_DIR)/$(PARTITION_VIEW)_typical.lib)

# Floorplan
# Four columns by two rows around a 40 um spine, the north row R0 and the
# south row mirrored, with the numbers of the specification's top sizes.
export PLAN_DIR = $(WORK_HOME)/plan
-include $(PLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(PLAN_DIR)/macros.tcl
export FOOTPRINT_TCL = $(PLAN_DIR)/pins.tcl
export PLAN_CHANNEL = 10.368
export PLAN_SIDE_MARGIN = 12.096
export PLAN_SPINE = 39.96
export PLAN_SOUTH_MARGIN = 10.8
export PLAN_NORTH_MARGIN = 7.02
export SCAN_EXCLUDE = *u_core_sync* *u_axi_sync*
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# Power grid
# M7 straps on the pitch nearest 4.4 um that divides the slot pitch, and
# meshes of both rails on M8 and M9 under the bumps. The generator writes
# the pitch and the column count into the outline.
# The partition is fed where these straps cross its M6 pins. At a 13.248 um
# pitch its two-port register files sat up to 6 um along M6 from a feed of
# one rail and dropped 1.38% on VSS; at 4.416 um both rails stay under 0.6%.
export PDN_M7_TARGET = 4.4
export PDN_M7_WIDTH = 0.544
export PDN_M7_OFFSET = 1.0
export PDN_BUMP_PITCH = 50
# The abstract for the chip gives the supplies their M9 straps as pins
# (write_views.tcl)
export VIEW_SUPPLY_LAYER = M9

# Views
# Transition grids of the views' tables, with a point at each bound that
# the specification allows: 5 to 60 ps at the clock pins, 5 to 320 ps at
# the data inputs (write_views.tcl)
export VIEW_CLOCK_TRANSITIONS = 5 30 60
export VIEW_DATA_TRANSITIONS = 5 20 80 160 320

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Slews
# The spine's nets are long, and their routed wires load the drivers more
# than the estimate that repair used: top-route-2 ended with 172 pins over
# the slew limit at a margin of 10%. The slew ECO (top-eco) follows.
export SLEW_MARGIN = 30
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.55
# The abstracts block M1 to M6 over the slots. Routability-driven placement
# ran 2,000 more iterations (10 minutes) without bringing the spine's
# estimated congestion under 1.05, so congestion is judged at global route.
export GPL_ROUTABILITY_DRIVEN = 0
export SCAN_CHAINS = 8
# Soft blockages keep global placement in the spine and in a pocket at
# the south stream pins (channel_blockages.tcl)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/channel_blockages.tcl
export CHANNEL_POCKET_DEPTH = 20
export CHANNEL_POCKET_SIDE = 10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/global_place_skip_io.tcl
# The scan hop registers between slot 3 and slot 4 stand midway along the
# spine (spine_registers.tcl)
export SPINE_REGISTERS = scan_spine*
# The stream ports' registers stand beside their pins on the south edge.
# The AXI4-Lite ports have 850 ps each way and stay where placement puts them.
export PORT_REGISTER_SKIP = core_clk axi_clk core_rst_n axi_rst_n s_axi_* irq scan_en test_mode scan_in* scan_out*
export PORT_REGISTER_ROWS = 12
# Synthesis gives the target skid buffer's head register three gates from
# each target_data pin, the first shared with the spare register.
export PORT_REGISTER_GATES = 3
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl

# Global route
# The south pocket's gcells run at their capacity, and the stock 30
# congestion iterations left 1 track of overflow in 15 of them after the
# repair at global route (GRT-0232, build of commit 1bfcebc), where 100
# ended with none. The held cells may move during the stage
# (pre_global_route.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# Clock tree
export SYNC_FIRST_STAGES = *u_core_sync/meta* *u_axi_sync/meta*
# The core_clk register tree is delayed to the partitions' insertion, so the
# axi_clk tree gets a matching chain at its pin (flow/scripts/post_cts.tcl).
export CLOCK_BALANCE = axi_clk core_clk
# Leaves of the registers south of the spine that arrive after the mean
# move up the tree where that brings the registers nearer the mean
# (post_cts.tcl)
export PORT_LEAF_HOIST = core_clk 0
# Registers of axi_clk farther than 30 um from their clock buffer get a leaf
# buffer of their own (post_cts.tcl)
export LEAF_SPLIT = axi_clk 30

# ECO
# The hold and slew ECO's detailed route stopped on these flop pins without
# an access point (DRT-1231) until the nets' wires were taken
# off and routed again (eco_fix.tcl).
export ECO_REROUTE_PINS = u_phase_out/fifo_data[149]$$_DFFE_PP_/SE u_seq/drop_row[3]$$_DFFE_PP_/SE \
  u_xchg/g_destination[6].u_data/stage[58]$$_DFF_P_/D
# Hold margin at the partitions' pins fed from the top's input ports
# (eco_fix.tcl, where the reason is)
export ECO_BLOCK_PORT_HOLD_MARGIN = 35
# Setup margin that the SLVT swaps of the last ECO keep at the slow corner
# (eco_setup.tcl)
# With its constraints read after the SPEF, the ECO's slacks matched
# sign-off's on all 10,100 setup endpoints of the release database
# (runs/eco_extraction.rst), so 5 ps is a plain guard.
export ECO_SETUP_MARGIN = 5
# Hold margin at registers fed from the partitions' outputs or from input
# ports (eco_fix.tcl, where the reason is)
export ECO_BOUNDARY_HOLD_MARGIN = 15
