// ----------------------------------------------------------------------------
// tiac_deep_top.sv: top level of the deep-capture derivative
// ----------------------------------------------------------------------------
module tiac_deep_top (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [191:0] adc_data,
  input  logic         adc_valid,
  output logic [223:0] ddc_data,
  output logic         ddc_valid,

  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 8 and 9 hold the top's own flops and are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  // ---- Resets -----------------------------------------------------------------
  // Each pin has a synchronizer in each domain. The executor and the FIFO
  // sides follow either reset, and the FIFO pointers go to zero only while
  // both are asserted.
  logic core_rst_core_n;
  logic cfg_rst_core_n;
  logic cfg_rst_cfg_n;
  logic core_rst_cfg_n;
  logic exec_rst_n;
  logic core_init_n;
  logic cfg_side_rst_n;
  logic cfg_init_n;

  tiac_reset_sync u_core_rst_core (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_rst_core_n)
  );

  tiac_reset_sync u_cfg_rst_core (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_pin_n (cfg_rst_n),
    .rst_n     (cfg_rst_core_n)
  );

  tiac_reset_sync u_cfg_rst_cfg (
    .clk       (cfg_clk),
    .test_mode (test_mode),
    .rst_pin_n (cfg_rst_n),
    .rst_n     (cfg_rst_cfg_n)
  );

  tiac_reset_sync u_core_rst_cfg (
    .clk       (cfg_clk),
    .test_mode (test_mode),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_rst_cfg_n)
  );

  assign exec_rst_n     = core_rst_core_n && cfg_rst_core_n;
  assign core_init_n    = core_rst_core_n || cfg_rst_core_n;
  assign cfg_side_rst_n = cfg_rst_cfg_n && core_rst_cfg_n;
  assign cfg_init_n     = cfg_rst_cfg_n || core_rst_cfg_n;

  logic [7:0] lane_rst_n;

  always_ff @(posedge core_clk) begin
    lane_rst_n <= {8{core_rst_core_n}};
  end

  // ---- Stream -----------------------------------------------------------------
  logic [1535:0] raw_data;
  logic [7:0]    raw_valid;
  logic [223:0]  corr_data;
  logic [7:0]    corr_valid;
  logic [447:0]  nbr_data;
  logic [7:0]    nbr_valid;

  tiac_top_stream u_stream (
    .core_clk   (core_clk),
    .rst_n      (core_rst_core_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .raw_data   (raw_data),
    .raw_valid  (raw_valid),
    .corr_data  (corr_data),
    .corr_valid (corr_valid),
    .ddc_data   (ddc_data),
    .ddc_valid  (ddc_valid),
    .nbr_data   (nbr_data),
    .nbr_valid  (nbr_valid)
  );

  // ---- Configuration side -----------------------------------------------------
  logic        cmd_push;
  logic [69:0] cmd_push_word;
  logic        cmd_full;
  logic        cmd_pop;
  logic [69:0] cmd_word;
  logic        cmd_empty;
  logic        resp_push;
  logic [83:0] resp_push_word;
  logic        resp_full;
  logic        resp_pop;
  logic [83:0] resp_word;
  logic        resp_empty;
  logic        answer_start;
  logic        answer_reset;
  logic        answer_owed;
  logic [7:0]  answer_seq;

  tiac_cfg_decoder u_decoder (
    .cfg_clk      (cfg_clk),
    .rst_n        (cfg_rst_cfg_n),
    .core_rst_n   (core_rst_cfg_n),
    .in_data      (cfg_in_data),
    .in_valid     (cfg_in_valid),
    .in_ready     (cfg_in_ready),
    .cmd_push     (cmd_push),
    .cmd_word     (cmd_push_word),
    .cmd_full     (cmd_full),
    .answer_start (answer_start),
    .answer_reset (answer_reset),
    .answer_owed  (answer_owed),
    .answer_seq   (answer_seq)
  );

  tiac_async_fifo #(
    .WIDTH (70)
  ) u_cmd_fifo (
    .wr_clk    (cfg_clk),
    .wr_rst_n  (cfg_side_rst_n),
    .wr_init_n (cfg_init_n),
    .wr_push   (cmd_push),
    .wr_data   (cmd_push_word),
    .wr_full   (cmd_full),
    .rd_clk    (core_clk),
    .rd_rst_n  (exec_rst_n),
    .rd_init_n (core_init_n),
    .rd_pop    (cmd_pop),
    .rd_data   (cmd_word),
    .rd_empty  (cmd_empty)
  );

  tiac_async_fifo #(
    .WIDTH (84)
  ) u_resp_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (exec_rst_n),
    .wr_init_n (core_init_n),
    .wr_push   (resp_push),
    .wr_data   (resp_push_word),
    .wr_full   (resp_full),
    .rd_clk    (cfg_clk),
    .rd_rst_n  (cfg_side_rst_n),
    .rd_init_n (cfg_init_n),
    .rd_pop    (resp_pop),
    .rd_data   (resp_word),
    .rd_empty  (resp_empty)
  );

  tiac_cfg_emitter u_emitter (
    .cfg_clk      (cfg_clk),
    .rst_n        (cfg_rst_cfg_n),
    .fifo_empty   (resp_empty),
    .fifo_word    (resp_word),
    .fifo_pop     (resp_pop),
    .answer_owed  (answer_owed),
    .answer_seq   (answer_seq),
    .answer_start (answer_start),
    .answer_reset (answer_reset),
    .out_data     (cfg_out_data),
    .out_valid    (cfg_out_valid),
    .out_ready    (cfg_out_ready)
  );

  // ---- Executor ---------------------------------------------------------------
  logic         exec_valid;
  logic [3:0]   exec_op;
  logic [7:0]   exec_lanes;
  logic [10:0]  exec_addr;
  logic [47:0]  exec_wdata;
  logic         epoch;
  logic [7:0]   exec_rsp_valid;
  logic [7:0]   exec_rsp_err;
  logic [511:0] exec_rsp_data;
  logic         loop_enable;
  logic [20:0]  step_coarse;
  logic [20:0]  step_fine;
  logic [15:0]  coarse_passes;
  logic         loop_busy;
  logic         loop_sending;
  logic [31:0]  pass_count;
  logic         loop_abort;
  logic         loop_commit;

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
    .resp_word     (resp_push_word),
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

  // ---- Update loop ------------------------------------------------------------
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

  // ---- Control bus ------------------------------------------------------------
  logic [7:0]   ctl_valid;
  logic [3:0]   ctl_op;
  logic         ctl_src;
  logic         ctl_epoch;
  logic [10:0]  ctl_addr;
  logic [47:0]  ctl_wdata;
  logic [7:0]   rsp_valid;
  logic [7:0]   rsp_src;
  logic [7:0]   rsp_epoch;
  logic [7:0]   rsp_err;
  logic [511:0] rsp_data;
  logic [7:0]   rsp_window;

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

  // ---- Lanes ------------------------------------------------------------------
  // Chain k runs from scan_in[k] through the eight lanes in order to
  // scan_out[k].
  logic [7:0] lane_scan [9];

  assign lane_scan[0]   = scan_in[7:0];
  assign scan_out[7:0]  = lane_scan[8];
  assign scan_out[9:8]  = 2'b00;

  tiac_deep_lane u_lane0 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (lane_scan[0]),
    .scan_out   (lane_scan[1]),
    .raw_data   (raw_data[191:0]),
    .raw_valid  (raw_valid[0]),
    .corr_data  (corr_data[27:0]),
    .corr_valid (corr_valid[0]),
    .nbr_data   (nbr_data[55:0]),
    .nbr_valid  (nbr_valid[0]),
    .ctl_valid  (ctl_valid[0]),
    .ctl_op     (ctl_op),
    .ctl_src    (ctl_src),
    .ctl_epoch  (ctl_epoch),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (rsp_valid[0]),
    .rsp_src    (rsp_src[0]),
    .rsp_epoch  (rsp_epoch[0]),
    .rsp_err    (rsp_err[0]),
    .rsp_data   (rsp_data[63:0]),
    .rsp_window (rsp_window[0])
  );

  tiac_deep_lane u_lane1 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (lane_scan[1]),
    .scan_out   (lane_scan[2]),
    .raw_data   (raw_data[383:192]),
    .raw_valid  (raw_valid[1]),
    .corr_data  (corr_data[55:28]),
    .corr_valid (corr_valid[1]),
    .nbr_data   (nbr_data[111:56]),
    .nbr_valid  (nbr_valid[1]),
    .ctl_valid  (ctl_valid[1]),
    .ctl_op     (ctl_op),
    .ctl_src    (ctl_src),
    .ctl_epoch  (ctl_epoch),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (rsp_valid[1]),
    .rsp_src    (rsp_src[1]),
    .rsp_epoch  (rsp_epoch[1]),
    .rsp_err    (rsp_err[1]),
    .rsp_data   (rsp_data[127:64]),
    .rsp_window (rsp_window[1])
  );

  tiac_deep_lane u_lane2 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (lane_scan[2]),
    .scan_out   (lane_scan[3]),
    .raw_data   (raw_data[575:384]),
    .raw_valid  (raw_valid[2]),
    .corr_data  (corr_data[83:56]),
    .corr_valid (corr_valid[2]),
    .nbr_data   (nbr_data[167:112]),
    .nbr_valid  (nbr_valid[2]),
    .ctl_valid  (ctl_valid[2]),
    .ctl_op     (ctl_op),
    .ctl_src    (ctl_src),
    .ctl_epoch  (ctl_epoch),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (rsp_valid[2]),
    .rsp_src    (rsp_src[2]),
    .rsp_epoch  (rsp_epoch[2]),
    .rsp_err    (rsp_err[2]),
    .rsp_data   (rsp_data[191:128]),
    .rsp_window (rsp_window[2])
  );

  tiac_deep_lane u_lane3 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (lane_scan[3]),
    .scan_out   (lane_scan[4]),
    .raw_data   (raw_data[767:576]),
    .raw_valid  (raw_valid[3]),
    .corr_data  (corr_data[111:84]),
    .corr_valid (corr_valid[3]),
    .nbr_data   (nbr_data[223:168]),
    .nbr_valid  (nbr_valid[3]),
    .ctl_valid  (ctl_valid[3]),
    .ctl_op     (ctl_op),
    .ctl_src    (ctl_src),
    .ctl_epoch  (ctl_epoch),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (rsp_valid[3]),
    .rsp_src    (rsp_src[3]),
    .rsp_epoch  (rsp_epoch[3]),
    .rsp_err    (rsp_err[3]),
    .rsp_data   (rsp_data[255:192]),
    .rsp_window (rsp_window[3])
  );

  tiac_deep_lane u_lane4 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (lane_scan[4]),
    .scan_out   (lane_scan[5]),
    .raw_data   (raw_data[959:768]),
    .raw_valid  (raw_valid[4]),
    .corr_data  (corr_data[139:112]),
    .corr_valid (corr_valid[4]),
    .nbr_data   (nbr_data[279:224]),
    .nbr_valid  (nbr_valid[4]),
    .ctl_valid  (ctl_valid[4]),
    .ctl_op     (ctl_op),
    .ctl_src    (ctl_src),
    .ctl_epoch  (ctl_epoch),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (rsp_valid[4]),
    .rsp_src    (rsp_src[4]),
    .rsp_epoch  (rsp_epoch[4]),
    .rsp_err    (rsp_err[4]),
    .rsp_data   (rsp_data[319:256]),
    .rsp_window (rsp_window[4])
  );

  tiac_deep_lane u_lane5 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (lane_scan[5]),
    .scan_out   (lane_scan[6]),
    .raw_data   (raw_data[1151:960]),
    .raw_valid  (raw_valid[5]),
    .corr_data  (corr_data[167:140]),
    .corr_valid (corr_valid[5]),
    .nbr_data   (nbr_data[335:280]),
    .nbr_valid  (nbr_valid[5]),
    .ctl_valid  (ctl_valid[5]),
    .ctl_op     (ctl_op),
    .ctl_src    (ctl_src),
    .ctl_epoch  (ctl_epoch),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (rsp_valid[5]),
    .rsp_src    (rsp_src[5]),
    .rsp_epoch  (rsp_epoch[5]),
    .rsp_err    (rsp_err[5]),
    .rsp_data   (rsp_data[383:320]),
    .rsp_window (rsp_window[5])
  );

  tiac_deep_lane u_lane6 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (lane_scan[6]),
    .scan_out   (lane_scan[7]),
    .raw_data   (raw_data[1343:1152]),
    .raw_valid  (raw_valid[6]),
    .corr_data  (corr_data[195:168]),
    .corr_valid (corr_valid[6]),
    .nbr_data   (nbr_data[391:336]),
    .nbr_valid  (nbr_valid[6]),
    .ctl_valid  (ctl_valid[6]),
    .ctl_op     (ctl_op),
    .ctl_src    (ctl_src),
    .ctl_epoch  (ctl_epoch),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (rsp_valid[6]),
    .rsp_src    (rsp_src[6]),
    .rsp_epoch  (rsp_epoch[6]),
    .rsp_err    (rsp_err[6]),
    .rsp_data   (rsp_data[447:384]),
    .rsp_window (rsp_window[6])
  );

  tiac_deep_lane u_lane7 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (lane_scan[7]),
    .scan_out   (lane_scan[8]),
    .raw_data   (raw_data[1535:1344]),
    .raw_valid  (raw_valid[7]),
    .corr_data  (corr_data[223:196]),
    .corr_valid (corr_valid[7]),
    .nbr_data   (nbr_data[447:392]),
    .nbr_valid  (nbr_valid[7]),
    .ctl_valid  (ctl_valid[7]),
    .ctl_op     (ctl_op),
    .ctl_src    (ctl_src),
    .ctl_epoch  (ctl_epoch),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (rsp_valid[7]),
    .rsp_src    (rsp_src[7]),
    .rsp_epoch  (rsp_epoch[7]),
    .rsp_err    (rsp_err[7]),
    .rsp_data   (rsp_data[511:448]),
    .rsp_window (rsp_window[7])
  );

endmodule
