# Clock tree, timing repair after it, global and detailed route

# Detailed routing runs on ROUTE_THREADS, every other stage on THREADS; the
# router's result depends on its thread count, so both are fixed here.
ROUTE_THREADS ?= 12
OPENROAD_ROUTE = $(subst THREADS=$(THREADS),THREADS=$(ROUTE_THREADS),$(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)))

.PHONY: cts route-global route eco final gds clock-layers test-clock-layers setup-report

INPUTS_tree = $(BUILD)/6_dpl.odb flow/cts.tcl flow/layers.tcl $(SDC) $(STAGE_COMMON)
$(STAMPS)/tree.sum: | $(BUILD)/6_dpl.odb

$(BUILD)/7_tree.odb: $(STAMPS)/tree.sum
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/7_tree.log

INPUTS_cts = $(BUILD)/7_tree.odb flow/repair_timing.tcl flow/hold_repair.tcl flow/corners.tcl flow/margins.tcl flow/port_hold.tcl flow/layers.tcl $(SDC) $(GRADE)
$(STAMPS)/cts.sum: | $(BUILD)/7_tree.odb

cts: $(BUILD)/7_cts.odb

$(BUILD)/7_cts.odb: $(STAMPS)/cts.sum
	$(OPENROAD) flow/repair_timing.tcl 2>&1 | tee $(BUILD)/7_cts.log

INPUTS_grt = $(BUILD)/7_cts.odb flow/route_global.tcl flow/notch_edges.tcl flow/hold_repair.tcl flow/port_hold.tcl flow/corners.tcl flow/margins.tcl flow/layers.tcl $(SDC) $(STAGE_COMMON)
$(STAMPS)/grt.sum: | $(BUILD)/7_cts.odb

route-global: $(BUILD)/8_grt.odb

$(BUILD)/8_grt.odb: $(STAMPS)/grt.sum
	$(OPENROAD) flow/route_global.tcl 2>&1 | tee $(BUILD)/8_grt.log

INPUTS_drt = $(BUILD)/8_grt.odb flow/route_detail.tcl flow/extract.tcl flow/layers.tcl $(SDC) $(STAGE_COMMON)
$(STAMPS)/drt.sum: | $(BUILD)/8_grt.odb

route: $(BUILD)/9_drt.odb

$(BUILD)/9_drt.odb: $(STAMPS)/drt.sum
	$(OPENROAD_ROUTE) flow/route_detail.tcl 2>&1 | tee $(BUILD)/9_drt.log

# The ECO runs in passes, each a stage of its own on the routed database of
# the one before: the first repairs 9_drt.odb; each later one repairs what
# the routing of the pass before moved or its estimates hid (route-6: the
# second pass ended at +20.4 ps setup on its estimates, and sign-off found
# -2.3 ps on its routes). A pass that finds nothing to repair routes
# nothing. A pass that does routes every net again (flow/eco_route.tcl).
# Each pass has its own content stamp, so that a pass added later starts
# from the last one's database instead of from 9_drt.odb. Each pass's
# database, marker report and log are kept as 10_eco_passN.odb,
# 10_eco_drc_passN.rpt and 10_eco_passN.log; 10_eco.odb is the last pass's.
# Three passes: route-7's two passes left setup at -4.1 ps on 3 endpoints,
# one data pin at 101.0 ps and 4 register clock pins over 60 ps at TT, each
# pass's repair about a fifth of the one before (2,249 and 392 nets touched).
# Four: the last pass's clock repairs and route are judged by no pass after
# it, and route-9's third pass left 10 register clock pins over 60 ps at TT
# (worst 71.6 ps) and 5 clock buffer inputs over 100 ps at SS behind its
# twins. A fourth pass run by hand on route-9's third-pass database
# (runs/route-9.rst) took both to 0 (worst 45.5 ps and 94.5 ps) with setup
# +6.3 ps at SS and hold +4.6 ps at FF in sign-off's own check. No fifth
# full pass: run on route-10's fourth-pass database (scratch run dev24), its
# route put 3 register clock pins at 60.9 ps at TT. The last pass below
# repairs hold without routing the rest again.
ECO_PASSES = 4
# Each pass lists the drivers of clock net pins (clock buffer, inverter and
# gate inputs, macro and register clock pins) over the grade's clock
# transition limit less this margin, in ps, at the slow corner, where
# transitions are largest, and repairs them (flow/clock_slew.tcl). Up to
# route-15 the list held register and macro clock pins at the typical
# corner only (55 ps), and clock buffer inputs were held to 80 ps.
CLOCK_REPAIR_MARGIN = 5
ECO_SCRIPTS = flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/trunk_guides.tcl flow/extract.tcl flow/corners.tcl \
	flow/clock_slew.tcl flow/clock_nets.tcl scripts/clock_slew_drivers.tcl scripts/corner_session.tcl flow/layers.tcl $(SDC) $(STAGE_COMMON)
ECO_PASS_LIST = $(shell seq 1 $(ECO_PASSES))
eco_in = $(if $(filter 1,$(1)),$(BUILD)/9_drt.odb,$(BUILD)/10_eco_pass$(shell expr $(1) - 1).odb)
eco_in_report = $(if $(filter 1,$(1)),$(BUILD)/9_drt_drc.rpt,$(BUILD)/10_eco_drc_pass$(shell expr $(1) - 1).rpt)

define eco_pass
INPUTS_eco$(1) = $(call eco_in,$(1)) $(ECO_SCRIPTS)
$(STAMPS)/eco$(1).sum: | $(call eco_in,$(1))

$(BUILD)/10_eco_pass$(1).odb: $(STAMPS)/eco$(1).sum
	rm -f $(BUILD)/10_eco_pass$(1).log
	echo "eco: pass $(1) on $(call eco_in,$(1))" | tee $(BUILD)/10_eco_pass$(1).log
	ECO_IN=$(call eco_in,$(1)) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee -a $(BUILD)/10_eco_pass$(1).log
	CORNER=slow CHECK_DB=$(call eco_in,$(1)) SDC=$(SDC) WORK=$(BUILD)/10_eco_work MARGIN=$(CLOCK_REPAIR_MARGIN) REPORT=$(BUILD)/10_eco_clock_drivers.txt \
		$(CHECK) scripts/clock_slew_drivers.tcl 2>&1 | tee -a $(BUILD)/10_eco_pass$(1).log
	ECO_IN=$(call eco_in,$(1)) $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(BUILD)/10_eco_pass$(1).log
	ECO_IN=$(call eco_in,$(1)) ECO_IN_REPORT=$(call eco_in_report,$(1)) ECO_OUT=$$@ ECO_DRC=$(BUILD)/10_eco_drc_pass$(1).rpt \
		$(OPENROAD_ROUTE) flow/eco_route.tcl 2>&1 | tee -a $(BUILD)/10_eco_pass$(1).log

$(BUILD)/10_eco_drc_pass$(1).rpt: $(BUILD)/10_eco_pass$(1).odb
endef
$(foreach pass,$(ECO_PASS_LIST),$(eval $(call eco_pass,$(pass))))

# The last pass repairs data slew and hold on the last full pass's routed
# database, on its extracted wires, and routes only the nets it touched;
# every other wire, the clock nets' above all, stays as that pass routed it
# (flow/eco_touch.tcl). The exception are the drivers of clock net pins
# over the grade's clock limit less CLOCK_REPAIR_MARGIN at the slow corner
# on that database, listed first (scripts/clock_slew_drivers.tcl) and
# repaired in the same session.
# The route starts again in a new session, at most three times, when the
# router stops on a pin with no access point (exit code 3, pins in
# 10_eco_touch_release.txt). After the route, the clock net pins over the
# grade's clock limit (60 ps) at the slow corner are listed for the log in
# 10_eco_touch_clock_after.txt; scripts/clock_transition.tcl judges every
# corner in both modes (make measures).
INPUTS_ecotouch = $(BUILD)/10_eco_pass$(ECO_PASSES).odb flow/eco_touch.tcl flow/data_slew.tcl $(ECO_SCRIPTS)
$(STAMPS)/ecotouch.sum: | $(BUILD)/10_eco_pass$(ECO_PASSES).odb

$(BUILD)/10_eco_touch.odb: $(STAMPS)/ecotouch.sum
	rm -f $(BUILD)/10_eco_touch.log $(BUILD)/10_eco_touch_release.txt
	echo "eco: last pass, data slew and hold, on $(BUILD)/10_eco_pass$(ECO_PASSES).odb" | tee $(BUILD)/10_eco_touch.log
	ECO_IN=$(BUILD)/10_eco_pass$(ECO_PASSES).odb $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee -a $(BUILD)/10_eco_touch.log
	CORNER=slow CHECK_DB=$(BUILD)/10_eco_pass$(ECO_PASSES).odb SDC=$(SDC) WORK=$(BUILD)/10_eco_work MARGIN=$(CLOCK_REPAIR_MARGIN) REPORT=$(BUILD)/10_eco_touch_clock_drivers.txt \
		$(CHECK) scripts/clock_slew_drivers.tcl 2>&1 | tee -a $(BUILD)/10_eco_touch.log
	for start in 1 2 3 4; do \
		status=0; \
		ECO_IN=$(BUILD)/10_eco_pass$(ECO_PASSES).odb ECO_IN_REPORT=$(BUILD)/10_eco_drc_pass$(ECO_PASSES).rpt ECO_OUT=$@ ECO_DRC=$(BUILD)/10_eco_drc_touch.rpt \
			$(OPENROAD_ROUTE) flow/eco_touch.tcl 2>&1 | tee -a $(BUILD)/10_eco_touch.log || status=$$?; \
		if [ $$status = 0 ]; then break; fi; \
		if [ $$status != 3 ] || [ $$start = 4 ]; then echo "eco: last pass stopped (exit $$status, start $$start)"; exit 1; fi; \
		echo "eco: last pass starts again with the nets of $(BUILD)/10_eco_touch_release.txt released" | tee -a $(BUILD)/10_eco_touch.log; \
	done
	CORNER=slow CHECK_DB=$@ SDC=$(SDC) WORK=$(BUILD)/10_eco_work MARGIN=0 REPORT=$(BUILD)/10_eco_touch_clock_after.txt \
		$(CHECK) scripts/clock_slew_drivers.tcl 2>&1 | tee -a $(BUILD)/10_eco_touch.log

$(BUILD)/10_eco_drc_touch.rpt: $(BUILD)/10_eco_touch.odb

eco: $(BUILD)/10_eco.odb

$(BUILD)/10_eco.odb: $(BUILD)/10_eco_touch.odb
	cp $(BUILD)/10_eco_drc_touch.rpt $(BUILD)/10_eco_drc.rpt
	cat $(foreach pass,$(ECO_PASS_LIST),$(BUILD)/10_eco_pass$(pass).log) $(BUILD)/10_eco_touch.log > $(BUILD)/10_eco.log
	cp $< $@

INPUTS_final = $(BUILD)/10_eco.odb flow/finish.tcl flow/notch_edges.tcl $(STAGE_COMMON)
$(STAMPS)/final.sum: | $(BUILD)/10_eco.odb

final: $(BUILD)/final.odb

$(BUILD)/final.odb: $(STAMPS)/final.sum
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/final.log

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/final.def $@ 2>&1 | tee $(BUILD)/final_gds.log

# Grade report: clock trunk wire per layer
clock-layers: $(BUILD)/final.odb
	mkdir -p $(REPORTS)
	CHECK_DB=$(BUILD)/final.odb REPORT=$(REPORTS)/clock_layers.txt $(CHECK) scripts/clock_layers.tcl

# Grade report: setup at SS with every derate, on extracted wires
setup-report: $(BUILD)/final.odb
	mkdir -p $(REPORTS)
	CHECK_DB=$(BUILD)/final.odb SDC=$(SDC) WORK=$(REPORTS)/setup_work REPORT=$(REPORTS)/setup_ss.txt $(CHECK) scripts/setup_report.tcl

# The report must fail on a trunk net given a long M3 wire
test-clock-layers: CHECK_DB = $(BUILD)/final.odb
test-clock-layers: $(BUILD)/final.odb
	@mkdir -p $(TESTS)
	$(call fault_database,clock_trunk_fault.tcl,clock_trunk_low)
	$(call expect_failure,clock_trunk_low,CHECK_DB=$(TESTS)/clock_trunk_low.odb REPORT=$(TESTS)/clock_trunk_low.txt $(CHECK) scripts/clock_layers.tcl,nets above the last buffer level have wire below)
