// ----------------------------------------------------------------------------
// tiac_deep_lane.sv: lane partition of the deep-capture derivative
// ----------------------------------------------------------------------------
module tiac_deep_lane #(
  parameter int TAP_PAIRS = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic [191:0] raw_data,
  input  logic         raw_valid,
  output logic [27:0]  corr_data,
  output logic         corr_valid,

  input  logic [55:0]  nbr_data,
  input  logic         nbr_valid,

  input  logic         ctl_valid,
  input  logic [3:0]   ctl_op,
  input  logic         ctl_src,
  input  logic         ctl_epoch,
  input  logic [10:0]  ctl_addr,
  input  logic [47:0]  ctl_wdata,

  output logic         rsp_valid,
  output logic         rsp_src,
  output logic         rsp_epoch,
  output logic         rsp_err,
  output logic [63:0]  rsp_data,
  output logic         rsp_window
);

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // ---- Reset register -------------------------------------------------------
  logic lane_rst_n;

  always_ff @(posedge core_clk) begin
    lane_rst_n <= rst_n;
  end

  // ---- Control port ---------------------------------------------------------
  logic        write_offset;
  logic        write_gain;
  logic        write_skew;
  logic        write_window_log2;
  logic        increment;
  logic        commit;
  logic        window_restart;
  logic        bank_write;
  logic        bank_read;
  logic        profile_stage;
  logic        profile_save;
  logic        capture_start;
  logic        capture_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] request_addr;
  logic [47:0] request_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [11:0] coef_offset;
  logic [15:0] coef_gain;
  logic [15:0] coef_skew;
  logic [4:0]  active_profile;
  logic [4:0]  update_count;
  logic [45:0] bank_rdata;
  logic        bank_parity_ok;
  logic        commit_taken;

  logic        capture_running;
  logic        record_complete;
  logic [63:0] capture_rdata;

  logic [4:0]  window_log2;
  logic [31:0] sum_y;
  logic [31:0] sum_p;
  logic [31:0] sum_c;
  logic [15:0] window_count;

  tiac_lane_ctrl #(.ADDR_WIDTH(11)) u_ctrl (
    .clk               (core_clk),
    .rst_n             (lane_rst_n),
    .ctl_valid         (ctl_valid),
    .ctl_op            (ctl_op),
    .ctl_src           (ctl_src),
    .ctl_epoch         (ctl_epoch),
    .ctl_addr          (ctl_addr),
    .ctl_wdata         (ctl_wdata),
    .rsp_valid         (rsp_valid),
    .rsp_src           (rsp_src),
    .rsp_epoch         (rsp_epoch),
    .rsp_err           (rsp_err),
    .rsp_data          (rsp_data),
    .write_offset      (write_offset),
    .write_gain        (write_gain),
    .write_skew        (write_skew),
    .write_window_log2 (write_window_log2),
    .increment         (increment),
    .commit            (commit),
    .window_restart    (window_restart),
    .bank_write        (bank_write),
    .bank_read         (bank_read),
    .profile_stage     (profile_stage),
    .profile_save      (profile_save),
    .capture_start     (capture_start),
    .capture_read      (capture_read),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .coef_offset       (coef_offset),
    .coef_gain         (coef_gain),
    .coef_skew         (coef_skew),
    .active_profile    (active_profile),
    .update_count      (update_count),
    .bank_rdata        (bank_rdata),
    .bank_parity_ok    (bank_parity_ok),
    .capture_running   (capture_running),
    .record_complete   (record_complete),
    .capture_rdata     (capture_rdata),
    .window_log2       (window_log2),
    .sum_y             (sum_y),
    .sum_p             (sum_p),
    .sum_c             (sum_c),
    .window_count      (window_count),
    .window_toggle     (rsp_window)
  );

  // ---- Coefficients and profile bank ----------------------------------------
  tiac_lane_coef u_coef (
    .clk            (core_clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .write_offset   (write_offset),
    .write_gain     (write_gain),
    .write_skew     (write_skew),
    .increment      (increment),
    .commit         (commit),
    .bank_write     (bank_write),
    .bank_read      (bank_read),
    .profile_stage  (profile_stage),
    .profile_save   (profile_save),
    .profile_addr   (request_addr[4:0]),
    .request_wdata  (request_wdata[45:0]),
    .coef_offset    (coef_offset),
    .coef_gain      (coef_gain),
    .coef_skew      (coef_skew),
    .active_profile (active_profile),
    .update_count   (update_count),
    .bank_rdata     (bank_rdata),
    .bank_parity_ok (bank_parity_ok),
    .commit_taken   (commit_taken)
  );

  // ---- Correction datapath --------------------------------------------------
  logic        corr_sat;
  logic [23:0] raw_pair;

  tiac_lane_datapath #(.TAP_PAIRS(TAP_PAIRS)) u_datapath (
    .core_clk    (core_clk),
    .rst_n       (lane_rst_n),
    .raw_data    (raw_data),
    .raw_valid   (raw_valid),
    .coef_offset (coef_offset),
    .coef_gain   (coef_gain),
    .coef_skew   (coef_skew),
    .corr_data   (corr_data),
    .corr_valid  (corr_valid),
    .corr_sat    (corr_sat),
    .raw_pair    (raw_pair)
  );

  // ---- Capture buffer -------------------------------------------------------
  tiac_deep_lane_capture u_capture (
    .clk             (core_clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .capture_start   (capture_start),
    .capture_read    (capture_read),
    .read_addr       (request_addr),
    .corr_data       (corr_data),
    .corr_valid      (corr_valid),
    .corr_sat        (corr_sat),
    .raw_pair        (raw_pair),
    .active_profile  (active_profile),
    .update_count    (update_count),
    .capture_running (capture_running),
    .record_complete (record_complete),
    .read_data       (capture_rdata)
  );

  // ---- Estimator ------------------------------------------------------------
  tiac_lane_estimator u_estimator (
    .clk               (core_clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .restart           (window_restart || commit_taken || write_offset || write_gain || write_skew),
    .write_window_log2 (write_window_log2),
    .window_log2_wdata (request_wdata[4:0]),
    .corr_data         (corr_data),
    .corr_valid        (corr_valid),
    .nbr_data          (nbr_data),
    .nbr_valid         (nbr_valid),
    .window_log2       (window_log2),
    .sum_y             (sum_y),
    .sum_p             (sum_p),
    .sum_c             (sum_c),
    .window_count      (window_count),
    .rsp_window        (rsp_window)
  );

endmodule
