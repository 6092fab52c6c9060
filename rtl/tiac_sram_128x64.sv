// ----------------------------------------------------------------------------
// tiac_sram_128x64.sv: 128 x 64 single-port SRAM wrapper
// ----------------------------------------------------------------------------
module tiac_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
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
  fakeram7_128x64 u_sram (
    .clk     (sram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
