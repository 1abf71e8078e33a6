# Checks that CI runs on every landing, and the project's own checks

SIGNOFF_CONFIG = signoff/gauge_drt.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_CORES ?= 12

.PHONY: ci ci-function ci-early check-grade check-grade-bad check-bench-bad bench-upset bench-crossing model-check model-check-bad check-markers check-route check-route-bad test-drc-windows drc-windows

# Grade only tightens the kit
check-grade: grade
	tclsh scripts/check_grade.tcl $(GRADE)

check-grade-bad:
	@if tclsh scripts/check_grade.tcl tests/cases/grade_loose.tcl > $(BUILD)/check_grade_bad.log 2>&1; then \
		echo "case grade_loose: the grade check passed a looser grade"; exit 1; fi
	@grep -q "GRADE CHECK FAIL" $(BUILD)/check_grade_bad.log
	@echo "case grade_loose: fails as it must"

# The ECO's reader of the router's marker report, on a good and a bad report
check-markers:
	@mkdir -p $(TESTS)
	tclsh scripts/test_markers.tcl tests/cases/eco_markers.rpt tests/cases/eco_markers.expected
	$(call expect_failure,eco_markers_bad,tclsh scripts/test_markers.tcl tests/cases/eco_markers_bad.rpt tests/cases/eco_markers.expected,line not understood)

# No router marker left on the routed database, and the check fails on a
# report that holds markers
check-route:
	tclsh scripts/check_route_markers.tcl $(BUILD)/10_eco_drc.rpt

check-route-bad:
	@mkdir -p $(TESTS)
	$(call expect_failure,eco_markers_left,tclsh scripts/check_route_markers.tcl tests/cases/eco_markers.rpt,ROUTE CHECK FAIL)

# The map of sign-off's drc clips to the die's windows, on a clip inside
# one window and on a clip whose markers lie in two; the count of the L's
# windows on route-11's placed draws and on a window beyond the grid
test-drc-windows:
	@mkdir -p $(TESTS)
	$(PYTHON_EXE) tests/cases/drc_windows_case.py $(TESTS)/drc_windows_good good
	$(PYTHON_EXE) scripts/drc_windows.py $(TESTS)/drc_windows_good.txt $(TESTS)/drc_windows_good
	grep -q ": 1 windows: 7,5$$" $(TESTS)/drc_windows_good.txt
	$(PYTHON_EXE) tests/cases/drc_windows_case.py $(TESTS)/drc_windows_split split
	$(call expect_failure,drc_windows_split,$(PYTHON_EXE) scripts/drc_windows.py $(TESTS)/drc_windows_split.txt $(TESTS)/drc_windows_split,markers lie outside window)
	$(PYTHON_EXE) tests/cases/drc_windows_case.py $(TESTS)/drc_windows_scattered scattered
	$(call expect_failure,drc_windows_scattered,$(PYTHON_EXE) scripts/drc_windows.py $(TESTS)/drc_windows_scattered.txt $(TESTS)/drc_windows_scattered,more than one cell)
	$(PYTHON_EXE) scripts/drc_l_coverage.py runs/drc_windows_route-11.txt | grep -q "windows of the L drawn: 188 of 320 (80 of 90 in the corner square, 38 of 90 in the west arm, 70 of 140 in the south arm)"
	sed -f tests/cases/drc_windows_outside.sed runs/drc_windows_route-11.txt > $(TESTS)/drc_windows_outside.txt
	$(call expect_failure,drc_windows_outside,$(PYTHON_EXE) scripts/drc_l_coverage.py $(TESTS)/drc_windows_outside.txt,window 23.2 lies outside)

# Windows covered by the drc draws of sign-off runs kept under DRC_DRAWS
# (each `signoff run --only drc [--seed N] --out DRC_DRAWS/NAME`)
DRC_DRAWS ?= build/signoff/drc
drc-windows:
	@mkdir -p $(REPORTS)
	$(PYTHON_EXE) scripts/drc_windows.py $(REPORTS)/drc_windows.txt $(wildcard $(DRC_DRAWS)/*/drc)

# Bench fails on each bad input of tests/cases, built two threads each, THREADS in all
check-bench-bad:
	BAD_JOBS=$$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )) tb/check_bench_fails.sh

# The vector upset run reaches into a macro model, so it runs outside the sign-off bench
bench-upset:
	tb/run_vector_upset.sh

# The crossing delays and the count of performed writes reach into the design, so these runs are outside the
# sign-off bench too
bench-crossing:
	tb/run_crossing_delays.sh

# Behavioural model: unit tests, the trace of every bench run against the model,
# and the four-state check of the control outputs after reset
model-check:
	scripts/model_check.sh

model-check-bad:
	scripts/model_check.sh bad_inputs

# Sign-off function checks: lock, design, bench, coverage and mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci-function

# Constraints and taps on the globally placed database, in both modes
ci-early: $(BUILD)/5_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_gpl.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci-early

ci:
	@mkdir -p $(BUILD)
	$(MAKE) check-grade check-grade-bad check-markers check-route-bad test-drc-windows
	$(MAKE) model-check model-check-bad
	$(MAKE) ci-function
	$(MAKE) bench-upset bench-crossing check-bench-bad
	$(MAKE) ci-flow
	$(MAKE) ci-early
