// ----------------------------------------------------------------------------
// tiac_deep_lane_lockstep_tb.sv: deep-capture lane against the engine's lane
// ----------------------------------------------------------------------------
module tiac_deep_lane_lockstep_tb;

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

  // ---- Timing of the lanes --------------------------------------------------
  localparam real RESET_NS         = 40.0;
  localparam int  ENGINE_WORDS     = 512;
  localparam int  RECORD_WORDS     = 2048;
  localparam int  RESPONSE_LATENCY = 3;
  localparam int  SETTLE           = 16;
  localparam int  SNAPSHOT_LAG     = 7;
  localparam int  RESPONSE_WAIT    = 12;
  localparam int  MAX_SPACING      = 5;
  localparam int  LONG_LOG2        = 16;
  localparam int  SWEEP            = 8;

  // A mismatch does not stop the run at once, so that a few of them show.
  localparam int  SHOWN_MISMATCHES = 8;
  localparam int  MISMATCH_DRAIN   = 64;

  // Full-scale traffic of the long window
  localparam int  FULL_RANDOM   = 0;
  localparam int  FULL_HIGH     = 1;
  localparam int  FULL_LOW      = 2;
  localparam int  FULL_SIGNS    = 3;

  // Rounded values at the clamp edges, tried in the capture record
  localparam int  EDGES         = 6;
  localparam int  EDGE_ROUNDED [EDGES] = '{8190, 8191, 8192, -8190, -8191, -8192};
  localparam int  EDGE_HOLD     = 24;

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
  logic [10:0]  ctl_addr;
  logic [47:0]  ctl_wdata;

  wire  [7:0]   deep_scan_out;
  wire  [27:0]  deep_corr_data;
  wire          deep_corr_valid;
  wire          deep_rsp_valid;
  wire          deep_rsp_src;
  wire          deep_rsp_epoch;
  wire          deep_rsp_err;
  wire  [63:0]  deep_rsp_data;
  wire          deep_rsp_window;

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
  tiac_deep_lane deep_lane (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (deep_scan_out),
    .raw_data   (raw_data),
    .raw_valid  (raw_valid),
    .corr_data  (deep_corr_data),
    .corr_valid (deep_corr_valid),
    .nbr_data   (nbr_data),
    .nbr_valid  (nbr_valid),
    .ctl_valid  (ctl_valid),
    .ctl_op     (ctl_op),
    .ctl_src    (ctl_src),
    .ctl_epoch  (ctl_epoch),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (deep_rsp_valid),
    .rsp_src    (deep_rsp_src),
    .rsp_epoch  (deep_rsp_epoch),
    .rsp_err    (deep_rsp_err),
    .rsp_data   (deep_rsp_data),
    .rsp_window (deep_rsp_window)
  );

  // The engine takes the low nine address bits, as its own port does.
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
    .ctl_addr   (ctl_addr[8:0]),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (base_rsp_valid),
    .rsp_src    (base_rsp_src),
    .rsp_epoch  (base_rsp_epoch),
    .rsp_err    (base_rsp_err),
    .rsp_data   (base_rsp_data),
    .rsp_window (base_rsp_window)
  );

  // ---- Capture word of each cycle -------------------------------------------
  // The record model takes the word that the engine's capture unit would
  // write in this cycle, from the engine's own capture inputs.
  wire  [63:0]  engine_word = {base_lane.u_capture.tag_delay[5], base_lane.u_capture.corr_sat,
                               base_lane.u_capture.corr_valid, base_lane.u_capture.corr_data,
                               base_lane.u_capture.raw_pair};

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
  logic [10:0]     next_addr;
  logic [47:0]     next_wdata;
  int              gap_left;
  int              extreme_left;
  int              nbr_gap_left;
  int              full_scale;
  bit              edge_mode;
  logic [11:0]     edge_sample;
  logic [11:0]     edge_other;
  int              edge_word;

  // What the requests did, as far as the scenarios need it
  bit              parity_good [32];
  bit              staged_valid;
  int              staged_profile;
  int              active_profile;
  int              last_commit;
  bit              record_written;
  bit              capture_allowed;
  int              last_request;
  int              reset_guard;

  typedef struct {
    int          id;
    logic [3:0]  op;
    logic [10:0] addr;
    int          cycle;
  } request_t;

  request_t        open_requests [$];
  int              request_id;
  int              answered_id;
  logic [63:0]     answered_data;

  // ---- Record model ---------------------------------------------------------
  // A start sent in cycle c takes effect in cycle c + 2 and writes the word
  // of cycle c + 2 + k into word k in cycle c + 3 + k. rst_n low in cycle x
  // stops the record from cycle x + 2. A record of N words runs up to cycle
  // c + N + 2 and is complete from c + N + 3.
  int              start_requests [$];
  int              reset_lows [$];
  logic [2:0]      low_history;
  logic [63:0]     previous_word;
  logic [63:0]     record [RECORD_WORDS];

  // ---- Counts ---------------------------------------------------------------
  longint          cycles_compared;
  longint          unknown_cycles;
  longint          pairs_compared;
  longint          responses_compared;
  int              mismatches;
  int              first_mismatch;
  int              requests_by_op [16];
  int              commits;
  int              increments;
  int              spacing_hits [1:MAX_SPACING];
  int              bursts;
  int              windows;
  int              long_windows [FULL_HIGH:FULL_SIGNS];
  int              short_full_windows;
  int              edge_reads [2][EDGES];
  int              captures;
  int              restarts;
  int              capture_words;
  int              refused_reads;
  bit              words_seen [RECORD_WORDS];
  int              model_words;
  int              model_status;
  int              excluded_status;
  int              excluded_reads;
  int              excluded_first;
  int              excluded_last;
  int              status_offsets_seen;
  int              resets;
  int              resets_in_traffic;
  int              resets_with_profile;
  int              resets_after_commit;
  int              resets_in_capture;
  int              resets_in_long_capture;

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

  // ---- Record model ---------------------------------------------------------
  function automatic void capture_state(int at, output bit live, output int start);
    int last_start;
    int last_reset;
    last_start = -1000000;
    last_reset = -1000000;
    foreach (start_requests[index]) begin
      if (start_requests[index] + 2 <= at && start_requests[index] > last_start) last_start = start_requests[index];
    end
    foreach (reset_lows[index]) begin
      if (reset_lows[index] + 2 <= at && reset_lows[index] > last_reset) last_reset = reset_lows[index];
    end
    live  = last_start > last_reset;
    start = last_start;
  endfunction

  // {record complete, capture running} in cycle at, for a record of words
  function automatic logic [1:0] expected_status(int at, int words);
    bit live;
    int start;
    capture_state(at, live, start);
    if (!live) return 2'b00;
    return (at <= start + words + 2) ? 2'b01 : 2'b10;
  endfunction

  function automatic bit differ_by_design(int at);
    return expected_status(at, ENGINE_WORDS) != expected_status(at, RECORD_WORDS);
  endfunction

  // The write of this cycle comes from the word of the cycle before, and
  // rst_n low two cycles ago has cleared it. low_history holds rst_n low in
  // the last three cycles, the latest in bit 0.
  function automatic void record_cycle();
    bit live;
    int start;
    int word;
    capture_state(cycle - 1, live, start);
    word = cycle - start - 3;
    if (live && word >= 0 && word < RECORD_WORDS && !low_history[1]) record[word] = previous_word;
    previous_word = engine_word;
  endfunction

  function automatic void note_reset_level();
    low_history = {low_history[1:0], !rst_n};
    if (!rst_n) begin
      reset_lows.push_back(cycle);
      if (reset_lows.size() > 8) void'(reset_lows.pop_front());
    end
  endfunction

  // ---- Comparison -----------------------------------------------------------
  function automatic void mismatch(string port, string left, logic [63:0] left_value, string right,
                                   logic [63:0] right_value);
    if (mismatches == 0) first_mismatch = cycle;
    mismatches++;
    if (mismatches <= SHOWN_MISMATCHES) begin
      $display("LOCKSTEP MISMATCH cycle %0d port %s: %s %0h, %s %0h", cycle, port, left, left_value, right,
               right_value);
    end
  endfunction

  function automatic void differs(string port, logic [63:0] deep_value, logic [63:0] base_value);
    if (deep_value !== base_value) mismatch(port, "deep", deep_value, "base", base_value);
  endfunction

  function automatic void model_differs(string port, logic [63:0] deep_value, logic [63:0] model_value);
    if (deep_value !== model_value) mismatch(port, "deep", deep_value, "model", model_value);
  endfunction

  function automatic void show_request(request_t request);
    if (mismatches <= SHOWN_MISMATCHES) begin
      $display("LOCKSTEP RESPONSE to code %0h address %03h, sent in cycle %0d", request.op, request.addr,
               request.cycle);
    end
  endfunction

  function automatic bit answering();
    return open_requests.size() > 0 && open_requests[0].cycle + RESPONSE_LATENCY == cycle;
  endfunction

  // rst_n low in the cycle of a request or the next one drops its response.
  function automatic bit dropped();
    return low_history[1] || low_history[2];
  endfunction

  // The response of this cycle belongs to the request of RESPONSE_LATENCY
  // cycles ago. Two answers differ by design, and each is checked against
  // the record model instead: the status bits while the engine's record is
  // complete and the deep record still running, and capture reads of words
  // above the engine's record.
  function automatic void check_response(output bit skip_data, output logic [63:0] data_mask);
    request_t    request;
    logic [1:0]  deep_status;
    logic [1:0]  engine_status;
    logic [63:0] expected;
    skip_data = 1'b0;
    data_mask = '1;
    if (!answering()) begin
      model_differs("rsp_valid", 64'(deep_rsp_valid), 64'd0);
      return;
    end
    request       = open_requests[0];
    deep_status   = expected_status(request.cycle + 1, RECORD_WORDS);
    engine_status = expected_status(request.cycle + 1, ENGINE_WORDS);

    // rsp_data is registered without reset, so the exclusions also hold for
    // a response that a reset drops.
    if (request.op == OP_REG_READ && request.addr[3:0] == 4'(REG_STATUS) && deep_status != engine_status) begin
      data_mask = ~64'h3;
      excluded_status++;
      status_offset(request.cycle);
    end
    if (request.op == OP_CAP_READ && request.addr[10:9] != 2'd0) begin
      skip_data = 1'b1;
      excluded_reads++;
    end
    if (dropped()) begin
      model_differs("rsp_valid", 64'(deep_rsp_valid), 64'd0);
      return;
    end
    model_differs("rsp_valid", 64'(deep_rsp_valid), 64'd1);

    if (request.op == OP_REG_READ && request.addr[3:0] == 4'(REG_STATUS)) begin
      model_status++;
      model_differs("rsp_data", 64'(deep_rsp_data[1:0]), 64'(deep_status));
      if (base_rsp_data[1:0] !== engine_status) begin
        mismatch("rsp_data", "base", 64'(base_rsp_data[1:0]), "model", 64'(engine_status));
      end
    end

    if (request.op == OP_CAP_READ) begin
      if (deep_status[0]) begin
        model_differs("rsp_err", 64'(deep_rsp_err), 64'd1);
        model_differs("rsp_data", deep_rsp_data, 64'd0);
      end else begin
        expected = record[request.addr];
        if ($isunknown(expected)) fail($sformatf("capture word %0d was read before the model held it", request.addr));
        model_differs("rsp_err", 64'(deep_rsp_err), 64'd0);
        model_differs("rsp_data", deep_rsp_data, expected);
        model_words++;
        words_seen[request.addr] = 1'b1;
      end
    end
  endfunction

  // Offsets from the latest start of the status reads left out
  function automatic void status_offset(int sent);
    bit live;
    int start;
    capture_state(sent + 1, live, start);
    if (sent - start < excluded_first) excluded_first = sent - start;
    if (sent - start > excluded_last) excluded_last = sent - start;
  endfunction

  function automatic void compare_ports();
    bit          skip_data;
    logic [63:0] data_mask;
    int          earlier;
    differs("corr_data", 64'(deep_corr_data), 64'(base_corr_data));
    differs("corr_valid", 64'(deep_corr_valid), 64'(base_corr_valid));
    earlier = mismatches;
    check_response(skip_data, data_mask);
    differs("rsp_valid", 64'(deep_rsp_valid), 64'(base_rsp_valid));
    differs("rsp_src", 64'(deep_rsp_src), 64'(base_rsp_src));
    differs("rsp_epoch", 64'(deep_rsp_epoch), 64'(base_rsp_epoch));
    differs("rsp_err", 64'(deep_rsp_err), 64'(base_rsp_err));
    if (!skip_data) differs("rsp_data", deep_rsp_data & data_mask, base_rsp_data & data_mask);
    differs("rsp_window", 64'(deep_rsp_window), 64'(base_rsp_window));
    if (mismatches > earlier && answering()) show_request(open_requests[0]);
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

  function automatic void stop_on_mismatch();
    if (mismatches >= SHOWN_MISMATCHES || cycle >= first_mismatch + MISMATCH_DRAIN) begin
      $display("LOCKSTEP mismatches %0d, the first in cycle %0d", mismatches, first_mismatch);
      fail("the deep lane differs from the base lane or the record model");
    end
  endfunction

  // ---- Responses ------------------------------------------------------------
  logic base_window_last;

  function automatic string edge_label(int bound);
    string labels [EDGES] = '{"8190", "8191", "8191 clamped", "-8190", "-8191", "-8191 clamped"};
    return labels[bound];
  endfunction

  // A sample on a clamp edge is counted only while the other sample of its
  // pair is well inside the range, so the pair's sat bit is its own.
  function automatic void count_edge_word(logic [63:0] word);
    int corrected [2];
    bit sat;
    if (word[52] !== 1'b1) return;
    corrected[0] = int'(signed'(word[37:24]));
    corrected[1] = int'(signed'(word[51:38]));
    sat          = word[53];
    for (int sample = 0; sample < 2; sample++) begin
      int other;
      int bound;
      other = corrected[1 - sample];
      if (other > 8180 || other < -8180) continue;
      bound = -1;
      unique case (corrected[sample])
        8190:    bound = sat ? -1 : 0;
        8191:    bound = sat ? 2 : 1;
        -8190:   bound = sat ? -1 : 3;
        -8191:   bound = sat ? 5 : 4;
        default: ;
      endcase
      if (bound >= 0) edge_reads[sample][bound]++;
    end
  endfunction

  function automatic void observe();
    request_t request;
    if (base_rsp_window !== base_window_last) begin
      if (comparing && cycle > reset_guard) windows++;
      base_window_last = base_rsp_window;
    end
    if (open_requests.size() > 0 && open_requests[0].cycle + RESPONSE_LATENCY == cycle) begin
      request       = open_requests.pop_front();
      answered_id   = request.id;
      answered_data = deep_rsp_data;
      if (request.op == OP_CAP_READ && deep_rsp_valid === 1'b1) begin
        if (deep_rsp_err === 1'b1) refused_reads++;
        else begin
          capture_words++;
          count_edge_word(deep_rsp_data);
        end
      end
    end
  endfunction

  // ---- Request effects ------------------------------------------------------
  function automatic void note_request(logic [3:0] op, logic [10:0] addr, logic [47:0] wdata);
    request_t request;
    request_id++;
    request.id    = request_id;
    request.op    = op;
    request.addr  = addr;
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
      OP_CAP_START: begin
        start_requests.push_back(cycle);
        if (start_requests.size() > 8) void'(start_requests.pop_front());
      end
      OP_INCREMENT: increments++;
      default: ;
    endcase
  endfunction

  // ---- Traffic --------------------------------------------------------------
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

  // Word k puts the edge sample on the early sample (k % 3 = 0), the late
  // sample (k % 3 = 1) or both (k % 3 = 2) of the lane's own pair.
  function automatic void drive_edges();
    int form;
    form      = edge_word % 3;
    raw_valid = 1'b1;
    nbr_valid = 1'b1;
    for (int position = 0; position < 16; position++) raw_data[12*position +: 12] = 12'(rnd());
    raw_data[12*7 +: 12]  = (form != 1) ? edge_sample : edge_other;
    raw_data[12*15 +: 12] = (form != 0) ? edge_sample : edge_other;
    nbr_data  = {rnd_corrected(), rnd_corrected(), rnd_corrected(), rnd_corrected()};
    edge_word++;
  endfunction

  function automatic void drive_traffic();
    if (full_scale != FULL_RANDOM) begin
      drive_full_scale();
      return;
    end
    if (edge_mode) begin
      drive_edges();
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

  // ---- Cycle ----------------------------------------------------------------
  // Inputs are driven and outputs compared at the falling edge, so the inputs
  // of one cycle are taken at the rising edge that ends it.
  function automatic void cycle_work();
    cycle++;
    if (comparing) compare_ports();
    observe();
    record_cycle();
    if (mismatches > 0) stop_on_mismatch();

    rst_n = !reset_request;
    note_reset_level();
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
      ctl_addr  = 11'(rnd());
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

  // Every request but a capture read carries zero in the address bits above
  // the engine's nine.
  task automatic issue(logic [3:0] op, int addr, logic [47:0] wdata);
    next_valid = 1'b1;
    next_op    = op;
    next_addr  = (op == OP_CAP_READ) ? 11'(addr) : {2'b00, 9'(addr)};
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

  // ---- Capture reads --------------------------------------------------------
  // A request sent in the next cycle sees the capture state one cycle later.
  // Both lanes accept it or both refuse it only outside the window in which
  // their records differ.
  function automatic bit capture_readable();
    return record_written && !differ_by_design(cycle + 2);
  endfunction

  function automatic int capture_address();
    int marks [10] = '{0, 1, 510, 511, 512, 513, 1023, 1024, 2046, 2047};
    unique case (rnd_range(0, 3))
      0:       return marks[rnd_range(0, 9)];
      1:       return rnd_range(0, ENGINE_WORDS - 1);
      default: return rnd_range(0, RECORD_WORDS - 1);
    endcase
  endfunction

  task automatic capture_read(int word);
    if (capture_readable()) issue(OP_CAP_READ, word, {rnd(), rnd()});
    else idle(1);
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
    end else if (pick < 61 && capture_allowed) begin
      issue(OP_CAP_START, rnd(), {rnd(), rnd()});
    end else if (pick < 70 && capture_readable()) begin
      issue(OP_CAP_READ, capture_address(), {rnd(), rnd()});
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
    if (expected_status(cycle + 2, RECORD_WORDS) == 2'b01) begin
      resets_in_capture++;
      if (differ_by_design(cycle + 2)) resets_in_long_capture++;
    end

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
  // 2: a committed profile active for a while; 3: in a capture.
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
      2: begin
        episode_spacing(rnd_range(1, MAX_SPACING), 1'b0);
        repeat (rnd_range(5, 60)) begin
          if (rnd_range(0, 2) == 0) increment();
          else filler();
        end
      end
      default: begin
        issue(OP_CAP_START, rnd(), {rnd(), rnd()});
        capture_allowed = 1'b0;
        capture_traffic(cycle + rnd_range(1, RECORD_WORDS + 4));
        capture_allowed = 1'b1;
      end
    endcase
    lane_reset();
    read_status(status);
    if (status[6:2] !== 5'd0) fail($sformatf("STATUS gives active profile %0h after reset", status[6:2]));
    if (status[1:0] !== 2'b00) fail($sformatf("STATUS gives capture bits %b after reset", status[1:0]));
    repeat (rnd_range(4, 16)) capture_read(capture_address());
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

  // A window at full scale: the offset and gain take every word to the clamp,
  // of one sign or of random signs.
  task automatic episode_full_window(int pattern, int log2);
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
    reg_write(REG_WINDOW, 32'(log2));
    first_window = windows;
    stop = cycle + SETTLE + (1 << log2) + SNAPSHOT_LAG + 8;
    while (cycle < stop) begin
      if (rnd_range(0, 63) == 0) reg_read(rnd_range(4, 9));
      else idle(1);
    end
    for (int sum = 0; sum < 3; sum++) read_register(4 + sum, sums[sum]);
    full_scale = FULL_RANDOM;
    $display("LOCKSTEP window of 2^%0d cycles at full scale, pattern %0d: SUM_Y %h, SUM_P %h, SUM_C %h", log2,
             pattern, sums[0], sums[1], sums[2]);
    if (windows == first_window) fail($sformatf("the window of 2^%0d cycles at full scale did not end", log2));
    if (log2 == LONG_LOG2) long_windows[pattern]++;
    else short_full_windows++;
    reg_write(REG_WINDOW, 32'd8);
  endtask

  // Traffic while a capture runs, up to cycle stop. STATUS is read in every
  // cycle around the ends of both records.
  task automatic capture_traffic(int stop);
    bit live;
    int start;
    int offset;
    while (cycle < stop) begin
      capture_state(cycle + 2, live, start);
      offset = cycle + 1 - start;
      if (live && (offset >= ENGINE_WORDS - SWEEP && offset <= ENGINE_WORDS + SWEEP
                   || offset >= RECORD_WORDS - SWEEP && offset <= RECORD_WORDS + SWEEP)) begin
        reg_read(REG_STATUS);
        status_offsets_seen++;
      end else if (rnd_range(0, 3) == 0) begin
        capture_read(capture_address());
      end else if (rnd_range(0, 2) == 0) begin
        random_request();
      end else begin
        idle(1);
      end
    end
  endtask

  // A whole capture, or a restart after some cycles of a first one
  task automatic episode_capture(bit restart);
    logic [31:0] status;
    int          edges [14] = '{0, 127, 128, 255, 256, 383, 384, 511, 512, 1023, 1024, 1535, 1536, 2047};
    issue(OP_CAP_START, rnd(), {rnd(), rnd()});
    capture_allowed = 1'b0;
    if (restart) begin
      capture_traffic(cycle + rnd_range(1, RECORD_WORDS + 4));
      issue(OP_CAP_START, rnd(), {rnd(), rnd()});
      restarts++;
    end
    capture_traffic(cycle + RECORD_WORDS + 2 * SWEEP);
    capture_allowed = 1'b1;
    read_status(status);
    if (status[1] !== 1'b1 || status[0] !== 1'b0) fail($sformatf("STATUS %08h after a whole capture", status));
    captures++;
    record_written = 1'b1;
    foreach (edges[index]) capture_read(edges[index]);
    repeat (rnd_range(8, 40)) begin
      if (rnd_range(0, 3) == 0) filler();
      else capture_read(capture_address());
    end
  endtask

  // With C = 0 and x - O = +-4095 the rounded value depends on the gain
  // alone, so one gain is searched for each edge value.
  function automatic logic [15:0] edge_gain(int rounded, int error);
    for (int gain = 0; gain < 65536; gain++) begin
      if (((4 * longint'(gain) * error + 32768) >>> 16) == rounded) return 16'(gain);
    end
    fail($sformatf("no gain rounds %0d LSB to %0d", error, rounded));
    return 16'd0;
  endfunction

  // Capture of words on the clamp edges, read back whole
  task automatic episode_clamp_edges();
    int          stop;
    logic [31:0] status;
    reg_write(REG_SKEW, 32'd0);
    edge_sample = 12'h7FF;
    edge_other  = 12'd0;
    edge_mode   = 1'b1;
    issue(OP_CAP_START, rnd(), {rnd(), rnd()});
    capture_allowed = 1'b0;
    stop = cycle + RECORD_WORDS + 2 * SWEEP;
    while (cycle < stop) begin
      for (int bound = 0; bound < EDGES && cycle < stop; bound++) begin
        int error;
        error = (EDGE_ROUNDED[bound] > 0) ? 4095 : -4095;
        edge_sample = (error > 0) ? 12'h7FF : 12'h800;
        reg_write(REG_OFFSET, (error > 0) ? 32'hFFFF_F800 : 32'h0000_07FF);
        reg_write(REG_GAIN, 32'(edge_gain(EDGE_ROUNDED[bound], error)));
        idle(EDGE_HOLD);
      end
    end
    edge_mode = 1'b0;
    capture_allowed = 1'b1;
    read_status(status);
    if (status[1] !== 1'b1 || status[0] !== 1'b0) fail($sformatf("STATUS %08h after a whole capture", status));
    captures++;
    record_written = 1'b1;
    for (int word = 0; word < RECORD_WORDS; word++) capture_read(word);
    idle(RESPONSE_WAIT);
    reg_write(REG_OFFSET, 32'd0);
    reg_write(REG_GAIN, 32'h8000);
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
      6:       episode_capture(1'b0);
      7:       episode_capture(1'b1);
      8:       episode_reset(0);
      9:       episode_reset(1);
      10:      episode_reset(2);
      default: episode_reset(3);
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
    int    words_read;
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
    mismatches    = 0;
    low_history   = 3'b111;
    excluded_first = RECORD_WORDS * 2;
    excluded_last  = -1;
    capture_allowed  = 1'b1;
    base_window_last = 1'bx;
    foreach (record[word]) record[word] = 'x;
    foreach (words_seen[word]) words_seen[word] = 1'b0;
    foreach (parity_good[profile]) parity_good[profile] = 1'b0;
    foreach (requests_by_op[op]) requests_by_op[op] = 0;
    foreach (spacing_hits[spacing]) spacing_hits[spacing] = 0;
    foreach (long_windows[pattern]) long_windows[pattern] = 0;
    foreach (edge_reads[sample, bound]) edge_reads[sample][bound] = 0;
    short_full_windows = 0;
    edge_mode          = 1'b0;
    edge_word          = 0;
    full_scale = FULL_RANDOM;

    // The first round of scenarios alone takes about 77,000 cycles.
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
    episode_capture(1'b0);
    episode_window();
    episode_full_window(FULL_HIGH + seed % 2, 8);
    episode_clamp_edges();
    episode_capture(1'b1);
    for (int spacing = 1; spacing <= MAX_SPACING; spacing++) episode_spacing(spacing, 1'b0);
    episode_spacing(0, 1'b1);
    episode_reset(0);
    episode_reset(1);
    episode_reset(2);
    episode_reset(3);
    episode_traffic(200);
    episode_full_window(FULL_HIGH + seed % 3, LONG_LOG2);
    while (cycle < cycle_limit) episode(rnd_range(0, 11));
    idle(20);
    if (mismatches > 0) stop_on_mismatch();

    words_read = 0;
    foreach (words_seen[word]) words_read += words_seen[word];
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
    for (int sample = 0; sample < 2; sample++) begin
      string counts;
      counts = "";
      for (int bound = 0; bound < EDGES; bound++) begin
        counts = {counts, $sformatf("%s%s %0d", bound ? ", " : "", edge_label(bound), edge_reads[sample][bound])};
      end
      $display("LOCKSTEP %s sample alone on a clamp edge, words read: %s", sample ? "late" : "early", counts);
    end
    $display("LOCKSTEP windows %0d, captures %0d (%0d after a restart), capture words read %0d, reads refused %0d",
             windows, captures, restarts, capture_words, refused_reads);
    $display("LOCKSTEP record model: %0d capture words and %0d STATUS reads checked, %0d of %0d words read",
             model_words, model_status, words_read, RECORD_WORDS);
    $display("LOCKSTEP excluded: %0d STATUS capture bits (sent %0d to %0d cycles after a start), %0d reads of words %0d to %0d",
             excluded_status, excluded_first, excluded_last, excluded_reads, ENGINE_WORDS, RECORD_WORDS - 1);
    $display("LOCKSTEP resets %0d, %0d cycles each: %0d in traffic, %0d with a profile active, %0d after a commit, %0d in a capture (%0d past the engine's record)",
             resets, reset_cycles, resets_in_traffic, resets_with_profile, resets_after_commit, resets_in_capture,
             resets_in_long_capture);

    // An X that both lanes show compares equal and proves nothing.
    if (unknown_cycles != 0) fail($sformatf("the base lane gave X on a compared port in %0d cycles", unknown_cycles));
    if (long_windows[FULL_HIGH] + long_windows[FULL_LOW] + long_windows[FULL_SIGNS] == 0 || short_full_windows == 0) begin
      fail("no window at full scale");
    end
    foreach (edge_reads[sample, bound]) begin
      if (edge_reads[sample][bound] == 0) begin
        fail($sformatf("no word read with the %s sample alone at %s", sample ? "late" : "early", edge_label(bound)));
      end
    end
    if (words_read != RECORD_WORDS) fail($sformatf("only %0d of %0d record words were read", words_read, RECORD_WORDS));
    if (commits == 0 || increments == 0 || bursts == 0 || windows == 0 || captures == 0 || restarts == 0
        || capture_words == 0 || refused_reads == 0 || excluded_status == 0 || excluded_reads == 0
        || resets == 0 || resets_in_traffic == 0 || resets_with_profile == 0 || resets_after_commit == 0
        || resets_in_capture == 0 || resets_in_long_capture == 0) begin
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
