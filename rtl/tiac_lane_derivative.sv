// ----------------------------------------------------------------------------
// tiac_lane_derivative.sv: derivative FIR after the pre-add
// ----------------------------------------------------------------------------
module tiac_lane_derivative #(
  parameter int TAP_PAIRS = 8
) (
  input  logic                      core_clk,
  input  logic [13*TAP_PAIRS-1:0]   difference,
  output logic signed [17:0]        derivative
);

  // Partial sums carried from stage 6 into stage 7
  localparam int GROUPS = 2;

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

  // ---- Constant products as shifted terms ----------------------------------
  logic signed [22:0] plus_term  [TAP_PAIRS][8];
  logic signed [22:0] minus_term [TAP_PAIRS][8];

  for (genvar k = 1; k <= TAP_PAIRS; k++) begin : g_tap
    for (genvar position = 0; position < 8; position++) begin : g_digit
      localparam int DIGIT = signed_digit(tap_value(k), position);

      if (DIGIT > 0) begin : g_plus
        assign plus_term[k-1][position]  = 23'($signed(difference[13*k-1 -: 13])) <<< position;
        assign minus_term[k-1][position] = '0;
      end else if (DIGIT < 0) begin : g_minus
        assign plus_term[k-1][position]  = '0;
        assign minus_term[k-1][position] = 23'($signed(difference[13*k-1 -: 13])) <<< position;
      end else begin : g_zero
        assign plus_term[k-1][position]  = '0;
        assign minus_term[k-1][position] = '0;
      end
    end
  end

  // Lowest digit position in a group, whose sum has that many zero bits
  function automatic int lowest_position(int group);
    int lowest;
    lowest = 7;
    for (int k = group + 1; k <= TAP_PAIRS; k += GROUPS) begin
      for (int position = 7; position >= 0; position--) begin
        if (signed_digit(tap_value(k), position) != 0 && position < lowest) begin
          lowest = position;
        end
      end
    end
    return lowest;
  endfunction

  // ---- Partial sums (stage 6) ----------------------------------------------
  logic signed [22:0] partial_sum [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = lowest_position(group);

    logic signed [22:0]     partial;
    logic signed [22-LOW:0] partial_high;

    always_comb begin
      partial = '0;
      for (int k = group; k < TAP_PAIRS; k += GROUPS) begin
        for (int position = 0; position < 8; position++) begin
          partial = partial + plus_term[k][position] - minus_term[k][position];
        end
      end
    end

    // Bits below LOW are zero for every input, so they get no register
    always_ff @(posedge core_clk) begin
      partial_high <= (23-LOW)'(partial >>> LOW);
    end

    assign partial_sum[group] = 23'(partial_high) <<< LOW;
  end

  // ---- Final sum and scaling (stage 7) -------------------------------------
  logic signed [22:0] total;

  always_comb begin
    total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + partial_sum[group];
    end
  end

  always_ff @(posedge core_clk) begin
    derivative <= total[22:5];
  end

endmodule
