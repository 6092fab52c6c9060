// ----------------------------------------------------------------------------
// tiac_sram_32x46.sv: 32 x 46 single-port SRAM wrapper
// ----------------------------------------------------------------------------
module tiac_sram_32x46 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  fakeram_32x46 u_sram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
