# Top-level unit harnesses

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/unit/top
THREADS ?= 2
VERILATOR ?= verilator
VFLAGS = --binary --timing -j $(THREADS) -Wno-fatal

PACKAGE = $(ROOT)/rtl/cgh_pkg.sv
PIPES = $(ROOT)/rtl/common/cgh_pipe.sv $(ROOT)/rtl/common/cgh_pipe_rst.sv

HARNESSES = regfile exchange target_in phase_out

regfile_FILES = $(ROOT)/rtl/top/cgh_regfile.sv
exchange_FILES = $(PACKAGE) $(PIPES) $(ROOT)/rtl/top/cgh_exchange.sv
target_in_FILES = $(PACKAGE) $(ROOT)/rtl/top/cgh_target_in.sv
phase_out_FILES = $(PACKAGE) $(ROOT)/rtl/top/cgh_phase_port.sv $(ROOT)/rtl/top/cgh_phase_out.sv

.PHONY: all $(HARNESSES)

all: $(HARNESSES)

# build and run one harness; the last line it prints is its verdict
$(HARNESSES):
	@echo "unit $@: building"
	@mkdir -p $(BUILD)
	@$(VERILATOR) $(VFLAGS) --top-module tb_$@ -Mdir $(BUILD)/$@ $($@_FILES) $(CURDIR)/tb_$@.sv > $(BUILD)/$@.build.log 2>&1 || (tail -20 $(BUILD)/$@.build.log; echo "FAIL tb_$@: build"; exit 1)
	@$(BUILD)/$@/Vtb_$@ | grep -v '^- ' | tee $(BUILD)/$@.log
	@tail -1 $(BUILD)/$@.log | grep -q '^PASS'
