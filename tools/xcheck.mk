# ------------------------------------------------------------------
# xcheck.mk
# Four-state reset check target
# ------------------------------------------------------------------

.PHONY: xcheck

# Poppy starts every register unknown and fails on a control output
# that is still unknown after both resets.
xcheck:
	bash tools/xcheck.sh
