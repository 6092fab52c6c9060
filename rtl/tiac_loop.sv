// ----------------------------------------------------------------------------
// tiac_loop.sv: coefficient-update loop, one unit for eight lanes
// ----------------------------------------------------------------------------
module tiac_loop (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  step_coarse,
  input  logic [20:0]  step_fine,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  coarse_passes,
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic         commit,
  input  logic [7:0]   lane_window,
  output logic         req_valid,
  output logic [3:0]   req_op,
  output logic [7:0]   req_lanes,
  output logic [8:0]   req_addr,
  output logic [47:0]  req_wdata,
  input  logic         req_grant,
  input  logic [7:0]   rsp_valid,
  input  logic [255:0] rsp_data,
  output logic         busy,
  output logic         sending,
  output logic [31:0]  pass_count
);

  localparam logic [3:0] OP_READ      = 4'h2;
  localparam logic [3:0] OP_INCREMENT = 4'hA;
  localparam logic [3:0] OP_RESTART   = 4'hB;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    RESTART = 3'd1,
    SETTLE  = 3'd2,
    WAIT    = 3'd3,
    READ    = 3'd4,
    CALC    = 3'd5,
    SEND    = 3'd6
  } state_t;

  state_t state;

  // ---- Bus events -----------------------------------------------------------
  logic        issued;
  logic        answered;
  logic        restart_answered;
  logic [2:0]  answer_lane;
  logic [2:0]  answer_item;

  assign issued           = req_valid & req_grant;
  assign answered         = |rsp_valid;
  assign restart_answered = &rsp_valid;

  // ---- Read answers ---------------------------------------------------------
  // Every answer is registered before use, so the response bus only meets
  // the lane select in its cycle.
  logic        reply_valid;
  logic [2:0]  reply_item;
  logic        reply_last;
  logic [31:0] reply_data;
  logic        reply_y;
  logic        reply_power;
  logic        reply_correlation;
  logic        reply_offset;
  logic        reply_coefficients;

  always_ff @(posedge core_clk) begin
    reply_valid <= answered;
    reply_item  <= answer_item;
    reply_last  <= (answer_lane == 3'd7) & (answer_item == 3'd4);
    reply_data  <= rsp_data[32*answer_lane +: 32];
  end

  assign reply_y            = (state == READ) & reply_valid & (reply_item == 3'd0);
  assign reply_power        = (state == READ) & reply_valid & (reply_item == 3'd1);
  assign reply_correlation  = (state == READ) & reply_valid & (reply_item == 3'd2);
  assign reply_offset       = (state == READ) & reply_valid & (reply_item == 3'd3);
  assign reply_coefficients = (state == READ) & reply_valid & (reply_item == 3'd4);

  // ---- Request sequence -----------------------------------------------------
  // issue_lane[3] marks the 40 reads of a pass as all issued.
  logic [3:0] issue_lane;
  logic [2:0] issue_item;
  logic       pass_end;
  logic       last_answer;
  logic [8:0] read_register;

  always_comb begin
    case (issue_item)
      3'd0:    read_register = 9'd4;
      3'd1:    read_register = 9'd5;
      3'd2:    read_register = 9'd6;
      3'd3:    read_register = 9'd0;
      default: read_register = 9'd7;
    endcase
  end

  always_comb begin
    req_valid = 1'b0;
    req_op    = OP_RESTART;
    req_lanes = 8'hFF;
    req_addr  = 9'd0;
    case (state)
      RESTART: begin
        req_valid = 1'b1;
      end
      READ: begin
        req_valid = ~issue_lane[3];
        req_op    = OP_READ;
        req_lanes = 8'd1 << issue_lane[2:0];
        req_addr  = read_register;
      end
      SEND: begin
        req_valid = 1'b1;
        req_op    = OP_INCREMENT;
        req_lanes = 8'd1 << issue_lane[2:0];
      end
      default: begin
        req_valid = 1'b0;
      end
    endcase
  end

  assign busy    = (state == READ) | (state == CALC) | (state == SEND);
  assign sending = (state == SEND);

  // ---- Window toggles -------------------------------------------------------
  logic [7:0] window_last;
  logic [7:0] toggled;

  always_ff @(posedge core_clk) begin
    window_last <= lane_window;
    if (state == SETTLE && restart_answered) begin
      toggled <= 8'd0;
    end else begin
      toggled <= toggled | (lane_window ^ window_last);
    end
  end

  // ---- Calculation sequence -------------------------------------------------
  // A sweep runs the eight lanes through the rounding pipeline, one per cycle
  // in steps 0 to 7. Their steps leave it in steps 2 to 9, and the range
  // checks follow in steps 3 to 10. sweep[1] picks the skew over the gain, and
  // sweep[0] marks the final sweep, which applies the zero-sum and range rules
  // after the first has summed the steps.
  logic [3:0] step;
  logic [1:0] sweep;
  logic       sweep_skew;
  logic       sweep_final;
  logic       sweep_issue;
  logic       sweep_result;
  logic       sweep_check;
  logic       sweep_last;
  logic [2:0] shifted_lane;

  assign sweep_skew   = sweep[1];
  assign sweep_final  = sweep[0];
  assign sweep_issue  = (state == CALC) & ~step[3];
  assign sweep_result = (state == CALC) & (step >= 4'd2) & (step <= 4'd9);
  assign sweep_check  = (state == CALC) & (step >= 4'd3);
  assign sweep_last   = (state == CALC) & (step == 4'd10);
  assign shifted_lane = step[2:0] - 3'd1;

  always_ff @(posedge core_clk) begin
    if (state == READ && last_answer) begin
      step  <= 4'd0;
      sweep <= 2'd0;
    end else if (sweep_last) begin
      step  <= 4'd0;
      sweep <= sweep + 2'd1;
    end else begin
      step  <= step + 4'd1;
    end
  end

  // ---- Control --------------------------------------------------------------
  // The counts and pointers of a pass move one cycle after its last grant,
  // which keeps the grant off their carry chains. The next pass cannot start
  // sooner than a restart round trip later.
  logic again;
  logic passed;

  assign pass_end    = (state == SEND) & req_grant & (issue_lane[2:0] == 3'd7);
  assign last_answer = reply_coefficients & reply_last;

  always_ff @(posedge core_clk) begin
    passed <= pass_end;
  end

  // An abort while the restart is on its way needs one more restart, sent
  // once the first has been answered.
  always_ff @(posedge core_clk) begin
    if (state == RESTART) begin
      again <= 1'b0;
    end else if (state == SETTLE && abort) begin
      again <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (enable) begin
            state <= RESTART;
          end
        end
        RESTART: begin
          if (req_grant) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (restart_answered) begin
            state <= (again | abort) ? RESTART : WAIT;
          end
        end
        WAIT: begin
          if (abort) begin
            state <= RESTART;
          end else if (!enable) begin
            state <= IDLE;
          end else if (&toggled) begin
            state <= READ;
          end
        end
        READ: begin
          if (abort) begin
            state <= RESTART;
          end else if (last_answer) begin
            state <= CALC;
          end
        end
        CALC: begin
          if (abort) begin
            state <= RESTART;
          end else if (sweep_last && sweep == 2'd3) begin
            state <= SEND;
          end
        end
        default: begin
          if (abort || pass_end) begin
            state <= RESTART;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == WAIT || (state == CALC && sweep_last && sweep == 2'd3)) begin
      issue_lane <= 4'd0;
      issue_item <= 3'd0;
    end else if (issued && (state == SEND || issue_item == 3'd4)) begin
      issue_item <= 3'd0;
      issue_lane <= issue_lane + 4'd1;
    end else if (issued) begin
      issue_item <= issue_item + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == WAIT) begin
      answer_lane <= 3'd0;
      answer_item <= 3'd0;
    end else if (answered && answer_item != 3'd4) begin
      answer_item <= answer_item + 3'd1;
    end else if (answered) begin
      answer_item <= 3'd0;
      answer_lane <= answer_lane + 3'd1;
    end
  end

  // ---- Step sizes -----------------------------------------------------------
  // Every pass takes its shifts once, in its last waiting cycle, so that both
  // sweeps of a field round alike even when the step registers are written
  // during the pass. The compare with COARSE_PASSES is registered, so a pass
  // start sees the count limit of the cycle before.
  logic [15:0] coarse_done;
  logic        fine;
  logic [4:0]  shift_offset;
  logic [4:0]  shift_gain;
  logic [4:0]  shift_skew;

  always_ff @(posedge core_clk) begin
    fine <= coarse_done >= coarse_passes;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || commit || (state == IDLE && enable)) begin
      coarse_done <= 16'd0;
    end else if (passed && coarse_done != 16'hFFFF) begin
      coarse_done <= coarse_done + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == WAIT) begin
      shift_offset <= fine ? step_fine[4:0]   : step_coarse[4:0];
      shift_gain   <= fine ? step_fine[12:8]  : step_coarse[12:8];
      shift_skew   <= fine ? step_fine[20:16] : step_coarse[20:16];
    end
  end

  // ---- Register file --------------------------------------------------------
  // The power and correlation snapshots and the coefficient rows rotate
  // through eight-row chains, so the unit always works on row 0.
  logic [31:0] power_head;
  logic [31:0] power_tail;
  logic        power_shift;
  logic [31:0] correlation_head;
  logic [31:0] correlation_tail;
  logic        correlation_shift;
  logic [43:0] coefficient_head;
  logic [43:0] coefficient_tail;
  logic        coefficient_shift;

  assign power_tail        = (state == READ) ? reply_data : power_head;
  assign power_shift       = reply_power | (sweep_issue & ~sweep_skew);
  assign correlation_tail  = (state == READ) ? reply_data : correlation_head;
  assign correlation_shift = reply_correlation | (sweep_issue & sweep_skew);

  tiac_loop_chain #(
    .WIDTH (32)
  ) u_power (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .shift    (power_shift),
    .tail     (power_tail),
    .head     (power_head)
  );

  tiac_loop_chain #(
    .WIDTH (32)
  ) u_correlation (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .shift    (correlation_shift),
    .tail     (correlation_tail),
    .head     (correlation_head)
  );

  tiac_loop_chain #(
    .WIDTH (44)
  ) u_coefficient (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .shift    (coefficient_shift),
    .tail     (coefficient_tail),
    .head     (coefficient_head)
  );

  // ---- Sums over the lanes --------------------------------------------------
  logic        [34:0] sum_power;
  logic signed [34:0] sum_correlation;

  always_ff @(posedge core_clk) begin
    if (state == WAIT) begin
      sum_power       <= 35'd0;
      sum_correlation <= 35'sd0;
    end else if (reply_power) begin
      sum_power       <= sum_power + 35'(reply_data);
    end else if (reply_correlation) begin
      sum_correlation <= sum_correlation + 35'($signed(reply_data));
    end
  end

  // ---- Rounding pipeline ----------------------------------------------------
  // Stage 1 adds the rounding half to the snapshot or the difference from
  // the average, and stage 2 shifts. The widths hold every value exactly.
  logic        [4:0]  shift_amount;
  logic signed [33:0] half;
  logic signed [33:0] minuend;
  logic signed [33:0] subtrahend;
  logic signed [33:0] round_sum;
  logic signed [33:0] rounded;

  always_comb begin
    if (state != CALC) begin
      shift_amount = shift_offset;
    end else if (sweep_skew) begin
      shift_amount = shift_skew;
    end else begin
      shift_amount = shift_gain;
    end
  end

  assign half = (shift_amount == 5'd0) ? 34'sd0 : 34'sd1 <<< (shift_amount - 5'd1);

  always_comb begin
    if (state == READ) begin
      minuend    = 34'($signed(reply_data));
      subtrahend = 34'sd0;
    end else if (sweep_skew) begin
      minuend    = 34'($signed(sum_correlation[34:3]));
      subtrahend = 34'($signed(correlation_head));
    end else begin
      minuend    = $signed({2'b00, sum_power[34:3]});
      subtrahend = $signed({2'b00, power_head});
    end
  end

  always_ff @(posedge core_clk) begin
    if (reply_y || state == CALC) begin
      round_sum <= minuend - subtrahend + half;
    end
  end

  always_ff @(posedge core_clk) begin
    rounded <= round_sum >>> shift_amount;
  end

  // ---- Offset step ----------------------------------------------------------
  logic signed [11:0] offset_read;
  logic signed [33:0] offset_new;
  logic        [11:0] offset_step;

  always_ff @(posedge core_clk) begin
    if (reply_offset) begin
      offset_read <= $signed(reply_data[11:0]);
    end
  end

  assign offset_new  = rounded + 34'(offset_read);
  assign offset_step = (offset_new >= -34'sd2048 && offset_new <= 34'sd2047) ? rounded[11:0] : 12'd0;

  // ---- Zero-sum and range rules ---------------------------------------------
  logic signed [35:0] total;
  logic        [2:0]  pointer_gain;
  logic        [2:0]  pointer_skew;
  logic        [2:0]  pointer;
  logic        [2:0]  turn_gain;
  logic        [2:0]  turn_skew;
  logic               extra;
  logic signed [35:0] change;
  logic signed [35:0] coefficient;
  logic signed [35:0] coefficient_new;
  logic signed [35:0] range_value;
  logic               in_range;
  logic               gain_ok;
  logic               skew_ok;

  always_ff @(posedge core_clk) begin
    if (state == CALC && step == 4'd0 && !sweep_final) begin
      total <= 36'sd0;
    end else if (sweep_result && !sweep_final) begin
      total <= total + 36'(rounded);
    end
  end

  // The single-LSB share of a lane is decided while its step is shifted.
  assign pointer = sweep_skew ? pointer_skew : pointer_gain;

  always_ff @(posedge core_clk) begin
    extra <= (shifted_lane - pointer) < total[2:0];
  end

  assign change = 36'(rounded) - (total >>> 3) - $signed({35'd0, extra});

  assign coefficient     = sweep_skew ? 36'($signed(coefficient_head[43:28])) : $signed({20'd0, coefficient_head[27:12]});
  assign coefficient_new = coefficient + change;

  always_ff @(posedge core_clk) begin
    range_value <= coefficient_new;
  end

  assign in_range = sweep_skew ? (range_value >= -36'sd32768 && range_value <= 36'sd32767)
                               : (range_value >= 36'sd0 && range_value <= 36'sd65535);

  always_ff @(posedge core_clk) begin
    if (state == WAIT) begin
      gain_ok <= 1'b1;
      skew_ok <= 1'b1;
    end else if (sweep_check && sweep_final && !sweep_skew) begin
      gain_ok <= gain_ok & in_range;
    end else if (sweep_check && sweep_final && sweep_skew) begin
      skew_ok <= skew_ok & in_range;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sweep_last && sweep == 2'd1) begin
      turn_gain <= (gain_ok && in_range) ? total[2:0] : 3'd0;
    end
    if (sweep_last && sweep == 2'd3) begin
      turn_skew <= (skew_ok && in_range) ? total[2:0] : 3'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pointer_gain <= 3'd0;
      pointer_skew <= 3'd0;
    end else if (passed) begin
      pointer_gain <= pointer_gain + turn_gain;
      pointer_skew <= pointer_skew + turn_skew;
    end
  end

  // ---- Coefficient rows -----------------------------------------------------
  // A row holds the lane's skew, gain and offset step in the increment's own
  // layout. The final sweeps replace the coefficient with its step.
  assign coefficient_shift = reply_coefficients
                           | (sweep_result && sweep_final)
                           | (state == SEND && req_grant);

  always_comb begin
    if (state == READ) begin
      coefficient_tail = {reply_data, offset_step};
    end else if (state == CALC && sweep_skew) begin
      coefficient_tail = {change[15:0], coefficient_head[27:0]};
    end else if (state == CALC) begin
      coefficient_tail = {coefficient_head[43:28], change[15:0], coefficient_head[11:0]};
    end else begin
      coefficient_tail = coefficient_head;
    end
  end

  assign req_wdata = {4'd0,
                      skew_ok ? coefficient_head[43:28] : 16'd0,
                      gain_ok ? coefficient_head[27:12] : 16'd0,
                      coefficient_head[11:0]};

  // ---- Pass count -----------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pass_count <= 32'd0;
    end else if (passed) begin
      pass_count <= pass_count + 32'd1;
    end
  end

endmodule
