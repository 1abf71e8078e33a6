# Gauge-DRT build: synthesis by ORFS, then the project's own OpenROAD stages

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

BUILD ?= build/gauge_drt
GRADE ?= build/grade/grade.tcl
SDC ?= constraints/gauge_drt.func.sdc
THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# RTL file list: design.json's "files" once it exists
RTL_FILES ?= $(if $(wildcard design.json),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.v)))

# Vt flavours, the first one for flops and clock cells
VT = LVT RVT SLVT

# Content stamps: a stage reruns when the checksum of its inputs and
# settings changes, never because a file was only touched.
STAMPS = $(BUILD)/stamps

$(STAMPS)/%.sum: FORCE | $(GRADE)
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS_$*)'; cat $(INPUTS_$*) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

FORCE:

.PHONY: FORCE grade synth floorplan pdn scan place reports check-flow check-floorplan ci-flow test-checks

# Grade
grade:
	tclsh scripts/derive_grade.tcl $(GRADE)

$(GRADE): grade

# Synthesis (ORFS)
ORFS = GAUGE_CORNER_ROLE=slow $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/synth \
	NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	SDC_FILE=$(abspath $(SDC)) \
	ASAP7_USE_VT="$(VT)" \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"
ORFS_RESULTS = $(BUILD)/synth/results/asap7/gauge_drt/base

INPUTS_synth = $(RTL_FILES) flow/config.mk
# The settings without the checkout's own folder, so that a build folder
# copied into another checkout keeps its synthesis
SETTINGS_synth = $(subst $(CURDIR)/,,$(ORFS))

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(STAMPS)/synth.sum | $(GRADE)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Own OpenROAD stages, each from the previous stage's database
OPENROAD = BUILD=$(BUILD) SDC=$(SDC) GRADE=$(GRADE) THREADS=$(THREADS) GAUGE_CORNER_ROLE=slow GAUGE_SCAN_EN_FREE=1 \
	openroad -no_init -no_splash -threads $(THREADS) -exit
STAGE_COMMON = flow/setup.tcl $(GRADE)

INPUTS_floorplan = $(BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_COMMON)
$(STAMPS)/floorplan.sum: | $(BUILD)/1_synth.v

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

INPUTS_pdn = $(BUILD)/2_floorplan.odb flow/pdn.tcl $(STAGE_COMMON)
$(STAMPS)/pdn.sum: | $(BUILD)/2_floorplan.odb

pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/3_pdn.log

INPUTS_scan = $(BUILD)/3_pdn.odb flow/scan.tcl $(STAGE_COMMON)
$(STAMPS)/scan.sum: | $(BUILD)/3_pdn.odb

scan: $(BUILD)/4_scan.odb

$(BUILD)/4_scan.odb: $(STAMPS)/scan.sum
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/4_scan.log

INPUTS_gpl = $(BUILD)/4_scan.odb flow/place_global.tcl flow/scan_stitch.tcl flow/layers.tcl $(SDC) $(STAGE_COMMON)
$(STAMPS)/gpl.sum: | $(BUILD)/4_scan.odb

$(BUILD)/5_gpl.odb: $(STAMPS)/gpl.sum
	$(OPENROAD) flow/place_global.tcl 2>&1 | tee $(BUILD)/5_gpl.log

INPUTS_dpl = $(BUILD)/5_gpl.odb flow/place_detail.tcl $(STAGE_COMMON)
$(STAMPS)/dpl.sum: | $(BUILD)/5_gpl.odb

place: $(BUILD)/6_dpl.odb

$(BUILD)/6_dpl.odb: $(STAMPS)/dpl.sum
	$(OPENROAD) flow/place_detail.tcl 2>&1 | tee $(BUILD)/6_dpl.log

$(BUILD)/6_dpl.def: $(BUILD)/6_dpl.odb

# Flow checks; CI runs them on the globally placed database
CHECK_DB ?= $(BUILD)/5_gpl.odb
CHECK = BUILD=$(BUILD) GRADE=$(GRADE) THREADS=$(THREADS) GAUGE_CORNER_ROLE=slow \
	openroad -no_init -no_splash -threads $(THREADS) -exit

check-flow: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_SDC=constraints/gauge_drt.func.sdc CHECK_SETUP=1 $(CHECK) flow/check_constraints.tcl
	CHECK_DB=$(CHECK_DB) CHECK_SDC=constraints/gauge_drt.shift.sdc CHECK_SETUP=0 $(CHECK) flow/check_constraints.tcl
	CHECK_DB=$(CHECK_DB) $(CHECK) flow/check_physical.tcl

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(CHECK) scripts/check_floorplan.tcl

ci-flow: grade synth $(BUILD)/5_gpl.odb check-flow check-floorplan

# Reports for runs/
REPORTS = $(BUILD)/reports

reports: $(BUILD)/1_synth.v $(BUILD)/6_dpl.odb
	mkdir -p $(REPORTS)
	NETLIST=$(BUILD)/1_synth.v REPORT=$(REPORTS)/unit_cells.txt $(CHECK) scripts/unit_cells.tcl
	DESIGN=$(BUILD)/1_synth.v REPORT=$(REPORTS)/slvt_synth.txt $(CHECK) scripts/slvt_share.tcl
	DESIGN=$(BUILD)/6_dpl.odb REPORT=$(REPORTS)/slvt_placed.txt $(CHECK) scripts/slvt_share.tcl
	CHECK_DB=$(BUILD)/6_dpl.odb REPORT=$(REPORTS)/utilization.txt $(CHECK) scripts/utilization.tcl
	CHECK_DB=$(BUILD)/6_dpl.odb SDC=$(SDC) REPORT=$(REPORTS)/placed_timing.txt $(CHECK) scripts/placed_timing.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/6_dpl.def $(REPORTS)/layout.png

# Picture of the routed layout, from the final database's DEF
.PHONY: layout-routed
layout-routed: $(BUILD)/final.odb
	mkdir -p $(REPORTS)
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final.def $(REPORTS)/layout_routed.png routed

# Each check seen to fail on its bad input from tests/cases
TESTS = $(BUILD)/tests

define expect_failure
	@if $(2) > $(TESTS)/$(1).log 2>&1; then echo "case $(1): the check passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(TESTS)/$(1).log || { echo "case $(1): failed without '$(3)'"; tail -5 $(TESTS)/$(1).log; exit 1; }
	@echo "case $(1): fails as it must ($(3))"
endef

define fault_database
	@CHECK_DB=$(CHECK_DB) FAULT=$(2) FAULT_DB=$(TESTS)/$(2).odb $(CHECK) tests/cases/$(1) > $(TESTS)/$(2)_make.log 2>&1 \
		|| { echo "case $(2): its bad database was not made"; tail -3 $(TESTS)/$(2)_make.log; exit 1; }
endef

test-checks: $(CHECK_DB)
	@mkdir -p $(TESTS)
	$(call expect_failure,sdc_unmatched,CHECK_DB=$(CHECK_DB) CHECK_SDC=tests/cases/sdc_unmatched.sdc CHECK_SETUP=1 $(CHECK) flow/check_constraints.tcl,matches nothing)
	$(call expect_failure,sdc_unconstrained,CHECK_DB=$(CHECK_DB) CHECK_SDC=tests/cases/sdc_unconstrained.sdc CHECK_SETUP=1 $(CHECK) flow/check_constraints.tcl,unclocked register)
	$(call fault_database,macro_faults.tcl,overlap)
	$(call fault_database,macro_faults.tcl,outside)
	$(call fault_database,macro_faults.tcl,supply)
	$(call expect_failure,overlap,CHECK_DB=$(TESTS)/overlap.odb $(CHECK) flow/check_physical.tcl,overlap)
	$(call expect_failure,outside,CHECK_DB=$(TESTS)/outside.odb $(CHECK) flow/check_physical.tcl,outside the die)
	$(call expect_failure,supply,CHECK_DB=$(TESTS)/supply.odb $(CHECK) flow/check_physical.tcl,is not on a POWER net)
	$(call fault_database,floorplan_faults.tcl,orientation)
	$(call fault_database,floorplan_faults.tcl,pin_side)
	$(call fault_database,floorplan_faults.tcl,keep_out)
	$(call fault_database,floorplan_faults.tcl,chain)
	$(call fault_database,floorplan_faults.tcl,utilization)
	$(call expect_failure,orientation,CHECK_DB=$(TESTS)/orientation.odb $(CHECK) scripts/check_floorplan.tcl,not MY)
	$(call expect_failure,pin_side,CHECK_DB=$(TESTS)/pin_side.odb $(CHECK) scripts/check_floorplan.tcl,port req_valid is on the north edge)
	$(call expect_failure,keep_out,CHECK_DB=$(TESTS)/keep_out.odb $(CHECK) scripts/check_floorplan.tcl,enters the keep-out of way 0)
	$(call expect_failure,chain,CHECK_DB=$(TESTS)/chain.odb $(CHECK) scripts/check_floorplan.tcl,chain 0 does not reach)
	$(call expect_failure,utilization,CHECK_DB=$(TESTS)/utilization.odb $(CHECK) scripts/check_floorplan.tcl,is not within)
	$(call expect_failure,layers,CHECK_DB=$(CHECK_DB) LAYERS=tests/cases/layers_m9.tcl $(CHECK) scripts/check_floorplan.tcl,reaches above M7)

# Targets of the other parts of the project
include $(wildcard mk/*.mk)
