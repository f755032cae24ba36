# ------------------------------------------------------------------
# func.sdc
# Functional mode constraints, in ps and fF
# ------------------------------------------------------------------

# ================================================================
# Clocks
# ================================================================

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# Functional mode: the test clock mux passes pclk to the APB registers and
# the reset synchronizers drive both domains.
set_case_analysis 0 [get_ports test_mode]

# The scan chains and the clock gates' test enables are idle in this mode.
set_case_analysis 0 [get_ports scan_en]

# ================================================================
# Drivers and loads
# ================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [get_ports {corr_ready pose_valid pose_last pose_data[*]}]
set_load 10 [get_ports {irq apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# ================================================================
# clk interfaces
# ================================================================

source /opt/signoff/sdc.tcl
set clk_ref  [at_mean_arrival clk]
set pclk_ref [at_mean_arrival pclk]

# north edge, feature matcher
set corr_in [get_ports {corr_valid corr_last corr_data[*]}]
set_input_delay  {*}$clk_ref -max 450 $corr_in
set_input_delay  {*}$clk_ref -min 0   $corr_in
set_output_delay {*}$clk_ref -max 450 [get_ports corr_ready]
set_output_delay {*}$clk_ref -min 0   [get_ports corr_ready]

# south edge, sensor fusion
set pose_out [get_ports {pose_valid pose_last pose_data[*]}]
set_output_delay {*}$clk_ref -max 500 $pose_out
set_output_delay {*}$clk_ref -min 0   $pose_out
set_input_delay  {*}$clk_ref -max 500 [get_ports pose_ready]
set_input_delay  {*}$clk_ref -min 0   [get_ports pose_ready]

# west edge, interrupt
set_output_delay {*}$clk_ref -max 550 [get_ports irq]
set_output_delay {*}$clk_ref -min 0   [get_ports irq]

# west edge, scan ports, static in this mode
set_input_delay  {*}$clk_ref -max 500 [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_ref -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$clk_ref -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_ref -min 0   [get_ports {scan_out[*]}]

# ================================================================
# pclk interface
# ================================================================

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_ref -max 2500 $apb_in
set_input_delay  {*}$pclk_ref -min 0    $apb_in
set_output_delay {*}$pclk_ref -max 2500 $apb_out
set_output_delay {*}$pclk_ref -min 0    $apb_out

# ================================================================
# Crossings and asynchronous resets
# ================================================================

# Every clk and pclk crossing is a request or acknowledge through a
# two-flop synchronizer, with its address, data and response held stable
# in registers while it is up. Only the delay to the first stage is
# bounded, and hold across the two asynchronous clocks means nothing.
# The bound is the 1,000 ps clk period less the 35 ps setup uncertainty,
# which a max-delay check does not apply. The timer itself takes off the
# setup or recovery time of the flop.
set_max_delay 965 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 965 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn are asynchronous and reach only the clear pins of the
# reset synchronizers in this mode. Their delay is bounded like a
# crossing, and removal is left to the synchronizers' release. The bound
# names the clear pins, because a synthesis timer that does not carry
# test_mode through the bypass mux would see paths to the ports as well.
set reset_in [get_ports {rst_n presetn}]
set_max_delay 965 -ignore_clock_latency -from $reset_in -to [all_registers -async_pins]
set_false_path -hold -from $reset_in -to [all_registers -async_pins]
