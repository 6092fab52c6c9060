// ----------------------------------------------------------------------------
// tiac_pass_unit_tb.sv: coefficient writes, profile loads and saves during a pass
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tiac_pass_unit_tb;

  // ---- Codes ------------------------------------------------------------------
  localparam logic [3:0] REG_WRITE    = 4'h1;
  localparam logic [3:0] REG_READ     = 4'h2;
  localparam logic [3:0] BANK_WRITE   = 4'h3;
  localparam logic [3:0] BANK_READ    = 4'h4;
  localparam logic [3:0] PROFILE_LOAD = 4'h5;
  localparam logic [3:0] PROFILE_SAVE = 4'h6;

  localparam logic [3:0] TARGET_ALL = 4'd8;
  localparam logic [3:0] TARGET_TOP = 4'd15;
  localparam logic [3:0] OK         = 4'd0;
  localparam logic [3:0] PARITY     = 4'd2;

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
  localparam logic [3:0] LANE_COMMIT    = 4'h6;
  localparam logic [3:0] LANE_INCREMENT = 4'hA;
  localparam logic [3:0] LANE_RESTART   = 4'hB;

  localparam int EXEC_ISSUE = 2;
  localparam int EXEC_WAIT  = 3;

  // Six kinds of write: OFFSET, GAIN and SKEW, to one lane and to all
  localparam int KINDS    = 6;
  localparam int ATTEMPTS = 10;

  // Profiles 1 to 4 are loaded in turn, and profile 5 fails parity in one lane
  localparam int LOAD_PROFILES  = 4;
  localparam int PARITY_PROFILE = 5;

  localparam int BANK_PROFILES = 32;

  // ---- Run options ------------------------------------------------------------
  string test;
  bit    write_test;
  bit    load_test;
  bit    save_test;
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
  logic [7:0]  lane_commit;
  logic [43:0] lane_step [8];

`define LANE_PROBE(m) \
  assign lane_offset[m]       = dut.u_lane``m.u_coef.coef_offset; \
  assign lane_gain[m]         = dut.u_lane``m.u_coef.coef_gain; \
  assign lane_skew[m]         = dut.u_lane``m.u_coef.coef_skew; \
  assign lane_write_offset[m] = dut.u_lane``m.u_ctrl.write_offset; \
  assign lane_write_gain[m]   = dut.u_lane``m.u_ctrl.write_gain; \
  assign lane_write_skew[m]   = dut.u_lane``m.u_ctrl.write_skew; \
  assign lane_increment[m]    = dut.u_lane``m.u_ctrl.increment; \
  assign lane_loop_read[m]    = dut.u_lane``m.u_ctrl.reg_read && dut.u_lane``m.u_ctrl.request_src; \
  assign lane_wdata[m]        = dut.u_lane``m.u_ctrl.request_wdata[15:0]; \
  assign lane_commit[m]       = dut.u_lane``m.u_ctrl.commit; \
  assign lane_step[m]         = dut.u_lane``m.u_ctrl.request_wdata[43:0];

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
  // pass must deliver none or all eight in lane order. The send offset is
  // taken at the loop's first increment request, because an executor request
  // granted in that cycle delays the grant but not the pass.
  int pass_starts         = 0;
  int pass_start_cycle    = 0;
  int pass_grants         = 0;
  bit pass_sending        = 1'b0;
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
  int trial_passes;
  bit trial_holding = 1'b0;
  int held_most     = 0;

  // The profile of the last load that passed its stage, and whether its
  // commit has still to reach the lanes
  int load_profile = -1;
  bit commit_due   = 1'b0;
  int commits      = 0;

  always @(posedge core_clk) begin
    bit         sending;
    bit         granted;
    bit         waiting;
    bit         reached;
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
      pass_sending     = 1'b0;
    end
    if (sending && !pass_sending) begin
      pass_sending = 1'b1;
      send_offset  = cycle - pass_start_cycle;
    end
    if (granted && sending) begin
      pass_grants++;
      last_grant = cycle;
    end

    // The write's first cycle in the executor's issue stage, or the first
    // cycle in which every lane has answered the load's stage. The commit is
    // ready from then on if no lane failed parity.
    if (load_test) begin
      reached = int'(dut.u_executor.state) == EXEC_WAIT && dut.u_executor.wait_lanes == 8'd0
                && dut.u_executor.opcode == PROFILE_LOAD && dut.u_executor.commit_phase === 1'b0;
      waiting = reached && dut.u_executor.err_lanes == 8'd0;
    end else begin
      waiting = int'(dut.u_executor.state) == EXEC_ISSUE;
      reached = waiting && dut.u_executor.opcode == (save_test ? PROFILE_SAVE : REG_WRITE);
    end
    if (trial_holding) begin
      if (waiting) begin
        trial_held++;
      end else begin
        trial_holding = 1'b0;
        held_most     = (trial_held > held_most) ? trial_held : held_most;
      end
    end
    if (trial_armed && reached) begin
      trial_armed       = 1'b0;
      trial_seen        = 1'b1;
      trial_issue_cycle = cycle;
      trial_held        = 0;
      trial_passes      = passes_whole;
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
    if (lanes != 8'd0 && dut.ctl_op == LANE_COMMIT) begin
      if (lanes != 8'hFF || dut.ctl_src !== 1'b0) begin
        fail($sformatf("COMMIT to lanes %h from source %b, expected all lanes from the executor", lanes, dut.ctl_src));
      end
      if (!commit_due) begin
        fail("a COMMIT reached the lanes without a load whose stage passed in every lane");
      end
      commits++;
    end

    check_lanes(sending);
    cycle++;
  end

  // ---- Profiles ---------------------------------------------------------------
  logic [11:0] profile_offset [8][8];
  logic [15:0] profile_gain [8][8];
  logic [15:0] profile_skew [8][8];

  function automatic logic [45:0] profile_word(input int profile, input int m);
    logic [43:0] set;
    set = {profile_skew[profile][m], profile_gain[profile][m], profile_offset[profile][m]};
    return {^set[43:22], ^set[21:0], set};
  endfunction

  function automatic longint profile_gain_sum(input int profile);
    longint total = 0;
    for (int m = 0; m < 8; m++) total += longint'(profile_gain[profile][m]);
    return total;
  endfunction

  function automatic longint profile_skew_sum(input int profile);
    longint total = 0;
    for (int m = 0; m < 8; m++) total += longint'($signed(profile_skew[profile][m]));
    return total;
  endfunction

  // ---- Sums and written values ------------------------------------------------
  // The expected sums follow the host's writes and commits in the cycle that
  // each takes effect. A written value or a committed set is held until a
  // pass that read the lane after it sends the lane its next increment.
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
  bit          commit_pending [8];
  int          commit_cycle = -1;
  int          commit_profile = -1;
  bit          commit_sums_open = 1'b0;
  int          commit_sum_checks = 0;

  // Each lane's set as its own requests give it
  bit          model_valid = 1'b0;
  logic [11:0] model_offset [8];
  logic [15:0] model_gain [8];
  logic [15:0] model_skew [8];

  // Entry k of a lane's history is its set {skew, gain, offset} after k
  // increments, which is after k whole passes while no pass is split
  bit          history_open = 1'b0;
  logic [43:0] history [8][$];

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

    // From a commit to the first increment after it, the sums are the profile's
    if (commit_sums_open) begin
      commit_sum_checks++;
      if (gain_sum() != profile_gain_sum(commit_profile) || skew_sum() != profile_skew_sum(commit_profile)) begin
        fail({$sformatf("%0d cycles after the commit of profile %0d the sums of the gains and skews are %0d and %0d,",
                        cycle - commit_cycle, commit_profile, gain_sum(), skew_sum()),
              $sformatf(" the profile's %0d and %0d", profile_gain_sum(commit_profile),
                        profile_skew_sum(commit_profile))});
        commit_sums_open = 1'b0;
      end
    end

    // A commit of every lane leaves the profile's sums, whatever the lanes
    // held before it
    if (lane_commit == 8'hFF && commit_due) begin
      expect_gain_sum = profile_gain_sum(load_profile);
      expect_skew_sum = profile_skew_sum(load_profile);
      shown_gain_move = 0;
      shown_skew_move = 0;
    end

    if (!core_rst_n) begin
      model_valid = 1'b0;
    end else if (!model_valid) begin
      model_valid  = 1'b1;
      model_offset = lane_offset;
      model_gain   = lane_gain;
      model_skew   = lane_skew;
    end

    for (int m = 0; m < 8; m++) begin
      if (model_valid
          && {lane_offset[m], lane_gain[m], lane_skew[m]} !== {model_offset[m], model_gain[m], model_skew[m]}) begin
        fail($sformatf("lane %0d holds offset %h, gain %h, skew %h, its requests give %h, %h, %h", m, lane_offset[m],
                       lane_gain[m], lane_skew[m], model_offset[m], model_gain[m], model_skew[m]));
        model_offset[m] = lane_offset[m];
        model_gain[m]   = lane_gain[m];
        model_skew[m]   = lane_skew[m];
      end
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
        if (commit_pending[m] && loop_read_cycle[m] < commit_cycle) begin
          fail($sformatf("lane %0d took an increment of a pass that read it before the commit of profile %0d", m,
                         commit_profile));
        end
        for (int r = 0; r < 3; r++) pending[m][r] = 1'b0;
        commit_pending[m] = 1'b0;
        commit_sums_open  = 1'b0;
        model_offset[m]   = model_offset[m] + lane_step[m][11:0];
        model_gain[m]     = model_gain[m] + lane_step[m][27:12];
        model_skew[m]     = model_skew[m] + lane_step[m][43:28];
      end
      if (lane_commit[m]) begin
        if (!commit_due) begin
          fail($sformatf("lane %0d decoded a COMMIT with no load that passed its stage", m));
        end else begin
          if (lane_commit != 8'hFF) begin
            expect_gain_sum += longint'(profile_gain[load_profile][m]) - longint'(lane_gain[m]);
            expect_skew_sum += longint'($signed(profile_skew[load_profile][m])) - longint'($signed(lane_skew[m]));
          end
          model_offset[m]   = profile_offset[load_profile][m];
          model_gain[m]     = profile_gain[load_profile][m];
          model_skew[m]     = profile_skew[load_profile][m];
          commit_pending[m] = 1'b1;
          commit_cycle      = cycle;
          commit_profile    = load_profile;
          commit_sums_open  = 1'b1;
        end
        for (int r = 0; r < 3; r++) pending[m][r] = 1'b0;
      end
      if (lane_write_offset[m]) begin
        model_offset[m]     = lane_wdata[m][11:0];
        pending[m][0]       = 1'b1;
        pending_value[m][0] = {{4{lane_wdata[m][11]}}, lane_wdata[m][11:0]};
        write_cycle[m]      = cycle;
      end
      if (lane_write_gain[m]) begin
        expect_gain_sum     += longint'(lane_wdata[m]) - longint'(lane_gain[m]);
        model_gain[m]       = lane_wdata[m];
        pending[m][1]       = 1'b1;
        pending_value[m][1] = lane_wdata[m];
        write_cycle[m]      = cycle;
      end
      if (lane_write_skew[m]) begin
        expect_skew_sum     += longint'($signed(lane_wdata[m])) - longint'($signed(lane_skew[m]));
        model_skew[m]       = lane_wdata[m];
        pending[m][2]       = 1'b1;
        pending_value[m][2] = lane_wdata[m];
        write_cycle[m]      = cycle;
      end

      // Set after each increment, while only the loop changes the lanes
      if (history_open) begin
        if (lane_write_offset[m] || lane_write_gain[m] || lane_write_skew[m] || lane_commit[m]) begin
          fail($sformatf("lane %0d took a coefficient write or a commit during the save trials", m));
        end
        if (lane_increment[m]) begin
          history[m].push_back({model_skew[m], model_gain[m], model_offset[m]});
        end
      end
    end
    if (lane_commit != 8'd0) begin
      commit_due = 1'b0;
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
                              input int beats, input logic [31:0] data, input logic [31:0] data_high = 0);
    send_beat({opcode, target, 8'd0, address});
    if (beats > 0) send_beat(data);
    if (beats > 1) send_beat(data_high);
  endtask

  // The header is taken at a rising edge placed at rise_time, and a data
  // beat at the edge after it.
  task automatic send_timed_command(input realtime rise_time, input logic [3:0] opcode, input logic [3:0] target,
                                    input logic [15:0] address, input int beats, input logic [31:0] data,
                                    output int accept_cycle);
    cfg_rise_at = rise_time;
    @(negedge cfg_clk);
    while (rise_time > $realtime + 6.0) begin
      @(negedge cfg_clk);
    end
    cfg_in_data  = {opcode, target, 8'd0, address};
    cfg_in_valid = 1'b1;
    trial_armed  = 1'b1;
    trial_seen   = 1'b0;
    @(posedge cfg_clk);
    while (!cfg_in_ready) begin
      @(posedge cfg_clk);
    end
    accept_cycle = cycle;
    if (beats > 0) begin
      @(negedge cfg_clk);
      cfg_in_data = data;
      @(posedge cfg_clk);
      while (!cfg_in_ready) begin
        @(posedge cfg_clk);
      end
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

  task automatic get_reply(input string name, input logic [3:0] opcode, input logic [3:0] target, input int length,
                           input logic [3:0] code, input logic [7:0] mask, output logic [31:0] data,
                           output logic [31:0] data_high);
    logic [31:0] header;
    logic [31:0] status;
    data      = 32'd0;
    data_high = 32'd0;
    wait_beats(length + 2);
    if (beats.size() < length + 2) begin
      fail({name, ": no response"});
      return;
    end
    header = beats.pop_front();
    if (length > 0) data = beats.pop_front();
    if (length > 1) data_high = beats.pop_front();
    status = beats.pop_front();
    if (header !== {opcode, target, 8'(seq), 8'd0, 8'(length)}) begin
      fail($sformatf("%s: header %h, expected %h", name, header, {opcode, target, 8'(seq), 8'd0, 8'(length)}));
    end
    if (status !== {code, 4'd0, mask, 16'd0}) begin
      fail($sformatf("%s: status %h, expected %h", name, status, {code, 4'd0, mask, 16'd0}));
    end
    seq = (seq + 1) % 256;
  endtask

  task automatic get_response(input string name, input logic [3:0] opcode, input logic [3:0] target,
                              input int length, output logic [31:0] data);
    logic [31:0] unused;
    get_reply(name, opcode, target, length, OK, 8'd0, data, unused);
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
    send_timed_command(cycle_start(aim) + 0.3 * period_ns, REG_WRITE, target, register[15:0], 1, value, accept_cycle);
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

  // ---- Load trials ------------------------------------------------------------
  int         load_met [10];
  int         loads           = 0;
  int         good_loads      = 0;
  int         load_delay      = 20;
  int         load_lead [10];
  int         parity_lane     = 0;
  int         parity_position = -1;
  int         active_profile  = 0;
  logic [7:0] failed_mask     = 8'd0;

  // Distinct gains and skews near 1.0 in every lane
  task automatic make_profile(input int profile);
    bit distinct;
    for (int m = 0; m < 8; m++) begin
      profile_offset[profile][m] = 12'(pick_range(-20, 20));
      do begin
        profile_gain[profile][m] = 16'(pick_range(16'h7800, 16'h8800));
        profile_skew[profile][m] = 16'(pick_range(-1500, 1500));
        distinct = 1'b1;
        for (int n = 0; n < m; n++) begin
          distinct &= profile_gain[profile][n] != profile_gain[profile][m];
          distinct &= profile_skew[profile][n] != profile_skew[profile][m];
        end
      end while (!distinct);
    end
  endtask

  task automatic bank_write(input string name, input logic [3:0] target, input int profile, input logic [45:0] word);
    logic [31:0] unused;
    send_command(BANK_WRITE, target, 16'(profile), 2, word[31:0], {18'd0, word[45:32]});
    get_response(name, BANK_WRITE, target, 0, unused);
  endtask

  task automatic bank_check(input string name, input int lane, input int profile, input logic [45:0] word);
    logic [31:0] data;
    logic [31:0] data_high;
    send_command(BANK_READ, 4'(lane), 16'(profile), 0, 0);
    get_reply(name, BANK_READ, 4'(lane), 2, OK, 8'd0, data, data_high);
    if ({data_high, data} !== {18'd0, word}) begin
      fail($sformatf("%s: lane %0d reads %h, stored %h", name, lane, {data_high[13:0], data}, word));
    end
  endtask

  // Profiles 1 to 4 with good parity in every lane. Profile 5 is one word
  // written to all lanes, then again to one lane with a parity bit inverted.
  task automatic store_profiles();
    logic [45:0] word;
    int          lane;
    for (int profile = 1; profile <= LOAD_PROFILES; profile++) begin
      make_profile(profile);
      for (int m = 0; m < 8; m++) begin
        bank_write($sformatf("BANK_WRITE of profile %0d, lane %0d", profile, m), 4'(m), profile,
                   profile_word(profile, m));
      end
    end

    make_profile(PARITY_PROFILE);
    for (int m = 1; m < 8; m++) begin
      profile_offset[PARITY_PROFILE][m] = profile_offset[PARITY_PROFILE][0];
      profile_gain[PARITY_PROFILE][m]   = profile_gain[PARITY_PROFILE][0];
      profile_skew[PARITY_PROFILE][m]   = profile_skew[PARITY_PROFILE][0];
    end
    bank_write("BANK_WRITE of profile 5 to all lanes", TARGET_ALL, PARITY_PROFILE, profile_word(PARITY_PROFILE, 0));
    parity_lane = pick(8);
    word        = profile_word(PARITY_PROFILE, parity_lane);
    word[44 + pick(2)] ^= 1'b1;
    bank_write($sformatf("BANK_WRITE of profile 5, lane %0d, bad parity", parity_lane), 4'(parity_lane),
               PARITY_PROFILE, word);

    // Words as stored
    bank_check("BANK_READ of the bad word", parity_lane, PARITY_PROFILE, word);
    lane = (parity_lane + 1 + pick(7)) % 8;
    bank_check("BANK_READ of profile 5", lane, PARITY_PROFILE, profile_word(PARITY_PROFILE, lane));
    lane = pick(8);
    bank_check("BANK_READ of profile 1", lane, 1, profile_word(1, lane));
  endtask

  // One PROFILE_LOAD, aimed so that every lane has answered its stage with
  // the target number of the pass's increments granted
  task automatic load_trial(input int target_position, input int profile, input bit bad);
    logic [31:0] data;
    logic [31:0] unused;
    logic [31:0] expected;
    logic [7:0]  mask;
    int          lane;
    int          start;
    int          aim;
    int          accept_cycle;
    int          delay;
    bit          found;
    string       name;

    name = $sformatf("load %0d, profile %0d", loads, profile);
    mask = bad ? 8'd1 << parity_lane : 8'd0;
    wait_pass_start(found);
    if (!found) return;
    start = pass_start_cycle;
    delay = load_delay;
    aim   = start + send_offset + target_position - 1 - delay + load_lead[target_position];
    commit_due = !bad;
    if (!bad) begin
      load_profile = profile;
    end
    send_timed_command(cycle_start(aim) + 0.3 * period_ns, PROFILE_LOAD, TARGET_ALL, 16'(profile), 0, 0,
                       accept_cycle);
    get_reply(name, PROFILE_LOAD, TARGET_ALL, 0, bad ? PARITY : OK, mask, data, unused);
    loads++;
    if (!trial_seen) begin
      fail({name, ": the lanes never all answered the stage"});
      trial_armed = 1'b0;
      return;
    end
    load_delay = trial_issue_cycle - accept_cycle;

    // A stage on the bus during the increments delays the rest of them by a
    // cycle, so later positions need a later load.
    if (load_delay == delay && trial_position < target_position) begin
      load_lead[target_position]++;
    end else if (load_delay == delay && trial_position > target_position) begin
      load_lead[target_position]--;
    end

    // One lane through the port before the next pass, then the top's status
    if (bad) begin
      parity_position = trial_position;
      failed_mask     = mask;
    end else begin
      good_loads++;
      load_met[trial_position]++;
      active_profile = profile;
      lane           = pick(8);
      read_register({name, ", GAIN_SKEW"}, 4'(lane), GAIN_SKEW, data);
      expected = {profile_skew[profile][lane], profile_gain[profile][lane]};
      if (data !== expected) begin
        fail($sformatf("%s: GAIN_SKEW of lane %0d reads %h, the profile holds %h", name, lane, data, expected));
      end
      read_register({name, ", OFFSET"}, 4'(lane), OFFSET, data);
      expected = {{20{profile_offset[profile][lane][11]}}, profile_offset[profile][lane]};
      if (data !== expected) begin
        fail($sformatf("%s: OFFSET of lane %0d reads %h, the profile holds %h", name, lane, data, expected));
      end
    end
    read_register({name, ", STATUS"}, TARGET_TOP, STATUS, data);
    if (data[23:16] !== failed_mask || data[12:8] !== 5'(active_profile)) begin
      fail($sformatf("%s: STATUS gives profile %0d and failed lanes %h, expected profile %0d and %h", name,
                     data[12:8], data[23:16], active_profile, failed_mask));
    end
  endtask

  // ---- Save trials ------------------------------------------------------------
  int save_met [10];
  int saves      = 0;
  int saves_held = 0;
  int saves_flat = 0;
  int save_delay = 12;
  int save_lead [10];

  // When lane m held the set, as text: after the pass count given or one
  // more, else after the last other count that fits
  function automatic string held_after(input int m, input logic [43:0] set, input int passes);
    bit at_count;
    bit at_next;
    int other = -1;
    at_count = passes < history[m].size() && history[m][passes] === set;
    at_next  = passes + 1 < history[m].size() && history[m][passes + 1] === set;
    if (at_count && at_next) return $sformatf("after %0d or %0d passes", passes, passes + 1);
    if (at_next) return $sformatf("after %0d passes", passes + 1);
    if (at_count) return $sformatf("after %0d passes", passes);
    for (int k = 0; k < history[m].size(); k++) begin
      if (history[m][k] === set) other = k;
    end
    if (other >= 0) return $sformatf("after %0d passes", other);
    return "after no pass";
  endfunction

  function automatic string lanes_held_after(input logic [45:0] word [8], input int passes);
    string text  = "";
    string group;
    string held;
    int    first = 0;
    for (int m = 1; m <= 8; m++) begin
      held = held_after(first, word[first][43:0], passes);
      if (m == 8 || held_after(m, word[m][43:0], passes) != held) begin
        group = (m - 1 == first) ? $sformatf("lane %0d", first) : $sformatf("lanes %0d to %0d", first, m - 1);
        text  = {text, (first > 0) ? ", " : "", group, " ", held};
        first = m;
      end
    end
    return text;
  endfunction

  function automatic bit saved_after(input int passes, input logic [45:0] word [8]);
    for (int m = 0; m < 8; m++) begin
      if (passes >= history[m].size() || history[m][passes] !== word[m][43:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit histories_reach(input int passes);
    for (int m = 0; m < 8; m++) begin
      if (history[m].size() <= passes) return 1'b0;
    end
    return 1'b1;
  endfunction

  // One PROFILE_SAVE, aimed to reach the issue stage with the target number
  // of the pass's increments granted, then the profile read back in every lane
  task automatic save_trial(input int target_position);
    logic [31:0] data;
    logic [31:0] data_high;
    logic [45:0] word [8];
    longint      gain_move;
    longint      skew_move;
    int          profile;
    int          start;
    int          aim;
    int          accept_cycle;
    int          delay;
    int          passes;
    int          waited;
    bit          early_moved;
    bit          late_moved;
    bit          found;
    string       name;

    profile = 1 + saves % (BANK_PROFILES - 1);
    name    = $sformatf("save %0d, profile %0d", saves, profile);
    wait_pass_start(found);
    if (!found) return;
    start = pass_start_cycle;
    delay = save_delay;
    aim   = start + send_offset + target_position - 1 - delay + save_lead[target_position];
    send_timed_command(cycle_start(aim) + 0.3 * period_ns, PROFILE_SAVE, TARGET_ALL, 16'(profile), 0, 0,
                       accept_cycle);
    get_response(name, PROFILE_SAVE, TARGET_ALL, 0, data);
    saves++;
    if (!trial_seen) begin
      fail({name, ": the save never reached the issue stage"});
      trial_armed = 1'b0;
      return;
    end
    save_delay = trial_issue_cycle - accept_cycle;
    if (save_delay == delay && trial_position < target_position) begin
      save_lead[target_position]++;
    end else if (save_delay == delay && trial_position > target_position) begin
      save_lead[target_position]--;
    end
    if (trial_held > 0) begin
      saves_held++;
    end
    name = $sformatf("%s at position %0d", name, trial_position);

    // Words as saved, parity included
    for (int m = 0; m < 8; m++) begin
      send_command(BANK_READ, 4'(m), 16'(profile), 0, 0);
      get_reply($sformatf("%s, BANK_READ of lane %0d", name, m), BANK_READ, 4'(m), 2, OK, 8'd0, data, data_high);
      word[m] = {data_high[13:0], data};
      if (data_high[31:14] !== 18'd0 || word[m][44] !== ^word[m][21:0] || word[m][45] !== ^word[m][43:22]) begin
        fail($sformatf("%s: lane %0d reads %h, the parity of its set is %b", name, m, {data_high, data},
                       {^word[m][43:22], ^word[m][21:0]}));
      end
    end

    // One pass count for every lane: the count when the save reached the
    // executor, or one more where the pass in progress completed first
    gain_move = -expect_gain_sum;
    skew_move = -expect_skew_sum;
    for (int m = 0; m < 8; m++) begin
      gain_move += longint'(word[m][27:12]);
      skew_move += longint'($signed(word[m][43:28]));
    end
    if (!saved_after(trial_passes, word) && !saved_after(trial_passes + 1, word)) begin
      passes = -1;
      for (int k = 0; k < history[0].size(); k++) begin
        if (saved_after(k, word)) passes = k;
      end
      if (passes >= 0) begin
        fail($sformatf("%s: every lane saved its set after %0d passes, the save met pass %0d", name, passes,
                       trial_passes + 1));
      end else begin
        fail({$sformatf("%s: no pass count fits the saved sets of every lane", name),
              $sformatf(" (%s), the gain and skew sums moved by %0d and %0d LSB", lanes_held_after(word, trial_passes),
                        gain_move, skew_move)});
      end
    end
    if (gain_move != 0 || skew_move != 0) begin
      fail({$sformatf("%s: the saved gains and skews sum to %0d and %0d,", name, expect_gain_sum + gain_move,
                      expect_skew_sum + skew_move),
            $sformatf(" the loop's %0d and %0d (moved by %0d and %0d LSB)", expect_gain_sum, expect_skew_sum,
                      gain_move, skew_move)});
    end

    // A save held inside a pass whose increments left every lane on one side
    // of it unchanged stores a whole pass's set even if issued at once, so it
    // does not count for its position.
    if (trial_position >= 1 && trial_position <= 7) begin
      waited = 0;
      while (!histories_reach(trial_passes + 1) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!histories_reach(trial_passes + 1)) begin
        fail($sformatf("%s: pass %0d never delivered its last increment", name, trial_passes + 1));
        return;
      end
      early_moved = 1'b0;
      late_moved  = 1'b0;
      for (int m = 0; m < 8; m++) begin
        if (m < trial_position) begin
          early_moved |= history[m][trial_passes + 1] !== history[m][trial_passes];
        end else begin
          late_moved |= history[m][trial_passes + 1] !== history[m][trial_passes];
        end
      end
      if (!early_moved || !late_moved) begin
        saves_flat++;
        return;
      end
    end
    save_met[trial_position]++;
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

    if (!$value$plusargs("test=%s", test)) begin
      test = "write";
    end
    write_test = test == "write";
    load_test  = test == "commit";
    save_test  = test == "save";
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
    $display("test %s, seed %0d, core_clk %0.3f ns, WINDOW_LOG2 %0d, input period %0d cycles, sg %0d, sc %0d", test,
             seed, period_ns, window_log2, input_period, step_gain, step_skew);
    if (!write_test && !load_test && !save_test) begin
      fail({"unknown test ", test, ", expected write, commit or save"});
    end
    if (input_period < 8 || input_period > 64 || (1 << window_log2) % input_period != 0) begin
      fail("the input period must be 8 to 64 cycles and divide the window");
    end
    make_tones();
    for (int m = 0; m < 8; m++) begin
      write_cycle[m]     = -1;
      loop_read_cycle[m] = -1;
      commit_pending[m]  = 1'b0;
      for (int r = 0; r < 3; r++) pending[m][r] = 1'b0;
    end
    for (int p = 0; p < 10; p++) begin
      load_met[p]  = 0;
      load_lead[p] = 0;
      save_met[p]  = 0;
      save_lead[p] = 0;
      for (int k = 0; k < KINDS; k++) met[k][p] = 0;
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
    if (load_test) begin
      store_profiles();
    end
    if (save_test) begin
      for (int m = 0; m < 8; m++) history[m].push_back({model_skew[m], model_gain[m], model_offset[m]});
      history_open = 1'b1;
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
    for (int kind = 0; kind < KINDS && passes_whole >= 2 && write_test; kind++) begin
      for (int position = 1; position <= 8; position++) begin
        for (int attempt = 0; attempt < ATTEMPTS && met[kind][position] == 0; attempt++) begin
          trial(kind, position);
        end
      end
    end

    // A load ready after every increment of a pass, then one that fails parity
    // while the pass sends its increments
    for (int position = 1; position <= 8 && passes_whole >= 2 && load_test; position++) begin
      load_lead[position] = load_lead[position - 1];
      for (int attempt = 0; attempt < ATTEMPTS && load_met[position] == 0; attempt++) begin
        load_trial(position, 1 + good_loads % LOAD_PROFILES, 1'b0);
      end
    end
    for (int attempt = 0; attempt < ATTEMPTS && passes_whole >= 2 && load_test
                          && (parity_position < 1 || parity_position > 8); attempt++) begin
      load_trial(pick_range(2, 7), PARITY_PROFILE, 1'b1);
    end

    // A save before the first increment of a pass and after each of them
    for (int position = 0; position <= 8 && passes_whole >= 2 && save_test; position++) begin
      if (position > 0) save_lead[position] = save_lead[position - 1];
      for (int attempt = 0; attempt < ATTEMPTS && save_met[position] == 0; attempt++) begin
        save_trial(position);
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
    if (load_test) begin
      positions = 0;
      for (int position = 1; position <= 8; position++) begin
        if (load_met[position] == 0) begin
          fail($sformatf("no commit became ready after increment %0d of a pass", position));
        end else begin
          positions++;
        end
      end
      if (parity_position < 1 || parity_position > 8) begin
        fail("no load with a parity error met the increments of a pass");
      end
      if (commits != good_loads) begin
        fail($sformatf("%0d COMMITs for %0d loads that passed their stage", commits, good_loads));
      end
      $display("loads: positions met %0d of 8, before the increments %0d, after them %0d, parity error at %0d",
               positions, load_met[0], load_met[9], parity_position);
      $display("loads %0d, whole passes %0d, empty passes %0d, sum checks %0d and %0d from a commit, %0.1f us",
               loads, passes_whole, passes_empty, quiet_checks, commit_sum_checks, $realtime / 1000.0);
      $display("longest hold of a ready commit %0d cycles", held_most);
    end
    if (save_test) begin
      positions = 0;
      for (int position = 0; position <= 8; position++) begin
        if (save_met[position] == 0 && position == 0) begin
          fail("no save reached the issue stage before the first increment of a pass");
        end else if (save_met[position] == 0) begin
          fail($sformatf("no save reached the issue stage after increment %0d of a pass", position));
        end else begin
          positions++;
        end
      end
      $display("saves: positions met %0d of 9, after the pass %0d, on a pass that left one side unchanged %0d",
               positions, save_met[9], saves_flat);
      $display({$sformatf("saves %0d, held %0d, whole passes %0d, empty passes %0d,", saves, saves_held, passes_whole,
                          passes_empty),
                $sformatf(" sum checks %0d, longest hold %0d cycles, %0.1f us", quiet_checks, held_most,
                          $realtime / 1000.0)});
    end
    for (int kind = 0; kind < KINDS && write_test; kind++) begin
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
    if (write_test) begin
      $display("trials %0d, whole passes %0d, empty passes %0d, sum checks %0d, longest hold %0d cycles, %0.1f us",
               trials, passes_whole, passes_empty, quiet_checks, held_most, $realtime / 1000.0);
    end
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
