// ============================================================================
// rdr_reference.sv  Reference model and scoreboard of the ring stop
// ============================================================================
`timescale 1ns / 1ps

package rdr_reference_pkg;

  // ==========================================================================
  // Formats
  // ==========================================================================

  typedef struct packed {
    logic [1:0]   reserved;
    logic [3:0]   cfg_seq;
    logic [7:0]   cfg_addr;
    logic [3:0]   res_stop;
    logic         res_flag;
    logic         poison;
    logic [1:0]   src_port;
    logic [3:0]   src_stop;
    logic         beat;
    logic [3:0]   gen;
    logic [5:0]   line;
    logic [1:0]   dest_port;
    logic [3:0]   dest_stop;
    logic [1:0]   kind;
    logic         valid;
    logic [8:0]   check_hi;
    logic [8:0]   check_lo;
    logic [255:0] data;
  } beat_s;

  localparam int STOPS         = 12;
  localparam int LINES         = 64;
  localparam int LOOP_SLOTS    = 36;
  localparam int DRAIN_CYCLES  = 256;
  localparam int STAGE_DEPTH   = 8;
  localparam int GEN_STEP      = 840;
  localparam int GEN_LIMIT     = 16 * GEN_STEP;
  localparam int RW_MIN        = 1;
  localparam int RW_MAX        = 32;
  localparam int INF           = 32'h3fff_ffff;

  localparam int KIND_DATA     = 0;
  localparam int KIND_CFG_WR   = 1;
  localparam int KIND_CFG_RD   = 2;
  localparam int KIND_CFG_RSP  = 3;

  localparam int CW            = 0;
  localparam int CCW           = 1;

  localparam int L_FREE        = 0;
  localparam int L_WAIT        = 1;
  localparam int L_DLV         = 2;
  localparam int L_HELD        = 3;

  localparam int SRC_DECODER   = 4;

  // slice register indices
  localparam int REG_PORT_INFO   = 0;
  localparam int REG_TAG_LIMIT   = 1;
  localparam int REG_OCCUPANCY   = 2;
  localparam int REG_DROPS       = 3;
  localparam int REG_ECC_CORR    = 4;
  localparam int REG_ECC_UNCORR  = 5;
  localparam int REG_EGRESS_ERR  = 6;

  // stop register indices
  localparam int REG_STOP_INFO     = 0;
  localparam int REG_RESERVE_WAIT  = 1;
  localparam int REG_QUEUE_STATUS  = 2;
  localparam int REG_CFG_ERRORS    = 3;
  localparam int REG_SCRATCH       = 4;

  // Slack for latencies that the ports do not fix: beat extraction to the
  // receive-buffer write, line release to grant, egress acceptance to the
  // injection queue, the window in which rx_hold can still reflect earlier
  // extractions, and the reservation's pipeline.
  localparam int W_BEAT        = 40;
  localparam int GRANT_SLACK   = 4;
  localparam int RETRY_MATCH   = 0;
  localparam int T_READY       = 12;
  localparam int HOLD_WINDOW   = 24;
  localparam int RES_SLACK     = 6;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int    now_edge;
  int    n_errors;
  bit    trace;
  string first_error;

  function automatic void fail(string msg);
    n_errors++;
    if (n_errors == 1) first_error = msg;
    if (n_errors <= 20) $display("ERROR edge %0d: %s", now_edge, msg);
  endfunction

  function automatic int lowest_set(logic [255:0] v);
    for (int i = 0; i < 256; i++) if (v[i] !== 1'b0) return i;
    return -1;
  endfunction

  function automatic int imax(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int imin(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // ==========================================================================
  // Pseudo-random numbers (own generator, so that runs repeat on any simulator)
  // ==========================================================================

  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void rng_seed(int seed);
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return 32'((rng_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  // uniform in lo..hi
  function automatic int urange(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  // true with probability pct percent
  function automatic bit chance(int pct);
    return int'(rnd() % 100) < pct;
  endfunction

  function automatic logic [255:0] rnd256();
    logic [255:0] v;
    for (int i = 0; i < 8; i++) v[32*i +: 32] = rnd();
    return v;
  endfunction

  // ==========================================================================
  // Hsiao SEC-DED code of one 128-bit half
  // ==========================================================================

  logic [127:0] ecc_mask [9];
  int           ecc_column [512];
  bit           ecc_ready;

  // columns: every weight-3 value, then the first 44 weight-5 values
  function automatic void ecc_init();
    int n;
    n = 0;
    for (int i = 0; i < 512; i++) ecc_column[i] = -1;
    for (int j = 0; j < 9; j++) ecc_mask[j] = '0;
    for (int w = 3; w <= 5; w += 2) begin
      for (int v = 0; v < 512; v++) begin
        if (n < 128 && $countones(v) == w) begin
          for (int j = 0; j < 9; j++) begin
            if (v[j]) ecc_mask[j][n] = 1'b1;
          end
          ecc_column[v] = n;
          n++;
        end
      end
    end
    ecc_ready = 1;
  endfunction

  function automatic logic [8:0] ecc_encode(logic [127:0] d);
    logic [8:0] c;
    if (!ecc_ready) ecc_init();
    for (int j = 0; j < 9; j++) c[j] = ^(d & ecc_mask[j]);
    return c;
  endfunction

  localparam int ECC_OK     = 0;
  localparam int ECC_DATA   = 1;
  localparam int ECC_CHECK  = 2;
  localparam int ECC_UNCORR = 3;

  function automatic int ecc_decode(input logic [127:0] d, input logic [8:0] c,
                                    output logic [127:0] fixed);
    logic [8:0] s;
    fixed = d;
    s = c ^ ecc_encode(d);
    if ($isunknown(s)) return ECC_UNCORR;
    if (s == 9'd0) return ECC_OK;
    if (ecc_column[s] >= 0) begin
      fixed[ecc_column[s]] = ~fixed[ecc_column[s]];
      return ECC_DATA;
    end
    if ($countones(s) == 1) return ECC_CHECK;
    return ECC_UNCORR;
  endfunction

  function automatic beat_s with_check(beat_s b);
    b.check_lo = ecc_encode(b.data[127:0]);
    b.check_hi = ecc_encode(b.data[255:128]);
    return b;
  endfunction

  // corrected data of a beat; status is the worse of the two halves
  function automatic void beat_decode(input beat_s b, output logic [255:0] d,
                                      output bit corrected, output bit check_only,
                                      output bit uncorr);
    logic [127:0] lo;
    logic [127:0] hi;
    int s_lo;
    int s_hi;
    s_lo = ecc_decode(b.data[127:0], b.check_lo, lo);
    s_hi = ecc_decode(b.data[255:128], b.check_hi, hi);
    d = {hi, lo};
    uncorr = (s_lo == ECC_UNCORR) || (s_hi == ECC_UNCORR);
    corrected = !uncorr && (s_lo != ECC_OK || s_hi != ECC_OK);
    check_only = corrected && (s_lo != ECC_DATA) && (s_hi != ECC_DATA);
  endfunction

  // ==========================================================================
  // Ring helpers
  // ==========================================================================

  // direction of an outgoing line or configuration response
  function automatic int route_dir(int src, int dest, bit is_cfg, bit line_bit0);
    int h;
    h = (dest - src + 2 * STOPS) % STOPS;
    if (h == 0) return CW;
    if (h < 6) return CW;
    if (h > 6) return CCW;
    if (is_cfg) return CW;
    return line_bit0 ? CCW : CW;
  endfunction

  // west slices take clockwise beats at R1, east slices counter-clockwise ones
  function automatic bit takes_at_r1(int port, int dir);
    return ((port % 2) == 0) ? (dir == CW) : (dir == CCW);
  endfunction

  function automatic bit same_except_res(beat_s a, beat_s b);
    beat_s x;
    beat_s y;
    x = a;
    y = b;
    x.res_flag = 1'b0;
    x.res_stop = 4'd0;
    y.res_flag = 1'b0;
    y.res_stop = 4'd0;
    return x === y;
  endfunction

  function automatic string beat_str(beat_s b);
    return $sformatf("{v%0b k%0d dst%0d.%0d line%0d gen%0d beat%0d src%0d.%0d poi%0b res%0b/%0d addr%02h seq%0d data..%08h}",
                     b.valid, b.kind, b.dest_stop, b.dest_port, b.line, b.gen, b.beat,
                     b.src_stop, b.src_port, b.poison, b.res_flag, b.res_stop,
                     b.cfg_addr, b.cfg_seq, b.data[31:0]);
  endfunction

  // ==========================================================================
  // Counter with uncertain event times
  // ==========================================================================

  class counter_track;
    int ev_lo [$];
    int ev_hi [$];
    bit ev_maybe [$];
    int clr_lo;
    int clr_hi;

    function new();
      clr_lo = -INF;
      clr_hi = -INF;
    endfunction

    function void add(int lo, int hi, bit maybe);
      ev_lo.push_back(lo);
      ev_hi.push_back(hi);
      ev_maybe.push_back(maybe);
    endfunction

    function void clear(int lo, int hi);
      clr_lo = lo;
      clr_hi = hi;
      while (ev_hi.size() > 0 && ev_hi[0] < lo - 200) begin
        void'(ev_lo.pop_front());
        void'(ev_hi.pop_front());
        void'(ev_maybe.pop_front());
      end
    endfunction

    // value range of a read made at some time in [t_lo, t_hi]
    function void range(int t_lo, int t_hi, output int lo, output int hi);
      lo = 0;
      hi = 0;
      for (int i = 0; i < ev_lo.size(); i++) begin
        if (!ev_maybe[i] && ev_lo[i] > clr_hi && ev_hi[i] < t_lo) lo++;
        if (ev_hi[i] >= clr_lo && ev_lo[i] <= t_hi) hi++;
      end
      if (lo > 65535) lo = 65535;
      if (hi > 65535) hi = 65535;
    endfunction
  endclass

  // ==========================================================================
  // Expected register value: exact bits plus up to two ranged fields
  // ==========================================================================

  class cfg_expect;
    logic [31:0] value;
    logic [31:0] care;
    int          nf;
    int          f_lsb [2];
    int          f_w [2];
    int          f_lo [2];
    int          f_hi [2];
    string       name;

    function new();
      value = '0;
      care = '1;
      nf = 0;
    endfunction

    function void field(int lsb, int w, int lo, int hi);
      f_lsb[nf] = lsb;
      f_w[nf] = w;
      f_lo[nf] = lo;
      f_hi[nf] = hi;
      for (int i = 0; i < w; i++) care[lsb + i] = 1'b0;
      nf++;
    endfunction

    function bit agrees(logic [31:0] got);
      if (((got ^ value) & care) !== 32'd0) return 0;
      for (int i = 0; i < nf; i++) begin
        int v;
        v = int'((got >> f_lsb[i]) & ((32'd1 << f_w[i]) - 1));
        if (v < f_lo[i] || v > f_hi[i]) return 0;
      end
      return 1;
    endfunction

    function string str();
      string s;
      s = $sformatf("%s value %08h care %08h", name, value, care);
      for (int i = 0; i < nf; i++)
        s = {s, $sformatf(" bits %0d+%0d in %0d..%0d", f_lsb[i], f_w[i], f_lo[i], f_hi[i])};
      return s;
    endfunction
  endclass

  // ==========================================================================
  // Slice: tracker, receive buffer and ingress
  // ==========================================================================

  class line_rec;
    int    state;
    int    tgen;
    int    code;
    int    resp_k;
    int    rank;
    bit    got [2];
    int    got_x [2];
    beat_s got_beat [2];
    int    alloc_e;
    int    ent_rel_lo;
    int    ent_rel_hi;
    int    free_lo;
    int    free_hi;
    int    rdy_lo;
    int    rdy_hi;
    bit    exact;
    bit    uncontended;
    bit    started;

    // the allocation before the current one, for reads whose window spans both
    int    prev_alloc_e;
    int    prev_ent_rel_hi;
    int    prev_free_hi;

    function new();
      state = L_FREE;
      code = -1;
      alloc_e = -1;
      ent_rel_lo = -INF;
      ent_rel_hi = -INF;
      free_lo = -INF;
      free_hi = -INF;
      prev_alloc_e = -1;
      prev_ent_rel_hi = -INF;
      prev_free_hi = -INF;
    endfunction
  endclass

  class slice_ref;
    int           port;
    int           stop_id;
    int           gen;
    bit           gen_known;
    int           gen_alt;
    int           te;
    int           tag_limit;
    int           tag_limit_prev;
    int           tag_limit_edge;
    bit           tag_limit_set;
    int           drain_end;
    int           gen_count;
    int           gen_count_e;
    bit           in_reset;
    int           reset_k0;
    int           reset_k;
    line_rec      lines [LINES];
    int           dq [$];
    int           cur_line;
    int           last_dlv_end;
    counter_track drops;
    counter_track ecc_corr;
    counter_track ecc_unc;
    counter_track egr_err;
    int           acc_beats;
    int           dlv_beats;
    int           drop_count;
    bit           lines_left_waiting;
    int           held_settled;
    int           stray_k [LINES];
    int           stray_code [LINES];

    // ingress port state
    bit           prev_valid;
    bit           prev_xfer;
    int           prev_line;
    bit           prev_beat;
    logic [255:0] prev_data;
    bit           prev_poison;
    int           offer_start;
    bit           prev_ready;
    int           ready_since;

    // tag port state
    int           tag_stall;
    bit           prev_tag_valid;

    // recent extractions for the rx_hold check
    int           ext_cycle [$];
    int           ext_bank [$];
    int           hold_cycle [32];
    bit           hold_val [32];
    int           hold_pending [$];

    // figures
    int           lat_max;
    int           lat_count;
    int           lines_delivered;

    function new(int p, int sid);
      port = p;
      stop_id = sid;
      gen = 0;
      gen_known = 1;
      gen_alt = -1;
      te = 0;
      tag_limit_set = 0;
      tag_limit_edge = -INF;
      drain_end = INF;
      in_reset = 1;
      reset_k0 = 0;
      reset_k = INF;
      cur_line = -1;
      last_dlv_end = -INF;
      drops = new();
      ecc_corr = new();
      ecc_unc = new();
      egr_err = new();
      for (int i = 0; i < LINES; i++) lines[i] = new();
      for (int i = 0; i < 32; i++) hold_cycle[i] = -INF;
      lat_max = 0;
      ready_since = INF;
      held_settled = -INF;
      for (int i = 0; i < LINES; i++) stray_k[i] = -INF;
    endfunction

    function string name();
      return $sformatf("slice %0d", port);
    endfunction

    // ------------------------------------------------------------------------
    // limits
    // ------------------------------------------------------------------------

    function int limit_now(int c, bit want_max);
      int cur;
      int prev;
      cur = tag_limit_set ? tag_limit : te;
      prev = tag_limit_set ? tag_limit_prev : te;
      if (te > 0) begin
        cur = imin(cur, te);
        prev = imin(prev, te);
      end
      if (c < tag_limit_edge + 3 && c >= tag_limit_edge - 3) return want_max ? imax(cur, prev) : imin(cur, prev);
      if (c < tag_limit_edge - 3) return prev;
      return cur;
    endfunction

    function int entries_min(int c);
      int n;
      n = 0;
      foreach (lines[i]) if (lines[i].alloc_e >= 0 && lines[i].alloc_e <= c && lines[i].ent_rel_lo > c) n++;
      return n;
    endfunction

    function int entries_max(int c);
      int n;
      n = 0;
      foreach (lines[i]) if (lines[i].alloc_e >= 0 && lines[i].alloc_e <= c + 1 && lines[i].ent_rel_hi > c) n++;
      return n;
    endfunction

    function bit line_certainly_free(int c);
      foreach (lines[i]) if (lines[i].state == L_FREE && lines[i].free_hi + GRANT_SLACK <= c) return 1;
      return 0;
    endfunction

    function bit in_reset_at(int x);
      if (in_reset && x >= reset_k0) return 1;
      if (x >= reset_k0 && x < reset_k) return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // resets
    // ------------------------------------------------------------------------

    function void reset_begin(int k0);
      in_reset = 1;
      reset_k0 = k0;
      reset_k = INF;
      drain_end = INF;

      // responses that reach the tracker in reset
      // A response sampled at edge k0-1 or k0 is at the tracker at k0+1 or
      // k0+2, when its entry is already held. The held entry takes it
      // whatever its generation, and nothing is delivered or counted.
      foreach (lines[i]) begin
        if (lines[i].alloc_e < 0 || lines[i].state == L_HELD) continue;
        if (lines[i].state == L_WAIT && lines[i].code < 0 && stray_k[i] >= k0 - 1 && stray_k[i] > lines[i].alloc_e) begin
          lines[i].code = stray_code[i];
          lines[i].resp_k = stray_k[i];
          drop_count--;
        end else if (!(lines[i].code >= 0 && lines[i].resp_k >= k0 - 1 && !lines[i].started
                       && (lines[i].state == L_WAIT || lines[i].state == L_DLV || lines[i].state == L_FREE))) begin
          continue;
        end
        if (trace) $display("TRACE %0d: %s held line %0d takes the response of edge %0d in reset", k0, name(), i, lines[i].resp_k);
        lines[i].state = L_HELD;
        lines[i].ent_rel_lo = k0;
        lines[i].ent_rel_hi = k0;
        held_settled = imax(held_settled, lines[i].resp_k);
      end

      foreach (lines[i]) begin
        // an entry that waits for its response or a beat is held through
        // the reset with its line, and left out of OCCUPANCY
        if (lines[i].state == L_WAIT && lines[i].ent_rel_lo == INF
            && (lines[i].code < 0 || !lines[i].got[0] || !lines[i].got[1])) begin
          if (trace) $display("TRACE %0d: %s holds line %0d through rst_n", k0, name(), i);
          lines[i].state = L_HELD;
          lines[i].ent_rel_lo = k0;
          lines[i].ent_rel_hi = k0;
          continue;
        end
        if (lines[i].state == L_HELD) continue;
        if (lines[i].state != L_FREE || lines[i].alloc_e >= 0) begin
          lines[i].state = L_FREE;
          lines[i].free_lo = k0;
          lines[i].free_hi = k0;
          if (lines[i].ent_rel_lo > k0) lines[i].ent_rel_lo = k0;
          if (lines[i].ent_rel_hi > k0) lines[i].ent_rel_hi = k0;
        end
      end
      dq.delete();
      cur_line = -1;
      lines_left_waiting = 0;
      drops.clear(k0, k0 + 2);
      ecc_corr.clear(k0, k0 + 2);
      ecc_unc.clear(k0, k0 + 2);
      egr_err.clear(k0, k0 + 2);
      tag_limit_set = 0;
      tag_limit_edge = -INF;
      prev_valid = 0;
      prev_xfer = 0;
    endfunction

    // the count falls by one a cycle; an advance takes that cycle's step
    // first, then adds GEN_STEP up to GEN_LIMIT
    function void count_advance(int k);
      gen_count = imin(imax(0, gen_count - (k - gen_count_e)) + GEN_STEP, GEN_LIMIT);
      gen_count_e = k;
    endfunction

    function void reset_end(int k);
      in_reset = 0;
      reset_k = k;
      gen = (gen + 1) % 16;
      count_advance(k);
      held_check();
    endfunction

    function bit held_waiting(int ln);
      return lines[ln].state == L_HELD && (lines[ln].code < 0 || (lines[ln].code > 0 && !(lines[ln].got[0] && lines[ln].got[1])));
    endfunction

    // The window lasts 256 cycles from the end of rst_n and then until
    // every held entry is settled; tag_ready first rises 4 cycles after the
    // last awaited message. The held lines are released as it ends.
    function void held_check();
      int end_cycle;
      if (in_reset) return;
      foreach (lines[i]) if (held_waiting(i)) begin
        drain_end = INF;
        return;
      end
      end_cycle = imax(reset_k + DRAIN_CYCLES, held_settled + 4);
      drain_end = end_cycle;
      foreach (lines[i]) begin
        if (lines[i].state == L_HELD) begin
          lines[i].state = L_FREE;
          lines[i].free_lo = end_cycle;
          lines[i].free_hi = end_cycle;
        end
      end
    endfunction

    // a message for a held entry that still waits for it, whatever its
    // generation: taken without a count, written nowhere
    function bit held_take(int ln, int bi, int code, int x);
      if (!held_waiting(ln)) return 0;
      if (bi >= 0) begin
        if (lines[ln].got[bi] || lines[ln].code == 0) return 0;
        lines[ln].got[bi] = 1;
      end else begin
        if (lines[ln].code >= 0) return 0;
        lines[ln].code = code;
      end
      if (trace) $display("TRACE %0d: %s held line %0d takes its %s", x, name(), ln, (bi >= 0) ? $sformatf("beat %0d", bi) : "response");
      held_settled = imax(held_settled, x);
      held_check();
      return 1;
    endfunction

    // rst_n ending into memory test advances the generation too
    function void gen_advance(int k);
      gen = (gen + 1) % 16;
      count_advance(k);
    endfunction

    // the ring reset alone keeps the generation, its count and the entries
    function void ring_reset();
      foreach (lines[i]) if (lines[i].state == L_WAIT) lines_left_waiting = 1;
    endfunction

    // both resets sampled low at edge k clear the generation and its count
    function void full_reset(int k);
      foreach (lines[i]) begin
        if (lines[i].state == L_HELD) begin
          lines[i].state = L_FREE;
          lines[i].free_lo = k;
          lines[i].free_hi = k;
        end
      end
      held_settled = -INF;
      gen = 0;
      gen_known = 1;
      gen_count = 0;
      gen_count_e = k;
    endfunction

    function void learn_gen(int g, string where);
      if (gen_known) begin
        if (g != gen) fail($sformatf("%s: generation %0d seen in %s, expected %0d", name(), g, where, gen));
        return;
      end
      if (g != gen && g != gen_alt)
        fail($sformatf("%s: generation %0d seen in %s, expected %0d or %0d", name(), g, where, gen, gen_alt));
      gen = g;
      gen_known = 1;
    endfunction

    // ------------------------------------------------------------------------
    // tag port, every cycle; c is the cycle of the observed values
    // ------------------------------------------------------------------------

    function void tag_cycle(int c, bit valid, bit ready);
      bit should;
      if (ready && in_reset_at(c)) fail($sformatf("%s: tag_ready high in reset, cycle %0d", name(), c));
      if (ready && !in_reset_at(c) && c < drain_end && c >= reset_k)
        fail($sformatf("%s: tag_ready high in the drain window, cycle %0d (window ends %0d)", name(), c, drain_end));
      should = valid && !in_reset && te > 0 && c >= drain_end + 3
               && entries_max(c - 2) < limit_now(c, 0) && line_certainly_free(c);
      if (should && !ready) begin
        tag_stall++;
        if (tag_stall == 6)
          fail($sformatf("%s: no grant although an entry (%0d of %0d in use) and a line are free",
                         name(), entries_max(c - 2), limit_now(c, 0)));
      end else begin
        tag_stall = 0;
      end
    endfunction

    function void grant(int e, logic [15:0] tag);
      int ln;
      int c;
      int lim;
      ln = int'(tag[5:0]);
      c = e - 1;
      if (int'(tag[7:6]) != port || int'(tag[11:8]) != stop_id)
        fail($sformatf("%s: granted tag %04h names stop %0d port %0d", name(), tag, tag[11:8], tag[7:6]));
      learn_gen(int'(tag[15:12]), "a granted tag");
      if (in_reset_at(c) || c < drain_end)
        fail($sformatf("%s: tag %04h granted in reset or drain window (cycle %0d, window ends %0d)",
                       name(), tag, c, drain_end));
      if (lines[ln].state != L_FREE || lines[ln].free_lo >= e)
        fail($sformatf("%s: tag %04h granted for line %0d, which is in use", name(), tag, ln));
      for (int l = 0; l < ln; l++) begin
        if (lines[l].state == L_FREE && lines[l].free_hi + GRANT_SLACK <= e) begin
          fail($sformatf("%s: tag %04h granted line %0d while line %0d was free", name(), tag, ln, l));
          break;
        end
      end
      if (te > 0) begin
        lim = limit_now(c, 1);
        if (entries_min(c) >= lim)
          fail($sformatf("%s: tag %04h granted with %0d entries in use, limit %0d", name(), tag, entries_min(c), lim));
      end
      if (trace) $display("TRACE %0d: %s grants line %0d", e, name(), ln);
      lines[ln].prev_alloc_e = lines[ln].alloc_e;
      lines[ln].prev_ent_rel_hi = lines[ln].ent_rel_hi;
      lines[ln].prev_free_hi = lines[ln].free_hi;
      lines[ln].state = L_WAIT;
      lines[ln].tgen = int'(tag[15:12]);
      lines[ln].code = -1;
      lines[ln].got[0] = 0;
      lines[ln].got[1] = 0;
      lines[ln].alloc_e = e;
      lines[ln].ent_rel_lo = INF;
      lines[ln].ent_rel_hi = INF;
      lines[ln].free_lo = INF;
      lines[ln].free_hi = INF;
      lines[ln].started = 0;
    endfunction

    // ------------------------------------------------------------------------
    // beats and responses
    // ------------------------------------------------------------------------

    function bit entry_waiting(int ln);
      return lines[ln].state == L_WAIT && lines[ln].ent_rel_lo == INF;
    endfunction

    function void note_extraction(int x, int bank);
      ext_cycle.push_back(x);
      ext_bank.push_back(bank);
      while (ext_cycle.size() > 0 && ext_cycle[0] < x - 4 * HOLD_WINDOW) begin
        void'(ext_cycle.pop_front());
        void'(ext_bank.pop_front());
      end
    endfunction

    // rx_hold needs more than STAGE_DEPTH - 1 beats of one bank not yet written
    function bit hold_possible(int x);
      int n [2];
      n[0] = 0;
      n[1] = 0;
      foreach (ext_cycle[i]) if (ext_cycle[i] >= x - HOLD_WINDOW && ext_cycle[i] < x) n[ext_bank[i]]++;
      return n[0] >= STAGE_DEPTH || n[1] >= STAGE_DEPTH;
    endfunction

    // both channels of one cycle must agree; a hold is judged once every
    // extraction before it is known, after both directions of the edge
    function void hold_decision(int x, bit held);
      int i;
      i = x & 31;
      if (hold_cycle[i] == x) begin
        if (hold_val[i] != held)
          fail($sformatf("%s: cycle %0d one rx channel extracted and the other held", name(), x));
      end else begin
        hold_cycle[i] = x;
        hold_val[i] = held;
        if (held) hold_pending.push_back(x);
      end
    endfunction

    function void judge_holds();
      while (hold_pending.size() > 0) begin
        int x;
        x = hold_pending.pop_front();
        if (!hold_possible(x))
          fail($sformatf("%s: beat left on the ring in cycle %0d with too few staged beats to justify rx_hold", name(), x));
      end
    endfunction

    // a data beat taken from the ring in cycle x
    function void beat_in(int x, beat_s b);
      int ln;
      int bi;
      bit ok;
      ln = int'(b.line);
      bi = int'(b.beat);
      note_extraction(x, bi);
      if (held_take(ln, bi, -1, x)) return;
      if (x < reset_k0 || in_reset_at(x)) return;
      ok = x >= drain_end && entry_waiting(ln) && int'(b.gen) == gen && !lines[ln].got[bi]
           && (lines[ln].code < 0 || lines[ln].code > 0);
      // A retry with no line sampled at edge k meets beats extracted up to
      // cycle k in the tracker no later than itself, so those are still
      // written, and the line is freed once they are.
      if (!ok && x >= drain_end && lines[ln].state == L_FREE && lines[ln].code == 0 && x <= lines[ln].resp_k + RETRY_MATCH
          && lines[ln].alloc_e >= 0 && lines[ln].alloc_e <= x && int'(b.gen) == gen && lines[ln].tgen == gen
          && !lines[ln].got[bi]) begin
        if (trace) $display("TRACE %0d: %s takes line %0d beat %0d gen %0d: accepted ahead of its retry", x, name(), ln, bi, b.gen);
        lines[ln].got[bi] = 1;
        lines[ln].got_x[bi] = x;
        lines[ln].got_beat[bi] = b;
        lines[ln].ent_rel_hi = imax(lines[ln].ent_rel_hi, x + W_BEAT);
        lines[ln].free_hi = imax(lines[ln].free_hi, x + W_BEAT);
        acc_beats++;
        return;
      end
      if (trace) $display("TRACE %0d: %s takes line %0d beat %0d gen %0d: %s", x, name(), ln, bi, b.gen, ok ? "accepted" : "dropped");
      if (!ok) begin
        drops.add(x, x + W_BEAT, 0);
        drop_count++;
        return;
      end
      lines[ln].got[bi] = 1;
      lines[ln].got_x[bi] = x;
      lines[ln].got_beat[bi] = b;
      acc_beats++;
      try_complete(ln);
    endfunction

    // response sampled at edge k; rank 0 for the outer edge
    function void response(int k, logic [15:0] tag, int code, int rank);
      int ln;
      int t;
      bit ok;
      if (int'(tag[11:8]) != stop_id || int'(tag[7:6]) != port) return;
      ln = int'(tag[5:0]);
      t = k + 2;
      if (held_take(ln, -1, code, k)) return;
      if (in_reset_at(k - 1) && k != reset_k) return;
      if (in_reset_at(k) || in_reset_at(k + 1) || in_reset_at(t)) return;
      ok = k >= drain_end && entry_waiting(ln) && lines[ln].code < 0 && int'(tag[15:12]) == gen;
      if (trace) $display("TRACE %0d: %s response %04h code %0d: %s", k, name(), tag, code, ok ? "accepted" : "dropped");
      if (!ok) begin
        stray_k[ln] = k;
        stray_code[ln] = code;
        // the edge register may or may not have been reset at edge k
        drops.add(t - 1, t + 1, k == reset_k);
        drop_count++;
        return;
      end
      lines[ln].code = code;
      lines[ln].resp_k = k;
      lines[ln].rank = rank;
      if (code == 0) begin
        lines[ln].state = L_FREE;
        lines[ln].ent_rel_lo = t;
        lines[ln].ent_rel_hi = t;
        lines[ln].free_lo = t;
        lines[ln].free_hi = t;
      end else begin
        try_complete(ln);
      end
    endfunction

    function void try_complete(int ln);
      int xm;
      int lo;
      int hi;
      line_rec r;
      r = lines[ln];
      if (r.code <= 0 || !r.got[0] || !r.got[1]) return;
      xm = imax(r.got_x[0], r.got_x[1]);
      lo = imax(r.resp_k + 2, xm + 1);
      hi = imax(r.resp_k + 2, xm + W_BEAT);
      r.ent_rel_lo = lo;
      r.ent_rel_hi = hi;
      if (r.code == 1) begin
        r.state = L_FREE;
        r.free_lo = lo;
        r.free_hi = hi;
        return;
      end
      r.state = L_DLV;
      r.rdy_lo = lo;
      r.rdy_hi = hi;
      r.exact = (lo == hi);
      r.uncontended = r.exact && dq.size() == 0 && cur_line < 0 && last_dlv_end < r.resp_k;
      r.started = 0;
      dq.push_back(ln);
    endfunction

    // ------------------------------------------------------------------------
    // ingress port, every cycle; c is the cycle of the observed values
    // ------------------------------------------------------------------------

    function void ingress_cycle(int c, bit valid, int ln, bit bi, logic [255:0] data, bit poison, bit ready);
      bit xfer;
      if (ready && !prev_ready) ready_since = c;
      if (!ready) ready_since = INF;
      prev_ready = ready;
      if (valid && (in_reset_at(c) || c == reset_k))
        fail($sformatf("%s: ingress beat offered in reset, cycle %0d", name(), c));
      if (prev_valid && !prev_xfer) begin
        if (!valid || ln != prev_line || bi != prev_beat || data !== prev_data || poison != prev_poison)
          fail($sformatf("%s: ingress offer changed before its transfer in cycle %0d", name(), c));
      end
      if (valid && !(prev_valid && !prev_xfer)) offer_start = c;
      xfer = valid && ready;
      if (xfer) ingress_transfer(c + 1, ln, bi, data, poison);
      prev_valid = valid;
      prev_xfer = xfer;
      prev_line = ln;
      prev_beat = bi;
      prev_data = data;
      prev_poison = poison;
    endfunction

    function void ingress_transfer(int e, int ln, bit bi, logic [255:0] data, bit poison);
      logic [255:0] exp;
      bit corrected;
      bit check_only;
      bit uncorr;
      line_rec r;
      r = lines[ln];
      if (cur_line < 0) begin
        if (bi != 0 || r.state != L_DLV || r.started) begin
          fail($sformatf("%s: ingress delivers line %0d beat %0d, which has no delivery queued", name(), ln, bi));
          return;
        end
        foreach (dq[i]) begin
          line_rec a;
          a = lines[dq[i]];
          if (dq[i] != ln && !a.started) begin
            if (a.rdy_hi < r.rdy_lo)
              fail($sformatf("%s: line %0d delivered before line %0d, which was ready earlier", name(), ln, dq[i]));
            else if (a.exact && r.exact && a.rdy_lo == r.rdy_lo && a.rank < r.rank)
              fail($sformatf("%s: line %0d (inner edge) delivered before line %0d (outer edge)", name(), ln, dq[i]));
          end
        end
        if (offer_start < r.rdy_lo + 3)
          fail($sformatf("%s: line %0d offered in cycle %0d, before it was ready (cycle %0d)", name(), ln, offer_start, r.rdy_lo));
        if (r.uncontended && ready_since <= r.resp_k + 1 && last_dlv_end < r.resp_k) begin
          int lat;
          lat = offer_start - r.resp_k;
          lat_count++;
          if (trace) $display("TRACE %0d: %s latency %0d for line %0d (response at %0d, beats at %0d/%0d, last delivery %0d)",
                              offer_start, name(), lat, ln, r.resp_k, r.got_x[0], r.got_x[1], last_dlv_end);
          if (lat > lat_max) lat_max = lat;
          if (lat > 7)
            fail($sformatf("%s: response at edge %0d gave beat 0 of line %0d from edge %0d, %0d cycles",
                           name(), r.resp_k, ln, offer_start, lat));
        end
        r.started = 1;
        cur_line = ln;
      end else if (ln != cur_line || bi != 1) begin
        fail($sformatf("%s: ingress line %0d beat %0d while beat 1 of line %0d was due", name(), ln, bi, cur_line));
        return;
      end
      beat_decode(r.got_beat[bi], exp, corrected, check_only, uncorr);
      if (uncorr) begin
        if (poison !== 1'b1) fail($sformatf("%s: line %0d beat %0d with an uncorrectable error delivered without poison", name(), ln, bi));
        ecc_unc.add(offer_start - 6, e, 0);
      end else begin
        if (data !== exp)
          fail($sformatf("%s: line %0d beat %0d data differs from the corrected beat in %0d bits, the lowest bit %0d",
                         name(), ln, bi, $countones(data ^ exp), lowest_set(data ^ exp)));
        if (poison !== r.got_beat[bi].poison)
          fail($sformatf("%s: line %0d beat %0d poison %0b, expected %0b", name(), ln, bi, poison, r.got_beat[bi].poison));
        if (corrected) ecc_corr.add(offer_start - 6, e, 0);
      end
      dlv_beats++;
      if (trace) $display("TRACE %0d: %s delivers line %0d beat %0d", e, name(), ln, bi);
      if (bi == 1) begin
        r.state = L_FREE;
        r.free_lo = e;
        r.free_hi = e;
        cur_line = -1;
        last_dlv_end = e;
        lines_delivered++;
        foreach (dq[i]) begin
          if (dq[i] == ln) begin
            dq.delete(i);
            break;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // registers
    // ------------------------------------------------------------------------

    // apply a write taken by the decoder in cycle x
    function void reg_write(int x, int a, logic [31:0] wd);
      case (a)
        REG_TAG_LIMIT: begin
          tag_limit_prev = tag_limit_set ? tag_limit : te;
          tag_limit = int'(wd[6:0]);
          tag_limit_set = 1;
          tag_limit_edge = x + 3;
        end
        REG_DROPS:      drops.clear(x + 1, x + 5);
        REG_ECC_CORR:   ecc_corr.clear(x + 1, x + 5);
        REG_ECC_UNCORR: ecc_unc.clear(x + 1, x + 5);
        REG_EGRESS_ERR: egr_err.clear(x + 1, x + 5);
        default: ;
      endcase
    endfunction

    function void counter_field(cfg_expect e, counter_track t, int x);
      int lo;
      int hi;
      t.range(x + 1, x + 5, lo, hi);
      e.field(0, 16, lo, hi);
    endfunction

    // value after an access taken in cycle x; evaluated some cycles later
    function void reg_expect(int x, int a, cfg_expect e);
      int lo;
      int hi;
      int llo;
      int lhi;
      case (a)
        REG_PORT_INFO: begin
          e.name = "PORT_INFO";
          e.value = 32'(port) | (32'(te) << 8) | (32'(gen) << 16);
          if (te == 0) e.care[15:8] = 8'h00;
          if (!gen_known) e.care[19:16] = 4'h0;
        end
        REG_TAG_LIMIT: begin
          e.name = "TAG_LIMIT";
          e.value = 32'(tag_limit_set ? tag_limit : te);
          if (!tag_limit_set && te == 0) e.care[6:0] = 7'h00;
        end
        REG_OCCUPANCY: begin
          e.name = "OCCUPANCY";
          lo = 0;
          hi = 0;
          llo = 0;
          lhi = 0;
          foreach (lines[i]) begin
            line_rec r;
            r = lines[i];
            if (r.alloc_e < 0) continue;
            if (r.alloc_e <= x && r.ent_rel_lo > x + 5) lo++;
            if ((r.alloc_e <= x + 5 && r.ent_rel_hi > x) || (r.prev_alloc_e >= 0 && r.prev_ent_rel_hi > x)) hi++;
            if (r.alloc_e <= x && r.state != L_HELD && (r.state != L_FREE || r.free_lo > x + 5)) llo++;
            if ((r.alloc_e <= x + 5 && (r.state != L_FREE || r.free_hi > x)) || (r.prev_alloc_e >= 0 && r.prev_free_hi > x)) lhi++;
          end
          e.field(0, 7, lo, hi);
          e.field(16, 7, llo, lhi);
        end
        REG_DROPS: begin
          e.name = "DROPS";
          counter_field(e, drops, x);
        end
        REG_ECC_CORR: begin
          e.name = "ECC_CORRECTED";
          counter_field(e, ecc_corr, x);
        end
        REG_ECC_UNCORR: begin
          e.name = "ECC_UNCORRECTABLE";
          counter_field(e, ecc_unc, x);
        end
        REG_EGRESS_ERR: begin
          e.name = "EGRESS_ERRORS";
          counter_field(e, egr_err, x);
        end
        default: e.care = '0;
      endcase
    endfunction

    // the port learns TRACKER_ENTRIES from a PORT_INFO read
    function void learn_port_info(logic [31:0] v);
      if (te == 0) begin
        te = int'(v[15:8]);
        if (te < 32 || te > 64) fail($sformatf("%s: PORT_INFO gives %0d tracker entries, outside 32 to 64", name(), te));
      end
      if (!gen_known) learn_gen(int'(v[19:16]), "PORT_INFO");
    endfunction

    function int lines_in_use();
      int n;
      n = 0;
      foreach (lines[i]) if (lines[i].state != L_FREE) n++;
      return n;
    endfunction
  endclass

  // ==========================================================================
  // Stop: ring, injection, reservation and configuration
  // ==========================================================================

  class cfg_req;
    int          x;
    beat_s       req;
    bit          wr;
    int          addr;
    logic [31:0] wdata;
    bit          refused;
    bit          listed;
    int          port;
    cfg_expect   exp;
    bit          evaluated;
    bit          observed;
    bit          lost;
    logic [31:0] snap;
    beat_s       resp;
    int          resp_e;
  endclass

  class pend_line;
    int       src;
    int       dir;
    int       nbeats;
    beat_s    b [2];
    beat_s    care [2];
    int       acc_e [2];
    int       sent;
    bit       lost_ok;
    int       lost_until;
    cfg_req   creq;
  endclass

  class cfg_result;
    int          src_stop;
    int          src_port;
    int          seq;
    int          addr;
    logic [31:0] data;
    bit          poison;
    int          e;
    int          x;
  endclass

  class stop_ref;
    int           stop_id;
    slice_ref     sl [4];

    // input history and reset state per input edge
    beat_s        hist [2][64];
    bit           hist_rst [64];
    int           hist_e [64];

    // expected egress per direction and source (slices 0 to 3, decoder 4); the
    // source dimension is a power of two because Verilator 5.046 loses queue
    // contents on push_back through a bounds-checked index
    pend_line     q [2][8][$];
    int           done_acc [2][$];
    int           done_acc_last [2][$];
    int           done_e [2][$];
    int           open_src [2];
    int           eg_beat [4];
    pend_line     eg_line [4];
    int           serial;

    // reservations
    bit           held [2];
    int           held_e [2];
    int           last_ins [2];
    int           starve_reported [2];
    int           rw;
    int           rw_prev;
    int           rw_edge;

    // configuration
    logic [31:0]  scratch;
    counter_track cfg_errors;
    cfg_req       creqs [$];
    cfg_result    results [$];
    cfg_req       dec_last;
    cfg_req       creq_now;
    bit           in_reset;
    int           reset_k0;
    int           reset_k;

    // ring reset tolerance: out edges in [tol_lo, tol_hi] are not judged
    int           tol_lo;
    int           tol_hi;
    int           ring_k0;

    // figures and activity
    bit           meas_on;
    int           meas_ext [2];
    int           meas_ins [2];
    int           transit_max;
    int           passes;
    int           reservations;
    int           ins_count [2];
    int           lines_done [2];
    int           holds;
    int           taken_reserved;
    int           passed_reserved;
    int           cfg_busy_passes;

    function new(int sid);
      stop_id = sid;
      for (int p = 0; p < 4; p++) sl[p] = new(p, sid);
      cfg_errors = new();
      scratch = '0;
      open_src[0] = -1;
      open_src[1] = -1;
      rw = 32;
      rw_prev = 32;
      rw_edge = -INF;
      last_ins[0] = 0;
      last_ins[1] = 0;
      tol_lo = INF;
      tol_hi = -INF;
      in_reset = 1;
      reset_k0 = 0;
      reset_k = INF;
      for (int i = 0; i < 64; i++) hist_e[i] = -INF;
    endfunction

    // a head may keep the wait it started under the previous value for a loop or two
    function int rw_at(int c, bit want_max);
      if (c < rw_edge + 100 && c >= rw_edge - 3) return want_max ? imax(rw, rw_prev) : imin(rw, rw_prev);
      if (c < rw_edge - 3) return rw_prev;
      return rw;
    endfunction

    function bit in_reset_at(int x);
      if (in_reset && x >= reset_k0) return 1;
      if (x >= reset_k0 && x < reset_k) return 1;
      return 0;
    endfunction

    // the decoder handles one request at a time, until its answer is queued
    function bit decoder_maybe_busy(int t);
      if (dec_last == null) return 0;
      if (t <= dec_last.x + 14) return 1;
      if (!dec_last.observed && !dec_last.lost) return 1;
      return t <= dec_last.resp_e + 2;
    endfunction

    // ------------------------------------------------------------------------
    // resets
    // ------------------------------------------------------------------------

    function void reset_begin(int k0);
      in_reset = 1;
      reset_k0 = k0;
      reset_k = INF;
      foreach (sl[p]) sl[p].reset_begin(k0);
      // A request at R2 in cycle x is taken at edge x+1, and only one taken
      // at the edge that samples rst_n low goes unanswered.
      for (int d = 0; d < 2; d++) begin
        for (int i = 0; i < q[d][SRC_DECODER].size(); i++) begin
          if (q[d][SRC_DECODER][i].acc_e[0] >= k0 - 1) begin
            q[d][SRC_DECODER][i].lost_ok = 1;
            q[d][SRC_DECODER][i].lost_until = k0 + 60;
            q[d][SRC_DECODER][i].creq.lost = 1;
          end
        end
      end
      // a half-sent egress line is completed with a poisoned zero beat 1
      for (int p = 0; p < 4; p++) begin
        if (eg_beat[p] == 1) begin
          pend_line l;
          l = eg_line[p];
          l.b[1] = l.b[0];
          l.b[1].data = '0;
          l.b[1].beat = 1'b1;
          l.b[1].poison = 1'b1;
          l.b[1] = with_check(l.b[1]);
          l.acc_e[1] = k0;
          eg_beat[p] = 0;
        end
      end
      cfg_errors.clear(k0, k0 + 2);
      scratch = '0;
      rw_prev = rw;
      rw = 32;
      rw_edge = k0;
    endfunction

    function void reset_end(int k);
      in_reset = 0;
      reset_k = k;
      foreach (sl[p]) sl[p].reset_end(k);
    endfunction

    function void gen_advance(int k);
      foreach (sl[p]) sl[p].gen_advance(k);
    endfunction

    function void full_reset(int k);
      foreach (sl[p]) sl[p].full_reset(k);
    endfunction

    // ring reset: the ring, the queues and the reservations are lost
    function void ring_reset(int k0, int k);
      ring_k0 = k0;
      tol_lo = k0 + 1;
      tol_hi = k + 3;
      for (int d = 0; d < 2; d++) begin
        for (int s = 0; s < 5; s++) begin
          for (int i = 0; i < q[d][s].size(); i++) begin
            q[d][s][i].lost_ok = 1;
            q[d][s][i].lost_until = -1;
            if (q[d][s][i].creq != null) q[d][s][i].creq.lost = 1;
          end
        end
        held[d] = 0;
      end
      foreach (sl[p]) sl[p].ring_reset();
      for (int p = 0; p < 4; p++) eg_beat[p] = 0;
    endfunction

    // drop what a ring reset lost once its window is over
    function void purge_lost(int e);
      for (int d = 0; d < 2; d++) begin
        for (int s = 0; s < 5; s++) begin
          while (q[d][s].size() > 0 && q[d][s][0].lost_ok && (q[d][s][0].sent == 0 || q[d][s][0].lost_until < 0)
                 && ((q[d][s][0].lost_until < 0 && e > tol_hi) || (q[d][s][0].lost_until >= 0 && e > q[d][s][0].lost_until)))
          begin
            if (trace) $display("TRACE %0d: purge dir %0d src %0d", e, d, s);
            void'(q[d][s].pop_front());
          end
        end
        if (open_src[d] >= 0 && q[d][open_src[d]].size() == 0) open_src[d] = -1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // egress
    // ------------------------------------------------------------------------

    function void egress_accept(int e, int p, logic [255:0] data, logic [15:0] tag, bit poison);
      beat_s b;
      beat_s m;
      int bi;
      bi = eg_beat[p];
      if (trace) $display("TRACE %0d: core %0d egress beat %0d tag %04h data..%08h", e, p, bi, tag, data[31:0]);
      b = '0;
      b.data = data;
      b.valid = 1'b1;
      b.kind = 2'(KIND_DATA);
      b.dest_stop = tag[11:8];
      b.dest_port = tag[7:6];
      b.line = tag[5:0];
      b.gen = tag[15:12];
      b.beat = 1'(bi);
      b.src_stop = 4'(stop_id);
      b.src_port = 2'(p);
      b.poison = poison;
      b = with_check(b);
      m = '1;
      m.res_stop = '0;
      m.cfg_addr = '0;
      m.cfg_seq = '0;
      if (int'(tag[11:8]) >= STOPS) begin
        sl[p].egr_err.add(e, e + 6, 0);
        if (bi == 0) begin
          eg_line[p] = new();
          eg_line[p].nbeats = 0;
        end
      end else if (bi == 0) begin
        pend_line l;
        int dir;
        dir = route_dir(stop_id, int'(tag[11:8]), 0, tag[0]);
        l = new();
        l.src = p;
        l.dir = dir;
        l.nbeats = 2;
        l.b[0] = b;
        l.care[0] = m;
        l.care[1] = m;
        l.acc_e[0] = e;
        l.acc_e[1] = INF;
        q[dir][p].push_back(l);
        eg_line[p] = l;
      end else if (eg_line[p].nbeats == 2) begin
        eg_line[p].b[1] = b;
        eg_line[p].acc_e[1] = e;
      end
      eg_beat[p] = 1 - bi;
    endfunction

    // lines that may count as queued at a read in [x + 1, x + 4]: accepted by then
    // and not inserted completely before x
    function int queued_max(int d, int x);
      int n;
      n = 0;
      for (int s = 0; s < 5; s++)
        for (int i = 0; i < q[d][s].size(); i++)
          if (!q[d][s][i].lost_ok && q[d][s][i].acc_e[0] <= x + 4 && q[d][s][i].creq != creq_now) n++;
      foreach (done_e[d][i]) if (done_e[d][i] >= x - 1 && done_acc[d][i] <= x + 4) n++;
      return n;
    endfunction

    // lines certainly granted by then (accepted long before) and not yet inserted completely
    function int queued_min(int d, int x);
      int n;
      n = 0;
      for (int s = 0; s < 5; s++)
        for (int i = 0; i < q[d][s].size(); i++)
          if (!q[d][s][i].lost_ok && line_ready_e(q[d][s][i]) + 20 <= x && q[d][s][i].creq != creq_now) n++;
      foreach (done_e[d][i]) if (done_e[d][i] > x + 5 && done_acc_last[d][i] + 20 <= x) n++;
      return n;
    endfunction

    function int pending_lines(int d);
      int n;
      n = 0;
      for (int s = 0; s < 5; s++) for (int i = 0; i < q[d][s].size(); i++) if (!q[d][s][i].lost_ok) n++;
      return n;
    endfunction

    function int line_ready_e(pend_line l);
      return (l.nbeats == 2) ? l.acc_e[1] : l.acc_e[0];
    endfunction

    // the direction's queue certainly holds a beat that may be inserted in cycle r
    function int ready_since(int d);
      int best;
      if (open_src[d] >= 0) begin
        pend_line l;
        l = q[d][open_src[d]][0];
        return l.acc_e[1] + T_READY;
      end
      best = INF;
      for (int s = 0; s < 5; s++) begin
        if (q[d][s].size() > 0 && !q[d][s][0].lost_ok && q[d][s][0].sent == 0)
          best = imin(best, line_ready_e(q[d][s][0]) + T_READY);
      end
      return best;
    endfunction

    function int oldest_accept(int d);
      int best;
      best = INF;
      for (int s = 0; s < 5; s++) if (q[d][s].size() > 0) best = imin(best, q[d][s][0].acc_e[0]);
      return best;
    endfunction

    function bit masked_equal(beat_s got, beat_s exp, beat_s care);
      return ((got ^ exp) & care) === '0;
    endfunction

    // an inserted beat must continue the open line or start a source's head line
    function void match_insertion(int d, beat_s o, int r2c, int e);
      pend_line l;
      int s;
      int bi;
      s = -1;
      if (open_src[d] >= 0) begin
        s = open_src[d];
        l = q[d][s][0];
        bi = 1;
        if (!masked_equal(o, l.b[1], l.care[1])) begin
          if (l.acc_e[1] == INF)
            fail($sformatf("dir %0d: beat %s inserted before beat 1 of the open line from source %0d was accepted",
                           d, beat_str(o), s));
          else
            fail($sformatf("dir %0d: inserted %s, expected beat 1 %s from source %0d", d, beat_str(o), beat_str(l.b[1]), s));
          return;
        end
      end else begin
        for (int k = 0; k < 5 && s < 0; k++) begin
          // lines that a reset may have lost are skipped once a later one shows
          for (int i = 0; i < q[d][k].size(); i++) begin
            if (masked_equal(o, q[d][k][i].b[0], q[d][k][i].care[0])) begin
              s = k;
              l = q[d][k][i];
              for (int j = 0; j < i; j++) void'(q[d][k].pop_front());
              break;
            end
            if (!q[d][k][i].lost_ok) break;
          end
        end
        if (s < 0) begin
          string heads;
          heads = "";
          for (int k = 0; k < 5; k++) if (q[d][k].size() > 0) heads = {heads, " ", beat_str(q[d][k][0].b[0])};
          fail($sformatf("dir %0d: unexpected insertion %s; heads:%s", d, beat_str(o), heads));
          return;
        end
        bi = 0;
      end
      if (trace) $display("TRACE %0d: dir %0d insertion %s", e, d, beat_str(o));
      if (l.creq != null) begin
        l.creq.observed = 1;
        l.creq.resp = o;
        l.creq.resp_e = e;
        check_cfg_response(l.creq);
      end
      l.sent++;
      ins_count[d]++;
      last_ins[d] = r2c;
      starve_reported[d] = 0;
      if (meas_on) meas_ins[d]++;
      if (l.sent == l.nbeats) begin
        lines_done[d]++;
        done_acc[d].push_back(l.acc_e[0]);
        done_acc_last[d].push_back(line_ready_e(l));
        done_e[d].push_back(r2c);
        while (done_e[d].size() > 0 && done_e[d][0] < r2c - 100) begin
          void'(done_acc[d].pop_front());
          void'(done_acc_last[d].pop_front());
          void'(done_e[d].pop_front());
        end
        void'(q[d][s].pop_front());
        open_src[d] = -1;
      end else begin
        open_src[d] = s;
      end
    endfunction

    // ------------------------------------------------------------------------
    // configuration decoder
    // ------------------------------------------------------------------------

    function void cfg_take(int x, beat_s b);
      cfg_req r;
      pend_line l;
      logic [255:0] d;
      bit corrected;
      bit check_only;
      bit uncorr;
      int space;
      int dir;
      if (trace) $display("TRACE %0d: decoder takes %s", x, beat_str(b));
      r = new();
      r.x = x;
      r.req = b;
      r.wr = (b.kind == 2'(KIND_CFG_WR));
      r.addr = int'(b.cfg_addr);
      beat_decode(b, d, corrected, check_only, uncorr);
      r.wdata = d[31:0];
      space = r.addr >> 6;
      r.port = int'(b.dest_port);
      r.listed = (space == 0 && (r.addr & 63) <= REG_SCRATCH) || (space == 1 && (r.addr & 63) <= REG_EGRESS_ERR);
      r.refused = uncorr || !r.listed;
      if (r.refused) begin
        cfg_errors.add(x, x + 3, 0);
      end else if (r.wr) begin
        if (space == 0) begin
          case (r.addr & 63)
            REG_RESERVE_WAIT: begin
              rw_prev = rw;
              rw = imin(imax(int'(r.wdata[7:0]), RW_MIN), RW_MAX);
              rw_edge = x + 3;
            end
            REG_CFG_ERRORS: cfg_errors.clear(x + 1, x + 5);
            REG_SCRATCH: scratch = r.wdata;
            default: ;
          endcase
        end else begin
          sl[r.port].reg_write(x, r.addr & 63, r.wdata);
        end
      end
      // plain registers are read at the access
      r.snap = scratch;
      if (!r.refused && (r.addr >> 6) == 0 && (r.addr & 63) == REG_RESERVE_WAIT) r.snap = 32'(rw);
      creqs.push_back(r);
      dec_last = r;

      // expected response; data bits 31:0 are filled in once evaluated
      l = new();
      l.src = SRC_DECODER;
      dir = route_dir(stop_id, int'(b.src_stop), 1, 1'b0);
      l.dir = dir;
      l.nbeats = 1;
      l.b[0] = '0;
      l.b[0].valid = 1'b1;
      l.b[0].kind = 2'(KIND_CFG_RSP);
      l.b[0].dest_stop = b.src_stop;
      l.b[0].dest_port = b.src_port;
      l.b[0].src_stop = 4'(stop_id);
      l.b[0].src_port = b.dest_port;
      l.b[0].poison = r.refused;
      l.b[0].cfg_addr = b.cfg_addr;
      l.b[0].cfg_seq = b.cfg_seq;
      l.care[0] = '1;
      l.care[0].res_stop = '0;
      l.care[0].line = '0;
      l.care[0].gen = '0;
      l.care[0].data = '0;
      l.care[0].check_lo = '0;
      l.care[0].check_hi = '0;
      l.acc_e[0] = x;
      l.acc_e[1] = INF;
      l.creq = r;
      if (in_reset_at(x + 1)) begin
        l.lost_ok = 1;
        l.lost_until = x + 60;
        r.lost = 1;
      end
      q[dir][SRC_DECODER].push_back(l);
    endfunction

    function void evaluate(cfg_req r);
      cfg_expect e;
      e = new();
      creq_now = r;
      if ((r.addr >> 6) == 0) begin
        case (r.addr & 63)
          REG_STOP_INFO: begin
            e.name = "STOP_INFO";
            e.value = 32'(stop_id);
          end
          REG_RESERVE_WAIT: begin
            e.name = "RESERVE_WAIT";
            e.value = r.snap;
          end
          REG_QUEUE_STATUS: begin
            e.name = "QUEUE_STATUS";
            e.field(0, 7, queued_min(CW, r.x), queued_max(CW, r.x));
            e.field(16, 7, queued_min(CCW, r.x), queued_max(CCW, r.x));
          end
          REG_CFG_ERRORS: begin
            int lo;
            int hi;
            e.name = "CFG_ERRORS";
            cfg_errors.range(r.x + 1, r.x + 5, lo, hi);
            e.field(0, 16, lo, hi);
          end
          REG_SCRATCH: begin
            e.name = "SCRATCH";
            e.value = r.snap;
          end
          default: ;
        endcase
      end else begin
        sl[r.port].reg_expect(r.x, r.addr & 63, e);
      end
      r.exp = e;
      r.evaluated = 1;
    endfunction

    // checks what the header and data can show at once; the value waits for evaluation
    function void check_cfg_response(cfg_req r);
      beat_s o;
      o = r.resp;
      if (o.data[255:32] !== '0)
        fail($sformatf("configuration response to %02h has data above bit 31: %h", r.addr, o.data[255:32]));
      if (o.check_lo !== ecc_encode(o.data[127:0]) || o.check_hi !== ecc_encode(o.data[255:128]))
        fail($sformatf("configuration response to %02h has wrong check bits", r.addr));
      if (r.evaluated) finish_cfg(r);
    endfunction

    function void finish_cfg(cfg_req r);
      cfg_result res;
      if (r.refused && r.resp.data[31:0] !== 32'd0)
        fail($sformatf("refused configuration request to %02h answered with data %08h", r.addr, r.resp.data[31:0]));
      if (trace) $display("TRACE %0d: answer %08h%s to %s of %02h port %0d, expected %s", r.resp_e, r.resp.data[31:0],
                          r.resp.poison ? " poisoned" : "", r.wr ? "write" : "read", r.addr, r.port,
                          r.refused ? "refusal" : r.exp.str());
      if (!r.refused) begin
        if (!r.exp.agrees(r.resp.data[31:0]))
          fail($sformatf("configuration %s of %02h (port %0d) answered %08h, expected %s",
                         r.wr ? "write" : "read", r.addr, r.port, r.resp.data[31:0], r.exp.str()));
        if ((r.addr >> 6) == 1 && (r.addr & 63) == REG_PORT_INFO) sl[r.port].learn_port_info(r.resp.data[31:0]);
      end
      res = new();
      res.src_stop = int'(r.req.src_stop);
      res.src_port = int'(r.req.src_port);
      res.seq = int'(r.req.cfg_seq);
      res.addr = r.addr;
      res.data = r.resp.data[31:0];
      res.poison = r.resp.poison;
      res.e = r.resp_e;
      res.x = r.x;
      results.push_back(res);
    endfunction

    // evaluate requests once every event of their read window is known
    function void cfg_step(int e);
      while (creqs.size() > 0) begin
        cfg_req r;
        r = creqs[0];
        if (!r.evaluated) begin
          if (e < r.x + 10) break;
          evaluate(r);
          if (r.observed) finish_cfg(r);
        end
        if (!r.observed && !(r.lost && e > r.x + 400)) break;
        void'(creqs.pop_front());
      end
    endfunction

    // ------------------------------------------------------------------------
    // ring, every cycle
    // ------------------------------------------------------------------------

    function void ring_in(int e, beat_s in_cw, beat_s in_ccw, bit stop_in_reset);
      hist[CW][e & 63] = in_cw;
      hist[CCW][e & 63] = in_ccw;
      hist_rst[e & 63] = stop_in_reset;
      hist_e[e & 63] = e;
    endfunction

    function void ring_out(int e, int d, beat_s o);
      int c;
      beat_s b;
      bit rst;
      bit rst_next;
      bit tol;
      bit to_me;
      bit data_me;
      bit cfg_me;
      bit rsp_me;
      bit must_take;
      bit must_pass;
      bit conflict;
      bit is_pass;
      bit is_ins;
      bit taken;
      bit free_slot;
      bit other_res;
      bit own_res;
      int p;
      int x;
      int r2c;

      c = e - 3;
      r2c = c + 1;
      if (hist_e[c & 63] != c) return;
      b = hist[d][c & 63];
      rst = hist_rst[c & 63];
      rst_next = (hist_e[(c + 1) & 63] == c + 1) ? hist_rst[(c + 1) & 63] : rst;
      tol = (e >= tol_lo && e <= tol_hi);
      if ($isunknown(o.valid) || $isunknown(o.res_flag)) begin
        if (!tol) fail($sformatf("dir %0d: ring output valid or res_flag unknown", d));
        return;
      end

      to_me = (b.valid === 1'b1) && int'(b.dest_stop) == stop_id;
      data_me = to_me && b.kind == 2'(KIND_DATA);
      cfg_me = to_me && (b.kind == 2'(KIND_CFG_WR) || b.kind == 2'(KIND_CFG_RD));
      rsp_me = to_me && b.kind == 2'(KIND_CFG_RSP);
      p = int'(b.dest_port);
      conflict = 0;
      if (cfg_me && d == CCW) begin
        beat_s w;
        w = hist[CW][c & 63];
        conflict = (w.valid === 1'b1) && int'(w.dest_stop) == stop_id
                   && (w.kind == 2'(KIND_CFG_WR) || w.kind == 2'(KIND_CFG_RD));
      end
      other_res = (b.res_flag === 1'b1) && int'(b.res_stop) != stop_id;
      own_res = (b.res_flag === 1'b1) && int'(b.res_stop) == stop_id;

      // A data beat for this stop is extracted under the slice's rx_hold in
      // reset and memory test too, so that its slot is freed. The slice
      // settles a held entry with it or drops it (beat_in).
      must_pass = (b.valid === 1'b1) && (!to_me || (cfg_me && conflict && !rst));
      must_take = rsp_me || (cfg_me && rst)
                  || (cfg_me && !conflict && !rst && !rst_next && !decoder_maybe_busy(c + 1));

      is_pass = (b.valid === 1'b1) && (o.valid === 1'b1) && same_except_res(o, b);
      is_ins = (o.valid === 1'b1) && !is_pass && int'(o.src_stop) == stop_id;

      if (tol) begin
        // ring reset: anything lost, passing beats may survive; a beat taken
        // before the reset's first cycle was taken for good
        if (data_me && !is_pass) begin
          x = takes_at_r1(p, d) ? c : c + 1;
          if (x < ring_k0) sl[p].beat_in(x, b);
        end
        if (is_ins) begin
          for (int s = 0; s < 5; s++) begin
            if (q[d][s].size() > 0 && masked_equal(o, q[d][s][0].b[q[d][s][0].sent], q[d][s][0].care[q[d][s][0].sent])) begin
              q[d][s][0].sent++;
              if (trace) $display("TRACE %0d: tolerated insertion dir %0d src %0d", e, d, s);
              if (q[d][s][0].sent >= q[d][s][0].nbeats) void'(q[d][s].pop_front());
              break;
            end
          end
        end
        open_src[d] = -1;
        return;
      end

      // transit figure
      if (is_pass) begin
        passes++;
        if (transit_max < 3) transit_max = 3;
      end else if (o.valid === 1'b1) begin
        for (int k = 1; k <= 8; k++) begin
          if (k != 3 && hist_e[(e - k) & 63] == e - k && same_except_res(o, hist[d][(e - k) & 63])
              && hist[d][(e - k) & 63].valid === 1'b1) begin
            if (k > transit_max) transit_max = k;
            break;
          end
        end
      end

      if (trace && (cfg_me || rsp_me)) $display("TRACE %0d: dir %0d request at R2 in cycle %0d %s, out %s", e, d, c + 1,
                                                beat_str(b), is_pass ? "passed" : "taken");
      if (must_pass && !is_pass) begin
        fail($sformatf("dir %0d: beat %s sampled at edge %0d did not pass; out %s", d, beat_str(b), c, beat_str(o)));
        return;
      end
      if (must_take && is_pass)
        fail($sformatf("dir %0d: beat %s sampled at edge %0d was not taken off the ring", d, beat_str(b), c));

      taken = (b.valid === 1'b1) && !is_pass;

      // slice extraction and rx_hold
      if (data_me) begin
        x = takes_at_r1(p, d) ? c : c + 1;
        sl[p].hold_decision(x, is_pass);
        if (is_pass) holds++;
        if (!is_pass) begin
          sl[p].beat_in(x, b);
          if (meas_on) meas_ext[d]++;
        end
      end

      // configuration decoder
      if (cfg_me && !rst && !rst_next && !conflict && !is_pass) cfg_take(c + 1, b);
      if (cfg_me && !rst && !conflict && is_pass) cfg_busy_passes++;
      if (other_res && taken) taken_reserved++;
      if (other_res && (b.valid !== 1'b1 || is_pass)) passed_reserved++;

      // insertion
      free_slot = ((b.valid !== 1'b1) || taken) && !other_res;
      if (is_ins) begin
        if (!free_slot)
          fail($sformatf("dir %0d: %s inserted into a slot that was not free (%s)", d, beat_str(o), beat_str(b)));
        if (o.res_flag !== 1'b0 || o.reserved !== 2'b00)
          fail($sformatf("dir %0d: inserted beat carries res_flag %0b reserved %0b", d, o.res_flag, o.reserved));
        match_insertion(d, o, r2c, e);
        if (own_res) held[d] = 0;
      end else if (!is_pass) begin
        if (o.valid === 1'b1) begin
          fail($sformatf("dir %0d: output %s is neither the passing beat %s nor an insertion", d, beat_str(o), beat_str(b)));
        end else begin
          if (other_res) begin
            if (o.res_flag !== 1'b1 || o.res_stop !== b.res_stop)
              fail($sformatf("dir %0d: reservation of stop %0d lost from an emptied slot", d, b.res_stop));
          end else if (o.res_flag !== 1'b0) begin
            fail($sformatf("dir %0d: empty slot leaves with res_flag set (stop %0d)", d, o.res_stop));
          end
          if (own_res) held[d] = 0;
          if (free_slot && ready_since(d) <= r2c)
            fail($sformatf("dir %0d: free slot in cycle %0d left empty while the queue held a beat since cycle %0d",
                           d, r2c, ready_since(d) - T_READY));
        end
      end else begin
        // passing beat: only the reservation fields may change
        if (other_res) begin
          if (o.res_flag !== 1'b1 || o.res_stop !== b.res_stop)
            fail($sformatf("dir %0d: reservation of stop %0d altered on a passing beat", d, b.res_stop));
        end else if (own_res) begin
          if (o.res_flag === 1'b0) held[d] = 0;
          else if (int'(o.res_stop) != stop_id) fail($sformatf("dir %0d: own reservation changed to stop %0d", d, o.res_stop));
        end else if (o.res_flag === 1'b1) begin
          int rwmin;
          int since;
          if (int'(o.res_stop) != stop_id)
            fail($sformatf("dir %0d: passing beat got a reservation for stop %0d", d, o.res_stop));
          if (held[d])
            fail($sformatf("dir %0d: second reservation made while one is held", d));
          rwmin = rw_at(r2c, 0);
          since = imax(last_ins[d], oldest_accept(d));
          if (oldest_accept(d) == INF)
            fail($sformatf("dir %0d: reservation made with nothing queued in that direction", d));
          else if (r2c - since < rwmin - 2)
            fail($sformatf("dir %0d: reservation in cycle %0d, only %0d cycles after the head could start waiting (RESERVE_WAIT %0d)",
                           d, r2c, r2c - since, rwmin));
          held[d] = 1;
          held_e[d] = r2c;
          reservations++;
        end else if (!held[d]) begin
          int rs;
          rs = ready_since(d);
          if (rs <= r2c && r2c - imax(last_ins[d], rs) >= rw_at(r2c, 1) + RES_SLACK)
            fail($sformatf("dir %0d: head waiting since cycle %0d, but no reservation on the passing beat in cycle %0d",
                           d, imax(last_ins[d], rs), r2c));
        end
      end

      // at least one slot per ring loop once a reservation is due
      begin
        int rs;
        rs = ready_since(d);
        if (rs <= r2c && r2c - imax(last_ins[d], rs) > rw_at(r2c, 1) + LOOP_SLOTS + 12 && !starve_reported[d]) begin
          fail($sformatf("dir %0d: queue head not inserted within RESERVE_WAIT plus one ring loop (waiting since %0d)",
                         d, imax(last_ins[d], rs)));
          starve_reported[d] = 1;
        end
      end
    endfunction

    function int rx_accepted();
      int n;
      n = 0;
      foreach (sl[p]) n += sl[p].acc_beats;
      return n;
    endfunction

    function int rx_delivered();
      int n;
      n = 0;
      foreach (sl[p]) n += sl[p].dlv_beats;
      return n;
    endfunction

    function int cresp_latency_max();
      int m;
      m = 0;
      foreach (sl[p]) m = imax(m, sl[p].lat_max);
      return m;
    endfunction

    function int cresp_latency_count();
      int m;
      m = 0;
      foreach (sl[p]) m += sl[p].lat_count;
      return m;
    endfunction

    function int egress_pending();
      return pending_lines(CW) + pending_lines(CCW);
    endfunction
  endclass

endpackage
