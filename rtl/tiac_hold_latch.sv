// ----------------------------------------------------------------------------
// tiac_hold_latch.sv: low-transparent latch wrapper
// ----------------------------------------------------------------------------
module tiac_hold_latch #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DLLx2_ASAP7_75t_L u_latch (
      .CLK (clk),
      .D   (d[i]),
      .Q   (q[i])
    );
  end

endmodule
