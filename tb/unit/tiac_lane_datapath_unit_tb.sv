// ----------------------------------------------------------------------------
// tiac_lane_datapath_unit_tb.sv: random bench of the lane datapath
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tiac_lane_datapath_unit_tb;

  parameter int TAP_PAIRS = 8;

  localparam int CYCLES  = 12000;
  localparam int LATENCY = 8;

  // ---- Clock and device ----------------------------------------------------
  logic               core_clk;
  logic               rst_n;
  logic [191:0]       raw_data;
  logic               raw_valid;
  logic signed [11:0] coef_offset;
  logic        [15:0] coef_gain;
  logic signed [15:0] coef_skew;
  logic [27:0]        corr_data;
  logic               corr_valid;
  logic               corr_sat;
  logic [23:0]        raw_pair;

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  tiac_lane_datapath #(
    .TAP_PAIRS (TAP_PAIRS)
  ) dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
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

  // ---- Stimulus history ----------------------------------------------------
  logic [191:0] word_history   [CYCLES];
  logic         valid_history  [CYCLES];
  logic         reset_history  [CYCLES];
  logic [43:0]  coef_history   [CYCLES];

  int taps [1:8];
  int tap_magnitude_sum;
  int derivative_peaks;
  bit missed_edge = 0;

  // ---- Reference model -----------------------------------------------------
  function automatic int spec_tap(int k);
    int table_row [8];
    case (TAP_PAIRS)
      4:       table_row = '{122, -52, 25, -10,   0,   0,  0,  0};
      5:       table_row = '{124, -55, 30, -16,   7,   0,  0,  0};
      6:       table_row = '{125, -58, 33, -20,  11,  -5,  0,  0};
      7:       table_row = '{126, -59, 35, -23,  14,  -8,  4,  0};
      default: table_row = '{126, -60, 37, -25,  16, -11,  6, -3};
    endcase
    return table_row[k-1];
  endfunction

  function automatic int formula_tap(int k);
    real value;
    value = 128.0 / k * $cos(3.14159265358979 * k / (2.0 * (TAP_PAIRS + 1)));
    if (k % 2 == 0) begin
      value = -value;
    end
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  function automatic longint sample_at(int index);
    logic [191:0] word;
    word = word_history[index / 16];
    return longint'($signed(word[12*(index % 16) +: 12]));
  endfunction

  // Unclamped output of one sample, before sat14
  function automatic longint unclamped(int index, logic [43:0] coefficients);
    longint offset;
    longint gain;
    longint skew;
    longint error;
    longint derivative;
    longint scaled;
    offset     = longint'($signed(coefficients[11:0]));
    gain       = longint'(coefficients[27:12]);
    skew       = longint'($signed(coefficients[43:28]));
    error      = sample_at(index) - offset;
    derivative = 0;
    for (int k = 1; k <= TAP_PAIRS; k++) begin
      derivative += taps[k] * (sample_at(index + k) - sample_at(index - k));
    end
    if (derivative == 4095 * tap_magnitude_sum || derivative == -4095 * tap_magnitude_sum) begin
      derivative_peaks++;
    end
    scaled = 4 * gain * error + skew * (derivative >>> 5);
    return (scaled + 32768) >>> 16;
  endfunction

  function automatic logic [13:0] saturate(longint value);
    if (value > 8191) begin
      return 14'h1fff;
    end
    if (value < -8191) begin
      return 14'h2001;
    end
    return value[13:0];
  endfunction

  // ---- Stimulus ------------------------------------------------------------
  int data_mode;
  int coef_mode;
  int gap_percent;
  real sine_amplitude;
  real sine_step;

  function automatic logic [11:0] draw_sample(int cycle, int position);
    real phase;
    int  sign;
    case (data_mode)
      0: return 12'($urandom);
      1: begin
        phase = sine_step * (16.0 * cycle + position);
        return 12'($rtoi(sine_amplitude * $sin(phase)));
      end
      2: return 12'($signed($urandom_range(32, 0)) - 16);
      3: return ($urandom_range(1, 0) == 1) ? 12'h7ff : 12'h800;
      4: begin
        if (cycle % 2 == 0) begin
          return 12'(2040 + $urandom_range(7, 0));
        end
        return 12'(-2048 + $urandom_range(8, 0));
      end
      default: begin
        // Largest derivative of position 7, of alternating sign so that tap 8 also peaks
        sign = (cycle % 2 == 0) ? 1 : -1;
        if (position > 7 && position - 7 <= TAP_PAIRS) begin
          return (sign * taps[position-7] > 0) ? 12'h7ff : 12'h800;
        end
        if (position < 7 && 7 - position <= TAP_PAIRS) begin
          return (sign * taps[7-position] > 0) ? 12'h800 : 12'h7ff;
        end
        return 12'($urandom);
      end
    endcase
  endfunction

  function automatic logic [43:0] draw_coefficients(int cycle);
    logic [11:0] offset;
    logic [15:0] gain;
    logic [15:0] skew;
    case (coef_mode)
      0: begin
        offset = 12'h000;
        gain   = 16'h8000;
        skew   = 16'h0000;
      end
      1: begin
        offset = 12'($signed($urandom_range(127, 0)) - 64);
        gain   = 16'(32768 + $urandom_range(8191, 0) - 4096);
        skew   = 16'($signed($urandom_range(8191, 0)) - 4096);
      end
      2: begin
        offset = 12'($urandom);
        gain   = 16'($urandom);
        skew   = 16'($urandom);
      end
      3: begin
        offset = ($urandom_range(1, 0) == 1) ? 12'h7ff : 12'h800;
        gain   = ($urandom_range(1, 0) == 1) ? 16'hffff : 16'($urandom_range(3, 0));
        skew   = ($urandom_range(1, 0) == 1) ? 16'h7fff : 16'h8000;
      end
      default: begin
        // The set drawn in cycle c is used by the word of cycle c - 2, of the same parity
        offset = (cycle % 2 == 0) ? 12'(-$signed($urandom_range(8, 0))) : 12'($urandom_range(8, 0));
        gain   = 16'(65300 + $urandom_range(235, 0));
        skew   = 16'($signed($urandom_range(64, 0)) - 32);
      end
    endcase
    return {skew, gain, offset};
  endfunction

  // ---- Checking ------------------------------------------------------------
  int errors        = 0;
  int checked       = 0;
  int checked_valid = 0;

  // rounded values at the clamp edges, counted for each sample
  localparam int EDGES [5] = '{8191, 8192, -8191, -8192, -8193};

  int edge_hits [2][5];

  task automatic check_outputs(int cycle);
    int          word;
    logic        expect_valid;
    longint      early_value;
    longint      late_value;
    logic [27:0] expect_data;
    logic        expect_sat;
    logic [23:0] expect_pair;

    word = cycle - LATENCY;

    expect_valid = valid_history[word-1] & valid_history[word] & valid_history[word+1];
    for (int back = cycle - 9; back < cycle; back++) begin
      expect_valid &= reset_history[back];
    end

    early_value = unclamped(16 * word + 7, coef_history[word+2]);
    late_value  = unclamped(16 * word + 15, coef_history[word+2]);
    expect_data = {saturate(late_value), saturate(early_value)};
    expect_sat  = (early_value > 8191) || (early_value < -8191) ||
                  (late_value > 8191)  || (late_value < -8191);
    expect_pair = {12'(sample_at(16 * word + 15)), 12'(sample_at(16 * word + 7))};

    if (corr_valid !== expect_valid || corr_data !== expect_data ||
        corr_sat !== expect_sat || raw_pair !== expect_pair) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH cycle %0d word %0d: valid %b/%b data %h/%h sat %b/%b pair %h/%h",
                 cycle, word, corr_valid, expect_valid, corr_data, expect_data,
                 corr_sat, expect_sat, raw_pair, expect_pair);
      end
    end

    checked++;
    if (expect_valid) begin
      checked_valid++;
    end
    for (int side = 0; side < 2; side++) begin
      longint value;
      value = (side == 0) ? early_value : late_value;
      for (int n = 0; n < 5; n++) begin
        if (value == EDGES[n]) edge_hits[side][n]++;
      end
    end
  endtask

  // ---- Run -----------------------------------------------------------------
  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    tap_magnitude_sum = 0;
    derivative_peaks  = 0;
    for (int k = 1; k <= TAP_PAIRS; k++) begin
      taps[k] = formula_tap(k);
      tap_magnitude_sum += (taps[k] < 0) ? -taps[k] : taps[k];
      if (taps[k] != spec_tap(k)) begin
        $display("tap %0d: formula %0d, table %0d", k, taps[k], spec_tap(k));
        errors++;
      end
    end

    rst_n          = 1'b0;
    raw_valid      = 1'b0;
    raw_data       = '0;
    coef_offset    = '0;
    coef_gain      = 16'h8000;
    coef_skew      = '0;
    data_mode      = 0;
    coef_mode      = 0;
    gap_percent    = 0;
    sine_amplitude = 1000.0;
    sine_step      = 0.1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);

      if (cycle >= LATENCY + 2) begin
        check_outputs(cycle);
      end

      // Phase of stimulus every 400 cycles
      if (cycle % 400 == 0) begin
        data_mode      = (cycle / 400) % 6;
        coef_mode      = (data_mode == 4) ? 4 : $urandom_range(3, 0);
        gap_percent    = (cycle < 4000) ? 0 : $urandom_range(2, 0) * 15;
        sine_amplitude = 2047.0 * $urandom_range(100, 1) / 100.0;
        sine_step      = 3.14159265358979 * $urandom_range(100, 1) / 200.0;
      end

      rst_n = !(cycle < 5 || (cycle >= CYCLES / 2 && cycle < CYCLES / 2 + 3));

      raw_valid = ($urandom_range(99, 0) >= gap_percent) && !(cycle % 997 == 3);
      for (int position = 0; position < 16; position++) begin
        raw_data[12*position +: 12] = draw_sample(cycle, position);
      end
      if (cycle == 0 || $urandom_range(7, 0) == 0 || coef_mode == 4) begin
        {coef_skew, coef_gain, coef_offset} = draw_coefficients(cycle);
      end

      word_history[cycle]  = raw_data;
      valid_history[cycle] = raw_valid;
      reset_history[cycle] = rst_n;
      coef_history[cycle]  = {coef_skew, coef_gain, coef_offset};
    end

    $display("checked %0d pairs, %0d valid, latency %0d cycles, TAP_PAIRS %0d",
             checked, checked_valid, LATENCY, TAP_PAIRS);
    for (int side = 0; side < 2; side++) begin
      $display("limit hits, %s sample: 8191 %0d, 8192 %0d, -8191 %0d, -8192 %0d, -8193 %0d",
               (side == 0) ? "early" : "late", edge_hits[side][0], edge_hits[side][1], edge_hits[side][2],
               edge_hits[side][3], edge_hits[side][4]);
      for (int n = 0; n < 5; n++) begin
        if (edge_hits[side][n] == 0) begin
          missed_edge = 1;
        end
      end
    end
    $display("derivative at +-4095 x %0d: %0d", tap_magnitude_sum, derivative_peaks);
    if (missed_edge || derivative_peaks == 0 || checked_valid < 1000) begin
      $display("stimulus missed a limit or gave too few valid pairs");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("datapath mismatch");
    end
    $finish;
  end

  // ---- Watchdog ------------------------------------------------------------
  initial begin
    #(100us);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
