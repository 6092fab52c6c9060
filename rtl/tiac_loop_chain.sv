// ----------------------------------------------------------------------------
// tiac_loop_chain.sv: gated eight-row shift register of the loop
// ----------------------------------------------------------------------------
module tiac_loop_chain #(
  parameter int WIDTH = 32
) (
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic             shift,
  input  logic [WIDTH-1:0] tail,
  output logic [WIDTH-1:0] head
);

  logic             row_clk;
  logic [WIDTH-1:0] row [8];

  tiac_clock_gate u_gate (
    .clk       (core_clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int k = 0; k < 7; k++) begin
      row[k] <= row[k+1];
    end
    row[7] <= tail;
  end

  assign head = row[0];

endmodule
