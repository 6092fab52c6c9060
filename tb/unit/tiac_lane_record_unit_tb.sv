// ----------------------------------------------------------------------------
// tiac_lane_record_unit_tb.sv: lane record complete flag unit bench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tiac_lane_record_unit_tb #(
  parameter int RECORD_WORDS = 512
);

  localparam int ADDR_WIDTH = $clog2(RECORD_WORDS);

  // ---- Request codes --------------------------------------------------------
  localparam logic [3:0] REG_WRITE     = 4'h1;
  localparam logic [3:0] REG_READ      = 4'h2;
  localparam logic [3:0] CAPTURE_START = 4'h8;

  localparam logic [3:0] WINDOW_LOG2 = 4'h3;
  localparam logic [3:0] STATUS      = 4'h8;

  // ---- Clock and watchdog ---------------------------------------------------
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int cycle = 0;
  int errors = 0;

  initial begin
    #(period_ns * (20.0 * RECORD_WORDS + 5000.0));
    $error("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // ---- Design under test ----------------------------------------------------
  logic                  rst_n = 1'b0;
  logic [7:0]            scan_out;
  logic [27:0]           corr_data;
  logic                  corr_valid;
  logic                  ctl_valid = 1'b0;
  logic [3:0]            ctl_op = 4'd0;
  logic                  ctl_src = 1'b0;
  logic                  ctl_epoch = 1'b0;
  logic [ADDR_WIDTH-1:0] ctl_addr = '0;
  logic [47:0]           ctl_wdata = '0;
  logic                  rsp_valid;
  logic                  rsp_src;
  logic                  rsp_epoch;
  logic                  rsp_err;
  logic [63:0]           rsp_data;
  logic                  rsp_window;

  if (RECORD_WORDS == 2048) begin : deep
    tiac_deep_lane dut (
      .core_clk   (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    (8'd0),
      .scan_out   (scan_out),
      .raw_data   (192'd0),
      .raw_valid  (1'b0),
      .corr_data  (corr_data),
      .corr_valid (corr_valid),
      .nbr_data   (56'd0),
      .nbr_valid  (1'b0),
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
  end else begin : engine
    tiac_lane dut (
      .core_clk   (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    (8'd0),
      .scan_out   (scan_out),
      .raw_data   (192'd0),
      .raw_valid  (1'b0),
      .corr_data  (corr_data),
      .corr_valid (corr_valid),
      .nbr_data   (56'd0),
      .nbr_valid  (1'b0),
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
  end

  initial begin
    if (RECORD_WORDS != 512 && RECORD_WORDS != 2048) begin
      $fatal(1, "RECORD_WORDS %0d is neither the engine's 512 nor the derivative's 2,048", RECORD_WORDS);
    end
  end

  // ---- Expected STATUS ------------------------------------------------------
  // No commit, increment or coefficient write is sent, so the active profile
  // and the update count keep their reset value.
  localparam logic [4:0] PROFILE = 5'd0;
  localparam logic [4:0] UPDATES = 5'd0;

  int   last_start = -1;
  logic window_level = 1'b0;
  logic window_held = 1'b0;

  // A capture runs from the cycle after its start is decoded to its last
  // write, RECORD_WORDS + 1 cycles, and that write sets record complete. A
  // request on the port in cycle t is decoded in t + 1, so a STATUS read in
  // cycle t shows running up to last_start + RECORD_WORDS + 1, the last cycle
  // in which a capture read would be refused, and complete from the next.
  function automatic logic [31:0] status_at(int at);
    logic running;
    logic complete;
    running  = last_start >= 0 && at <= last_start + RECORD_WORDS + 1;
    complete = last_start >= 0 && at >= last_start + RECORD_WORDS + 2;
    return {19'd0, window_level, UPDATES, PROFILE, complete, running};
  endfunction

  task automatic fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  // ---- Case record ----------------------------------------------------------
  int          case_first = -1;
  int          case_gap = 0;
  int          case_reads = 0;
  int          case_wrong = 0;
  int          case_first_wrong = -1;
  logic [31:0] probe_read;
  logic [31:0] probe_expected;

  task automatic open_case(int first, int gap);
    case_first       = first;
    case_gap         = gap;
    case_reads       = 0;
    case_wrong       = 0;
    case_first_wrong = -1;
    probe_read     = 'x;
    probe_expected = 'x;
  endtask

  // ---- Monitor --------------------------------------------------------------
  int          due [$];
  int          asked [$];
  logic        asked_status [$];
  logic [66:0] expected [$];
  int          responses_checked = 0;
  int          status_checked = 0;
  logic        reset_done = 1'b0;

  always @(posedge clk) begin
    logic [66:0] want;
    int          at;
    logic        status;
    int          offset;

    if (window_held && rsp_window !== window_level) begin
      fail($sformatf("rsp_window %b, held at %b by the window length", rsp_window, window_level));
      window_level = rsp_window;
    end

    // response due in this cycle
    if (due.size() > 0 && due[0] == cycle) begin
      void'(due.pop_front());
      want   = expected.pop_front();
      at     = asked.pop_front();
      status = asked_status.pop_front();
      offset = at - case_first;
      if (rsp_valid !== 1'b1) begin
        fail($sformatf("no response to the request of cycle %0d", at));
      end else if ({rsp_src, rsp_epoch, rsp_err} !== want[66:64]) begin
        fail($sformatf("response flags %b, expected %b, request of cycle %0d",
                       {rsp_src, rsp_epoch, rsp_err}, want[66:64], at));
      end else if (status) begin
        if (case_first >= 0) begin
          case_reads++;
          if (offset == case_gap + 100) begin
            probe_read     = rsp_data[31:0];
            probe_expected = want[31:0];
          end
        end
        if (rsp_data !== want[63:0]) begin
          if (case_first >= 0) begin
            case_wrong++;
            if (case_first_wrong < 0) begin
              case_first_wrong = offset;
            end
          end
          if (case_wrong <= 4) begin
            fail($sformatf("STATUS %h, expected %h, read at s + %0d, second start at s + %0d",
                           rsp_data, want[63:0], offset, case_gap));
          end else begin
            errors++;
          end
        end else begin
          status_checked++;
          responses_checked++;
        end
      end else if (rsp_data !== want[63:0]) begin
        fail($sformatf("response data %h, expected %h, request of cycle %0d", rsp_data, want[63:0], at));
      end else begin
        responses_checked++;
      end
    end else if (reset_done && rsp_valid !== 1'b0) begin
      fail("response without a request");
    end

    // request on the port in this cycle
    if (rst_n && ctl_valid) begin
      want   = {ctl_src, ctl_epoch, 1'b0, 64'd0};
      status = 1'b0;
      case (ctl_op)
        CAPTURE_START: last_start = cycle;
        REG_WRITE: ;
        REG_READ: begin
          if (ctl_addr[3:0] != STATUS) begin
            fail($sformatf("bench reads register %0d", ctl_addr[3:0]));
          end
          want[31:0] = status_at(cycle);
          status     = 1'b1;
        end
        default: fail($sformatf("bench sends request code %h", ctl_op));
      endcase
      due.push_back(cycle + 3);
      asked.push_back(cycle);
      asked_status.push_back(status);
      expected.push_back(want);
    end

    cycle++;
  end

  // ---- Stimulus -------------------------------------------------------------
  // send returns the port cycle of its request.
  task automatic send(logic [3:0] op, logic [3:0] register, logic [47:0] wdata, output int at);
    @(negedge clk);
    ctl_valid <= 1'b1;
    ctl_op    <= op;
    ctl_addr  <= ADDR_WIDTH'(register);
    ctl_wdata <= wdata;
    ctl_src   <= 1'($urandom);
    ctl_epoch <= 1'($urandom);
    at = cycle;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      ctl_valid <= 1'b0;
      ctl_op    <= 4'($urandom);
      ctl_addr  <= ADDR_WIDTH'($urandom);
      ctl_wdata <= {$urandom, $urandom};
    end
  endtask

  task automatic read_status(int count);
    int at;
    repeat (count) begin
      send(REG_READ, STATUS, '0, at);
    end
  endtask

  // A start in s, STATUS read in every other cycle, a second start in s + gap
  // and reads up to 20 cycles past the new record's end. A gap of 0 sends the
  // first start alone.
  task automatic run_case(int gap);
    int first;
    int second;

    send(CAPTURE_START, 4'd0, '0, first);
    open_case(first, gap);
    if (gap > 0) begin
      read_status(gap - 1);
      send(CAPTURE_START, 4'd0, '0, second);
      if (second != first + gap) begin
        fail($sformatf("second start at s + %0d, meant for s + %0d", second - first, gap));
      end
    end
    read_status(RECORD_WORDS + 21);
    idle(8);

    if (gap == 0) begin
      $display("record after reset: %0d of %0d STATUS reads wrong", case_wrong, case_reads);
    end else begin
      $display("second start at s + %0d: STATUS at s + %0d reads %h, expected %h; %0d of %0d reads wrong",
               gap, gap + 100, probe_read, probe_expected, case_wrong, case_reads);
      if (probe_read === 'x) begin
        fail($sformatf("no STATUS read at s + %0d", gap + 100));
      end
    end
    if (case_wrong > 0) begin
      $display("  first wrong read at s + %0d", case_first_wrong);
    end
    if (case_reads != (gap > 0 ? gap - 1 : 0) + RECORD_WORDS + 21) begin
      fail($sformatf("%0d STATUS reads answered in the case of s + %0d", case_reads, gap));
    end
    case_first = -1;
  endtask

  // ---- Test sequence --------------------------------------------------------
  initial begin
    int at;
    int waited;

    $display("lane with a record of %0d words", RECORD_WORDS);
    repeat (6) @(negedge clk);
    rst_n <= 1'b1;
    idle(4);
    reset_done = 1'b1;

    // Windows of 65,536 cycles hold rsp_window, and STATUS bit 12 with it,
    // over every case. The first window end is awaited so that the bit is 1.
    waited = 0;
    while (rsp_window !== 1'b1 && waited < 1000) begin
      idle(1);
      waited++;
    end
    if (rsp_window !== 1'b1) begin
      fail("rsp_window still low 1,000 cycles after reset");
    end
    send(REG_WRITE, WINDOW_LOG2, 48'd16, at);
    idle(64);
    window_level = rsp_window;
    window_held  = 1'b1;

    run_case(0);
    run_case(RECORD_WORDS - 1);
    run_case(RECORD_WORDS);
    run_case(RECORD_WORDS + 1);

    if (due.size() != 0) begin
      fail("responses outstanding");
    end
    $display("%0d responses checked, %0d of them STATUS", responses_checked, status_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

module tiac_deep_lane_record_unit_tb;

  tiac_lane_record_unit_tb #(
    .RECORD_WORDS (2048)
  ) bench ();

endmodule
