// ----------------------------------------------------------------------------
// tiac_lane_xcheck_tb.sv: four-state reset check of the lane
// ----------------------------------------------------------------------------

module tiac_lane_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---- Settings -------------------------------------------------------------
  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES  = 300;
  localparam int GAP_CYCLES   = 300;
  localparam int DATA_CYCLES  = 600;
  localparam int GAP_RUN      = 16;
  localparam int DATA_RUN     = 48;
  localparam int NBR_DELAY    = 3;
  localparam int MAX_REPORTS  = 10;
`ifdef XCHECK_DEEP
  localparam int ADDR_BITS    = 11;
`else
  localparam int ADDR_BITS    = 9;
`endif

  localparam logic [3:0] OP_REG_READ = 4'h2;
  localparam logic [3:0] REG_SUM_Y   = 4'h4;
  localparam logic [3:0] REG_SUM_P   = 4'h5;
  localparam logic [3:0] REG_SUM_C   = 4'h6;
  localparam logic [3:0] REG_STATUS  = 4'h8;
  localparam logic [3:0] REG_WINDOWS = 4'h9;

  // ---- Ports ----------------------------------------------------------------
  logic         core_clk = 1'b0;
  logic         rst_n;
  logic [7:0]   scan_out;
  logic [191:0] raw_data;
  logic         raw_valid;
  logic [27:0]  corr_data;
  logic         corr_valid;
  logic [55:0]  nbr_data;
  logic         nbr_valid;
  logic         ctl_valid;
  logic [3:0]   ctl_op;
  logic         ctl_src;
  logic         ctl_epoch;
  logic [ADDR_BITS-1:0] ctl_addr;
  logic [47:0]  ctl_wdata;
  logic         rsp_valid;
  logic         rsp_src;
  logic         rsp_epoch;
  logic         rsp_err;
  logic [63:0]  rsp_data;
  logic         rsp_window;

  always #0.5 core_clk = ~core_clk;

`ifdef XCHECK_DEEP
  tiac_deep_lane dut (
`else
  tiac_lane dut (
`endif
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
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

  // ---- Stimulus state -------------------------------------------------------
  string       bad;
  bit          checking  = 1'b0;
  bit          streaming = 1'b0;
  int unsigned cycle     = 0;
  int unsigned errors    = 0;
  int unsigned checked   = 0;
  int unsigned sum_reads = 0;
  int unsigned seed      = 1;
  int unsigned faults[string];
  logic [NBR_DELAY-1:0] corr_history = '0;

  function automatic logic [31:0] next_random();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed;
  endfunction

  function automatic logic [191:0] random_word();
    logic [191:0] word;
    for (int part = 0; part < 6; part++) word[32*part +: 32] = next_random();
    return word;
  endfunction

  function automatic logic [55:0] random_neighbours();
    logic [63:0] word;
    word = {next_random(), next_random()};
    return word[55:0];
  endfunction

  task automatic report(string signal, string what);
    errors++;
    if (faults.exists(signal)) faults[signal]++;
    else                       faults[signal] = 1;
    if (errors <= MAX_REPORTS) $display("XCHECK FAIL cycle %0d: %s", cycle, what);
  endtask

  // ---- Inputs ---------------------------------------------------------------
  // Driven on the falling edge. Data is unknown wherever its valid is low,
  // except under +bad=xdata, where the stream carries unknown data as valid.
  logic word_valid;

  assign word_valid = streaming && (cycle % (GAP_RUN + DATA_RUN)) >= GAP_RUN;

  always @(negedge core_clk) begin
    cycle++;
    corr_history <= {corr_history[NBR_DELAY-2:0], corr_valid === 1'b1};

    raw_valid <= word_valid;
    if (word_valid && bad != "xdata") raw_data <= random_word();
    else                              raw_data <= 'x;

    nbr_valid <= corr_history[NBR_DELAY-1];
    if (corr_history[NBR_DELAY-1] && bad != "xdata") nbr_data <= random_neighbours();
    else                                              nbr_data <= 'x;
  end

  // ---- Output checks --------------------------------------------------------
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(corr_valid)) report("corr_valid", "corr_valid unknown");
      if ($isunknown(rsp_valid))  report("rsp_valid", "rsp_valid unknown");
      if ($isunknown(rsp_window)) report("rsp_window", "rsp_window unknown");
      if ($isunknown(rsp_err))    report("rsp_err", "rsp_err unknown");
      if ($isunknown(rsp_src))    report("rsp_src", "rsp_src unknown");
      if ($isunknown(rsp_epoch))  report("rsp_epoch", "rsp_epoch unknown");
      if (corr_valid === 1'b1 && $isunknown(corr_data))
        report("corr_data", $sformatf("corr_data %h unknown while valid", corr_data));
      if (rsp_valid === 1'b1 && $isunknown(rsp_data))
        report("rsp_data", $sformatf("rsp_data %h unknown in a response", rsp_data));
    end
  end

  // ---- Control port ---------------------------------------------------------
  // One request, then three cycles to its response.
  task automatic read_register(logic [3:0] register, string name);
    @(negedge core_clk);
    ctl_valid <= 1'b1;
    ctl_op    <= OP_REG_READ;
    ctl_addr  <= ADDR_BITS'(register);
    @(negedge core_clk);
    ctl_valid <= 1'b0;
    ctl_op    <= 4'd0;
    ctl_addr  <= '0;
    repeat (2) @(negedge core_clk);
    #0.1;
    if (rsp_valid !== 1'b1) report(name, $sformatf("no response to the read of %s", name));
    else if (rsp_err !== 1'b0 || $isunknown(rsp_data))
      report(name, $sformatf("read of %s: err %b data %h", name, rsp_err, rsp_data));
    else $display("NOTE %s 0x%08h", name, rsp_data[31:0]);
  endtask

  task automatic read_sums(string when);
    $display("NOTE sums %s", when);
    read_register(REG_SUM_Y, "SUM_Y");
    read_register(REG_SUM_P, "SUM_P");
    read_register(REG_SUM_C, "SUM_C");
    read_register(REG_WINDOWS, "WINDOW_COUNT");
    sum_reads++;
  endtask

  // ---- Verdict --------------------------------------------------------------
  task automatic finish_run();
    $display("NOTE %0d cycles checked, %0d sum reads, %0d faults", checked, sum_reads, errors);
    foreach (faults[signal]) $display("FAULTS %s %0d", signal, faults[signal]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d unknown values after reset", errors);
    end
    $finish;
  endtask

  // ---- Sequence -------------------------------------------------------------
  initial begin
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    void'($value$plusargs("seed=%d", seed));

    rst_n     = 1'b0;
    ctl_valid = 1'b0;
    ctl_op    = 4'd0;
    ctl_src   = 1'b0;
    ctl_epoch = 1'b0;
    ctl_addr  = '0;
    ctl_wdata = 48'd0;

    if (bad == "noreset") rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n    <= 1'b1;
    checking <= 1'b1;
    $display("NOTE reset released at cycle %0d", cycle);

    repeat (IDLE_CYCLES) @(negedge core_clk);
    read_register(REG_STATUS, "STATUS");

    repeat (GAP_CYCLES) @(negedge core_clk);
    read_sums("after a window of gaps");

    streaming <= 1'b1;
    repeat (DATA_CYCLES) @(negedge core_clk);
    read_sums("after windows of gaps and data");

    streaming <= 1'b0;
    repeat (GAP_CYCLES) @(negedge core_clk);
    read_sums("after a window of gaps again");

    repeat (20) @(negedge core_clk);
    finish_run();
  end

  // ---- Watchdog -------------------------------------------------------------
  initial begin
    #20us;
    report("watchdog", "watchdog expired");
    finish_run();
  end

endmodule
