// ----------------------------------------------------------------------------
// fakeram_32x46.sv: simulation model of the 32 x 46 SRAM macro
// ----------------------------------------------------------------------------
// Zero-delay model: rd_out changes at the clock edge. The Liberty view carries
// the clock-to-output, so timing is left to static analysis. A write replaces
// the word, and rd_out keeps its last read value on a write and while ce_in is
// low.
module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [45:0] mem [32];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
