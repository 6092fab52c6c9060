# ----------------------------------------------------------------------------
# tiac_lane_shift.sdc: lane constraints in scan shift mode
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the kit's Liberty.

# ---- core_clk ---------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---- Mode -------------------------------------------------------------------
# Shift mode: every flop takes its scan input and the clock gates are held
# open by their test enable.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode on, so the SRAM enables are held off.
set_case_analysis 1 [get_ports test_mode]

# ---- Variation --------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ---- Drivers and loads ------------------------------------------------------
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ---- Port budgets -----------------------------------------------------------
# The functional budgets stand in this mode too. Scan data has a fifth of
# the shift period at each end.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set raw_in  [get_ports {raw_data[*] raw_valid}]
set nbr_in  [get_ports {nbr_data[*] nbr_valid}]
set ctl_in  [get_ports {ctl_*}]
set rst_in  [get_ports rst_n]
set corr_out [get_ports {corr_data[*] corr_valid}]
set rsp_out  [get_ports {rsp_*}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core -max 488  $raw_in
set_input_delay  {*}$core -min 28  $raw_in
set_input_delay  {*}$core -max 438  $nbr_in
set_input_delay  {*}$core -min 29  $nbr_in
set_input_delay  {*}$core -max 438  $ctl_in
set_input_delay  {*}$core -min 42  $ctl_in
set_input_delay  {*}$core -max 438  $rst_in
set_input_delay  {*}$core -min 31  $rst_in
set_input_delay  {*}$core -max 2000 $scan_inputs
set_input_delay  {*}$core -min 0    $scan_inputs

set_output_delay {*}$core -max 488  $corr_out
set_output_delay {*}$core -min 0    $corr_out
set_output_delay {*}$core -max 438  $rsp_out
set_output_delay {*}$core -min 0    $rsp_out
set_output_delay {*}$core -max 2000 $scan_outputs
set_output_delay {*}$core -min 0    $scan_outputs
