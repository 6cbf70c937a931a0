# Tilefish-CGH build

SHELL := /bin/bash
NUM_CORES ?= 8
BUILD ?= build
PYTHON ?= python3

# The platform sets DONT_USE_CELLS with '=', so it is given on the command
# line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT and RVT alone, and repair may then take SLVT for
# the paths that need it, which keeps SLVT under a quarter of the cells.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# Run one ORFS target of a level
# $(1) level, $(2) ORFS targets, $(3) cells not to use
define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(abspath $(BUILD))/$(1) \
	  NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(if $(3),$(3),$(DONT_USE))" \
	  $(2)
endef

# Run one ORFS stage of a level after bringing synthesis up to date
# Any ORFS target rebuilds synthesis when its inputs changed (the SDC
# among them), and would do it with the cells of the later stage. The
# synthesis target goes first with its own list.
# $(1) level, $(2) ORFS targets
define orfs_stage
	$(call orfs,$(1),synth,$(SYNTH_DONT_USE))
	$(call orfs,$(1),$(2))
endef

results = $(BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: all test cases quality signoff release early ci-flow check-floorplan clean pictures \
  partition top \
  partition-synth partition-plan partition-floorplan partition-global-place partition-place partition-report partition-cts partition-route partition-finish partition-eco partition-abstract partition-views \
  top-synth top-netlist top-plan top-floorplan top-place top-report top-cts top-route top-finish top-eco sources

all: partition top


# ---------------------------------------------------------------- tests

test:
	@$(PYTHON) scripts/run_tests.py

cases:
	$(PYTHON) scripts/gen_cases.py
	$(PYTHON) tests/cases/partition/generate.py

# Bench runs of the quality cases, then their tiles against floating point
quality:
	scripts/run_bench.sh single uniform uniform_long uniform_two warm_uniform one_point three_points \
	  dim_points dim_sparse warm_dim_one warm_dim_two
	$(PYTHON) scripts/check_quality.py


# ---------------------------------------------------------------- partition

partition: partition-eco partition-abstract

partition-synth:
	$(call orfs,cgh_partition,synth,$(SYNTH_DONT_USE))
	openroad -python -no_splash -exit scripts/count_cells.py synthesis $(call results,cgh_partition)/1_synth.odb

partition-plan: partition-synth
	$(call plan,cgh_partition)

partition-floorplan: partition-plan
	$(call orfs_stage,cgh_partition,floorplan)

# Global placement alone, where the placement gate runs
partition-global-place: partition-floorplan
	$(call orfs_stage,cgh_partition,3_3_place_gp)

partition-place: partition-floorplan
	$(call orfs_stage,cgh_partition,place)
	openroad -python -no_splash -exit scripts/count_cells.py placement $(call results,cgh_partition)/3_place.odb

# Timing at placement and a picture of it
partition-report:
	$(call orfs,cgh_partition,run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_9_report)

partition-cts: partition-place
	$(call orfs_stage,cgh_partition,cts)

partition-route: partition-cts
	$(call orfs_stage,cgh_partition,route)

partition-finish: partition-route
	$(call orfs_stage,cgh_partition,finish)

# Slew ECO on the filled database: SLVT drivers from the slow corner, then
# a buffer inside each net still near the slew limit at the slow or fast
# corner, placed and routed; the supply pins cut at the top's M7 crossings,
# then the final report, GDS and views from that database
partition-eco: partition-route
	$(call orfs_stage,cgh_partition,finish)
	$(call orfs,cgh_partition,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_find CORNERS=slow ECO_STEP=find)
	$(call orfs,cgh_partition,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_apply CORNERS=slow ECO_STEP=apply)
	$(call orfs,cgh_partition,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_fix_find CORNERS="slow fast" ECO_STEP=find ECO_FIX_SLEW_ONLY=1)
	$(call orfs,cgh_partition,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_fix_apply CORNERS="slow fast" ECO_STEP=apply ECO_FIX_SLEW_ONLY=1)
	openroad -python -no_splash -exit flow/scripts/pin_cut.py $(call results,cgh_partition)/6_1_fill.odb signoff/cgh_partition.toml \
	  2>&1 | tee $(BUILD)/cgh_partition/logs/asap7/cgh_partition/base/6_0_pin_cut.log; exit $${PIPESTATUS[0]}
	$(call orfs,cgh_partition,do-6_report)
	rm -f $(call results,cgh_partition)/6_final.gds
	$(call orfs,cgh_partition,finish)

# Views for the top, one corner and mode a session
# VIEW_SOURCE=4_1_cts gives early views, which are estimates.
VIEW_SOURCE ?= 6_final
partition-abstract: partition-eco
	$(MAKE) --no-print-directory partition-views

partition-views:
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    $(call orfs,cgh_partition,run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$$corner \
	      CORNERS=$$corner VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$(abspath $(BUILD))/cgh_partition) || exit 1; \
	  done; \
	done


# ---------------------------------------------------------------- top

top: top-eco

top-synth:
	$(call orfs,cgh_top,synth,$(SYNTH_DONT_USE))
	openroad -python -no_splash -exit scripts/count_cells.py synthesis $(call results,cgh_top)/1_synth.odb

# Netlist alone, with the partitions as black boxes
top-netlist:
	$(call orfs,cgh_top,$(abspath $(call results,cgh_top))/1_2_yosys.v,$(SYNTH_DONT_USE))

top-plan: top-synth
	$(call plan,cgh_top)

top-floorplan: top-plan
	$(call orfs_stage,cgh_top,floorplan)

top-place: top-floorplan
	$(call orfs_stage,cgh_top,place)
	openroad -python -no_splash -exit scripts/count_cells.py placement $(call results,cgh_top)/3_place.odb

# Timing at placement and a picture of it
top-report:
	$(call orfs,cgh_top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_9_report)

top-cts: top-place
	$(call orfs_stage,cgh_top,cts)

top-route: top-cts
	$(call orfs_stage,cgh_top,route)

top-finish: top-route
	$(call orfs_stage,cgh_top,finish)

# Slew, then hold and slew, then setup ECOs on the filled database, then the final report
# and GDS again
# The setup ECO times the slow corner alone, the one that it closes.
top-eco: top-route
	$(call orfs_stage,cgh_top,finish)
	$(call orfs,cgh_top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_find CORNERS=slow ECO_STEP=find)
	$(call orfs,cgh_top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_apply CORNERS=slow ECO_STEP=apply)
	$(call orfs,cgh_top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_fix_find CORNERS="slow fast" ECO_STEP=find)
	$(call orfs,cgh_top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_fix_apply CORNERS="slow fast" ECO_STEP=apply)
	$(call orfs,cgh_top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_setup.tcl RUN_LOG_NAME_STEM=6_0_eco_setup_find CORNERS=slow ECO_STEP=find)
	$(call orfs,cgh_top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_setup.tcl RUN_LOG_NAME_STEM=6_0_eco_setup_apply CORNERS=slow ECO_STEP=apply)
	$(call orfs,cgh_top,do-6_report)
	rm -f $(call results,cgh_top)/6_final.gds $(call results,cgh_top)/6_1_merged.gds
	$(call orfs,cgh_top,finish)


# ---------------------------------------------------------------- pictures

# Routed layouts for runs/
pictures:
	for level in cgh_partition cgh_top; do \
	  $(call orfs,$$level,run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture_final.tcl RUN_LOG_NAME_STEM=7_picture) || exit 1; \
	  cp $(BUILD)/$$level/reports/asap7/$$level/base/cgh_final.png runs/$${level}_routed.png; \
	done


# ---------------------------------------------------------------- floorplan generator

# $(1) level
define plan
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(abspath $(BUILD))/$(1) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  run RUN_SCRIPT=$(CURDIR)/flow/floorplan.py RUN_LOG_NAME_STEM=2_0_plan
endef


# ---------------------------------------------------------------- supply feed points

# Both levels' sign-off sources from the floorplans
sources:
	$(PYTHON) scripts/power_sources.py cgh_partition --build $(BUILD) --toml signoff/cgh_partition.toml
	$(PYTHON) scripts/power_sources.py cgh_top --build $(BUILD) --toml signoff/cgh_top.toml


# ---------------------------------------------------------------- checks

# The placed databases against the floorplan and scan targets, and the
# routed ones' ports, whose list goes to build/floorplan
check-floorplan:
	mkdir -p $(BUILD)/floorplan
	$(PYTHON) scripts/check_floorplan.py cgh_partition --build $(BUILD)
	$(PYTHON) scripts/check_floorplan.py cgh_top --build $(BUILD)
	$(PYTHON) scripts/check_floorplan.py cgh_partition --build $(BUILD) --ports-only \
	  --odb $(call results,cgh_partition)/6_final.odb --ports $(BUILD)/floorplan/cgh_partition_ports.csv
	$(PYTHON) scripts/check_floorplan.py cgh_top --build $(BUILD) --ports-only \
	  --odb $(call results,cgh_top)/6_final.odb --ports $(BUILD)/floorplan/cgh_top_ports.csv

early:
	signoff run signoff/cgh_partition.toml --early $(call results,cgh_partition)/3_place.odb
	signoff run signoff/cgh_top.toml --early $(call results,cgh_top)/1_2_yosys.v


# ---------------------------------------------------------------- sign-off

# Both levels from an empty build, their sign-off runs and the own checks
# Every check runs even after one has failed, and the target then fails.
# make release adds the --release runs of both levels, the hand-off views and
# the IR maps (scripts/signoff_all.sh).
signoff:
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh

release:
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh --release

clean:
	rm -rf $(BUILD)/cgh_partition $(BUILD)/cgh_top

# Own checks beside sign-off
include mk/checks.mk

# Views for the chip
include mk/handoff.mk
