// ----------------------------------------------------------------------------
// tiac_lane_lockstep_tb.sv: lane against the base release's lane
// ----------------------------------------------------------------------------
module tiac_lane_lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---- Request codes and registers ------------------------------------------
  localparam logic [3:0] OP_REG_WRITE  = 4'h1;
  localparam logic [3:0] OP_REG_READ   = 4'h2;
  localparam logic [3:0] OP_BANK_WRITE = 4'h3;
  localparam logic [3:0] OP_BANK_READ  = 4'h4;
  localparam logic [3:0] OP_STAGE      = 4'h5;
  localparam logic [3:0] OP_COMMIT     = 4'h6;
  localparam logic [3:0] OP_SAVE       = 4'h7;
  localparam logic [3:0] OP_CAP_START  = 4'h8;
  localparam logic [3:0] OP_CAP_READ   = 4'h9;
  localparam logic [3:0] OP_INCREMENT  = 4'hA;
  localparam logic [3:0] OP_RESTART    = 4'hB;

  localparam int REG_OFFSET  = 0;
  localparam int REG_GAIN    = 1;
  localparam int REG_SKEW    = 2;
  localparam int REG_WINDOW  = 3;
  localparam int REG_STATUS  = 8;

  // ---- Timing of the lane ---------------------------------------------------
  localparam real RESET_NS      = 40.0;
  localparam int  CAPTURE_BUSY  = 513;
  localparam int  SETTLE        = 16;
  localparam int  SNAPSHOT_LAG  = 7;
  localparam int  RESPONSE_WAIT = 12;
  localparam int  MAX_SPACING   = 5;
  localparam int  LONG_LOG2     = 16;

  // Full-scale traffic of the long window
  localparam int  FULL_RANDOM   = 0;
  localparam int  FULL_HIGH     = 1;
  localparam int  FULL_LOW      = 2;
  localparam int  FULL_SIGNS    = 3;

  // ---- Ports ----------------------------------------------------------------
  logic         core_clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [191:0] raw_data;
  logic         raw_valid;
  logic [55:0]  nbr_data;
  logic         nbr_valid;
  logic         ctl_valid;
  logic [3:0]   ctl_op;
  logic         ctl_src;
  logic         ctl_epoch;
  logic [8:0]   ctl_addr;
  logic [47:0]  ctl_wdata;

  wire  [7:0]   lane_scan_out;
  wire  [27:0]  lane_corr_data;
  wire          lane_corr_valid;
  wire          lane_rsp_valid;
  wire          lane_rsp_src;
  wire          lane_rsp_epoch;
  wire          lane_rsp_err;
  wire  [63:0]  lane_rsp_data;
  wire          lane_rsp_window;

  wire  [7:0]   base_scan_out;
  wire  [27:0]  base_corr_data;
  wire          base_corr_valid;
  wire          base_rsp_valid;
  wire          base_rsp_src;
  wire          base_rsp_epoch;
  wire          base_rsp_err;
  wire  [63:0]  base_rsp_data;
  wire          base_rsp_window;

  // ---- Lanes ----------------------------------------------------------------
  tiac_lane lane (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (lane_scan_out),
    .raw_data   (raw_data),
    .raw_valid  (raw_valid),
    .corr_data  (lane_corr_data),
    .corr_valid (lane_corr_valid),
    .nbr_data   (nbr_data),
    .nbr_valid  (nbr_valid),
    .ctl_valid  (ctl_valid),
    .ctl_op     (ctl_op),
    .ctl_src    (ctl_src),
    .ctl_epoch  (ctl_epoch),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (lane_rsp_valid),
    .rsp_src    (lane_rsp_src),
    .rsp_epoch  (lane_rsp_epoch),
    .rsp_err    (lane_rsp_err),
    .rsp_data   (lane_rsp_data),
    .rsp_window (lane_rsp_window)
  );

  base_tiac_lane base_lane (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (base_scan_out),
    .raw_data   (raw_data),
    .raw_valid  (raw_valid),
    .corr_data  (base_corr_data),
    .corr_valid (base_corr_valid),
    .nbr_data   (nbr_data),
    .nbr_valid  (nbr_valid),
    .ctl_valid  (ctl_valid),
    .ctl_op     (ctl_op),
    .ctl_src    (ctl_src),
    .ctl_epoch  (ctl_epoch),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (base_rsp_valid),
    .rsp_src    (base_rsp_src),
    .rsp_epoch  (base_rsp_epoch),
    .rsp_err    (base_rsp_err),
    .rsp_data   (base_rsp_data),
    .rsp_window (base_rsp_window)
  );

  // ---- Run state ------------------------------------------------------------
  real             period_ns;
  int              seed;
  int              cycle_limit;
  int              reset_cycles;
  int              cycle;
  bit              started;
  bit              comparing;
  longint unsigned prng;
  event            cycle_done;

  // Inputs of the next cycle
  logic            reset_request;
  bit              next_valid;
  logic [3:0]      next_op;
  logic [8:0]      next_addr;
  logic [47:0]     next_wdata;
  int              gap_left;
  int              extreme_left;
  int              nbr_gap_left;
  int              full_scale;

  // What the requests did, as far as the scenarios need it
  bit              parity_good [32];
  bit              staged_valid;
  int              staged_profile;
  int              active_profile;
  int              last_commit;
  bit              capture_written;
  bit              capture_allowed;
  int              last_request;
  int              reset_guard;

  typedef struct {
    int         id;
    logic [3:0] op;
    int         cycle;
  } request_t;

  request_t        open_requests [$];
  int              request_id;
  int              answered_id;
  logic [63:0]     answered_data;
  logic            answered_err;

  // ---- Counts ---------------------------------------------------------------
  longint          cycles_compared;
  longint          unknown_cycles;
  longint          pairs_compared;
  longint          responses_compared;
  int              requests_by_op [16];
  int              commits;
  int              increments;
  int              spacing_hits [1:MAX_SPACING];
  int              bursts;
  int              windows;
  int              long_windows [FULL_HIGH:FULL_SIGNS];
  int              captures;
  int              capture_words;
  int              refused_reads;
  int              resets;
  int              resets_in_traffic;
  int              resets_with_profile;
  int              resets_after_commit;

  // ---- Random numbers -------------------------------------------------------
  function automatic int unsigned rnd();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[31:0];
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic logic [13:0] rnd_corrected();
    logic [13:0] value;
    value = 14'(rnd());
    return (value == 14'h2000) ? 14'h2001 : value;
  endfunction

  // ---- Profile words --------------------------------------------------------
  function automatic bit parity_ok(logic [45:0] word);
    return !(^{word[44], word[21:0]}) && !(^{word[45], word[43:22]});
  endfunction

  function automatic logic [45:0] profile_word(bit good);
    logic [45:0] word;
    word[43:0]  = {rnd(), rnd()};
    word[44]    = ^word[21:0];
    word[45]    = ^word[43:22];
    if (!good) begin
      word[44 + rnd_range(0, 1)] ^= 1'b1;
    end
    return word;
  endfunction

  function automatic int good_profile(int avoid);
    int profile;
    for (int tries = 0; tries < 200; tries++) begin
      profile = rnd_range(1, 31);
      if (parity_good[profile] && profile != avoid) begin
        return profile;
      end
    end
    return -1;
  endfunction

  // ---- Comparison -----------------------------------------------------------
  function automatic bit differs(string port, logic [63:0] lane_value, logic [63:0] base_value);
    if (lane_value !== base_value) begin
      $display("LOCKSTEP MISMATCH cycle %0d port %s: lane %0h, base %0h", cycle, port, lane_value, base_value);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void compare_ports();
    bit bad;
    bad = 1'b0;
    bad |= differs("corr_data", 64'(lane_corr_data), 64'(base_corr_data));
    bad |= differs("corr_valid", 64'(lane_corr_valid), 64'(base_corr_valid));
    bad |= differs("rsp_valid", 64'(lane_rsp_valid), 64'(base_rsp_valid));
    bad |= differs("rsp_src", 64'(lane_rsp_src), 64'(base_rsp_src));
    bad |= differs("rsp_epoch", 64'(lane_rsp_epoch), 64'(base_rsp_epoch));
    bad |= differs("rsp_err", 64'(lane_rsp_err), 64'(base_rsp_err));
    bad |= differs("rsp_data", lane_rsp_data, base_rsp_data);
    bad |= differs("rsp_window", 64'(lane_rsp_window), 64'(base_rsp_window));
    if (bad) begin
      $display("BENCH FAIL cycle %0d: the lane differs from the base lane", cycle);
      $error("lock-step mismatch");
      $finish;
    end
    cycles_compared++;
    if ($isunknown({base_corr_data, base_corr_valid, base_rsp_valid, base_rsp_src, base_rsp_epoch, base_rsp_err,
                    base_rsp_data, base_rsp_window})) begin
      unknown_cycles++;
    end
    if (base_corr_valid === 1'b1) pairs_compared++;
    if (base_rsp_valid === 1'b1) responses_compared++;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("lock-step bench");
    $finish;
  endfunction

  // ---- Responses ------------------------------------------------------------
  logic base_window_last;

  function automatic void observe();
    request_t request;
    if (base_rsp_window !== base_window_last) begin
      if (comparing && cycle > reset_guard) windows++;
      base_window_last = base_rsp_window;
    end
    if (base_rsp_valid === 1'b1 && open_requests.size() > 0) begin
      request       = open_requests.pop_front();
      answered_id   = request.id;
      answered_data = base_rsp_data;
      answered_err  = base_rsp_err;
      if (request.op == OP_CAP_READ) begin
        if (base_rsp_err === 1'b1) refused_reads++;
        else capture_words++;
      end
    end
  endfunction

  // ---- Request effects ------------------------------------------------------
  function automatic void note_request(logic [3:0] op, logic [8:0] addr, logic [47:0] wdata);
    request_t request;
    request_id++;
    request.id    = request_id;
    request.op    = op;
    request.cycle = cycle;
    open_requests.push_back(request);
    requests_by_op[op]++;
    last_request = cycle;
    unique case (op)
      OP_BANK_WRITE: parity_good[addr[4:0]] = parity_ok(wdata[45:0]);
      OP_SAVE:       parity_good[addr[4:0]] = 1'b1;
      OP_STAGE: begin
        staged_valid   = parity_good[addr[4:0]];
        staged_profile = addr[4:0];
      end
      OP_COMMIT: begin
        if (staged_valid) begin
          active_profile = staged_profile;
          last_commit    = cycle;
        end
        staged_valid = 1'b0;
      end
      OP_INCREMENT: increments++;
      default: ;
    endcase
  endfunction

  // ---- Cycle ----------------------------------------------------------------
  // Inputs are driven and outputs compared at the falling edge, so the inputs
  // of one cycle are taken at the rising edge that ends it.
  // Words and neighbours that drive every sum of a window to its largest
  // magnitude, with no gap
  function automatic void drive_full_scale();
    logic [13:0] high;
    logic [13:0] low;
    high      = 14'sd8191;
    low       = -14'sd8191;
    raw_valid = 1'b1;
    nbr_valid = 1'b1;
    for (int position = 0; position < 16; position++) begin
      unique case (full_scale)
        FULL_HIGH: raw_data[12*position +: 12] = 12'h7FF;
        FULL_LOW:  raw_data[12*position +: 12] = 12'h800;
        default:   raw_data[12*position +: 12] = (rnd() & 1) ? 12'h7FF : 12'h800;
      endcase
    end
    if (full_scale == FULL_SIGNS) begin
      for (int neighbour = 0; neighbour < 4; neighbour++) nbr_data[14*neighbour +: 14] = (rnd() & 1) ? high : low;
    end else begin
      nbr_data = {high, low, high, low};
    end
  endfunction

  function automatic void drive_traffic();
    if (full_scale != FULL_RANDOM) begin
      drive_full_scale();
      return;
    end
    if (gap_left > 0) begin
      raw_valid = 1'b0;
      gap_left--;
    end else if (rnd_range(0, 15) == 0) begin
      raw_valid = 1'b0;
      gap_left  = rnd_range(0, 7);
    end else begin
      raw_valid = 1'b1;
    end

    if (extreme_left > 0) begin
      extreme_left--;
    end else if (rnd_range(0, 31) == 0) begin
      extreme_left = rnd_range(1, 4);
    end
    for (int position = 0; position < 16; position++) begin
      if (extreme_left > 0) raw_data[12*position +: 12] = (rnd() & 1) ? 12'h7FF : 12'h800;
      else raw_data[12*position +: 12] = 12'(rnd());
    end

    if (nbr_gap_left > 0) begin
      nbr_valid = 1'b0;
      nbr_gap_left--;
    end else if (rnd_range(0, 11) == 0) begin
      nbr_valid    = 1'b0;
      nbr_gap_left = rnd_range(0, 5);
    end else begin
      nbr_valid = 1'b1;
    end
    nbr_data = {rnd_corrected(), rnd_corrected(), rnd_corrected(), rnd_corrected()};
  endfunction

  function automatic void cycle_work();
    cycle++;
    if (comparing) compare_ports();
    observe();

    rst_n = !reset_request;
    drive_traffic();
    if (next_valid && !reset_request) begin
      ctl_valid = 1'b1;
      ctl_op    = next_op;
      ctl_addr  = next_addr;
      ctl_wdata = next_wdata;
      note_request(next_op, next_addr, next_wdata);
    end else begin
      ctl_valid = 1'b0;
      ctl_op    = 4'(rnd());
      ctl_addr  = 9'(rnd());
      ctl_wdata = {rnd(), rnd()};
    end
    ctl_src    = rnd() & 1;
    ctl_epoch  = rnd() & 1;
    next_valid = 1'b0;
  endfunction

  always @(negedge core_clk) begin
    if (started) begin
      cycle_work();
      -> cycle_done;
    end
  end

  // ---- Steps ----------------------------------------------------------------
  task automatic step();
    @(cycle_done);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  task automatic issue(logic [3:0] op, int addr, logic [47:0] wdata);
    next_valid = 1'b1;
    next_op    = op;
    next_addr  = 9'(addr);
    next_wdata = wdata;
    step();
  endtask

  // Register and profile requests carry random address bits above their field.
  task automatic reg_write(int register, logic [31:0] value);
    issue(OP_REG_WRITE, {5'(rnd()), 4'(register)}, {16'(rnd()), value});
  endtask

  task automatic reg_read(int register);
    issue(OP_REG_READ, {5'(rnd()), 4'(register)}, {rnd(), rnd()});
  endtask

  task automatic profile_request(logic [3:0] op, int profile, logic [47:0] wdata);
    issue(op, {4'(rnd()), 5'(profile)}, wdata);
  endtask

  task automatic increment();
    logic [47:0] wdata;
    wdata = {rnd(), rnd()};
    if (rnd_range(0, 3) != 0) begin
      wdata[11:0]  = 12'(rnd_range(-64, 64));
      wdata[27:12] = 16'(rnd_range(-512, 512));
      wdata[43:28] = 16'(rnd_range(-512, 512));
    end
    issue(OP_INCREMENT, rnd(), wdata);
  endtask

  // A request that changes no coefficient, window or staged set
  task automatic filler();
    if (rnd_range(0, 2) == 0) idle(1);
    else reg_read(rnd_range(0, 15));
  endtask

  task automatic wait_answer(int id);
    int limit;
    limit = cycle + RESPONSE_WAIT;
    while (answered_id < id) begin
      if (cycle > limit) fail($sformatf("request %0d has no response after %0d cycles", id, RESPONSE_WAIT));
      step();
    end
  endtask

  task automatic read_register(int register, output logic [31:0] value);
    int id;
    reg_read(register);
    id = request_id;
    wait_answer(id);
    value = answered_data[31:0];
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  // ---- Random requests over the whole code set ------------------------------
  task automatic random_request();
    int          pick;
    logic [31:0] value;
    pick = rnd_range(0, 99);
    if (pick < 14) begin
      value = rnd();
      if (rnd_range(0, 3) == 0) value = 32'(rnd_range(0, 31));
      reg_write((rnd_range(0, 9) < 8) ? rnd_range(0, 3) : rnd_range(4, 15), value);
    end else if (pick < 30) begin
      reg_read(rnd_range(0, 15));
    end else if (pick < 38) begin
      profile_request(OP_BANK_WRITE, rnd_range(0, 31), {2'(rnd()), profile_word(rnd_range(0, 5) != 0)});
    end else if (pick < 44) begin
      profile_request(OP_BANK_READ, rnd_range(0, 31), {rnd(), rnd()});
    end else if (pick < 50) begin
      profile_request(OP_STAGE, rnd_range(0, 31), {rnd(), rnd()});
    end else if (pick < 56) begin
      issue(OP_COMMIT, rnd(), {rnd(), rnd()});
    end else if (pick < 60) begin
      profile_request(OP_SAVE, rnd_range(0, 31), {rnd(), rnd()});
    end else if (pick < 62 && capture_allowed) begin
      issue(OP_CAP_START, rnd(), {rnd(), rnd()});
    end else if (pick < 70 && capture_written) begin
      issue(OP_CAP_READ, rnd(), {rnd(), rnd()});
    end else if (pick < 84) begin
      increment();
    end else if (pick < 90) begin
      issue(OP_RESTART, rnd(), {rnd(), rnd()});
    end else if (pick < 96) begin
      issue(4'(rnd_range(0, 4) == 0 ? 0 : rnd_range(12, 15)), rnd(), {rnd(), rnd()});
    end else begin
      idle(1);
    end
  endtask

  task automatic episode_traffic(int cycles);
    int stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      if (rnd_range(0, 9) < 6) random_request();
      else idle(1);
    end
  endtask

  // ---- Commit and increment spacing -----------------------------------------
  // A profile is staged and committed in cycle t, and increments follow in
  // cycle t + spacing alone, or in every cycle t + 1 to t + 5 (a burst).
  task automatic commit_then_increment(int spacing, bit burst, output int profile);
    profile = good_profile(active_profile);
    if (profile < 0) fail("no profile with good parity left to stage");
    profile_request(OP_STAGE, profile, {rnd(), rnd()});
    repeat (rnd_range(0, 3)) filler();
    issue(OP_COMMIT, rnd(), {rnd(), rnd()});
    for (int offset = 1; offset <= MAX_SPACING; offset++) begin
      if (burst || offset == spacing) increment();
      else filler();
    end
  endtask

  task automatic episode_spacing(int spacing, bit burst);
    int          profile;
    logic [31:0] status;
    commit_then_increment(spacing, burst, profile);
    read_status(status);
    if (status[6:2] !== 5'(profile)) begin
      fail($sformatf("profile %0d was committed, but STATUS gives active profile %0h", profile, status[6:2]));
    end
    commits++;
    if (burst) bursts++;
    else spacing_hits[spacing]++;
  endtask

  // ---- Resets ---------------------------------------------------------------
  task automatic lane_reset();
    int since_commit;
    since_commit = cycle - last_commit;
    resets++;
    if (raw_valid && cycle - last_request <= 3) resets_in_traffic++;
    if (active_profile != 0) resets_with_profile++;
    if (since_commit <= MAX_SPACING + 1) resets_after_commit++;

    // rst_n clears rsp_window, which is no window end
    reset_guard    = cycle + reset_cycles + 4;
    reset_request  = 1'b1;
    staged_valid   = 1'b0;
    active_profile = 0;
    idle(reset_cycles);
    reset_request = 1'b0;
    idle(1);
    open_requests.delete();
    answered_id = request_id;
  endtask

  // Kind 0: in random traffic; 1: cycles after a commit and its increments;
  // 2: a committed profile active for a while.
  task automatic episode_reset(int kind);
    int          profile;
    logic [31:0] status;
    unique case (kind)
      0: begin
        episode_traffic(rnd_range(8, 40));
        random_request();
      end
      1: begin
        profile = good_profile(active_profile);
        if (profile < 0) fail("no profile with good parity left to stage");
        profile_request(OP_STAGE, profile, {rnd(), rnd()});
        issue(OP_COMMIT, rnd(), {rnd(), rnd()});
        repeat (rnd_range(0, MAX_SPACING)) increment();
      end
      default: begin
        episode_spacing(rnd_range(1, MAX_SPACING), 1'b0);
        repeat (rnd_range(5, 60)) begin
          if (rnd_range(0, 2) == 0) increment();
          else filler();
        end
      end
    endcase
    lane_reset();
    read_status(status);
    if (status[6:2] !== 5'd0) fail($sformatf("STATUS gives active profile %0h after reset", status[6:2]));
  endtask

  // ---- Windows and captures -------------------------------------------------
  task automatic episode_window();
    int log2;
    int stop;
    log2 = rnd_range(0, 9);
    reg_write(REG_WINDOW, 32'(log2));
    if (log2 < 8) log2 = 8;
    stop = cycle + SETTLE + (1 << log2) + SNAPSHOT_LAG + rnd_range(8, 300);
    while (cycle < stop) begin
      if (rnd_range(0, 3) == 0) reg_read(rnd_range(4, 9));
      else idle(1);
    end
  endtask

  // A window of 2^16 cycles at full scale: the offset and gain take every word
  // to the clamp, of one sign or of random signs, and so every accumulator
  // reaches the largest sum of its longest window.
  task automatic episode_long_window(int pattern);
    int          first_window;
    int          stop;
    logic [31:0] sums [3];
    full_scale = pattern;
    reg_write(REG_SKEW, 32'd0);
    reg_write(REG_GAIN, 32'hFFFF);
    unique case (pattern)
      FULL_HIGH: reg_write(REG_OFFSET, 32'hFFFF_F800);
      FULL_LOW:  reg_write(REG_OFFSET, 32'h0000_07FF);
      default:   reg_write(REG_OFFSET, 32'd0);
    endcase
    reg_write(REG_WINDOW, 32'(LONG_LOG2));
    first_window = windows;
    stop = cycle + SETTLE + (1 << LONG_LOG2) + SNAPSHOT_LAG + 8;
    while (cycle < stop) begin
      if (rnd_range(0, 63) == 0) reg_read(rnd_range(4, 9));
      else idle(1);
    end
    for (int sum = 0; sum < 3; sum++) read_register(4 + sum, sums[sum]);
    full_scale = FULL_RANDOM;
    $display("LOCKSTEP window of 2^%0d cycles at full scale, pattern %0d: SUM_Y %h, SUM_P %h, SUM_C %h", LONG_LOG2,
             pattern, sums[0], sums[1], sums[2]);
    if (windows == first_window) fail("the long window did not end");
    long_windows[pattern]++;
    reg_write(REG_WINDOW, 32'd8);
  endtask

  task automatic episode_capture();
    logic [31:0] status;
    int          stop;
    int          edges [8] = '{0, 127, 128, 255, 256, 383, 384, 511};
    issue(OP_CAP_START, rnd(), {rnd(), rnd()});
    capture_allowed = 1'b0;
    stop = cycle + CAPTURE_BUSY + 6;
    while (cycle < stop) begin
      if (rnd_range(0, 3) == 0) issue(OP_CAP_READ, rnd(), {rnd(), rnd()});
      else if (rnd_range(0, 2) == 0) random_request();
      else idle(1);
    end
    capture_allowed = 1'b1;
    read_status(status);
    if (status[1] !== 1'b1 || status[0] !== 1'b0) fail($sformatf("STATUS %08h after a whole capture", status));
    captures++;
    capture_written = 1'b1;
    foreach (edges[index]) issue(OP_CAP_READ, edges[index], {rnd(), rnd()});
    repeat (rnd_range(8, 40)) begin
      if (rnd_range(0, 3) == 0) filler();
      else issue(OP_CAP_READ, rnd(), {rnd(), rnd()});
    end
  endtask

  // ---- Set-up ---------------------------------------------------------------
  task automatic fill_bank();
    for (int profile = 0; profile < 32; profile++) begin
      logic [45:0] word;
      word = profile_word(profile <= 8 || rnd_range(0, 5) != 0);
      profile_request(OP_BANK_WRITE, profile, {2'(rnd()), word});
    end
  endtask

  task automatic episode(int kind);
    unique case (kind)
      0, 1, 2: episode_traffic(rnd_range(20, 200));
      3:       episode_spacing(rnd_range(1, MAX_SPACING), 1'b0);
      4:       episode_spacing(0, 1'b1);
      5:       episode_window();
      6:       episode_capture();
      7:       episode_reset(0);
      8:       episode_reset(1);
      default: episode_reset(2);
    endcase
  endtask

  // ---- Clock ----------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    forever #(period_ns * 0.5 * 1ns) core_clk = !core_clk;
  end

  // ---- Run ------------------------------------------------------------------
  initial begin
    string codes;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 40000;
    prng = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    repeat (4) void'(rnd());
    reset_cycles = int'($ceil(RESET_NS / period_ns));

    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 8'd0;
    rst_n         = 1'b0;
    raw_data      = '0;
    raw_valid     = 1'b0;
    nbr_data      = '0;
    nbr_valid     = 1'b0;
    ctl_valid     = 1'b0;
    ctl_op        = '0;
    ctl_src       = 1'b0;
    ctl_epoch     = 1'b0;
    ctl_addr      = '0;
    ctl_wdata     = '0;
    reset_request = 1'b1;
    next_valid    = 1'b0;
    cycle         = 0;
    last_commit   = -1000;
    last_request  = -1000;
    reset_guard   = 0;
    request_id    = 0;
    answered_id   = 0;
    capture_allowed = 1'b1;
    base_window_last = 1'bx;
    foreach (parity_good[profile]) parity_good[profile] = 1'b0;
    foreach (requests_by_op[op]) requests_by_op[op] = 0;
    foreach (spacing_hits[spacing]) spacing_hits[spacing] = 0;
    foreach (long_windows[pattern]) long_windows[pattern] = 0;
    full_scale = FULL_RANDOM;

    // The first round of scenarios alone takes about 68,000 cycles.
    fork
      begin
        #(period_ns * (cycle_limit + 100000) * 1ns);
        fail("watchdog: simulation time ran out");
      end
    join_none

    // Registers without reset hold power-up X until the first reset has
    // flushed them, so the comparison starts at its release.
    @(negedge core_clk);
    started = 1'b1;
    idle(reset_cycles);
    reset_request = 1'b0;
    step();
    comparing = 1'b1;

    fill_bank();
    reg_write(REG_WINDOW, 32'd8);

    // Every scenario once, then random episodes
    episode_capture();
    episode_window();
    for (int spacing = 1; spacing <= MAX_SPACING; spacing++) episode_spacing(spacing, 1'b0);
    episode_spacing(0, 1'b1);
    episode_reset(0);
    episode_reset(1);
    episode_reset(2);
    episode_traffic(200);
    episode_long_window(FULL_HIGH + seed % 3);
    while (cycle < cycle_limit) episode(rnd_range(0, 9));
    idle(20);

    $display("LOCKSTEP cycles %0d compared, %0d with X, %0d valid pairs, %0d responses", cycles_compared,
             unknown_cycles, pairs_compared, responses_compared);
    codes = "";
    for (int op = 0; op < 16; op++) codes = {codes, $sformatf(" %0d", requests_by_op[op])};
    $display("LOCKSTEP requests by code 0 to 15:%s", codes);
    $display("LOCKSTEP commits %0d, increments %0d, bursts %0d", commits, increments, bursts);
    for (int spacing = 1; spacing <= MAX_SPACING; spacing++) begin
      $display("LOCKSTEP increment at commit + %0d: %0d", spacing, spacing_hits[spacing]);
    end
    $display("LOCKSTEP windows of 2^%0d cycles at full scale: %0d high, %0d low, %0d random signs", LONG_LOG2,
             long_windows[FULL_HIGH], long_windows[FULL_LOW], long_windows[FULL_SIGNS]);
    $display("LOCKSTEP windows %0d, captures %0d, capture words read %0d, reads refused %0d", windows, captures,
             capture_words, refused_reads);
    $display("LOCKSTEP resets %0d, %0d cycles each: %0d in traffic, %0d with a profile active, %0d after a commit",
             resets, reset_cycles, resets_in_traffic, resets_with_profile, resets_after_commit);

    // An X that both lanes show compares equal and proves nothing.
    if (unknown_cycles != 0) fail($sformatf("the base lane gave X on a compared port in %0d cycles", unknown_cycles));
    if (long_windows[FULL_HIGH] + long_windows[FULL_LOW] + long_windows[FULL_SIGNS] == 0) begin
      fail("no window at full scale");
    end
    if (commits == 0 || increments == 0 || bursts == 0 || windows == 0 || captures == 0 || capture_words == 0
        || refused_reads == 0 || resets == 0 || resets_in_traffic == 0 || resets_with_profile == 0
        || resets_after_commit == 0) begin
      fail("a scenario was never reached");
    end
    for (int spacing = 1; spacing <= MAX_SPACING; spacing++) begin
      if (spacing_hits[spacing] == 0) fail($sformatf("no increment at commit + %0d", spacing));
    end
    for (int op = 0; op < 16; op++) begin
      if (requests_by_op[op] == 0) fail($sformatf("request code %0h was never sent", op));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
