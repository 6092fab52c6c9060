// ----------------------------------------------------------------------------
// tiac_sram_32x46.sv: 32 x 46 single-port SRAM wrapper
// ----------------------------------------------------------------------------
module tiac_sram_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  // ---- Clock gate -----------------------------------------------------------
  // The macro's view charges its clock pin on every edge, enabled or not, so
  // its clock runs only in cycles with ce set. rd_out holds its last read
  // while ce is low, with or without an edge.
  logic sram_clk;

  tiac_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  // ---- Macro ----------------------------------------------------------------
  fakeram_32x46 u_sram (
    .clk     (sram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
