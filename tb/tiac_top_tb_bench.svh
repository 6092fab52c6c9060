// ----------------------------------------------------------------------------
// tiac_top_tb_bench.svh: top-level stimulus, reference and checks
// ----------------------------------------------------------------------------

  // ---- Constants ------------------------------------------------------------
  localparam int LANES    = 8;
  localparam int LATENCY  = 12;
  localparam int HSIZE    = 128 * RECORD_WORDS;
  localparam int HMASK    = HSIZE - 1;
  localparam int MAXCMD   = 32768;
  localparam int MAXPASS  = 256;
  localparam int TABLEN   = 65536;

  // command codes
  localparam int OP_REG_WRITE     = 1;
  localparam int OP_REG_READ      = 2;
  localparam int OP_BANK_WRITE    = 3;
  localparam int OP_BANK_READ     = 4;
  localparam int OP_PROFILE_LOAD  = 5;
  localparam int OP_PROFILE_SAVE  = 6;
  localparam int OP_CAPTURE_START = 7;
  localparam int OP_CAPTURE_READ  = 8;

  // status codes
  localparam int ST_ANY    = -1;
  localparam int ST_OK     = 0;
  localparam int ST_BUSY   = 1;
  localparam int ST_PARITY = 2;
  localparam int ST_RESET  = 3;
  localparam int ST_BAD    = 4;

  // top registers
  localparam int T_ID       = 0;
  localparam int T_LOOP     = 1;
  localparam int T_COARSE   = 2;
  localparam int T_FINE     = 3;
  localparam int T_CPASSES  = 4;
  localparam int T_STATUS   = 5;
  localparam int T_PASSES   = 6;
  localparam int TOP        = 15;
  localparam int ALL        = 8;

  // reset values of the step registers
  localparam bit [31:0] COARSE_RESET  = 32'h000A_0902;
  localparam bit [31:0] FINE_RESET    = 32'h000C_0C05;
  localparam bit [31:0] CPASSES_RESET = 32'h0000_0040;

  // lane registers
  localparam int L_OFFSET   = 0;
  localparam int L_GAIN     = 1;
  localparam int L_SKEW     = 2;
  localparam int L_WLOG     = 3;
  localparam int L_SUMY     = 4;
  localparam int L_SUMP     = 5;
  localparam int L_SUMC     = 6;
  localparam int L_GS       = 7;
  localparam int L_STATUS   = 8;
  localparam int L_WCOUNT   = 9;

  typedef struct packed {
    logic [11:0] o;
    logic [15:0] g;
    logic [15:0] c;
  } coef_t;

  localparam coef_t RESET_SET = '{o: 12'h000, g: 16'h8000, c: 16'h0000};

  // ---- Ports ----------------------------------------------------------------
  logic         core_clk      = 1'b0;
  logic         cfg_clk       = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic [191:0] adc_data      = '0;
  logic         adc_valid     = 1'b0;
  wire  [223:0] ddc_data;
  wire          ddc_valid;
  logic [31:0]  cfg_in_data   = '0;
  logic         cfg_in_valid  = 1'b0;
  wire          cfg_in_ready;
  wire  [31:0]  cfg_out_data;
  wire          cfg_out_valid;
  logic         cfg_out_ready = 1'b0;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [9:0]   scan_in       = '0;
  wire  [9:0]   scan_out;

  // ---- Run control ----------------------------------------------------------
  string       test_name    = "workload";
  int          seed         = 1;
  real         core_period  = 1.0;
  real         cfg_period   = 4.0;
  real         cfg_phase    = 1.37;
  int          errors       = 0;
  longint      cyc          = 0;
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int rnd_range(int lo, int hi);
    int unsigned span;
    span = int'(hi - lo + 1);
    return lo + int'(rnd() % span);
  endfunction

  function automatic bit chance(int permille);
    return (rnd() % 1000) < permille;
  endfunction

  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string msg);
    if (finished) return;
    errors++;
    $display("[%0t] MISMATCH cycle %0d: %s", $realtime, cyc, msg);
    if (errors >= 40) finish_run();
  endfunction

  function automatic void note(string msg);
    $display("[%0t] cycle %0d: %s", $realtime, cyc, msg);
  endfunction

  // ---- Clocks ---------------------------------------------------------------
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int s;
    s = 1;
    void'($value$plusargs("seed=%d", s));
    // Non-integer phase against core_clk, moved by the seed.
    cfg_phase = 0.137 + 0.3711 * real'(s % 10);
    #(cfg_phase);
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // ---- Derivative taps ------------------------------------------------------
  int tap_pairs = 8;
  int taps [1:8];

  function automatic void set_taps(int pairs);
    tap_pairs = pairs;
    case (pairs)
      4:       taps = '{122, -52, 25, -10, 0, 0, 0, 0};
      5:       taps = '{124, -55, 30, -16, 7, 0, 0, 0};
      7:       taps = '{126, -59, 35, -23, 14, -8, 4, 0};
      8:       taps = '{126, -60, 37, -25, 16, -11, 6, -3};
      default: taps = '{125, -58, 33, -20, 11, -5, 0, 0};
    endcase
  endfunction

  // ---- Stream history -------------------------------------------------------
  logic [191:0] hist_data  [HSIZE];
  bit           hist_valid [HSIZE];

  function automatic int sample_at(longint n);
    longint       c;
    int           s;
    logic [191:0] word;
    logic [11:0]  v;
    c    = n >>> 4;
    s    = int'(n & 15);
    word = hist_data[int'(c & HMASK)];
    v    = word[24 * (s % 8) + 12 * (s / 8) +: 12];
    return int'($signed(v));
  endfunction

  function automatic bit valid_at(longint c);
    if (c < 0) return 1'b0;
    return hist_valid[int'(c & HMASK)];
  endfunction

  function automatic bit rule_valid(longint c);
    return valid_at(c - 2) & valid_at(c - 1) & valid_at(c) & valid_at(c + 1);
  endfunction

  function automatic bit word_valid(int lane, longint c);
    if (lane == 7) return valid_at(c);
    return valid_at(c) & valid_at(c - 1);
  endfunction

  function automatic bit lane_corr_valid(int lane, longint c);
    return word_valid(lane, c - 1) & word_valid(lane, c) & word_valid(lane, c + 1);
  endfunction

  // ---- Reference correction -------------------------------------------------
  // window[8] is x[n], window[8 + k] is x[n + k]
  function automatic int correct_window(int window [17], coef_t k, output bit sat);
    longint e;
    longint d;
    longint dt;
    longint gp;
    longint sp;
    longint s;
    longint y;
    e = longint'(window[8]) - longint'($signed(k.o));
    d = 0;
    for (int i = 1; i <= tap_pairs; i++)
      d += longint'(taps[i]) * longint'(window[8 + i] - window[8 - i]);
    dt = d >>> 5;
    gp = longint'({48'd0, k.g}) * e;
    sp = longint'($signed(k.c)) * dt;
    s  = 4 * gp + sp;
    y  = (s + 64'sd32768) >>> 16;
    sat = 1'b0;
    if (y > 8191) begin
      y   = 8191;
      sat = 1'b1;
    end else if (y < -8191) begin
      y   = -8191;
      sat = 1'b1;
    end
    return int'(y);
  endfunction

  // Loop bounds held in variables keep these loops rolled in the generated code.
  int window_reach = 8;
  int lane_count   = LANES;

  function automatic int correct_hist(longint n, coef_t k, output bit sat);
    int window [17];
    for (int i = -window_reach; i <= window_reach; i++)
      window[8 + i] = sample_at(n + i);
    return correct_window(window, k, sat);
  endfunction

  // ---- Periodic stimulus table ----------------------------------------------
  int tab [TABLEN];
  int tab_len = 1024;

  function automatic int tab_at(longint n);
    longint r;
    r = n % tab_len;
    if (r < 0) r += tab_len;
    return tab[int'(r)];
  endfunction

  function automatic int correct_tab(longint n, coef_t k, output bit sat);
    int window [17];
    for (int i = -8; i <= 8; i++)
      window[8 + i] = tab_at(n + i);
    return correct_window(window, k, sat);
  endfunction

  // Eight sub-ADCs with their own offset, gain and sample time (in samples).
  function automatic void build_tones(real offset [LANES], real gain [LANES], real skew [LANES]);
    real pi;
    real t;
    real v;
    int  m;
    pi      = 3.14159265358979;
    tab_len = 1024;
    for (int n = 0; n < tab_len; n++) begin
      m = n % 8;
      t = real'(n) + skew[m];
      v = 1300.0 * $sin(2.0 * pi * 29.0 * t / 1024.0) + 420.0 * $sin(2.0 * pi * 83.0 * t / 1024.0);
      v = v * gain[m] + offset[m];
      if (v > 2047.0) v = 2047.0;
      if (v < -2048.0) v = -2048.0;
      tab[n] = int'(v);
    end
  endfunction

  // ---- Clamp edges ----------------------------------------------------------
  // With C = 0 and x - O = +-4095 the rounded value is exactly 4 * G * (x - O)
  // / 2^16 rounded, whatever the neighbours hold. The output range is -8191 to
  // 8191, and the sat tag is set by every rounded value outside it. In the
  // edge stream, word k puts x = ~O on the early sample (k % 3 = 0), the late
  // sample (k % 3 = 1) or both (k % 3 = 2) of every lane, and the other sample
  // at k % 251 LSB inside the range, which keeps the words of a record apart.
  localparam logic [11:0] EDGE_O [LANES] = '{12'h7FF, 12'h7FF, 12'h7FF, 12'h7FF, 12'h800, 12'h800, 12'h800, 12'h7FF};
  localparam logic [15:0] EDGE_G [LANES] = '{16'd32771, 16'd32775, 16'd32779, 16'hFFFF,
                                             16'd32771, 16'd32775, 16'd32779, 16'd32775};
  localparam int          EDGE_R [LANES] = '{-8191, -8192, -8193, -16380, 8191, 8192, 8193, -8192};
  localparam int          EDGE_Y [LANES] = '{-8191, -8191, -8191, -8191, 8191, 8191, 8191, -8191};
  localparam bit          EDGE_S [LANES] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1};

  // Early and late sample of lane m in edge word k: {sat, y1, y0, x1, x0}
  function automatic logic [52:0] edge_expect(int m, longint k);
    int          form;
    int          step;
    logic [11:0] x0;
    logic [11:0] x1;
    logic [11:0] near;
    int          y_near;
    form   = int'(k % 3);
    step   = int'(k % 251);
    near   = (EDGE_O[m] == 12'h7FF) ? EDGE_O[m] - 12'(step) : EDGE_O[m] + 12'(step);
    y_near = int'((4 * longint'(EDGE_G[m]) * longint'($signed(near) - $signed(EDGE_O[m])) + 32768) >>> 16);
    x0     = (form != 1) ? ~EDGE_O[m] : near;
    x1     = (form != 0) ? ~EDGE_O[m] : near;
    return {EDGE_S[m], 14'((form != 0) ? EDGE_Y[m] : y_near), 14'((form != 1) ? EDGE_Y[m] : y_near), x1, x0};
  endfunction

  // ---- Clamp flag bounds ----------------------------------------------------
  // With C = 0, x = ~O rounds to 8190 at G = 0x8000 and to 8191 at G = 32771
  // where O = 0x800, and to -8190 and -8191 where O = 0x7FF. None of the four
  // clamps, so the sat tag must stay clear. The flag stream places x = ~O as
  // the edge stream does, and lane m takes set (m + round) % 4, so four
  // records give every lane each bound on either sample.
  localparam logic [11:0] FLAG_O [4] = '{12'h800, 12'h800, 12'h7FF, 12'h7FF};
  localparam logic [15:0] FLAG_G [4] = '{16'h8000, 16'd32771, 16'h8000, 16'd32771};
  localparam int          FLAG_Y [4] = '{8190, 8191, -8190, -8191};

  int flag_round = 0;

  function automatic int flag_set(int m);
    return (m + flag_round) % 4;
  endfunction

  // Early and late sample of lane m in flag word k: {y1, y0, x1, x0}
  function automatic logic [51:0] flag_expect(int m, longint k);
    int          f;
    int          form;
    int          step;
    logic [11:0] x0;
    logic [11:0] x1;
    logic [11:0] near;
    int          y_near;
    f      = flag_set(m);
    form   = int'(k % 3);
    step   = int'(k % 251);
    near   = (FLAG_O[f] == 12'h7FF) ? FLAG_O[f] - 12'(step) : FLAG_O[f] + 12'(step);
    y_near = int'((4 * longint'(FLAG_G[f]) * longint'($signed(near) - $signed(FLAG_O[f])) + 32768) >>> 16);
    x0     = (form != 1) ? ~FLAG_O[f] : near;
    x1     = (form != 0) ? ~FLAG_O[f] : near;
    return {14'((form != 0) ? FLAG_Y[f] : y_near), 14'((form != 1) ? FLAG_Y[f] : y_near), x1, x0};
  endfunction

  // ---- Stream generator -----------------------------------------------------
  localparam int SM_RANDOM   = 0;
  localparam int SM_TABLE    = 1;
  localparam int SM_ZERO     = 2;
  localparam int SM_EDGE     = 3;
  localparam int SM_FLAG     = 4;

  int           stream_mode     = SM_ZERO;
  int           gap_permille    = 0;
  int           full_permille   = 0;
  bit           adc_on          = 1'b0;
  longint       marker_cycle    = -1;
  logic [191:0] marker_word     = '0;
  longint       tab_base        = 0;

  function automatic logic [191:0] next_word(longint k);
    logic [191:0] w;
    logic [52:0]  e;
    logic [51:0]  f;
    int           v;
    w = '0;
    if (k == marker_cycle) return marker_word;
    case (stream_mode)
      SM_RANDOM: begin
        if (chance(full_permille)) begin
          for (int s = 0; s < 16; s++) begin
            v = (rnd() & 1) ? 2047 : -2048;
            if (chance(200)) v = rnd_range(-2048, 2047);
            w[24 * (s % 8) + 12 * (s / 8) +: 12] = 12'(v);
          end
        end else begin
          for (int s = 0; s < 16; s++)
            w[24 * (s % 8) + 12 * (s / 8) +: 12] = 12'(rnd());
        end
      end
      SM_TABLE: begin
        for (int s = 0; s < 16; s++)
          w[24 * (s % 8) + 12 * (s / 8) +: 12] = 12'(tab_at(16 * (k - tab_base) + s));
      end
      SM_EDGE: begin
        for (int m = 0; m < LANES; m++) begin
          e               = edge_expect(m, k);
          w[24 * m +: 24] = e[23:0];
        end
      end
      SM_FLAG: begin
        for (int m = 0; m < LANES; m++) begin
          f               = flag_expect(m, k);
          w[24 * m +: 24] = f[23:0];
        end
      end
      default: w = '0;
    endcase
    return w;
  endfunction

  // ---- Reset tracking -------------------------------------------------------
  longint judge_from    = -1;
  longint tol_from      = 0;
  longint tol_to        = 64'h7FFF_FFFF_FFFF_FFFF;
  real    core_low_at   = 0.0;
  real    cfg_low_at    = 0.0;
  longint core_up_cyc   = 0;
  bit     host_on       = 1'b0;

  // ---- Output checker -------------------------------------------------------
  coef_t  cur_set         [LANES];
  coef_t  pend_set        [LANES][$];
  bit     lane_known      [LANES];
  longint last_only_cur   [LANES];
  longint pre_switch_last [LANES];
  longint switch_word     [LANES];
  longint valid_count     = 0;
  longint checked_words   = 0;
  longint edge_from       = -1;
  longint edge_words      = 0;

  function automatic void push_set(int lane, coef_t k);
    coef_t last;
    last = (pend_set[lane].size() > 0) ? pend_set[lane][$] : cur_set[lane];
    if (last != k) pend_set[lane].push_back(k);
  endfunction

  function automatic void force_known(int lane, coef_t k);
    cur_set[lane]    = k;
    pend_set[lane]   = {};
    lane_known[lane] = 1'b1;
  endfunction

  function automatic string set_text(coef_t k);
    return $sformatf("O=%0d G=0x%04h C=%0d", $signed(k.o), k.g, $signed(k.c));
  endfunction

  function automatic void check_lane(int lane, longint c, int y0, int y1);
    int     e0;
    int     e1;
    bit     sat;
    bit     match_cur;
    int     hit;
    longint n0;
    longint n1;
    n0 = 16 * c + lane;
    n1 = n0 + 8;
    e0 = correct_hist(n0, cur_set[lane], sat);
    e1 = correct_hist(n1, cur_set[lane], sat);
    match_cur = (e0 == y0) && (e1 == y1);
    hit = -1;
    for (int i = 0; i < pend_set[lane].size(); i++) begin
      if (correct_hist(n0, pend_set[lane][i], sat) == y0 &&
          correct_hist(n1, pend_set[lane][i], sat) == y1) begin
        hit = i;
        break;
      end
    end
    if (match_cur && hit < 0) begin
      last_only_cur[lane] = c;
    end else if (!match_cur && hit >= 0) begin
      pre_switch_last[lane] = last_only_cur[lane];
      switch_word[lane]     = c;
      last_only_cur[lane]   = c;
      cur_set[lane]         = pend_set[lane][hit];
      for (int i = 0; i <= hit; i++)
        void'(pend_set[lane].pop_front());
    end else if (!match_cur) begin
      fail($sformatf("ddc lane %0d adc cycle %0d: slots %0d/%0d expected %0d/%0d (%s) seen %0d/%0d%s",
                     lane, c, lane, lane + 8, e0, e1, set_text(cur_set[lane]), y0, y1,
                     (pend_set[lane].size() > 0) ? $sformatf(", %0d newer sets also tried", pend_set[lane].size()) : ""));
    end
  endfunction

  function automatic void check_edge_word(longint c, int y [16]);
    logic [52:0] e;
    edge_words++;
    for (int m = 0; m < LANES; m++) begin
      e = edge_expect(m, c);
      if (y[m] != int'($signed(e[37:24])) || y[m + 8] != int'($signed(e[51:38])))
        fail($sformatf("clamp edge, lane %0d rounded %0d, adc cycle %0d (form %0d): slots %0d/%0d expected %0d/%0d",
                       m, EDGE_R[m], c, c % 3, y[m], y[m + 8], $signed(e[37:24]), $signed(e[51:38])));
    end
  endfunction

  function automatic void check_output();
    longint c;
    bit     expect_valid;
    int     y [16];
    c = cyc - LATENCY;
    if (judge_from < 0 || cyc < judge_from) return;
    if ($isunknown(ddc_valid)) begin
      fail("ddc_valid is unknown");
      return;
    end
    expect_valid = rule_valid(c);
    if (ddc_valid && !expect_valid)
      fail($sformatf("ddc_valid high for adc cycle %0d, adc_valid c-2..c+1 = %b%b%b%b",
                     c, valid_at(c - 2), valid_at(c - 1), valid_at(c), valid_at(c + 1)));
    if (!ddc_valid && expect_valid && !(cyc >= tol_from && cyc <= tol_to))
      fail($sformatf("ddc_valid low for adc cycle %0d although adc_valid was high in c-2..c+1", c));
    if (ddc_valid !== 1'b1) return;
    valid_count++;
    if ($isunknown(ddc_data)) begin
      fail("ddc_data unknown while ddc_valid is high");
      return;
    end
    for (int s = 0; s < 16; s++) begin
      y[s] = int'($signed(ddc_data[14 * s +: 14]));
      if (y[s] == -8192)
        fail($sformatf("ddc_data slot %0d carries -8192 (adc cycle %0d)", s, c));
    end
    if (edge_from >= 0 && c > edge_from)
      check_edge_word(c, y);
    for (int m = 0; m < lane_count; m++)
      if (lane_known[m]) begin
        check_lane(m, c, y[m], y[m + 8]);
        checked_words++;
      end
  endfunction

  // ---- Latency probe --------------------------------------------------------
  longint probe_cycle  = -1;
  longint probe_seen   = -1;
  logic [223:0] probe_expect;

  function automatic void check_probe();
    if (probe_cycle < 0 || probe_seen >= 0 || cyc <= probe_cycle) return;
    if (ddc_data === probe_expect) probe_seen = cyc;
  endfunction

  // ---- Core cycle process ---------------------------------------------------
  always @(posedge core_clk) begin
    hist_data[int'(cyc & HMASK)]  = adc_data;
    hist_valid[int'(cyc & HMASK)] = adc_valid;
    check_output();
    check_probe();
    if (adc_on) begin
      adc_data  <= next_word(cyc + 1);
      adc_valid <= (stream_mode == SM_TABLE) ? 1'b1 : !chance(gap_permille);
    end else begin
      adc_data  <= next_word(cyc + 1);
      adc_valid <= 1'b0;
    end
    cyc = cyc + 1;
  end

  // ---- Host command records -------------------------------------------------
  typedef struct {
    int          op;
    int          tgt;
    int          addr;
    int          seq;
    bit          reset_ok;
    int          exp_status;
    bit          chk_data;
    bit [31:0]   exp_d0;
    bit [31:0]   exp_d1;
    bit [31:0]   mask_d0;
    bit [31:0]   mask_d1;
    int          gap;
    bit          accepted;
    bit          done;
    bit          dropped;
    int          status;
    int          lane_mask;
    int          length;
    bit [31:0]   d0;
    bit [31:0]   d1;
    longint      t_accept;
    longint      t_done;
  } cmd_t;

  typedef struct packed {
    bit [31:0] data;
    bit        last;
    bit [15:0] id;
    bit [7:0]  gap;
  } beat_t;

  cmd_t   cmds [MAXCMD];
  int     next_id        = 0;
  beat_t  txq [$];
  int     openq [$];
  int     seq_next       = 0;
  int     in_gap_permille  = 0;
  int     out_gap_permille = 0;
  bit     out_hold       = 1'b0;
  int     gap_left       = 0;
  longint responses      = 0;
  longint reset_rsps     = 0;

  // rx parser
  int        rx_state = 0;
  bit [31:0] rx_hdr;
  bit [31:0] rx_data [2];
  int        rx_count;

  function automatic int rsp_length(int op);
    case (op)
      OP_REG_READ:      return 1;
      OP_BANK_READ:     return 2;
      OP_CAPTURE_READ:  return 2;
      default:          return 0;
    endcase
  endfunction

  function automatic int data_beats(int op);
    case (op)
      OP_REG_WRITE:     return 1;
      OP_BANK_WRITE:    return 2;
      default:          return 0;
    endcase
  endfunction

  typedef struct packed {
    bit [31:0] id;
    bit [3:0]  op;
    bit [3:0]  tgt;
    bit [15:0] addr;
    bit [31:0] d0;
    bit [31:0] d1;
    bit [31:0] exp_status;
    bit [7:0]  gap;
  } req_t;

  bit        chk_flag [MAXCMD];
  bit        scan_row [MAXCMD];
  longint    rows_scanned = 0;
  bit [31:0] chk_d0   [MAXCMD];
  bit [31:0] chk_d1   [MAXCMD];
  bit [31:0] chk_m0   [MAXCMD];
  bit [31:0] chk_m1   [MAXCMD];

  req_t reqq [$];
  int   newq [$];

  // The record is filled by the command stream process, so a call site only
  // pushes one request.
  function automatic int issue(int op, int tgt, int addr, bit [31:0] d0, bit [31:0] d1, int exp_status, int gap = 0);
    int id;
    id = next_id % MAXCMD;
    next_id++;
    cmds[id].done    = 1'b0;
    cmds[id].dropped = 1'b0;
    scan_row[id]     = 1'b0;
    reqq.push_back({32'(id), 4'(op), 4'(tgt), 16'(addr), d0, d1, 32'(exp_status), 8'(gap)});
    return id;
  endfunction

  function automatic void take_requests();
    req_t r;
    int   id;
    while (reqq.size() > 0) begin
      r  = reqq.pop_front();
      id = int'(r.id);
      cmds[id]            = '{default: 0};
      cmds[id].op         = int'(r.op);
      cmds[id].tgt        = int'(r.tgt);
      cmds[id].addr       = int'(r.addr);
      cmds[id].exp_d0     = r.d0;
      cmds[id].exp_d1     = r.d1;
      cmds[id].gap        = int'(r.gap);
      cmds[id].exp_status = int'($signed(r.exp_status));
      cmds[id].chk_data   = chk_flag[id];
      cmds[id].exp_d0     = chk_flag[id] ? chk_d0[id] : r.d0;
      cmds[id].exp_d1     = chk_flag[id] ? chk_d1[id] : r.d1;
      cmds[id].mask_d0    = chk_m0[id];
      cmds[id].mask_d1    = chk_m1[id];
      chk_flag[id]        = 1'b0;
      newq.push_back(id);
    end
  endfunction

  // The write data travels in exp_d0/exp_d1 until the beats are built.
  function automatic void build_beats();
    beat_t b;
    int    id;
    int    n;
    while (newq.size() > 0) begin
      id = newq.pop_front();
      n  = data_beats(cmds[id].op);
      b.data = {4'(cmds[id].op), 4'(cmds[id].tgt), 8'h00, 16'(cmds[id].addr)};
      b.last = (n == 0);
      b.id   = 16'(id);
      b.gap  = 8'(cmds[id].gap);
      txq.push_back(b);
      if (n >= 1) begin
        b.data = cmds[id].exp_d0;
        b.last = (n == 1);
        b.gap  = 0;
        txq.push_back(b);
      end
      if (n >= 2) begin
        b.data = cmds[id].exp_d1;
        b.last = 1'b1;
        txq.push_back(b);
      end
      if (!cmds[id].chk_data) begin
        cmds[id].exp_d0 = 0;
        cmds[id].exp_d1 = 0;
      end
    end
  endfunction

  // Expected read data, called right after issue and before the request is taken.
  function automatic void expect_data(int id, bit [31:0] d0, bit [31:0] m0, bit [31:0] d1 = 0, bit [31:0] m1 = 0);
    chk_flag[id] = 1'b1;
    chk_d0[id]   = d0;
    chk_m0[id]   = m0;
    chk_d1[id]   = d1;
    chk_m1[id]   = m1;
  endfunction

  function automatic string cmd_text(int id);
    return $sformatf("command %0d (op %0d target %0d addr 0x%0h seq %0d)",
                     id, cmds[id].op, cmds[id].tgt, cmds[id].addr, cmds[id].seq);
  endfunction

  function automatic void complete_response(bit [31:0] status_beat);
    int        id;
    int        st;
    int        len;
    bit [63:0] row;
    responses++;
    len = int'(rx_hdr[7:0]);
    if (openq.size() == 0) begin
      fail($sformatf("response 0x%08h with no open command", rx_hdr));
      return;
    end
    id = openq.pop_front();
    st = int'(status_beat[31:28]);
    cmds[id].status    = st;
    cmds[id].lane_mask = int'(status_beat[23:16]);
    cmds[id].length    = len;
    cmds[id].d0        = rx_data[0];
    cmds[id].d1        = rx_data[1];
    cmds[id].t_done    = cyc;
    cmds[id].done      = 1'b1;
    if (int'(rx_hdr[23:16]) != cmds[id].seq)
      fail($sformatf("%s: response sequence %0d", cmd_text(id), rx_hdr[23:16]));
    if (status_beat[27:24] != 0 || status_beat[15:0] != 0)
      fail($sformatf("%s: status beat 0x%08h has bits outside code and mask", cmd_text(id), status_beat));
    if (st == ST_RESET) begin
      reset_rsps++;
      if (!cmds[id].reset_ok)
        fail($sformatf("%s: RESET status without a core reset", cmd_text(id)));
      if (rx_hdr[31:24] != 0 || len != 0)
        fail($sformatf("%s: RESET response header 0x%08h", cmd_text(id), rx_hdr));
      return;
    end
    if (int'(rx_hdr[31:28]) != cmds[id].op || int'(rx_hdr[27:24]) != cmds[id].tgt)
      fail($sformatf("%s: response header 0x%08h", cmd_text(id), rx_hdr));
    if (st > ST_BAD)
      fail($sformatf("%s: status code %0d", cmd_text(id), st));
    if (cmds[id].exp_status != ST_ANY && st != cmds[id].exp_status)
      fail($sformatf("%s: status %0d, expected %0d", cmd_text(id), st, cmds[id].exp_status));
    if (st == ST_OK && len != rsp_length(cmds[id].op))
      fail($sformatf("%s: length %0d with status OK", cmd_text(id), len));
    if (st != ST_OK && len != 0)
      fail($sformatf("%s: length %0d with status %0d", cmd_text(id), len, st));
    if (st == ST_OK && scan_row[id]) begin
      row = {rx_data[1], rx_data[0]};
      rows_scanned++;
      if (row[37:24] == 14'h2000 || row[51:38] == 14'h2000)
        fail($sformatf("%s: written row 0x%016h carries -8192", cmd_text(id), row));
    end
    if (st == ST_OK && cmds[id].chk_data) begin
      if (((rx_data[0] ^ cmds[id].exp_d0) & cmds[id].mask_d0) != 0)
        fail($sformatf("%s: data 0x%08h, expected 0x%08h (mask 0x%08h)", cmd_text(id), rx_data[0], cmds[id].exp_d0, cmds[id].mask_d0));
      if (((rx_data[1] ^ cmds[id].exp_d1) & cmds[id].mask_d1) != 0)
        fail($sformatf("%s: second data 0x%08h, expected 0x%08h (mask 0x%08h)", cmd_text(id), rx_data[1], cmds[id].exp_d1, cmds[id].mask_d1));
    end
  endfunction

  function automatic void accept_command(int id);
    cmds[id].accepted = 1'b1;
    cmds[id].seq      = seq_next;
    cmds[id].t_accept = cyc;
    seq_next          = (seq_next + 1) % 256;
    if (!core_rst_n) cmds[id].reset_ok = 1'b1;
    openq.push_back(id);
  endfunction

  // The host side of a configuration reset drops every open command.
  function automatic void host_cfg_reset();
    take_requests();
    foreach (newq[i]) cmds[newq[i]].dropped = 1'b1;
    newq = {};
    foreach (txq[i]) cmds[txq[i].id].dropped = 1'b1;
    foreach (openq[i]) cmds[openq[i]].dropped = 1'b1;
    txq      = {};
    openq    = {};
    seq_next = 0;
    rx_state = 0;
    gap_left = 0;
  endfunction

  function automatic void host_core_reset();
    foreach (openq[i]) cmds[openq[i]].reset_ok = 1'b1;
  endfunction

  // ---- Command stream -------------------------------------------------------
  always @(posedge cfg_clk) begin
    bit busy;
    if (host_on && cfg_rst_n && core_rst_n) begin
      if ($isunknown(cfg_in_ready)) fail("cfg_in_ready unknown");
    end
    if (host_on && cfg_in_ready === 1'b1 &&
        ((!cfg_rst_n && $realtime - cfg_low_at > 16.0) || (!core_rst_n && $realtime - core_low_at > 24.0)))
      fail("cfg_in_ready high during a reset");
    if (host_on && test_mode && (!cfg_rst_n || !core_rst_n) && cfg_in_ready !== 1'b0)
      fail("cfg_in_ready high in test mode while a reset pin is low");
    take_requests();
    build_beats();
    if (!cfg_rst_n) begin
      cfg_in_valid <= 1'b0;
    end else begin
      busy = cfg_in_valid;
      if (cfg_in_valid && cfg_in_ready === 1'b1) begin
        beat_t b;
        b = txq.pop_front();
        if (b.last) accept_command(int'(b.id));
        busy = 1'b0;
      end
      if (!busy) begin
        if (txq.size() > 0 && gap_left == 0 && txq[0].gap != 0) begin
          gap_left = int'(txq[0].gap);
          txq[0].gap = 0;
        end
        if (gap_left > 0) begin
          gap_left--;
          cfg_in_valid <= 1'b0;
        end else if (txq.size() > 0 && !chance(in_gap_permille)) begin
          cfg_in_valid <= 1'b1;
          cfg_in_data  <= txq[0].data;
        end else begin
          cfg_in_valid <= 1'b0;
        end
      end
    end
  end

  // ---- Response stream ------------------------------------------------------
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_out_ready <= 1'b0;
      rx_state = 0;
    end else begin
      if (host_on && $isunknown(cfg_out_valid)) fail("cfg_out_valid unknown");
      if (host_on && cfg_out_valid === 1'b1 && cfg_out_ready) begin
        case (rx_state)
          0: begin
            rx_hdr   = cfg_out_data;
            rx_count = 0;
            rx_data  = '{0, 0};
            if (cfg_out_data[15:8] != 0 || cfg_out_data[7:0] > 2)
              fail($sformatf("response header 0x%08h malformed", cfg_out_data));
            rx_state = (cfg_out_data[7:0] == 0) ? 2 : 1;
          end
          1: begin
            if (rx_count < 2) rx_data[rx_count] = cfg_out_data;
            rx_count++;
            if (rx_count >= int'(rx_hdr[7:0])) rx_state = 2;
          end
          default: begin
            complete_response(cfg_out_data);
            rx_state = 0;
          end
        endcase
      end
      cfg_out_ready <= !out_hold && !chance(out_gap_permille);
    end
  end

  // ---- Command tasks --------------------------------------------------------
  // Waits stay small because the simulator copies a timed task into every
  // caller. The hang timeout runs in its own process instead.
  int  wait_id    = -1;
  real wait_since = 0.0;

  function automatic void wait_mark(int id);
    wait_id    = id;
    wait_since = $realtime;
  endfunction

  always @(posedge cfg_clk) begin
    if (wait_id != -1 && $realtime - wait_since > 40000.0) begin
      if (wait_id >= 0)
        fail($sformatf("%s: no response after 40 us", cmd_text(wait_id)));
      else
        fail("host queue does not drain in 40 us");
      finish_run();
    end
  end

  task automatic wait_cmd(int id);
    wait_mark(id);
    while (!cmds[id].done && !cmds[id].dropped) @(posedge cfg_clk);
    wait_id = -1;
  endtask

  task automatic run_cmd(int op, int tgt, int addr, bit [31:0] d0, bit [31:0] d1, int exp_status, output int id);
    id = issue(op, tgt, addr, d0, d1, exp_status);
    wait_cmd(id);
  endtask

  task automatic reg_write(int tgt, int addr, bit [31:0] data, int exp_status = ST_OK);
    int id;
    run_cmd(OP_REG_WRITE, tgt, addr, data, 0, exp_status, id);
  endtask

  task automatic reg_read(int tgt, int addr, output bit [31:0] data, input int exp_status = ST_OK);
    int id;
    run_cmd(OP_REG_READ, tgt, addr, 0, 0, exp_status, id);
    data = cmds[id].d0;
  endtask

  function automatic int issue_expect(int tgt, int addr, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    int id;
    id = issue(OP_REG_READ, tgt, addr, 0, 0, ST_OK);
    expect_data(id, value, mask);
    return id;
  endfunction

  task automatic reg_expect(int tgt, int addr, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    wait_cmd(issue_expect(tgt, addr, value, mask));
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_cfg(int n);
    repeat (n) @(posedge cfg_clk);
  endtask

  task automatic drain_host();
    wait_mark(-2);
    while (reqq.size() > 0 || newq.size() > 0 || txq.size() > 0 || openq.size() > 0) @(posedge cfg_clk);
    wait_id = -1;
  endtask

  // ---- Bench model of the registers ------------------------------------------
  coef_t model_set  [LANES];
  int    model_upd  [LANES];
  int    model_prof = 0;
  int    model_wlog [LANES];
  int    parity_mask_model = 0;

  function automatic void model_core_reset();
    for (int m = 0; m < LANES; m++) begin
      model_set[m]  = RESET_SET;
      model_upd[m]  = 0;
      model_wlog[m] = 8;
      push_set(m, RESET_SET);
    end
    model_prof        = 0;
    parity_mask_model = 0;
  endfunction

  function automatic bit [31:0] sext12(logic [11:0] v);
    return {{20{v[11]}}, v};
  endfunction

  function automatic bit [31:0] sext16(logic [15:0] v);
    return {{16{v[15]}}, v};
  endfunction

  // Coefficient write through the host, with the checker told in advance.
  function automatic int coef_issue(int tgt, int addr, bit [31:0] data);
    for (int m = 0; m < LANES; m++) begin
      if (tgt == m || tgt == ALL) begin
        case (addr)
          L_OFFSET: model_set[m].o = data[11:0];
          L_GAIN:   model_set[m].g = data[15:0];
          default:  model_set[m].c = data[15:0];
        endcase
        model_upd[m]++;
        push_set(m, model_set[m]);
      end
    end
    return issue(OP_REG_WRITE, tgt, addr, data, 0, ST_OK);
  endfunction

  task automatic coef_write(int tgt, int addr, bit [31:0] data, bit wait_done = 1'b1);
    int id;
    id = coef_issue(tgt, addr, data);
    if (wait_done) wait_cmd(id);
  endtask

  function automatic void set_issue(int lane, coef_t k);
    void'(coef_issue(lane, L_OFFSET, sext12(k.o)));
    void'(coef_issue(lane, L_GAIN, {16'd0, k.g}));
    void'(coef_issue(lane, L_SKEW, sext16(k.c)));
  endfunction

  task automatic write_set(int lane, coef_t k);
    set_issue(lane, k);
    drain_host();
  endtask

  task automatic read_set(int lane, output coef_t k);
    bit [31:0] v;
    bit [31:0] gs;
    reg_read(lane, L_OFFSET, v);
    reg_read(lane, L_GS, gs);
    k.o = v[11:0];
    k.g = gs[15:0];
    k.c = gs[31:16];
    if (v[31:12] != {20{v[11]}})
      fail($sformatf("lane %0d OFFSET 0x%08h not sign-extended", lane, v));
  endtask

  function automatic void issue_model_reads();
    for (int m = 0; m < LANES; m++) begin
      void'(issue_expect(m, L_OFFSET, sext12(model_set[m].o)));
      void'(issue_expect(m, L_GS, {model_set[m].c, model_set[m].g}));
    end
  endfunction

  task automatic expect_model_sets();
    issue_model_reads();
    drain_host();
  endtask

  // Every newer set must have reached the output by now.
  function automatic void check_settled(string where);
    for (int m = 0; m < LANES; m++)
      if (lane_known[m] && pend_set[m].size() > 0)
        fail($sformatf("%s: lane %0d never showed %s on ddc_data (still %s)",
                       where, m, set_text(pend_set[m][$]), set_text(cur_set[m])));
  endfunction

  task automatic expect_settled(string where);
    wait_core(40);
    check_settled(where);
  endtask

  // ---- Resets ---------------------------------------------------------------
  task automatic core_reset_pulse(real length_ns);
    core_rst_n  = 1'b0;
    core_low_at = $realtime;
    tol_from    = cyc;
    tol_to      = 64'h7FFF_FFFF_FFFF_FFFF;
    host_core_reset();
    model_core_reset();
    #(length_ns);
    core_rst_n  = 1'b1;
    core_up_cyc = cyc;
    tol_to      = cyc + 30;
  endtask

  task automatic cfg_reset_pulse(real length_ns);
    cfg_rst_n  = 1'b0;
    cfg_low_at = $realtime;
    host_cfg_reset();
    #(length_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real length_ns, real skew_ns);
    fork
      core_reset_pulse(length_ns);
      begin
        #(skew_ns);
        cfg_reset_pulse(length_ns);
      end
    join
  endtask

  task automatic bring_up();
    bit [31:0] id_value;
    for (int i = 0; i < HSIZE; i++) begin
      hist_valid[i] = 1'b0;
      hist_data[i]  = '0;
    end
    for (int m = 0; m < LANES; m++) begin
      cur_set[m]         = RESET_SET;
      pend_set[m]        = {};
      lane_known[m]      = 1'b1;
      last_only_cur[m]   = -1;
      pre_switch_last[m] = -1;
      switch_word[m]     = -1;
    end
    model_core_reset();
    core_rst_n  = 1'b0;
    cfg_rst_n   = 1'b0;
    core_low_at = $realtime;
    cfg_low_at  = $realtime;
    #(60.0 + 0.29 * real'(seed % 7));
    core_rst_n  = 1'b1;
    core_up_cyc = cyc;
    #(3.3);
    cfg_rst_n  = 1'b1;
    judge_from = cyc;
    tol_from   = 0;
    tol_to     = cyc + 30;
    host_on    = 1'b1;
    reg_read(TOP, T_ID, id_value);
    if (id_value[31:8] != EXPECTED_ID[31:8] || id_value[7:0] < 4 || id_value[7:0] > 8)
      fail($sformatf("ID reads 0x%08h", id_value));
    else
      set_taps(int'(id_value[7:0]));
    if (id_value[7:0] != EXPECTED_ID[7:0])
      note($sformatf("TAP_PAIRS is %0d, not the build value %0d", id_value[7:0], EXPECTED_ID[7:0]));
  endtask

  // ---- Loop prediction ------------------------------------------------------
  coef_t  pred_set [LANES];
  int     pred_gptr       = 0;
  int     pred_cptr       = 0;
  int     pred_passes     = 0;
  int     pred_k          = 8;
  int     pred_coarse_max = 64;
  int     step_coarse [3] = '{2, 9, 10};
  int     step_fine   [3] = '{5, 12, 12};
  longint pred_sum_y [LANES];
  longint pred_sum_p [LANES];
  longint pred_sum_c [LANES];

  function automatic longint rnd_shift(longint a, int s);
    if (s == 0) return a;
    return (a + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  // Snapshot sums of one window for the table stimulus under the given sets.
  function automatic void predict_sums(coef_t sets [LANES]);
    int     ylen;
    int     y [];
    bit     sat;
    longint sy;
    longint sp;
    longint sc;
    longint reps;
    int     n0;
    int     n1;
    ylen = tab_len;
    y    = new[ylen];
    for (int n = 0; n < ylen; n++)
      y[n] = correct_tab(n, sets[n % 8], sat);
    reps = (longint'(1) <<< pred_k) / (tab_len / 16);
    for (int m = 0; m < LANES; m++) begin
      sy = 0;
      sp = 0;
      sc = 0;
      for (int c = 0; c < tab_len / 16; c++) begin
        n0 = 16 * c + m;
        n1 = n0 + 8;
        sy += longint'(y[n0]) + longint'(y[n1]);
        sp += longint'(y[n0]) * y[n0] + longint'(y[n1]) * y[n1];
        sc += longint'(y[n0]) * (y[(n0 + 1) % ylen] - y[(n0 - 1 + ylen) % ylen])
            + longint'(y[n1]) * (y[(n1 + 1) % ylen] - y[(n1 - 1 + ylen) % ylen]);
      end
      pred_sum_y[m] = longint'($signed(32'((sy * reps) >>> pred_k)));
      pred_sum_p[m] = longint'({32'd0, 32'((sp * reps) >>> pred_k)});
      pred_sum_c[m] = longint'($signed(32'((sc * reps) >>> pred_k)));
    end
  endfunction

  function automatic void predict_pass();
    longint pavg;
    longint cavg;
    longint dof [LANES];
    longint dg  [LANES];
    longint dc  [LANES];
    longint t;
    longint q;
    longint r;
    int     so;
    int     sg;
    int     sc;
    bit     g_ok;
    bit     c_ok;
    longint v;
    predict_sums(pred_set);
    if (pred_passes < pred_coarse_max) begin
      so = step_coarse[0];
      sg = step_coarse[1];
      sc = step_coarse[2];
    end else begin
      so = step_fine[0];
      sg = step_fine[1];
      sc = step_fine[2];
    end
    pavg = 0;
    cavg = 0;
    for (int m = 0; m < LANES; m++) begin
      pavg += pred_sum_p[m];
      cavg += pred_sum_c[m];
    end
    pavg = pavg >>> 3;
    cavg = cavg >>> 3;
    for (int m = 0; m < LANES; m++) begin
      dof[m] = rnd_shift(pred_sum_y[m], so);
      dg[m]  = rnd_shift(pavg - pred_sum_p[m], sg);
      dc[m]  = rnd_shift(cavg - pred_sum_c[m], sc);
    end

    // zero-sum gain
    t = 0;
    for (int m = 0; m < LANES; m++) t += dg[m];
    q = t >>> 3;
    r = t - 8 * q;
    for (int m = 0; m < LANES; m++) dg[m] -= q;
    for (int i = 0; i < r; i++) dg[(pred_gptr + i) % 8] -= 1;
    g_ok = 1'b1;
    for (int m = 0; m < LANES; m++) begin
      v = longint'({48'd0, pred_set[m].g}) + dg[m];
      if (v < 0 || v > 65535) g_ok = 1'b0;
    end
    if (g_ok) begin
      pred_gptr = int'((pred_gptr + r) % 8);
      for (int m = 0; m < LANES; m++) pred_set[m].g = 16'(longint'({48'd0, pred_set[m].g}) + dg[m]);
    end

    // zero-sum skew
    t = 0;
    for (int m = 0; m < LANES; m++) t += dc[m];
    q = t >>> 3;
    r = t - 8 * q;
    for (int m = 0; m < LANES; m++) dc[m] -= q;
    for (int i = 0; i < r; i++) dc[(pred_cptr + i) % 8] -= 1;
    c_ok = 1'b1;
    for (int m = 0; m < LANES; m++) begin
      v = longint'($signed(pred_set[m].c)) + dc[m];
      if (v < -32768 || v > 32767) c_ok = 1'b0;
    end
    if (c_ok) begin
      pred_cptr = int'((pred_cptr + r) % 8);
      for (int m = 0; m < LANES; m++) pred_set[m].c = 16'(longint'($signed(pred_set[m].c)) + dc[m]);
    end

    // offset, lane by lane
    for (int m = 0; m < LANES; m++) begin
      v = longint'($signed(pred_set[m].o)) + dof[m];
      if (v >= -2048 && v <= 2047) pred_set[m].o = 12'(v);
    end
    pred_passes++;
  endfunction

  // ---- Vector files ---------------------------------------------------------
  logic [351:0] exp_lines [MAXPASS];
  int           exp_count = 0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Lines that start with a hex digit; comments and blank lines are skipped.
  function automatic int count_lines(string path);
    int    fd;
    int    n;
    string line;
    byte   ch;
    n  = 0;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      for (int i = 0; i < line.len(); i++) begin
        ch = line[i];
        if (ch == " " || ch == "\t") continue;
        if ((ch >= "0" && ch <= "9") || (ch >= "a" && ch <= "f") || (ch >= "A" && ch <= "F")) n++;
        break;
      end
    end
    $fclose(fd);
    return n;
  endfunction

  function automatic void load_expect(string path);
    exp_count = 0;
    if (!file_exists(path)) return;
    exp_count = count_lines(path);
    if (exp_count > MAXPASS) exp_count = MAXPASS;
    $readmemh(path, exp_lines, 0, exp_count - 1);
  endfunction

  // Stream files hold one 192-bit adc_data word a line, repeated.
  logic [191:0] stream_lines [4096];

  function automatic bit load_stream(string path);
    int n;
    if (!file_exists(path)) return 1'b0;
    n = count_lines(path);
    if (n == 0 || n > 4096) begin
      fail($sformatf("%s holds %0d lines", path, n));
      return 1'b0;
    end
    $readmemh(path, stream_lines, 0, n - 1);
    tab_len = 16 * n;
    for (int c = 0; c < n; c++)
      for (int s = 0; s < 16; s++)
        tab[16 * c + s] = int'($signed(stream_lines[c][24 * (s % 8) + 12 * (s / 8) +: 12]));
    return 1'b1;
  endfunction

  function automatic coef_t exp_line_set(int line, int lane);
    return exp_lines[line][44 * lane +: 44];
  endfunction

  // ---- Reference cross-check ------------------------------------------------
  logic [263:0] vec_lines [1000];

  task automatic check_vector_file(string path, int pairs);
    int    n;
    int    window [17];
    coef_t k;
    bit    sat;
    int    y;
    int    bad;
    int    saved;
    if (!file_exists(path)) begin
      note($sformatf("%s not found, reference cross-check skipped", path));
      return;
    end
    n = count_lines(path);
    if (n > 1000) n = 1000;
    $readmemh(path, vec_lines, 0, n - 1);
    saved = tap_pairs;
    set_taps(pairs);
    bad = 0;
    for (int i = 0; i < n; i++) begin
      for (int j = 0; j < 17; j++)
        window[j] = int'($signed(vec_lines[i][12 * j +: 12]));
      k.o = vec_lines[i][215:204];
      k.g = vec_lines[i][231:216];
      k.c = vec_lines[i][247:232];
      y = correct_window(window, k, sat);
      if (y != int'($signed(vec_lines[i][263:248]))) begin
        bad++;
        if (bad < 4)
          fail($sformatf("%s line %0d: bench reference gives %0d, file %0d", path, i, y, $signed(vec_lines[i][263:248])));
      end
    end
    set_taps(saved);
    note($sformatf("%s: %0d vectors, %0d differ from the bench reference", path, n, bad));
  endtask

  // ---- Loop pass comparison -------------------------------------------------
  int        pass_done     = 0;
  bit [31:0] base_sum_g    = 0;
  bit [31:0] base_sum_c    = 0;
  bit        sums_valid    = 1'b0;
  coef_t     seen_set [LANES];

  function automatic void set_lanes_unknown();
    for (int m = 0; m < LANES; m++) lane_known[m] = 1'b0;
  endfunction

  task automatic read_all_sets();
    int id_o [LANES];
    int id_g [LANES];
    for (int m = 0; m < LANES; m++) begin
      id_o[m] = issue(OP_REG_READ, m, L_OFFSET, 0, 0, ST_OK);
      id_g[m] = issue(OP_REG_READ, m, L_GS, 0, 0, ST_OK);
    end
    drain_host();
    for (int m = 0; m < LANES; m++) begin
      seen_set[m].o = cmds[id_o[m]].d0[11:0];
      seen_set[m].g = cmds[id_g[m]].d0[15:0];
      seen_set[m].c = cmds[id_g[m]].d0[31:16];
      if (cmds[id_o[m]].d0[31:12] != {20{cmds[id_o[m]].d0[11]}})
        fail($sformatf("lane %0d OFFSET 0x%08h not sign-extended", m, cmds[id_o[m]].d0));
    end
  endtask

  // Sum of gains and skews must never move (zero-sum rule).
  function automatic void check_sums(string where);
    longint sg;
    longint sc;
    sg = 0;
    sc = 0;
    for (int m = 0; m < LANES; m++) begin
      sg += longint'({48'd0, seen_set[m].g});
      sc += longint'($signed(seen_set[m].c));
    end
    if (!sums_valid) begin
      base_sum_g = 32'(sg);
      base_sum_c = 32'(sc);
      sums_valid = 1'b1;
    end else if (32'(sg) != base_sum_g || 32'(sc) != base_sum_c) begin
      fail($sformatf("%s: sum of gains %0d (was %0d), sum of skews %0d (was %0d)",
                     where, sg, base_sum_g, sc, $signed(base_sum_c)));
    end
  endfunction

  // Stop the loop between passes and return the settled pass count.
  task automatic stop_loop(output int passes);
    bit [31:0] st;
    bit [31:0] a;
    bit [31:0] b;
    int        tries;
    reg_write(TOP, T_LOOP, 32'd0);
    tries = 0;
    do begin
      reg_read(TOP, T_STATUS, st);
      tries++;
    end while (st[1] && tries < 200);
    if (st[1]) fail("STATUS[1] stays high after the loop was disabled");
    tries = 0;
    do begin
      reg_read(TOP, T_PASSES, a);
      wait_core(20);
      reg_read(TOP, T_PASSES, b);
      tries++;
    end while (a != b && tries < 50);
    if (a != b) fail("PASS_COUNT keeps rising after the loop was disabled");
    passes = int'(b);
  endtask

  task automatic wait_passes(int target);
    bit [31:0] v;
    real       t0;
    t0 = $realtime;
    do begin
      wait_core(60);
      reg_read(TOP, T_PASSES, v);
      if ($realtime - t0 > 60000.0) begin
        fail($sformatf("PASS_COUNT stuck at %0d, waiting for %0d", v, target));
        finish_run();
      end
    end while (int'(v) < target);
  endtask

  // Every completed pass sends each lane exactly one INCREMENT, which steps the
  // lane's update count even where it adds zero.
  int upd_pass_mark = 0;

  function automatic void issue_update_counts(int passes);
    int id;
    for (int m = 0; m < LANES; m++) begin
      model_upd[m] += passes - upd_pass_mark;
      id = issue(OP_REG_READ, m, L_STATUS, 0, 0, ST_OK);
      expect_data(id, {20'd0, 5'(model_upd[m]), 7'd0}, 32'h0000_0F80);
    end
    upd_pass_mark = passes;
  endfunction

  // Compare the read-back state with the prediction and the vector file.
  task automatic compare_pass(int passes, string where);
    bit        bad;
    issue_update_counts(passes);
    read_all_sets();
    bad = 1'b0;
    for (int m = 0; m < LANES; m++) begin
      if (seen_set[m] != pred_set[m]) begin
        fail($sformatf("%s pass %0d lane %0d: read %s, bench prediction %s",
                       where, passes, m, set_text(seen_set[m]), set_text(pred_set[m])));
        bad = 1'b1;
      end
      if (passes < exp_count && seen_set[m] != exp_line_set(passes, m))
        fail($sformatf("%s pass %0d lane %0d: read %s, vector file %s",
                       where, passes, m, set_text(seen_set[m]), set_text(exp_line_set(passes, m))));
    end
    if (bad) for (int m = 0; m < LANES; m++) pred_set[m] = seen_set[m];
    check_sums(where);
    for (int m = 0; m < LANES; m++) force_known(m, seen_set[m]);
  endtask

  // Snapshot registers against the prediction for the active sets.
  task automatic compare_snapshots(string where);
    int id;
    wait_core((1 << pred_k) + 60);
    predict_sums(seen_set);
    for (int m = 0; m < LANES; m++) begin
      id = issue(OP_REG_READ, m, L_SUMY, 0, 0, ST_OK);
      expect_data(id, 32'(pred_sum_y[m]), 32'hFFFF_FFFF);
      id = issue(OP_REG_READ, m, L_SUMP, 0, 0, ST_OK);
      expect_data(id, 32'(pred_sum_p[m]), 32'hFFFF_FFFF);
      id = issue(OP_REG_READ, m, L_SUMC, 0, 0, ST_OK);
      expect_data(id, 32'(pred_sum_c[m]), 32'hFFFF_FFFF);
    end
    drain_host();
  endtask

  // Passes one at a time: enable, wait for the count, stop, read back.
  task automatic single_passes(int target, string where);
    int now;
    while (pass_done < target) begin
      if (pass_done >= pred_coarse_max) begin
        reg_write(TOP, T_CPASSES, 32'd0);
        pred_coarse_max = 0;
      end
      set_lanes_unknown();
      pred_passes = 0;
      reg_write(TOP, T_LOOP, 32'd1);
      wait_passes(pass_done + 1);
      stop_loop(now);
      while (pass_done < now) begin
        predict_pass();
        pass_done++;
      end
      compare_pass(pass_done, where);
    end
  endtask

  // Passes back to back, stopped once at the end.
  task automatic running_passes(int count, string where);
    int now;
    // Keep one pass of slack below the switch to fine steps, because the
    // loop may finish one more pass before it sees the enable cleared.
    if (pass_done < int'(CPASSES_RESET) && pass_done + count + 1 >= int'(CPASSES_RESET))
      count = int'(CPASSES_RESET) - 2 - pass_done;
    if (count < 1) return;
    if (pass_done >= int'(CPASSES_RESET)) begin
      reg_write(TOP, T_CPASSES, 32'd0);
      pred_coarse_max = 0;
    end
    set_lanes_unknown();
    pred_passes = 0;
    reg_write(TOP, T_LOOP, 32'd1);
    wait_passes(pass_done + count);
    stop_loop(now);
    while (pass_done < now) begin
      predict_pass();
      pass_done++;
    end
    compare_pass(pass_done, where);
  endtask

  // Pass schedule: 0 single passes up to N, 1 N passes back to back,
  // 2 snapshot check.
  task automatic run_schedule(int kinds [], int counts [], string where);
    for (int i = 0; i < kinds.size(); i++) begin
      case (kinds[i])
        0:       single_passes(counts[i], where);
        1:       running_passes(counts[i], where);
        default: compare_snapshots(where);
      endcase
    end
  endtask

  task automatic start_table_stream();
    tab_base    = cyc + 8;
    stream_mode = SM_TABLE;
    adc_on      = 1'b1;
    wait_core(40);
  endtask

  task automatic loop_from_reset(string stream_file, string expect_file, bit skew_only);
    real offset [LANES];
    real gain   [LANES];
    real skew   [LANES];
    load_expect(expect_file);
    if (!load_stream(stream_file)) begin
      note($sformatf("%s not found, in-bench tones used and the vector file ignored", stream_file));
      exp_count = 0;
      offset = '{12.0, -20.0, 7.0, 18.0, -5.0, -14.0, 3.0, -9.0};
      gain   = '{1.015, 0.98, 1.008, 1.02, 0.988, 0.996, 1.011, 0.982};
      skew   = '{0.02, -0.015, 0.004, -0.02, 0.012, 0.017, -0.008, -0.01};
      if (skew_only) begin
        offset = '{default: 0.0};
        gain   = '{default: 1.0};
        skew   = '{0.0, 0.032, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
      end
      build_tones(offset, gain, skew);
    end
    for (int m = 0; m < LANES; m++) pred_set[m] = RESET_SET;
    pred_gptr       = 0;
    pred_cptr       = 0;
    pred_k          = 8;
    pred_coarse_max = int'(CPASSES_RESET);
    pass_done       = 0;
    upd_pass_mark   = 0;
    sums_valid      = 1'b0;
    start_table_stream();
    if (exp_count > 0)
      for (int m = 0; m < LANES; m++)
        if (exp_line_set(0, m) != RESET_SET)
          fail($sformatf("%s line 0 lane %0d is not the reset set", expect_file, m));
    read_all_sets();
    check_sums("start");
  endtask

  // ---- Test: workload -------------------------------------------------------
  task automatic test_workload();
    logic [191:0] word;
    logic [223:0] expect_out;
    int           v;
    longint       v0;
    longint       c0;
    longint       latency;
    real          rate;

    bring_up();

    // latency marker on a quiet stream
    stream_mode = SM_ZERO;
    adc_on      = 1'b1;
    wait_core(30);
    word       = '0;
    expect_out = '0;
    for (int s = 0; s < 16; s++) begin
      v = 113 * s - 901;
      word[24 * (s % 8) + 12 * (s / 8) +: 12] = 12'(v);
      expect_out[14 * s +: 14] = 14'(2 * v);
    end
    marker_word  = word;
    probe_expect = expect_out;
    marker_cycle = cyc + 5;
    probe_cycle  = marker_cycle;
    wait_core(60);
    latency = (probe_seen < 0) ? -1 : probe_seen - marker_cycle;
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != LATENCY)
      fail($sformatf("latency from adc_data to ddc_data is %0d cycles, expected %0d", latency, LATENCY));

    // loop on the mismatched stream, pass by pass
    loop_from_reset("tests/cases/loop_stream.hex", "tests/cases/loop_expect.hex", 1'b0);

    // sustained rate, every word checked
    v0 = valid_count;
    c0 = cyc;
    wait_core(2000);
    rate = 16.0 * real'(valid_count - v0) / real'(cyc - c0);
    if (valid_count - v0 == cyc - c0)
      $display("FIGURE samples_per_cycle 16");
    else
      $display("FIGURE samples_per_cycle %0.3f", rate);
    if (valid_count - v0 != cyc - c0)
      fail($sformatf("%0d valid DDC words in %0d cycles of continuous input", valid_count - v0, cyc - c0));

    run_schedule('{0, 2, 1, 0, 1, 2}, '{6, 0, 8, 18, 6, 0}, "workload");
    wait_core(300);
    expect_settled("workload end");
  endtask

  // ---- Test: skew on one sub-ADC and zero-sum rule --------------------------
  task automatic test_skew();
    int smallest;
    bring_up();
    loop_from_reset("tests/cases/skew1_stream.hex", "tests/cases/skew1_expect.hex", 1'b1);
    run_schedule('{0, 2, 1, 1, 1, 0, 1, 2}, '{4, 0, 24, 24, 24, int'(CPASSES_RESET), 16, 0}, "skew1");

    // the late sub-ADC needs the smallest skew coefficient
    smallest = 0;
    for (int m = 1; m < LANES; m++)
      if ($signed(seen_set[m].c) < $signed(seen_set[smallest].c)) smallest = m;
    if (smallest != 1)
      fail($sformatf("after %0d passes lane %0d, not lane 1, has the smallest skew", pass_done, smallest));
    note($sformatf("skew after %0d passes: lane 1 %0d, lane 0 %0d, lane 2 %0d",
                   pass_done, $signed(seen_set[1].c), $signed(seen_set[0].c), $signed(seen_set[2].c)));

    // step registers written while a pass runs
    test_steps_in_pass();
    wait_core(100);
    expect_settled("skew1 end");
  endtask

  // ---- Step registers written during a pass -----------------------------------
  // One pass with the given shifts (so, sg, sc), coarse or fine alike.
  function automatic void predict_pass_steps(int steps [3]);
    int saved_steps [3];
    int saved_max;
    saved_steps     = step_coarse;
    saved_max       = pred_coarse_max;
    step_coarse     = steps;
    pred_coarse_max = 1 << 30;
    predict_pass();
    step_coarse     = saved_steps;
    pred_coarse_max = saved_max;
  endfunction

  function automatic void shifts_of(bit [31:0] v, output int steps [3]);
    steps = '{int'(v[4:0]), int'(v[12:8]), int'(v[20:16])};
  endfunction

  // Passes first + 1 .. last, pass `split` with the old or the new shifts.
  function automatic bit predict_steps(int first, int last, int split, bit split_new,
                                       int old_steps [3], int new_steps [3]);
    bit same;
    for (int p = first + 1; p <= last; p++)
      predict_pass_steps((p < split || (p == split && !split_new)) ? old_steps : new_steps);
    same = 1'b1;
    for (int m = 0; m < LANES; m++)
      if (seen_set[m] != pred_set[m]) same = 1'b0;
    return same;
  endfunction

  // The loop is enabled from a stop, the register written about when the
  // first pass starts, and the status read on both sides of the write tells
  // which pass was running when it landed.
  int steps_in_pass = 0;
  int steps_before  = 0;
  int steps_unknown = 0;

  task automatic step_write_attempt(int kind, int offset);
    coef_t     k;
    int        id_on;
    int        id_a;
    int        id_b;
    int        id_w;
    int        id_c;
    int        id_d;
    int        addr;
    int        now;
    int        split;
    int        passes_seen;
    bit        split_new;
    bit        known;
    bit        hit;
    bit [31:0] value;
    bit [31:0] coarse_a;
    bit [31:0] fine_a;
    bit [31:0] fine_b;
    int        old_steps [3];
    int        new_steps [3];
    coef_t     start_set [LANES];
    int        start_g;
    int        start_c;
    int        start_p;
    string     where;

    // sets far from balance, so that every shift changes the increments
    for (int m = 0; m < LANES; m++) begin
      k.o = 12'(rnd_range(-40, 40));
      k.g = 16'(32768 + rnd_range(-1800, 1800));
      k.c = 16'(rnd_range(-1500, 1500));
      write_set(m, k);
    end
    coarse_a = {11'd0, 5'(rnd_range(9, 11)), 3'd0, 5'(rnd_range(8, 10)), 3'd0, 5'(rnd_range(1, 3))};
    fine_a   = {11'd0, 5'(rnd_range(5, 7)), 3'd0, 5'(rnd_range(5, 6)), 3'd0, 5'(rnd_range(4, 6))};
    fine_b   = {11'd0, 5'(rnd_range(12, 13)), 3'd0, 5'(rnd_range(12, 13)), 3'd0, 5'(rnd_range(7, 8))};
    reg_write(TOP, T_COARSE, coarse_a);
    reg_write(TOP, T_FINE, fine_a);
    case (kind)
      0: begin
        reg_write(TOP, T_CPASSES, 32'hFFFF);
        addr  = T_COARSE;
        value = fine_b;
        shifts_of(coarse_a, old_steps);
        shifts_of(fine_b, new_steps);
      end
      1: begin
        reg_write(TOP, T_CPASSES, 32'h0);
        addr  = T_FINE;
        value = fine_b;
        shifts_of(fine_a, old_steps);
        shifts_of(fine_b, new_steps);
      end
      2: begin
        reg_write(TOP, T_CPASSES, 32'hFFFF);
        addr  = T_CPASSES;
        value = 32'h0;
        shifts_of(coarse_a, old_steps);
        shifts_of(fine_a, new_steps);
      end
      default: begin
        reg_write(TOP, T_CPASSES, 32'h0);
        addr  = T_CPASSES;
        value = 32'hFFFF;
        shifts_of(fine_a, old_steps);
        shifts_of(coarse_a, new_steps);
      end
    endcase
    for (int m = 0; m < LANES; m++) pred_set[m] = model_set[m];
    sums_valid = 1'b0;
    set_lanes_unknown();

    // enable, then the write about when the first pass starts
    id_on = issue(OP_REG_WRITE, TOP, T_LOOP, 32'd1, 0, ST_OK);
    wait_cmd(id_on);
    while (cyc < cmds[id_on].t_accept + 16 + (1 << pred_k) + offset) @(posedge core_clk);
    id_a = issue(OP_REG_READ, TOP, T_STATUS, 0, 0, ST_OK);
    id_b = issue(OP_REG_READ, TOP, T_PASSES, 0, 0, ST_OK);
    id_w = issue(OP_REG_WRITE, TOP, addr, value, 0, ST_OK);
    id_c = issue(OP_REG_READ, TOP, T_STATUS, 0, 0, ST_OK);
    id_d = issue(OP_REG_READ, TOP, T_PASSES, 0, 0, ST_OK);
    drain_host();

    // the pass that the write met
    passes_seen = int'(cmds[id_b].d0);
    split       = passes_seen + 1;
    split_new   = 1'b0;
    known       = 1'b1;
    if (int'(cmds[id_d].d0) == passes_seen && !cmds[id_c].d0[1]) begin
      split_new = 1'b1;
      steps_before++;
    end else if (int'(cmds[id_d].d0) == passes_seen && cmds[id_a].d0[1] && cmds[id_c].d0[1]) begin
      steps_in_pass++;
    end else if (int'(cmds[id_d].d0) == passes_seen + 1 && cmds[id_a].d0[1] && !cmds[id_c].d0[1]) begin
      steps_in_pass++;
    end else if (int'(cmds[id_d].d0) <= passes_seen + 1) begin
      known = 1'b0;
      steps_unknown++;
    end else begin
      fail($sformatf("PASS_COUNT went from %0d to %0d across one register write", passes_seen, cmds[id_d].d0));
    end

    // one more pass with the new shifts, then stop and compare
    wait_passes(split + 1);
    stop_loop(now);
    issue_update_counts(now);
    read_all_sets();
    where = $sformatf("register 0x%0h written %s pass %0d", addr, split_new ? "before" : "during", split);
    if (!known) where = $sformatf("register 0x%0h written about the start of pass %0d", addr, split);
    for (int m = 0; m < LANES; m++) start_set[m] = pred_set[m];
    start_g = pred_gptr;
    start_c = pred_cptr;
    start_p = pred_passes;
    hit = predict_steps(pass_done, now, split, split_new, old_steps, new_steps);
    if (!hit && !known) begin
      for (int m = 0; m < LANES; m++) pred_set[m] = start_set[m];
      pred_gptr   = start_g;
      pred_cptr   = start_c;
      pred_passes = start_p;
      hit = predict_steps(pass_done, now, split, 1'b1, old_steps, new_steps);
    end
    if (!hit)
      for (int m = 0; m < LANES; m++)
        if (seen_set[m] != pred_set[m])
          fail($sformatf("%s, passes %0d..%0d, lane %0d: read %s, bench prediction %s",
                         where, pass_done + 1, now, m, set_text(seen_set[m]), set_text(pred_set[m])));
    check_sums(where);
    pass_done = now;
    for (int m = 0; m < LANES; m++) begin
      pred_set[m]  = seen_set[m];
      model_set[m] = seen_set[m];
      force_known(m, seen_set[m]);
    end
  endtask

  task automatic test_steps_in_pass();
    exp_count     = 0;
    upd_pass_mark = pass_done;
    read_all_sets();
    for (int m = 0; m < LANES; m++) begin
      model_set[m] = seen_set[m];
      force_known(m, seen_set[m]);
    end
    for (int i = 0; i < 8; i++) step_write_attempt(i % 4, 10 + 9 * (i / 4) + 3 * (i % 4));
    note($sformatf("step writes: %0d during a pass, %0d before one, %0d about its start",
                   steps_in_pass, steps_before, steps_unknown));
    if (steps_in_pass == 0) fail("no step register write landed during a pass");
    reg_write(TOP, T_COARSE, COARSE_RESET);
    reg_write(TOP, T_FINE, FINE_RESET);
    reg_write(TOP, T_CPASSES, CPASSES_RESET);
  endtask

  // ---- Test: correction -----------------------------------------------------
  function automatic coef_t random_set();
    coef_t k;
    k.o = 12'(rnd());
    k.g = 16'(rnd());
    k.c = 16'(rnd());
    if (chance(500)) k.g = 16'(rnd_range(16'h6000, 16'hA000));
    if (chance(300)) k.c = 16'(rnd_range(-4000, 4000));
    if (chance(300)) k.o = 12'(rnd_range(-60, 60));
    return k;
  endfunction

  task automatic test_correct();
    coef_t k;
    int    tgt;

    check_vector_file("tests/cases/correct_t6.hex", 6);
    check_vector_file("tests/cases/correct_t4.hex", 4);
    check_vector_file("tests/cases/correct_t8.hex", 8);
    bring_up();

    // random input with gaps and full-scale bursts
    stream_mode   = SM_RANDOM;
    gap_permille  = 60;
    full_permille = 120;
    adc_on        = 1'b1;
    wait_core(60);

    // random sets, single lanes and broadcast
    for (int i = 0; i < 24; i++) begin
      tgt = rnd_range(0, 8);
      k   = random_set();
      write_set(tgt, k);
      wait_core(rnd_range(0, 40));
    end
    expect_settled("random sets");
    expect_model_sets();

    // one register at a time, issued back to back at shifting offsets
    for (int i = 0; i < 72; i++) begin
      tgt = i % 9;
      case (i % 3)
        0: coef_write(tgt, L_OFFSET, (i % 2) ? 32'd40 : -32'sd40, 1'b0);
        1: coef_write(tgt, L_GAIN, (i % 2) ? 32'h8CCD : 32'h8000, 1'b0);
        default: coef_write(tgt, L_SKEW, 32'(rnd_range(-9000, 9000)), 1'b0);
      endcase
      #(0.25 * real'(i % 4) + 0.1);
      wait_core(i % 11);
    end
    drain_host();
    expect_settled("offset sweep");

    // heavy gaps, then large gains into saturation
    gap_permille = 300;
    wait_core(400);
    gap_permille  = 30;
    full_permille = 500;
    for (int m = 0; m < LANES; m++) begin
      k.o = 12'(rnd_range(-2048, 2047));
      k.g = 16'(rnd_range(16'hC000, 16'hFFFF));
      k.c = 16'(rnd());
      write_set(m, k);
    end
    wait_core(500);
    expect_settled("saturation");
    expect_model_sets();

    // continuous traffic behind a gap-free stretch
    gap_permille = 0;
    wait_core(200);
    gap_permille = 500;
    wait_core(200);
    expect_settled("correct end");
    if (checked_words == 0) fail("no DDC word was compared");
    note($sformatf("%0d lane words compared", checked_words));
  endtask

  // ---- Register access checks -------------------------------------------------
  task automatic expect_status(int id, int st, int lane_mask = -1);
    wait_cmd(id);
    if (cmds[id].done && cmds[id].status != st)
      fail($sformatf("%s: status %0d, expected %0d", cmd_text(id), cmds[id].status, st));
    if (lane_mask >= 0 && cmds[id].done && cmds[id].lane_mask != lane_mask)
      fail($sformatf("%s: lane mask 0x%02h, expected 0x%02h", cmd_text(id), cmds[id].lane_mask, lane_mask));
  endtask

  function automatic bit [45:0] bank_word(coef_t k, bit bad = 1'b0);
    bit [43:0] body;
    bit        p0;
    bit        p1;
    body = {k.c, k.g, k.o};
    p0   = ^body[21:0];
    p1   = ^body[43:22];
    if (bad) begin
      if (chance(500)) p0 = ~p0;
      else p1 = ~p1;
    end
    return {p1, p0, body};
  endfunction

  task automatic bank_write(int tgt, int profile, bit [45:0] word, int exp_status = ST_OK);
    int id;
    run_cmd(OP_BANK_WRITE, tgt, profile, word[31:0], {18'd0, word[45:32]}, exp_status, id);
  endtask

  task automatic bank_expect(int lane, int profile, bit [45:0] word);
    int id;
    id = issue(OP_BANK_READ, lane, profile, 0, 0, ST_OK);
    expect_data(id, word[31:0], 32'hFFFF_FFFF, {18'd0, word[45:32]}, 32'hFFFF_FFFF);
    wait_cmd(id);
  endtask

  function automatic bit [31:0] lane_status_value(int lane);
    return {20'd0, 5'(model_upd[lane]), 5'(model_prof), 2'b00};
  endfunction

  // ---- Window counts -----------------------------------------------------------
  // Window j of every lane ends near origin + j * 2^K. The origin and each read
  // are only known within the times that their commands were taken and
  // answered, so a read is held to an exact count where that bracket leaves
  // one value and to a range elsewhere.
  int     wc_base  = 0;
  longint wc_lo    = 0;
  longint wc_hi    = 0;
  int     wc_k     = 8;
  int     wc_exact = 0;
  int     wc_range = 0;

  function automatic longint windows_at(longint t, longint origin, int k);
    if (t < origin) return 0;
    return (t - origin) >>> k;
  endfunction

  function automatic void check_count(int lane, longint value, longint t_lo, longint t_hi, string where);
    longint lo;
    longint hi;
    lo = longint'(wc_base) + windows_at(t_lo, wc_hi, wc_k);
    hi = longint'(wc_base) + windows_at(t_hi, wc_lo, wc_k);
    if (lo == hi) wc_exact++;
    else wc_range++;
    if (value < lo || value > hi)
      fail($sformatf("%s: lane %0d WINDOW_COUNT %0d, expected %0d..%0d (K %0d)", where, lane, value, lo, hi, wc_k));
  endfunction

  // The snapshot follows the last cycle of a window by 7 cycles, and the first
  // window starts 16 cycles after the lane leaves reset or takes a restart.
  task automatic window_counts_from_reset();
    int ids [LANES];
    wc_base = 0;
    wc_lo   = core_up_cyc + 19;
    wc_hi   = core_up_cyc + 40;
    wc_k    = 8;
    for (int m = 0; m < LANES; m++) ids[m] = issue(OP_REG_READ, m, L_WCOUNT, 0, 0, ST_OK);
    drain_host();
    for (int m = 0; m < LANES; m++)
      check_count(m, longint'(cmds[ids[m]].d0), cmds[ids[m]].t_accept, cmds[ids[m]].t_done, "from reset");
  endtask

  // Broadcast restart to windows of 2^k cycles, then reads centred between
  // the ends of the next windows.
  task automatic window_counts(int k, int windows);
    int     id_w;
    int     ids [LANES];
    longint target;
    id_w = issue(OP_REG_WRITE, ALL, L_WLOG, k, 0, ST_OK);
    for (int m = 0; m < LANES; m++) ids[m] = issue(OP_REG_READ, m, L_WCOUNT, 0, 0, ST_OK);
    drain_host();

    // the count held at the restart, the same in every lane
    for (int m = 0; m < LANES; m++) begin
      check_count(m, longint'(cmds[ids[m]].d0), cmds[id_w].t_accept, cmds[id_w].t_done, "at a broadcast restart");
      if (cmds[ids[m]].d0 != cmds[ids[0]].d0)
        fail($sformatf("after a broadcast restart lane %0d WINDOW_COUNT is %0d, lane 0 %0d", m, cmds[ids[m]].d0, cmds[ids[0]].d0));
    end
    wc_base = int'(cmds[ids[0]].d0);
    wc_lo   = cmds[id_w].t_accept + 23;
    wc_hi   = cmds[id_w].t_done + 23;
    wc_k    = k;

    for (int n = 0; n < windows; n++) begin
      target = (wc_lo + wc_hi) / 2 + (longint'(2 * n + 3) <<< (k - 1)) - 160;
      while (cyc < target) @(posedge core_clk);
      for (int m = 0; m < LANES; m++) ids[m] = issue(OP_REG_READ, m, L_WCOUNT, 0, 0, ST_OK);
      drain_host();
      for (int m = 0; m < LANES; m++)
        check_count(m, longint'(cmds[ids[m]].d0), cmds[ids[m]].t_accept, cmds[ids[m]].t_done,
                    $sformatf("window %0d of 2^%0d cycles", n + 1, k));
    end
  endtask

  task automatic test_config();
    int        id;
    bit [31:0] v;
    bit [31:0] w;
    bit [45:0] bw;
    coef_t     k;
    coef_t     saved [LANES];
    int        kvals [9] = '{0, 3, 7, 8, 12, 16, 17, 20, 31};

    bring_up();

    // window counts from reset and after broadcast restarts
    window_counts_from_reset();
    window_counts(10, 2);
    window_counts(9, 3);
    reg_write(ALL, L_WLOG, 32'd8);
    note($sformatf("%0d WINDOW_COUNT reads held to one value, %0d to a range", wc_exact, wc_range));

    // top reset values
    reg_expect(TOP, T_ID, {EXPECTED_ID[31:8], 8'(tap_pairs)});
    reg_expect(TOP, T_LOOP, 32'h0);
    reg_expect(TOP, T_COARSE, COARSE_RESET);
    reg_expect(TOP, T_FINE, FINE_RESET);
    reg_expect(TOP, T_CPASSES, CPASSES_RESET);
    reg_expect(TOP, T_STATUS, 32'h0);
    reg_expect(TOP, T_PASSES, 32'h0);

    // lane reset values, no traffic yet
    for (int m = 0; m < LANES; m++) begin
      reg_expect(m, L_OFFSET, 32'h0);
      reg_expect(m, L_GAIN, 32'h8000);
      reg_expect(m, L_SKEW, 32'h0);
      reg_expect(m, L_WLOG, 32'd8);
      reg_expect(m, L_SUMY, 32'h0);
      reg_expect(m, L_SUMP, 32'h0);
      reg_expect(m, L_SUMC, 32'h0);
      reg_expect(m, L_GS, 32'h0000_8000);
      reg_expect(m, L_STATUS, 32'h0, 32'hFFFF_EFFF);
    end
    wait_core(600);
    for (int m = 0; m < LANES; m++) begin
      reg_read(m, L_WCOUNT, v);
      if (v == 0 || v > 32'd60)
        fail($sformatf("lane %0d WINDOW_COUNT %0d after %0d cycles", m, v, cyc));
      reg_read(m, L_WCOUNT, w);
      if (w < v) fail($sformatf("lane %0d WINDOW_COUNT fell from %0d to %0d", m, v, w));
    end

    stream_mode   = SM_RANDOM;
    gap_permille  = 40;
    full_permille = 50;
    adc_on        = 1'b1;

    // top read/write registers
    for (int i = 0; i < 4; i++) begin
      v = rnd();
      reg_write(TOP, T_COARSE, v);
      reg_expect(TOP, T_COARSE, v & 32'h001F_1F1F);
      v = rnd();
      reg_write(TOP, T_FINE, v);
      reg_expect(TOP, T_FINE, v & 32'h001F_1F1F);
      v = rnd();
      reg_write(TOP, T_CPASSES, v);
      reg_expect(TOP, T_CPASSES, v & 32'h0000_FFFF);
    end
    reg_write(TOP, T_LOOP, 32'hFFFF_FFFE);
    reg_expect(TOP, T_LOOP, 32'h0);
    reg_write(TOP, T_COARSE, COARSE_RESET);
    reg_write(TOP, T_FINE, FINE_RESET);
    reg_write(TOP, T_CPASSES, CPASSES_RESET);

    // top read-only and unlisted registers
    reg_write(TOP, T_ID, 32'h1234_5678, ST_BAD);
    reg_write(TOP, T_STATUS, 32'hFFFF_FFFF, ST_BAD);
    reg_write(TOP, T_PASSES, 32'h0000_0055, ST_BAD);
    reg_expect(TOP, T_ID, {EXPECTED_ID[31:8], 8'(tap_pairs)});
    reg_expect(TOP, T_STATUS, 32'h0);
    reg_expect(TOP, T_PASSES, 32'h0);
    for (int a = 7; a < 16; a++) begin
      reg_write(TOP, a, rnd(), ST_BAD);
      reg_read(TOP, a, v, ST_BAD);
    end

    // lane coefficient registers, one lane at a time
    for (int m = 0; m < LANES; m++) begin
      v = rnd();
      coef_write(m, L_OFFSET, v);
      reg_expect(m, L_OFFSET, sext12(v[11:0]));
      v = rnd();
      coef_write(m, L_GAIN, v);
      reg_expect(m, L_GAIN, {16'd0, v[15:0]});
      v = rnd();
      coef_write(m, L_SKEW, v);
      reg_expect(m, L_SKEW, sext16(v[15:0]));
      reg_expect(m, L_GS, {model_set[m].c, model_set[m].g});
    end

    // window length clamping
    for (int i = 0; i < 9; i++) begin
      int m;
      int kk;
      m  = i % LANES;
      kk = (kvals[i] < 8) ? 8 : (kvals[i] > 16) ? 16 : kvals[i];
      reg_write(m, L_WLOG, kvals[i]);
      reg_expect(m, L_WLOG, kk);
    end
    reg_write(ALL, L_WLOG, 32'd9);
    for (int m = 0; m < LANES; m++) reg_expect(m, L_WLOG, 32'd9);
    reg_write(ALL, L_WLOG, 32'd8);

    // lane read-only and unlisted registers
    for (int a = 4; a < 16; a++) begin
      reg_write(rnd_range(0, 7), a, rnd(), ST_BAD);
      if (a >= 10) reg_read(rnd_range(0, 7), a, v, ST_BAD);
    end
    reg_write(ALL, L_SUMP, 32'h1, ST_BAD);
    expect_model_sets();

    // broadcast coefficient writes
    coef_write(ALL, L_OFFSET, 32'hFFFF_FFD3);
    coef_write(ALL, L_GAIN, 32'h0000_7777);
    coef_write(ALL, L_SKEW, 32'h0000_9001);
    expect_model_sets();
    for (int m = 0; m < LANES; m++) reg_expect(m, L_STATUS, lane_status_value(m), 32'h0000_0FFF);

    // targets that the opcode does not allow
    reg_read(ALL, L_OFFSET, v, ST_BAD);
    for (int t = 9; t < 15; t++) begin
      reg_write(t, L_OFFSET, 32'h5, ST_BAD);
      reg_read(t, L_OFFSET, v, ST_BAD);
    end
    bank_write(TOP, 3, 46'h1, ST_BAD);
    bank_write(11, 3, 46'h1, ST_BAD);
    run_cmd(OP_BANK_READ, ALL, 3, 0, 0, ST_BAD, id);
    run_cmd(OP_BANK_READ, TOP, 3, 0, 0, ST_BAD, id);
    run_cmd(OP_CAPTURE_READ, ALL, 3, 0, 0, ST_BAD, id);
    run_cmd(OP_CAPTURE_READ, TOP, 3, 0, 0, ST_BAD, id);
    expect_model_sets();

    // unknown opcodes take no data beats
    foreach (kvals[i]) begin
      int op;
      op = (i == 0) ? 0 : 8 + i;
      if (op > 15) op = 15;
      id = issue(op, rnd_range(0, 15), rnd(), 0, 0, ST_BAD);
      reg_expect(TOP, T_CPASSES, CPASSES_RESET);
      expect_status(id, ST_BAD);
    end

    // bank words, single lane and broadcast, command order
    for (int i = 0; i < 12; i++) begin
      int m;
      int p;
      m  = rnd_range(0, 7);
      p  = rnd_range(0, 31);
      bw = bank_word(random_set(), chance(300));
      id = issue(OP_BANK_WRITE, m, p, bw[31:0], {18'd0, bw[45:32]}, ST_OK);
      bank_expect(m, p, bw);
    end
    bw = bank_word(random_set());
    bank_write(ALL, 30, bw);
    for (int m = 0; m < LANES; m++) bank_expect(m, 30, bw);
    bw = {2'b11, 44'h0};
    bank_write(ALL, 30, bw);
    for (int m = 0; m < LANES; m++) bank_expect(m, 30, bw);

    // profile save and load round trip
    for (int m = 0; m < LANES; m++) write_set(m, random_set());
    for (int m = 0; m < LANES; m++) saved[m] = model_set[m];
    run_cmd(OP_PROFILE_SAVE, rnd_range(0, 15), 12, 0, 0, ST_OK, id);
    for (int m = 0; m < LANES; m++) bank_expect(m, 12, bank_word(saved[m]));
    for (int m = 0; m < LANES; m++) write_set(m, random_set());
    for (int m = 0; m < LANES; m++) begin
      model_set[m] = saved[m];
      model_upd[m]++;
      push_set(m, saved[m]);
    end
    model_prof = 12;
    run_cmd(OP_PROFILE_LOAD, rnd_range(0, 15), 12, 0, 0, ST_OK, id);
    expect_model_sets();
    reg_expect(TOP, T_STATUS, {19'd0, 5'd12, 8'd0}, 32'h00FF_1F01);
    for (int m = 0; m < LANES; m++) reg_expect(m, L_STATUS, lane_status_value(m), 32'h0000_0FFF);
    expect_settled("profile round trip");

    // random gaps on both streams, many commands in flight
    in_gap_permille  = 400;
    out_gap_permille = 600;
    for (int i = 0; i < 60; i++) begin
      int m;
      m = rnd_range(0, 7);
      case (rnd_range(0, 3))
        0: begin
          id = issue(OP_REG_READ, m, L_GS, 0, 0, ST_OK);
          expect_data(id, {model_set[m].c, model_set[m].g}, 32'hFFFF_FFFF);
        end
        1: begin
          id = issue(OP_REG_READ, TOP, T_ID, 0, 0, ST_OK);
          expect_data(id, {EXPECTED_ID[31:8], 8'(tap_pairs)}, 32'hFFFF_FFFF);
        end
        2: begin
          id = issue(OP_BANK_READ, m, 30, 0, 0, ST_OK);
          expect_data(id, 32'h0, 32'hFFFF_FFFF, 32'h0000_3000, 32'hFFFF_FFFF);
        end
        default: id = issue(OP_REG_WRITE, m, L_WLOG, 32'd8, 0, ST_OK);
      endcase
    end
    drain_host();

    // response back-pressure until the command FIFO fills
    in_gap_permille  = 0;
    out_gap_permille = 0;
    out_hold         = 1'b1;
    for (int i = 0; i < 24; i++) begin
      id = issue(OP_REG_READ, TOP, T_CPASSES, 0, 0, ST_OK);
      expect_data(id, CPASSES_RESET, 32'hFFFF_FFFF);
    end
    wait_cfg(200);
    if (txq.size() == 0) fail("24 commands were all taken while no response could leave");
    if (cfg_in_ready === 1'b1 && cfg_in_valid) fail("cfg_in_ready high with both FIFOs full");
    note($sformatf("%0d beats wait while responses are held", txq.size()));
    out_hold = 1'b0;
    drain_host();
    expect_settled("config end");
  endtask

  // ---- Capture checks ---------------------------------------------------------
  longint rec_c0           = -1;
  coef_t  rec_set  [LANES];
  int     rec_prof = 0;
  int     rec_upd  [LANES];

  function automatic bit [63:0] capture_expect(int lane, longint c, output bit [63:0] mask);
    bit        v;
    bit        sat0;
    bit        sat1;
    int        y0;
    int        y1;
    longint    n0;
    n0   = 16 * c + lane;
    v    = lane_corr_valid(lane, c);
    y0   = correct_hist(n0, rec_set[lane], sat0);
    y1   = correct_hist(n0 + 8, rec_set[lane], sat1);
    mask = v ? '1 : {10'h3FF, 1'b0, 1'b1, 28'h0, 24'hFF_FFFF};
    return {5'(rec_upd[lane]), 5'(rec_prof), sat0 | sat1, v, 14'(y1), 14'(y0),
            12'(sample_at(n0 + 8)), 12'(sample_at(n0))};
  endfunction

  function automatic int issue_capture_check(int lane, int w);
    int        id;
    bit [63:0] e;
    bit [63:0] mask;
    e  = capture_expect(lane, rec_c0 + w, mask);
    id = issue(OP_CAPTURE_READ, lane, w, 0, 0, ST_OK);
    expect_data(id, e[31:0], mask[31:0], e[63:32], mask[63:32]);
    scan_row[id] = 1'b1;
    return id;
  endfunction

  // Locate a new record: the one adc cycle whose raw pairs match words 0 to 2 of every
  // lane. A match on word 0 alone is not unique, since the clamp edge stream repeats
  // its word 0 every third cycle; no match and more than one match both fail.
  task automatic locate_record(int start_id);
    bit [63:0] word [LANES][3];
    longint    lo;
    longint    hi;
    int        hits;
    bit        all;
    lo = cmds[start_id].t_accept - 20;
    hi = cmds[start_id].t_done + 5;
    for (int m = 0; m < LANES; m++)
      for (int j = 0; j < 3; j++) begin
        int id;
        run_cmd(OP_CAPTURE_READ, m, j, 0, 0, ST_OK, id);
        word[m][j] = {cmds[id].d1, cmds[id].d0};
      end
    rec_c0 = -1;
    hits   = 0;
    for (longint c = lo; c <= hi; c++) begin
      all = 1'b1;
      for (int m = 0; m < LANES; m++)
        for (int j = 0; j < 3; j++)
          if (word[m][j][11:0] != 12'(sample_at(16 * (c + j) + m)) ||
              word[m][j][23:12] != 12'(sample_at(16 * (c + j) + m + 8)))
            all = 1'b0;
      if (all) begin
        if (rec_c0 < 0) rec_c0 = c;
        hits++;
      end
    end
    if (rec_c0 < 0)
      fail($sformatf("capture words 0 to 2 of the eight lanes match no common adc cycle in %0d..%0d (lane 0 raw pair 0x%06h)",
                     lo, hi, word[0][0][23:0]));
    if (hits > 1)
      fail($sformatf("capture words 0 to 2 match %0d adc cycles", hits));
    if (rec_c0 >= 0)
      for (int m = 0; m < LANES; m++) void'(issue_capture_check(m, 0));
    drain_host();
  endtask

  function automatic void snapshot_record_model();
    for (int m = 0; m < LANES; m++) begin
      rec_set[m] = model_set[m];
      rec_upd[m] = model_upd[m];
    end
    rec_prof = model_prof;
  endfunction

  task automatic capture_and_wait(output int start_id);
    bit [31:0] st;
    int        tries;
    snapshot_record_model();
    run_cmd(OP_CAPTURE_START, rnd_range(0, 15), rnd(), 0, 0, ST_OK, start_id);
    tries = 0;
    do begin
      wait_core(100);
      reg_read(TOP, T_STATUS, st);
      tries++;
    end while (st[0] && tries < 40);
    if (st[0]) fail("capture still running 4 us after its start");
  endtask

  task automatic test_capture();
    int        id;
    int        start_id;
    int        read_id;
    int        lane;
    int        w;
    bit [63:0] e;
    bit [63:0] mask;
    coef_t     k;

    bring_up();
    stream_mode   = SM_RANDOM;
    gap_permille  = 40;
    full_permille = 60;
    adc_on        = 1'b1;
    for (int m = 0; m < LANES; m++) begin
      k   = random_set();
      k.g = 16'(rnd_range(16'h9000, 16'hFFFF));
      write_set(m, k);
    end

    // Sets that round x = -2048 to exactly -8192, which clamps to -8191, and
    // x = 2047 to exactly 8191, which does not clamp, so the sat tag is tried
    // at both edges.
    write_set(2, '{o: 12'd1229, g: 16'hA000, c: 16'h0000});
    write_set(5, '{o: 12'h800, g: 16'd32771, c: 16'h0000});
    wait_core(100);

    // start, then refused reads and starts while it runs
    snapshot_record_model();
    start_id = issue(OP_CAPTURE_START, 0, 0, 0, 0, ST_OK);
    id = issue(OP_CAPTURE_READ, 3, 17, 0, 0, ST_BUSY);
    read_id = issue(OP_CAPTURE_START, 0, 0, 0, 0, ST_BUSY);
    void'(issue(OP_REG_READ, TOP, T_STATUS, 0, 0, ST_OK));
    void'(issue(OP_REG_READ, 5, L_STATUS, 0, 0, ST_OK));
    expect_status(id, ST_BUSY, 8'hFF);
    drain_host();
    if (!cmds[next_id - 2].d0[0]) fail("top STATUS[0] low while the capture runs");
    if (!cmds[next_id - 1].d0[0]) fail("lane 5 STATUS[0] low while the capture runs");
    wait_core(RECORD_WORDS + 188);
    reg_expect(TOP, T_STATUS, 32'h0, 32'h0000_0001);
    for (int m = 0; m < LANES; m++) reg_expect(m, L_STATUS, 32'h2, 32'h0000_0003);
    locate_record(start_id);
    if (rec_c0 >= 0 && (rec_c0 < cmds[start_id].t_accept - 10 || rec_c0 > cmds[start_id].t_done))
      fail($sformatf("record starts at adc cycle %0d, command taken at %0d and answered at %0d",
                     rec_c0, cmds[start_id].t_accept, cmds[start_id].t_done));

    // whole records of two lanes, every 128-word edge of every lane
    if (rec_c0 >= 0) begin
      lane = rnd_range(0, 6);
      for (int i = 0; i < RECORD_WORDS; i++) begin
        void'(issue_capture_check(lane, i));
        if (i % 512 == 511) drain_host();
      end
      drain_host();
      for (int i = 0; i < RECORD_WORDS; i++) begin
        void'(issue_capture_check(7, i));
        if (i % 512 == 511) drain_host();
      end
      drain_host();
      for (int m = 0; m < LANES; m++) begin
        for (int b = 128; b < RECORD_WORDS; b += 128) begin
          void'(issue_capture_check(m, b - 1));
          void'(issue_capture_check(m, b));
        end
        void'(issue_capture_check(m, RECORD_WORDS - 1));
        void'(issue_capture_check(m, rnd_range(1, RECORD_WORDS - 2)));
      end
      drain_host();
    end

    // capture start right behind a read, several offsets
    for (int g = 0; g < 8; g++) begin
      lane = rnd_range(0, 7);
      w    = (g < 2) ? g : rnd_range(0, RECORD_WORDS - 1);
      if (rec_c0 >= 0) begin
        e = capture_expect(lane, rec_c0 + w, mask);
        read_id = issue(OP_CAPTURE_READ, lane, w, 0, 0, ST_OK);
        expect_data(read_id, e[31:0], mask[31:0], e[63:32], mask[63:32]);
      end
      if (g == 5) write_set(lane, random_set());
      snapshot_record_model();
      start_id = issue(OP_CAPTURE_START, 0, 0, 0, 0, ST_OK, (g < 4) ? 0 : g - 3);
      drain_host();
      wait_core(RECORD_WORDS + 138);
      locate_record(start_id);
      if (rec_c0 >= 0) begin
        void'(issue_capture_check(lane, w));
        void'(issue_capture_check(lane, RECORD_WORDS - 1));
        void'(issue_capture_check(rnd_range(0, 7), rnd_range(0, RECORD_WORDS - 1)));
        drain_host();
      end
    end
    expect_settled("capture end");
    capture_edges();
    capture_flags();
    note($sformatf("%0d reads of written capture rows checked for -8192", rows_scanned));
  endtask

  // Record of the edge stream: rows 0 to 23 of every lane against the edge
  // table alone, then the whole record of lanes 1 and 7 through the reference.
  task automatic capture_edges();
    int          start_id;
    int          ids [LANES][24];
    int          rows;
    bit [63:0]   word;
    logic [52:0] e;
    longint      c;
    // The sets go in on random words, on which the checker can tell them apart.
    stream_mode  = SM_RANDOM;
    gap_permille = 0;
    for (int m = 0; m < LANES; m++)
      set_issue(m, '{o: EDGE_O[m], g: EDGE_G[m], c: 16'h0000});
    drain_host();
    expect_settled("edge sets");
    stream_mode = SM_EDGE;
    edge_from   = cyc;
    wait_core(20);

    capture_and_wait(start_id);
    locate_record(start_id);
    rows = 0;
    if (rec_c0 >= 0) begin
      for (int m = 0; m < LANES; m++)
        for (int w = 0; w < 24; w++) begin
          ids[m][w] = issue(OP_CAPTURE_READ, m, w, 0, 0, ST_OK);
          scan_row[ids[m][w]] = 1'b1;
        end
      drain_host();
      for (int m = 0; m < LANES; m++)
        for (int w = 0; w < 24; w++) begin
          word = {cmds[ids[m][w]].d1, cmds[ids[m][w]].d0};
          c    = rec_c0 + w;
          e    = edge_expect(m, c);
          rows++;
          if (cmds[ids[m][w]].status != ST_OK || word[23:0] != e[23:0] || word[51:24] != e[51:24] ||
              word[52] != 1'b1 || word[53] != e[52])
            fail($sformatf("clamp edge, lane %0d rounded %0d, row %0d (form %0d): raw 0x%06h corr %0d/%0d valid %b sat %b, expected raw 0x%06h corr %0d/%0d valid 1 sat %b",
                           m, EDGE_R[m], w, c % 3, word[23:0], $signed(word[37:24]), $signed(word[51:38]), word[52],
                           word[53], e[23:0], $signed(e[37:24]), $signed(e[51:38]), e[52]));
        end
      for (int i = 0; i < RECORD_WORDS; i++) begin
        void'(issue_capture_check(1, i));
        if (i % 1024 == 1023) drain_host();
      end
      for (int i = 0; i < RECORD_WORDS; i++) begin
        void'(issue_capture_check(7, i));
        if (i % 1024 == 1023) drain_host();
      end
      drain_host();
    end
    edge_from   = -1;
    stream_mode = SM_RANDOM;
    if (edge_words < 200 || rows != LANES * 24)
      fail($sformatf("clamp edges: %0d ddc words and %0d capture rows checked", edge_words, rows));
    note($sformatf("clamp edges: %0d ddc words and %0d capture rows checked, lanes rounded to -8191, -8192, -8193, -16380, 8191, 8192, 8193 and -8192",
                   edge_words, rows));
    expect_settled("edge end");
  endtask

  // Records of the flag stream, one a round. A read and a STATUS read issued
  // 48 cycles before the end of the record must still find the capture
  // running. Rows 0 to 5 of every lane then hold each form twice.
  int flag_rows [4][2];

  task automatic capture_flags();
    int          start_id;
    int          busy_id;
    int          status_id;
    int          tries;
    int          ids [LANES][6];
    int          f;
    int          form;
    int          rows;
    bit [31:0]   st;
    bit [63:0]   word;
    logic [51:0] e;
    longint      c;
    rows      = 0;
    flag_rows = '{default: '{default: 0}};
    for (int r = 0; r < 4; r++) begin
      flag_round  = r;
      stream_mode = SM_RANDOM;
      for (int m = 0; m < LANES; m++)
        set_issue(m, '{o: FLAG_O[flag_set(m)], g: FLAG_G[flag_set(m)], c: 16'h0000});
      drain_host();
      expect_settled("flag sets");
      stream_mode = SM_FLAG;
      wait_core(20);

      snapshot_record_model();
      run_cmd(OP_CAPTURE_START, 0, 0, 0, 0, ST_OK, start_id);
      while (cyc < cmds[start_id].t_accept + RECORD_WORDS - 48) @(posedge core_clk);
      busy_id   = issue(OP_CAPTURE_READ, 2 * r, RECORD_WORDS - 1, 0, 0, ST_BUSY);
      status_id = issue(OP_REG_READ, TOP, T_STATUS, 0, 0, ST_OK);
      drain_host();
      if (cmds[busy_id].status != ST_BUSY || !cmds[status_id].d0[0])
        fail($sformatf("%0d words into a record of %0d, a capture read gave status %0d and STATUS[0] read %b",
                       cmds[busy_id].t_accept - cmds[start_id].t_accept, RECORD_WORDS,
                       cmds[busy_id].status, cmds[status_id].d0[0]));
      tries = 0;
      do begin
        wait_core(100);
        reg_read(TOP, T_STATUS, st);
        tries++;
      end while (st[0] && tries < 40);
      if (st[0]) fail("flag capture still running 4 us after its start");

      locate_record(start_id);
      if (rec_c0 < 0) continue;
      for (int m = 0; m < LANES; m++)
        for (int w = 0; w < 6; w++) begin
          ids[m][w] = issue(OP_CAPTURE_READ, m, w, 0, 0, ST_OK);
          scan_row[ids[m][w]] = 1'b1;
        end
      drain_host();
      for (int m = 0; m < LANES; m++)
        for (int w = 0; w < 6; w++) begin
          word = {cmds[ids[m][w]].d1, cmds[ids[m][w]].d0};
          c    = rec_c0 + w;
          e    = flag_expect(m, c);
          f    = flag_set(m);
          form = int'(c % 3);
          rows++;
          if (form != 1) flag_rows[f][0]++;
          if (form != 0) flag_rows[f][1]++;
          if (cmds[ids[m][w]].status != ST_OK || word[51:0] != e || word[52] != 1'b1 || word[53] != 1'b0)
            fail($sformatf("clamp flag, lane %0d bound %0d, row %0d (form %0d): raw 0x%06h corr %0d/%0d valid %b sat %b, expected raw 0x%06h corr %0d/%0d valid 1 sat 0",
                           m, FLAG_Y[f], w, form, word[23:0], $signed(word[37:24]), $signed(word[51:38]), word[52],
                           word[53], e[23:0], $signed(e[37:24]), $signed(e[51:38])));
        end
    end
    stream_mode = SM_RANDOM;
    for (int f2 = 0; f2 < 4; f2++)
      if (flag_rows[f2][0] == 0 || flag_rows[f2][1] == 0)
        fail($sformatf("clamp flags: bound %0d reached %0d early and %0d late samples", FLAG_Y[f2], flag_rows[f2][0], flag_rows[f2][1]));
    if (rows != 4 * LANES * 6)
      fail($sformatf("clamp flags: %0d capture rows checked", rows));
    note($sformatf("clamp flags: %0d capture rows checked, early/late samples at 8190 %0d/%0d, 8191 %0d/%0d, -8190 %0d/%0d, -8191 %0d/%0d",
                   rows, flag_rows[0][0], flag_rows[0][1], flag_rows[1][0], flag_rows[1][1],
                   flag_rows[2][0], flag_rows[2][1], flag_rows[3][0], flag_rows[3][1]));
    expect_settled("flag end");
  endtask

  // ---- Profile checks ---------------------------------------------------------
  // All lanes must change sets at one word.
  task automatic profile_load(int profile, coef_t sets [LANES], int exp_status, int exp_mask);
    int     id;
    longint last_old;
    longint first_new;
    for (int m = 0; m < LANES; m++) begin
      pre_switch_last[m] = -1;
      switch_word[m]     = -1;
    end
    if (exp_status == ST_OK) begin
      for (int m = 0; m < LANES; m++) begin
        model_set[m] = sets[m];
        model_upd[m]++;
        push_set(m, sets[m]);
      end
      model_prof = profile;
    end else begin
      parity_mask_model = exp_mask;
    end
    id = issue(OP_PROFILE_LOAD, rnd_range(0, 15), profile, 0, 0, exp_status);
    expect_status(id, exp_status, (exp_status == ST_PARITY) ? exp_mask : -1);
    expect_settled($sformatf("profile %0d load", profile));
    if (exp_status == ST_OK) begin
      last_old  = -1;
      first_new = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int m = 0; m < LANES; m++) begin
        if (switch_word[m] < 0) continue;
        if (pre_switch_last[m] > last_old) last_old = pre_switch_last[m];
        if (switch_word[m] < first_new) first_new = switch_word[m];
      end
      if (last_old >= first_new)
        fail($sformatf("profile %0d: a lane changed set at adc cycle %0d, another still used its old set at %0d",
                       profile, first_new, last_old));
    end else begin
      for (int m = 0; m < LANES; m++)
        if (switch_word[m] >= 0) fail($sformatf("lane %0d changed its set on a refused load", m));
    end
    expect_model_sets();
    reg_expect(TOP, T_STATUS, {8'd0, 8'(parity_mask_model), 3'd0, 5'(model_prof), 8'd0}, 32'h00FF_1F00);
    for (int m = 0; m < LANES; m++) reg_expect(m, L_STATUS, lane_status_value(m), 32'h0000_0FFC);
  endtask

  task automatic test_profile();
    coef_t     sets [LANES];
    coef_t     other [LANES];
    int        bad_lane;
    int        mask;
    int        id;
    bit [31:0] v;
    int        passes_before;
    int        passes_after;
    int        hits;
    string     pattern;

    bring_up();
    stream_mode   = SM_RANDOM;
    gap_permille  = 0;
    full_permille = 30;
    adc_on        = 1'b1;
    wait_core(50);

    // good loads
    for (int i = 0; i < 3; i++) begin
      int p;
      p = (i == 0) ? 3 : (i == 1) ? 17 : 31;
      for (int m = 0; m < LANES; m++) begin
        sets[m] = random_set();
        bank_write(m, p, bank_word(sets[m]));
      end
      profile_load(p, sets, ST_OK, 0);
    end

    // bad parity in one lane, then two
    for (int i = 0; i < 3; i++) begin
      bad_lane = rnd_range(0, 7);
      mask     = 1 << bad_lane;
      if (i == 2) mask |= 1 << ((bad_lane + 3) % 8);
      for (int m = 0; m < LANES; m++)
        bank_write(m, 9 + i, bank_word(random_set(), mask[m]));
      profile_load(9 + i, sets, ST_PARITY, mask);
    end

    // a clean load clears nothing of the last failure mask
    for (int m = 0; m < LANES; m++) begin
      sets[m] = random_set();
      bank_write(m, 5, bank_word(sets[m]));
    end
    profile_load(5, sets, ST_OK, 0);

    // save and reload after coefficient writes
    run_cmd(OP_PROFILE_SAVE, 0, 22, 0, 0, ST_OK, id);
    for (int m = 0; m < LANES; m++) bank_expect(m, 22, bank_word(model_set[m]));
    for (int m = 0; m < LANES; m++) other[m] = model_set[m];
    for (int m = 0; m < LANES; m++) write_set(m, random_set());
    profile_load(22, other, ST_OK, 0);

    // profile loads during loop passes (loop sets unknown)
    tab_len = 1024;
    build_tones('{12.0, -20.0, 7.0, 18.0, -5.0, -14.0, 3.0, -9.0},
                '{1.015, 0.98, 1.008, 1.02, 0.988, 0.996, 1.011, 0.982},
                '{0.02, -0.015, 0.004, -0.02, 0.012, 0.017, -0.008, -0.01});
    start_table_stream();
    reg_write(ALL, L_WLOG, 32'd9);
    for (int m = 0; m < LANES; m++) begin
      sets[m]  = random_set();
      sets[m].g = 16'(rnd_range(16'h7000, 16'h9000));
      sets[m].c = 16'(rnd_range(-3000, 3000));
      sets[m].o = 12'(rnd_range(-100, 100));
      other[m] = sets[m];
      other[m].g = sets[m].g + 16'd700;
      bank_write(m, 20, bank_word(sets[m]));
      bank_write(m, 21, bank_word(other[m]));
    end
    set_lanes_unknown();
    reg_read(TOP, T_PASSES, v);
    passes_before = int'(v);
    reg_write(TOP, T_LOOP, 32'd1);
    hits    = 0;
    pattern = "";
    for (int i = 0; i < 14; i++) begin
      int idb;
      int ids [2 * LANES];
      real t0;
      run_cmd(OP_PROFILE_LOAD, 0, 20, 0, 0, ST_OK, id);
      t0 = $realtime;
      #((16.0 + 512.0 + 4.0 + 9.0 * real'(i)) * core_period - ($realtime - t0) - 30.0);
      idb = issue(OP_PROFILE_LOAD, 0, 21, 0, 0, ST_OK);
      for (int m = 0; m < LANES; m++) begin
        ids[2 * m]     = issue(OP_REG_READ, m, L_OFFSET, 0, 0, ST_OK);
        ids[2 * m + 1] = issue(OP_REG_READ, m, L_GS, 0, 0, ST_OK);
        expect_data(ids[2 * m], sext12(other[m].o), 32'hFFFF_FFFF);
        expect_data(ids[2 * m + 1], {other[m].c, other[m].g}, 32'hFFFF_FFFF);
      end
      drain_host();
      reg_read(TOP, T_STATUS, v);
      if (v[12:8] != 5'd21) fail($sformatf("active profile %0d after loading 21", v[12:8]));
      reg_read(TOP, T_PASSES, v);
      if (int'(v) > passes_before) hits++;
      pattern = {pattern, (int'(v) > passes_before) ? "P" : "-"};
      passes_before = int'(v);
    end
    stop_loop(passes_after);
    if (hits == 0 || hits == 14)
      fail($sformatf("%0d of 14 load pairs saw a loop pass finish, so the sweep missed the pass", hits));
    note($sformatf("%0d of 14 load pairs saw a loop pass finish (%s, offset rising left to right)", hits, pattern));
    read_all_sets();
    for (int m = 0; m < LANES; m++) begin
      model_set[m] = seen_set[m];
      force_known(m, seen_set[m]);
    end
    reg_write(ALL, L_WLOG, 32'd8);
    wait_core(200);
    expect_settled("profile end");
  endtask

  // ---- Reset checks -------------------------------------------------------------
  // Harmless traffic: reads with no data check, window and step writes.
  task automatic reset_batch(int count);
    for (int i = 0; i < count; i++) begin
      case (rnd_range(0, 4))
        0: void'(issue(OP_REG_READ, rnd_range(0, 7), rnd_range(0, 9), 0, 0, ST_ANY));
        1: void'(issue(OP_REG_WRITE, rnd_range(0, 8), L_WLOG, 32'd8, 0, ST_ANY));
        2: void'(issue(OP_BANK_WRITE, rnd_range(0, 8), 31, rnd(), rnd(), ST_ANY));
        3: void'(issue(OP_REG_READ, TOP, rnd_range(0, 6), 0, 0, ST_ANY));
        default: void'(issue(OP_BANK_READ, rnd_range(0, 7), 31, 0, 0, ST_ANY));
      endcase
    end
  endtask

  task automatic check_after_core_reset();
    drain_host();
    reg_expect(TOP, T_LOOP, 32'h0);
    reg_expect(TOP, T_PASSES, 32'h0);
    reg_expect(TOP, T_STATUS, 32'h0, 32'h00FF_1F03);
    expect_model_sets();
    expect_settled("after core reset");
  endtask

  // In test mode the reset pins act at once. Register traffic only, because
  // the SRAMs are held off.
  task automatic register_batch(int count);
    for (int i = 0; i < count; i++) begin
      case (rnd_range(0, 2))
        0:       void'(issue(OP_REG_READ, rnd_range(0, 7), rnd_range(0, 9), 0, 0, ST_ANY));
        1:       void'(issue(OP_REG_WRITE, rnd_range(0, 8), L_WLOG, 32'd8, 0, ST_ANY));
        default: void'(issue(OP_REG_READ, TOP, rnd_range(0, 6), 0, 0, ST_ANY));
      endcase
    end
  endtask

  task automatic expect_ready_low(string pin);
    #(0.05);
    if (cfg_in_ready !== 1'b0)
      fail($sformatf("test mode: cfg_in_ready %b just after %s fell", cfg_in_ready, pin));
  endtask

  task automatic test_mode_resets();
    int        id;
    int        kind;
    bit [31:0] coarse;
    drain_host();
    test_mode = 1'b1;
    wait_core(10);
    for (int i = 0; i < 6; i++) begin
      kind = i % 3;
      for (int m = 0; m < LANES; m++) write_set(m, random_set());
      reg_write(TOP, T_COARSE, 32'h0003_0401);
      register_batch(8);
      #(2.3 * real'(i) + 0.41 * real'(seed % 7) + 6.0);
      case (kind)
        0: fork
             core_reset_pulse(40.0 + 9.0 * real'(i));
             expect_ready_low("core_rst_n");
           join
        1: fork
             cfg_reset_pulse(40.0 + 9.0 * real'(i));
             expect_ready_low("cfg_rst_n");
           join
        default: fork
             both_reset_pulse(40.0, 1.7);
             expect_ready_low("core_rst_n");
           join
      endcase
      coarse = (kind == 1) ? 32'h0003_0401 : COARSE_RESET;
      id = issue(OP_REG_READ, TOP, T_COARSE, 0, 0, ST_OK);
      expect_data(id, coarse, 32'hFFFF_FFFF);
      drain_host();
      if (kind == 1) expect_model_sets();
      else check_after_core_reset();
    end
    test_mode = 1'b0;
    wait_core(10);
    reg_write(TOP, T_COARSE, COARSE_RESET);
    reg_expect(TOP, T_ID, {EXPECTED_ID[31:8], 8'(tap_pairs)});
    expect_model_sets();
  endtask

  task automatic test_reset();
    int        id;
    int        first;
    bit [31:0] v;
    bit [31:0] p0;
    bit [31:0] p1;
    int        start_id;
    int        kind;
    real       d;
    longint    rsp_before;

    bring_up();
    stream_mode   = SM_RANDOM;
    gap_permille  = 30;
    full_permille = 30;
    adc_on        = 1'b1;
    for (int m = 0; m < LANES; m++) write_set(m, random_set());
    wait_core(60);

    // core reset alone, traffic and commands running
    for (int i = 0; i < 4; i++) begin
      for (int m = 0; m < LANES; m++) write_set(m, random_set());
      in_gap_permille = (i % 2) ? 500 : 0;
      reset_batch(10);
      #(7.3 * real'(i) + 2.1);
      core_reset_pulse(40.0);
      id = issue(OP_REG_READ, TOP, T_COARSE, 0, 0, ST_OK);
      expect_data(id, COARSE_RESET, 32'hFFFF_FFFF);
      in_gap_permille = 0;
      check_after_core_reset();
      if (cmds[id].reset_ok) fail("the first command after a core reset was taken during the reset");
    end
    note($sformatf("%0d RESET responses so far", reset_rsps));
    if (reset_rsps == 0) fail("no command was open at any core reset");

    // configuration reset during a record readback
    for (int m = 0; m < LANES; m++) write_set(m, random_set());
    reg_write(TOP, T_COARSE, 32'h0003_0401);
    capture_and_wait(start_id);
    for (int i = 0; i < 40; i++) void'(issue(OP_CAPTURE_READ, i % 8, i, 0, 0, ST_OK));
    rsp_before = responses;
    while (responses < rsp_before + 6) @(posedge cfg_clk);
    #(1.1 + 0.7 * real'(seed % 5));
    fork
      cfg_reset_pulse(40.0);
      begin
        #1.0;
        first = issue(OP_REG_READ, TOP, T_STATUS, 0, 0, ST_OK);
        expect_data(first, {8'd0, 8'(parity_mask_model), 3'd0, 5'(model_prof), 8'd0}, 32'hFFFF_FFFD);
      end
    join
    wait_cmd(first);
    if (cmds[first].seq != 0) fail("first command after a configuration reset does not have sequence 0");
    reg_expect(TOP, T_COARSE, 32'h0003_0401);
    reg_write(TOP, T_COARSE, COARSE_RESET);
    expect_model_sets();

    // reset edge swept across command and response transfers
    for (int i = 0; i < 30; i++) begin
      kind = i % 3;
      id = issue(OP_REG_READ, TOP, T_CPASSES, 0, 0, ST_ANY);
      expect_data(id, CPASSES_RESET, 32'hFFFF_FFFF);
      void'(issue(OP_BANK_READ, rnd_range(0, 7), 31, 0, 0, ST_ANY));
      d = 1.37 * real'(i) + 0.11 * real'(seed % 9);
      #(d);
      case (kind)
        0: core_reset_pulse(40.0);
        1: cfg_reset_pulse(40.0);
        default: both_reset_pulse(40.0, (i % 2) ? 0.0 : 2.9);
      endcase
      id = issue(OP_REG_READ, TOP, T_CPASSES, 0, 0, ST_OK);
      expect_data(id, CPASSES_RESET, 32'hFFFF_FFFF);
      drain_host();
      if (kind != 1) check_after_core_reset();
    end

    // configuration reset while the loop runs
    tab_len = 1024;
    build_tones('{12.0, -20.0, 7.0, 18.0, -5.0, -14.0, 3.0, -9.0},
                '{1.015, 0.98, 1.008, 1.02, 0.988, 0.996, 1.011, 0.982},
                '{0.02, -0.015, 0.004, -0.02, 0.012, 0.017, -0.008, -0.01});
    start_table_stream();
    set_lanes_unknown();
    reg_write(TOP, T_LOOP, 32'd1);
    wait_passes(2);
    reg_read(TOP, T_PASSES, p0);
    for (int i = 0; i < 4; i++) begin
      wait_core(150 + 37 * i);
      cfg_reset_pulse(40.0);
    end
    wait_core(600);
    reg_read(TOP, T_PASSES, p1);
    if (p1 <= p0 + 1) fail($sformatf("PASS_COUNT went from %0d to %0d across configuration resets", p0, p1));
    reg_expect(TOP, T_LOOP, 32'h1);
    stop_loop(first);
    read_all_sets();
    for (int m = 0; m < LANES; m++) begin
      model_set[m] = seen_set[m];
      force_known(m, seen_set[m]);
    end

    // both resets at the minimum length, then the first command at once
    fork
      both_reset_pulse(40.0, 0.0);
      begin
        #1.0;
        id = issue(OP_REG_READ, TOP, T_ID, 0, 0, ST_OK);
        expect_data(id, {EXPECTED_ID[31:8], 8'(tap_pairs)}, 32'hFFFF_FFFF);
      end
    join
    check_after_core_reset();
    stream_mode = SM_RANDOM;
    fork
      core_reset_pulse(40.0);
      begin
        #1.0;
        id = issue(OP_REG_READ, 2, L_GAIN, 0, 0, ST_OK);
        expect_data(id, 32'h8000, 32'hFFFF_FFFF);
      end
    join
    check_after_core_reset();

    // reset pins in test mode
    test_mode_resets();
    wait_core(100);
    expect_settled("reset end");
  endtask

  // ---- Test: estimator sums -----------------------------------------------------
  // Every lane's SUM_Y, SUM_P and SUM_C against the bench's prediction on two
  // table streams. The first holds multiples of 64 at the reset sets, so each
  // corrected sample has its low 7 bits clear and the low partial products
  // are 0. A wrong bit in those moves every contribution the same way, and
  // the snapshot by that bit's weight. The second is random, with random sets
  // and windows of 2^10 cycles.
  task automatic sums_windows(int k, string where);
    int ids [LANES][3];
    reg_write(ALL, L_WLOG, k);
    pred_k = k;
    wait_core((2 << k) + 160);
    predict_sums(seen_set);
    for (int m = 0; m < LANES; m++) begin
      ids[m][0] = issue(OP_REG_READ, m, L_SUMY, 0, 0, ST_OK);
      ids[m][1] = issue(OP_REG_READ, m, L_SUMP, 0, 0, ST_OK);
      ids[m][2] = issue(OP_REG_READ, m, L_SUMC, 0, 0, ST_OK);
    end
    drain_host();
    for (int m = 0; m < LANES; m++) begin
      if (cmds[ids[m][0]].d0 != 32'(pred_sum_y[m]))
        fail($sformatf("%s, K %0d: lane %0d SUM_Y 0x%08h, expected 0x%08h", where, k, m, cmds[ids[m][0]].d0, 32'(pred_sum_y[m])));
      if (cmds[ids[m][1]].d0 != 32'(pred_sum_p[m]))
        fail($sformatf("%s, K %0d: lane %0d SUM_P 0x%08h, expected 0x%08h", where, k, m, cmds[ids[m][1]].d0, 32'(pred_sum_p[m])));
      if (cmds[ids[m][2]].d0 != 32'(pred_sum_c[m]))
        fail($sformatf("%s, K %0d: lane %0d SUM_C 0x%08h, expected 0x%08h", where, k, m, cmds[ids[m][2]].d0, 32'(pred_sum_c[m])));
    end
    note($sformatf("%s, K %0d: %0d sums compared, lane 7 SUM_Y %0d SUM_P %0d SUM_C %0d", where, k, 3 * LANES,
                   $signed(cmds[ids[7][0]].d0), cmds[ids[7][1]].d0, $signed(cmds[ids[7][2]].d0)));
  endtask

  task automatic test_sums();
    coef_t k;
    bring_up();
    tab_len = 1024;
    for (int n = 0; n < tab_len; n++) tab[n] = 64 * rnd_range(-32, 31);
    for (int m = 0; m < LANES; m++) seen_set[m] = model_set[m];
    start_table_stream();
    sums_windows(8, "sums, multiples of 64");

    stream_mode  = SM_RANDOM;
    gap_permille = 0;
    for (int m = 0; m < LANES; m++) begin
      k = random_set();
      write_set(m, k);
      seen_set[m] = k;
    end
    expect_settled("sum sets");
    for (int n = 0; n < tab_len; n++) tab[n] = rnd_range(-2048, 2047);
    start_table_stream();
    sums_windows(10, "sums, random table");
    reg_write(ALL, L_WLOG, 32'd8);
    expect_settled("sums end");
  endtask

  // ---- Main -------------------------------------------------------------------
  // One process per test keeps each generated coroutine small.
  bit started = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    void'(rnd());
    set_taps(6);
    if (test_name != "workload" && test_name != "correct" && test_name != "config" &&
        test_name != "capture" && test_name != "profile" && test_name != "reset" && test_name != "skew" &&
        test_name != "sums") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1'b1;
  end

  task automatic end_test();
    drain_host();
    finish_run();
  endtask

  initial begin wait (started); if (test_name == "workload") begin test_workload(); end_test(); end end
  initial begin wait (started); if (test_name == "correct")  begin test_correct();  end_test(); end end
  initial begin wait (started); if (test_name == "config")   begin test_config();   end_test(); end end
  initial begin wait (started); if (test_name == "capture")  begin test_capture();  end_test(); end end
  initial begin wait (started); if (test_name == "profile")  begin test_profile();  end_test(); end end
  initial begin wait (started); if (test_name == "reset")    begin test_reset();    end_test(); end end
  initial begin wait (started); if (test_name == "skew")     begin test_skew();     end_test(); end end
  initial begin wait (started); if (test_name == "sums")     begin test_sums();     end_test(); end end

  // ---- Watchdog -----------------------------------------------------------------
  initial begin
    #(400000.0);
    fail("watchdog: run did not finish in 400 us");
    finish_run();
  end
