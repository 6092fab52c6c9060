// ----------------------------------------------------------------------------
// tiac_read_spacing.sv: no lane gets capture reads in consecutive cycles
// ----------------------------------------------------------------------------
module tiac_read_spacing (
  input logic         core_clk,
  input logic         core_rst_core_n,
  input logic         exec_reset_free_n,
  input logic         cfg_rst_core_n,
  input logic         scan_en,
  input logic         cmd_empty,
  input logic [69:0]  cmd_word,
  input logic         resp_full,
  input logic [7:0]   rsp_valid,
  input logic [7:0]   rsp_src,
  input logic [7:0]   rsp_epoch,
  input logic [7:0]   rsp_err,
  input logic [511:0] rsp_data,
  input logic [7:0]   rsp_window
);

  localparam logic [3:0] LANE_CAPTURE_READ = 4'h9;

  // ---- Request path of the derivative top -------------------------------------
  // The executor's reset is the top's AND of both resets; here it is free
  // beside the core reset, which allows more than the top does.
  logic         exec_rst_n;
  logic         exec_valid;
  logic [3:0]   exec_op;
  logic [7:0]   exec_lanes;
  logic [10:0]  exec_addr;
  logic [47:0]  exec_wdata;
  logic         epoch;
  logic [7:0]   exec_rsp_valid;
  logic [7:0]   exec_rsp_err;
  logic [511:0] exec_rsp_data;
  logic         cmd_pop;
  logic         resp_push;
  logic [83:0]  resp_word;
  logic         loop_enable;
  logic [20:0]  step_coarse;
  logic [20:0]  step_fine;
  logic [15:0]  coarse_passes;
  logic         loop_busy;
  logic         loop_sending;
  logic [31:0]  pass_count;
  logic         loop_abort;
  logic         loop_commit;

  assign exec_rst_n = exec_reset_free_n;

  tiac_executor #(.ADDR_WIDTH(11), .RECORD_WORDS(2048)) u_executor (
    .core_clk      (core_clk),
    .rst_n         (exec_rst_n),
    .core_rst_n    (core_rst_core_n),
    .cfg_rst_n     (cfg_rst_core_n),
    .scan_en       (scan_en),
    .cmd_empty     (cmd_empty),
    .cmd_word      (cmd_word),
    .cmd_pop       (cmd_pop),
    .resp_full     (resp_full),
    .resp_push     (resp_push),
    .resp_word     (resp_word),
    .req_valid     (exec_valid),
    .req_op        (exec_op),
    .req_lanes     (exec_lanes),
    .req_addr      (exec_addr),
    .req_wdata     (exec_wdata),
    .epoch         (epoch),
    .rsp_valid     (exec_rsp_valid),
    .rsp_err       (exec_rsp_err),
    .rsp_data      (exec_rsp_data),
    .loop_enable   (loop_enable),
    .step_coarse   (step_coarse),
    .step_fine     (step_fine),
    .coarse_passes (coarse_passes),
    .loop_busy     (loop_busy),
    .loop_sending  (loop_sending),
    .pass_count    (pass_count),
    .abort         (loop_abort),
    .commit        (loop_commit)
  );

  logic         loop_valid;
  logic [3:0]   loop_op;
  logic [7:0]   loop_lanes;
  logic [8:0]   loop_addr;
  logic [47:0]  loop_wdata;
  logic         loop_grant;
  logic [7:0]   loop_rsp_valid;
  logic [255:0] loop_rsp_data;
  logic [7:0]   lane_window;

  tiac_loop u_loop (
    .core_clk      (core_clk),
    .rst_n         (core_rst_core_n),
    .scan_en       (scan_en),
    .enable        (loop_enable),
    .step_coarse   (step_coarse),
    .step_fine     (step_fine),
    .coarse_passes (coarse_passes),
    .abort         (loop_abort),
    .commit        (loop_commit),
    .lane_window   (lane_window),
    .req_valid     (loop_valid),
    .req_op        (loop_op),
    .req_lanes     (loop_lanes),
    .req_addr      (loop_addr),
    .req_wdata     (loop_wdata),
    .req_grant     (loop_grant),
    .rsp_valid     (loop_rsp_valid),
    .rsp_data      (loop_rsp_data),
    .busy          (loop_busy),
    .sending       (loop_sending),
    .pass_count    (pass_count)
  );

  logic [7:0]   ctl_valid;
  logic [3:0]   ctl_op;
  logic         ctl_src;
  logic         ctl_epoch;
  logic [10:0]  ctl_addr;
  logic [47:0]  ctl_wdata;

  tiac_ctl_bus #(.ADDR_WIDTH(11)) u_ctl_bus (
    .core_clk       (core_clk),
    .rst_n          (core_rst_core_n),
    .exec_valid     (exec_valid),
    .exec_op        (exec_op),
    .exec_lanes     (exec_lanes),
    .exec_addr      (exec_addr),
    .exec_wdata     (exec_wdata),
    .exec_epoch     (epoch),
    .exec_rsp_valid (exec_rsp_valid),
    .exec_rsp_err   (exec_rsp_err),
    .exec_rsp_data  (exec_rsp_data),
    .loop_valid     (loop_valid),
    .loop_op        (loop_op),
    .loop_lanes     (loop_lanes),
    .loop_addr      (loop_addr),
    .loop_wdata     (loop_wdata),
    .loop_grant     (loop_grant),
    .loop_rsp_valid (loop_rsp_valid),
    .loop_rsp_data  (loop_rsp_data),
    .lane_window    (lane_window),
    .ctl_valid      (ctl_valid),
    .ctl_op         (ctl_op),
    .ctl_src        (ctl_src),
    .ctl_epoch      (ctl_epoch),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_src        (rsp_src),
    .rsp_epoch      (rsp_epoch),
    .rsp_err        (rsp_err),
    .rsp_data       (rsp_data),
    .rsp_window     (rsp_window)
  );

  // ---- Start from reset --------------------------------------------------------
  logic       started;
  logic [7:0] read_before;

  initial begin
    started     = 1'b0;
    read_before = 8'd0;
  end

  always @* begin
    if (!started) begin
      assume (!core_rst_core_n && !exec_reset_free_n);
    end
  end

  // ---- Property ------------------------------------------------------------------
  // A capture read on a lane's control port in one cycle is never followed by
  // another on the same lane in the next.
  logic [7:0] read_now;

  assign read_now = ctl_op == LANE_CAPTURE_READ ? ctl_valid : 8'd0;

  always @(posedge core_clk) begin
    started     <= 1'b1;
    read_before <= started ? read_now : 8'd0;
    assert ((read_before & read_now) == 8'd0);
  end

endmodule
