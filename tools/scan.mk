# ------------------------------------------------------------------
# scan.mk
# Scan shift simulation target
# ------------------------------------------------------------------

.PHONY: scan-check

# Poppy shifts random bits through the final netlist in test mode and
# finds each chain's length from the delay at which its output repeats
# its input; every chain must shift and lengths must agree within 10%.
scan-check:
	bash tools/scan_shift.sh $(FLOW_RESULTS)/6_final.odb

# A copy of the final netlist with one inferred clock gate's test enable
# tied low must fail the shift simulation on a chain, not on anything else.
SCAN_SELFTEST := $(CURDIR)/build/selftest/scan

.PHONY: scan-check-selftest

scan-check-selftest:
	set -e; mkdir -p $(SCAN_SELFTEST); \
	SCAN_BUILD=$(SCAN_SELFTEST)/good bash tools/scan_shift.sh $(FLOW_RESULTS)/6_final.odb > /dev/null; \
	python3 tools/scan_tie_gate.py $(SCAN_SELFTEST)/good/final.v $(SCAN_SELFTEST)/tied.v; \
	status=0; SCAN_BUILD=$(SCAN_SELFTEST)/tied bash tools/scan_shift.sh $(SCAN_SELFTEST)/tied.v || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "does not shift" $(SCAN_SELFTEST)/tied/scan.log; then \
	  echo "selftest: the scan check did not refuse the netlist with a gate's test enable tied low"; exit 1; \
	fi; echo "scan check selftest: PASS"
