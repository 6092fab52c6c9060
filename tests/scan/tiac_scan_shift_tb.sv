// ----------------------------------------------------------------------------
// tiac_scan_shift_tb.sv: scan chain flush of a stitched netlist
// ----------------------------------------------------------------------------

module tiac_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---- Settings -------------------------------------------------------------
`ifdef SCAN_TOP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 8;
`endif
  localparam int      MAX_LENGTH   = 8192;
  localparam int      CHECK_CYCLES = 256;
  localparam realtime PERIOD_NS    = 10.0;

  // ---- Design ---------------------------------------------------------------
  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

`ifdef SCAN_TOP
  logic cfg_clk;

  assign cfg_clk = core_clk;

`ifdef SCAN_DEEP
  tiac_deep_top dut (
`else
  tiac_top dut (
`endif
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .adc_data      (192'd0),
    .adc_valid     (1'b0),
    .ddc_data      (),
    .ddc_valid     (),
    .cfg_in_data   (32'd0),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (),
    .cfg_out_data  (),
    .cfg_out_valid (),
    .cfg_out_ready (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
`ifdef SCAN_DEEP
  tiac_deep_lane dut (
`else
  tiac_lane dut (
`endif
    .core_clk   (core_clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .raw_data   (192'd0),
    .raw_valid  (1'b0),
    .corr_data  (),
    .corr_valid (),
    .nbr_data   (56'd0),
    .nbr_valid  (1'b0),
    .ctl_valid  (1'b0),
    .ctl_op     (4'd0),
    .ctl_src    (1'b0),
    .ctl_epoch  (1'b0),
    .ctl_addr   ('0),
    .ctl_wdata  (48'd0),
    .rsp_valid  (),
    .rsp_src    (),
    .rsp_epoch  (),
    .rsp_err    (),
    .rsp_data   (),
    .rsp_window ()
  );
`endif

  // ---- Chain description ----------------------------------------------------
  int unsigned length     [CHAINS];
  int unsigned invert     [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned compared   [CHAINS];
  int unsigned first_bad  [CHAINS];
  bit          stream     [CHAINS][MAX_LENGTH + CHECK_CYCLES];
  int unsigned longest    = 0;
  bit          described  = 1'b1;

  // ---- Pattern --------------------------------------------------------------
  // A linear congruential stream a chain, seeded by the chain number, with a
  // leading 0011 so that a start of all ones or all zeros cannot hide a shift
  // by one.
  task automatic make_streams();
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 * (chain + 1);
      for (int cycle = 0; cycle < MAX_LENGTH + CHECK_CYCLES; cycle++) begin
        state = state * 32'd1664525 + 32'd1013904223;
        stream[chain][cycle] = (cycle < 4) ? (cycle >= 2) : state[16];
      end
    end
  endtask

  // ---- Shift ----------------------------------------------------------------
  // scan_in is set on the falling edge and taken at the next rising edge, so
  // after n rising edges the last flop of a chain holds the bit driven at
  // falling edge n - LENGTH.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) ||
          length[chain] == 0 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d has no usable length and polarity", chain);
        described = 1'b0;
      end
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
      compared[chain]   = 0;
      first_bad[chain]  = 0;
    end
    if (!described) begin
      $display("BENCH FAIL");
      $error("chain description incomplete");
      $finish;
    end
    make_streams();

    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][0];
    for (int edge_count = 1; edge_count <= longest + CHECK_CYCLES; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain] && edge_count < length[chain] + CHECK_CYCLES) begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[chain][edge_count - length[chain]] ^ invert[chain])) begin
            if (mismatches[chain] == 0) first_bad[chain] = edge_count;
            mismatches[chain]++;
          end
        end
        if (edge_count < longest + CHECK_CYCLES) scan_in[chain] = stream[chain][edge_count];
      end
    end

    // ---- Verdict ------------------------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0)
        $display("SCAN PASS chain %0d length %0d invert %0d: %0d bits compared",
                 chain, length[chain], invert[chain], compared[chain]);
      else
        $display("SCAN FAIL chain %0d length %0d invert %0d: %0d of %0d bits wrong, first at edge %0d",
                 chain, length[chain], invert[chain], mismatches[chain], compared[chain], first_bad[chain]);
    end
    if (mismatches.sum() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("scan shift mismatches");
    end
    $finish;
  end

  // ---- Watchdog -------------------------------------------------------------
  initial begin
    #((MAX_LENGTH + CHECK_CYCLES + 16) * PERIOD_NS);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
