// ----------------------------------------------------------------------------
// tiac_top_unit_tb.sv: top-level unit testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tiac_top_unit_tb;

  // ---- Codes ------------------------------------------------------------------
  localparam logic [3:0] REG_WRITE     = 4'h1;
  localparam logic [3:0] REG_READ      = 4'h2;
  localparam logic [3:0] BANK_WRITE    = 4'h3;
  localparam logic [3:0] BANK_READ     = 4'h4;
  localparam logic [3:0] PROFILE_LOAD  = 4'h5;
  localparam logic [3:0] PROFILE_SAVE  = 4'h6;
  localparam logic [3:0] CAPTURE_START = 4'h7;
  localparam logic [3:0] CAPTURE_READ  = 4'h8;

  localparam logic [3:0] OK     = 4'd0;
  localparam logic [3:0] BUSY   = 4'd1;
  localparam logic [3:0] PARITY = 4'd2;
  localparam logic [3:0] RESET  = 4'd3;
  localparam logic [3:0] BAD    = 4'd4;

  localparam int LATENCY = 12;

  // The ID register holds the tag 0x7AC100 over the lanes' TAP_PAIRS (TIAC
  // Interface, section 3.1). The tap count is read from the lane as built.
  localparam logic [23:0] ID_TAG = 24'h7AC100;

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
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  tiac_top dut (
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
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic [31:0] id_value = {ID_TAG, 8'(dut.u_lane0.TAP_PAIRS)};

  always #0.5 core_clk = ~core_clk;
  always #2.0 cfg_clk  = ~cfg_clk;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, text);
  endtask

  // ---- Watchdog ---------------------------------------------------------------
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  // ---- ADC stream and DDC check -----------------------------------------------
  // Every sample index n gets its own 12-bit value. With the reset
  // coefficients the DDC must show 2x exactly LATENCY cycles later.
  int          cycle = 0;
  logic [11:0] sent_slot [int][16];
  logic        sent_valid [int];
  bit          check_stream = 1'b0;
  int          checked_words = 0;
  int          gap_period = 0;

  function automatic logic [11:0] sample_value(input int n);
    return 12'((n * 1237 + 91) % 4096);
  endfunction

  // Exact correction with offset 0, gain 1.0 and skew C, TAP_PAIRS = 8
  longint skew_value = 0;

  function automatic logic [13:0] corrected(input int n, input longint skew);
    longint taps [1:8] = '{126, -60, 37, -25, 16, -11, 6, -3};
    longint d;
    longint s;
    longint y;
    d = 0;
    for (int k = 1; k <= 8; k++) begin
      d += taps[k] * (longint'($signed(sample_value(n + k))) - longint'($signed(sample_value(n - k))));
    end
    s = 4 * (longint'(32768) * longint'($signed(sample_value(n)))) + skew * (d >>> 5);
    y = (s + 32768) >>> 16;
    if (y > 8191) y = 8191;
    if (y < -8191) y = -8191;
    return 14'(y);
  endfunction

  always @(posedge core_clk) cycle <= cycle + 1;

  always @(negedge core_clk) begin
    logic [191:0] word;
    logic         valid;
    for (int s = 0; s < 16; s++) begin
      sent_slot[cycle][s] = sample_value(16 * cycle + s);
    end
    for (int m = 0; m < 8; m++) begin
      word[24*m +: 12]      = sent_slot[cycle][m];
      word[24*m + 12 +: 12] = sent_slot[cycle][m + 8];
    end
    valid = (gap_period == 0) || ((cycle % gap_period) != 3);
    sent_valid[cycle] = valid;
    adc_data  <= word;
    adc_valid <= valid;
  end

  always @(negedge core_clk) begin
    int  source;
    bit  expect_valid;
    source = cycle - LATENCY;
    if (check_stream && sent_valid.exists(source - 2) && sent_valid.exists(source + 1)) begin
      expect_valid = sent_valid[source - 2] && sent_valid[source - 1] && sent_valid[source]
                     && sent_valid[source + 1];
      if (ddc_valid !== expect_valid) begin
        fail($sformatf("ddc_valid %b for ADC cycle %0d, expected %b", ddc_valid, source, expect_valid));
      end
      if (ddc_valid === 1'b1) begin
        for (int s = 0; s < 16; s++) begin
          logic [13:0] expected;
          expected = corrected(16 * source + s, skew_value);
          if (ddc_data[14*s +: 14] !== expected) begin
            fail($sformatf("ddc slot %0d of ADC cycle %0d is %h, expected %h", s, source,
                           ddc_data[14*s +: 14], expected));
          end
        end
        checked_words++;
      end
    end
  end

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
                              input int beats, input logic [31:0] beat0, input logic [31:0] beat1);
    send_beat({opcode, target, 8'd0, address});
    if (beats > 0) send_beat(beat0);
    if (beats > 1) send_beat(beat1);
  endtask

  // ---- Configuration output ---------------------------------------------------
  logic [31:0] beats [$];
  int          ready_mode = 0;

  always @(negedge cfg_clk) begin
    logic ready;
    case (ready_mode)
      0:       ready = 1'b1;
      1:       ready = 1'b0;
      default: ready = ($urandom % 3) != 0;
    endcase
    cfg_out_ready <= ready;
    if (cfg_out_valid === 1'b1 && ready) begin
      beats.push_back(cfg_out_data);
    end
  end

  typedef struct {
    logic [31:0] header;
    logic [31:0] data [2];
    logic [31:0] status;
  } packet_t;

  task automatic wait_beats(input int count);
    int waited = 0;
    while (beats.size() < count && waited < 20000) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  task automatic get_packet(output packet_t packet, output bit found);
    int length;
    found = 1'b0;
    wait_beats(1);
    if (beats.size() < 1) return;
    length = int'(beats[0][7:0]);
    if (length > 2) begin
      fail($sformatf("header %h announces %0d beats", beats[0], length));
      length = 2;
    end
    wait_beats(length + 2);
    if (beats.size() < length + 2) return;
    packet.header  = beats.pop_front();
    packet.data[0] = 32'd0;
    packet.data[1] = 32'd0;
    for (int i = 0; i < length; i++) begin
      packet.data[i] = beats.pop_front();
    end
    packet.status = beats.pop_front();
    found = 1'b1;
  endtask

  // ---- Response checks --------------------------------------------------------
  int seq = 0;

  task automatic check_response(input string name, input logic [3:0] opcode, input logic [3:0] target,
                                input logic [3:0] status, input logic [7:0] mask, input int length,
                                input logic [31:0] data0, input logic [31:0] data1);
    packet_t packet;
    bit      found;
    get_packet(packet, found);
    if (!found) begin
      fail({name, ": no response"});
      return;
    end
    if (packet.header !== {opcode, target, 8'(seq), 8'd0, 8'(length)}) begin
      fail($sformatf("%s: header %h, expected %h", name, packet.header,
                     {opcode, target, 8'(seq), 8'd0, 8'(length)}));
    end
    if (packet.status !== {status, 4'd0, mask, 16'd0}) begin
      fail($sformatf("%s: status %h, expected %h", name, packet.status, {status, 4'd0, mask, 16'd0}));
    end
    if (length > 0 && packet.data[0] !== data0) begin
      fail($sformatf("%s: data beat 0 %h, expected %h", name, packet.data[0], data0));
    end
    if (length > 1 && packet.data[1] !== data1) begin
      fail($sformatf("%s: data beat 1 %h, expected %h", name, packet.data[1], data1));
    end
    seq = (seq + 1) % 256;
  endtask

  task automatic command(input string name, input logic [3:0] opcode, input logic [3:0] target,
                         input logic [15:0] address, input int beats_in, input logic [31:0] beat0,
                         input logic [31:0] beat1, input logic [3:0] status, input logic [7:0] mask,
                         input int length, input logic [31:0] data0, input logic [31:0] data1);
    send_command(opcode, target, address, beats_in, beat0, beat1);
    check_response(name, opcode, target, status, mask, length, data0, data1);
  endtask

  // ---- Bank words -------------------------------------------------------------
  function automatic logic [45:0] bank_word(input logic [11:0] offset, input logic [15:0] gain,
                                            input logic [15:0] skew, input bit spoil);
    logic [43:0] body;
    logic        p0;
    logic        p1;
    body = {skew, gain, offset};
    p0   = ^body[21:0];
    p1   = ^body[43:22] ^ spoil;
    return {p1, p0, body};
  endfunction

  // ---- Reset helpers ----------------------------------------------------------
  task automatic pulse_core_reset(input int ns);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int ns);
    #1.3;
    cfg_rst_n = 1'b0;
    #(ns);
    cfg_rst_n = 1'b1;
  endtask

  // Commands queued behind a stalled output, then a reset of one domain.
  // Returns the statuses seen, in order, once the output runs again.
  task automatic drain(input int expected, output int reset_count, output int normal_count);
    packet_t packet;
    bit      found;
    reset_count  = 0;
    normal_count = 0;
    for (int i = 0; i < expected; i++) begin
      get_packet(packet, found);
      if (!found) begin
        fail($sformatf("drain: response %0d of %0d missing", i, expected));
        return;
      end
      if (packet.header[23:16] !== 8'(seq)) begin
        fail($sformatf("drain: sequence %0d, expected %0d", packet.header[23:16], seq));
      end
      if (packet.status[31:28] == RESET) begin
        reset_count++;
        if (packet.header !== {8'd0, 8'(seq), 16'd0}) begin
          fail($sformatf("drain: RESET header %h", packet.header));
        end
        if (packet.status !== {RESET, 28'd0}) begin
          fail($sformatf("drain: RESET status %h", packet.status));
        end
      end else begin
        normal_count++;
      end
      seq = (seq + 1) % 256;
    end
  endtask

  // ---- Sequence ---------------------------------------------------------------
  initial begin
    logic [45:0] word;
    int          reset_count;
    int          normal_count;
    packet_t     packet;
    bit          found;
    logic [63:0] captured;

    core_rst_n   = 1'b0;
    cfg_rst_n    = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data  = 32'd0;
    scan_in      = 10'd0;
    #100;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;

    // Stream alignment with gaps in adc_valid
    #50;
    check_stream = 1'b1;
    #400;
    gap_period = 37;
    #600;
    gap_period = 0;
    #100;
    if (checked_words < 800) fail($sformatf("only %0d DDC words checked", checked_words));
    $display("stream: %0d words checked at latency %0d", checked_words, LATENCY);

    // Skew on every lane, so that the taps of the previous cycle count
    check_stream = 1'b0;
    command("skew all",  REG_WRITE, 4'd8, 16'h0002, 1, 32'h0000_2345, 0, OK, 8'h00, 0, 0, 0);
    skew_value = 64'sh2345;
    #50;
    checked_words = 0;
    check_stream  = 1'b1;
    #300;
    check_stream  = 1'b0;
    if (checked_words < 250) fail($sformatf("only %0d DDC words checked with skew", checked_words));
    command("skew zero", REG_WRITE, 4'd8, 16'h0002, 1, 32'h0000_0000, 0, OK, 8'h00, 0, 0, 0);
    skew_value = 0;
    #50;
    check_stream = 1'b1;

    // Top registers
    command("ID",            REG_READ,  4'd15, 16'h0000, 0, 0, 0, OK, 8'h00, 1, id_value, 0);
    command("LOOP_CTRL",     REG_READ,  4'd15, 16'h0001, 0, 0, 0, OK, 8'h00, 1, 32'h0000_0000, 0);
    command("STEP_COARSE",   REG_READ,  4'd15, 16'h0002, 0, 0, 0, OK, 8'h00, 1, 32'h000A_0902, 0);
    command("STEP_FINE",     REG_READ,  4'd15, 16'h0003, 0, 0, 0, OK, 8'h00, 1, 32'h000C_0C05, 0);
    command("COARSE_PASSES", REG_READ,  4'd15, 16'h0004, 0, 0, 0, OK, 8'h00, 1, 32'h0000_0040, 0);
    command("STATUS",        REG_READ,  4'd15, 16'h0005, 0, 0, 0, OK, 8'h00, 1, 32'h0000_0000, 0);
    command("PASS_COUNT",    REG_READ,  4'd15, 16'h0006, 0, 0, 0, OK, 8'h00, 1, 32'h0000_0000, 0);
    command("write STEP_FINE", REG_WRITE, 4'd15, 16'h0003, 1, 32'hFFFF_FFFF, 0, OK, 8'h00, 0, 0, 0);
    command("read STEP_FINE",  REG_READ,  4'd15, 16'h0003, 0, 0, 0, OK, 8'h00, 1, 32'h001F_1F1F, 0);
    command("write PASSES",    REG_WRITE, 4'd15, 16'h0004, 1, 32'h1234_5678, 0, OK, 8'h00, 0, 0, 0);
    command("read PASSES",     REG_READ,  4'd15, 16'h0004, 0, 0, 0, OK, 8'h00, 1, 32'h0000_5678, 0);
    command("write ID",        REG_WRITE, 4'd15, 16'h0000, 1, 32'h1, 0, BAD, 8'h00, 0, 0, 0);
    command("write 7",         REG_WRITE, 4'd15, 16'h0007, 1, 32'h1, 0, BAD, 8'h00, 0, 0, 0);
    command("read 7",          REG_READ,  4'd15, 16'h0007, 0, 0, 0, BAD, 8'h00, 0, 0, 0);
    command("read 0x12",       REG_READ,  4'd15, 16'h0012, 0, 0, 0, BAD, 8'h00, 0, 0, 0);

    // Capture while the coefficients are still the reset values
    command("capture start",  CAPTURE_START, 4'd0, 16'h0000, 0, 0, 0, OK,   8'h00, 0, 0, 0);
    command("capture again",  CAPTURE_START, 4'd3, 16'h0000, 0, 0, 0, BUSY, 8'hFF, 0, 0, 0);
    command("read running",   CAPTURE_READ,  4'd2, 16'h0005, 0, 0, 0, BUSY, 8'hFF, 0, 0, 0);
    command("status running", REG_READ,      4'd15, 16'h0005, 0, 0, 0, OK,  8'h00, 1, 32'h0000_0001, 0);
    #600;
    send_command(CAPTURE_READ, 4'd2, 16'h0105, 0, 0, 0);
    get_packet(packet, found);
    captured = {packet.data[1], packet.data[0]};
    if (!found || packet.header !== {CAPTURE_READ, 4'd2, 8'(seq), 16'd2} || packet.status !== 32'd0) begin
      fail($sformatf("capture read: header %h status %h", packet.header, packet.status));
    end
    seq = (seq + 1) % 256;
    if (captured[37:24] !== {captured[11], captured[11:0], 1'b0}
        || captured[51:38] !== {captured[23], captured[23:12], 1'b0} || captured[52] !== 1'b1) begin
      fail($sformatf("capture word %h does not hold y = 2x", captured));
    end
    command("status idle", REG_READ, 4'd15, 16'h0005, 0, 0, 0, OK, 8'h00, 1, 32'h0000_0000, 0);
    check_stream = 1'b0;

    // Lane registers
    command("lane gain",     REG_WRITE, 4'd3, 16'h0001, 1, 32'h0000_9000, 0, OK, 8'h00, 0, 0, 0);
    command("lane gain rb",  REG_READ,  4'd3, 16'h0001, 0, 0, 0, OK, 8'h00, 1, 32'h0000_9000, 0);
    command("all window",    REG_WRITE, 4'd8, 16'h0003, 1, 32'h0000_000A, 0, OK, 8'h00, 0, 0, 0);
    command("window rb",     REG_READ,  4'd5, 16'h0003, 0, 0, 0, OK, 8'h00, 1, 32'h0000_000A, 0);
    command("lane RO write", REG_WRITE, 4'd1, 16'h0004, 1, 32'h1, 0, BAD, 8'h02, 0, 0, 0);
    command("all RO write",  REG_WRITE, 4'd8, 16'h0005, 1, 32'h1, 0, BAD, 8'hFF, 0, 0, 0);
    command("lane read 12",  REG_READ,  4'd6, 16'h000C, 0, 0, 0, BAD, 8'h40, 0, 0, 0);
    command("lane read 0x13", REG_READ, 4'd6, 16'h0013, 0, 0, 0, BAD, 8'h00, 0, 0, 0);
    command("read all",      REG_READ,  4'd8, 16'h0001, 0, 0, 0, BAD, 8'h00, 0, 0, 0);

    // Bank words and profiles
    word = bank_word(12'h012, 16'h8100, 16'h0040, 1'b0);
    command("bank write",    BANK_WRITE, 4'd2, 16'h0005, 2, word[31:0], {18'd0, word[45:32]}, OK, 8'h00, 0, 0, 0);
    command("bank read",     BANK_READ,  4'd2, 16'h0005, 0, 0, 0, OK, 8'h00, 2, word[31:0], {18'd0, word[45:32]});
    command("bank write all", BANK_WRITE, 4'd8, 16'h0006, 2, word[31:0], {18'h3FFFF, word[45:32]}, OK, 8'h00, 0, 0, 0);
    command("bank read 7",   BANK_READ,  4'd7, 16'h0006, 0, 0, 0, OK, 8'h00, 2, word[31:0], {18'd0, word[45:32]});
    command("bank write 7",  BANK_WRITE, 4'd8, 16'h0007, 2, word[31:0], {18'd0, word[45:32]}, OK, 8'h00, 0, 0, 0);
    word = bank_word(12'h012, 16'h8100, 16'h0040, 1'b1);
    command("spoil lane 4",  BANK_WRITE, 4'd4, 16'h0007, 2, word[31:0], {18'd0, word[45:32]}, OK, 8'h00, 0, 0, 0);
    command("load parity",   PROFILE_LOAD, 4'd0, 16'h0007, 0, 0, 0, PARITY, 8'h10, 0, 0, 0);
    command("gain kept",     REG_READ,  4'd3, 16'h0001, 0, 0, 0, OK, 8'h00, 1, 32'h0000_9000, 0);
    command("status parity", REG_READ,  4'd15, 16'h0005, 0, 0, 0, OK, 8'h00, 1, 32'h0010_0000, 0);
    command("load 6",        PROFILE_LOAD, 4'd9, 16'h0006, 0, 0, 0, OK, 8'h00, 0, 0, 0);
    command("gain loaded",   REG_READ,  4'd3, 16'h0001, 0, 0, 0, OK, 8'h00, 1, 32'h0000_8100, 0);
    command("offset loaded", REG_READ,  4'd0, 16'h0000, 0, 0, 0, OK, 8'h00, 1, 32'h0000_0012, 0);
    command("status loaded", REG_READ,  4'd15, 16'h0005, 0, 0, 0, OK, 8'h00, 1, 32'h0010_0600, 0);
    command("save 9",        PROFILE_SAVE, 4'd15, 16'h0009, 0, 0, 0, OK, 8'h00, 0, 0, 0);
    word = bank_word(12'h012, 16'h8100, 16'h0040, 1'b0);
    command("saved word",    BANK_READ,  4'd1, 16'h0009, 0, 0, 0, OK, 8'h00, 2, word[31:0], {18'd0, word[45:32]});

    // Unknown opcodes and targets
    command("opcode 0",      4'h0, 4'd0, 16'h0000, 0, 0, 0, BAD, 8'h00, 0, 0, 0);
    command("opcode 9",      4'h9, 4'd0, 16'h0000, 0, 0, 0, BAD, 8'h00, 0, 0, 0);
    command("opcode F",      4'hF, 4'd15, 16'h0000, 0, 0, 0, BAD, 8'h00, 0, 0, 0);
    command("write target 9", REG_WRITE, 4'd9, 16'h0001, 1, 32'h5, 0, BAD, 8'h00, 0, 0, 0);
    command("bank write top", BANK_WRITE, 4'd15, 16'h0001, 2, 32'h5, 32'h6, BAD, 8'h00, 0, 0, 0);
    command("bank read all", BANK_READ, 4'd8, 16'h0001, 0, 0, 0, BAD, 8'h00, 0, 0, 0);
    command("capture read top", CAPTURE_READ, 4'd15, 16'h0001, 0, 0, 0, BAD, 8'h00, 0, 0, 0);
    command("aligned after", REG_READ, 4'd15, 16'h0000, 0, 0, 0, OK, 8'h00, 1, id_value, 0);

    // Core reset with commands open behind a stalled output. The first
    // response has its header taken before the reset, so it must finish.
    ready_mode = 1;
    send_command(REG_READ, 4'd15, 16'h0000, 0, 0, 0);
    wait (cfg_out_valid === 1'b1);
    @(negedge cfg_clk);
    ready_mode = 0;
    @(negedge cfg_clk);
    ready_mode = 1;
    for (int i = 0; i < 7; i++) begin
      send_command(REG_READ, 4'd3, 16'h0001, 0, 0, 0);
    end
    #100;
    pulse_core_reset(60);
    #200;
    ready_mode = 2;
    get_packet(packet, found);
    if (!found || packet.header !== {REG_READ, 4'd15, 8'(seq), 16'd1} || packet.data[0] !== id_value
        || packet.status !== 32'd0) begin
      fail($sformatf("response across core reset: header %h data %h status %h", packet.header,
                     packet.data[0], packet.status));
    end
    seq = (seq + 1) % 256;
    drain(7, reset_count, normal_count);
    $display("core reset: %0d RESET and %0d normal responses", reset_count, normal_count);
    if (reset_count < 3) fail($sformatf("core reset answered only %0d commands with RESET", reset_count));
    ready_mode = 0;
    command("after core reset", REG_READ, 4'd3, 16'h0001, 0, 0, 0, OK, 8'h00, 1, 32'h0000_8000, 0);
    command("passes reset",     REG_READ, 4'd15, 16'h0004, 0, 0, 0, OK, 8'h00, 1, 32'h0000_0040, 0);

    // Stream again after the core reset
    checked_words = 0;
    check_stream  = 1'b1;
    #300;
    if (checked_words < 200) fail($sformatf("only %0d DDC words after core reset", checked_words));
    check_stream = 1'b0;

    // Configuration reset with commands open. The host drops its open
    // commands, and the next command starts again at sequence 0.
    command("gain 5",       REG_WRITE, 4'd5, 16'h0001, 1, 32'h0000_7000, 0, OK, 8'h00, 0, 0, 0);
    command("coarse",       REG_WRITE, 4'd15, 16'h0002, 1, 32'h0003_0201, 0, OK, 8'h00, 0, 0, 0);
    ready_mode = 1;
    for (int i = 0; i < 6; i++) begin
      send_command(REG_READ, 4'd5, 16'h0001, 0, 0, 0);
    end
    send_command(CAPTURE_READ, 4'd1, 16'h0003, 0, 0, 0);
    #20;
    pulse_cfg_reset(60);
    #200;
    beats.delete();
    ready_mode = 2;
    seq = 0;
    command("first after cfg reset", REG_READ, 4'd5, 16'h0001, 0, 0, 0, OK, 8'h00, 1, 32'h0000_7000, 0);
    command("coarse kept",  REG_READ, 4'd15, 16'h0002, 0, 0, 0, OK, 8'h00, 1, 32'h0003_0201, 0);
    if (beats.size() != 0) fail($sformatf("%0d stray beats after cfg reset", beats.size()));

    // Back-pressure: a burst longer than both FIFOs with a slow host
    ready_mode = 2;
    fork
      begin
        for (int i = 0; i < 14; i++) begin
          send_command(REG_READ, 4'd15, 16'h0004, 0, 0, 0);
        end
      end
      begin
        for (int i = 0; i < 14; i++) begin
          check_response("burst", REG_READ, 4'd15, OK, 8'h00, 1, 32'h0000_0040, 0);
        end
      end
    join

    #50;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
