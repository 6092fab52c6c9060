// ----------------------------------------------------------------------------
// tiac_lane_estimator.sv: mismatch sums, window and snapshot
// ----------------------------------------------------------------------------
module tiac_lane_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        restart,
  input  logic        write_window_log2,
  input  logic [4:0]  window_log2_wdata,

  input  logic [27:0] corr_data,
  input  logic        corr_valid,
  input  logic [55:0] nbr_data,
  input  logic        nbr_valid,

  output logic [4:0]  window_log2,
  output logic [31:0] sum_y,
  output logic [31:0] sum_p,
  output logic [31:0] sum_c,
  output logic [15:0] window_count,
  output logic        rsp_window
);

  // ---- Neighbour port register ----------------------------------------------
  logic [55:0] nbr_q;
  logic        nbr_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbr_valid_q <= 1'b0;
    end else begin
      nbr_valid_q <= nbr_valid;
    end
  end

  always_ff @(posedge clk) begin
    nbr_q <= nbr_data;
  end

  // ---- Own pair delay -------------------------------------------------------
  // Neighbours of a word reach the port three cycles after its pair left on
  // corr_data, and one more cycle in the port register.
  localparam int OWN_DELAY = 4;

  logic [27:0] own_data  [OWN_DELAY];
  logic        own_valid [OWN_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < OWN_DELAY; stage++) begin
        own_valid[stage] <= 1'b0;
      end
    end else begin
      own_valid[0] <= corr_valid;
      for (int stage = 1; stage < OWN_DELAY; stage++) begin
        own_valid[stage] <= own_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    own_data[0] <= corr_data;
    for (int stage = 1; stage < OWN_DELAY; stage++) begin
      own_data[stage] <= own_data[stage-1];
    end
  end

  // ---- Window length --------------------------------------------------------
  logic window_restart;

  assign window_restart = restart || write_window_log2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_log2 <= 5'd8;
    end else if (write_window_log2) begin
      if (window_log2_wdata < 5'd8) begin
        window_log2 <= 5'd8;
      end else if (window_log2_wdata > 5'd16) begin
        window_log2 <= 5'd16;
      end else begin
        window_log2 <= window_log2_wdata;
      end
    end
  end

  // ---- Window counter -------------------------------------------------------
  localparam logic [15:0] SETTLE_CYCLES = 16'd16;

  logic        settling;
  logic        window_first;
  logic [15:0] window_left;
  logic [15:0] window_mask;

  assign window_mask = 16'((17'd1 << window_log2) - 17'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || window_restart) begin
      settling     <= 1'b1;
      window_first <= 1'b0;
      window_left  <= SETTLE_CYCLES - 16'd1;
    end else if (window_left == 16'd0) begin
      settling     <= 1'b0;
      window_first <= 1'b1;
      window_left  <= window_mask;
    end else begin
      window_first <= 1'b0;
      window_left  <= window_left - 16'd1;
    end
  end

  logic contribute;
  logic first;
  logic last;

  assign contribute = !settling && nbr_valid_q && own_valid[OWN_DELAY-1];
  assign first      = !settling && window_first;
  assign last       = !settling && window_left == 16'd0;

  // ---- Clock gate -----------------------------------------------------------
  logic       estimator_clk;
  logic [5:1] contribute_pipe;
  logic [5:1] first_pipe;
  logic [6:1] last_pipe;

  tiac_clock_gate u_estimator_gate (
    .clk       (clk),
    .enable    (!rst_n || window_restart || contribute || first || last
                || |contribute_pipe || |first_pipe || |last_pipe),
    .scan_en   (scan_en),
    .gated_clk (estimator_clk)
  );

  // ---- Flag pipeline --------------------------------------------------------
  // A restart drops every flag in flight, so no snapshot of the old window is
  // taken and its partial sums are replaced at the next window's first word.
  always_ff @(posedge estimator_clk) begin
    if (!rst_n || window_restart) begin
      contribute_pipe <= '0;
      first_pipe      <= '0;
      last_pipe       <= '0;
    end else begin
      contribute_pipe <= {contribute_pipe[4:1], contribute};
      first_pipe      <= {first_pipe[4:1], first};
      last_pipe       <= {last_pipe[5:1], last};
    end
  end

  // ---- Differences ----------------------------------------------------------
  logic signed [13:0] y0;
  logic signed [13:0] y1;
  logic signed [14:0] slope0;
  logic signed [14:0] slope1;

  always_ff @(posedge estimator_clk) begin
    y0     <= own_data[OWN_DELAY-1][13:0];
    y1     <= own_data[OWN_DELAY-1][27:14];
    slope0 <= 15'(signed'(nbr_q[27:14])) - 15'(signed'(nbr_q[13:0]));
    slope1 <= 15'(signed'(nbr_q[55:42])) - 15'(signed'(nbr_q[41:28]));
  end

  // ---- Partial products ----------------------------------------------------
  // Each own sample is split at bit 7 into a signed high and an unsigned low
  // part, and the parts of the two samples are added before the register.
  // The parts meet in the next stage, to keep one multiplier row per cycle.
  // A square is taken from the parts' own products, so its low sum holds
  // yl^2 + 2^8 * yh * yl and its high sum yh^2.
  logic signed [7:0]  y0_low;
  logic signed [7:0]  y1_low;
  logic signed [6:0]  y0_high;
  logic signed [6:0]  y1_high;

  assign y0_low  = signed'({1'b0, y0[6:0]});
  assign y1_low  = signed'({1'b0, y1[6:0]});
  assign y0_high = y0[13:7];
  assign y1_high = y1[13:7];

  logic signed [14:0] pair_sum;
  logic signed [22:0] power_low;
  logic        [13:0] power_high;
  logic signed [22:0] corr_low;
  logic signed [21:0] corr_high;

  always_ff @(posedge estimator_clk) begin
    pair_sum   <= 15'(y0) + 15'(y1);
    power_low  <= 23'(y0_low * y0_low) + (23'(y0_high * y0_low) <<< 8)
                + 23'(y1_low * y1_low) + (23'(y1_high * y1_low) <<< 8);
    power_high <= 14'(y0_high * y0_high) + 14'(y1_high * y1_high);
    corr_low   <= 23'(slope0 * y0_low) + 23'(slope1 * y1_low);
    corr_high  <= 22'(slope0 * y0_high) + 22'(slope1 * y1_high);
  end

  // ---- Products -------------------------------------------------------------
  logic signed [14:0] pair_sum_late;
  logic        [27:0] power;
  logic signed [28:0] corr;

  always_ff @(posedge estimator_clk) begin
    pair_sum_late <= pair_sum;
    power         <= (28'(power_high) << 14) + 28'(power_low);
    corr          <= (29'(corr_high) <<< 7) + 29'(corr_low);
  end

  // ---- Contributions --------------------------------------------------------
  logic signed [14:0] add_y;
  logic        [27:0] add_p;
  logic signed [28:0] add_c;

  always_ff @(posedge estimator_clk) begin
    if (contribute_pipe[3]) begin
      add_y <= pair_sum_late;
      add_p <= power;
      add_c <= corr;
    end else begin
      add_y <= '0;
      add_p <= '0;
      add_c <= '0;
    end
  end

  // ---- Accumulators ---------------------------------------------------------
  logic [30:8] total_y;
  logic [43:8] total_p;
  logic [44:8] total_c;

  tiac_lane_accumulator #(.WIDTH(31), .LOW(16), .ADDEND(15), .SIGNED(1'b1)) u_sum_y (
    .clk        (estimator_clk),
    .first      (first_pipe[4]),
    .first_late (first_pipe[5]),
    .last_late  (last_pipe[5]),
    .addend     (add_y),
    .total      (total_y)
  );

  tiac_lane_accumulator #(.WIDTH(44), .LOW(22), .ADDEND(28), .SIGNED(1'b0)) u_sum_p (
    .clk        (estimator_clk),
    .first      (first_pipe[4]),
    .first_late (first_pipe[5]),
    .last_late  (last_pipe[5]),
    .addend     (add_p),
    .total      (total_p)
  );

  tiac_lane_accumulator #(.WIDTH(45), .LOW(23), .ADDEND(29), .SIGNED(1'b1)) u_sum_c (
    .clk        (estimator_clk),
    .first      (first_pipe[4]),
    .first_late (first_pipe[5]),
    .last_late  (last_pipe[5]),
    .addend     (add_c),
    .total      (total_c)
  );

  // ---- Snapshot -------------------------------------------------------------
  // K is 8 to 16, so the shift is split into a fixed 8 and a variable 0 to 8.
  logic [3:0]  extra_shift;
  logic [31:0] scaled_y;
  logic [31:0] scaled_p;
  logic [31:0] scaled_c;

  assign extra_shift = 4'(window_log2 - 5'd8);
  assign scaled_y    = 32'(40'(signed'(total_y)) >>> extra_shift);
  assign scaled_p    = 32'(40'(total_p) >> extra_shift);
  assign scaled_c    = 32'(40'(signed'(total_c)) >>> extra_shift);

  always_ff @(posedge estimator_clk) begin
    if (!rst_n) begin
      sum_y        <= 32'd0;
      sum_p        <= 32'd0;
      sum_c        <= 32'd0;
      window_count <= 16'd0;
      rsp_window   <= 1'b0;
    end else if (last_pipe[6]) begin
      sum_y        <= scaled_y;
      sum_p        <= scaled_p;
      sum_c        <= scaled_c;
      window_count <= window_count + 16'd1;
      rsp_window   <= !rsp_window;
    end
  end

endmodule
