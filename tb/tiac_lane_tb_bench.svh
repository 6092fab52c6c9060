// ----------------------------------------------------------------------------
// tiac_lane_tb_bench.svh: lane stimulus, reference and checks
// ----------------------------------------------------------------------------

// ---- Record depth -----------------------------------------------------------
// A wrapper of another depth declares CAP_WORDS and ADDR_BITS and defines
// TIAC_LANE_TB_RECORD before it includes this file. Without it the engine's
// 512-word record applies, so wrappers that predate the parameter still build.
`ifndef TIAC_LANE_TB_RECORD
localparam int CAP_WORDS   = 512;
localparam int ADDR_BITS   = 9;
`endif
`undef TIAC_LANE_TB_RECORD

// Quarters of the record: the engine's four banks, and the bank edges read
// in the capture test
localparam int QUARTER     = CAP_WORDS / 4;

// ---- Ports ------------------------------------------------------------------
logic         core_clk;
logic         rst_n;
logic         scan_en;
logic         test_mode;
logic [7:0]   scan_in;
wire  [7:0]   scan_out;
logic [191:0] raw_data;
logic         raw_valid;
wire  [27:0]  corr_data;
wire          corr_valid;
logic [55:0]  nbr_data;
logic         nbr_valid;
logic         ctl_valid;
logic [3:0]   ctl_op;
logic         ctl_src;
logic         ctl_epoch;
logic [ADDR_BITS-1:0] ctl_addr;
logic [47:0]  ctl_wdata;
wire          rsp_valid;
wire          rsp_src;
wire          rsp_epoch;
wire          rsp_err;
wire  [63:0]  rsp_data;
wire          rsp_window;

// ---- Timing of the lane -----------------------------------------------------
// Cycle k is the interval after rising edge k. Inputs are driven and outputs
// compared at the falling edge, so every input of cycle k is taken at the
// rising edge that ends it.
localparam int LAT_CORR    = 8;
localparam int LAT_RSP     = 3;
localparam int LAT_NBR     = 3;
localparam int CAP_OFS     = 2;
localparam int SETTLE      = 16;

// A restart acts in the cycle that its request is in the port register, or
// in the first cycle after reset release, since rst_n is registered too. The
// window follows SETTLE cycles at the estimator input, which sees nbr_data one
// cycle after the port, and rsp_window and the snapshot change SNAP_LAG
// cycles after its last cycle.
localparam int PORT_LAG    = 1;
localparam int EST_LAG     = 1;
localparam int SNAP_LAG    = 7;
localparam int WIN_OFS     = PORT_LAG + SNAP_LAG;
localparam int WIN_RST_OFS = SNAP_LAG;

// rst_n is registered at the pin like every signal port, so the word on
// raw_data in the first cycle after release is still cleared.
localparam int RST_REG     = 1;

// The word on raw_data in cycle c is corrected with the set held two cycles
// later, which holds every change requested up to cycle c. A change requested
// in cycle t may apply to the word of cycle t - SW_EARLY and must apply from
// the word of cycle t + SW_LATE.
localparam int SW_EARLY    = 0;
localparam int SW_LATE     = 0;

// A capture started in cycle t refuses reads made in cycles t + 1 to
// t + CAP_BUSY.
localparam int CAP_BUSY    = CAP_WORDS + 1;

// A request still open this many cycles after it was made has lost its
// response.
localparam int RSP_WAIT    = LAT_RSP + 8;

localparam int MAX_ERRORS  = 8;
localparam int RING        = 64;
localparam int CRING       = 4096;
localparam int VRING       = 1024;
localparam int NVEC        = 4096;

// Window alignments tried, in nbr_data port cycles from the 2^K cycles that
// end at the rsp_window toggle. The specification fixes one.
localparam int ALIGN_LO    = 1 - EST_LAG - SNAP_LAG;
localparam int ALIGN_HI    = 1 - EST_LAG - SNAP_LAG;
localparam int NALIGN      = ALIGN_HI - ALIGN_LO + 1;
localparam int NCAND       = (NALIGN > 4) ? NALIGN : 4;

// ---- Request codes and registers --------------------------------------------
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

localparam int R_OFFSET    = 0;
localparam int R_GAIN      = 1;
localparam int R_SKEW      = 2;
localparam int R_WLOG2     = 3;
localparam int R_SUM_Y     = 4;
localparam int R_SUM_P     = 5;
localparam int R_SUM_C     = 6;
localparam int R_GAIN_SKEW = 7;
localparam int R_STATUS    = 8;
localparam int R_WCOUNT    = 9;

localparam int M_RANDOM    = 0;
localparam int M_PERIODIC  = 1;
localparam int M_FIXED     = 2;

// ---- Run control ------------------------------------------------------------
string       test_name;
real         period_ns;
int          seed;
int          cyc;
int          cycle_limit;
bit          started;
int          errors;
longint unsigned prng;

// ---- Stimulus state ---------------------------------------------------------
logic        nrst;
int          st_mode;
int          st_period;
logic [191:0] st_pat [8];
logic [191:0] st_word;
int          gap_left;
int          sat_left;
int          nbr_gate_left;
int          nbr_mix_left;
int          nbr_mix_mode;
bit          nbr_force_on;
bit          nreq_valid;
logic [3:0]  nreq_op;
logic [ADDR_BITS-1:0] nreq_addr;
logic [47:0] nreq_wdata;

// neighbour lanes: L is sub-ADC m-1, R is sub-ADC m+1
logic [11:0] nb_o [2];
logic [15:0] nb_g [2];
logic [15:0] nb_c [2];
int          nb_y [4];
bit          nb_v;

// ---- Reference state --------------------------------------------------------
bit          in_reset;
bit          released;
bit          checking;
int          last_rst_low;
int          rst_first_low;

logic [191:0] word_ring  [RING];
bit           rv_ring    [RING];
bit           cv_ring    [RING];
logic [27:0]  obs_ring   [RING];

// expected responses, by response cycle
bit           exp_rv     [RING];
bit           exp_src    [RING];
bit           exp_ep     [RING];
bit           exp_err    [RING];
bit           exp_errcare[RING];
bit           exp_written[RING];
logic [63:0]  exp_mask   [RING];
int           exp_ncand  [RING];
logic [63:0]  exp_cand   [RING][NCAND];
int           exp_t      [RING];
logic [3:0]   exp_op     [RING];
logic [ADDR_BITS-1:0] exp_addr [RING];

// coefficient sets, one entry for every change of the active set
logic [11:0]  ver_o      [VRING];
logic [15:0]  ver_g      [VRING];
logic [15:0]  ver_c      [VRING];
logic [4:0]   ver_prof   [VRING];
logic [4:0]   ver_upd    [VRING];
int           ver_t      [VRING];
int           nver;
int           last_v;

logic [11:0]  act_o;
logic [15:0]  act_g;
logic [15:0]  act_c;
logic [4:0]   act_prof;
logic [4:0]   act_upd;
int           act_k;

// coefficient bank and staging register (0 none, 1 good, 2 unknown, 3 failed)
logic [45:0]  bank_w     [32];
bit           bank_known [32];
int           stg_state;
logic [45:0]  stg_word;
logic [4:0]   stg_prof;
int           last_stage_t;

// capture record
bit           cap_ever;
bit           cap_active;
int           cap_t0;
logic [63:0]  cap_word   [CAP_WORDS];
logic [63:0]  cap_mask   [CAP_WORDS];
bit           cap_known  [CAP_WORDS];
logic [9:0]   cap_tags   [CAP_WORDS][NCAND];
int           cap_ntags  [CAP_WORDS];

// estimator window
bit           win_known;
bit           exp_win;
int           win_start;
int           win_k;
int           next_toggle;
int           last_toggle;
int           sync_at;
int           wcount;
bit           wcount_known;
int           toggles_seen;
bit           snap_known;
logic [31:0]  snap_y     [NALIGN];
logic [31:0]  snap_p     [NALIGN];
logic [31:0]  snap_c     [NALIGN];
bit           fin_pending;
int           fin_ws;
int           fin_k;
int           fin_due;
longint       con_y      [CRING];
longint       con_p      [CRING];
longint       con_c      [CRING];

// open requests, oldest first, for the capture read timing
int           open_head;
int           open_tail;
int           open_cycle    [RING];
logic [3:0]   open_op       [RING];
logic [ADDR_BITS-1:0] open_addr [RING];
bit           open_src      [RING];
bit           open_epoch    [RING];
bit           open_full     [RING];
bit           open_readback [RING];
logic [63:0]  open_word     [RING];
bit           timing_reads;
bit           readback;
int           last_read_cycle;
int           last_read_addr;
bit           last_read_ok;
bit           word_timed    [CAP_WORDS];
bit           word_checked  [CAP_WORDS];
bit           crossing_timed[4];

// figures
int           cap_read_cycles;
int           reads_timed;
int           read_latency_min;
int           read_latency_max;
int           words_checked;
int           switch_early;
int           switch_late;
int           pairs_checked;
int           snaps_checked;
int           sat_pairs;
int           cap_sat_words;
int           vec_checked;
int           rows_scanned;
int           refusals;
int           running_reads;

// clamp edge words, by the cycle that drove them
bit           edge_due   [RING];
logic [27:0]  edge_corr  [RING];
int           edge_case  [RING];
int           edge_words;
int           edge_rows;

// ---- Helpers ----------------------------------------------------------------
function automatic int unsigned rnd();
  prng ^= prng << 13;
  prng ^= prng >> 7;
  prng ^= prng << 17;
  return prng[31:0];
endfunction

function automatic int rnd_range(int lo, int hi);
  return lo + int'(rnd() % (hi - lo + 1));
endfunction

function automatic logic [47:0] rnd48();
  return {rnd(), rnd()};
endfunction

function automatic void fail(string msg);
  errors++;
  $display("BENCH FAIL cycle %0d: %s", cyc, msg);
  if (errors >= MAX_ERRORS) begin
    $display("BENCH FAIL stopped after %0d errors", errors);
    $finish;
  end
endfunction

function automatic int tap(int k);
  int h [9];
  case (TAPS)
    4:       h = '{0, 122, -52, 25, -10, 0, 0, 0, 0};
    5:       h = '{0, 124, -55, 30, -16, 7, 0, 0, 0};
    6:       h = '{0, 125, -58, 33, -20, 11, -5, 0, 0};
    7:       h = '{0, 126, -59, 35, -23, 14, -8, 4, 0};
    default: h = '{0, 126, -60, 37, -25, 16, -11, 6, -3};
  endcase
  return h[k];
endfunction

// sample of stream index 16c + p, position p of the word of cycle c
function automatic int sample(int idx);
  int          c;
  int          p;
  logic [11:0] s;
  c = idx >>> 4;
  p = idx & 15;
  s = word_ring[c & (RING - 1)][12*p +: 12];
  return int'($signed(s));
endfunction

function automatic int tapsum(int idx);
  int d;
  d = 0;
  for (int k = 1; k <= TAPS; k++) begin
    d += tap(k) * (sample(idx + k) - sample(idx - k));
  end
  return d;
endfunction

// ---- Correction reference ---------------------------------------------------
// Returns {sat, y[13:0]}.
function automatic logic [14:0] correct(int x, int d, logic [11:0] o, logic [15:0] g, logic [15:0] c);
  longint e;
  longint dt;
  longint gp;
  longint sp;
  longint s;
  longint r;
  e  = longint'(x) - longint'($signed(o));
  dt = longint'(d >>> 5);
  gp = longint'(g) * e;
  sp = longint'($signed(c)) * dt;
  s  = 4 * gp + sp;
  r  = (s + 64'sd32768) >>> 16;
  if (r > 8191) begin
    return {1'b1, 14'h1FFF};
  end
  if (r < -8191) begin
    return {1'b1, 14'h2001};
  end
  return {1'b0, r[13:0]};
endfunction

// ---- Clamp edges --------------------------------------------------------------
// With C = 0 and x - O = +-4095 the rounded value is exactly 4 * G * (x - O)
// / 2^16 rounded, whatever the neighbours hold. The output range is -8191 to
// 8191, and the sat tag is set by every rounded value outside it.
localparam int NEDGE = 6;

localparam logic [11:0] EDGE_O [NEDGE] = '{12'h7FF, 12'h7FF, 12'h7FF, 12'h7FF, 12'h800, 12'h800};
localparam logic [15:0] EDGE_G [NEDGE] = '{16'd32771, 16'd32775, 16'd32779, 16'hFFFF, 16'd32771, 16'd32775};
localparam int          EDGE_R [NEDGE] = '{-8191, -8192, -8193, -16380, 8191, 8192};
localparam int          EDGE_Y [NEDGE] = '{-8191, -8191, -8191, -8191, 8191, 8191};
localparam bit          EDGE_S [NEDGE] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1};

function automatic string edge_name(int n);
  string side;
  side = (n % 3 == 0) ? "the early sample" : (n % 3 == 1) ? "the late sample" : "both samples";
  return $sformatf("rounded %0d on %s", EDGE_R[n / 3], side);
endfunction

function automatic int sext14(logic [13:0] v);
  return int'($signed(v));
endfunction

function automatic logic [45:0] with_parity(logic [43:0] v);
  return {^v[43:22], ^v[21:0], v};
endfunction

function automatic bit parity_ok(logic [45:0] w);
  return (^{w[44], w[21:0]} == 1'b0) && (^{w[45], w[43:22]} == 1'b0);
endfunction

// ---- Coefficient sets -------------------------------------------------------
function automatic void push_version(int t);
  int i;
  i = nver % VRING;
  ver_o[i]    = act_o;
  ver_g[i]    = act_g;
  ver_c[i]    = act_c;
  ver_prof[i] = act_prof;
  ver_upd[i]  = act_upd;
  ver_t[i]    = t;
  nver++;
endfunction

// newest set requested no later than cycle t
function automatic int find_ver(int t);
  int lo;
  lo = (nver > VRING) ? nver - VRING + 1 : 0;
  for (int v = nver - 1; v > lo; v--) begin
    if (ver_t[v % VRING] <= t) begin
      return v;
    end
  end
  return lo;
endfunction

// ---- Estimator window -------------------------------------------------------
function automatic void window_restart(int t);
  if (win_known && (last_toggle >= t + WIN_OFS - 2 || next_toggle <= t + WIN_OFS + 1)) begin
    win_known    = 0;
    wcount_known = 0;
    snap_known   = 0;
  end
  if (!win_known) begin
    sync_at = t + WIN_OFS + 3;
  end
  win_start   = t + WIN_OFS + SETTLE;
  win_k       = act_k;
  next_toggle = win_start + (1 << win_k);
endfunction

function automatic void window_advance(int k);
  if (k == next_toggle) begin
    exp_win      = !exp_win;
    wcount       = wcount + 1;
    toggles_seen = toggles_seen + 1;
    last_toggle  = k;
    fin_pending  = 1;
    fin_ws       = win_start;
    fin_k        = win_k;
    fin_due      = k + ALIGN_HI;
    win_start    = k;
    next_toggle  = k + (1 << win_k);
  end
endfunction

// Snapshot of the window that just ended, for every alignment tried
function automatic void window_finalize();
  longint sy;
  longint sp;
  longint sc;
  for (int a = ALIGN_LO; a <= ALIGN_HI; a++) begin
    sy = 0;
    sp = 0;
    sc = 0;
    for (int j = fin_ws + a; j < fin_ws + a + (1 << fin_k); j++) begin
      sy += con_y[j & (CRING - 1)];
      sp += con_p[j & (CRING - 1)];
      sc += con_c[j & (CRING - 1)];
    end
    snap_y[a - ALIGN_LO] = 32'(sy >>> fin_k);
    snap_p[a - ALIGN_LO] = 32'(sp >>> fin_k);
    snap_c[a - ALIGN_LO] = 32'(sc >>> fin_k);
  end
  snap_known  = win_known && ((1 << fin_k) + 8 < CRING);
  fin_pending = 0;
endfunction

function automatic bit near_toggle(int t);
  return !win_known || last_toggle >= t - 3 || next_toggle <= t + 5;
endfunction

// ---- Reset of the reference -------------------------------------------------
function automatic void model_reset(int r);
  act_o        = 12'h000;
  act_g        = 16'h8000;
  act_c        = 16'h0000;
  act_prof     = 5'd0;
  act_upd      = 5'd0;
  act_k        = 8;
  push_version(-1000000000);
  last_v       = nver - 1;
  stg_state    = 0;
  last_stage_t = -100;
  if (cap_active && r <= cap_t0 + CAP_OFS + CAP_WORDS + 8) begin
    for (int i = 0; i < CAP_WORDS; i++) begin
      cap_known[i] = 0;
    end
  end
  cap_active   = 0;
  cap_ever     = 0;
  win_known    = 1;
  exp_win      = 0;
  wcount       = 0;
  wcount_known = 1;
  last_toggle  = -1000000;
  win_k        = 8;
  win_start    = r + WIN_RST_OFS + SETTLE;
  next_toggle  = win_start + 256;
  snap_known   = 1;
  fin_pending  = 0;
  for (int a = 0; a < NALIGN; a++) begin
    snap_y[a] = 0;
    snap_p[a] = 0;
    snap_c[a] = 0;
  end
  for (int i = 0; i < RING; i++) begin
    exp_rv[i] = 0;
  end
endfunction

// ---- Expected response of one request ---------------------------------------
function automatic void expect_data(int i, logic [63:0] value);
  exp_ncand[i]   = 1;
  exp_cand[i][0] = value;
endfunction

function automatic void expect_any(int i);
  exp_mask[i]    = '0;
  exp_errcare[i] = 0;
endfunction

function automatic void cap_status(int t, output bit running, output bit complete);
  running  = 0;
  complete = 0;
  if (cap_ever) begin
    if (t <= cap_t0 + CAP_BUSY) begin
      running = 1;
    end else begin
      complete = 1;
    end
  end
endfunction

function automatic void expect_reg_read(int i, int t, int r);
  logic [31:0] v;
  logic [31:0] m;
  bit          running;
  bit          complete;
  v = '0;
  m = '1;
  case (r)
    R_OFFSET:    v = {{20{act_o[11]}}, act_o};
    R_GAIN:      v = {16'h0, act_g};
    R_SKEW:      v = {{16{act_c[15]}}, act_c};
    R_WLOG2:     v = 32'(act_k);
    R_GAIN_SKEW: v = {act_c, act_g};
    R_SUM_Y, R_SUM_P, R_SUM_C: begin
      if (!snap_known || fin_pending || near_toggle(t)) begin
        expect_any(i);
        return;
      end
      exp_ncand[i] = NALIGN;
      for (int a = 0; a < NALIGN; a++) begin
        exp_cand[i][a] = {32'h0, (r == R_SUM_Y) ? snap_y[a] : (r == R_SUM_P) ? snap_p[a] : snap_c[a]};
      end
      return;
    end
    R_STATUS: begin
      cap_status(t, running, complete);
      v[0]    = running;
      v[1]    = complete;
      v[6:2]  = act_prof;
      v[11:7] = act_upd;
      v[12]   = exp_win;
      if (near_toggle(t)) begin
        m[12] = 1'b0;
      end
    end
    R_WCOUNT: begin
      v = {16'h0, wcount[15:0]};
      if (!wcount_known || near_toggle(t)) begin
        m = '0;
      end
    end
    default: begin
      exp_err[i] = 1;
    end
  endcase
  exp_mask[i] = {32'hFFFF_FFFF, m};
  expect_data(i, {32'h0, v});
endfunction

// ---- Reference of the control port ------------------------------------------
function automatic void model_request(int t);
  int          i;
  int          r;
  logic [4:0]  p;
  logic [45:0] w;
  bit          running;
  bit          complete;
  i = (t + LAT_RSP) & (RING - 1);
  exp_rv[i]      = 1;
  exp_src[i]     = ctl_src;
  exp_ep[i]      = ctl_epoch;
  exp_err[i]     = 0;
  exp_errcare[i] = 1;
  exp_written[i] = 0;
  exp_mask[i]    = '1;
  exp_t[i]       = t;
  exp_op[i]      = ctl_op;
  exp_addr[i]    = ctl_addr;
  expect_data(i, 64'h0);
  r = int'(ctl_addr[3:0]);
  p = ctl_addr[4:0];
  case (ctl_op)
    OP_REG_WRITE: begin
      case (r)
        R_OFFSET, R_GAIN, R_SKEW: begin
          if (r == R_OFFSET) act_o = ctl_wdata[11:0];
          if (r == R_GAIN)   act_g = ctl_wdata[15:0];
          if (r == R_SKEW)   act_c = ctl_wdata[15:0];
          act_upd = act_upd + 1;
          push_version(t);
          window_restart(t);
        end
        R_WLOG2: begin
          act_k = (ctl_wdata[4:0] < 8) ? 8 : (ctl_wdata[4:0] > 16) ? 16 : int'(ctl_wdata[4:0]);
          window_restart(t);
        end
        default: exp_err[i] = 1;
      endcase
    end
    OP_REG_READ: expect_reg_read(i, t, r);
    OP_BANK_WRITE: begin
      bank_w[p]     = ctl_wdata[45:0];
      bank_known[p] = 1;
    end
    OP_BANK_READ: begin
      if (bank_known[p]) begin
        expect_data(i, {18'h0, bank_w[p]});
      end else begin
        expect_any(i);
      end
    end
    OP_STAGE: begin
      last_stage_t = t;
      if (!bank_known[p]) begin
        expect_any(i);
        stg_state = 2;
      end else begin
        w = bank_w[p];
        expect_data(i, {18'h0, w});
        exp_err[i] = !parity_ok(w);
        stg_state  = parity_ok(w) ? 1 : 0;
        stg_word   = w;
        stg_prof   = p;
      end
    end
    OP_COMMIT: begin
      if (stg_state == 1) begin
        act_o    = stg_word[11:0];
        act_g    = stg_word[27:12];
        act_c    = stg_word[43:28];
        act_prof = stg_prof;
        act_upd  = act_upd + 1;
        push_version(t);
        window_restart(t);
      end else if (stg_state != 0) begin
        fail("bench sequence: commit after a stage without a known good word");
      end
      stg_state = 0;
    end
    OP_SAVE: begin
      bank_w[p]     = with_parity({act_c, act_g, act_o});
      bank_known[p] = 1;
    end
    OP_CAP_START: begin
      cap_ever   = 1;
      cap_active = 1;
      cap_t0     = t;
    end
    OP_CAP_READ: begin
      cap_status(t, running, complete);
      if (running) begin
        exp_err[i]  = 1;
        exp_mask[i] = '0;
      end else if (cap_known[ctl_addr]) begin
        exp_written[i] = 1;
        exp_mask[i]  = cap_mask[ctl_addr];
        exp_ncand[i] = cap_ntags[ctl_addr];
        for (int n = 0; n < cap_ntags[ctl_addr]; n++) begin
          exp_cand[i][n] = {cap_tags[ctl_addr][n], cap_word[ctl_addr][53:0]};
        end
      end else begin
        expect_any(i);
      end
    end
    OP_INCREMENT: begin
      act_o   = act_o + ctl_wdata[11:0];
      act_g   = act_g + ctl_wdata[27:12];
      act_c   = act_c + ctl_wdata[43:28];
      act_upd = act_upd + 1;
      push_version(t);
    end
    OP_RESTART: window_restart(t);
    default: exp_err[i] = 1;
  endcase
endfunction

// ---- Output checks ----------------------------------------------------------
function automatic void check_corr(int k);
  int          c;
  bit          cv;
  int          i0;
  int          i1;
  int          x0;
  int          x1;
  int          d0;
  int          d1;
  int          vp;
  int          vm;
  int          lo;
  int          hit;
  int          vi;
  logic [14:0] r0;
  logic [14:0] r1;
  logic [14:0] h0;
  logic [14:0] h1;
  int          idx;
  int          n;
  logic [9:0]  tag;
  bit          dup;
  c  = k - LAT_CORR;
  cv = rv_ring[(c - 1) & (RING - 1)] && rv_ring[c & (RING - 1)] && rv_ring[(c + 1) & (RING - 1)]
       && (last_rst_low < c - 1 - RST_REG);
  cv_ring[k & (RING - 1)]  = cv;
  obs_ring[k & (RING - 1)] = corr_data;
  if (!checking) begin
    return;
  end
  if (corr_valid !== cv) begin
    fail($sformatf("corr_valid %b, expected %b (word of cycle %0d)", corr_valid, cv, c));
  end
  if (cv && (corr_data[13:0] === 14'h2000 || corr_data[27:14] === 14'h2000)) begin
    fail($sformatf("corr_data %h carries -8192 (word of cycle %0d)", corr_data, c));
  end
  if (edge_due[c & (RING - 1)]) begin
    edge_due[c & (RING - 1)] = 0;
    edge_words++;
    if (corr_valid !== 1'b1 || corr_data !== edge_corr[c & (RING - 1)]) begin
      fail($sformatf("clamp edge %s: corr_valid %b corr_data %0d/%0d, expected 1 and %0d/%0d (word of cycle %0d)",
                     edge_name(edge_case[c & (RING - 1)]), corr_valid, sext14(corr_data[13:0]),
                     sext14(corr_data[27:14]), sext14(edge_corr[c & (RING - 1)][13:0]),
                     sext14(edge_corr[c & (RING - 1)][27:14]), c));
    end
  end
  i0  = 16 * c + 7;
  i1  = 16 * c + 15;
  vp  = find_ver(c + SW_EARLY);
  vm  = find_ver(c - SW_LATE);
  hit = -1;
  h0  = '0;
  h1  = '0;
  if (cv) begin
    x0 = sample(i0);
    x1 = sample(i1);
    d0 = tapsum(i0);
    d1 = tapsum(i1);
    lo = (vm > last_v) ? vm : last_v;
    for (int v = lo; v <= vp && hit < 0; v++) begin
      vi = v % VRING;
      r0 = correct(x0, d0, ver_o[vi], ver_g[vi], ver_c[vi]);
      r1 = correct(x1, d1, ver_o[vi], ver_g[vi], ver_c[vi]);
      if (corr_data === {r1[13:0], r0[13:0]}) begin
        hit = v;
        h0  = r0;
        h1  = r1;
      end
    end
    pairs_checked++;
    if (hit >= 0 && (h0[14] || h1[14])) begin
      sat_pairs++;
    end
    if (hit < 0) begin
      vi = lo % VRING;
      r0 = correct(x0, d0, ver_o[vi], ver_g[vi], ver_c[vi]);
      r1 = correct(x1, d1, ver_o[vi], ver_g[vi], ver_c[vi]);
      fail($sformatf("corr_data %0d/%0d, expected %0d/%0d (word of cycle %0d, O %0d G 0x%h C %0d, %0d later sets allowed)",
                     sext14(corr_data[13:0]), sext14(corr_data[27:14]), sext14(r0[13:0]), sext14(r1[13:0]),
                     c, $signed(ver_o[vi]), ver_g[vi], $signed(ver_c[vi]), vp - lo));
    end else begin
      if (hit > last_v) begin
        n = c - ver_t[hit % VRING];
        if (n < switch_early) switch_early = n;
        if (n > switch_late)  switch_late  = n;
      end
      last_v = hit;
    end
  end

  // capture record
  if (cap_active && k >= cap_t0 + CAP_OFS && k < cap_t0 + CAP_OFS + CAP_WORDS) begin
    idx            = k - cap_t0 - CAP_OFS;
    cap_known[idx] = 1;
    if (cv && (h0[14] || h1[14])) begin
      cap_sat_words++;
    end
    cap_word[idx]  = {10'h0, (h0[14] | h1[14]), cv, corr_data, word_ring[c & (RING - 1)][191:180],
                      word_ring[c & (RING - 1)][95:84]};
    cap_mask[idx]  = cv ? 64'hFFFF_FFFF_FFFF_FFFF : 64'hFFF0_0000_0000_0000;
    if (cv && hit < 0) begin
      cap_mask[idx][53] = 1'b0;
    end
    if (!cv) begin
      cap_mask[idx][52] = 1'b1;
    end
    cap_ntags[idx] = 0;
    for (int v = vm; v <= vp; v++) begin
      tag = {ver_upd[v % VRING], ver_prof[v % VRING]};
      dup = 0;
      for (int j = 0; j < cap_ntags[idx]; j++) begin
        if (cap_tags[idx][j] == tag) dup = 1;
      end
      if (!dup && cap_ntags[idx] < NCAND) begin
        cap_tags[idx][cap_ntags[idx]] = tag;
        cap_ntags[idx]++;
      end
    end
    if (idx == CAP_WORDS - 1) begin
      cap_active = 0;
    end
  end
endfunction

function automatic string op_name(logic [3:0] op);
  case (op)
    OP_REG_WRITE:  return "REG_WRITE";
    OP_REG_READ:   return "REG_READ";
    OP_BANK_WRITE: return "BANK_WRITE";
    OP_BANK_READ:  return "BANK_READ";
    OP_STAGE:      return "PROFILE_STAGE";
    OP_COMMIT:     return "COMMIT";
    OP_SAVE:       return "PROFILE_SAVE";
    OP_CAP_START:  return "CAPTURE_START";
    OP_CAP_READ:   return "CAPTURE_READ";
    OP_INCREMENT:  return "INCREMENT";
    OP_RESTART:    return "WINDOW_RESTART";
    default:       return $sformatf("code 0x%h", op);
  endcase
endfunction

function automatic void check_rsp(int k);
  int i;
  bit ok;
  i = k & (RING - 1);
  if (checking) begin
    if (rsp_valid !== exp_rv[i]) begin
      fail($sformatf("rsp_valid %b, expected %b", rsp_valid, exp_rv[i]));
    end else if (exp_rv[i]) begin
      if (rsp_src !== exp_src[i] || rsp_epoch !== exp_ep[i]) begin
        fail($sformatf("%s of cycle %0d: rsp_src/rsp_epoch %b/%b, expected %b/%b", op_name(exp_op[i]), exp_t[i],
                       rsp_src, rsp_epoch, exp_src[i], exp_ep[i]));
      end
      if (exp_errcare[i] && rsp_err !== exp_err[i]) begin
        fail($sformatf("%s 0x%h of cycle %0d: rsp_err %b, expected %b", op_name(exp_op[i]), exp_addr[i], exp_t[i],
                       rsp_err, exp_err[i]));
      end
      ok = 0;
      for (int n = 0; n < exp_ncand[i]; n++) begin
        if ((rsp_data & exp_mask[i]) === (exp_cand[i][n] & exp_mask[i])) ok = 1;
      end
      if (exp_ncand[i] == 0) begin
        ok = 1;
      end
      if (!ok) begin
        fail($sformatf("%s 0x%h of cycle %0d: rsp_data 0x%h, expected 0x%h (mask 0x%h, %0d choices)", op_name(exp_op[i]),
                       exp_addr[i], exp_t[i], rsp_data, exp_cand[i][0], exp_mask[i], exp_ncand[i]));
      end
      if (exp_written[i] && rsp_err === 1'b0) begin
        rows_scanned++;
        if (rsp_data[37:24] === 14'h2000 || rsp_data[51:38] === 14'h2000) begin
          fail($sformatf("CAPTURE_READ 0x%h of cycle %0d: written row 0x%h carries -8192", exp_addr[i], exp_t[i],
                         rsp_data));
        end
      end
      if (exp_op[i] == OP_REG_READ && exp_addr[i][3:0] inside {4'h4, 4'h5, 4'h6} && exp_mask[i] != 0) begin
        snaps_checked++;
      end
      if (exp_op[i] == OP_CAP_READ && exp_errcare[i] && exp_err[i] && rsp_err === 1'b1) begin
        refusals++;
      end
      if (exp_op[i] == OP_REG_READ && exp_addr[i][3:0] == 4'(R_STATUS) && exp_cand[i][0][0] && rsp_data[0] === 1'b1) begin
        running_reads++;
      end
    end
  end
  exp_rv[i] = 0;
endfunction

function automatic void check_window(int k);
  if (!checking) begin
    return;
  end
  if (!win_known && k >= sync_at && sync_at > 0) begin
    win_known = 1;
    exp_win   = rsp_window;
  end
  if (win_known && rsp_window !== exp_win) begin
    fail($sformatf("rsp_window %b, expected %b (window from cycle %0d, K %0d)", rsp_window, exp_win, win_start, win_k));
  end
endfunction

// ---- Capture read timing ----------------------------------------------------
// The lane answers every request once and in order, so the oldest open
// request owns the next response, whatever its latency. The expected word is
// taken from the reference when the request is made.
function automatic void open_request(int t);
  int i;
  int j;
  i = open_tail & (RING - 1);
  j = (t + LAT_RSP) & (RING - 1);
  open_cycle[i]    = t;
  open_op[i]       = ctl_op;
  open_addr[i]     = ctl_addr;
  open_src[i]      = ctl_src;
  open_epoch[i]    = ctl_epoch;
  open_full[i]     = ctl_op == OP_CAP_READ && exp_errcare[j] && !exp_err[j] && exp_mask[j] == '1 && exp_ncand[j] == 1;
  open_word[i]     = exp_cand[j][0];
  open_readback[i] = readback;
  open_tail++;
endfunction

function automatic void time_response(int k);
  int         i;
  int         t;
  int         latency;
  logic [ADDR_BITS-1:0] w;
  if (!checking) begin
    open_head = open_tail;
    return;
  end

  // requests that lost their response
  while (open_head != open_tail && open_cycle[open_head & (RING - 1)] + RSP_WAIT < k) begin
    i = open_head & (RING - 1);
    if (timing_reads && open_op[i] == OP_CAP_READ) begin
      fail($sformatf("CAPTURE_READ 0x%h of cycle %0d: no response within %0d cycles", open_addr[i], open_cycle[i],
                     RSP_WAIT));
    end
    open_head++;
  end
  if (rsp_valid !== 1'b1 || open_head == open_tail) begin
    return;
  end
  i = open_head & (RING - 1);
  open_head++;
  if (!timing_reads || open_op[i] != OP_CAP_READ) begin
    return;
  end

  // latency from the request cycle to the response at the ports
  t       = open_cycle[i];
  w       = open_addr[i];
  latency = k - t;
  reads_timed++;
  if (reads_timed == 1 || latency < read_latency_min) read_latency_min = latency;
  if (reads_timed == 1 || latency > read_latency_max) read_latency_max = latency;
  if (latency != LAT_RSP) begin
    fail($sformatf("CAPTURE_READ 0x%h of cycle %0d answered after %0d cycles, expected %0d", w, t, latency, LAT_RSP));
  end
  if (rsp_src !== open_src[i] || rsp_epoch !== open_epoch[i]) begin
    fail($sformatf("CAPTURE_READ 0x%h of cycle %0d: rsp_src/rsp_epoch %b/%b, expected %b/%b", w, t, rsp_src, rsp_epoch,
                   open_src[i], open_epoch[i]));
  end

  // whole word, raw pair, corrected pair and tag
  if (open_full[i]) begin
    if (rsp_err !== 1'b0 || rsp_data !== open_word[i]) begin
      fail($sformatf("CAPTURE_READ 0x%h of cycle %0d: rsp_err %b rsp_data 0x%h in cycle %0d, expected 0 and 0x%h", w, t,
                     rsp_err, rsp_data, k, open_word[i]));
    end else if (open_readback[i] && !word_checked[w]) begin
      word_checked[w] = 1;
      words_checked++;
    end
  end else if (open_readback[i]) begin
    fail($sformatf("readback of word %0d in cycle %0d: the reference does not hold the whole word", w, t));
  end

  // bank edges and back-to-back reads across a bank boundary
  if (latency == LAT_RSP) begin
    word_timed[w] = 1;
    if (last_read_ok && last_read_cycle == t - 1 && int'(w) % QUARTER == 0 && last_read_addr == int'(w) - 1) begin
      crossing_timed[int'(w) / QUARTER] = 1;
    end
  end
  last_read_cycle = t;
  last_read_addr  = int'(w);
  last_read_ok    = latency == LAT_RSP;
endfunction

function automatic void report_capture_reads();
  int edges [8];
  edges = '{0, QUARTER - 1, QUARTER, 2 * QUARTER - 1, 2 * QUARTER, 3 * QUARTER - 1, 3 * QUARTER, CAP_WORDS - 1};
  if (open_head != open_tail) begin
    fail($sformatf("%0d requests still unanswered at the end", open_tail - open_head));
  end
  if (reads_timed == 0) begin
    fail("no capture read was timed");
  end else if (read_latency_min != read_latency_max) begin
    fail($sformatf("capture reads took %0d to %0d cycles", read_latency_min, read_latency_max));
  end
  cap_read_cycles = (reads_timed == 0) ? -1 : read_latency_max;
  foreach (edges[n]) begin
    if (!word_timed[edges[n]]) begin
      fail($sformatf("no read of bank edge word %0d was timed at %0d cycles", edges[n], LAT_RSP));
    end
  end
  for (int b = 1; b < 4; b++) begin
    if (!crossing_timed[b]) begin
      fail($sformatf("no back-to-back read of words %0d and %0d was timed", QUARTER * b - 1, QUARTER * b));
    end
  end
  if (words_checked != CAP_WORDS) begin
    fail($sformatf("%0d of %0d record words read back and compared in full", words_checked, CAP_WORDS));
  end
  $display("FIGURE capture_read_cycles %0d", cap_read_cycles);
  $display("FIGURE capture_reads_timed %0d", reads_timed);
  $display("FIGURE capture_words_checked %0d", words_checked);
endfunction

// ---- Stimulus ---------------------------------------------------------------
function automatic logic [11:0] rnd_sample();
  int sel;
  sel = rnd_range(0, 15);
  if (sel == 0) return 12'h7FF;
  if (sel == 1) return 12'h800;
  return 12'(rnd());
endfunction

function automatic logic [191:0] gen_word(int c);
  logic [191:0] w;
  bit           hi;
  if (st_mode == M_PERIODIC) begin
    w = st_pat[c % st_period];
  end else if (st_mode == M_FIXED) begin
    w = st_word;
  end else begin
    for (int p = 0; p < 16; p++) begin
      w[12*p +: 12] = rnd_sample();
    end
  end
  if (sat_left > 0) begin
    hi = rnd() & 1;
    for (int p = 0; p < 16; p++) begin
      w[12*p +: 12] = ((p & 1) ^ hi) ? 12'h7FF : 12'h800;
    end
    sat_left--;
  end
  return w;
endfunction

function automatic void gen_nbr(int j);
  int c;
  c    = j - LAT_CORR - LAT_NBR;
  nb_v = cv_ring[(c + LAT_CORR - 1) & (RING - 1)] && cv_ring[(c + LAT_CORR) & (RING - 1)]
         && cv_ring[(c + LAT_CORR + 1) & (RING - 1)];
  if (nbr_gate_left > 0) begin
    nb_v = 0;
    nbr_gate_left--;
  end
  if (nbr_mix_left > 0) begin
    case (nbr_mix_mode)
      0:       nb_v = nb_v && (rnd() & 1);
      1:       nb_v = nb_v && (nbr_mix_left % 2 == 0);
      default: nb_v = nb_v && (nbr_mix_left % 3 == 0);
    endcase
    nbr_mix_left--;
  end
  if (nbr_force_on) begin
    nb_v = 1;
  end
  nb_y[0] = sext14(correct(sample(16*c + 6), tapsum(16*c + 6), nb_o[0], nb_g[0], nb_c[0]) & 15'h3FFF);
  nb_y[1] = sext14(correct(sample(16*c + 8), tapsum(16*c + 8), nb_o[1], nb_g[1], nb_c[1]) & 15'h3FFF);
  nb_y[2] = sext14(correct(sample(16*c + 14), tapsum(16*c + 14), nb_o[0], nb_g[0], nb_c[0]) & 15'h3FFF);
  nb_y[3] = sext14(correct(sample(16*c + 16), tapsum(16*c + 16), nb_o[1], nb_g[1], nb_c[1]) & 15'h3FFF);
endfunction

function automatic void contribute(int j);
  int     k;
  longint y0;
  longint y1;
  k = j - LAT_NBR;
  con_y[j & (CRING - 1)] = 0;
  con_p[j & (CRING - 1)] = 0;
  con_c[j & (CRING - 1)] = 0;
  if (nb_v && cv_ring[k & (RING - 1)]) begin
    y0 = sext14(obs_ring[k & (RING - 1)][13:0]);
    y1 = sext14(obs_ring[k & (RING - 1)][27:14]);
    con_y[j & (CRING - 1)] = y0 + y1;
    con_p[j & (CRING - 1)] = y0 * y0 + y1 * y1;
    con_c[j & (CRING - 1)] = y0 * (nb_y[1] - nb_y[0]) + y1 * (nb_y[3] - nb_y[2]);
  end
endfunction

// ---- One cycle --------------------------------------------------------------
// All work of a cycle runs in one process at the falling edge. The test
// sequence waits for its end, so what it sets applies to the next cycle.
event cycle_done;

function automatic void cycle_work();
  cyc++;
  if (cyc > cycle_limit) begin
    $display("BENCH FAIL watchdog: no end after %0d cycles", cycle_limit);
    $finish;
  end
  if (!nrst) begin
    if (!in_reset) begin
      rst_first_low = cyc;
    end
    last_rst_low = cyc;
    in_reset     = 1;
  end else if (in_reset) begin
    in_reset = 0;
    released = 1;
    model_reset(cyc);
  end
  checking = released && !in_reset;
  window_advance(cyc);
  check_corr(cyc);
  check_rsp(cyc);
  time_response(cyc);
  check_window(cyc);

  // rst_n is registered, so the reset values show from the second cycle low
  if (in_reset && cyc >= rst_first_low + 2) begin
    if (rsp_valid !== 1'b0 || corr_valid !== 1'b0 || rsp_window !== 1'b0) begin
      fail($sformatf("in reset: rsp_valid %b, corr_valid %b, rsp_window %b, expected 0", rsp_valid, corr_valid,
                     rsp_window));
    end
  end

  // drive cycle cyc
  rst_n = nrst;
  if (gap_left > 0) begin
    raw_valid = 1'b0;
    for (int p = 0; p < 16; p++) begin
      raw_data[12*p +: 12] = (rnd() & 1) ? 12'h7FF : 12'h800;
    end
    gap_left--;
  end else begin
    raw_valid = 1'b1;
    raw_data  = gen_word(cyc);
  end
  word_ring[cyc & (RING - 1)] = raw_data;
  rv_ring[cyc & (RING - 1)]   = raw_valid;
  gen_nbr(cyc);
  nbr_valid = nb_v;
  if (nb_v) begin
    nbr_data = {14'(nb_y[3]), 14'(nb_y[2]), 14'(nb_y[1]), 14'(nb_y[0])};
  end else begin
    nbr_data = {rnd(), rnd()};
  end
  if (nreq_valid && nrst) begin
    ctl_valid = 1'b1;
    ctl_op    = nreq_op;
    ctl_addr  = nreq_addr;
    ctl_wdata = nreq_wdata;
  end else begin
    ctl_valid = 1'b0;
    ctl_op    = 4'(rnd());
    ctl_addr  = ADDR_BITS'(rnd());
    ctl_wdata = rnd48();
  end
  ctl_src    = rnd() & 1;
  ctl_epoch  = rnd() & 1;
  nreq_valid = 0;

  // reference takes the inputs of cycle cyc
  contribute(cyc);
  if (fin_pending && cyc >= fin_due) begin
    window_finalize();
  end
  if (ctl_valid) begin
    model_request(cyc);
    open_request(cyc);
  end
endfunction

always @(negedge core_clk) begin
  if (started) begin
    cycle_work();
    -> cycle_done;
  end
end

task automatic step();
  @(cycle_done);
endtask

task automatic idle(int n);
  repeat (n) step();
endtask

task automatic issue(logic [3:0] op, int addr, logic [47:0] wdata);
  nreq_valid = 1;
  nreq_op    = op;
  nreq_addr  = ADDR_BITS'(addr);
  nreq_wdata = wdata;
  step();
endtask

// register and profile requests carry random address bits above their field
task automatic reg_write(int r, logic [31:0] value);
  issue(OP_REG_WRITE, {rnd_range(0, (1 << (ADDR_BITS - 4)) - 1), 4'(r)}, {16'(rnd()), value});
endtask

task automatic reg_read(int r);
  issue(OP_REG_READ, {rnd_range(0, (1 << (ADDR_BITS - 4)) - 1), 4'(r)}, rnd48());
endtask

task automatic bank_op(logic [3:0] op, int p, logic [47:0] wdata);
  issue(op, {rnd_range(0, (1 << (ADDR_BITS - 5)) - 1), 5'(p)}, wdata);
endtask

task automatic do_reset(int n);
  idle(4);
  nrst = 0;
  idle(n);
  nrst = 1;
  idle(4);
endtask

task automatic wait_toggles(int n);
  int target;
  target = toggles_seen + n;
  while (toggles_seen < target) begin
    step();
  end
endtask

task automatic wait_capture();
  while (cyc < cap_t0 + CAP_BUSY + 1) begin
    step();
  end
endtask

// ---- Correction vectors -----------------------------------------------------
logic [263:0] vec [NVEC];

task automatic check_vectors();
  string       fname;
  int          fd;
  int          d;
  int          x [17];
  logic [14:0] r;
  int          bad;
  fname = $sformatf("tests/cases/correct_t%0d.hex", TAPS);
  fd = $fopen(fname, "r");
  if (fd == 0) begin
    fail($sformatf("%s cannot be read", fname));
    return;
  end
  $fclose(fd);
  for (int n = 0; n < NVEC; n++) begin
    vec[n] = '1;
  end
  $readmemh(fname, vec);
  vec_checked = 0;
  bad         = 0;
  for (int n = 0; n < NVEC && vec[n] !== '1; n++) begin
    for (int i = 0; i < 17; i++) begin
      x[i] = int'($signed(vec[n][12*i +: 12]));
    end
    d = 0;
    for (int k = 1; k <= TAPS; k++) begin
      d += tap(k) * (x[8 + k] - x[8 - k]);
    end
    r = correct(x[8], d, vec[n][215:204], vec[n][231:216], vec[n][247:232]);
    if (r[13:0] !== vec[n][261:248] || {2{r[13]}} !== vec[n][263:262]) begin
      fail($sformatf("%s vector %0d: reference gives %0d, the file %0d", fname, n + 1, sext14(r[13:0]),
                     $signed(vec[n][263:248])));
      bad++;
    end
    vec_checked++;
  end
  if (vec_checked == 0) begin
    fail($sformatf("%s holds no vectors", fname));
  end
  $display("NOTE %0d of %0d vectors of %s agree with the bench reference", vec_checked - bad, vec_checked, fname);
endtask

// ---- Coefficient sets for the stimulus --------------------------------------
function automatic logic [43:0] rnd_set(bit extreme);
  logic [11:0] o;
  logic [15:0] g;
  logic [15:0] c;
  if (extreme) begin
    o = 12'(rnd());
    g = 16'(rnd());
    c = 16'(rnd());
  end else begin
    o = 12'(rnd_range(-64, 64));
    g = 16'(rnd_range(16'h6000, 16'hA000));
    c = 16'(rnd_range(-4096, 4096));
  end
  return {c, g, o};
endfunction

task automatic write_set(logic [43:0] s);
  reg_write(R_OFFSET, {20'(rnd()), s[11:0]});
  reg_write(R_GAIN, {16'(rnd()), s[27:12]});
  reg_write(R_SKEW, {16'(rnd()), s[43:28]});
endtask

function automatic logic [47:0] rnd_increment(bit big);
  logic [11:0] o;
  logic [15:0] g;
  logic [15:0] c;
  if (big) begin
    o = 12'(rnd());
    g = 16'(rnd());
    c = 16'(rnd());
  end else begin
    o = 12'(rnd_range(-8, 8));
    g = 16'(rnd_range(-512, 512));
    c = 16'(rnd_range(-512, 512));
  end
  return {4'(rnd()), c, g, o};
endfunction

// ---- Test: capture ----------------------------------------------------------
task automatic test_capture();
  int u;
  int lone;
  int hops [8];
  timing_reads = 1;
  hops = '{0, CAP_WORDS - 1, QUARTER, 3 * QUARTER - 1, 2 * QUARTER, 2 * QUARTER - 1, 3 * QUARTER, QUARTER - 1};
  write_set({16'h0C00, 16'h9000, 12'hFF4});
  bank_set_commit(5, {16'hF800, 16'h8C00, 12'h015});
  sat_left = 4;
  idle(20);

  // first record, restarted at word 100, with a set change inside
  issue(OP_CAP_START, rnd(), rnd48());
  issue(OP_CAP_READ, 7, rnd48());
  reg_read(R_STATUS);
  idle(50);
  issue(OP_INCREMENT, rnd(), rnd_increment(0));
  idle(44);
  issue(OP_CAP_START, rnd(), rnd48());
  idle(150);
  reg_write(R_SKEW, 32'hFFFF_A000);
  reg_write(R_GAIN, 32'h0000_FFF0);
  issue(OP_CAP_READ, 300, rnd48());
  idle(4);
  sat_left = 6;
  idle(60);
  reg_write(R_SKEW, 32'h0000_0400);
  reg_write(R_GAIN, 32'h0000_8800);
  idle(134);
  issue(OP_CAP_READ, CAP_WORDS - 1, rnd48());
  reg_read(R_STATUS);

  // last refused read and first accepted one
  while (cyc + 2 < cap_t0 + CAP_BUSY) begin
    step();
  end
  reg_read(R_STATUS);
  issue(OP_CAP_READ, CAP_WORDS - 1, rnd48());
  issue(OP_CAP_READ, CAP_WORDS - 1, rnd48());
  reg_read(R_STATUS);
  idle(4);

  // read latency, measured at the ports
  u = cyc + 1;
  issue(OP_CAP_READ, 0, rnd48());
  while (rsp_valid !== 1'b1 && cyc < u + 10) begin
    step();
  end
  lone = cyc - u;
  if (lone != LAT_RSP) begin
    fail($sformatf("capture read took %0d cycles, expected %0d", lone, LAT_RSP));
  end

  // whole record, one read a cycle
  readback = 1;
  for (int w = 0; w < CAP_WORDS; w++) begin
    issue(OP_CAP_READ, w, rnd48());
  end
  readback = 0;
  idle(4);

  // first and last word of each bank alone, then back to back downward across
  // each boundary and hopping between banks
  for (int b = 0; b < 4; b++) begin
    issue(OP_CAP_READ, QUARTER * b, rnd48());
    idle(LAT_RSP + 1);
    issue(OP_CAP_READ, QUARTER * b + QUARTER - 1, rnd48());
    idle(LAT_RSP + 1);
  end
  for (int b = 1; b < 4; b++) begin
    issue(OP_CAP_READ, QUARTER * b, rnd48());
    issue(OP_CAP_READ, QUARTER * b - 1, rnd48());
  end
  foreach (hops[n]) begin
    issue(OP_CAP_READ, hops[n], rnd48());
  end
  idle(4);

  // capture start directly behind a read of the first bank, then 1..3 idle cycles
  for (int d = 0; d < 4; d++) begin
    issue(OP_CAP_READ, d, rnd48());
    idle(d);
    issue(OP_CAP_START, rnd(), rnd48());
    if (d == 2) begin
      issue(OP_INCREMENT, rnd(), rnd_increment(0));
    end
    wait_capture();
    for (int w = 0; w < 6; w++) begin
      issue(OP_CAP_READ, w, rnd48());
    end
    issue(OP_CAP_READ, QUARTER - 1, rnd48());
    issue(OP_CAP_READ, QUARTER, rnd48());
    issue(OP_CAP_READ, 3 * QUARTER - 1, rnd48());
    issue(OP_CAP_READ, CAP_WORDS - 1, rnd48());
    idle(3);
  end

  // the record outlives a core reset, which clears the status bits
  do_reset(3);
  reg_read(R_STATUS);
  for (int w = 0; w < 4; w++) begin
    issue(OP_CAP_READ, w, rnd48());
  end
  issue(OP_CAP_READ, CAP_WORDS - 1, rnd48());
  idle(4);
  report_capture_reads();
  $display("FIGURE capture_words %0d", CAP_WORDS);
endtask

task automatic bank_set_commit(int p, logic [43:0] s);
  bank_op(OP_BANK_WRITE, p, {2'b00, with_parity(s)});
  bank_op(OP_STAGE, p, rnd48());
  idle(3);
  issue(OP_COMMIT, rnd(), rnd48());
endtask

// ---- Test: correct ----------------------------------------------------------
task automatic read_row(int row, output logic [63:0] word, output bit ok);
  int n;
  idle(LAT_RSP + 1);
  issue(OP_CAP_READ, row, rnd48());
  n = 0;
  while (rsp_valid !== 1'b1 && n < RSP_WAIT) begin
    step();
    n++;
  end
  ok   = rsp_valid === 1'b1 && rsp_err === 1'b0;
  word = rsp_data;
endtask

// Each edge case drives its full-scale sample on the early sample (position
// 7), the late one (position 15) and both, every other sample at x = O, which
// corrects to 0. Both words of each form are checked on corr_data, and one of
// them is read back from the capture record with its sat tag.
task automatic clamp_edges();
  int          row [NEDGE * 3];
  logic [11:0] x;
  logic [13:0] y;
  logic [27:0] pair;
  logic [63:0] word;
  bit          ok;
  int          n;
  st_mode = M_FIXED;
  st_word = {16{EDGE_O[0]}};
  idle(4);
  issue(OP_CAP_START, rnd(), rnd48());
  for (int e = 0; e < NEDGE; e++) begin
    write_set({16'h0000, EDGE_G[e], EDGE_O[e]});
    st_word = {16{EDGE_O[e]}};
    idle(3);
    x = ~EDGE_O[e];
    y = 14'(EDGE_Y[e]);
    for (int side = 0; side < 3; side++) begin
      n        = 3 * e + side;
      st_word  = {16{EDGE_O[e]}};
      pair     = '0;
      if (side != 1) begin
        st_word[12*7 +: 12] = x;
        pair[13:0]          = y;
      end
      if (side != 0) begin
        st_word[12*15 +: 12] = x;
        pair[27:14]          = y;
      end
      for (int k = 0; k < 2; k++) begin
        step();
        edge_due[cyc & (RING - 1)]  = 1;
        edge_corr[cyc & (RING - 1)] = pair;
        edge_case[cyc & (RING - 1)] = n;
        row[n] = cyc + LAT_CORR - cap_t0 - CAP_OFS;
      end
    end
  end

  // rest of the record clamped both ways by random and full-scale words
  st_mode = M_RANDOM;
  write_set({16'h7FFF, 16'hFFFF, 12'h000});
  sat_left = 40;
  wait_capture();

  for (n = 0; n < NEDGE * 3; n++) begin
    read_row(row[n], word, ok);
    edge_rows++;
    pair = {14'(EDGE_Y[n / 3]), 14'(EDGE_Y[n / 3])};
    if (n % 3 == 0) pair[27:14] = '0;
    if (n % 3 == 1) pair[13:0]  = '0;
    if (!ok || word[51:24] !== pair || word[52] !== 1'b1 || word[53] !== EDGE_S[n / 3]) begin
      fail($sformatf("clamp edge %s: row %0d holds corr %0d/%0d valid %b sat %b, expected %0d/%0d 1 %b", edge_name(n),
                     row[n], sext14(word[37:24]), sext14(word[51:38]), word[52], word[53], sext14(pair[13:0]),
                     sext14(pair[27:14]), EDGE_S[n / 3]));
    end
  end

  // whole record, one read a cycle
  for (int w = 0; w < CAP_WORDS; w++) begin
    issue(OP_CAP_READ, w, rnd48());
  end
  idle(4);
  if (edge_words != NEDGE * 6 || edge_rows != NEDGE * 3) begin
    fail($sformatf("clamp edges: %0d words and %0d rows checked, expected %0d and %0d", edge_words, edge_rows,
                   NEDGE * 6, NEDGE * 3));
  end
  $display("NOTE clamp edges: %0d words on corr_data and %0d capture rows checked, rounded 8191, 8192, -8191, -8192, -8193 and -16380",
           edge_words, edge_rows);
endtask

task automatic test_correct();
  int sel;
  check_vectors();
  idle(12);
  clamp_edges();
  for (int n = 0; n < 160; n++) begin
    idle(rnd_range(0, 9));
    sel = rnd_range(0, 9);
    if (sel < 3) begin
      reg_write(rnd_range(R_OFFSET, R_SKEW), {rnd()});
    end else if (sel < 5) begin
      write_set(rnd_set(rnd_range(0, 3) == 0));
    end else if (sel < 8) begin
      issue(OP_INCREMENT, rnd(), rnd_increment(rnd_range(0, 3) == 0));
    end else if (sel == 8) begin
      repeat (rnd_range(2, 8)) begin
        issue(OP_INCREMENT, rnd(), rnd_increment(0));
      end
    end else begin
      sat_left = rnd_range(1, 12);
    end
    if (n % 40 == 39) begin
      write_set(rnd_set(0));
    end
  end
  idle(12);
endtask

// ---- Test: valid ------------------------------------------------------------
task automatic test_valid();
  write_set(rnd_set(0));
  idle(12);
  for (int g = 1; g <= 4; g++) begin
    for (int run = 1; run <= 6; run++) begin
      gap_left = g;
      idle(g + run);
    end
    idle(8);
  end
  for (int g = 1; g <= 4; g++) begin
    for (int pos = 0; pos < 8; pos++) begin
      idle(pos);
      gap_left = g;
      idle(g);
      issue(OP_INCREMENT, rnd(), rnd_increment(0));
      idle(3);
    end
  end
  gap_left = 12;
  idle(30);

  // reset right behind a request, which it must drop, at four offsets
  for (int d = 0; d < 4; d++) begin
    reg_read(R_GAIN);
    idle(d);
    nrst = 0;
    idle(4);
    nrst = 1;
    idle(6);
  end

  // reset with valid words on both sides, then a gap right after release
  for (int len = 3; len <= 5; len++) begin
    nrst = 0;
    idle(len);
    nrst = 1;
    idle(24);
  end
  nrst = 0;
  idle(3);
  nrst = 1;
  step();
  gap_left = 1;
  idle(20);
  nrst = 0;
  idle(3);
  gap_left = 5;
  nrst = 1;
  idle(20);
  write_set(rnd_set(0));
  for (int n = 0; n < 40; n++) begin
    gap_left = rnd_range(0, 2) == 0 ? rnd_range(1, 4) : 0;
    idle(rnd_range(1, 7));
  end
  idle(12);
endtask

// ---- Test: control ----------------------------------------------------------
task automatic test_control();
  int          sel;
  int          r;
  int          p;
  logic [31:0] v;

  // reset values, also read back to back
  for (int i = 0; i < 10; i++) begin
    reg_read(i);
  end
  idle(3);

  // unknown codes and writes of read-only or unlisted registers
  issue(4'h0, rnd(), rnd48());
  issue(4'hC, rnd(), rnd48());
  issue(4'hD, rnd(), rnd48());
  issue(4'hE, rnd(), rnd48());
  issue(4'hF, rnd(), rnd48());
  for (int i = R_SUM_Y; i < 16; i++) begin
    reg_write(i, rnd());
  end
  for (int i = 0; i < 10; i++) begin
    reg_read(i);
  end
  idle(3);

  // read and write registers
  for (int n = 0; n < 12; n++) begin
    r = rnd_range(R_OFFSET, R_SKEW);
    reg_write(r, rnd());
    reg_read(r);
    reg_read(R_GAIN_SKEW);
    idle(rnd_range(0, 2));
    reg_read(R_STATUS);
  end
  for (int k = 0; k < 32; k++) begin
    reg_write(R_WLOG2, {27'(rnd()), 5'(k)});
    reg_read(R_WLOG2);
  end
  reg_write(R_WLOG2, 8);
  idle(3);

  // every other request once
  bank_op(OP_BANK_WRITE, 3, {2'b00, with_parity(rnd_set(0))});
  bank_op(OP_BANK_READ, 3, rnd48());
  bank_op(OP_STAGE, 3, rnd48());
  idle(3);
  issue(OP_COMMIT, rnd(), rnd48());
  bank_op(OP_SAVE, 4, rnd48());
  bank_op(OP_BANK_READ, 4, rnd48());
  issue(OP_INCREMENT, rnd(), rnd_increment(0));
  issue(OP_RESTART, rnd(), rnd48());
  issue(OP_CAP_START, rnd(), rnd48());
  issue(OP_CAP_READ, 5, rnd48());
  wait_capture();
  issue(OP_CAP_READ, 5, rnd48());
  idle(3);

  // random requests, one every cycle
  for (int n = 0; n < 500; n++) begin
    sel = rnd_range(0, 15);
    p   = rnd_range(0, 7);
    case (sel)
      0, 1, 2: reg_read(rnd_range(0, 9));
      3: reg_write(rnd_range(R_OFFSET, R_SKEW), rnd());
      4: reg_write(R_WLOG2, {27'(rnd()), 5'(rnd_range(0, 20))});
      5: reg_write(rnd_range(R_SUM_Y, 15), rnd());
      6: issue(4'(rnd_range(12, 16)), rnd(), rnd48());
      7: bank_op(OP_BANK_WRITE, p, {2'(rnd()), (rnd() & 1) ? with_parity(rnd_set(0)) : 46'(rnd48())});
      8: bank_op(OP_BANK_READ, p, rnd48());
      9: begin
        if (bank_known[p]) begin
          bank_op(OP_STAGE, p, rnd48());
        end else begin
          bank_op(OP_SAVE, p, rnd48());
        end
      end
      10: begin
        if (stg_state <= 1 && cyc >= last_stage_t + 3) begin
          issue(OP_COMMIT, rnd(), rnd48());
        end else begin
          reg_read(R_STATUS);
        end
      end
      11: bank_op(OP_SAVE, p, rnd48());
      12, 13: issue(OP_INCREMENT, rnd(), rnd_increment(rnd_range(0, 5) == 0));
      14: issue(OP_RESTART, rnd(), rnd48());
      default: idle(1);
    endcase
  end
  idle(4);
  busy_sweep();
endtask

// Two captures, with a request in every cycle from the start to two cycles
// past the end: a capture read where the offset from the start is odd in the
// first capture and even in the second, a status read otherwise. Every cycle
// of the busy time so sees one refused read and one status read with the
// capture running.
task automatic busy_sweep();
  int refused;
  int running;
  refused = refusals;
  running = running_reads;
  for (int pass = 0; pass < 2; pass++) begin
    issue(OP_CAP_START, rnd(), rnd48());
    while (cyc + 1 <= cap_t0 + CAP_BUSY + 2) begin
      if ((cyc + 1 - cap_t0 + pass) % 2 == 1) begin
        issue(OP_CAP_READ, rnd(), rnd48());
      end else begin
        reg_read(R_STATUS);
      end
    end
    idle(LAT_RSP + 1);
  end
  refused = refusals - refused;
  running = running_reads - running;
  if (refused != CAP_BUSY || running != CAP_BUSY) begin
    fail($sformatf("busy sweep: %0d refused reads and %0d status reads with the capture running, expected %0d of each",
                   refused, running, CAP_BUSY));
  end
  $display("NOTE busy sweep: %0d capture reads refused and %0d status reads running over %0d-cycle captures",
           refused, running, CAP_BUSY);
endtask

// ---- Test: bank -------------------------------------------------------------
task automatic test_bank();
  logic [45:0] w;
  logic [43:0] s;

  // all 32 profiles as stored, parity bits included
  for (int p = 0; p < 32; p++) begin
    bank_op(OP_BANK_WRITE, p, {2'(rnd()), 46'(rnd48())});
  end
  for (int p = 0; p < 32; p++) begin
    bank_op(OP_BANK_READ, p, rnd48());
  end
  for (int p = 0; p < 32; p += 5) begin
    bank_op(OP_BANK_WRITE, p, rnd48());
    bank_op(OP_BANK_READ, p, rnd48());
  end
  idle(3);

  // commit with no staged set since reset
  issue(OP_COMMIT, rnd(), rnd48());
  reg_read(R_STATUS);
  reg_read(R_GAIN_SKEW);
  idle(3);

  // commit one to three cycles behind its stage, while the word is still read
  for (int n = 0; n < 9; n++) begin
    s    = rnd_set(n == 4);
    s[1] = n[0];
    w    = with_parity(s);
    if (n == 7) w[44] = !w[44];
    bank_op(OP_BANK_WRITE, 27, {2'b00, w});
    bank_op(OP_STAGE, 27, rnd48());
    idle(n % 3);
    issue(OP_COMMIT, rnd(), rnd48());
    reg_read(R_OFFSET);
    reg_read(R_GAIN_SKEW);
    reg_read(R_STATUS);
    idle(4);
  end

  // good profiles, staged and committed
  for (int n = 0; n < 4; n++) begin
    bank_set_commit(rnd_range(1, 31), rnd_set(n == 3));
    idle(rnd_range(0, 3));
    reg_read(R_OFFSET);
    reg_read(R_GAIN);
    reg_read(R_SKEW);
    reg_read(R_STATUS);
    idle(12);
  end

  // a second commit changes nothing
  issue(OP_COMMIT, rnd(), rnd48());
  reg_read(R_STATUS);
  reg_read(R_OFFSET);
  idle(12);

  // parity failure in either half and in both
  s = rnd_set(0);
  w = with_parity(s);
  bank_op(OP_BANK_WRITE, 20, {2'b00, w ^ (46'h1 << 44)});
  bank_op(OP_BANK_WRITE, 21, {2'b00, w ^ (46'h1 << 45)});
  bank_op(OP_BANK_WRITE, 22, {2'b00, w ^ (46'h3 << 44)});
  bank_op(OP_BANK_WRITE, 23, {2'b00, w ^ (46'h1 << 3)});
  bank_op(OP_BANK_WRITE, 24, {2'b00, w ^ (46'h1 << 40)});
  for (int p = 20; p <= 24; p++) begin
    bank_op(OP_STAGE, p, rnd48());
    idle(3);
  end
  reg_read(R_STATUS);

  // a failed stage drops the good set staged before it
  bank_set_commit(25, rnd_set(0));
  idle(12);
  bank_op(OP_STAGE, 17, rnd48());
  idle(3);
  bank_op(OP_STAGE, 22, rnd48());
  idle(3);
  issue(OP_COMMIT, rnd(), rnd48());
  reg_read(R_OFFSET);
  reg_read(R_STATUS);
  idle(12);

  // staged word held while the bank word is overwritten
  s = rnd_set(0);
  bank_op(OP_BANK_WRITE, 17, {2'b00, with_parity(s)});
  bank_op(OP_STAGE, 17, rnd48());
  bank_op(OP_BANK_WRITE, 17, {2'b00, with_parity(rnd_set(0))});
  idle(2);
  issue(OP_COMMIT, rnd(), rnd48());
  reg_read(R_OFFSET);
  reg_read(R_GAIN);
  reg_read(R_SKEW);
  reg_read(R_STATUS);
  idle(12);

  // save right behind changes of the active set
  for (int n = 0; n < 4; n++) begin
    issue(OP_INCREMENT, rnd(), rnd_increment(n == 2));
    bank_op(OP_SAVE, 8 + n, rnd48());
    bank_op(OP_BANK_READ, 8 + n, rnd48());
    reg_write(rnd_range(R_OFFSET, R_SKEW), rnd());
    bank_op(OP_SAVE, 12 + n, rnd48());
    bank_op(OP_BANK_READ, 12 + n, rnd48());
    idle(2);
  end
  bank_op(OP_STAGE, 13, rnd48());
  idle(3);
  issue(OP_COMMIT, rnd(), rnd48());
  reg_read(R_STATUS);
  idle(12);

  // profile and update count in the capture tag
  repeat (5) begin
    issue(OP_INCREMENT, rnd(), rnd_increment(0));
  end
  idle(10);
  issue(OP_CAP_START, rnd(), rnd48());
  idle(200);
  bank_set_commit(26, rnd_set(0));
  idle(100);
  issue(OP_INCREMENT, rnd(), rnd_increment(0));
  wait_capture();
  for (int i = 0; i < 8; i++) begin
    issue(OP_CAP_READ, i, rnd48());
  end
  for (int i = 196; i < 216; i++) begin
    issue(OP_CAP_READ, i, rnd48());
  end
  for (int i = 290; i < 306; i++) begin
    issue(OP_CAP_READ, i, rnd48());
  end
  issue(OP_CAP_READ, CAP_WORDS - 1, rnd48());
  idle(4);

  // after a core reset the profile and count are cleared, the bank is kept
  do_reset(3);
  reg_read(R_STATUS);
  issue(OP_COMMIT, rnd(), rnd48());
  reg_read(R_STATUS);
  reg_read(R_GAIN_SKEW);
  for (int p = 8; p < 16; p++) begin
    bank_op(OP_BANK_READ, p, rnd48());
  end
  bank_op(OP_STAGE, 9, rnd48());
  idle(3);
  issue(OP_COMMIT, rnd(), rnd48());
  reg_read(R_STATUS);
  idle(12);
endtask

// ---- Test: estimator --------------------------------------------------------
task automatic read_sums();
  reg_read(R_SUM_Y);
  reg_read(R_SUM_P);
  reg_read(R_SUM_C);
  reg_read(R_WCOUNT);
  reg_read(R_STATUS);
endtask

task automatic test_estimator();
  // one period of four words, so that every window of one set gives one snapshot
  st_mode   = M_PERIODIC;
  st_period = 4;
  for (int n = 0; n < 4; n++) begin
    for (int p = 0; p < 16; p++) begin
      st_pat[n][12*p +: 12] = 12'(rnd_range(-1500, 1500));
    end
  end
  idle(4);
  read_sums();

  // first windows from reset
  wait_toggles(1);
  idle(6);
  read_sums();
  wait_toggles(1);
  idle(6);
  read_sums();

  // restart by a coefficient write
  idle(rnd_range(20, 120));
  write_set({16'h0600, 16'h8600, 12'h00A});
  wait_toggles(1);
  idle(6);
  read_sums();

  // restart by WINDOW_RESTART
  idle(rnd_range(20, 120));
  issue(OP_RESTART, rnd(), rnd48());
  wait_toggles(1);
  idle(6);
  read_sums();

  // restart by COMMIT, the new set in force from the first window
  idle(rnd_range(20, 80));
  bank_set_commit(2, {16'hFA00, 16'h7C00, 12'hFF0});
  wait_toggles(1);
  idle(6);
  read_sums();

  // INCREMENT does not restart: the window holds both sets
  idle(rnd_range(30, 120));
  issue(OP_INCREMENT, rnd(), rnd_increment(0));
  wait_toggles(1);
  idle(6);
  read_sums();

  // neighbours gated for two periods inside a window
  idle(100);
  nbr_gate_left = 8;
  wait_toggles(1);
  idle(6);
  read_sums();

  // own pair invalid for eight words while the neighbours stay valid
  idle(80);
  nbr_force_on = 1;
  gap_left     = 4;
  idle(20);
  nbr_force_on = 0;
  wait_toggles(1);
  idle(6);
  read_sums();
  wait_toggles(1);
  idle(6);
  read_sums();

  // restart while the neighbours are gated and the sums are part filled
  idle(100);
  nbr_gate_left = 40;
  idle(12);
  issue(OP_RESTART, rnd(), rnd48());
  wait_toggles(1);
  idle(6);
  read_sums();

  // a window end inside a gated stretch, then a window with no contribution
  while (cyc + 10 < next_toggle) begin
    step();
  end
  nbr_gate_left = 300;
  wait_toggles(1);
  idle(6);
  read_sums();
  wait_toggles(1);
  idle(6);
  read_sums();
  wait_toggles(1);
  idle(6);
  read_sums();

  // neighbours valid in random, alternate and every third cycle
  for (int mode = 0; mode < 3; mode++) begin
    nbr_mix_mode = mode;
    nbr_mix_left = 300;
    wait_toggles(1);
    idle(6);
    read_sums();
  end
  nbr_mix_left = 0;

  // restart by WINDOW_LOG2, then windows of 2^9 cycles
  idle(rnd_range(20, 120));
  reg_write(R_WLOG2, 9);
  wait_toggles(1);
  idle(6);
  read_sums();
  wait_toggles(1);
  idle(6);
  read_sums();

  // Random words with the neighbours valid at random, in windows of 2^10 and
  // 2^11 cycles, so that the top bits of the sums are not fixed by a short
  // input period.
  st_mode      = M_RANDOM;
  nbr_mix_mode = 0;
  for (int k = 10; k <= 11; k++) begin
    idle(rnd_range(20, 120));
    reg_write(R_WLOG2, k);
    nbr_mix_left = 5 << k;
    wait_toggles(1);
    idle(6);
    read_sums();
    wait_toggles(1);
    idle(6);
    read_sums();
  end
  nbr_mix_left = 0;

  // clamped write back to 2^8
  idle(rnd_range(20, 120));
  reg_write(R_WLOG2, 3);
  reg_read(R_WLOG2);
  wait_toggles(1);
  idle(6);
  read_sums();
  idle(4);
endtask

// ---- Main -------------------------------------------------------------------
initial begin
  core_clk = 1'b0;
  if (!$value$plusargs("period_ns=%f", period_ns)) begin
    period_ns = 1.0;
  end

  // second watchdog, in time, in case the cycle process itself stalls
  fork
    begin
      #(period_ns * 30000 * 1ns);
      $display("BENCH FAIL watchdog: simulation time ran out");
      $finish;
    end
  join_none
  forever begin
    #(period_ns * 0.5 * 1ns);
    core_clk = !core_clk;
  end
end

initial begin
  if (!$value$plusargs("test=%s", test_name)) begin
    test_name = "correct";
  end
  if (!$value$plusargs("seed=%d", seed)) begin
    seed = 1;
  end
  prng = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
  repeat (4) void'(rnd());
  if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
    cycle_limit = 24000;
  end

  // inputs idle and reference cleared
  rst_n      = 1'b0;
  scan_en    = 1'b0;
  test_mode  = 1'b0;
  scan_in    = '0;
  raw_data   = '0;
  raw_valid  = 1'b0;
  nbr_data   = '0;
  nbr_valid  = 1'b0;
  ctl_valid  = 1'b0;
  ctl_op     = '0;
  ctl_src    = 1'b0;
  ctl_epoch  = 1'b0;
  ctl_addr   = '0;
  ctl_wdata  = '0;
  nrst       = 1'b0;
  cyc        = 0;
  errors     = 0;
  st_mode    = M_RANDOM;
  st_period  = 1;
  gap_left   = 0;
  sat_left   = 0;
  nbr_gate_left = 0;
  nbr_mix_left  = 0;
  nbr_mix_mode  = 0;
  nbr_force_on  = 0;
  nreq_valid = 0;
  in_reset   = 1;
  released   = 0;
  checking   = 0;
  last_rst_low = 0;
  rst_first_low = 1;
  nver       = 0;
  last_v     = 0;
  cap_active = 0;
  cap_ever   = 0;
  sync_at    = 0;
  toggles_seen = 0;
  switch_early = 1000;
  switch_late  = -1000;
  pairs_checked = 0;
  snaps_checked = 0;
  sat_pairs     = 0;
  cap_sat_words = 0;
  rows_scanned  = 0;
  refusals      = 0;
  running_reads = 0;
  edge_words    = 0;
  edge_rows     = 0;
  cap_read_cycles = -1;
  reads_timed      = 0;
  read_latency_min = 0;
  read_latency_max = 0;
  words_checked    = 0;
  open_head        = 0;
  open_tail        = 0;
  timing_reads     = 0;
  readback         = 0;
  last_read_cycle  = -100;
  last_read_addr   = -1;
  last_read_ok     = 0;
  for (int b = 0; b < 4; b++) begin
    crossing_timed[b] = 0;
  end
  for (int i = 0; i < RING; i++) begin
    word_ring[i] = '0;
    rv_ring[i]   = 0;
    cv_ring[i]   = 0;
    obs_ring[i]  = '0;
    exp_rv[i]    = 0;
    edge_due[i]  = 0;
  end
  for (int i = 0; i < 32; i++) begin
    bank_known[i] = 0;
  end
  for (int i = 0; i < CAP_WORDS; i++) begin
    cap_known[i]    = 0;
    word_timed[i]   = 0;
    word_checked[i] = 0;
  end
  for (int i = 0; i < CRING; i++) begin
    con_y[i] = 0;
    con_p[i] = 0;
    con_c[i] = 0;
  end
  nb_o[0] = 12'(rnd_range(-30, 30));
  nb_g[0] = 16'(rnd_range(16'h7800, 16'h8800));
  nb_c[0] = 16'(rnd_range(-2048, 2048));
  nb_o[1] = 12'(rnd_range(-30, 30));
  nb_g[1] = 16'(rnd_range(16'h7800, 16'h8800));
  nb_c[1] = 16'(rnd_range(-2048, 2048));
  model_reset(0);
  win_known = 0;
  started   = 1;

  idle(6);
  nrst = 1'b1;
  idle(6);

  case (test_name)
    "capture":   test_capture();
    "correct":   test_correct();
    "valid":     test_valid();
    "control":   test_control();
    "bank":      test_bank();
    "estimator": test_estimator();
    default:     fail($sformatf("unknown test %s", test_name));
  endcase

  $display("NOTE %0d valid pairs checked, %0d snapshot reads checked, sets switched %0d..%0d words after the request",
           pairs_checked, snaps_checked, switch_early, switch_late);
  $display("NOTE %0d clamped pairs, %0d clamped pairs recorded by captures", sat_pairs, cap_sat_words);
  $display("NOTE %0d reads of written capture rows checked for -8192", rows_scanned);
  $display("FIGURE cycles %0d", cyc);
  if (errors == 0 && pairs_checked > 0) begin
    $display("BENCH PASS");
  end else begin
    if (pairs_checked == 0) begin
      $display("BENCH FAIL no valid pair was seen");
    end
    $display("BENCH FAIL %0d errors", errors);
  end
  $finish;
end
