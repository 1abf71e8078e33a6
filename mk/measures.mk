# The project's own measures of the targets that signoff does not measure

FINAL_DB ?= $(BUILD)/final.odb
MEASURES ?= $(BUILD)/measures
MEASURE = CHECK_DB=$(FINAL_DB) SDC=constraints/gauge_drt.func.sdc WORK=$(MEASURES)/work $(CHECK)

# Clock transition: each corner in each mode, measure-clock-transition-CORNER-MODE
CLOCK_TRANSITION_RUNS = $(foreach corner,slow typical fast,$(foreach mode,func shift,measure-clock-transition-$(corner)-$(mode)))

.PHONY: measures measure-utilization measure-clock-skew measure-clock-skew-slow measure-clock-skew-typical measure-clock-skew-fast \
	measure-clock-transition $(CLOCK_TRANSITION_RUNS) measure-slvt signoff-ir measure-ir test-measures

measures: measure-utilization measure-clock-skew measure-clock-transition measure-slvt measure-ir

measure-utilization: $(FINAL_DB)
	@mkdir -p $(MEASURES)
	REPORT=$(MEASURES)/utilization.txt $(MEASURE) scripts/l_utilization.tcl

# Each corner in a session of its own, with only its views loaded
measure-clock-skew: measure-clock-skew-slow measure-clock-skew-typical measure-clock-skew-fast

measure-clock-skew-slow measure-clock-skew-typical measure-clock-skew-fast: measure-clock-skew-%: $(FINAL_DB) | $(GRADE)
	@mkdir -p $(MEASURES)
	CORNER=$* REPORT=$(MEASURES)/clock_skew_$*.txt $(MEASURE) scripts/clock_skew.tcl

# Transition at every pin of the clock nets against the grade's clock limit,
# each corner in each mode (constraints/gauge_drt.MODE.sdc) in a session of
# its own, with only its corner's views loaded. Each session extracts into a
# WORK of its own, since two sessions of one corner would write the same SPEF.
measure-clock-transition: $(CLOCK_TRANSITION_RUNS)

$(CLOCK_TRANSITION_RUNS): measure-clock-transition-%: $(FINAL_DB) | $(GRADE)
	@mkdir -p $(MEASURES)
	CORNER=$(firstword $(subst -, ,$*)) CHECK_DB=$(FINAL_DB) SDC=constraints/gauge_drt.$(lastword $(subst -, ,$*)).sdc \
		WORK=$(MEASURES)/work/clock_transition_$(subst -,_,$*) REPORT=$(MEASURES)/clock_transition_$(subst -,_,$*).txt \
		$(CHECK) scripts/clock_transition.tcl

measure-slvt: $(FINAL_DB)
	@mkdir -p $(MEASURES)
	DESIGN=$(FINAL_DB) REPORT=$(MEASURES)/slvt.txt $(CHECK) scripts/slvt_share.tcl

# Static IR drop: signoff runs and judges it on the routed database that
# signoff/gauge_drt.toml names, and the report reads its voltage and current
# files. They come from the whole run by default; after signoff-ir alone, give
# IR_OUT=$(SIGNOFF_OUT)/ir.
IR_OUT ?= $(SIGNOFF_RUN_OUT)

signoff-ir:
	signoff run $(SIGNOFF_CONFIG) --only ir -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ir

measure-ir:
	@mkdir -p $(MEASURES)
	REPORT=$(MEASURES)/ir.txt tclsh scripts/ir_report.tcl $(IR_OUT)

# Each measure seen to fail on its bad input from tests/cases
# The clock transition's bad input needs a clock tree, which CHECK_DB (placed,
# before the tree) lacks: its database is made from TREE_DB.
TREE_DB ?= $(BUILD)/7_cts.odb

test-measures: $(CHECK_DB) $(TREE_DB) | $(GRADE)
	@mkdir -p $(TESTS)
	$(call fault_database,measure_faults.tcl,macros_removed)
	$(call fault_database,measure_faults.tcl,clock_pin_open)
	$(call fault_database,measure_faults.tcl,slvt_heavy)
	@CHECK_DB=$(TREE_DB) FAULT=clock_buffer_weak FAULT_DB=$(TESTS)/clock_buffer_weak.odb $(CHECK) tests/cases/measure_faults.tcl > $(TESTS)/clock_buffer_weak_make.log 2>&1 \
		|| { echo "case clock_buffer_weak: its bad database was not made"; tail -3 $(TESTS)/clock_buffer_weak_make.log; exit 1; }
	$(call expect_failure,macros_removed,CHECK_DB=$(TESTS)/macros_removed.odb $(CHECK) scripts/l_utilization.tcl,is below the band)
	$(call expect_failure,clock_pin_open,CORNER=slow CHECK_DB=$(TESTS)/clock_pin_open.odb SDC=constraints/gauge_drt.func.sdc WORK=$(TESTS)/clock_pin_open $(CHECK) scripts/clock_skew.tcl,has no arrival of clk or pclk)
	$(call expect_failure,clock_buffer_weak,CORNER=slow CHECK_DB=$(TESTS)/clock_buffer_weak.odb SDC=constraints/gauge_drt.func.sdc WORK=$(TESTS)/clock_buffer_weak REPORT=$(TESTS)/clock_buffer_weak.txt $(CHECK) scripts/clock_transition.tcl,(register clock pin) from .* (BUFx2_ASAP7_75t_L))
	$(call expect_failure,slvt_heavy,DESIGN=$(TESTS)/slvt_heavy.odb $(CHECK) scripts/slvt_share.tcl,is above 35%)
	@mkdir -p $(TESTS)/ir_broken_line/ir $(TESTS)/ir_missing
	@cp tests/cases/ir_broken_line.voltage.csv $(TESTS)/ir_broken_line/ir/VDD.voltage.csv
	@cp tests/cases/integration_report.json $(TESTS)/ir_broken_line/report.json
	@cp tests/cases/integration_report.json $(TESTS)/ir_missing/report.json
	$(call expect_failure,ir_broken_line,tclsh scripts/ir_report.tcl $(TESTS)/ir_broken_line,line 4 cannot be parsed)
	$(call expect_failure,ir_missing,tclsh scripts/ir_report.tcl $(TESTS)/ir_missing,VDD.voltage.csv is missing)
	$(call expect_failure,liberty_pin_missing,VIEWS=tests/cases/liberty_pin_missing CORNERS=slow sta -no_init -no_splash -exit scripts/check_liberty.tcl,lacks 1 of the abstract's pins: req_valid)
