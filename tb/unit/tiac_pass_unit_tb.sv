// ----------------------------------------------------------------------------
// tiac_pass_unit_tb.sv: coefficient writes against a loop pass
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tiac_pass_unit_tb;

  // ---- Codes ------------------------------------------------------------------
  localparam logic [3:0] REG_WRITE = 4'h1;
  localparam logic [3:0] REG_READ  = 4'h2;

  localparam logic [3:0] TARGET_ALL = 4'd8;
  localparam logic [3:0] TARGET_TOP = 4'd15;
  localparam logic [3:0] OK         = 4'd0;

  localparam logic [15:0] OFFSET        = 16'h0;
  localparam logic [15:0] GAIN          = 16'h1;
  localparam logic [15:0] SKEW          = 16'h2;
  localparam logic [15:0] WINDOW_LOG2   = 16'h3;
  localparam logic [15:0] GAIN_SKEW     = 16'h7;
  localparam logic [15:0] LOOP_CTRL     = 16'h1;
  localparam logic [15:0] STEP_COARSE   = 16'h2;
  localparam logic [15:0] COARSE_PASSES = 16'h4;
  localparam logic [15:0] STATUS        = 16'h5;
  localparam logic [15:0] PASS_COUNT    = 16'h6;

  localparam logic [3:0] LANE_READ      = 4'h2;
  localparam logic [3:0] LANE_INCREMENT = 4'hA;
  localparam logic [3:0] LANE_RESTART   = 4'hB;

  localparam int EXEC_ISSUE = 2;

  // Six kinds of write: OFFSET, GAIN and SKEW, to one lane and to all
  localparam int KINDS    = 6;
  localparam int ATTEMPTS = 10;

  // ---- Run options ------------------------------------------------------------
  int  seed;
  real period_ns;
  int  window_log2;
  int  input_period;

  // ---- Device -----------------------------------------------------------------
  logic         core_clk = 1'b0;
  logic         cfg_clk  = 1'b0;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic [191:0] adc_data;
  logic         adc_valid;
  logic [223:0] ddc_data;
  logic         ddc_valid;
  logic [31:0]  cfg_in_data;
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_valid;
  logic         cfg_out_ready;
  logic [9:0]   scan_out;

`ifdef TIAC_DEEP_TOP
  tiac_deep_top dut (
`else
  tiac_top dut (
`endif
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // ---- Random numbers ---------------------------------------------------------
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

  function automatic int pick_range(int low, int high);
    return low + pick(high - low + 1);
  endfunction

  // ---- Checks -----------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, text);
  endtask

  // ---- Clocks -----------------------------------------------------------------
  // cfg_clk is asynchronous to core_clk, so the bench places the rising edge
  // that takes a trial's header where the trial needs it. A low phase is
  // stretched until cfg_rise_at when that time falls within it, and a period
  // is never shorter than 4 ns.
  realtime cfg_rise_at = 0.0;
  realtime first_edge  = 0.0;
  int      cycle       = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.0;
      if (cfg_rise_at > $realtime && cfg_rise_at <= $realtime + 4.0) begin
        #(cfg_rise_at - $realtime);
      end
      cfg_clk = 1'b1;
      #2.0;
      cfg_clk = 1'b0;
    end
  end

  // Start of core cycle c, which ends at rising edge number c
  function automatic realtime cycle_start(input int c);
    return first_edge + real'(c - 1) * period_ns;
  endfunction

  // ---- Watchdog ---------------------------------------------------------------
  initial begin
    #500000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  // ---- Periodic input ---------------------------------------------------------
  // Two tones that repeat every input_period cycles, which divides the
  // window, so every window of one coefficient set gives the same snapshot.
  logic [11:0] tone [];

  task automatic make_tones();
    int  length;
    int  first_bin;
    int  second_bin;
    real angle;
    length     = 16 * input_period;
    first_bin  = (37 * input_period + 8) / 16;
    second_bin = (83 * input_period + 8) / 16;
    tone       = new[length];
    for (int n = 0; n < length; n++) begin
      angle   = 2.0 * 3.14159265358979 * real'(n) / real'(length);
      tone[n] = 12'($rtoi(1400.0 * $sin(angle * first_bin) + 500.0 * $sin(angle * second_bin + 1.0)
                          + 2048.5) - 2048);
    end
  endtask

  always @(negedge core_clk) begin
    logic [191:0] word;
    int           base;
    if (tone.size() > 0) begin
      base = (16 * cycle) % tone.size();
      for (int m = 0; m < 8; m++) begin
        word[24*m +: 12]      = tone[base + m];
        word[24*m + 12 +: 12] = tone[base + m + 8];
      end
      adc_data  <= word;
      adc_valid <= 1'b1;
    end else begin
      adc_data  <= '0;
      adc_valid <= 1'b0;
    end
  end

  // ---- Lane probes ------------------------------------------------------------
  logic [11:0] lane_offset [8];
  logic [15:0] lane_gain [8];
  logic [15:0] lane_skew [8];
  logic [7:0]  lane_write_offset;
  logic [7:0]  lane_write_gain;
  logic [7:0]  lane_write_skew;
  logic [7:0]  lane_increment;
  logic [7:0]  lane_loop_read;
  logic [15:0] lane_wdata [8];

`define LANE_PROBE(m) \
  assign lane_offset[m]       = dut.u_lane``m.u_coef.coef_offset; \
  assign lane_gain[m]         = dut.u_lane``m.u_coef.coef_gain; \
  assign lane_skew[m]         = dut.u_lane``m.u_coef.coef_skew; \
  assign lane_write_offset[m] = dut.u_lane``m.u_ctrl.write_offset; \
  assign lane_write_gain[m]   = dut.u_lane``m.u_ctrl.write_gain; \
  assign lane_write_skew[m]   = dut.u_lane``m.u_ctrl.write_skew; \
  assign lane_increment[m]    = dut.u_lane``m.u_ctrl.increment; \
  assign lane_loop_read[m]    = dut.u_lane``m.u_ctrl.reg_read && dut.u_lane``m.u_ctrl.request_src; \
  assign lane_wdata[m]        = dut.u_lane``m.u_ctrl.request_wdata[15:0];

  `LANE_PROBE(0)
  `LANE_PROBE(1)
  `LANE_PROBE(2)
  `LANE_PROBE(3)
  `LANE_PROBE(4)
  `LANE_PROBE(5)
  `LANE_PROBE(6)
  `LANE_PROBE(7)

  // ---- Pass monitor -----------------------------------------------------------
  // A pass starts with the loop's read of SUM_Y in lane 0. Its increments are
  // counted at their grant, and again at the lanes' control ports, where each
  // pass must deliver none or all eight in lane order.
  int pass_starts         = 0;
  int pass_start_cycle    = 0;
  int pass_grants         = 0;
  int send_offset         = -1;
  int last_grant          = -100;
  int last_port_increment = -100;
  int delivered           = 0;
  int passes_whole        = 0;
  int passes_empty        = 0;

  bit trial_armed = 1'b0;
  bit trial_seen  = 1'b0;
  int trial_position;
  int trial_issue_cycle;
  int trial_held;
  bit trial_holding = 1'b0;
  int held_most     = 0;

  always @(posedge core_clk) begin
    bit         sending;
    bit         granted;
    logic [7:0] lanes;

    if (cycle == 0) begin
      first_edge = $realtime;
    end

    // Loop requests and grants
    sending = dut.u_loop.req_valid && dut.u_loop.req_op == LANE_INCREMENT;
    granted = dut.loop_grant === 1'b1;
    if (granted && dut.loop_op == LANE_READ && dut.loop_lanes == 8'h01 && dut.loop_addr == 9'd4) begin
      pass_starts++;
      pass_start_cycle = cycle;
      pass_grants      = 0;
    end
    if (granted && sending) begin
      pass_grants++;
      last_grant = cycle;
      if (pass_grants == 1) begin
        send_offset = cycle - pass_start_cycle;
      end
    end

    // The write's first cycle in the executor's issue stage
    if (trial_holding) begin
      if (int'(dut.u_executor.state) == EXEC_ISSUE) begin
        trial_held++;
      end else begin
        trial_holding = 1'b0;
        held_most     = (trial_held > held_most) ? trial_held : held_most;
      end
    end
    if (trial_armed && int'(dut.u_executor.state) == EXEC_ISSUE && dut.u_executor.opcode == REG_WRITE) begin
      trial_armed       = 1'b0;
      trial_seen        = 1'b1;
      trial_issue_cycle = cycle;
      trial_held        = 0;
      trial_holding     = 1'b1;
      if (sending) begin
        trial_position = pass_grants;
      end else if (pass_grants == 8) begin
        trial_position = 9;
      end else begin
        trial_position = 0;
      end
    end

    // Increments and restarts at the lanes' control ports
    lanes = dut.ctl_valid;
    if (lanes != 8'd0 && dut.ctl_op == LANE_INCREMENT) begin
      if (dut.ctl_src !== 1'b1 || lanes != 8'd1 << delivered) begin
        fail($sformatf("increment to lanes %h from source %b, expected lane %0d from the loop", lanes,
                       dut.ctl_src, delivered));
      end
      delivered++;
      last_port_increment = cycle;
    end
    if (lanes == 8'hFF && dut.ctl_op == LANE_RESTART && dut.ctl_src === 1'b1) begin
      if (delivered == 8) begin
        passes_whole++;
      end else if (delivered == 0) begin
        passes_empty++;
      end else begin
        fail($sformatf("a pass delivered %0d of its 8 increments (lanes 0 to %0d)", delivered, delivered - 1));
      end
      if (dut.pass_count !== 32'(passes_whole)) begin
        fail($sformatf("PASS_COUNT %0d after %0d whole passes", dut.pass_count, passes_whole));
      end
      delivered = 0;
    end

    check_lanes(sending);
    cycle++;
  end

  // ---- Sums and written values ------------------------------------------------
  // The expected sums follow the host's writes in the cycle that each takes
  // effect. A written value is held until a pass that read the lane after
  // the write sends the lane its next increment.
  longint expect_gain_sum = 8 * 32768;
  longint expect_skew_sum = 0;
  longint shown_gain_move = 0;
  longint shown_skew_move = 0;
  int     quiet_checks    = 0;
  bit     was_quiet       = 1'b0;

  bit          pending [8][3];
  logic [15:0] pending_value [8][3];
  int          write_cycle [8];
  int          loop_read_cycle [8];

  function automatic longint gain_sum();
    longint total = 0;
    for (int m = 0; m < 8; m++) total += longint'(lane_gain[m]);
    return total;
  endfunction

  function automatic longint skew_sum();
    longint total = 0;
    for (int m = 0; m < 8; m++) total += longint'($signed(lane_skew[m]));
    return total;
  endfunction

  function automatic logic [15:0] lane_value(input int m, input int register);
    case (register)
      0:       return {{4{lane_offset[m][11]}}, lane_offset[m]};
      1:       return lane_gain[m];
      default: return lane_skew[m];
    endcase
  endfunction

  task automatic check_sums(input string where);
    longint gain_move;
    longint skew_move;
    gain_move = gain_sum() - expect_gain_sum;
    skew_move = skew_sum() - expect_skew_sum;
    quiet_checks++;
    if (gain_move != shown_gain_move || skew_move != shown_skew_move) begin
      fail($sformatf("%s: the sums of the gains and skews moved by %0d and %0d LSB (%0d and %0d since the last report)",
                     where, gain_move, skew_move, gain_move - shown_gain_move, skew_move - shown_skew_move));
      shown_gain_move = gain_move;
      shown_skew_move = skew_move;
    end
  endtask

  task automatic check_lanes(input bit sending);
    bit quiet;

    // No increment between its grant and the lane's register. The sums are
    // taken before this edge's writes, as the lanes hold them.
    quiet = !sending && cycle - last_grant >= 4 && cycle - last_port_increment >= 3;
    if (quiet && !was_quiet && core_rst_n) begin
      check_sums("between passes");
    end
    was_quiet = quiet;

    for (int m = 0; m < 8; m++) begin
      for (int r = 0; r < 3; r++) begin
        if (pending[m][r] && lane_value(m, r) !== pending_value[m][r]) begin
          fail($sformatf("lane %0d register %0d is %h after the write of %h", m, r, lane_value(m, r),
                         pending_value[m][r]));
          pending[m][r] = 1'b0;
        end
      end
      if (lane_loop_read[m]) begin
        loop_read_cycle[m] = cycle;
      end
      if (lane_increment[m]) begin
        if ((pending[m][0] || pending[m][1] || pending[m][2]) && loop_read_cycle[m] < write_cycle[m]) begin
          fail($sformatf("lane %0d took an increment of a pass that read it before the write", m));
        end
        for (int r = 0; r < 3; r++) pending[m][r] = 1'b0;
      end
      if (lane_write_offset[m]) begin
        pending[m][0]       = 1'b1;
        pending_value[m][0] = {{4{lane_wdata[m][11]}}, lane_wdata[m][11:0]};
        write_cycle[m]      = cycle;
      end
      if (lane_write_gain[m]) begin
        expect_gain_sum     += longint'(lane_wdata[m]) - longint'(lane_gain[m]);
        pending[m][1]       = 1'b1;
        pending_value[m][1] = lane_wdata[m];
        write_cycle[m]      = cycle;
      end
      if (lane_write_skew[m]) begin
        expect_skew_sum     += longint'($signed(lane_wdata[m])) - longint'($signed(lane_skew[m]));
        pending[m][2]       = 1'b1;
        pending_value[m][2] = lane_wdata[m];
        write_cycle[m]      = cycle;
      end
    end
  endtask

  // ---- Configuration input ----------------------------------------------------
  task automatic send_beat(input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_in_data  = data;
    cfg_in_valid = 1'b1;
    while (!cfg_in_ready) begin
      @(negedge cfg_clk);
    end
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_in_valid = 1'b0;
  endtask

  task automatic send_command(input logic [3:0] opcode, input logic [3:0] target, input logic [15:0] address,
                              input int beats, input logic [31:0] data);
    send_beat({opcode, target, 8'd0, address});
    if (beats > 0) send_beat(data);
  endtask

  // The header is taken at a rising edge placed at rise_time, and the data
  // beat at the edge after it.
  task automatic send_timed_write(input realtime rise_time, input logic [3:0] target, input logic [15:0] address,
                                  input logic [31:0] data, output int accept_cycle);
    cfg_rise_at = rise_time;
    @(negedge cfg_clk);
    while (rise_time > $realtime + 6.0) begin
      @(negedge cfg_clk);
    end
    cfg_in_data  = {REG_WRITE, target, 8'd0, address};
    cfg_in_valid = 1'b1;
    trial_armed  = 1'b1;
    trial_seen   = 1'b0;
    @(posedge cfg_clk);
    while (!cfg_in_ready) begin
      @(posedge cfg_clk);
    end
    accept_cycle = cycle;
    @(negedge cfg_clk);
    cfg_in_data = data;
    @(posedge cfg_clk);
    while (!cfg_in_ready) begin
      @(posedge cfg_clk);
    end
    @(negedge cfg_clk);
    cfg_in_valid = 1'b0;
  endtask

  // ---- Configuration output ---------------------------------------------------
  logic [31:0] beats [$];

  always @(negedge cfg_clk) begin
    cfg_out_ready <= 1'b1;
    if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) begin
      beats.push_back(cfg_out_data);
    end
  end

  task automatic wait_beats(input int count);
    int waited = 0;
    while (beats.size() < count && waited < 5000) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  int seq = 0;

  task automatic get_response(input string name, input logic [3:0] opcode, input logic [3:0] target,
                              input int length, output logic [31:0] data);
    logic [31:0] header;
    logic [31:0] status;
    data = 32'd0;
    wait_beats(length + 2);
    if (beats.size() < length + 2) begin
      fail({name, ": no response"});
      return;
    end
    header = beats.pop_front();
    if (length > 0) data = beats.pop_front();
    status = beats.pop_front();
    if (header !== {opcode, target, 8'(seq), 8'd0, 8'(length)}) begin
      fail($sformatf("%s: header %h, expected %h", name, header, {opcode, target, 8'(seq), 8'd0, 8'(length)}));
    end
    if (status !== {OK, 28'd0}) begin
      fail($sformatf("%s: status %h, expected OK", name, status));
    end
    seq = (seq + 1) % 256;
  endtask

  task automatic write_register(input string name, input logic [3:0] target, input logic [15:0] address,
                                input logic [31:0] data);
    logic [31:0] unused;
    send_command(REG_WRITE, target, address, 1, data);
    get_response(name, REG_WRITE, target, 0, unused);
  endtask

  task automatic read_register(input string name, input logic [3:0] target, input logic [15:0] address,
                               output logic [31:0] data);
    send_command(REG_READ, target, address, 0, 0);
    get_response(name, REG_READ, target, 1, data);
  endtask

  // ---- Trials -----------------------------------------------------------------
  localparam string KIND_NAME [KINDS] = '{"OFFSET of one lane", "GAIN of one lane", "SKEW of one lane",
                                          "OFFSET of all lanes", "GAIN of all lanes", "SKEW of all lanes"};

  int met [KINDS][10];
  int trials      = 0;
  int issue_delay = 16;

  function automatic logic [31:0] coefficient_value(input int register);
    case (register)
      0:       return 32'(pick_range(-20, 20));
      1:       return 32'(pick_range(16'h7800, 16'h8800));
      default: return 32'(pick_range(-1500, 1500));
    endcase
  endfunction

  task automatic wait_pass_start(output bit found);
    int starts;
    int waited;
    starts = pass_starts;
    waited = 0;
    while (pass_starts == starts && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    found = pass_starts != starts;
    if (!found) fail("no loop pass started within 20000 cycles");
  endtask

  // One write of the kind, aimed to reach the issue stage with the target
  // number of the pass's increments granted
  task automatic trial(input int kind, input int target_position);
    int          register;
    bit          broadcast;
    logic [3:0]  target;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    int          lane;
    int          start;
    int          aim;
    int          accept_cycle;
    bit          found;
    string       name;

    register  = kind % 3;
    broadcast = kind >= 3;
    lane      = pick(8);
    target    = broadcast ? TARGET_ALL : 4'(lane);
    value     = coefficient_value(register);
    name      = $sformatf("trial %0d, %s", trials, KIND_NAME[kind]);

    wait_pass_start(found);
    if (!found) return;
    start = pass_start_cycle;
    aim   = start + send_offset + target_position - 1 - issue_delay;
    send_timed_write(cycle_start(aim) + 0.3 * period_ns, target, register[15:0], value, accept_cycle);
    get_response(name, REG_WRITE, target, 0, data);
    trials++;
    if (!trial_seen) begin
      fail({name, ": the write never reached the issue stage"});
      trial_armed = 1'b0;
      return;
    end
    issue_delay = trial_issue_cycle - accept_cycle;
    met[kind][trial_position]++;

    // Read back through the port before the next pass
    expected = (register == 1) ? {16'd0, value[15:0]}
             : (register == 0) ? {{20{value[11]}}, value[11:0]} : {{16{value[15]}}, value[15:0]};
    read_register({name, ", read back"}, 4'(lane), register[15:0], data);
    if (data !== expected) begin
      fail($sformatf("%s: lane %0d reads %h after the write of %h", name, lane, data, expected));
    end

    // New gain and skew in one lane, so that the next passes have steps
    lane = pick(8);
    write_register("spread gain", 4'(lane), GAIN, coefficient_value(1));
    write_register("spread skew", 4'(lane), SKEW, coefficient_value(2));
  endtask

  // ---- Sequence ---------------------------------------------------------------
  initial begin
    logic [31:0] data;
    int          step_gain;
    int          step_skew;
    int          waited;
    int          positions;
    longint      read_gain_sum;
    longint      read_skew_sum;
    bit          found;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("window_log2=%d", window_log2)) begin
      window_log2 = 8;
    end
    if (!$value$plusargs("input_period=%d", input_period)) begin
      input_period = 16;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random64());
    step_gain = pick_range(8, 10);
    step_skew = pick_range(9, 12);
    $display("seed %0d, core_clk %0.3f ns, WINDOW_LOG2 %0d, input period %0d cycles, sg %0d, sc %0d", seed,
             period_ns, window_log2, input_period, step_gain, step_skew);
    if (input_period < 8 || input_period > 64 || (1 << window_log2) % input_period != 0) begin
      fail("the input period must be 8 to 64 cycles and divide the window");
    end
    make_tones();
    for (int m = 0; m < 8; m++) begin
      write_cycle[m]     = -1;
      loop_read_cycle[m] = -1;
      for (int r = 0; r < 3; r++) pending[m][r] = 1'b0;
    end
    for (int k = 0; k < KINDS; k++) begin
      for (int p = 0; p < 10; p++) met[k][p] = 0;
    end

    core_rst_n   = 1'b0;
    cfg_rst_n    = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data  = 32'd0;
    #100;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    #50;

    // Sets near 1.0, coarse steps and the loop on
    write_register("STEP_COARSE", TARGET_TOP, STEP_COARSE, {11'd0, 5'(step_skew), 3'd0, 5'(step_gain), 3'd0, 5'd4});
    write_register("COARSE_PASSES", TARGET_TOP, COARSE_PASSES, 32'h0000_FFFF);
    write_register("WINDOW_LOG2", TARGET_ALL, WINDOW_LOG2, 32'(window_log2));
    for (int m = 0; m < 8; m++) begin
      write_register("OFFSET", 4'(m), OFFSET, coefficient_value(0));
      write_register("GAIN", 4'(m), GAIN, coefficient_value(1));
      write_register("SKEW", 4'(m), SKEW, coefficient_value(2));
    end
    write_register("LOOP_CTRL on", TARGET_TOP, LOOP_CTRL, 32'd1);

    // Two whole passes give the distance from the first read to the first
    // increment
    waited = 0;
    while (passes_whole < 2 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (passes_whole < 2 || send_offset < 0) begin
      fail("the loop did not complete two passes");
    end

    // Every kind after every increment of a pass
    for (int kind = 0; kind < KINDS && passes_whole >= 2; kind++) begin
      for (int position = 1; position <= 8; position++) begin
        for (int attempt = 0; attempt < ATTEMPTS && met[kind][position] == 0; attempt++) begin
          trial(kind, position);
        end
      end
    end

    // Loop off, then every lane read back through the port
    write_register("LOOP_CTRL off", TARGET_TOP, LOOP_CTRL, 32'd0);
    #((2 ** window_log2 + 400) * period_ns);
    read_register("STATUS", TARGET_TOP, STATUS, data);
    if (data[1] !== 1'b0) fail("a loop pass is still running after LOOP_CTRL 0");
    check_sums("loop off");
    read_gain_sum = 0;
    read_skew_sum = 0;
    for (int m = 0; m < 8; m++) begin
      read_register("GAIN_SKEW", 4'(m), GAIN_SKEW, data);
      if (data !== {lane_skew[m], lane_gain[m]}) begin
        fail($sformatf("GAIN_SKEW of lane %0d reads %h, the lane holds %h", m, data, {lane_skew[m], lane_gain[m]}));
      end
      read_gain_sum += longint'(data[15:0]);
      read_skew_sum += longint'($signed(data[31:16]));
    end
    if (read_gain_sum != expect_gain_sum || read_skew_sum != expect_skew_sum) begin
      fail($sformatf("GAIN_SKEW read back sums to %0d and %0d, expected %0d and %0d", read_gain_sum,
                     read_skew_sum, expect_gain_sum, expect_skew_sum));
    end
    read_register("PASS_COUNT", TARGET_TOP, PASS_COUNT, data);
    if (data !== 32'(passes_whole)) begin
      fail($sformatf("PASS_COUNT reads %0d after %0d whole passes", data, passes_whole));
    end

    // Coverage
    for (int kind = 0; kind < KINDS; kind++) begin
      positions = 0;
      for (int position = 1; position <= 8; position++) begin
        if (met[kind][position] == 0) begin
          fail($sformatf("%s never reached the issue stage after increment %0d of a pass", KIND_NAME[kind],
                         position));
        end else begin
          positions++;
        end
      end
      $display("%s: positions met %0d of 8, trials before the increments %0d, after them %0d", KIND_NAME[kind],
               positions, met[kind][0], met[kind][9]);
    end
    $display("trials %0d, whole passes %0d, empty passes %0d, sum checks %0d, longest hold %0d cycles, %0.1f us",
             trials, passes_whole, passes_empty, quiet_checks, held_most, $realtime / 1000.0);
    if (quiet_checks < passes_whole) begin
      fail($sformatf("only %0d sum checks for %0d passes", quiet_checks, passes_whole));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
