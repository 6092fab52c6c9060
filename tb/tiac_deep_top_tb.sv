// ----------------------------------------------------------------------------
// tiac_deep_top_tb.sv: self-checking testbench of the derivative top level
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tiac_deep_top_tb;

  localparam int        RECORD_WORDS = 2048;
  localparam bit [31:0] EXPECTED_ID  = 32'h7AC1_0208;

  `include "tb/tiac_top_tb_bench.svh"

  tiac_deep_top dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .ddc_data      (ddc_data),
    .ddc_valid     (ddc_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
