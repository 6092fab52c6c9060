// ----------------------------------------------------------------------------
// tiac_deep_lane_capture.sv: deep capture buffer sequencing and readback
// ----------------------------------------------------------------------------
module tiac_deep_lane_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        capture_start,
  input  logic        capture_read,
  input  logic [10:0] read_addr,

  input  logic [27:0] corr_data,
  input  logic        corr_valid,
  input  logic        corr_sat,
  input  logic [23:0] raw_pair,
  input  logic [4:0]  active_profile,
  input  logic [4:0]  update_count,

  output logic        capture_running,
  output logic        record_complete,
  output logic [63:0] read_data
);

  // ---- Tag alignment --------------------------------------------------------
  // Stage 5 samples the active set six cycles before its pair is on
  // corr_data, so the tag follows the same delay.
  localparam int TAG_DELAY = 6;

  logic [9:0] tag_delay [TAG_DELAY];

  always_ff @(posedge clk) begin
    tag_delay[0] <= {update_count, active_profile};
    for (int stage = 1; stage < TAG_DELAY; stage++) begin
      tag_delay[stage] <= tag_delay[stage-1];
    end
  end

  // ---- Clock gate -----------------------------------------------------------
  logic capture_clk;
  logic capture_active;
  logic write_valid;

  tiac_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (!rst_n || capture_start || capture_active || write_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // ---- Write sequencing -----------------------------------------------------
  logic [10:0] word_count;
  logic [10:0] write_addr;
  logic [63:0] write_word;

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      capture_active  <= 1'b0;
      write_valid     <= 1'b0;
      record_complete <= 1'b0;
    end else begin
      write_valid <= capture_active;

      if (capture_start) begin
        capture_active <= 1'b1;
      end else if (word_count == 11'd2047) begin
        capture_active <= 1'b0;
      end

      if (capture_start) begin
        record_complete <= 1'b0;
      end else if (write_valid && write_addr == 11'd2047 && !capture_active) begin
        record_complete <= 1'b1;
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    if (capture_start) begin
      word_count <= 11'd0;
    end else begin
      word_count <= word_count + 11'd1;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (capture_active) begin
      write_addr <= word_count;
      write_word <= {tag_delay[TAG_DELAY-1], corr_sat, corr_valid, corr_data, raw_pair};
    end
  end

  assign capture_running = capture_active || write_valid;

  // ---- Banks ----------------------------------------------------------------
  // One word lies across the pair: bits [38:0] in bank A, [63:39] in the low
  // bits of bank B, whose upper 14 bits are written as zero and never read.
  logic        bank_enable;
  logic [10:0] bank_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] bank_b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [38:0] bank_a_rdata;

  assign bank_enable = !test_mode && (write_valid || capture_read);
  assign bank_addr   = write_valid ? write_addr : read_addr;

  tiac_sram_2048x39 u_capture_bank_a (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable),
    .we      (write_valid),
    .addr    (bank_addr),
    .wdata   (write_word[38:0]),
    .rdata   (bank_a_rdata)
  );

  tiac_sram_2048x39 u_capture_bank_b (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable),
    .we      (write_valid),
    .addr    (bank_addr),
    .wdata   ({14'd0, write_word[63:39]}),
    .rdata   (bank_b_rdata)
  );

  assign read_data = {bank_b_rdata[24:0], bank_a_rdata};

endmodule
