// ----------------------------------------------------------------------------
// tiac_sram_2048x39.sv: 2048 x 39 single-port SRAM wrapper
// ----------------------------------------------------------------------------
module tiac_sram_2048x39 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  // ---- Clock gate -----------------------------------------------------------
  // The macro's view charges its clock pin on every edge, enabled or not, so
  // its clock runs only in cycles with ce set.
  logic sram_clk;

  tiac_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  // ---- Macro ----------------------------------------------------------------
  fakeram7_2048x39 u_sram (
    .clk     (sram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
