# ------------------------------------------------------------------
# final.tcl
# Supply layer resistance before the final report
# ------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the drop analysis of
# the final report stops on the supply straps there (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
