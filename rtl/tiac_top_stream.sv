// ----------------------------------------------------------------------------
// tiac_top_stream.sv: sample broadcast, output merge and neighbour return
// ----------------------------------------------------------------------------
module tiac_top_stream (
  input  logic          core_clk,
  input  logic          rst_n,

  input  logic [191:0]  adc_data,
  input  logic          adc_valid,
  output logic [1535:0] raw_data,
  output logic [7:0]    raw_valid,

  input  logic [223:0]  corr_data,
  input  logic [7:0]    corr_valid,
  output logic [223:0]  ddc_data,
  output logic          ddc_valid,
  output logic [447:0]  nbr_data,
  output logic [7:0]    nbr_valid
);

  // ---- S1 pin register --------------------------------------------------------
  logic [191:0] pin_data;
  logic         pin_valid;
  logic [11:0]  slot [16];

  always_ff @(posedge core_clk) begin
    pin_data <= adc_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= adc_valid;
    end
  end

  // ---- S1 hold latches ---------------------------------------------------------
  // S1 is clocked from a branch at the core_clk pin, far ahead of S2 on the
  // main tree. Each S1 output passes a latch that is transparent while the
  // clock is low: it closes at S1's edge and keeps the old value across
  // S2's edge, so the hop into S2 needs no hold delay.
  logic [191:0] held_data;
  logic         held_valid;

  tiac_hold_latch #(
    .WIDTH (193)
  ) u_pin_hold (
    .clk (core_clk),
    .d   ({pin_valid, pin_data}),
    .q   ({held_valid, held_data})
  );

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      slot[m]     = held_data[24*m +: 12];
      slot[m + 8] = held_data[24*m + 12 +: 12];
    end
  end

  // ---- Previous-cycle copy ----------------------------------------------------
  // Only slots 9 to 15 of the previous cycle reach a local word (lane 0,
  // positions 0 to 6).
  logic [11:0] last_slot [9:15];
  logic        last_valid;

  always_ff @(posedge core_clk) begin
    for (int s = 9; s < 16; s++) begin
      last_slot[s] <= slot[s];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= held_valid;
    end
  end

  // ---- S2 broadcast registers -------------------------------------------------
  // Lane m, position p holds time 16c + m - 7 + p. One register per lane and
  // bit, so each copy drives only its own lane.
  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 8; m++) begin
      for (int p = 0; p < 16; p++) begin
        if (m + p >= 7) begin
          raw_data[192*m + 12*p +: 12] <= slot[m + p - 7];
        end else begin
          raw_data[192*m + 12*p +: 12] <= last_slot[m + p + 9];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      raw_valid <= 8'd0;
    end else begin
      raw_valid <= {held_valid, {7{held_valid && last_valid}}};
    end
  end

  // ---- Merge register ---------------------------------------------------------
  logic [223:0] merge_data;
  logic         merge_valid;

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 8; m++) begin
      merge_data[14*m +: 14]       <= corr_data[28*m +: 14];
      merge_data[14*(m + 8) +: 14] <= corr_data[28*m + 14 +: 14];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= &corr_valid;
    end
  end

  // ---- DDC pin register -------------------------------------------------------
  always_ff @(posedge core_clk) begin
    ddc_data <= merge_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ddc_valid <= 1'b0;
    end else begin
      ddc_valid <= merge_valid;
    end
  end

  // ---- Neighbour return -------------------------------------------------------
  // The DDC register holds word c while the merge register holds c + 1, and
  // one more register keeps slot 15 of word c - 1. The neighbour register then
  // puts word c on the lane ports three cycles after its corr_data.
  logic [13:0] older_last;
  logic        older_valid;
  logic [13:0] word [16];

  always_ff @(posedge core_clk) begin
    older_last <= ddc_data[14*15 +: 14];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      older_valid <= 1'b0;
    end else begin
      older_valid <= ddc_valid;
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      word[s] = ddc_data[14*s +: 14];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 8; m++) begin
      nbr_data[56*m +: 14]      <= (m == 0) ? older_last : word[(m + 15) % 16];
      nbr_data[56*m + 14 +: 14] <= word[m + 1];
      nbr_data[56*m + 28 +: 14] <= word[m + 7];
      nbr_data[56*m + 42 +: 14] <= (m == 7) ? merge_data[13:0] : word[(m + 9) % 16];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      nbr_valid <= 8'd0;
    end else begin
      nbr_valid <= {8{older_valid && ddc_valid && merge_valid}};
    end
  end

endmodule
