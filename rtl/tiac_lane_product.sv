// ----------------------------------------------------------------------------
// tiac_lane_product.sv: product split into two registered parts
// ----------------------------------------------------------------------------
module tiac_lane_product #(
  parameter int A_WIDTH  = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter int B_WIDTH  = 18,
  parameter int SPLIT    = 9
) (
  input  logic                                core_clk,
  input  logic [A_WIDTH-1:0]                  a,
  input  logic signed [B_WIDTH-1:0]           b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product
);

  localparam int LOW_WIDTH  = A_WIDTH + SPLIT;
  localparam int HIGH_WIDTH = A_WIDTH + B_WIDTH - SPLIT;

  // ---- Operand sign --------------------------------------------------------
  logic signed [A_WIDTH:0] a_extended;

  if (A_SIGNED) begin : g_signed
    assign a_extended = {a[A_WIDTH-1], a};
  end else begin : g_unsigned
    assign a_extended = {1'b0, a};
  end

  // ---- Partial products (registered) ---------------------------------------
  // The low part is unsigned when a is, so it is kept as raw bits
  logic [LOW_WIDTH-1:0]         low_part;
  logic signed [HIGH_WIDTH-1:0] high_part;

  always_ff @(posedge core_clk) begin
    low_part  <= LOW_WIDTH'(a_extended * $signed({1'b0, b[SPLIT-1:0]}));
    high_part <= HIGH_WIDTH'(a_extended * $signed(b[B_WIDTH-1:SPLIT]));
  end

  // ---- Parts joined in the next stage --------------------------------------
  logic signed [A_WIDTH+B_WIDTH-1:0] low_extended;

  if (A_SIGNED) begin : g_signed_low
    assign low_extended = (A_WIDTH+B_WIDTH)'($signed(low_part));
  end else begin : g_unsigned_low
    assign low_extended = (A_WIDTH+B_WIDTH)'($signed({1'b0, low_part}));
  end

  assign product = ((A_WIDTH+B_WIDTH)'(high_part) <<< SPLIT) + low_extended;

endmodule
