// ----------------------------------------------------------------------------
// tiac_lane_ctrl.sv: lane control port, decode and response
// ----------------------------------------------------------------------------
module tiac_lane_ctrl #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctl_valid,
  input  logic [3:0]  ctl_op,
  input  logic        ctl_src,
  input  logic        ctl_epoch,
  input  logic [ADDR_WIDTH-1:0] ctl_addr,
  input  logic [47:0] ctl_wdata,

  output logic        rsp_valid,
  output logic        rsp_src,
  output logic        rsp_epoch,
  output logic        rsp_err,
  output logic [63:0] rsp_data,

  output logic        write_offset,
  output logic        write_gain,
  output logic        write_skew,
  output logic        write_window_log2,
  output logic        increment,
  output logic        commit,
  output logic        window_restart,
  output logic        bank_write,
  output logic        bank_read,
  output logic        profile_stage,
  output logic        profile_save,
  output logic        capture_start,
  output logic        capture_read,
  output logic [ADDR_WIDTH-1:0] request_addr,
  output logic [47:0] request_wdata,

  input  logic [11:0] coef_offset,
  input  logic [15:0] coef_gain,
  input  logic [15:0] coef_skew,
  input  logic [4:0]  active_profile,
  input  logic [4:0]  update_count,
  input  logic [45:0] bank_rdata,
  input  logic        bank_parity_ok,

  input  logic        capture_running,
  input  logic        record_complete,
  input  logic [63:0] capture_rdata,

  input  logic [4:0]  window_log2,
  input  logic [31:0] sum_y,
  input  logic [31:0] sum_p,
  input  logic [31:0] sum_c,
  input  logic [15:0] window_count,
  input  logic        window_toggle
);

  // ---- Request codes --------------------------------------------------------
  localparam logic [3:0] OP_REG_WRITE      = 4'h1;
  localparam logic [3:0] OP_REG_READ       = 4'h2;
  localparam logic [3:0] OP_BANK_WRITE     = 4'h3;
  localparam logic [3:0] OP_BANK_READ      = 4'h4;
  localparam logic [3:0] OP_PROFILE_STAGE  = 4'h5;
  localparam logic [3:0] OP_COMMIT         = 4'h6;
  localparam logic [3:0] OP_PROFILE_SAVE   = 4'h7;
  localparam logic [3:0] OP_CAPTURE_START  = 4'h8;
  localparam logic [3:0] OP_CAPTURE_READ   = 4'h9;
  localparam logic [3:0] OP_INCREMENT      = 4'hA;
  localparam logic [3:0] OP_WINDOW_RESTART = 4'hB;

  localparam logic [1:0] DATA_NONE    = 2'd0;
  localparam logic [1:0] DATA_REG     = 2'd1;
  localparam logic [1:0] DATA_BANK    = 2'd2;
  localparam logic [1:0] DATA_CAPTURE = 2'd3;

  // ---- Port register --------------------------------------------------------
  logic       request_valid;
  logic [3:0] request_op;
  logic       request_src;
  logic       request_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= ctl_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_op    <= ctl_op;
    request_src   <= ctl_src;
    request_epoch <= ctl_epoch;
    request_addr  <= ctl_addr;
    request_wdata <= ctl_wdata;
  end

  // ---- Decode ---------------------------------------------------------------
  logic [3:0] register;
  logic       reg_write;
  logic       reg_read;
  logic       capture_read_request;
  logic       unknown_op;
  logic       request_err;

  assign register = request_addr[3:0];

  assign reg_write            = request_valid && request_op == OP_REG_WRITE;
  assign reg_read             = request_valid && request_op == OP_REG_READ;
  assign bank_write           = request_valid && request_op == OP_BANK_WRITE;
  assign bank_read            = request_valid && request_op == OP_BANK_READ;
  assign profile_stage        = request_valid && request_op == OP_PROFILE_STAGE;
  assign commit               = request_valid && request_op == OP_COMMIT;
  assign profile_save         = request_valid && request_op == OP_PROFILE_SAVE;
  assign capture_start        = request_valid && request_op == OP_CAPTURE_START;
  assign capture_read_request = request_valid && request_op == OP_CAPTURE_READ;
  assign increment            = request_valid && request_op == OP_INCREMENT;
  assign window_restart       = request_valid && request_op == OP_WINDOW_RESTART;
  assign unknown_op           = request_valid && (request_op == 4'h0 || request_op > OP_WINDOW_RESTART);

  assign write_offset      = reg_write && register == 4'h0;
  assign write_gain        = reg_write && register == 4'h1;
  assign write_skew        = reg_write && register == 4'h2;
  assign write_window_log2 = reg_write && register == 4'h3;

  // Reads are refused for the whole record, because the capture owns the banks
  // until its last write.
  assign capture_read = capture_read_request && !capture_running;

  assign request_err = unknown_op
                    || (reg_write && register > 4'h3)
                    || (reg_read && register > 4'h9)
                    || (capture_read_request && capture_running);

  // ---- Register read --------------------------------------------------------
  logic [31:0] reg_rdata;

  always_comb begin
    unique case (register)
      4'h0:    reg_rdata = {{20{coef_offset[11]}}, coef_offset};
      4'h1:    reg_rdata = {16'd0, coef_gain};
      4'h2:    reg_rdata = {{16{coef_skew[15]}}, coef_skew};
      4'h3:    reg_rdata = {27'd0, window_log2};
      4'h4:    reg_rdata = sum_y;
      4'h5:    reg_rdata = sum_p;
      4'h6:    reg_rdata = sum_c;
      4'h7:    reg_rdata = {coef_skew, coef_gain};
      4'h8:    reg_rdata = {19'd0, window_toggle, update_count, active_profile, record_complete, capture_running};
      4'h9:    reg_rdata = {16'd0, window_count};
      default: reg_rdata = 32'd0;
    endcase
  end

  // ---- Access stage ---------------------------------------------------------
  logic        access_valid;
  logic        access_src;
  logic        access_epoch;
  logic        access_err;
  logic        access_stage;
  logic [1:0]  access_kind;
  logic [31:0] access_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_src   <= request_src;
    access_epoch <= request_epoch;
    access_err   <= request_err;
    access_stage <= profile_stage;

    if (reg_read && !request_err) begin
      access_kind <= DATA_REG;
    end else if (bank_read || profile_stage) begin
      access_kind <= DATA_BANK;
    end else if (capture_read) begin
      access_kind <= DATA_CAPTURE;
    end else begin
      access_kind <= DATA_NONE;
    end

    access_rdata <= reg_rdata;
  end

  // ---- Response register ----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_src   <= access_src;
    rsp_epoch <= access_epoch;
    rsp_err   <= access_valid && (access_err || (access_stage && !bank_parity_ok));

    unique case (access_kind)
      DATA_REG:     rsp_data <= {32'd0, access_rdata};
      DATA_BANK:    rsp_data <= {18'd0, bank_rdata};
      DATA_CAPTURE: rsp_data <= capture_rdata;
      default:      rsp_data <= 64'd0;
    endcase
  end

endmodule
