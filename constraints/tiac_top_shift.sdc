# ----------------------------------------------------------------------------
# tiac_top_shift.sdc: top constraints in scan shift mode
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the kit's Liberty.

# ---- Clocks -----------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk}]

# ---- Mode -------------------------------------------------------------------
# Shift mode: every flop takes its scan input and the clock gates are held
# open by their test enable.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset pins drive the synchronized resets directly and the
# SRAM enables are held off.
set_case_analysis 1 [get_ports test_mode]

# ---- Variation --------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---- Drivers and loads ------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---- core_clk ports ---------------------------------------------------------
# The functional budgets stand in this mode too. Scan data has a fifth of the
# shift period at each end.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]

set adc_in       [get_ports {adc_data[*] adc_valid}]
set ddc_out      [get_ports {ddc_data[*] ddc_valid}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay  {*}$core -max 650 $adc_in
set_input_delay  {*}$core -min 0   $adc_in
set_output_delay {*}$core -max 400 $ddc_out
set_output_delay {*}$core -min 0   $ddc_out
set_input_delay  {*}$core -max 2000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# ---- cfg_clk ports ----------------------------------------------------------
set cfg_in   [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set cfg_out  [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]

set_input_delay  {*}$cfg -max 1800 $cfg_in
set_input_delay  {*}$cfg -min 0    $cfg_in
set_output_delay {*}$cfg -max 1800 $cfg_out
set_output_delay {*}$cfg -min 0    $cfg_out
set_input_delay  {*}$cfg -max 2000 [get_ports {scan_in[9]}]
set_input_delay  {*}$cfg -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$cfg -max 2000 [get_ports {scan_out[9]}]
set_output_delay {*}$cfg -min 0    [get_ports {scan_out[9]}]

# ---- Reset pins -------------------------------------------------------------
# In test mode the pins drive the synchronized resets directly, so the tester
# times them like scan data.
set_input_delay {*}$core -max 2000 [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$core -min 0    [get_ports {core_rst_n cfg_rst_n}]

# ---- Command FIFO, cfg_clk to core_clk --------------------------------------
# Gray write pointer into its two-stage synchronizer: one bit changes at a
# time, so the bound only keeps the bits within a core cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_cmd_fifo.wr_gray*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_cmd_fifo.wr_gray*}] -to [get_clocks core_clk]
# FIFO words, read while the synchronized pointer shows them written: they
# have settled two core cycles before they are used.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_cmd_fifo.entry*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_cmd_fifo.entry*}] -to [get_clocks core_clk]
# Gray read pointer back into its cfg_clk synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_cmd_fifo.rd_gray*}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells {u_cmd_fifo.rd_gray*}] -to [get_clocks cfg_clk]

# ---- Response FIFO, core_clk to cfg_clk -------------------------------------
# Gray write pointer into its cfg_clk synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_resp_fifo.wr_gray*}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells {u_resp_fifo.wr_gray*}] -to [get_clocks cfg_clk]
# FIFO words, settled before the synchronized pointer shows them.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_resp_fifo.entry*}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells {u_resp_fifo.entry*}] -to [get_clocks cfg_clk]
# Gray read pointer back into its core_clk synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_resp_fifo.rd_gray*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_resp_fifo.rd_gray*}] -to [get_clocks core_clk]
