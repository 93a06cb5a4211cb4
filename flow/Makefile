SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PROJECT := $(abspath $(CURDIR)/..)
BUILD := $(PROJECT)/build/flow
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
NUM_CORES ?= 8

VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/*.sv))
CONSTRAINTS := $(wildcard $(PROJECT)/constraints/*.sdc) /opt/signoff/sdc.tcl
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(BUILD)/orfs NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(VERILOG_FILES)"
ORFS_RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/tansy_dpd/base
ORFS_REPORTS := $(BUILD)/orfs/reports/ihp-sg13g2/tansy_dpd/base

.PHONY: synth floorplan place_global scan place_detail place cts global_route detail_route eco gds final views
.PHONY: accumulate_loop check_floorplan unit_image clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place_global: $(BUILD)/3_place_global.odb
scan: $(BUILD)/3_scan_stitch.odb
place_detail: $(BUILD)/3_place_detail.odb
place: place_detail
cts: $(BUILD)/4_cts.odb $(BUILD)/reports/4_cts_clock_tree.txt
global_route: $(BUILD)/5_global_route.odb
detail_route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
final: $(BUILD)/6_final.gds $(BUILD)/reports/6_final.png $(BUILD)/reports/4_cts_clock_tree.txt $(BUILD)/reports/3_place_detail_units.png
views: $(BUILD)/views/tansy_dpd.lef

# STAMPS
# A stage is redone when the content of its inputs changes, never for their dates alone. Each
# stamp holds the digests of the stage's inputs and of the stamp before it, and keeps its date
# while they stay the same. A stage's database depends on its stamp only, and on the database
# before it by order.
$(STAMPS)/%.sha256: FORCE
	@bash stamp.sh $@ $(filter-out FORCE,$^)

FORCE:

$(STAMPS)/1_synth.sha256: $(VERILOG_FILES) config.mk
$(STAMPS)/2_1_floorplan.sha256: $(STAMPS)/1_synth.sha256 setup.tcl floorplan.tcl $(CONSTRAINTS)
$(STAMPS)/2_2_macro_place.sha256: $(STAMPS)/2_1_floorplan.sha256 setup.tcl macro_place.tcl
$(STAMPS)/2_3_pin_place.sha256: $(STAMPS)/2_2_macro_place.sha256 setup.tcl pin_place.tcl
$(STAMPS)/2_4_scan_replace.sha256: $(STAMPS)/2_3_pin_place.sha256 setup.tcl wire_rc.tcl scan_replace.tcl
$(STAMPS)/2_floorplan.sha256: $(STAMPS)/2_4_scan_replace.sha256 setup.tcl power_grid.tcl
$(STAMPS)/3_place_global.sha256: $(STAMPS)/2_floorplan.sha256 setup.tcl wire_rc.tcl global_place.tcl check_design.tcl
$(STAMPS)/3_scan_stitch.sha256: $(STAMPS)/3_place_global.sha256 setup.tcl wire_rc.tcl scan_stitch.tcl
$(STAMPS)/3_place_detail.sha256: $(STAMPS)/3_scan_stitch.sha256 setup.tcl wire_rc.tcl detail_place.tcl check_design.tcl save_image.tcl
$(STAMPS)/4_cts.sha256: $(STAMPS)/3_place_detail.sha256 setup.tcl wire_rc.tcl cts.tcl
$(STAMPS)/4_cts_clock_tree.sha256: $(STAMPS)/4_cts.sha256 setup.tcl wire_rc.tcl report_clock_tree.tcl
$(STAMPS)/5_global_route.sha256: $(STAMPS)/4_cts.sha256 setup.tcl wire_rc.tcl global_route.tcl sram_diodes.tcl
$(STAMPS)/6_route.sha256: $(STAMPS)/5_global_route.sha256 setup.tcl wire_rc.tcl detail_route.tcl
$(STAMPS)/6_final.sha256: $(STAMPS)/6_route.sha256 setup.tcl wire_rc.tcl eco.tcl eco_round.tcl open_nets.tcl sram_diodes.tcl
$(STAMPS)/6_final_gds.sha256: $(STAMPS)/6_final.sha256 stream_gds.py save_image.tcl
$(STAMPS)/views.sha256: $(STAMPS)/6_final.sha256 setup.tcl wire_rc.tcl views.tcl timing_model.tcl early_and_shift_models.tcl $(CONSTRAINTS)

# SYNTHESIS
$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha256
	mkdir -p $(LOGS) $(BUILD)/reports
	rm -rf $(BUILD)/orfs
	TMPDIR=/tmp $(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sha256 | $(BUILD)/1_synth.v
	$(OPENROAD) floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_macro_place.odb: $(STAMPS)/2_2_macro_place.sha256 | $(BUILD)/2_1_floorplan.odb
	$(OPENROAD) macro_place.tcl 2>&1 | tee $(LOGS)/2_2_macro_place.log

$(BUILD)/2_3_pin_place.odb: $(STAMPS)/2_3_pin_place.sha256 | $(BUILD)/2_2_macro_place.odb
	$(OPENROAD) pin_place.tcl 2>&1 | tee $(LOGS)/2_3_pin_place.log

$(BUILD)/2_4_scan_replace.odb: $(STAMPS)/2_4_scan_replace.sha256 | $(BUILD)/2_3_pin_place.odb
	$(OPENROAD) scan_replace.tcl 2>&1 | tee $(LOGS)/2_4_scan_replace.log

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha256 | $(BUILD)/2_4_scan_replace.odb
	$(OPENROAD) power_grid.tcl 2>&1 | tee $(LOGS)/2_5_power_grid.log

# PLACEMENT
# The design checks stop the flow on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply, in both modes.
$(BUILD)/3_place_global.odb: $(STAMPS)/3_place_global.sha256 | $(BUILD)/2_floorplan.odb
	MODE=func $(OPENROAD) check_design.tcl 2>&1 | tee $(LOGS)/3_0_check_func.log
	MODE=shift $(OPENROAD) check_design.tcl 2>&1 | tee $(LOGS)/3_0_check_shift.log
	$(OPENROAD) global_place.tcl 2>&1 | tee $(LOGS)/3_1_place_global.log

$(BUILD)/3_scan_stitch.odb: $(STAMPS)/3_scan_stitch.sha256 | $(BUILD)/3_place_global.odb
	$(OPENROAD) scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_scan_stitch.log

$(BUILD)/3_place_detail.odb: $(STAMPS)/3_place_detail.sha256 | $(BUILD)/3_scan_stitch.odb
	$(OPENROAD) detail_place.tcl 2>&1 | tee $(LOGS)/3_3_place_detail.log
	MODE=func DATABASE=3_place_detail.odb $(OPENROAD) check_design.tcl 2>&1 | tee $(LOGS)/3_4_check_func.log
	MODE=shift DATABASE=3_place_detail.odb $(OPENROAD) check_design.tcl 2>&1 | tee $(LOGS)/3_4_check_shift.log
	STAGE=3_place_detail $(OPENROAD) save_image.tcl 2>&1 | tee $(LOGS)/3_5_image.log

# CLOCK TREE
$(BUILD)/4_cts.odb: $(STAMPS)/4_cts.sha256 | $(BUILD)/3_place_detail.odb
	$(OPENROAD) cts.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

$(BUILD)/reports/4_cts_clock_tree.txt: $(STAMPS)/4_cts_clock_tree.sha256 | $(BUILD)/4_cts.odb
	$(OPENROAD) report_clock_tree.tcl 2>&1 | tee $(LOGS)/4_2_clock_tree.log

# ROUTING
$(BUILD)/5_global_route.odb: $(STAMPS)/5_global_route.sha256 | $(BUILD)/4_cts.odb
	$(OPENROAD) global_route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log

$(BUILD)/6_route.odb: $(STAMPS)/6_route.sha256 | $(BUILD)/5_global_route.odb
	$(OPENROAD) detail_route.tcl 2>&1 | tee $(LOGS)/5_2_detail_route.log

# ECO
# The last slew, hold and setup misses are repaired on the routed database with its extracted
# parasitics, and the changed nets routed again.
$(BUILD)/6_final.odb: $(STAMPS)/6_final.sha256 | $(BUILD)/6_route.odb
	$(OPENROAD) eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

# GDS AND PICTURE
$(BUILD)/6_final.gds: $(STAMPS)/6_final_gds.sha256 | $(BUILD)/6_final.odb
	klayout -b -zz -r stream_gds.py -rd project=$(PROJECT) 2>&1 | tee $(LOGS)/6_1_gds.log

$(BUILD)/reports/6_final.png: $(BUILD)/6_final.gds
	STAGE=6_final $(OPENROAD) save_image.tcl 2>&1 | tee $(LOGS)/6_2_image.log

# HAND-OFF VIEWS
# Each timing model is written in a session that has only its own corner and mode loaded.
$(BUILD)/views/tansy_dpd.lef: $(STAMPS)/views.sha256 | $(BUILD)/6_final.odb
	$(OPENROAD) views.tcl 2>&1 | tee $(LOGS)/7_1_views.log
	CORNER=slow $(OPENROAD) timing_model.tcl 2>&1 | tee $(LOGS)/7_2_model_slow.log
	CORNER=fast $(OPENROAD) timing_model.tcl 2>&1 | tee $(LOGS)/7_3_model_fast.log
	CORNER=slow MODE=func $(OPENROAD) early_and_shift_models.tcl 2>&1 | tee $(LOGS)/7_4_early_slow.log
	CORNER=fast MODE=func $(OPENROAD) early_and_shift_models.tcl 2>&1 | tee $(LOGS)/7_5_early_fast.log
	CORNER=slow MODE=shift $(OPENROAD) early_and_shift_models.tcl 2>&1 | tee $(LOGS)/7_6_shift_slow.log
	CORNER=fast MODE=shift $(OPENROAD) early_and_shift_models.tcl 2>&1 | tee $(LOGS)/7_7_shift_fast.log

# REPORTS AND CHECKS
# These read the placed database as it stands and never rebuild it.
accumulate_loop:
	$(OPENROAD) report_accumulate_loop.tcl 2>&1 | tee $(LOGS)/accumulate_loop.log

check_floorplan:
	openroad -no_init -no_splash -python -exit $(PROJECT)/scripts/check_floorplan.py --chains 8 2>&1 | tee $(LOGS)/check_floorplan.log

$(BUILD)/reports/3_place_detail_units.png: $(BUILD)/3_place_detail.odb
	STAGE=3_place_detail $(OPENROAD) save_unit_image.tcl 2>&1 | tee $(LOGS)/3_place_detail_units.log

# Cells coloured by unit, of any stage's database (make unit_image STAGE=3_place_global).
STAGE ?= 3_place_detail
unit_image:
	STAGE=$(STAGE) $(OPENROAD) save_unit_image.tcl 2>&1 | tee $(LOGS)/$(STAGE)_units.log

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/*.odb $(BUILD)/*.spef $(BUILD)/*.def $(BUILD)/*.gds $(BUILD)/1_synth.v $(BUILD)/views $(LOGS) $(BUILD)/reports $(STAMPS)
