// ----------------------------------------------------------------------------
// fakeram7_2048x39.sv: simulation model of the 2048 x 39 SRAM macro
// ----------------------------------------------------------------------------
// Zero-delay model: rd_out changes at the clock edge. The Liberty view carries
// the 218 ps clock-to-output, so timing is left to static analysis. rd_out
// keeps its last read value on a write and while ce_in is low.
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] mem [2048];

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
