# Hand-off views

HANDOFF ?= $(BUILD)/handoff
VIEW_CHECK_JOBS ?= 3

.PHONY: handoff handoff-views handoff-check-views

# Views of one level at one corner in one mode, from the level's own results
# The session's logs go under the hand-off folder, so a build folder that
# others own is only read. The top links the partition's views of the same
# mode that this hand-off wrote.
# $(1) level, $(2) mode, $(3) corner
define handoff_views
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(abspath $(HANDOFF))/work/$(1) \
	  RESULTS_DIR=$(abspath $(BUILD))/$(1)/results/asap7/$(1)/base \
	  PLAN_DIR=$(abspath $(BUILD))/$(1)/plan \
	  PARTITION_DIR=$(abspath $(HANDOFF))/cgh_partition \
	  PARTITION_VIEW=cgh_partition$(if $(filter shift,$(2)),_shift) \
	  NUM_CORES=$(NUM_CORES) \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(2)_$(3) \
	  CORNERS=$(3) VIEW_CORNER=$(3) VIEW_MODE=$(2) VIEW_SOURCE=6_final VIEW_DIR=$(abspath $(HANDOFF))/$(1)
endef

view_file = $(HANDOFF)/$(1)/$(1)$(if $(filter shift,$(2)),_shift)_$(3).lib
VIEW_MODES = func shift
VIEW_CORNERS = slow typical fast

handoff:
	$(PYTHON) scripts/handoff.py check --build $(BUILD)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/cgh_partition $(HANDOFF)/cgh_top
	$(MAKE) --no-print-directory handoff-views
	$(PYTHON) scripts/handoff.py collect --build $(BUILD) --out $(HANDOFF)
	$(MAKE) --no-print-directory handoff-check-views

# Write each view in its own session, so that make -j runs them side by side
# A failed session removes its view, which write_timing_model has already
# written, so that the next run does not take it as made.
# The top's view of a mode and corner is made through the partition's view
# of the same mode and corner, so it waits for that one. The slow
# functional sessions also write the abstracts.
# $(1) level, $(2) mode, $(3) corner, $(4) the view that it is made through
define view_rule
$(call view_file,$(1),$(2),$(3)): $(4)
	mkdir -p $(HANDOFF)/$(1)
	$$(call handoff_views,$(1),$(2),$(3)) || { rm -f $$@; exit 1; }
	test -s $$@ || { echo "handoff: no view $$@"; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_rule,cgh_partition,$(mode),$(corner),))\
  $(eval $(call view_rule,cgh_top,$(mode),$(corner),$(call view_file,cgh_partition,$(mode),$(corner))))))

handoff-views: $(foreach level,cgh_partition cgh_top,$(foreach mode,$(VIEW_MODES),\
  $(foreach corner,$(VIEW_CORNERS),$(call view_file,$(level),$(mode),$(corner)))))

# Time each level's netlist and parasitics as its views are used, and hold
# every view's arcs to that timing
handoff-check-views:
	$(PYTHON) scripts/check_views.py --handoff $(HANDOFF) --jobs $(VIEW_CHECK_JOBS)
