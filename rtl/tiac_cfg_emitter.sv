// ----------------------------------------------------------------------------
// tiac_cfg_emitter.sv: response packet beats onto the output stream
// ----------------------------------------------------------------------------
module tiac_cfg_emitter (
  input  logic        cfg_clk,
  input  logic        rst_n,

  input  logic        fifo_empty,
  input  logic [83:0] fifo_word,
  output logic        fifo_pop,

  input  logic        answer_owed,
  input  logic [7:0]  answer_seq,
  output logic        answer_start,
  output logic        answer_reset,

  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam logic [3:0] OP_REG_READ      = 4'h2;
  localparam logic [3:0] OP_BANK_READ     = 4'h4;
  localparam logic [3:0] OP_CAPTURE_READ  = 4'h8;
  localparam logic [3:0] STATUS_OK        = 4'd0;
  localparam logic [3:0] STATUS_RESET     = 4'd3;

  typedef enum logic [1:0] {
    BEAT_HEADER,
    BEAT_LOW,
    BEAT_HIGH,
    BEAT_STATUS
  } beat_t;

  beat_t       beat;
  logic [1:0]  length;
  logic [31:0] data_high;
  logic [31:0] data_low;
  logic [3:0]  status;
  logic [7:0]  mask;

  logic [3:0]  new_opcode;
  logic [3:0]  new_target;
  logic [3:0]  new_status;
  logic [1:0]  new_length;
  logic        advance;
  logic [31:0] status_beat;

  // ---- Response start ---------------------------------------------------------
  // Owed RESET answers belong to the oldest commands, so they go first.
  assign answer_start = !out_valid && rst_n && (answer_owed || !fifo_empty);
  assign answer_reset = answer_start && answer_owed;
  assign fifo_pop     = answer_start && !answer_owed;

  assign new_opcode = answer_owed ? 4'd0 : fifo_word[83:80];
  assign new_target = answer_owed ? 4'd0 : fifo_word[79:76];
  assign new_status = answer_owed ? STATUS_RESET : fifo_word[75:72];

  always_comb begin
    new_length = 2'd0;
    if (new_status == STATUS_OK) begin
      case (new_opcode)
        OP_REG_READ:     new_length = 2'd1;
        OP_BANK_READ:    new_length = 2'd2;
        OP_CAPTURE_READ: new_length = 2'd2;
        default:         new_length = 2'd0;
      endcase
    end
  end

  // ---- Beat sequence ----------------------------------------------------------
  assign advance     = out_valid && out_ready;
  assign status_beat = {status, 4'd0, mask, 16'd0};

  always_ff @(posedge cfg_clk) begin
    if (answer_start) begin
      length    <= new_length;
      status    <= new_status;
      mask      <= answer_owed ? 8'd0 : fifo_word[71:64];
      data_low  <= fifo_word[31:0];
      data_high <= fifo_word[63:32];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      beat      <= BEAT_HEADER;
      out_data  <= 32'd0;
    end else if (answer_start) begin
      out_valid <= 1'b1;
      beat      <= BEAT_HEADER;
      out_data  <= {new_opcode, new_target, answer_seq, 14'd0, new_length};
    end else if (advance) begin
      case (beat)
        BEAT_HEADER: begin
          beat     <= (length == 2'd0) ? BEAT_STATUS : BEAT_LOW;
          out_data <= (length == 2'd0) ? status_beat : data_low;
        end
        BEAT_LOW: begin
          beat     <= (length == 2'd2) ? BEAT_HIGH : BEAT_STATUS;
          out_data <= (length == 2'd2) ? data_high : status_beat;
        end
        BEAT_HIGH: begin
          beat     <= BEAT_STATUS;
          out_data <= status_beat;
        end
        default: begin
          out_valid <= 1'b0;
        end
      endcase
    end
  end

endmodule
