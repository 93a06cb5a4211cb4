SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# ECO 1 runs on release 1.0's final database. The stages are the scripts of the ECO's source tree
# in build/eco1, whose build folder is build/eco1/build/flow, so that release 1.0's own stage scripts
# serve its rounds, GDS and views unchanged.
PROJECT := $(abspath $(CURDIR)/..)
RELEASE := $(PROJECT)/build/flow
TREE := $(PROJECT)/build/eco1
SCRIPTS := $(TREE)/flow
BUILD := $(TREE)/build/flow
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
NUM_CORES ?= 8

CONSTRAINTS := $(wildcard $(TREE)/constraints/*.sdc) /opt/signoff/sdc.tcl
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
OPENROAD_PYTHON := openroad -no_init -no_splash -threads $(NUM_CORES) -python -exit

.PHONY: final views FORCE

final: $(BUILD)/6_final.gds $(BUILD)/reports/6_final.png $(BUILD)/reports/6_final_patch.png $(BUILD)/2_floorplan.odb
views: $(BUILD)/views/tansy_dpd.lef

# STAMPS
# As in the release flow, a stage is redone when the content of its inputs changes. Release 1.0's
# database enters through its own final stamp and its netlists.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(LOGS) $(BUILD)/reports
	@bash stamp.sh $@ $(filter-out FORCE,$^)

FORCE:

$(STAMPS)/eco1_cones.sha256: $(RELEASE)/stamps/6_final.sha256 $(RELEASE)/1_synth.v $(BUILD)/1_synth.v $(SCRIPTS)/eco1_cones.py
$(STAMPS)/6_patch.sha256: $(STAMPS)/eco1_cones.sha256 $(SCRIPTS)/setup.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/eco1_patch.tcl
RESTORE := $(SCRIPTS)/eco1_restore.tcl $(SCRIPTS)/eco1_restore_pass.tcl
$(STAMPS)/6_route.sha256: $(STAMPS)/6_patch.sha256 $(SCRIPTS)/setup.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/eco1_route.tcl $(SCRIPTS)/open_nets.tcl $(RESTORE)
$(STAMPS)/6_final.sha256: $(STAMPS)/6_route.sha256 $(SCRIPTS)/setup.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_round.tcl $(SCRIPTS)/open_nets.tcl $(RESTORE)
$(STAMPS)/6_final_gds.sha256: $(STAMPS)/6_final.sha256 $(SCRIPTS)/stream_gds.py $(SCRIPTS)/save_image.tcl $(SCRIPTS)/eco1_image.tcl
$(STAMPS)/views.sha256: $(STAMPS)/6_final.sha256 $(SCRIPTS)/setup.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/views.tcl $(SCRIPTS)/timing_model.tcl $(SCRIPTS)/early_and_shift_models.tcl $(CONSTRAINTS)

# CHANGED REGISTERS AND THEIR CONES
$(BUILD)/eco1_cones.json: $(STAMPS)/eco1_cones.sha256 | $(BUILD)/1_synth.v $(RELEASE)/6_final.odb
	RELEASE_NETLIST=$(RELEASE)/1_synth.v RELEASE_DATABASE=$(RELEASE)/6_final.odb \
		$(OPENROAD_PYTHON) $(SCRIPTS)/eco1_cones.py 2>&1 | tee $(LOGS)/6_0_cones.log

# PATCH AND ROUTE
$(BUILD)/6_patch.odb: $(STAMPS)/6_patch.sha256 | $(BUILD)/eco1_cones.json
	RELEASE_DATABASE=$(RELEASE)/6_final.odb $(OPENROAD) $(SCRIPTS)/eco1_patch.tcl 2>&1 | tee $(LOGS)/6_1_patch.log

# Untouched nets that the router relaid get release 1.0's wires back where that is clean
# (eco1_restore.tcl), after the route and again after the timing rounds.
$(BUILD)/6_route.odb: $(STAMPS)/6_route.sha256 | $(BUILD)/6_patch.odb
	$(OPENROAD) $(SCRIPTS)/eco1_route.tcl 2>&1 | tee $(LOGS)/6_2_route.log
	RESTORE_STAGE=6_route RELEASE_DATABASE=$(RELEASE)/6_final.odb \
		$(OPENROAD) $(SCRIPTS)/eco1_restore.tcl 2>&1 | tee $(LOGS)/6_2_restore.log

# TIMING ROUNDS
$(BUILD)/6_final.odb: $(STAMPS)/6_final.sha256 | $(BUILD)/6_route.odb
	$(OPENROAD) $(SCRIPTS)/eco.tcl 2>&1 | tee $(LOGS)/6_3_eco.log
	RESTORE_STAGE=6_final RELEASE_DATABASE=$(RELEASE)/6_final.odb \
		$(OPENROAD) $(SCRIPTS)/eco1_restore.tcl 2>&1 | tee $(LOGS)/6_3_restore.log

# GDS AND PICTURES
$(BUILD)/6_final.gds: $(STAMPS)/6_final_gds.sha256 | $(BUILD)/6_final.odb
	klayout -b -zz -r $(SCRIPTS)/stream_gds.py -rd project=$(TREE) 2>&1 | tee $(LOGS)/6_4_gds.log

$(BUILD)/reports/6_final.png: $(BUILD)/6_final.gds
	STAGE=6_final $(OPENROAD) $(SCRIPTS)/save_image.tcl 2>&1 | tee $(LOGS)/6_5_image.log

$(BUILD)/reports/6_final_patch.png: $(BUILD)/6_final.gds
	STAGE=6_final $(OPENROAD) $(SCRIPTS)/eco1_image.tcl 2>&1 | tee $(LOGS)/6_6_patch_image.log

# The own floorplan check compares the layout with the floorplan it started from, which is release
# 1.0's.
$(BUILD)/2_floorplan.odb: $(RELEASE)/2_floorplan.odb
	cp $< $@

# HAND-OFF VIEWS
# Each timing model is written in a session that has only its own corner and mode loaded.
$(BUILD)/views/tansy_dpd.lef: $(STAMPS)/views.sha256 | $(BUILD)/6_final.odb
	$(OPENROAD) $(SCRIPTS)/views.tcl 2>&1 | tee $(LOGS)/7_1_views.log
	CORNER=slow $(OPENROAD) $(SCRIPTS)/timing_model.tcl 2>&1 | tee $(LOGS)/7_2_model_slow.log
	CORNER=fast $(OPENROAD) $(SCRIPTS)/timing_model.tcl 2>&1 | tee $(LOGS)/7_3_model_fast.log
	CORNER=slow MODE=func $(OPENROAD) $(SCRIPTS)/early_and_shift_models.tcl 2>&1 | tee $(LOGS)/7_4_early_slow.log
	CORNER=fast MODE=func $(OPENROAD) $(SCRIPTS)/early_and_shift_models.tcl 2>&1 | tee $(LOGS)/7_5_early_fast.log
	CORNER=slow MODE=shift $(OPENROAD) $(SCRIPTS)/early_and_shift_models.tcl 2>&1 | tee $(LOGS)/7_6_shift_slow.log
	CORNER=fast MODE=shift $(OPENROAD) $(SCRIPTS)/early_and_shift_models.tcl 2>&1 | tee $(LOGS)/7_7_shift_fast.log
