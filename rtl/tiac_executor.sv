// ----------------------------------------------------------------------------
// tiac_executor.sv: command execution and top registers
// ----------------------------------------------------------------------------
module tiac_executor #(
  parameter int ADDR_WIDTH   = 9,
  parameter int RECORD_WORDS = 512
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,

  input  logic         cmd_empty,
  input  logic [69:0]  cmd_word,
  output logic         cmd_pop,

  input  logic         resp_full,
  output logic         resp_push,
  output logic [83:0]  resp_word,

  output logic         req_valid,
  output logic [3:0]   req_op,
  output logic [7:0]   req_lanes,
  output logic [ADDR_WIDTH-1:0] req_addr,
  output logic [47:0]  req_wdata,
  output logic         epoch,

  input  logic [7:0]   rsp_valid,
  input  logic [7:0]   rsp_err,
  input  logic [511:0] rsp_data,

  output logic         loop_enable,
  output logic [20:0]  step_coarse,
  output logic [20:0]  step_fine,
  output logic [15:0]  coarse_passes,
  input  logic         loop_busy,
  input  logic         loop_sending,
  input  logic [31:0]  pass_count,
  output logic         abort,
  output logic         commit
);

  // ---- Codes ------------------------------------------------------------------
  localparam logic [3:0] CMD_REG_WRITE     = 4'h1;
  localparam logic [3:0] CMD_REG_READ      = 4'h2;
  localparam logic [3:0] CMD_BANK_WRITE    = 4'h3;
  localparam logic [3:0] CMD_BANK_READ     = 4'h4;
  localparam logic [3:0] CMD_PROFILE_LOAD  = 4'h5;
  localparam logic [3:0] CMD_PROFILE_SAVE  = 4'h6;
  localparam logic [3:0] CMD_CAPTURE_START = 4'h7;
  localparam logic [3:0] CMD_CAPTURE_READ  = 4'h8;

  localparam logic [3:0] LANE_REG_WRITE     = 4'h1;
  localparam logic [3:0] LANE_REG_READ      = 4'h2;
  localparam logic [3:0] LANE_BANK_WRITE    = 4'h3;
  localparam logic [3:0] LANE_BANK_READ     = 4'h4;
  localparam logic [3:0] LANE_PROFILE_STAGE = 4'h5;
  localparam logic [3:0] LANE_COMMIT        = 4'h6;
  localparam logic [3:0] LANE_PROFILE_SAVE  = 4'h7;
  localparam logic [3:0] LANE_CAPTURE_START = 4'h8;
  localparam logic [3:0] LANE_CAPTURE_READ  = 4'h9;

  localparam logic [3:0] STATUS_OK     = 4'd0;
  localparam logic [3:0] STATUS_BUSY   = 4'd1;
  localparam logic [3:0] STATUS_PARITY = 4'd2;
  localparam logic [3:0] STATUS_BAD    = 4'd4;

  localparam logic [3:0] TARGET_ALL = 4'd8;
  localparam logic [3:0] TARGET_TOP = 4'd15;

  // Bits [11:8] give the record depth as 512 << field, so an engine reads 0.
  localparam logic [3:0]  RECORD_FIELD = 4'($clog2(RECORD_WORDS / 512));
  localparam logic [31:0] ID_VALUE     = 32'h7AC1_0008 | {20'd0, RECORD_FIELD, 8'd0};

  // The lanes write word 0 two cycles after the start is on their ports, one
  // bus stage after issue, and the last word RECORD_WORDS - 1 cycles later.
  // The count covers that with a few cycles to spare.
  localparam int                     COUNT_WIDTH    = $clog2(RECORD_WORDS + 9);
  localparam logic [COUNT_WIDTH-1:0] CAPTURE_CYCLES = COUNT_WIDTH'(RECORD_WORDS + 8);

  typedef enum logic [2:0] {
    EXEC_IDLE,
    EXEC_DECODE,
    EXEC_ISSUE,
    EXEC_WAIT,
    EXEC_REPLY
  } exec_state_t;

  exec_state_t state;

  // ---- Command register -------------------------------------------------------
  logic        cmd_clk;
  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [15:0] address;
  logic [45:0] wdata;

  assign cmd_pop = (state == EXEC_IDLE) && !cmd_empty;

  tiac_clock_gate u_cmd_gate (
    .clk       (core_clk),
    .enable    (cmd_pop),
    .scan_en   (scan_en),
    .gated_clk (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    opcode  <= cmd_word[69:66];
    target  <= cmd_word[65:62];
    address <= cmd_word[61:46];
    wdata   <= cmd_word[45:0];
  end

  // ---- Decode -----------------------------------------------------------------
  // The decode has a cycle of its own and is held in registers for the
  // cycle that issues the request or answers at once.
  logic       lane_target;
  logic       all_target;
  logic       top_target;
  logic       register_ok;
  logic       lane_request;
  logic       top_write;
  logic       top_read;
  logic       capture_busy;
  logic [3:0] lane_op;
  logic       capture_running;

  assign lane_target = !target[3];
  assign all_target  = (target == TARGET_ALL);
  assign top_target  = (target == TARGET_TOP);
  assign register_ok = (address[15:4] == 12'd0);

  always_comb begin
    lane_request = 1'b0;
    top_write    = 1'b0;
    top_read     = 1'b0;
    capture_busy = 1'b0;
    lane_op      = LANE_REG_WRITE;
    case (opcode)
      CMD_REG_WRITE: begin
        lane_op      = LANE_REG_WRITE;
        lane_request = (lane_target || all_target) && register_ok;
        top_write    = top_target && register_ok && (address[3:0] >= 4'd1) && (address[3:0] <= 4'd4);
      end
      CMD_REG_READ: begin
        lane_op      = LANE_REG_READ;
        lane_request = lane_target && register_ok;
        top_read     = top_target && register_ok && (address[3:0] <= 4'd6);
      end
      CMD_BANK_WRITE: begin
        lane_op      = LANE_BANK_WRITE;
        lane_request = lane_target || all_target;
      end
      CMD_BANK_READ: begin
        lane_op      = LANE_BANK_READ;
        lane_request = lane_target;
      end
      CMD_PROFILE_LOAD: begin
        lane_op      = LANE_PROFILE_STAGE;
        lane_request = 1'b1;
      end
      CMD_PROFILE_SAVE: begin
        lane_op      = LANE_PROFILE_SAVE;
        lane_request = 1'b1;
      end
      CMD_CAPTURE_START: begin
        lane_op      = LANE_CAPTURE_START;
        lane_request = !capture_running;
        capture_busy = capture_running;
      end
      CMD_CAPTURE_READ: begin
        lane_op      = LANE_CAPTURE_READ;
        lane_request = lane_target;
      end
      default: begin
        lane_request = 1'b0;
      end
    endcase
  end

  logic       dec_lane_request;
  logic       dec_top_write;
  logic       dec_top_read;
  logic       dec_busy;
  logic       dec_abort;
  logic       dec_hold;
  logic [3:0] dec_op;
  logic [7:0] dec_lanes;
  logic       single_lane;

  assign single_lane = lane_target && (opcode != CMD_PROFILE_LOAD) && (opcode != CMD_PROFILE_SAVE)
                       && (opcode != CMD_CAPTURE_START);

  always_ff @(posedge core_clk) begin
    if (state == EXEC_DECODE) begin
      dec_lane_request <= lane_request;
      dec_top_write    <= top_write;
      dec_top_read     <= top_read;
      dec_busy         <= capture_busy;
      dec_abort        <= (lane_op == LANE_REG_WRITE) && (address[3:0] <= 4'd2);
      dec_hold         <= ((lane_op == LANE_REG_WRITE) && (address[3:0] <= 4'd2)) || (lane_op == LANE_PROFILE_SAVE);
      dec_op           <= lane_op;
      dec_lanes        <= single_lane ? (8'd1 << target[2:0]) : 8'hFF;
    end
  end

  // ---- Lane requests ----------------------------------------------------------
  logic       commit_phase;
  logic [7:0] expect_lanes;
  logic [7:0] wait_lanes;
  logic [7:0] err_lanes;
  logic       all_in;
  logic       issue;
  logic       issue_commit;

  assign expect_lanes = commit_phase ? 8'hFF : dec_lanes;

  assign req_op    = commit_phase ? LANE_COMMIT : dec_op;
  assign req_lanes = expect_lanes;
  assign req_addr  = address[ADDR_WIDTH-1:0];
  assign req_wdata = {2'd0, wdata};

  assign all_in = (state == EXEC_WAIT) && (wait_lanes == 8'd0);

  // A coefficient write, a profile save or a commit waits while the loop
  // sends the increments of a pass. The pass then lands whole, so its steps
  // still sum to zero, a write stands exactly and a save stores a set that
  // the lanes held together.
  logic commit_ready;

  assign commit_ready = all_in && (opcode == CMD_PROFILE_LOAD) && !commit_phase && (err_lanes == 8'd0);
  assign issue        = (state == EXEC_ISSUE) && dec_lane_request && !(dec_hold && loop_sending);
  assign issue_commit = commit_ready && !loop_sending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      abort     <= 1'b0;
      commit    <= 1'b0;
    end else begin
      req_valid <= issue || issue_commit;
      abort     <= issue_commit || (issue && dec_abort);
      commit    <= issue_commit;
    end
  end

  // ---- Sequence ---------------------------------------------------------------
  logic       parity_fail;
  logic       load_done;
  logic [3:0] status;
  logic [7:0] mask;

  assign parity_fail = all_in && (opcode == CMD_PROFILE_LOAD) && !commit_phase && (err_lanes != 8'd0);
  assign load_done   = all_in && commit_phase && (err_lanes == 8'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state        <= EXEC_IDLE;
      commit_phase <= 1'b0;
      wait_lanes   <= 8'd0;
      err_lanes    <= 8'd0;
      status       <= STATUS_OK;
      mask         <= 8'd0;
    end else begin
      case (state)
        EXEC_IDLE: begin
          commit_phase <= 1'b0;
          err_lanes    <= 8'd0;
          if (cmd_pop) begin
            state <= EXEC_DECODE;
          end
        end
        EXEC_DECODE: begin
          state <= EXEC_ISSUE;
        end
        EXEC_ISSUE: begin
          mask       <= 8'd0;
          wait_lanes <= expect_lanes;
          if (issue) begin
            state <= EXEC_WAIT;
          end else if (!dec_lane_request) begin
            state  <= EXEC_REPLY;
            status <= dec_busy ? STATUS_BUSY : ((dec_top_write || dec_top_read) ? STATUS_OK : STATUS_BAD);
            mask   <= dec_busy ? 8'hFF : 8'd0;
          end
        end
        EXEC_WAIT: begin
          wait_lanes <= wait_lanes & ~rsp_valid;
          err_lanes  <= err_lanes | (rsp_valid & rsp_err);
          if (issue_commit) begin
            commit_phase <= 1'b1;
            wait_lanes   <= 8'hFF;
            err_lanes    <= 8'd0;
          end else if (all_in && !commit_ready) begin
            state <= EXEC_REPLY;
            if (err_lanes == 8'd0) begin
              status <= STATUS_OK;
            end else if (parity_fail) begin
              status <= STATUS_PARITY;
              mask   <= err_lanes;
            end else if (opcode == CMD_CAPTURE_READ) begin
              status <= STATUS_BUSY;
              mask   <= 8'hFF;
            end else begin
              status <= STATUS_BAD;
              mask   <= err_lanes;
            end
          end
        end
        default: begin
          if (!resp_full) begin
            state <= EXEC_IDLE;
          end
        end
      endcase
    end
  end

  // ---- Result data ------------------------------------------------------------
  logic        data_clk;
  logic [63:0] result;
  logic [63:0] lane_data;
  logic [63:0] data_mask;
  logic [31:0] top_value;

  tiac_clock_gate u_data_gate (
    .clk       (core_clk),
    .enable    ((state == EXEC_ISSUE) || (state == EXEC_WAIT)),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_comb begin
    lane_data = 64'd0;
    for (int m = 0; m < 8; m++) begin
      if (rsp_valid[m]) begin
        lane_data = lane_data | rsp_data[64*m +: 64];
      end
    end
  end

  always_comb begin
    case (opcode)
      CMD_REG_READ:  data_mask = {32'd0, {32{1'b1}}};
      CMD_BANK_READ: data_mask = {18'd0, {46{1'b1}}};
      default:       data_mask = {64{1'b1}};
    endcase
  end

  always_ff @(posedge data_clk) begin
    if (state == EXEC_ISSUE) begin
      result <= dec_top_read ? {32'd0, top_value} : 64'd0;
    end else begin
      result <= result | (lane_data & data_mask);
    end
  end

  // The FIFO takes the push only when it has room
  assign resp_push = (state == EXEC_REPLY);
  assign resp_word = {opcode, target, status, mask, result};

  // ---- Top registers ----------------------------------------------------------
  logic       regs_clk;
  logic [4:1] regs_write;
  logic [4:0] coarse_offset;
  logic [4:0] coarse_gain;
  logic [4:0] coarse_skew;
  logic [4:0] fine_offset;
  logic [4:0] fine_gain;
  logic [4:0] fine_skew;
  logic [4:0] active_profile;
  logic [7:0] parity_mask;

  // One write strobe per register, high in the issue cycle
  always_ff @(posedge core_clk) begin
    for (int i = 1; i <= 4; i++) begin
      regs_write[i] <= (state == EXEC_DECODE) && top_write && (address[3:0] == 4'(i));
    end
  end

  tiac_clock_gate u_regs_gate (
    .clk       (core_clk),
    .enable    ((regs_write != 4'd0) || load_done || parity_fail || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (regs_clk)
  );

  always_ff @(posedge regs_clk) begin
    if (!core_rst_n) begin
      loop_enable    <= 1'b0;
      coarse_offset  <= 5'd2;
      coarse_gain    <= 5'd9;
      coarse_skew    <= 5'd10;
      fine_offset    <= 5'd5;
      fine_gain      <= 5'd12;
      fine_skew      <= 5'd12;
      coarse_passes  <= 16'h0040;
      active_profile <= 5'd0;
      parity_mask    <= 8'd0;
    end else begin
      if (regs_write[1]) begin
        loop_enable <= wdata[0];
      end
      if (regs_write[2]) begin
        coarse_offset <= wdata[4:0];
        coarse_gain   <= wdata[12:8];
        coarse_skew   <= wdata[20:16];
      end
      if (regs_write[3]) begin
        fine_offset <= wdata[4:0];
        fine_gain   <= wdata[12:8];
        fine_skew   <= wdata[20:16];
      end
      if (regs_write[4]) begin
        coarse_passes <= wdata[15:0];
      end
      if (load_done) begin
        active_profile <= address[4:0];
      end
      if (parity_fail) begin
        parity_mask <= err_lanes;
      end
    end
  end

  assign step_coarse = {coarse_skew, 3'd0, coarse_gain, 3'd0, coarse_offset};
  assign step_fine   = {fine_skew, 3'd0, fine_gain, 3'd0, fine_offset};

  always_comb begin
    case (address[2:0])
      3'd0:    top_value = ID_VALUE;
      3'd1:    top_value = {31'd0, loop_enable};
      3'd2:    top_value = {11'd0, step_coarse};
      3'd3:    top_value = {11'd0, step_fine};
      3'd4:    top_value = {16'd0, coarse_passes};
      3'd5:    top_value = {8'd0, parity_mask, 3'd0, active_profile, 6'd0, loop_busy, capture_running};
      default: top_value = pass_count;
    endcase
  end

  // ---- Capture tracking -------------------------------------------------------
  logic [COUNT_WIDTH-1:0] capture_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      capture_count   <= '0;
      capture_running <= 1'b0;
    end else if (issue && (dec_op == LANE_CAPTURE_START)) begin
      capture_count   <= CAPTURE_CYCLES;
      capture_running <= 1'b1;
    end else if (capture_running) begin
      capture_count   <= capture_count - COUNT_WIDTH'(1);
      capture_running <= (capture_count != COUNT_WIDTH'(1));
    end
  end

  // ---- Epoch ------------------------------------------------------------------
  // Lane responses carry the epoch of their request. It toggles once at the
  // start of every configuration reset so that answers to requests made
  // before the reset are dropped.
  logic cfg_rst_seen_n;

  always_ff @(posedge core_clk) begin
    cfg_rst_seen_n <= cfg_rst_n;
    if (!core_rst_n) begin
      epoch <= 1'b0;
    end else if (cfg_rst_seen_n && !cfg_rst_n) begin
      epoch <= ~epoch;
    end
  end

endmodule
