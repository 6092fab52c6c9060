// ----------------------------------------------------------------------------
// tiac_lane_taps_tb.sv: lane testbench at other TAP_PAIRS values
// ----------------------------------------------------------------------------
module tiac_lane_taps_tb #(
  parameter int TAPS = 4
);

  `include "tb/tiac_lane_tb_bench.svh"

  tiac_lane #(
    .TAP_PAIRS (TAPS)
  ) dut (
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
