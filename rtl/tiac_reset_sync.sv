// ----------------------------------------------------------------------------
// tiac_reset_sync.sv: reset pin synchronizer with test bypass
// ----------------------------------------------------------------------------
module tiac_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic rst_sync_n;

  // Assertion and release both pass the chain, so no flop sees the raw pin
  tiac_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_sync_n)
  );

  assign rst_n = test_mode ? rst_pin_n : rst_sync_n;

endmodule
