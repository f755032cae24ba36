# ------------------------------------------------------------------
# shift.sdc
# Scan test mode constraints, in ps and fF
# ------------------------------------------------------------------

# ================================================================
# Clock
# ================================================================

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so their own delays carry 10%
# at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ================================================================
# Mode
# ================================================================

# Test mode: the test clock mux feeds clk to the APB registers, and both
# resets bypass their synchronizers, so every register runs on clk and
# pclk reaches nothing.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free. Held at 1, the clock gates would pass no edge in
# the timer and their registers would go untimed, and the capture cycle
# (scan_en 0) would not be checked. Free, one analysis times the shift
# paths into SI and the capture paths into D. The capture paths include
# those between the APB registers, behind the test clock mux on a tree of
# their own, and the core registers, so they get setup and hold checks
# across the two trees with no crossing exception.

# ================================================================
# Drivers and loads
# ================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# The tester loads every output alike in this mode.
set_load 10 [all_outputs]

# ================================================================
# Tester interface
# ================================================================

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]

# scan ports
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$clk_ref -max 2000 $scan_in
set_input_delay  {*}$clk_ref -min 0    $scan_in
set_output_delay {*}$clk_ref -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_ref -min 0    [get_ports {scan_out[*]}]

# The tester drives the functional ports on clk in this mode. The resets
# are among them, since the bypass takes them straight to the registers.
set func_in [get_ports {rst_n presetn corr_valid corr_last corr_data[*] pose_ready
                        apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set func_out [get_ports {corr_ready pose_valid pose_last pose_data[*] irq
                         apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$clk_ref -max 2000 $func_in
set_input_delay  {*}$clk_ref -min 0    $func_in
set_output_delay {*}$clk_ref -max 2000 $func_out
set_output_delay {*}$clk_ref -min 0    $func_out
