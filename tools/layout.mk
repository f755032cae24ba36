# ------------------------------------------------------------------
# layout.mk
# Layout tool options outside OpenROAD's own
# ------------------------------------------------------------------

# ================================================================
# Clock tree
# ================================================================

# Without a bound the tree builder spends skew on data paths. 40 ps
# leaves room under the 80 ps limit for routing and the SRAM clock pins.
export CTS_TOOL_ARGS ?= -max_skew 40
