// ----------------------------------------------------------------------------
// tiac_lane_ctrl_unit_tb.sv: lane control, capture and estimator unit bench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tiac_lane_ctrl_unit_tb;

  // ---- Clock, reset and watchdog --------------------------------------------
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int unsigned cycle = 0;
  int unsigned errors = 0;

  initial begin
    #(period_ns * 40000.0);
    $error("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // ---- Design under test ----------------------------------------------------
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic [191:0] raw_data = '0;
  logic         raw_valid = 1'b0;
  logic [27:0]  corr_data;
  logic         corr_valid;
  logic [55:0]  nbr_data = '0;
  logic         nbr_valid = 1'b0;
  logic         ctl_valid = 1'b0;
  logic [3:0]   ctl_op = 4'd0;
  logic         ctl_src = 1'b0;
  logic         ctl_epoch = 1'b0;
  logic [8:0]   ctl_addr = 9'd0;
  logic [47:0]  ctl_wdata = '0;
  logic         rsp_valid;
  logic         rsp_src;
  logic         rsp_epoch;
  logic         rsp_err;
  logic [63:0]  rsp_data;
  logic         rsp_window;

  tiac_lane dut (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .raw_data   (raw_data),
    .raw_valid  (raw_valid),
    .corr_data  (corr_data),
    .corr_valid (corr_valid),
    .nbr_data   (nbr_data),
    .nbr_valid  (nbr_valid),
    .ctl_valid  (ctl_valid),
    .ctl_op     (ctl_op),
    .ctl_src    (ctl_src),
    .ctl_epoch  (ctl_epoch),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_src    (rsp_src),
    .rsp_epoch  (rsp_epoch),
    .rsp_err    (rsp_err),
    .rsp_data   (rsp_data),
    .rsp_window (rsp_window)
  );

  // ---- Reference correction -------------------------------------------------
  // The tap count is the lane's as built, and each tap H[k] comes from the
  // formula of the specification (section 3.2), not from the lane's table.
  int tap_pairs = dut.TAP_PAIRS;
  int taps [1:8];

  function automatic int formula_tap(int k, int pairs);
    real value;
    value = 128.0 / k * $cos(3.14159265358979 * k / (2.0 * (pairs + 1)));
    if (k % 2 == 0) begin
      value = -value;
    end
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  initial begin
    if (tap_pairs < 4 || tap_pairs > 8) begin
      fail($sformatf("TAP_PAIRS %0d of the lane is not one of 4 to 8", tap_pairs));
    end
    for (int k = 1; k <= 8; k++) begin
      taps[k] = (k <= tap_pairs) ? formula_tap(k, tap_pairs) : 0;
    end
    $display("reference with TAP_PAIRS %0d", tap_pairs);
  end

  function automatic int sample(logic [191:0] word, int position);
    return int'(signed'(word[12*position +: 12]));
  endfunction

  // Corrected sample of position 7 or 15, with its clamp flag in bit 14. Taps
  // reach into the next word above position 15 and into the previous word
  // below position 0.
  function automatic logic [14:0] correct(logic [191:0] previous_word, logic [191:0] word,
                                          logic [191:0] next_word, int position,
                                          int offset, int gain, int skew);
    longint d;
    longint s;
    longint y;
    int     later;
    int     earlier;
    d = 0;
    for (int k = 1; k <= tap_pairs; k++) begin
      later   = (position + k <= 15) ? sample(word, position + k) : sample(next_word, position + k - 16);
      earlier = (position - k >= 0) ? sample(word, position - k) : sample(previous_word, position - k + 16);
      d += longint'(taps[k]) * longint'(later - earlier);
    end
    s = 4 * longint'(gain) * longint'(sample(word, position) - offset) + longint'(skew) * (d >>> 5);
    y = (s + 32768) >>> 16;
    if (y > 8191) begin
      return {1'b1, 14'sd8191};
    end else if (y < -8191) begin
      return {1'b1, -14'sd8191};
    end
    return {1'b0, 14'(y)};
  endfunction

  // ---- Bench model of the lane ----------------------------------------------
  localparam int HISTORY = 1024;

  logic [191:0] raw_history   [HISTORY];
  logic         valid_history [HISTORY];
  logic [55:0]  nbr_history   [HISTORY];
  logic         nbrv_history  [HISTORY];
  logic [27:0]  corr_history  [HISTORY];
  logic         corrv_history [HISTORY];
  int           coef_history  [HISTORY][3];
  logic [9:0]   tag_history   [HISTORY];

  int          model_offset;
  int          model_gain;
  int          model_skew;
  int          model_log2;
  int          model_profile;
  int          model_updates;
  logic [45:0] bank_model [32];
  logic        bank_known [32];
  logic        staged;
  logic [43:0] staged_set;
  int          staged_profile;
  logic [63:0] capture_model [512];
  int          capture_begin;
  logic        complete_model;
  logic        reset_seen;

  // estimator reference
  int          window_first;
  int          window_last;
  longint      acc_y;
  longint      acc_p;
  longint      acc_c;
  logic [31:0] snap_y;
  logic [31:0] snap_p;
  logic [31:0] snap_c;
  int          snap_count;
  logic        toggle_model;
  int          pending_due [$];
  logic [31:0] pending_y [$];
  logic [31:0] pending_p [$];
  logic [31:0] pending_c [$];
  int          responses_checked;
  int          capture_words_checked;
  int          snapshots_checked;

  // expected responses
  int          expect_due [$];
  logic [67:0] expect_rsp [$];
  logic        expect_check [$];

  function automatic int sext(logic [31:0] value, int bits);
    return int'(value << (32 - bits)) >>> (32 - bits);
  endfunction

  function automatic logic [45:0] with_parity(logic [43:0] set);
    return {^set[43:22], ^set[21:0], set};
  endfunction

  task automatic fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  task automatic restart_window(int at);
    window_first = at + 17;
    window_last  = at + 16 + (1 << model_log2);
    while (pending_due.size() > 0 && pending_due[$] > at + 1) begin
      void'(pending_due.pop_back());
      void'(pending_y.pop_back());
      void'(pending_p.pop_back());
      void'(pending_c.pop_back());
    end
  endtask

  task automatic change_set();
    model_updates = (model_updates + 1) % 32;
  endtask

  function automatic logic running_at(int at);
    return capture_begin >= 0 && at >= capture_begin + 1 && at <= capture_begin + 513;
  endfunction

  // ---- Request pipeline in the model ----------------------------------------
  logic        port_valid;
  logic [3:0]  port_op;
  logic        port_src;
  logic        port_epoch;
  logic [8:0]  port_addr;
  logic [47:0] port_wdata;
  logic        rst_sampled = 1'b1;

  task automatic apply_request(int at);
    logic        err;
    logic [63:0] data;
    logic        check;
    int          reg_index;
    logic [45:0] word;
    err       = 1'b0;
    data      = 64'd0;
    check     = 1'b1;
    reg_index = int'(port_addr[3:0]);
    case (port_op)
      4'h1: begin
        case (reg_index)
          0: begin model_offset = sext(32'(port_wdata[11:0]), 12); change_set(); restart_window(at); end
          1: begin model_gain = int'(port_wdata[15:0]); change_set(); restart_window(at); end
          2: begin model_skew = sext(32'(port_wdata[15:0]), 16); change_set(); restart_window(at); end
          3: begin
            model_log2 = int'(port_wdata[4:0]);
            if (model_log2 < 8) model_log2 = 8;
            if (model_log2 > 16) model_log2 = 16;
            restart_window(at);
          end
          default: err = 1'b1;
        endcase
      end
      4'h2: begin
        case (reg_index)
          0: data = {32'd0, 32'(model_offset)};
          1: data = 64'(model_gain);
          2: data = {32'd0, 32'(model_skew)};
          3: data = 64'(model_log2);
          4: begin
            data = 64'(snap_y);
            snapshots_checked += (snap_count > 0) ? 1 : 0;
          end
          5: data = 64'(snap_p);
          6: data = 64'(snap_c);
          7: data = {32'd0, 16'(model_skew), 16'(model_gain)};
          8: data = 64'({toggle_model, 5'(model_updates), 5'(model_profile), complete_model, running_at(at)});
          9: data = 64'(16'(snap_count));
          default: err = 1'b1;
        endcase
      end
      4'h3: begin
        if (!test_mode) begin
          bank_model[port_addr[4:0]] = port_wdata[45:0];
          bank_known[port_addr[4:0]] = 1'b1;
        end
      end
      4'h4: begin
        data  = 64'(bank_model[port_addr[4:0]]);
        check = bank_known[port_addr[4:0]] && !test_mode;
      end
      4'h5: begin
        word  = bank_model[port_addr[4:0]];
        data  = 64'(word);
        err   = (word != with_parity(word[43:0]));
        check = bank_known[port_addr[4:0]];
        staged         = !err;
        staged_set     = word[43:0];
        staged_profile = int'(port_addr[4:0]);
      end
      4'h6: begin
        if (staged) begin
          model_offset  = sext(32'(staged_set[11:0]), 12);
          model_gain    = int'(staged_set[27:12]);
          model_skew    = sext(32'(staged_set[43:28]), 16);
          model_profile = staged_profile;
          staged        = 1'b0;
          change_set();
          restart_window(at);
        end
      end
      4'h7: begin
        bank_model[port_addr[4:0]] = with_parity({16'(model_skew), 16'(model_gain), 12'(model_offset)});
        bank_known[port_addr[4:0]] = 1'b1;
      end
      4'h8: begin
        capture_begin  = at;
        complete_model = 1'b0;
      end
      4'h9: begin
        if (running_at(at)) begin
          err = 1'b1;
        end else begin
          data = capture_model[port_addr];
          if (!$isunknown(data)) begin
            capture_words_checked++;
          end
        end
      end
      4'hA: begin
        model_offset = sext(32'(model_offset + sext(32'(port_wdata[11:0]), 12)), 12);
        model_gain   = (model_gain + int'(port_wdata[27:12])) & 32'hffff;
        model_skew   = sext(32'(model_skew + int'(port_wdata[43:28])), 16);
        change_set();
      end
      4'hB: restart_window(at);
      default: err = 1'b1;
    endcase
    if (err && port_op != 4'h5) begin
      data = 64'd0;
    end
    expect_due.push_back(at + 2);
    expect_rsp.push_back({port_src, port_epoch, err, 1'b0, data});
    expect_check.push_back(check);
  endtask

  // ---- Monitor --------------------------------------------------------------
  always @(posedge clk) begin
    int          slot;
    int          old;
    logic [14:0] early;
    logic [14:0] late;
    logic [27:0] own;
    logic [55:0] nbr;
    longint      y0;
    longint      y1;
    logic        reset_now;

    slot      = int'(cycle % HISTORY);
    reset_now = !rst_sampled;

    // inputs of this cycle
    raw_history[slot]   = raw_data;
    valid_history[slot] = raw_valid && rst_n;
    nbr_history[slot]   = nbr_data;
    nbrv_history[slot]  = nbr_valid;
    corr_history[slot]  = corr_data;
    corrv_history[slot] = corr_valid;
    coef_history[slot]  = '{model_offset, model_gain, model_skew};
    tag_history[slot]   = {5'(model_updates), 5'(model_profile)};

    if (scan_out !== 8'd0) begin
      fail("scan_out is not zero");
    end

    // corrected pair against the reference
    if (reset_seen && cycle >= 40) begin
      old = int'((cycle - 8) % HISTORY);
      if (corr_valid !== (valid_history[(old + HISTORY - 1) % HISTORY] && valid_history[old]
                          && valid_history[(old + 1) % HISTORY])) begin
        fail($sformatf("corr_valid %b", corr_valid));
      end
      early = correct(raw_history[(old + HISTORY - 1) % HISTORY], raw_history[old],
                      raw_history[(old + 1) % HISTORY], 7,
                      coef_history[(cycle - 6) % HISTORY][0], coef_history[(cycle - 6) % HISTORY][1],
                      coef_history[(cycle - 6) % HISTORY][2]);
      late  = correct(raw_history[(old + HISTORY - 1) % HISTORY], raw_history[old],
                      raw_history[(old + 1) % HISTORY], 15,
                      coef_history[(cycle - 6) % HISTORY][0], coef_history[(cycle - 6) % HISTORY][1],
                      coef_history[(cycle - 6) % HISTORY][2]);
      if (corr_valid && corr_data !== {late[13:0], early[13:0]}) begin
        fail($sformatf("corr_data %h, expected %h", corr_data, {late[13:0], early[13:0]}));
      end

      // capture word written from this cycle
      if (capture_begin >= 0 && int'(cycle) >= capture_begin + 1 && int'(cycle) <= capture_begin + 512) begin
        capture_model[int'(cycle) - capture_begin - 1] =
          {tag_history[(cycle - 6) % HISTORY], early[14] | late[14], corr_valid, corr_data,
           raw_history[old][191:180], raw_history[old][95:84]};
        if (int'(cycle) == capture_begin + 512) begin
          complete_model = 1'b1;
        end
      end
    end

    // estimator: own pair four cycles back meets the neighbours one back
    if (reset_seen && int'(cycle) >= window_first && int'(cycle) <= window_last) begin
      if (int'(cycle) == window_first) begin
        acc_y = 0;
        acc_p = 0;
        acc_c = 0;
      end
      own = corr_history[(cycle - 4) % HISTORY];
      nbr = nbr_history[(cycle - 1) % HISTORY];
      if (corrv_history[(cycle - 4) % HISTORY] && nbrv_history[(cycle - 1) % HISTORY]) begin
        y0 = longint'(signed'(own[13:0]));
        y1 = longint'(signed'(own[27:14]));
        acc_y += y0 + y1;
        acc_p += y0 * y0 + y1 * y1;
        acc_c += y0 * (longint'(signed'(nbr[27:14])) - longint'(signed'(nbr[13:0])))
               + y1 * (longint'(signed'(nbr[55:42])) - longint'(signed'(nbr[41:28])));
      end
      if (int'(cycle) == window_last) begin
        pending_due.push_back(int'(cycle) + 7);
        pending_y.push_back(32'(acc_y >>> model_log2));
        pending_p.push_back(32'(acc_p >>> model_log2));
        pending_c.push_back(32'(acc_c >>> model_log2));
        window_first = int'(cycle) + 1;
        window_last  = int'(cycle) + (1 << model_log2);
      end
    end

    // snapshots visible in this cycle
    while (pending_due.size() > 0 && pending_due[0] <= int'(cycle)) begin
      void'(pending_due.pop_front());
      snap_y = pending_y.pop_front();
      snap_p = pending_p.pop_front();
      snap_c = pending_c.pop_front();
      snap_count++;
      toggle_model = !toggle_model;
    end
    if (reset_seen && rsp_window !== toggle_model) begin
      fail($sformatf("rsp_window %b, expected %b", rsp_window, toggle_model));
    end

    // responses
    if (expect_due.size() > 0 && expect_due[0] == int'(cycle)) begin
      if (rsp_valid !== 1'b1) begin
        fail("missing response");
      end else if ({rsp_src, rsp_epoch, rsp_err} !== expect_rsp[0][67:65]) begin
        fail($sformatf("response flags %b, expected %b", {rsp_src, rsp_epoch, rsp_err}, expect_rsp[0][67:65]));
      end else if (expect_check[0] && rsp_data !== expect_rsp[0][63:0]) begin
        fail($sformatf("response data %h, expected %h", rsp_data, expect_rsp[0][63:0]));
      end else begin
        responses_checked++;
      end
      void'(expect_due.pop_front());
      void'(expect_rsp.pop_front());
      void'(expect_check.pop_front());
    end else if (reset_seen && rsp_valid !== 1'b0) begin
      fail("unexpected response");
    end

    // lane state: reset in this cycle, else the request in the port register
    if (reset_now) begin
      reset_seen     = 1'b1;
      model_offset   = 0;
      model_gain     = 32768;
      model_skew     = 0;
      model_log2     = 8;
      model_profile  = 0;
      model_updates  = 0;
      staged         = 1'b0;
      capture_begin  = -1;
      complete_model = 1'b0;
      snap_y         = 0;
      snap_p         = 0;
      snap_c         = 0;
      snap_count     = 0;
      toggle_model   = 1'b0;
      pending_due.delete();
      pending_y.delete();
      pending_p.delete();
      pending_c.delete();
      restart_window(int'(cycle));
    end else if (port_valid) begin
      apply_request(int'(cycle));
    end

    port_valid  = ctl_valid;
    port_op     = ctl_op;
    port_src    = ctl_src;
    port_epoch  = ctl_epoch;
    port_addr   = ctl_addr;
    port_wdata  = ctl_wdata;
    rst_sampled = rst_n;
    cycle++;
  end

  // ---- Stimulus -------------------------------------------------------------
  logic traffic = 1'b0;
  int   gap_percent = 5;

  always @(negedge clk) begin
    raw_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    nbr_data  <= {$urandom, $urandom};
    raw_valid <= traffic && ($urandom_range(99) >= gap_percent);
    nbr_valid <= traffic && ($urandom_range(99) >= gap_percent);
  end

  task automatic send(logic [3:0] op, logic [8:0] addr, logic [47:0] wdata);
    @(negedge clk);
    ctl_valid <= 1'b1;
    ctl_op    <= op;
    ctl_addr  <= addr;
    ctl_wdata <= wdata;
    ctl_src   <= 1'($urandom);
    ctl_epoch <= 1'($urandom);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      ctl_valid <= 1'b0;
      ctl_op    <= 4'($urandom);
      ctl_addr  <= 9'($urandom);
      ctl_wdata <= {$urandom, $urandom};
    end
  endtask

  task automatic read_register(int index);
    send(4'h2, 9'(index), '0);
  endtask

  task automatic wait_windows(int count);
    int start;
    start = snap_count;
    while (snap_count < start + count) begin
      idle(1);
    end
  endtask

  // ---- Test sequence --------------------------------------------------------
  initial begin
    logic [43:0] set;

    capture_begin = -1;
    window_first  = 1 << 30;
    window_last   = 1 << 30;
    reset_seen    = 1'b0;
    for (int i = 0; i < 32; i++) begin
      bank_known[i] = 1'b0;
    end

    repeat (6) @(negedge clk);
    rst_n   <= 1'b1;
    traffic <= 1'b1;
    idle(40);

    // every register after reset, and the unlisted ones
    for (int index = 0; index < 16; index++) begin
      read_register(index);
    end

    // writes, clamps and refused writes
    send(4'h1, 9'h0, 48'hfff_7ff);
    send(4'h1, 9'h1, 48'h1_9abc);
    send(4'h1, 9'h2, 48'h8001);
    send(4'h1, 9'h3, 48'd3);
    read_register(3);
    send(4'h1, 9'h3, 48'd20);
    read_register(3);
    send(4'h1, 9'h3, 48'd12);
    read_register(3);
    for (int index = 4; index < 16; index++) begin
      send(4'h1, 9'(index), 48'hffff_ffff);
    end
    for (int index = 0; index < 10; index++) begin
      read_register(index);
    end

    // unknown codes
    send(4'h0, 9'h0, '0);
    for (int op = 12; op < 16; op++) begin
      send(4'(op), 9'h0, '0);
    end

    // increments wrap at the register widths
    send(4'hA, 9'h0, {4'd0, 16'hffff, 16'h0010, 12'h001});
    read_register(0);
    read_register(7);
    send(4'hA, 9'h0, {4'd0, 16'h7ffe, 16'h0001, 12'h800});
    read_register(0);
    read_register(1);
    read_register(2);
    read_register(8);

    // profile bank: good and bad parity, stage, commit, save
    for (int profile = 0; profile < 32; profile++) begin
      set = {16'($urandom_range(2000)) - 16'd1000, 16'h8000 + 16'($urandom_range(4000)) - 16'd2000,
             12'($urandom_range(200)) - 12'd100};
      send(4'h3, 9'(profile), 48'(with_parity(set) ^ ((profile % 5 == 3) ? 46'(1) << $urandom_range(45) : 46'd0)));
    end
    for (int profile = 0; profile < 32; profile++) begin
      send(4'h4, 9'(profile), '0);
    end
    send(4'h6, 9'h0, '0);
    read_register(8);
    send(4'h5, 9'd3, '0);
    idle(3);
    send(4'h6, 9'h0, '0);
    read_register(0);
    send(4'h5, 9'd4, '0);
    idle(3);
    send(4'h6, 9'h0, '0);
    send(4'h6, 9'h0, '0);
    read_register(0);
    read_register(1);
    read_register(2);
    read_register(8);
    send(4'h5, 9'd7, '0);
    send(4'h6, 9'h0, '0);
    read_register(8);
    send(4'h5, 9'd8, '0);
    send(4'h5, 9'd13, '0);
    send(4'h6, 9'h0, '0);
    read_register(8);
    send(4'hA, 9'h0, {4'd0, 16'h0003, 16'hfffe, 12'h005});
    send(4'h7, 9'd30, '0);
    send(4'h4, 9'd30, '0);
    send(4'h5, 9'd30, '0);
    send(4'h1, 9'h0, 48'h123);
    send(4'h6, 9'h0, '0);
    read_register(0);
    read_register(8);

    // test mode holds the bank off
    idle(2);
    test_mode <= 1'b1;
    send(4'h3, 9'd31, 48'h0);
    send(4'h4, 9'd31, '0);
    idle(3);
    test_mode <= 1'b0;
    idle(2);
    send(4'h4, 9'd31, '0);
    idle(4);

    // capture with coefficient changes inside the record
    send(4'h1, 9'h3, 48'd8);
    send(4'h8, 9'h0, '0);
    send(4'h9, 9'd5, '0);
    read_register(8);
    idle(100);
    send(4'h1, 9'h1, 48'h9000);
    idle(50);
    send(4'hA, 9'h0, {4'd0, 16'h0002, 16'h0100, 12'h003});
    send(4'h9, 9'd200, '0);
    idle(150);
    send(4'h8, 9'h0, '0);
    idle(200);
    send(4'h1, 9'h0, 48'hff0);
    idle(300);
    read_register(8);
    idle(20);
    read_register(8);
    for (int word = 0; word < 512; word++) begin
      send(4'h9, 9'(word), '0);
    end
    send(4'h9, 9'd77, '0);
    send(4'h8, 9'h0, '0);
    send(4'h9, 9'd78, '0);
    idle(600);

    // estimator windows, with restarts inside a window
    send(4'hB, 9'h0, '0);
    wait_windows(2);
    for (int sum = 4; sum < 10; sum++) begin
      read_register(sum);
    end
    wait_windows(1);
    idle(100);
    send(4'hB, 9'h0, '0);
    idle(30);
    send(4'h1, 9'h2, 48'h0400);
    wait_windows(1);
    for (int sum = 4; sum < 10; sum++) begin
      read_register(sum);
    end
    gap_percent = 30;
    send(4'h1, 9'h3, 48'd9);
    wait_windows(2);
    for (int sum = 4; sum < 10; sum++) begin
      read_register(sum);
    end
    gap_percent = 5;
    send(4'h1, 9'h0, 48'h010);
    send(4'h1, 9'h1, 48'hc000);
    wait_windows(2);
    for (int sum = 4; sum < 10; sum++) begin
      read_register(sum);
    end
    idle(20);

    if (snap_count < 8 || snapshots_checked < 4) begin
      fail($sformatf("only %0d windows, %0d snapshots read", snap_count, snapshots_checked));
    end
    if (capture_words_checked < 512) begin
      fail($sformatf("only %0d capture words read back", capture_words_checked));
    end
    if (expect_due.size() != 0) begin
      fail("responses outstanding");
    end
    $display("%0d responses, %0d capture words and %0d snapshots checked", responses_checked,
             capture_words_checked, snapshots_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
