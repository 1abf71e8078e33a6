# Scan shift simulation through every chain of the placed, stitched database

SCAN_BUILD ?= build/scan
SCAN_DATABASE ?= $(BUILD)/final.odb
SCAN_CHAINS ?= build/gauge_drt/scan_chains.txt
SCAN_CHECK = scripts/scan_shift_check.sh

# Chains that the check failed, from its output
SCAN_FAILED_CHAINS = grep -o '^SCAN FAIL chain [0-9]*' $(1) | awk '{ print $$4 }' | sort -u | tr '\n' ' '

.PHONY: scan-shift scan-shift-bad scan-shift-bad-swap scan-shift-bad-length

scan-shift:
	$(SCAN_CHECK) $(SCAN_DATABASE) $(SCAN_CHAINS) $(SCAN_BUILD)/shift

# Each bad input must fail the check on exactly the chains it breaks
scan-shift-bad: scan-shift-bad-swap scan-shift-bad-length

scan-shift-bad-swap:
	mkdir -p $(SCAN_BUILD)/bad_swap_input
	SCAN_SOURCE=$(SCAN_DATABASE) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BAD_DATABASE=$(SCAN_BUILD)/bad_swap_input/6_dpl.odb \
		openroad -no_init -no_splash -exit tests/cases/scan_si_swap.tcl > $(SCAN_BUILD)/bad_swap_input/swap.log 2>&1
	if $(SCAN_CHECK) $(SCAN_BUILD)/bad_swap_input/6_dpl.odb $(SCAN_CHAINS) $(SCAN_BUILD)/bad_swap > $(SCAN_BUILD)/bad_swap.log; then \
		echo "scan-shift-bad: swapped scan inputs passed"; exit 1; fi
	grep '^SCAN FAIL' $(SCAN_BUILD)/bad_swap.log
	test "$$($(call SCAN_FAILED_CHAINS,$(SCAN_BUILD)/bad_swap.log))" = "0 1 "
	@echo "scan-shift-bad: swapped scan inputs fail chains 0 and 1 as expected"

scan-shift-bad-length:
	mkdir -p $(SCAN_BUILD)/bad_length_input
	awk -f tests/cases/scan_chains_moved_flop.awk $(SCAN_CHAINS) > $(SCAN_BUILD)/bad_length_input/scan_chains.txt
	if $(SCAN_CHECK) $(SCAN_DATABASE) $(SCAN_BUILD)/bad_length_input/scan_chains.txt $(SCAN_BUILD)/bad_length > $(SCAN_BUILD)/bad_length.log; then \
		echo "scan-shift-bad: a wrong chain length passed"; exit 1; fi
	grep '^SCAN FAIL' $(SCAN_BUILD)/bad_length.log
	test "$$($(call SCAN_FAILED_CHAINS,$(SCAN_BUILD)/bad_length.log))" = "3 4 "
	length=$$(awk '$$1 == 3 { print $$3 }' $(SCAN_CHAINS)); \
		grep -q "^SCAN FAIL chain 3: the pattern returns after $$length flops; scan_chains.txt gives $$((length - 1))" $(SCAN_BUILD)/bad_length.log
	@echo "scan-shift-bad: a wrong chain length fails chains 3 and 4 as expected"
