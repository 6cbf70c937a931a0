# Settings shared by both levels

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export PLATFORM = asap7

# Synthesis
# Hierarchical synthesis keeps the module names on the cells, and the
# threshold of 0 keeps the small modules too. The stock adder map and the
# ABC pass inside synth give slow multipliers on ASAP7.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
# Synthesis infers no memories from unpacked arrays, since the RAMs are
# macros. Memory widening named the register arrays' flops after wide words
# (u_fft.u_line16.stage as 7 words of 92 bits for the RTL's 13 of 46), and
# sign-off's RTL comparison could then not pair 322 of the partition's
# registers (run 16) nor 610 of the top's (run top-1). Without memories an
# array is flattened with element 0 in its top bits, so a one-bit register
# array is written as a packed vector, whose bit names match its elements.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export ADDER_MAP_FILE =
export CORNER = WC

# Threshold voltages
# The first flavour gives the flops and the clock buffers. SLVT is held to
# a quarter of the cells by the floorplan check.
export ASAP7_USE_VT = LVT RVT SLVT

# Macros of both levels
export SRAM_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46
export SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Timing corners
# The platform libraries come first, so the SDC unit stays ps.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Floorplan
export SITE_WIDTH = 0.054
export ROW_HEIGHT = 0.270
export SLOT_GRID = 1.728
export REMOVE_ABC_BUFFERS = 0

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
export SKIP_REPORT_METRICS = 0
# Repair slews to 10% inside the Liberty limit, so that the routed wires'
# extra load keeps them under it.
export SLEW_MARGIN = 10

# Clock tree
# The tree is built on the registers alone and the SDC is read again after
# it, so that the port budgets count from the mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Routing and finish
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl
