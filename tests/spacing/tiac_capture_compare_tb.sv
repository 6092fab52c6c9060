// ----------------------------------------------------------------------------
// tiac_capture_compare_tb.sv: capture unit against its bank A inverted copy
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module tiac_capture_compare_tb;

  localparam real PERIOD_NS = 0.888;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        capture_start;
  logic        capture_read;
  logic [10:0] read_addr;
  logic [27:0] corr_data;
  logic        corr_valid;
  logic        corr_sat;
  logic [23:0] raw_pair;
  logic [4:0]  active_profile;
  logic [4:0]  update_count;

  logic        running_clean;
  logic        running_inverted;
  logic        complete_clean;
  logic        complete_inverted;
  logic [63:0] data_clean;
  logic [63:0] data_inverted;

  // ---- Units ---------------------------------------------------------------------
  tiac_deep_lane_capture u_clean (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .capture_start   (capture_start),
    .capture_read    (capture_read),
    .read_addr       (read_addr),
    .corr_data       (corr_data),
    .corr_valid      (corr_valid),
    .corr_sat        (corr_sat),
    .raw_pair        (raw_pair),
    .active_profile  (active_profile),
    .update_count    (update_count),
    .capture_running (running_clean),
    .record_complete (complete_clean),
    .read_data       (data_clean)
  );

  tiac_deep_lane_capture #(
    .BANK_A_CLOCK_INVERTED (1'b1)
  ) u_inverted (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .capture_start   (capture_start),
    .capture_read    (capture_read),
    .read_addr       (read_addr),
    .corr_data       (corr_data),
    .corr_valid      (corr_valid),
    .corr_sat        (corr_sat),
    .raw_pair        (raw_pair),
    .active_profile  (active_profile),
    .update_count    (update_count),
    .capture_running (running_inverted),
    .record_complete (complete_inverted),
    .read_data       (data_inverted)
  );

  // ---- Read-data register of the lane ----------------------------------------------
  logic        read_access;
  logic [63:0] taken_clean;
  logic [63:0] taken_inverted;
  logic        taken;

  always_ff @(posedge clk) begin
    read_access <= capture_read;
    taken       <= read_access;
    if (read_access) begin
      taken_clean    <= data_clean;
      taken_inverted <= data_inverted;
    end
  end

  // ---- Random source -----------------------------------------------------------------
  logic [63:0] prng;

  function automatic int unsigned rnd();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[31:0];
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // ---- Stimulus ------------------------------------------------------------------------
  // Capture reads follow the lane's control port: never while a record runs,
  // and at least min_gap cycles apart.
  longint cycle;
  longint cycles;
  int     min_gap;
  int     gap_left;
  int     reset_left;
  longint reads;
  longint reads_at_gap;
  longint starts;
  longint resets;
  longint compared;
  longint unknown;
  longint differences;
  longint first_difference;

  task automatic drive();
    corr_data      = 28'(rnd());
    corr_valid     = rnd() % 8 != 0;
    corr_sat       = rnd() % 16 == 0;
    raw_pair       = 24'(rnd());
    active_profile = 5'(rnd());
    update_count   = 5'(rnd());
    test_mode      = rnd() % 4096 == 0;

    if (reset_left > 0) begin
      reset_left--;
    end else if (rnd() % 20000 == 0) begin
      reset_left = rnd_range(1, 4);
      resets++;
    end
    rst_n = reset_left == 0;

    capture_start = rst_n && rnd() % 3000 == 0;
    starts += capture_start;

    capture_read = 1'b0;
    if (gap_left > 0) begin
      gap_left--;
    end else if (rst_n && !capture_start && !running_clean && rnd() % 3 != 0) begin
      capture_read = 1'b1;
      read_addr    = 11'(rnd());
      gap_left     = min_gap - 1 + (rnd() % 4 == 0 ? rnd_range(0, 6) : 0);
      reads++;
      reads_at_gap += gap_left == min_gap - 1;
    end
  endtask

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0 * 1ns);
      clk = !clk;
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000000;
    end
    if (!$value$plusargs("min_gap=%d", min_gap)) begin
      min_gap = 2;
    end
    prng             = 64'h2545_F491_4F6C_DD1D ^ 64'(seed);
    cycle            = 0;
    gap_left         = 0;
    reset_left       = 8;
    reads            = 0;
    reads_at_gap     = 0;
    starts           = 0;
    resets           = 0;
    compared         = 0;
    unknown          = 0;
    differences      = 0;
    first_difference = -1;
    rst_n            = 1'b0;
    capture_start    = 1'b0;
    capture_read     = 1'b0;
    read_addr        = '0;
    drive();

    while (cycle < cycles) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0 * 1ns);
      cycle++;

      // ---- Comparison ----------------------------------------------------------------
      if (running_clean !== running_inverted || complete_clean !== complete_inverted) begin
        differences++;
        if (first_difference < 0) begin
          first_difference = cycle;
          $display("COMPARE DIFFERENCE cycle %0d: status %b%b against %b%b", cycle,
                   complete_clean, running_clean, complete_inverted, running_inverted);
        end
      end
      if (taken) begin
        compared++;
        unknown += $isunknown(taken_clean);
        if (taken_clean !== taken_inverted) begin
          differences++;
          if (first_difference < 0) begin
            first_difference = cycle;
            $display("COMPARE DIFFERENCE cycle %0d: read data %h against %h", cycle,
                     taken_clean, taken_inverted);
          end
        end
      end

      drive();
    end

    $display("COMPARE %0d cycles, min gap %0d: %0d reads (%0d at the min gap), %0d starts, %0d resets, %0d words compared (%0d with unknown bits), %0d differences",
             cycles, min_gap, reads, reads_at_gap, starts, resets, compared, unknown, differences);
    if (compared == 0 || reads_at_gap == 0) begin
      $error("COMPARE FAIL: no read was compared at the minimum gap");
    end
    $finish;
  end

endmodule
