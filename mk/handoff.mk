# Hand-off views

HANDOFF ?= $(BUILD)/handoff
VIEW_CHECK_JOBS ?= 3

.PHONY: handoff handoff-views handoff-check-views

# Views of one level at one corner, from the level's own results
# The session's logs go under the hand-off folder, so a build folder that
# others own is only read. The top links the partition's views that the
# same hand-off wrote.
# $(1) level, $(2) corner
define handoff_views
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(abspath $(HANDOFF))/work/$(1) \
	  RESULTS_DIR=$(abspath $(BUILD))/$(1)/results/asap7/$(1)/base \
	  PLAN_DIR=$(abspath $(BUILD))/$(1)/plan \
	  PARTITION_DIR=$(abspath $(HANDOFF))/cgh_partition \
	  NUM_CORES=$(NUM_CORES) \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(2) \
	  CORNERS=$(2) VIEW_CORNER=$(2) VIEW_SOURCE=6_final VIEW_DIR=$(abspath $(HANDOFF))/$(1)
endef

handoff:
	$(PYTHON) scripts/handoff.py check --build $(BUILD)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/cgh_partition $(HANDOFF)/cgh_top
	$(MAKE) --no-print-directory handoff-views
	$(PYTHON) scripts/handoff.py collect --build $(BUILD) --out $(HANDOFF)
	$(MAKE) --no-print-directory handoff-check-views

# Write the partition's views first, since the top's timing model is made
# through them
handoff-views:
	for corner in slow typical fast; do \
	  $(call handoff_views,cgh_partition,$$corner) || exit 1; \
	done
	for corner in slow typical fast; do \
	  test -s $(HANDOFF)/cgh_partition/cgh_partition_$$corner.lib || { echo "handoff: no partition view at $$corner"; exit 1; }; \
	  $(call handoff_views,cgh_top,$$corner) || exit 1; \
	done

# Time each level's netlist and parasitics as its views are used, and hold
# every view's arcs to that timing
handoff-check-views:
	$(PYTHON) scripts/check_views.py --handoff $(HANDOFF) --jobs $(VIEW_CHECK_JOBS)
