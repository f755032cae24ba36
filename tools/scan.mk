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
