// ----------------------------------------------------------------------------
// tiac_lane_datapath.sv: lane correction datapath, stages 3 to 10
// ----------------------------------------------------------------------------
module tiac_lane_datapath #(
  parameter int TAP_PAIRS = 8
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic [191:0]       raw_data,
  input  logic               raw_valid,
  input  logic signed [11:0] coef_offset,
  input  logic        [15:0] coef_gain,
  input  logic signed [15:0] coef_skew,
  output logic [27:0]        corr_data,
  output logic               corr_valid,
  output logic               corr_sat,
  output logic [23:0]        raw_pair
);

  // Lowest window position that a tap of position 7 reads
  localparam int WINDOW_LOW = (TAP_PAIRS >= 7) ? 0 : 7 - TAP_PAIRS;

  // ---- Input and look-ahead window (stages 3 and 4) ------------------------
  logic [191:0]            input_word;
  logic [191:12*WINDOW_LOW] window_word;

  always_ff @(posedge core_clk) begin
    input_word  <= raw_data;
    window_word <= input_word[191:12*WINDOW_LOW];
  end

  // ---- Raw pair delay (stages 5 to 10) -------------------------------------
  logic [23:0] raw_pipe [5];

  always_ff @(posedge core_clk) begin
    raw_pipe[0] <= {window_word[191:180], window_word[95:84]};
    for (int stage = 1; stage < 5; stage++) begin
      raw_pipe[stage] <= raw_pipe[stage-1];
    end
    raw_pair <= raw_pipe[4];
  end

  // ---- Tap selection -------------------------------------------------------
  logic [12*TAP_PAIRS-1:0] early_later;
  logic [12*TAP_PAIRS-1:0] early_earlier;
  logic [12*TAP_PAIRS-1:0] late_later;
  logic [12*TAP_PAIRS-1:0] late_earlier;

  for (genvar k = 1; k <= TAP_PAIRS; k++) begin : g_tap
    assign early_later[12*k-1 -: 12]  = window_word[12*(7+k)+11 -: 12];
    assign late_later[12*k-1 -: 12]   = input_word[12*(k-1)+11 -: 12];
    assign late_earlier[12*k-1 -: 12] = window_word[12*(15-k)+11 -: 12];

    if (k <= 7) begin : g_inside
      assign early_earlier[12*k-1 -: 12] = window_word[12*(7-k)+11 -: 12];
    end else begin : g_previous
      // Position 15 of the previous word, needed by tap 8 of position 7 only,
      // is the late sample of the raw pair register
      assign early_earlier[12*k-1 -: 12] = raw_pipe[0][23:12];
    end
  end

  // ---- Valid pipeline ------------------------------------------------------
  logic       input_valid;
  logic       window_valid;
  logic       previous_valid;
  logic [5:0] stage_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid    <= 1'b0;
      window_valid   <= 1'b0;
      previous_valid <= 1'b0;
      stage_valid    <= '0;
    end else begin
      input_valid    <= raw_valid;
      window_valid   <= input_valid;
      previous_valid <= window_valid;
      stage_valid    <= {stage_valid[4:0], input_valid & window_valid & previous_valid};
    end
  end

  assign corr_valid = stage_valid[5];

  // ---- Coefficient set, sampled once per word (stages 5 to 7) -------------
  // Each field travels with the word to the stage that uses it: the offset
  // to stage 7, the gain and skew to stage 8.
  logic signed [11:0] offset_pipe [2];
  logic        [15:0] gain_pipe   [3];
  logic signed [15:0] skew_pipe   [3];

  always_ff @(posedge core_clk) begin
    offset_pipe[0] <= coef_offset;
    gain_pipe[0]   <= coef_gain;
    skew_pipe[0]   <= coef_skew;
    offset_pipe[1] <= offset_pipe[0];
    gain_pipe[1]   <= gain_pipe[0];
    skew_pipe[1]   <= skew_pipe[0];
    gain_pipe[2]   <= gain_pipe[1];
    skew_pipe[2]   <= skew_pipe[1];
  end

  // ---- Correction of both samples ------------------------------------------
  logic [13:0] early_result;
  logic [13:0] late_result;
  logic        early_clamped;
  logic        late_clamped;

  tiac_lane_correct #(
    .TAP_PAIRS (TAP_PAIRS)
  ) u_early (
    .core_clk  (core_clk),
    .later     (early_later),
    .earlier   (early_earlier),
    .sample    (raw_pipe[1][11:0]),
    .offset    (offset_pipe[1]),
    .gain      (gain_pipe[2]),
    .skew      (skew_pipe[2]),
    .result    (early_result),
    .clamped   (early_clamped)
  );

  tiac_lane_correct #(
    .TAP_PAIRS (TAP_PAIRS)
  ) u_late (
    .core_clk  (core_clk),
    .later     (late_later),
    .earlier   (late_earlier),
    .sample    (raw_pipe[1][23:12]),
    .offset    (offset_pipe[1]),
    .gain      (gain_pipe[2]),
    .skew      (skew_pipe[2]),
    .result    (late_result),
    .clamped   (late_clamped)
  );

  // ---- Result and output registers (stages 9 and 10) ----------------------
  logic [27:0] result_pair;
  logic        result_sat;

  always_ff @(posedge core_clk) begin
    result_pair <= {late_result, early_result};
    result_sat  <= early_clamped | late_clamped;
    corr_data   <= result_pair;
    corr_sat    <= result_sat;
  end

endmodule
