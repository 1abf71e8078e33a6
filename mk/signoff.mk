# Whole sign-off run on the routed design, and the project's own checks beside it

SIGNOFF_RUN_OUT = $(SIGNOFF_OUT)/gauge_drt

.PHONY: signoff signoff-run own-checks

# Every stage from a clean checkout, then the command and the project's own
# scripts. The own checks run even when sign-off fails, each group runs even
# when one before it fails, and each target of a group even when another of
# the group fails (make -k; route-6: the utilization measure's miss had
# kept the clock skew, SLVT and IR measures from running); the target fails
# if any of them did.
signoff: grade synth final gds
	@status=0; \
	$(MAKE) signoff-run || { echo "signoff: the sign-off run failed"; status=1; }; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The whole run records its figures in runs/signoff.csv (--record), which is
# committed after the run; SIGNOFF_RECORD= leaves the file as it is.
SIGNOFF_RECORD ?= --record

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_RUN_OUT) 2>&1 | tee $(BUILD)/signoff_run.log

OWN_CHECK_GROUPS = "scan-shift scan-shift-bad" "clock-layers test-clock-layers setup-report" \
	"measures test-measures" views test-views "integration-figures test-integration" layout-routed check-route

own-checks:
	@status=0; \
	for group in $(OWN_CHECK_GROUPS); do \
		$(MAKE) -k $$group || { echo "own checks: $$group failed"; status=1; }; \
	done; \
	exit $$status
