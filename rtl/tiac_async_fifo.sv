// ----------------------------------------------------------------------------
// tiac_async_fifo.sv: four-entry clock-crossing FIFO
// ----------------------------------------------------------------------------
module tiac_async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_init_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_init_n,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  // ---- Gray helpers -----------------------------------------------------------
  function automatic logic [2:0] gray_next(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = gray[2] ^ gray[1];
    binary[0] = gray[2] ^ gray[1] ^ gray[0];
    binary    = binary + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [1:0] gray_index(input logic [2:0] gray);
    return {gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  logic [WIDTH-1:0] entry [4];
  logic [2:0]       wr_gray;
  logic             wr_space;
  logic [2:0]       rd_gray;
  logic [2:0]       rd_gray_next;
  logic [3:0]       rd_select;
  logic [2:0]       wr_gray_sync;
  logic [2:0]       rd_gray_sync;

  // ---- Write side -------------------------------------------------------------
  // A reset of one domain empties the FIFO by moving the read pointer onto the
  // synchronized write pointer. The pointers go to zero only while both resets
  // are asserted, because a write pointer that jumped back to zero under a live
  // reader would look like new data to it.
  tiac_sync #(
    .STAGES (2),
    .WIDTH  (3)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  assign wr_space = (wr_gray != {~rd_gray_sync[2:1], rd_gray_sync[0]});
  assign wr_full  = !wr_rst_n || !wr_space;

  // An entry written under reset stays invisible, as the pointer holds
  always_ff @(posedge wr_clk) begin
    if (wr_push && wr_space) begin
      entry[gray_index(wr_gray)] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_init_n) begin
      wr_gray <= 3'd0;
    end else if (wr_push && !wr_full) begin
      wr_gray <= gray_next(wr_gray);
    end
  end

  // ---- Read side --------------------------------------------------------------
  tiac_sync #(
    .STAGES (2),
    .WIDTH  (3)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  assign rd_empty = !rd_rst_n || (rd_gray == wr_gray_sync);

  always_comb begin
    if (!rd_init_n) begin
      rd_gray_next = 3'd0;
    end else if (!rd_rst_n) begin
      rd_gray_next = wr_gray_sync;
    end else if (rd_pop && !rd_empty) begin
      rd_gray_next = gray_next(rd_gray);
    end else begin
      rd_gray_next = rd_gray;
    end
  end

  // The entry select is kept one-hot in its own register, so the wide read
  // multiplexer hangs off flops and not off the pointer decode.
  always_ff @(posedge rd_clk) begin
    rd_gray   <= rd_gray_next;
    rd_select <= 4'd1 << gray_index(rd_gray_next);
  end

  always_comb begin
    rd_data = '0;
    for (int i = 0; i < 4; i++) begin
      if (rd_select[i]) begin
        rd_data = rd_data | entry[i];
      end
    end
  end

endmodule
