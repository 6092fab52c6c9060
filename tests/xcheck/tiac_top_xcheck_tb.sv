// ----------------------------------------------------------------------------
// tiac_top_xcheck_tb.sv: four-state reset check of the top
// ----------------------------------------------------------------------------

module tiac_top_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---- Settings -------------------------------------------------------------
  localparam realtime RESET_NS    = 40.0;
  localparam int      IDLE_CYCLES = 300;
  localparam int      GAP_CYCLES  = 300;
  localparam int      DATA_CYCLES = 600;
  localparam int      GAP_RUN     = 16;
  localparam int      DATA_RUN    = 48;
  localparam int      LANES       = 8;
  localparam int      MAX_REPORTS = 10;

  localparam logic [3:0] OP_REG_READ = 4'h2;
  localparam logic [3:0] TARGET_TOP  = 4'hF;
  localparam logic [3:0] STATUS_OK   = 4'h0;

  // ---- Ports ----------------------------------------------------------------
  logic         core_clk = 1'b0;
  logic         cfg_clk  = 1'b0;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic [191:0] adc_data;
  logic         adc_valid;
  logic [223:0] ddc_data;
  logic         ddc_valid;
  logic [31:0]  cfg_in_data;
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_valid;
  logic [9:0]   scan_out;

  always #0.5 core_clk = ~core_clk;
  always #2.0 cfg_clk  = ~cfg_clk;

`ifdef XCHECK_DEEP
  tiac_deep_top dut (
`else
  tiac_top dut (
`endif
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .ddc_data      (ddc_data),
    .ddc_valid     (ddc_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // ---- Stimulus state -------------------------------------------------------
  string       bad;
  bit          checking  = 1'b0;
  bit          quiet     = 1'b1;
  bit          streaming = 1'b0;
  int unsigned cycle     = 0;
  int unsigned cfg_cycle = 0;
  int unsigned errors    = 0;
  int unsigned checked   = 0;
  int unsigned responses = 0;
  int unsigned seed      = 1;
  int unsigned faults[string];

  function automatic logic [31:0] next_random();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed;
  endfunction

  function automatic logic [191:0] random_word();
    logic [191:0] word;
    for (int part = 0; part < 6; part++) word[32*part +: 32] = next_random();
    return word;
  endfunction

  task automatic report(string signal, string what);
    errors++;
    if (faults.exists(signal)) faults[signal]++;
    else                       faults[signal] = 1;
    if (errors <= MAX_REPORTS) $display("XCHECK FAIL %0.1f ns: %s", $realtime, what);
  endtask

  // ---- ADC stream -----------------------------------------------------------
  // No traffic first with known data, then unknown data in every gap. Under
  // +bad=xdata the data cycles carry unknown data as valid.
  logic word_valid;

  assign word_valid = streaming && (cycle % (GAP_RUN + DATA_RUN)) >= GAP_RUN;

  always @(negedge core_clk) begin
    cycle++;
    adc_valid <= word_valid;
    if (word_valid && bad != "xdata") adc_data <= random_word();
    else if (quiet && checking)       adc_data <= '0;
    else                              adc_data <= 'x;
  end

  // ---- Core outputs ---------------------------------------------------------
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(ddc_valid)) report("ddc_valid", "ddc_valid unknown");
      if (ddc_valid === 1'b1 && $isunknown(ddc_data))
        report("ddc_data", "ddc_data unknown while valid");
    end
  end

  // ---- Host -----------------------------------------------------------------
  // One command beat offered at a time, taken at the next rising edge when
  // ready was high. Responses are taken every cycle.
  logic [31:0] command;
  bit          command_pending = 1'b0;
  bit          command_taken   = 1'b0;
  logic [31:0] beats[$];

  always @(negedge cfg_clk) begin
    cfg_cycle++;
    if (command_taken) begin
      command_pending = 1'b0;
      command_taken   = 1'b0;
    end
    cfg_in_valid <= command_pending;
    cfg_in_data  <= command_pending ? command : 32'd0;

    if (checking) begin
      if ($isunknown(cfg_in_ready))  report("cfg_in_ready", "cfg_in_ready unknown");
      if ($isunknown(cfg_out_valid)) report("cfg_out_valid", "cfg_out_valid unknown");
      if (cfg_out_valid === 1'b1) begin
        if ($isunknown(cfg_out_data))
          report("cfg_out_data", $sformatf("cfg_out_data %h unknown while valid", cfg_out_data));
        beats.push_back(cfg_out_data);
      end
    end

    #0.1;
    if (cfg_in_valid && cfg_in_ready === 1'b1) command_taken = 1'b1;
  end

  // ---- Commands -------------------------------------------------------------
  // A REG_READ response is a header of length 1, one data beat and an OK
  // status beat.
  task automatic read_register(logic [3:0] target, logic [3:0] register, string name);
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] status;
    int          waited;

    beats.delete();
    command         = {OP_REG_READ, target, 8'd0, 12'd0, register};
    command_pending = 1'b1;
    waited          = 0;
    while (beats.size() < 3 && waited < 100) begin
      @(negedge cfg_clk);
      waited++;
    end
    responses++;
    if (beats.size() < 3) begin
      report(name, $sformatf("read of %s: %0d beats after %0d cycles", name, beats.size(), waited));
      return;
    end
    header = beats[0];
    data   = beats[1];
    status = beats[2];
    if ($isunknown({header, data, status}) || header[31:28] != OP_REG_READ ||
        header[27:24] != target || header[7:0] != 8'd1 || status[31:28] != STATUS_OK)
      report(name, $sformatf("read of %s: header %h data %h status %h", name, header, data, status));
    else
      $display("NOTE %s 0x%08h after %0d cycles", name, data, waited);
  endtask

  task automatic read_sums(logic [3:0] lane);
    read_register(lane, 4'h4, $sformatf("lane %0d SUM_Y", lane));
    read_register(lane, 4'h5, $sformatf("lane %0d SUM_P", lane));
    read_register(lane, 4'h6, $sformatf("lane %0d SUM_C", lane));
  endtask

  // ---- Verdict --------------------------------------------------------------
  task automatic finish_run();
    $display("NOTE %0d core cycles checked, %0d responses read, %0d faults", checked, responses, errors);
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

    core_rst_n   = 1'b0;
    cfg_rst_n    = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data  = 32'd0;
    adc_valid    = 1'b0;
    adc_data     = 'x;

    if (bad == "noreset") begin
      core_rst_n = 1'b1;
      cfg_rst_n  = 1'b1;
    end
    #(RESET_NS);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    checking   = 1'b1;
    $display("NOTE both resets released at %0.1f ns", $realtime);

    repeat (IDLE_CYCLES) @(negedge core_clk);
    read_register(TARGET_TOP, 4'h0, "ID");
    read_register(TARGET_TOP, 4'h5, "STATUS");
    read_register(4'd0, 4'h8, "lane 0 STATUS");

    quiet = 1'b0;
    repeat (GAP_CYCLES) @(negedge core_clk);
    $display("NOTE sums after a window of gaps");
    read_sums(4'd0);

    streaming = 1'b1;
    repeat (DATA_CYCLES) @(negedge core_clk);
    $display("NOTE sums of windows with gaps and data");
    for (int lane = 0; lane < LANES; lane++) read_sums(4'(lane));
    read_register(4'd0, 4'h9, "lane 0 WINDOW_COUNT");

    streaming = 1'b0;
    repeat (GAP_CYCLES) @(negedge core_clk);
    $display("NOTE sums after gaps again");
    read_sums(4'd7);

    repeat (40) @(negedge core_clk);
    finish_run();
  end

  // ---- Watchdog -------------------------------------------------------------
  initial begin
    #40us;
    report("watchdog", "watchdog expired");
    finish_run();
  end

endmodule
