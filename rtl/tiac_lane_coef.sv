// ----------------------------------------------------------------------------
// tiac_lane_coef.sv: active coefficients, staging and profile bank
// ----------------------------------------------------------------------------
module tiac_lane_coef (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        write_offset,
  input  logic        write_gain,
  input  logic        write_skew,
  input  logic        increment,
  input  logic        commit,
  input  logic        bank_write,
  input  logic        bank_read,
  input  logic        profile_stage,
  input  logic        profile_save,
  input  logic [4:0]  profile_addr,
  input  logic [45:0] request_wdata,

  output logic [11:0] coef_offset,
  output logic [15:0] coef_gain,
  output logic [15:0] coef_skew,
  output logic [4:0]  active_profile,
  output logic [4:0]  update_count,
  output logic [45:0] bank_rdata,
  output logic        bank_parity_ok,
  output logic        commit_taken
);

  // ---- Profile bank ---------------------------------------------------------
  logic [45:0] save_word;
  logic        bank_ce;

  assign save_word[43:0] = {coef_skew, coef_gain, coef_offset};
  assign save_word[44]   = ^save_word[21:0];
  assign save_word[45]   = ^save_word[43:22];

  assign bank_ce = !test_mode && (bank_write || bank_read || profile_stage || profile_save);

  tiac_sram_32x46 u_coef_bank (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce),
    .we    (bank_write || profile_save),
    .addr  (profile_addr),
    .wdata (bank_write ? request_wdata : save_word),
    .rdata (bank_rdata)
  );

  assign bank_parity_ok = !(^{bank_rdata[44], bank_rdata[21:0]}) && !(^{bank_rdata[45], bank_rdata[43:22]});

  // ---- Stage read pending ---------------------------------------------------
  logic       stage_pending;
  logic [4:0] stage_profile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_pending <= 1'b0;
    end else begin
      stage_pending <= profile_stage;
    end
  end

  always_ff @(posedge clk) begin
    stage_profile <= profile_addr;
  end

  // ---- Clock gate -----------------------------------------------------------
  logic coef_clk;

  tiac_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (!rst_n || write_offset || write_gain || write_skew || increment || commit || stage_pending),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  // ---- Staging --------------------------------------------------------------
  logic        staged_valid;
  logic [43:0] staged_set;
  logic [4:0]  staged_profile;
  logic        commit_valid;
  logic [43:0] commit_set;
  logic [4:0]  commit_profile;

  // A commit directly behind a stage takes the word straight from the bank
  // output, because the staging register loads in that same cycle.
  assign commit_valid   = stage_pending ? bank_parity_ok : staged_valid;
  assign commit_set     = stage_pending ? bank_rdata[43:0] : staged_set;
  assign commit_profile = stage_pending ? stage_profile : staged_profile;
  assign commit_taken   = commit && commit_valid;

  always_ff @(posedge coef_clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (commit) begin
      staged_valid <= 1'b0;
    end else if (stage_pending) begin
      staged_valid <= bank_parity_ok;
    end
  end

  always_ff @(posedge coef_clk) begin
    if (stage_pending) begin
      staged_set     <= bank_rdata[43:0];
      staged_profile <= stage_profile;
    end
  end

  // ---- Active set -----------------------------------------------------------
  always_ff @(posedge coef_clk) begin
    if (!rst_n) begin
      coef_offset    <= 12'd0;
      coef_gain      <= 16'h8000;
      coef_skew      <= 16'd0;
      active_profile <= 5'd0;
      update_count   <= 5'd0;
    end else if (commit_taken) begin
      coef_offset    <= commit_set[11:0];
      coef_gain      <= commit_set[27:12];
      coef_skew      <= commit_set[43:28];
      active_profile <= commit_profile;
      update_count   <= update_count + 5'd1;
    end else if (increment) begin
      coef_offset    <= coef_offset + request_wdata[11:0];
      coef_gain      <= coef_gain + request_wdata[27:12];
      coef_skew      <= coef_skew + request_wdata[43:28];
      update_count   <= update_count + 5'd1;
    end else if (write_offset) begin
      coef_offset    <= request_wdata[11:0];
      update_count   <= update_count + 5'd1;
    end else if (write_gain) begin
      coef_gain      <= request_wdata[15:0];
      update_count   <= update_count + 5'd1;
    end else if (write_skew) begin
      coef_skew      <= request_wdata[15:0];
      update_count   <= update_count + 5'd1;
    end
  end

endmodule
