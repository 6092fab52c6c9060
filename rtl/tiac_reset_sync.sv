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

  // ---- Test bypass ------------------------------------------------------------
  // Built from kit cells. Synthesis once merged the select into a gate with a
  // redundant term from the raw pin, which test_mode at 0 no longer cut in
  // timing, so the pin reached the whole reset tree under its bound.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_bypass_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (test_mode_n),
    .B2 (rst_sync_n),
    .Y  (rst_n)
  );

endmodule
