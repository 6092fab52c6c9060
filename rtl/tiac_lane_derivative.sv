// ----------------------------------------------------------------------------
// tiac_lane_derivative.sv: pre-add and derivative FIR of one sample
// ----------------------------------------------------------------------------
module tiac_lane_derivative #(
  parameter int TAP_PAIRS = 8
) (
  input  logic                      core_clk,
  input  logic [12*TAP_PAIRS-1:0]   later,
  input  logic [12*TAP_PAIRS-1:0]   earlier,
  output logic signed [17:0]        derivative
);

  // Bits of d below the scaling shift, which reach dt only as a carry
  localparam int SHIFT = 5;

  // ---- Tap table -----------------------------------------------------------
  function automatic int tap_value(int k);
    int taps [8];
    case (TAP_PAIRS)
      4:       taps = '{122, -52, 25, -10,   0,   0,  0,  0};
      5:       taps = '{124, -55, 30, -16,   7,   0,  0,  0};
      6:       taps = '{125, -58, 33, -20,  11,  -5,  0,  0};
      7:       taps = '{126, -59, 35, -23,  14,  -8,  4,  0};
      8:       taps = '{126, -60, 37, -25,  16, -11,  6, -3};
      default: taps = '{  0,   0,  0,   0,   0,   0,  0,  0};
    endcase
    return taps[k-1];
  endfunction

  // Canonical signed digit of one weight
  function automatic int signed_digit(int value, int position);
    int magnitude;
    int digit;
    magnitude = (value < 0) ? -value : value;
    digit     = 0;
    for (int bit_index = 0; bit_index <= position; bit_index++) begin
      digit = 0;
      if (magnitude % 4 == 1) begin
        digit = 1;
      end else if (magnitude % 4 == 3) begin
        digit = -1;
      end
      magnitude = (magnitude - digit) / 2;
    end
    return (value < 0) ? -digit : digit;
  endfunction

  // Signed width that holds taps first_tap to last_tap times the largest
  // pre-add (4095), shifted right by shift
  function automatic int sum_width(int first_tap, int last_tap, int shift);
    int magnitude;
    magnitude = 0;
    for (int k = first_tap; k <= last_tap; k++) begin
      magnitude += ((tap_value(k) < 0) ? -tap_value(k) : tap_value(k)) * 4095;
    end
    magnitude = (magnitude + (1 << shift) - 1) >> shift;
    return $clog2(magnitude + 1) + 1;
  endfunction

  // ---- Pre-add and constant products as shifted terms ----------------------
  logic signed [12:0] difference [TAP_PAIRS];
  logic signed [22:0] plus_term  [TAP_PAIRS][8];
  logic signed [22:0] minus_term [TAP_PAIRS][8];

  for (genvar k = 1; k <= TAP_PAIRS; k++) begin : g_tap
    assign difference[k-1] = 13'($signed(later[12*k-1 -: 12])) - 13'($signed(earlier[12*k-1 -: 12]));

    for (genvar position = 0; position < 8; position++) begin : g_digit
      localparam int DIGIT = signed_digit(tap_value(k), position);

      if (DIGIT > 0) begin : g_plus
        assign plus_term[k-1][position]  = 23'(difference[k-1]) <<< position;
        assign minus_term[k-1][position] = '0;
      end else if (DIGIT < 0) begin : g_minus
        assign plus_term[k-1][position]  = '0;
        assign minus_term[k-1][position] = 23'(difference[k-1]) <<< position;
      end else begin : g_zero
        assign plus_term[k-1][position]  = '0;
        assign minus_term[k-1][position] = '0;
      end
    end
  end

  // ---- Tap products (stage 5) ----------------------------------------------
  // Each product keeps its bits from SHIFT upward. The bits below are added
  // across the taps here, and only their carry is kept.
  localparam int CARRY_WIDTH = $clog2(TAP_PAIRS);

  logic [SHIFT-1:0]       product_low  [TAP_PAIRS];
  logic signed [17:0]     product_high [TAP_PAIRS];
  logic [CARRY_WIDTH-1:0] low_carry;

  for (genvar k = 1; k <= TAP_PAIRS; k++) begin : g_product
    localparam int WIDTH = sum_width(k, k, 0);

    logic signed [22:0]          product;
    logic signed [WIDTH-1:SHIFT] product_kept;

    always_comb begin
      product = '0;
      for (int position = 0; position < 8; position++) begin
        product = product + plus_term[k-1][position] - minus_term[k-1][position];
      end
    end

    assign product_low[k-1] = product[SHIFT-1:0];

    always_ff @(posedge core_clk) begin
      product_kept <= product[WIDTH-1:SHIFT];
    end

    assign product_high[k-1] = 18'(product_kept);
  end

  logic [SHIFT+CARRY_WIDTH-1:0] low_total;

  always_comb begin
    low_total = '0;
    for (int k = 0; k < TAP_PAIRS; k++) begin
      low_total = low_total + (SHIFT+CARRY_WIDTH)'(product_low[k]);
    end
  end

  always_ff @(posedge core_clk) begin
    low_carry <= low_total[SHIFT+CARRY_WIDTH-1:SHIFT];
  end

  // ---- Final sum and scaling (stage 6), delay (stage 7) --------------------
  localparam int DT_WIDTH = sum_width(1, TAP_PAIRS, SHIFT);

  logic signed [17:0]         total;
  logic signed [DT_WIDTH-1:0] scaled;
  logic signed [DT_WIDTH-1:0] scaled_late;

  always_comb begin
    total = 18'(low_carry);
    for (int k = 0; k < TAP_PAIRS; k++) begin
      total = total + product_high[k];
    end
  end

  always_ff @(posedge core_clk) begin
    scaled      <= DT_WIDTH'(total);
    scaled_late <= scaled;
  end

  assign derivative = 18'(scaled_late);

endmodule
