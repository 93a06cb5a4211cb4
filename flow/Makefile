SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PROJECT := $(abspath $(CURDIR)/..)
BUILD := $(PROJECT)/build/flow
LOGS := $(BUILD)/logs
NUM_CORES ?= 8

VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/*.sv))
CONSTRAINTS := $(wildcard $(PROJECT)/constraints/*.sdc)
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(BUILD)/orfs NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(VERILOG_FILES)"
ORFS_RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/tansy_dpd/base
ORFS_REPORTS := $(BUILD)/orfs/reports/ihp-sg13g2/tansy_dpd/base

.PHONY: synth floorplan place_global place_detail place accumulate_loop check_floorplan clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place_global: $(BUILD)/3_place_global.odb
place_detail: $(BUILD)/3_place_detail.odb
place: place_detail

# SYNTHESIS
$(BUILD)/1_synth.v: $(VERILOG_FILES) config.mk
	mkdir -p $(LOGS) $(BUILD)/reports
	rm -rf $(BUILD)/orfs
	TMPDIR=/tmp $(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v floorplan.tcl setup.tcl $(CONSTRAINTS)
	$(OPENROAD) floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_macro_place.odb: $(BUILD)/2_1_floorplan.odb macro_place.tcl
	$(OPENROAD) macro_place.tcl 2>&1 | tee $(LOGS)/2_2_macro_place.log

$(BUILD)/2_3_pin_place.odb: $(BUILD)/2_2_macro_place.odb pin_place.tcl
	$(OPENROAD) pin_place.tcl 2>&1 | tee $(LOGS)/2_3_pin_place.log

$(BUILD)/2_4_scan_replace.odb: $(BUILD)/2_3_pin_place.odb scan_replace.tcl
	$(OPENROAD) scan_replace.tcl 2>&1 | tee $(LOGS)/2_4_scan_replace.log

$(BUILD)/2_floorplan.odb: $(BUILD)/2_4_scan_replace.odb power_grid.tcl
	$(OPENROAD) power_grid.tcl 2>&1 | tee $(LOGS)/2_5_power_grid.log

# PLACEMENT
# The design checks stop the flow on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply, in both modes.
$(BUILD)/3_place_global.odb: $(BUILD)/2_floorplan.odb global_place.tcl check_design.tcl $(CONSTRAINTS)
	MODE=func $(OPENROAD) check_design.tcl 2>&1 | tee $(LOGS)/3_0_check_func.log
	MODE=shift $(OPENROAD) check_design.tcl 2>&1 | tee $(LOGS)/3_0_check_shift.log
	$(OPENROAD) global_place.tcl 2>&1 | tee $(LOGS)/3_1_place_global.log

$(BUILD)/3_place_detail.odb: $(BUILD)/3_place_global.odb detail_place.tcl
	$(OPENROAD) detail_place.tcl 2>&1 | tee $(LOGS)/3_2_place_detail.log
	MODE=func DATABASE=3_place_detail.odb $(OPENROAD) check_design.tcl 2>&1 | tee $(LOGS)/3_2_check_func.log
	STAGE=3_place_detail $(OPENROAD) save_image.tcl 2>&1 | tee $(LOGS)/3_3_image.log

# REPORTS AND CHECKS
# These read the placed database as it stands and never rebuild it.
accumulate_loop:
	$(OPENROAD) report_accumulate_loop.tcl 2>&1 | tee $(LOGS)/accumulate_loop.log

check_floorplan:
	openroad -no_init -no_splash -python -exit $(PROJECT)/scripts/check_floorplan.py 2>&1 | tee $(LOGS)/check_floorplan.log

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/*.odb $(BUILD)/1_synth.v $(LOGS) $(BUILD)/reports
