// ----------------------------------------------------------------------------
// tiac_loop_unit_tb.sv: unit testbench of the coefficient-update loop
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tiac_loop_unit_tb;

  // ---- Run options ----------------------------------------------------------
  string test_name;
  int    seed;
  int    latency;
  real   period_ns;
  int    cycle;

  // ---- Device under test ----------------------------------------------------
  logic         core_clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic         enable;
  logic [20:0]  step_coarse;
  logic [20:0]  step_fine;
  logic [15:0]  coarse_passes;
  logic         abort;
  logic         commit;
  logic [7:0]   lane_window;
  logic         req_valid;
  logic [3:0]   req_op;
  logic [7:0]   req_lanes;
  logic [8:0]   req_addr;
  logic [47:0]  req_wdata;
  logic         req_grant;
  logic [7:0]   rsp_valid;
  logic [255:0] rsp_data;
  logic         busy;
  logic [31:0]  pass_count;

  tiac_loop dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .step_coarse   (step_coarse),
    .step_fine     (step_fine),
    .coarse_passes (coarse_passes),
    .abort         (abort),
    .commit        (commit),
    .lane_window   (lane_window),
    .req_valid     (req_valid),
    .req_op        (req_op),
    .req_lanes     (req_lanes),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_grant     (req_grant),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .busy          (busy),
    .pass_count    (pass_count)
  );


  // ---- Random numbers -------------------------------------------------------
  // An own generator keeps the runs alike in every simulator.
  longint unsigned random_state;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int pick(int n);
    return int'(random64() % longint'(n));
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  // ---- Checks ---------------------------------------------------------------
  int errors;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // ---- Lane stand-ins -------------------------------------------------------
  // Each lane answers a loop request 3 + latency cycles after its grant and
  // draws a new random snapshot at every window end.
  localparam logic [3:0] OP_READ      = 4'h2;
  localparam logic [3:0] OP_INCREMENT = 4'hA;
  localparam logic [3:0] OP_RESTART   = 4'hB;

  logic [11:0] lane_offset [8];
  logic [15:0] lane_gain [8];
  logic [15:0] lane_skew [8];
  logic [31:0] snap_y [8];
  logic [31:0] snap_p [8];
  logic [31:0] snap_c [8];
  int          window_length [8];
  int          window_left [8];
  logic [7:0]  window_bit;

  logic [7:0]   ring_valid [16];
  logic [255:0] ring_data [16];

  bit extreme;

  function automatic logic [31:0] any_power();
    if (chance(extreme ? 12 : 3)) begin
      case (pick(3))
        0:       return 32'hFFFF_FFFF - 32'(pick(4));
        1:       return 32'(pick(4));
        default: return 32'(random64());
      endcase
    end
    return 32'h0010_0000 + 32'(pick(1 << (4 + pick(12))));
  endfunction

  function automatic logic [31:0] any_signed();
    if (chance(extreme ? 12 : 3)) begin
      case (pick(3))
        0:       return 32'h7FFF_FFFF - 32'(pick(4));
        1:       return 32'h8000_0000 + 32'(pick(4));
        default: return 32'(random64());
      endcase
    end
    return 32'(pick(1 << (2 + pick(14)))) - 32'(pick(1 << (2 + pick(14))));
  endfunction

  task automatic new_coefficients(int m);
    case (pick(extreme ? 3 : 6))
      0: begin
        lane_offset[m] = (pick(2) == 0) ? 12'h7FF - 12'(pick(8)) : 12'h800 + 12'(pick(8));
        lane_gain[m]   = (pick(2) == 0) ? 16'hFFFF - 16'(pick(8)) : 16'(pick(8));
        lane_skew[m]   = (pick(2) == 0) ? 16'h7FFF - 16'(pick(8)) : 16'h8000 + 16'(pick(8));
      end
      1: begin
        lane_offset[m] = 12'(random64());
        lane_gain[m]   = 16'(random64());
        lane_skew[m]   = 16'(random64());
      end
      default: begin
        lane_offset[m] = 12'(pick(64)) - 12'd32;
        lane_gain[m]   = 16'h8000 + 16'(pick(4096)) - 16'd2048;
        lane_skew[m]   = 16'(pick(4096)) - 16'd2048;
      end
    endcase
  endtask

  task automatic new_snapshot(int m);
    snap_y[m] = any_signed();
    snap_p[m] = any_power();
    snap_c[m] = any_signed();
  endtask

  task automatic restart_window(int m);
    window_left[m] = 16 + window_length[m];
  endtask

  task automatic reset_lanes();
    for (int m = 0; m < 8; m++) begin
      lane_offset[m] = 12'd0;
      lane_gain[m]   = 16'h8000;
      lane_skew[m]   = 16'd0;
      restart_window(m);
    end
    for (int k = 0; k < 16; k++) begin
      ring_valid[k] = 8'd0;
    end
  endtask

  task automatic advance_windows();
    for (int m = 0; m < 8; m++) begin
      window_left[m]--;
      if (window_left[m] == 0) begin
        window_bit[m]  = ~window_bit[m];
        window_left[m] = window_length[m];
        new_snapshot(m);
      end
    end
  endtask

  function automatic logic [31:0] register_value(int m, logic [8:0] address);
    case (address)
      9'd0:    return 32'($signed(lane_offset[m]));
      9'd4:    return snap_y[m];
      9'd5:    return snap_p[m];
      9'd6:    return snap_c[m];
      9'd7:    return {lane_skew[m], lane_gain[m]};
      default: return 32'hDEAD_BEEF;
    endcase
  endfunction

  task automatic schedule_response(logic [7:0] lanes, int m, logic [31:0] value);
    int slot;
    slot = (cycle + 3 + latency) % 16;
    ring_valid[slot] = lanes;
    ring_data[slot][32*m +: 32] = value;
  endtask

  // ---- Reference of the calculation -----------------------------------------
  function automatic longint wrap40(longint value);
    return (value <<< 24) >>> 24;
  endfunction

  function automatic longint rnd(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return wrap40(wrap40(value + (64'sd1 <<< (shift - 1))) >>> shift);
  endfunction

  logic [31:0] read_value [8][5];
  logic [47:0] expect_wdata [8];
  longint      expect_gain [8];
  longint      expect_skew [8];
  int          turn_gain;
  int          turn_skew;
  int          pointer_gain;
  int          pointer_skew;
  int          shift_offset;
  int          shift_gain;
  int          shift_skew;

  int count_gain_held;
  int count_skew_held;
  int count_offset_held;
  int count_turns;
  int count_fine;
  int count_resets;
  int count_coarse;

  task automatic zero_sum(inout longint step [8], input int pointer, output int turn,
                          input longint low, input longint high, input longint now [8],
                          output bit held);
    longint total;
    longint quotient;
    longint remainder;
    total = 0;
    for (int m = 0; m < 8; m++) begin
      total = wrap40(total + step[m]);
    end
    quotient  = total >>> 3;
    remainder = total - 8 * quotient;
    for (int m = 0; m < 8; m++) begin
      step[m] = wrap40(step[m] - quotient);
    end
    for (int i = 0; i < int'(remainder); i++) begin
      step[(pointer + i) % 8] = step[(pointer + i) % 8] - 1;
    end
    total = 0;
    held  = 1'b0;
    for (int m = 0; m < 8; m++) begin
      total = total + step[m];
      if (now[m] + step[m] < low || now[m] + step[m] > high) begin
        held = 1'b1;
      end
    end
    if (total != 0) begin
      fail("reference steps do not sum to zero");
    end
    turn = held ? 0 : int'(remainder);
    if (held) begin
      for (int m = 0; m < 8; m++) begin
        step[m] = 0;
      end
    end
    if (remainder != 0 && !held) begin
      count_turns++;
    end
  endtask

  task automatic compute_expected();
    longint sum_power;
    longint sum_correlation;
    longint average_power;
    longint average_correlation;
    longint step_offset [8];
    longint step_gain [8];
    longint step_skew [8];
    longint now_gain [8];
    longint now_skew [8];
    longint now_offset;
    bit     held;
    sum_power       = 0;
    sum_correlation = 0;
    for (int m = 0; m < 8; m++) begin
      sum_power       = wrap40(sum_power + longint'({32'd0, read_value[m][1]}));
      sum_correlation = wrap40(sum_correlation + longint'($signed(read_value[m][2])));
    end
    average_power       = sum_power >>> 3;
    average_correlation = sum_correlation >>> 3;
    for (int m = 0; m < 8; m++) begin
      step_offset[m] = rnd(longint'($signed(read_value[m][0])), shift_offset);
      step_gain[m]   = rnd(wrap40(average_power - longint'({32'd0, read_value[m][1]})), shift_gain);
      step_skew[m]   = rnd(wrap40(average_correlation - longint'($signed(read_value[m][2]))), shift_skew);
      now_gain[m]    = longint'({48'd0, read_value[m][4][15:0]});
      now_skew[m]    = longint'($signed(read_value[m][4][31:16]));
      now_offset     = longint'($signed(read_value[m][3]));
      if (now_offset + step_offset[m] < -2048 || now_offset + step_offset[m] > 2047) begin
        step_offset[m] = 0;
        count_offset_held++;
      end
    end
    zero_sum(step_gain, pointer_gain, turn_gain, 0, 65535, now_gain, held);
    count_gain_held += int'(held);
    zero_sum(step_skew, pointer_skew, turn_skew, -32768, 32767, now_skew, held);
    count_skew_held += int'(held);
    for (int m = 0; m < 8; m++) begin
      expect_gain[m]  = step_gain[m];
      expect_skew[m]  = step_skew[m];
      expect_wdata[m] = {4'd0, 16'(step_skew[m]), 16'(step_gain[m]), 12'(step_offset[m])};
    end
  endtask

  // ---- Reference of the sequence --------------------------------------------
  typedef enum int {
    M_IDLE,
    M_RESTART,
    M_SETTLE,
    M_WAIT,
    M_READ,
    M_CALC,
    M_SEND
  } model_t;

  model_t      model;
  bit          model_again;
  logic [7:0]  model_seen;
  logic [7:0]  window_prev;
  int          model_reads;
  int          model_answers;
  int          model_sent;
  int          model_calc;
  int          model_passes;
  int          passes_done;
  int          passes_shown;
  int          passes_pending;
  int          model_coarse;
  logic [15:0] coarse_passes_before;
  logic [15:0] increment_gain_sum;
  logic [15:0] increment_skew_sum;

  localparam logic [8:0] READ_ORDER [5] = '{9'd4, 9'd5, 9'd6, 9'd0, 9'd7};

  task automatic check_outputs();
    bit busy_expect;
    // The length of the calculation is the loop's own, so its first
    // increment ends it.
    if (model == M_CALC && req_valid) begin
      model      = M_SEND;
      model_sent = 0;
    end
    case (model)
      M_RESTART: begin
        if (!(req_valid && req_op == OP_RESTART && req_lanes == 8'hFF)) begin
          fail($sformatf("expected a broadcast restart, got valid %0b op %h lanes %h", req_valid, req_op, req_lanes));
        end
      end
      M_READ: begin
        if (model_reads < 40) begin
          if (!(req_valid && req_op == OP_READ && req_lanes == 8'd1 << (model_reads / 5)
                && req_addr == READ_ORDER[model_reads % 5])) begin
            fail($sformatf("expected read %0d, got valid %0b op %h lanes %h address %0d",
                           model_reads, req_valid, req_op, req_lanes, req_addr));
          end
        end else if (req_valid) begin
          fail("request after the last read");
        end
      end
      M_SEND: begin
        if (!(req_valid && req_op == OP_INCREMENT && req_lanes == 8'd1 << model_sent)) begin
          fail($sformatf("expected increment %0d, got valid %0b op %h lanes %h", model_sent, req_valid, req_op, req_lanes));
        end else if (req_wdata != expect_wdata[model_sent]) begin
          fail($sformatf("increment of lane %0d is %h, expected %h", model_sent, req_wdata, expect_wdata[model_sent]));
        end
      end
      default: begin
        if (req_valid) begin
          fail($sformatf("unexpected request op %h lanes %h in model state %s", req_op, req_lanes, model.name()));
        end
      end
    endcase
    busy_expect = (model == M_READ) || (model == M_CALC) || (model == M_SEND);
    if (busy !== busy_expect) begin
      fail($sformatf("busy %b, expected %b", busy, busy_expect));
    end
    if (pass_count !== 32'(passes_shown)) begin
      fail($sformatf("pass count %0d, expected %0d", pass_count, passes_shown));
    end
  endtask

  task automatic take_loop_request();
    int m;
    logic [31:0] value;
    m = 0;
    for (int k = 0; k < 8; k++) begin
      if (req_lanes[k]) begin
        m = k;
      end
    end
    case (req_op)
      OP_RESTART: begin
        for (int k = 0; k < 8; k++) begin
          restart_window(k);
        end
        schedule_response(8'hFF, 0, 32'd0);
      end
      OP_READ: begin
        value = register_value(m, req_addr);
        if (model == M_READ && model_reads < 40) begin
          read_value[model_reads / 5][model_reads % 5] = value;
        end
        schedule_response(req_lanes, m, value);
      end
      default: begin
        if (longint'(lane_gain[m]) + expect_gain[m] < 0 || longint'(lane_gain[m]) + expect_gain[m] > 65535
            || longint'($signed(lane_skew[m])) + expect_skew[m] < -32768
            || longint'($signed(lane_skew[m])) + expect_skew[m] > 32767) begin
          fail($sformatf("increment of lane %0d leaves the coefficient range", m));
        end
        lane_offset[m] = lane_offset[m] + req_wdata[11:0];
        lane_gain[m]   = lane_gain[m] + req_wdata[27:12];
        lane_skew[m]   = lane_skew[m] + req_wdata[43:28];
        increment_gain_sum = increment_gain_sum + req_wdata[27:12];
        increment_skew_sum = increment_skew_sum + req_wdata[43:28];
        schedule_response(req_lanes, m, 32'd0);
      end
    endcase
  endtask

  // ---- Executor stand-in ----------------------------------------------------
  typedef enum int {
    EX_NONE,
    EX_OTHER,
    EX_WINDOW,
    EX_WRITE,
    EX_COMMIT
  } executor_t;

  executor_t executor_now;
  executor_t executor_next;

  task automatic take_executor();
    int target;
    target = pick(9);
    case (executor_now)
      EX_COMMIT: begin
        for (int m = 0; m < 8; m++) begin
          new_coefficients(m);
          restart_window(m);
        end
      end
      EX_WRITE: begin
        for (int m = 0; m < 8; m++) begin
          if (target == 8 || target == m) begin
            case (pick(3))
              0:       lane_offset[m] = 12'(random64());
              1:       lane_gain[m]   = 16'(random64());
              default: lane_skew[m]   = 16'(random64());
            endcase
            restart_window(m);
          end
        end
      end
      EX_WINDOW: begin
        for (int m = 0; m < 8; m++) begin
          if (target == 8 || target == m) begin
            restart_window(m);
          end
        end
      end
      default: begin
      end
    endcase
  endtask

  // ---- Model step -----------------------------------------------------------
  int pass_start_cycle;
  int longest_pass;
  bit pass_open;
  int attempts;
  int sweep_offset;
  int sweep_cycle;

  task automatic model_step();
    bit granted;
    bit answered;
    bit restart_answered;
    bit fine;
    logic [7:0] seen_before;
    granted          = req_valid && req_grant;
    answered         = |rsp_valid;
    restart_answered = &rsp_valid;

    if (!rst_n) begin
      model        = M_IDLE;
      pass_open    = 1'b0;
      model_passes   = 0;
      passes_shown   = 0;
      passes_pending = 0;
      model_coarse   = 0;
      pointer_gain = 0;
      pointer_skew = 0;
      reset_lanes();
      window_prev  = lane_window;
      return;
    end

    if (granted) begin
      take_loop_request();
    end
    take_executor();

    seen_before = model_seen;
    if (model == M_SETTLE && restart_answered) begin
      model_seen = 8'd0;
    end else begin
      model_seen = model_seen | (lane_window ^ window_prev);
    end
    window_prev = lane_window;

    if (commit) begin
      model_coarse = 0;
    end

    case (model)
      M_IDLE: begin
        if (enable) begin
          model        = M_RESTART;
          model_coarse = 0;
        end
      end
      M_RESTART: begin
        model_again = 1'b0;
        if (granted) begin
          model = M_SETTLE;
        end
      end
      M_SETTLE: begin
        if (restart_answered) begin
          model = (model_again || abort) ? M_RESTART : M_WAIT;
          if (pass_open && model == M_WAIT) begin
            longest_pass = (cycle - pass_start_cycle > longest_pass) ? cycle - pass_start_cycle : longest_pass;
          end
          pass_open = 1'b0;
        end else if (abort) begin
          model_again = 1'b1;
        end
      end
      M_WAIT: begin
        if (abort) begin
          model = M_RESTART;
        end else if (!enable) begin
          model = M_IDLE;
        end else if (&seen_before) begin
          model            = M_READ;
          model_reads      = 0;
          model_answers    = 0;
          pass_start_cycle = cycle + 1;
          sweep_cycle      = pass_start_cycle + sweep_offset;
          sweep_offset++;
          attempts++;
          fine         = model_coarse >= int'(coarse_passes_before);
          shift_offset = fine ? int'(step_fine[4:0])   : int'(step_coarse[4:0]);
          shift_gain   = fine ? int'(step_fine[12:8])  : int'(step_coarse[12:8]);
          shift_skew   = fine ? int'(step_fine[20:16]) : int'(step_coarse[20:16]);
          if (fine) begin
            count_fine++;
          end else begin
            count_coarse++;
          end
        end
      end
      M_READ: begin
        if (granted) begin
          model_reads++;
        end
        if (answered) begin
          model_answers++;
        end
        if (abort) begin
          model = M_RESTART;
        end else if (answered && model_answers == 40) begin
          compute_expected();
          model      = M_CALC;
          model_calc = 0;
        end
      end
      M_CALC: begin
        model_calc++;
        if (model_calc > 64) begin
          fail("calculation takes more than 64 cycles");
          model = M_SEND;
        end
        if (abort) begin
          model = M_RESTART;
        end
      end
      default: begin
        if (granted) begin
          model_sent++;
        end
        if (granted && model_sent == 8) begin
          if (increment_gain_sum != 16'd0 || increment_skew_sum != 16'd0) begin
            fail("gain or skew increments of a pass do not sum to zero");
          end
          model_passes++;
          passes_done++;
          pass_open = 1'b1;
          model_coarse = (model_coarse == 65535) ? model_coarse : model_coarse + 1;
          pointer_gain = (pointer_gain + turn_gain) % 8;
          pointer_skew = (pointer_skew + turn_skew) % 8;
          model        = M_RESTART;
        end else if (abort) begin
          model = M_RESTART;
        end
      end
    endcase
    if (model != M_SEND) begin
      increment_gain_sum = 16'd0;
      increment_skew_sum = 16'd0;
    end
    coarse_passes_before = coarse_passes;
    passes_shown         = passes_pending;
    passes_pending       = model_passes;
  endtask

  // ---- Stimulus -------------------------------------------------------------
  int grant_percent;
  int executor_percent;
  int abort_share;
  int enable_low_until;
  int reset_until;
  int sweep_last;
  int passes_wanted;
  int cycle_limit;

  task automatic new_steps();
    int limit;
    limit = extreme ? 4 : 10;
    step_coarse   <= {5'(pick(limit)), 3'(random64()), 5'(pick(limit)), 3'(random64()), 5'(pick(limit))};
    step_fine     <= {5'(pick(limit + 4)), 3'(random64()), 5'(pick(limit + 4)), 3'(random64()), 5'(pick(limit + 4))};
    if (chance(5)) begin
      step_coarse <= 21'(random64());
    end
    if (chance(20)) begin
      step_fine <= {5'(28 + pick(4)), 3'(random64()), 5'(28 + pick(4)), 3'(random64()), 5'(28 + pick(4))};
    end
  endtask

  task automatic drive_inputs();
    int slot;
    bit sweep_hit;
    bit act;

    // Executor and its priority
    sweep_hit = (test_name == "abort" || test_name == "enable") && cycle + 1 == sweep_cycle
              && sweep_offset <= sweep_last + 1;
    act = chance(executor_percent) || (sweep_hit && test_name == "abort");
    executor_next = EX_NONE;
    if (act) begin
      if (sweep_hit && test_name == "abort") begin
        executor_next = chance(50) ? EX_COMMIT : EX_WRITE;
      end else if (chance(abort_share)) begin
        executor_next = chance(50) ? EX_COMMIT : EX_WRITE;
      end else begin
        executor_next = chance(98) ? EX_OTHER : EX_WINDOW;
      end
    end
    executor_now <= executor_next;
    abort        <= executor_next == EX_COMMIT || executor_next == EX_WRITE;
    commit       <= executor_next == EX_COMMIT;
    req_grant    <= !act && chance(grant_percent);

    // Enable
    if (sweep_hit && test_name == "enable") begin
      enable_low_until = cycle + 1 + (chance(30) ? 1 + pick(3) : 1 + pick(400));
    end else if (test_name != "enable" && chance(1) && chance(10)) begin
      enable_low_until = cycle + 1 + pick(300);
    end
    enable <= cycle + 1 >= enable_low_until;

    // Core reset
    if (test_name == "random" && cycle > 2000 && chance(1) && chance(1)) begin
      reset_until = cycle + 1 + pick(4);
      count_resets++;
    end
    rst_n <= cycle + 1 >= reset_until;

    // Step registers
    if (chance(1)) begin
      new_steps();
    end
    if (chance(1) && chance(20)) begin
      coarse_passes <= 16'(pick(8));
    end

    // Responses and windows
    slot = (cycle + 1) % 16;
    for (int m = 0; m < 8; m++) begin
      rsp_data[32*m +: 32] <= ring_valid[slot][m] ? ring_data[slot][32*m +: 32] : 32'(random64());
    end
    rsp_valid        <= ring_valid[slot];
    ring_valid[slot]  = 8'd0;
    advance_windows();
    lane_window <= window_bit;
  endtask

  // ---- Run ------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = -1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random64());
    if (latency < 0) begin
      latency = pick(6);
    end
    extreme          = test_name == "range";
    grant_percent    = (test_name == "grant") ? 35 : 85;
    executor_percent = (test_name == "grant") ? 40 : 8;
    abort_share      = (test_name == "random") ? 3 : (test_name == "range") ? 2 : 0;
    passes_wanted    = (test_name == "abort" || test_name == "enable") ? 40 : 300;
    sweep_last       = 150;
    cycle_limit      = 400000;
    errors           = 0;
    cycle            = 0;
    attempts         = 0;
    longest_pass     = 0;
    pass_open        = 1'b0;
    sweep_offset     = 0;
    sweep_cycle      = -1;
    enable_low_until = 0;
    reset_until      = 6;
    model            = M_IDLE;
    model_seen       = 8'd0;
    window_prev      = 8'd0;
    window_bit       = 8'd0;
    model_passes     = 0;
    passes_done      = 0;
    model_coarse     = 0;
    pointer_gain     = 0;
    pointer_skew     = 0;
    for (int m = 0; m < 8; m++) begin
      window_length[m] = (test_name == "grant") ? 150 + pick(100) : 40 + pick(200);
      new_snapshot(m);
      for (int k = 0; k < 5; k++) begin
        read_value[m][k] = 32'd0;
      end
      expect_wdata[m] = 48'd0;
      expect_gain[m]  = 0;
      expect_skew[m]  = 0;
    end
    reset_lanes();
    for (int k = 0; k < 16; k++) begin
      ring_data[k] = '0;
    end
    scan_en       = 1'b0;
    rst_n         = 1'b0;
    enable        = 1'b0;
    abort         = 1'b0;
    commit        = 1'b0;
    req_grant     = 1'b0;
    rsp_valid     = 8'd0;
    rsp_data      = '0;
    lane_window   = 8'd0;
    coarse_passes = 16'd3;
    coarse_passes_before = 16'd3;
    executor_now  = EX_NONE;
    step_coarse   = 21'h08_0802;
    step_fine     = 21'h0C_0C05;
    $display("test %s seed %0d latency %0d", test_name, seed, latency);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    if (cycle > 0) begin
      check_outputs();
    end
    model_step();
    drive_inputs();
    cycle++;
    if (errors > 20 || cycle >= cycle_limit
        || (passes_done >= passes_wanted && (sweep_offset > sweep_last || test_name == "random"
                                              || test_name == "range" || test_name == "grant"))) begin
      finish_run();
    end
  end

  task automatic finish_run();
    $display("cycles %0d, passes %0d, attempts %0d, coarse %0d, fine %0d, resets %0d", cycle, passes_done,
             attempts, count_coarse, count_fine, count_resets);
    $display("held: gain %0d, skew %0d, offset lanes %0d; pointer turns %0d; longest pass %0d cycles",
             count_gain_held, count_skew_held, count_offset_held, count_turns, longest_pass);
    if (passes_done < passes_wanted) begin
      fail($sformatf("only %0d of %0d passes completed", passes_done, passes_wanted));
    end
    if ((test_name == "abort" || test_name == "enable") && sweep_offset <= sweep_last) begin
      fail($sformatf("sweep reached offset %0d of %0d", sweep_offset, sweep_last));
    end
    if ((test_name == "abort" || test_name == "enable") && longest_pass >= sweep_last) begin
      fail($sformatf("a pass of %0d cycles is longer than the sweep", longest_pass));
    end
    if (test_name == "range" && (count_gain_held == 0 || count_skew_held == 0 || count_offset_held == 0)) begin
      fail("a range rule was never exercised");
    end
    if (count_turns == 0 || count_coarse == 0 || count_fine == 0) begin
      fail("pointer turns or both step sets were never exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

endmodule
