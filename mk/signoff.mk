# Whole sign-off run on the routed design, and the project's own checks beside it

SIGNOFF_RUN_OUT = $(SIGNOFF_OUT)/gauge_drt

.PHONY: signoff signoff-run own-checks

# Every stage from a clean checkout, then the command and the project's own scripts
signoff: grade synth final gds
	$(MAKE) signoff-run
	$(MAKE) own-checks

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUN_OUT) 2>&1 | tee $(BUILD)/signoff_run.log

own-checks:
	$(MAKE) scan-shift scan-shift-bad
	$(MAKE) clock-layers test-clock-layers setup-report
	$(MAKE) measures test-measures
	$(MAKE) views
	$(MAKE) check-route
