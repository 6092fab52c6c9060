// ----------------------------------------------------------------------------
// tiac_lane_correct.sv: offset, gain and skew correction of one sample
// ----------------------------------------------------------------------------
module tiac_lane_correct #(
  parameter int TAP_PAIRS = 8
) (
  input  logic                      core_clk,
  input  logic [12*TAP_PAIRS-1:0]   later,
  input  logic [12*TAP_PAIRS-1:0]   earlier,
  input  logic signed [11:0]        sample,
  input  logic signed [11:0]        offset,
  input  logic        [15:0]        gain,
  input  logic signed [15:0]        skew,
  output logic [13:0]               result,
  output logic                      clamped
);

  // ---- Offset subtraction (stage 7) ----------------------------------------
  // The raw sample and the offset of its set reach this stage through the
  // shared registers of the datapath, which are narrower than the error.
  logic signed [12:0] error;

  always_ff @(posedge core_clk) begin
    error <= 13'(sample) - 13'(offset);
  end

  // ---- Pre-add and derivative (stages 5 to 7) ------------------------------
  logic signed [17:0] derivative;

  tiac_lane_derivative #(
    .TAP_PAIRS (TAP_PAIRS)
  ) u_derivative (
    .core_clk   (core_clk),
    .later      (later),
    .earlier    (earlier),
    .derivative (derivative)
  );

  // ---- Gain and skew products (stages 8 and 9) -----------------------------
  logic signed [28:0] gain_product;
  logic signed [33:0] skew_product;

  tiac_lane_product #(
    .A_WIDTH  (16),
    .A_SIGNED (1'b0),
    .B_WIDTH  (13),
    .SPLIT    (7)
  ) u_gain (
    .core_clk (core_clk),
    .a        (gain),
    .b        (error),
    .product  (gain_product)
  );

  tiac_lane_product #(
    .A_WIDTH  (16),
    .A_SIGNED (1'b1),
    .B_WIDTH  (18),
    .SPLIT    (9)
  ) u_skew (
    .core_clk (core_clk),
    .a        (skew),
    .b        (derivative),
    .product  (skew_product)
  );

  // ---- Sum, round and saturate (stage 9 logic) -----------------------------
  logic signed [35:0] rounded;
  logic signed [19:0] scaled;

  assign rounded = (36'(gain_product) <<< 2) + 36'(skew_product) + 36'sd32768;
  assign scaled  = 20'(rounded >>> 16);
  assign clamped = (scaled > 20'sd8191) || (scaled < -20'sd8191);
  assign result  = (scaled > 20'sd8191)  ? 14'h1fff :
                   (scaled < -20'sd8191) ? 14'h2001 :
                   scaled[13:0];

endmodule
