# ----------------------------------------------------------------------------
# tiac_top_func.sdc: top constraints in functional mode
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the kit's Liberty.

# ---- Clocks -----------------------------------------------------------------
create_clock -name core_clk -period 888 [get_ports core_clk]
create_clock -name cfg_clk  -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk}]

# The S1 hold latches open on the falling edge, so S2's hold behind them
# rests on the high phase. The converter's clock is taken at 45% to 55%
# duty cycle, so the fall may come 50 ps early: hold from fall to rise
# keeps that on top of the 8 ps.
set_clock_uncertainty -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk] -hold 58

# ---- Mode -------------------------------------------------------------------
# Functional mode: scan shift off, so every flop takes D and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: resets come through their synchronizers and the SRAM
# enables follow the logic.
set_case_analysis 0 [get_ports test_mode]

# ---- Variation --------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---- Drivers and loads ------------------------------------------------------
# The hand-off views are written without a driving cell, which would be
# counted into every arc of the engine's timing model.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ---- core_clk ports ---------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]

set adc_in       [get_ports {adc_data[*] adc_valid}]
set ddc_out      [get_ports {ddc_data[*] ddc_valid}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

# The converter launches the samples on the core_clk edge that it drives
# into the pin, so their budget counts from the clock at the pin, not from
# the mean arrival at the registers. S1 is clocked from a short branch at
# the pin for it.
set_input_delay  -clock core_clk -max 650 $adc_in
set_input_delay  -clock core_clk -min 0   $adc_in
set_output_delay {*}$core -max 400 $ddc_out
set_output_delay {*}$core -min 0   $ddc_out
set_input_delay  {*}$core -max 200 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 200 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ---- cfg_clk ports ----------------------------------------------------------
set cfg_in   [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set cfg_out  [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]

set_input_delay  {*}$cfg -max 1800 $cfg_in
set_input_delay  {*}$cfg -min 0    $cfg_in
set_output_delay {*}$cfg -max 1800 $cfg_out
set_output_delay {*}$cfg -min 0    $cfg_out
set_input_delay  {*}$cfg -max 800  [get_ports {scan_in[9]}]
set_input_delay  {*}$cfg -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$cfg -max 800  [get_ports {scan_out[9]}]
set_output_delay {*}$cfg -min 0    [get_ports {scan_out[9]}]

# ---- Reset pins -------------------------------------------------------------
# The input delay only gives the pins an arrival; the bounds below replace
# the clock's own checks.
set_input_delay {*}$core 0 [get_ports {core_rst_n cfg_rst_n}]

# Asynchronous pins: each goes only to the first stage of a three-stage
# synchronizer in each domain, so a bound of one core cycle is kept and hold
# is not timed.
set_max_delay 888 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# Asynchronous pin, as above.
set_max_delay 888 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# ---- Command FIFO, cfg_clk to core_clk --------------------------------------
# Gray write pointer into its two-stage synchronizer: one bit changes at a
# time, so the bound only keeps the bits within a core cycle of each other.
set_max_delay 888 -ignore_clock_latency -from [get_cells {u_cmd_fifo.wr_gray*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_cmd_fifo.wr_gray*}] -to [get_clocks core_clk]
# FIFO words, read while the synchronized pointer shows them written: they
# have settled two core cycles before they are used.
set_max_delay 888 -ignore_clock_latency -from [get_cells {u_cmd_fifo.entry*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_cmd_fifo.entry*}] -to [get_clocks core_clk]
# Gray read pointer back into its cfg_clk synchronizer.
set_max_delay 888 -ignore_clock_latency -from [get_cells {u_cmd_fifo.rd_gray*}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells {u_cmd_fifo.rd_gray*}] -to [get_clocks cfg_clk]

# ---- Response FIFO, core_clk to cfg_clk -------------------------------------
# Gray write pointer into its cfg_clk synchronizer.
set_max_delay 888 -ignore_clock_latency -from [get_cells {u_resp_fifo.wr_gray*}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells {u_resp_fifo.wr_gray*}] -to [get_clocks cfg_clk]
# FIFO words, settled before the synchronized pointer shows them.
set_max_delay 888 -ignore_clock_latency -from [get_cells {u_resp_fifo.entry*}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells {u_resp_fifo.entry*}] -to [get_clocks cfg_clk]
# Gray read pointer back into its core_clk synchronizer.
set_max_delay 888 -ignore_clock_latency -from [get_cells {u_resp_fifo.rd_gray*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_resp_fifo.rd_gray*}] -to [get_clocks core_clk]
