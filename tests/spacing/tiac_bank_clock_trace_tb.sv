// ----------------------------------------------------------------------------
// tiac_bank_clock_trace_tb.sv: a capture bank on either clock phase, traced
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module tiac_bank_clock_trace_tb;

  localparam real PERIOD_NS = 0.888;

  logic        clk;
  logic        ce;
  logic        we;
  logic [10:0] addr;
  logic [38:0] wdata;
  logic [38:0] rdata_clean;
  logic [38:0] rdata_inverted;

  // ---- Banks -------------------------------------------------------------------
  // The second bank's wrapper takes the clock inverted, which reaches its
  // clock gate's CLK pin alone.
  tiac_sram_2048x39 u_clean (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata_clean)
  );

  tiac_sram_2048x39 u_inverted (
    .clk     (~clk),
    .scan_en (1'b0),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata_inverted)
  );

  // ---- Read data path of the lane ------------------------------------------------
  // As in the lane, a read's data is registered at the second rising edge
  // after its request cycle.
  logic        read_access;
  logic [38:0] taken_clean;
  logic [38:0] taken_inverted;

  always_ff @(posedge clk) begin
    read_access <= ce && !we;
    if (read_access) begin
      taken_clean    <= rdata_clean;
      taken_inverted <= rdata_inverted;
    end
  end

  // ---- Clock and trace -------------------------------------------------------------
  int cycle;
  int differences;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0 * 1ns);
      clk = !clk;
    end
  end

  function automatic string word(logic [38:0] value);
    return $isunknown(value) ? "    x" : $sformatf("%5h", value[19:0]);
  endfunction

  // One line a half cycle, a quarter period after each edge.
  always @(clk) begin
    #(PERIOD_NS / 4.0 * 1ns);
    $display("TRACE %3d %s clk %b ce %b we %b addr %2d | gclk %b %b | rd_out %s %s | taken %s %s",
             cycle, clk ? "rise" : "fall", clk, ce, we, addr,
             u_clean.sram_clk, u_inverted.sram_clk,
             word(rdata_clean), word(rdata_inverted), word(taken_clean), word(taken_inverted));
  end

  // ---- Requests ----------------------------------------------------------------------
  task automatic request(logic enable, logic write, int address, logic [38:0] data);
    @(posedge clk);
    cycle++;
    ce    <= enable;
    we    <= write;
    addr  <= 11'(address);
    wdata <= data;
  endtask

  always @(posedge clk) begin
    if (cycle > 2 && taken_clean !== taken_inverted) begin
      differences++;
    end
  end

  initial begin
    cycle       = 0;
    differences = 0;
    ce          = 1'b0;
    we          = 1'b0;
    addr        = '0;
    wdata       = '0;
    request(1'b1, 1'b1, 5, 39'h0000A5A5A);
    request(1'b1, 1'b1, 6, 39'h00003C3C3);
    request(1'b0, 1'b0, 0, '0);
    request(1'b1, 1'b0, 5, '0);
    request(1'b0, 1'b0, 0, '0);
    request(1'b0, 1'b0, 0, '0);
    request(1'b0, 1'b0, 0, '0);
    request(1'b1, 1'b0, 5, '0);
    request(1'b1, 1'b0, 6, '0);
    request(1'b0, 1'b0, 0, '0);
    request(1'b0, 1'b0, 0, '0);
    request(1'b0, 1'b0, 0, '0);
    @(posedge clk);
    $display("TRACE END %0d rising edges with the taken words apart", differences);
    $finish;
  end

endmodule
