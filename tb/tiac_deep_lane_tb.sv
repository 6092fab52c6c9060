// ----------------------------------------------------------------------------
// tiac_deep_lane_tb.sv: self-checking testbench of the deep lane
// ----------------------------------------------------------------------------
module tiac_deep_lane_tb;

  localparam int TAPS      = 8;
  localparam int CAP_WORDS = 2048;
  localparam int ADDR_BITS = 11;

  `define TIAC_LANE_TB_RECORD
  `include "tb/tiac_lane_tb_bench.svh"

  tiac_deep_lane dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .raw_data   (raw_data),
    .raw_valid  (raw_valid),
    .corr_data  (corr_data),
    .corr_valid (corr_valid),
    .nbr_data   (nbr_data),
    .nbr_valid  (nbr_valid),
    .ctl_valid  (ctl_valid),
    .ctl_op     (ctl_op),
    .ctl_src    (ctl_src),
    .ctl_epoch  (ctl_epoch),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_src    (rsp_src),
    .rsp_epoch  (rsp_epoch),
    .rsp_err    (rsp_err),
    .rsp_data   (rsp_data),
    .rsp_window (rsp_window)
  );

endmodule
