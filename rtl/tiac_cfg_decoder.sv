// ----------------------------------------------------------------------------
// tiac_cfg_decoder.sv: command packet assembly and open-command count
// ----------------------------------------------------------------------------
module tiac_cfg_decoder (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic        cmd_push,
  output logic [69:0] cmd_word,
  input  logic        cmd_full,

  input  logic        answer_start,
  input  logic        answer_reset,
  output logic        answer_owed,
  output logic [7:0]  answer_seq
);

  localparam logic [3:0] OP_REG_WRITE  = 4'h1;
  localparam logic [3:0] OP_BANK_WRITE = 4'h3;

  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [15:0] address;
  logic [31:0] data_low;
  logic [13:0] data_high;
  logic [1:0]  beats_left;
  logic        pending;
  logic [4:0]  open_count;
  logic [4:0]  owed_count;

  logic        take;
  logic        header_beat;
  logic [1:0]  header_beats;
  logic        accept;
  logic [4:0]  open_next;

  // ---- Beat intake ------------------------------------------------------------
  assign in_ready    = rst_n && core_rst_n && !pending;
  assign take        = in_valid && in_ready;
  assign header_beat = (beats_left == 2'd0);

  always_comb begin
    case (in_data[31:28])
      OP_REG_WRITE:  header_beats = 2'd1;
      OP_BANK_WRITE: header_beats = 2'd2;
      default:       header_beats = 2'd0;
    endcase
  end

  assign accept = take && (header_beat ? (header_beats == 2'd0) : (beats_left == 2'd1));

  always_ff @(posedge cfg_clk) begin
    if (take && header_beat) begin
      opcode  <= in_data[31:28];
      target  <= in_data[27:24];
      address <= in_data[15:0];
    end
    if (take && !header_beat) begin
      if (opcode == OP_BANK_WRITE && beats_left == 2'd1) begin
        data_high <= in_data[13:0];
      end else begin
        data_low <= in_data;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      beats_left <= 2'd0;
    end else if (take) begin
      beats_left <= header_beat ? header_beats : beats_left - 2'd1;
    end
  end

  // ---- Push into the command FIFO ---------------------------------------------
  // A finished command that a core reset catches before its push is dropped
  // here and answered with RESET like every other open command.
  always_ff @(posedge cfg_clk) begin
    if (!rst_n || !core_rst_n) begin
      pending <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
    end else if (!cmd_full) begin
      pending <= 1'b0;
    end
  end

  // The FIFO takes the push only when it has room
  assign cmd_push = pending;
  assign cmd_word = {opcode, target, address, data_high, data_low};

  // ---- Open commands ----------------------------------------------------------
  // Every command counts from its last beat until its response starts. While
  // the core domain is in reset all of them are owed a RESET answer.
  assign open_next = open_count + {4'd0, accept} - {4'd0, answer_start};

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      open_count <= 5'd0;
      owed_count <= 5'd0;
      answer_seq <= 8'd0;
    end else begin
      open_count <= open_next;
      if (!core_rst_n) begin
        owed_count <= open_next;
      end else if (answer_reset) begin
        owed_count <= owed_count - 5'd1;
      end
      if (answer_start) begin
        answer_seq <= answer_seq + 8'd1;
      end
    end
  end

  assign answer_owed = (owed_count != 5'd0);

endmodule
