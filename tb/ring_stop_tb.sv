// ============================================================================
// ring_stop_tb.sv  Self-checking top-level testbench of the ring stop
// ============================================================================
`timescale 1ns / 1ps

// ============================================================================
// Clock gate activity
// ============================================================================

// Filled by tb/clock_gate_monitor.sv, which the simulator's file list adds
// and the sign-off bench leaves out; without it no gate is watched.
package clock_gate_activity_pkg;

  string       gate_name [$];
  int unsigned gate_edges [$];

  function automatic int gate_register(string name);
    gate_name.push_back(name);
    gate_edges.push_back(0);
    return gate_name.size() - 1;
  endfunction

endpackage

package ring_stop_tb_pkg;

  import rdr_reference_pkg::*;

  typedef struct {
    beat_s b;
    int    t;
    int    id;
  } inject_t;

  typedef struct {
    beat_s b0;
    beat_s b1;
    bit    two;
    int    rel;
  } line_t;

  typedef struct {
    bit          active;
    bit          manual;
    logic [15:0] tag;
    int          code;
    int          t_beats;
    int          t_resp;
    int          resp_wait;
    int          beat_wait;
    bit          beats_sent;
    bit          resp_sent;
    bit          after;
    int          side;
    int          err [2];
    bit          reversed;
    int          route;
    int          grant_e;
  } txn_t;

  typedef struct {
    logic [15:0] tag;
    int          code;
    int          t;
  } resp_t;

  // Everything runs in this class: Verilator keeps class methods out of line,
  // where module tasks would be inlined into one very large function.
  class bench_env;

    // ========================================================================
    // Run state
    // ========================================================================

    string   test_name;
    int      seed;
    real     period_ns;
    int      max_cycles;
    event    tick;
    int      E;
    int      sid;
    bit      live;
    bit      started;
    bit      done;
    stop_ref model;

    // pins driven for the next rising edge
    bit           d_rst_n;
    bit           d_ring_rst_n;
    bit           d_mbist_mode;
    bit           d_mbist_start;
    beat_s        d_ring_in [2];
    bit           d_cresp_valid [2];
    logic [15:0]  d_cresp_tag [2];
    logic [1:0]   d_cresp_code [2];
    bit           d_eg_valid [4];
    logic [255:0] d_eg_data [4];
    logic [15:0]  d_eg_tag [4];
    bit           d_eg_poison [4];
    bit           d_ing_ready [4];
    bit           d_tag_valid [4];

    // pins observed before the next rising edge
    beat_s        out_b [2];
    bit           o_eg_ready [4];
    bit           o_ing_valid [4];
    int           o_ing_line [4];
    bit           o_ing_beat [4];
    logic [255:0] o_ing_data [4];
    bit           o_ing_poison [4];
    bit           o_tag_ready [4];
    logic [15:0]  o_tag_id [4];
    bit           o_unknown [4];
    logic         o_mbist_done;
    logic         o_mbist_fail;

    // reset requests and history
    bit      rst_n_req;
    bit      ring_rst_n_req;
    bit      mbist_mode_req;
    bit      mbist_start_req;
    bit      rst_n_prev;
    bit      ring_rst_n_prev;
    int      rst_k0;
    int      rst_k;
    int      ring_k0;
    int      ring_k;
    bit      mbist_entered;

    // ------------------------------------------------------------------------
    // rest of the ring: 33 slots per direction from this stop's output back to its input
    // ------------------------------------------------------------------------

    beat_s   ring [2][64];
    bit      mid_active [2][16];
    beat_s   mid_beat [2][16];
    bit      env_res [2][16];
    int      env_res_pct;
    inject_t inj_q [2][$];
    int      inj_arrival [int];
    int      inj_ids;
    line_t   pool [2][$];
    line_t   stop_q [2][16][$];
    int      fill_pct;
    bit      saturate;
    bit      saturate_dir [2];
    bit      blackout;
    int      serial;
    int      pool_min_hop;

    // ------------------------------------------------------------------------
    // responder: one transaction per granted tag
    // ------------------------------------------------------------------------

    txn_t    txn [4][64];
    resp_t   rq [2][$];
    bit      resp_hold;
    int      code_w [4];
    int      swap_pct;
    int      rdelay_lo;
    int      rdelay_hi;
    int      bdelay_lo;
    int      bdelay_hi;
    int      err_pct;
    int      route_inj_pct;
    bit      peak_mode;
    bit      auto_resp;

    // ------------------------------------------------------------------------
    // core agents
    // ------------------------------------------------------------------------

    int           tag_mode [4];
    int           tag_period [4];
    int           tag_next [4];
    int           tag_left [4];
    bit           tag_hold [4];
    int           grants [4];
    logic [15:0]  last_tag [4];
    int           last_grant_e [4];

    int           eg_mode [4];
    int           eg_period [4];
    int           eg_next [4];
    int           eg_dest_mode [4];
    int           eg_gap_pct [4];
    int           eg_rot [4];
    int           eg_dir_toggle [4];
    int           eg_poison_pct;
    bit           eg_hold_b1 [4];
    bit           eg_busy [4];
    bit           eg_pending [4];
    int           eg_bi [4];
    int           eg_gap [4];
    logic [255:0] eg_d [4][2];
    bit           eg_p [4][2];
    logic [15:0]  eg_t [4];
    line_t        eg_script [4][$];
    logic [15:0]  eg_script_tag [4][$];
    int           eg_lines_sent [4];
    int           rot_hops [12];

    int           ing_mode [4];
    int           ing_pct [4];

    // SRAM activity baseline
    int unsigned  base_w256;
    int unsigned  base_r256;
    int unsigned  base_w21;
    int unsigned  base_r21;
    int unsigned  base_en256;
    int unsigned  base_en21;
    int           base_acc;
    int           base_dlv;
    bit           sram_counted;

    int           meas_from;
    int           meas_to;
    int unsigned  trace_writes;
    int           cfg_seq_next;
    localparam int RETRY_TRIALS = 20;
    localparam int RATE_LINES   = 64;
    localparam int WAKE_CYCLES  = 1;
    localparam int FULL_LINES   = 72;

    // egress rate and wake measurements
    bit           rate_on;
    int           rate_first [4];
    int           rate_last [4];
    int           rate_beats [4];
    int           wake_egress [4];
    int           wake_tag [4];
    logic [15:0]  taken_tags [$];

    // clock gate activity since the last mark
    int unsigned  gate_base [$];
    int           gate_lines_base [2];
    int           gate_beat0 [4];
    int           gate_beats [4];
    int           gate_cuts;

    function new();
      rot_hops = '{1, 7, 2, 8, 3, 9, 4, 10, 5, 11, 6, 6};
      for (int d = 0; d < 2; d++) d_ring_in[d] = '0;
      ring_clear();
      default_policy();
      ecc_init();
    endfunction

    // ========================================================================
    // Helpers
    // ========================================================================

    function int hop_stop(int d, int j);
      return (d == CW) ? (sid + j) % STOPS : (sid - j + STOPS) % STOPS;
    endfunction

    function logic [15:0] mk_tag(int g, int stop, int port, int ln);
      return {4'(g), 4'(stop), 2'(port), 6'(ln)};
    endfunction

    function logic [255:0] fresh_data();
      logic [255:0] v;
      v = rnd256();
      serial++;
      v[31:0] = 32'(serial);
      return v;
    endfunction

    // error kinds: 0 none, 1 data bit, 2 check bit, 3 two data bits in one half,
    // 4 data and check bit in one half, 5 one data bit in each half, 6 poison, 7 poison and data bit
    function beat_s add_error(beat_s b, int kind);
      int half;
      int i;
      int j;
      half = urange(0, 1);
      case (kind)
        1: begin
          i = urange(0, 255);
          b.data[i] = ~b.data[i];
        end
        2: begin
          i = urange(0, 8);
          if (half == 0) b.check_lo[i] = ~b.check_lo[i];
          else b.check_hi[i] = ~b.check_hi[i];
        end
        3: begin
          i = urange(0, 127);
          j = (i + urange(1, 126)) % 128;
          b.data[128 * half + i] = ~b.data[128 * half + i];
          b.data[128 * half + j] = ~b.data[128 * half + j];
        end
        4: begin
          i = urange(0, 127);
          j = urange(0, 8);
          b.data[128 * half + i] = ~b.data[128 * half + i];
          if (half == 0) b.check_lo[j] = ~b.check_lo[j];
          else b.check_hi[j] = ~b.check_hi[j];
        end
        5: begin
          i = urange(0, 127);
          j = urange(128, 255);
          b.data[i] = ~b.data[i];
          b.data[j] = ~b.data[j];
        end
        6: b.poison = 1'b1;
        7: begin
          i = urange(0, 255);
          b.data[i] = ~b.data[i];
          b.poison = 1'b1;
        end
        default: ;
      endcase
      return b;
    endfunction

    function beat_s data_beat(logic [15:0] tag, int bi, int src, int err);
      beat_s b;
      b = '0;
      b.valid = 1'b1;
      b.kind = 2'(KIND_DATA);
      b.dest_stop = tag[11:8];
      b.dest_port = tag[7:6];
      b.line = tag[5:0];
      b.gen = tag[15:12];
      b.beat = 1'(bi);
      b.src_stop = 4'(src);
      b.src_port = 2'(urange(0, 3));
      b.cfg_addr = 8'(rnd());
      b.cfg_seq = 4'(rnd());
      b.data = fresh_data();
      b = with_check(b);
      return add_error(b, err);
    endfunction

    function int other_stop();
      return (sid + urange(1, STOPS - 1)) % STOPS;
    endfunction

    // a beat for the stop m hops downstream, which passes this stop on its way
    function beat_s filler(int d, int s, int m, int bi, int kind);
      beat_s b;
      b.data = fresh_data();
      b.check_lo = 9'(rnd());
      b.check_hi = 9'(rnd());
      b.valid = 1'b1;
      b.kind = 2'(kind);
      b.dest_stop = 4'(hop_stop(d, m));
      b.dest_port = 2'(rnd());
      b.line = 6'(rnd());
      b.gen = 4'(rnd());
      b.beat = 1'(bi);
      b.src_stop = 4'(s);
      b.src_port = 2'(rnd());
      b.poison = 1'(rnd());
      b.res_flag = 1'b0;
      b.res_stop = 4'(rnd());
      b.cfg_addr = 8'(rnd());
      b.cfg_seq = 4'(rnd());
      b.reserved = 2'(rnd());
      return b;
    endfunction

    // ========================================================================
    // Rest of the ring
    // ========================================================================

    // next beat that stop s at hop j puts into a free slot, if any
    function bit env_take(int d, int j, int s, int e, output beat_s nb);
      nb = '0;
      if (j == 11 && inj_q[d].size() > 0 && inj_q[d][0].t <= e + 3) begin
        nb = inj_q[d][0].b;
        inj_arrival[inj_q[d][0].id] = e + 3;
        void'(inj_q[d].pop_front());
        return 1;
      end
      if (mid_active[d][s]) begin
        nb = mid_beat[d][s];
        mid_active[d][s] = 0;
        return 1;
      end

      // free slots are left to the injecting stop while it has a beat due
      if (j < 11 && inj_q[d].size() > 0 && inj_q[d][0].t <= e + 3 * (12 - j)) return 0;
      if (stop_q[d][s].size() > 0 && stop_q[d][s][0].rel <= e) begin
        line_t l;
        l = stop_q[d][s].pop_front();
        nb = l.b0;
        if (l.two) begin
          mid_beat[d][s] = l.b1;
          mid_active[d][s] = 1;
        end
        return 1;
      end
      if (j >= pool_min_hop && pool[d].size() > 0 && pool[d][0].rel <= e) begin
        line_t l;
        l = pool[d].pop_front();
        nb = l.b0;
        if (l.two) begin
          mid_beat[d][s] = l.b1;
          mid_active[d][s] = 1;
        end
        return 1;
      end
      // each of the ten hops that can send fillers adds about a tenth of fill_pct
      if (j >= 2 && (saturate || saturate_dir[d] || int'(rnd() % 1000) < fill_pct)) begin
        int m;
        int kind;
        m = (saturate || saturate_dir[d]) ? 1 : urange(1, j - 1);
        kind = chance(80) ? KIND_DATA : urange(1, 3);
        nb = filler(d, s, m, 0, kind);
        if (kind == KIND_DATA) begin
          mid_beat[d][s] = filler(d, s, m, 1, kind);
          mid_beat[d][s].dest_stop = nb.dest_stop;
          mid_beat[d][s].dest_port = nb.dest_port;
          mid_beat[d][s].line = nb.line;
          mid_beat[d][s].gen = nb.gen;
          mid_active[d][s] = 1;
        end
        return 1;
      end
      return 0;
    endfunction

    function void hop_step(int d, int j, int e);
      int    idx;
      int    s;
      beat_s b;
      beat_s nb;
      bit    own;
      idx = (e - 3 * (j - 1)) & 63;
      s = hop_stop(d, j);
      b = ring[d][idx];
      if (blackout) begin
        ring[d][idx] = '0;
        return;
      end
      if (b.valid === 1'b1 && (int'(b.dest_stop) == s || (j == 1 && int'(b.dest_stop) >= STOPS))) b.valid = 1'b0;
      if (b.valid === 1'b1 && b.res_flag !== 1'b1 && !env_res[d][s] && int'(b.dest_stop) != s && chance(env_res_pct)) begin
        b.res_flag = 1'b1;
        b.res_stop = 4'(s);
        env_res[d][s] = 1;
      end
      // An injection due now takes the place of a filler, or of a data beat for
      // this stop that is sent again later, so that runs can place beats at exact edges.
      if (j == 11 && inj_q[d].size() > 0 && inj_q[d][0].t <= e + 3 && b.valid === 1'b1 && b.res_flag !== 1'b1
          && int'(b.src_stop) != sid && (int'(b.dest_stop) != sid || b.kind == 2'(KIND_DATA))) begin
        if (int'(b.dest_stop) == sid) begin
          line_t l;
          l.b0 = b;
          l.two = 0;
          l.rel = e;
          pool[d].push_front(l);
        end
        b = inj_q[d][0].b;
        inj_arrival[inj_q[d][0].id] = e + 3;
        void'(inj_q[d].pop_front());
      end
      if (b.valid !== 1'b1 && (b.res_flag !== 1'b1 || int'(b.res_stop) == s)) begin
        own = (b.res_flag === 1'b1);
        if (env_take(d, j, s, e, nb)) b = nb;
        b.res_flag = 1'b0;
        if (own) env_res[d][s] = 0;
      end
      ring[d][idx] = b;
    endfunction

    function void ring_clear();
      for (int d = 0; d < 2; d++) begin
        for (int i = 0; i < 64; i++) ring[d][i] = '0;
        for (int s = 0; s < STOPS; s++) begin
          mid_active[d][s] = 0;
          env_res[d][s] = 0;
        end
      end
    endfunction

    // ========================================================================
    // Responder
    // ========================================================================

    function int pick_code();
      int total;
      int r;
      total = code_w[0] + code_w[1] + code_w[2] + code_w[3];
      r = urange(0, total - 1);
      for (int c = 0; c < 4; c++) begin
        if (r < code_w[c]) return c;
        r -= code_w[c];
      end
      return 3;
    endfunction

    function int pick_err();
      if (!chance(err_pct)) return 0;
      return urange(1, 7);
    endfunction

    function void new_txn(int p, logic [15:0] tag, int e);
      int ln;
      ln = int'(tag[5:0]);
      txn[p][ln] = '{default: 0};
      txn[p][ln].active = 1;
      txn[p][ln].tag = tag;
      txn[p][ln].grant_e = e;
      txn[p][ln].side = urange(0, 1);
      txn[p][ln].route = chance(route_inj_pct) ? 1 : 0;
      txn[p][ln].t_beats = INF;
      txn[p][ln].t_resp = INF;
      if (!auto_resp) begin
        txn[p][ln].manual = 1;
        return;
      end
      if (peak_mode) begin
        txn[p][ln].code = 3;
        txn[p][ln].t_beats = e + 1;
        txn[p][ln].t_resp = e + 96;
        txn[p][ln].route = 1;
        txn[p][ln].side = p % 2;
        return;
      end
      txn[p][ln].code = pick_code();
      txn[p][ln].err[0] = pick_err();
      txn[p][ln].err[1] = pick_err();
      txn[p][ln].reversed = chance(swap_pct);
      txn[p][ln].resp_wait = urange(rdelay_lo, rdelay_hi);
      txn[p][ln].beat_wait = urange(bdelay_lo, bdelay_hi);
      case (txn[p][ln].code)
        0: txn[p][ln].t_resp = e + txn[p][ln].resp_wait;
        2: begin
          txn[p][ln].after = !chance(swap_pct);
          if (txn[p][ln].after) txn[p][ln].t_resp = e + txn[p][ln].resp_wait;
          else txn[p][ln].t_beats = e + txn[p][ln].beat_wait;
        end
        default: begin
          txn[p][ln].after = (txn[p][ln].code == 3) && chance(swap_pct);
          if (txn[p][ln].after) txn[p][ln].t_resp = e + txn[p][ln].resp_wait;
          else txn[p][ln].t_beats = e + txn[p][ln].beat_wait;
        end
      endcase
    endfunction

    function void send_line(logic [15:0] tag, int err0, int err1, bit reversed, int route, int e);
      beat_s b0;
      beat_s b1;
      line_t l;
      int    d;
      int    src;
      src = other_stop();
      b0 = data_beat(tag, 0, src, err0);
      b1 = data_beat(tag, 1, src, err1);
      b1.src_port = b0.src_port;
      d = (pool[CW].size() + inj_q[CW].size() <= pool[CCW].size() + inj_q[CCW].size()) ? CW : CCW;
      if (route == 1) begin
        void'(inject_beat(d, reversed ? b1 : b0, e));
        void'(inject_beat(d, reversed ? b0 : b1, e));
      end else begin
        l.b0 = reversed ? b1 : b0;
        l.b1 = reversed ? b0 : b1;
        l.two = 1;
        l.rel = e;
        pool[d].push_back(l);
      end
    endfunction

    // returns an id under which inj_arrival records the edge the beat reached this stop
    function int inject_beat(int d, beat_s b, int t);
      inject_t it;
      it.b = b;
      it.t = t;
      it.id = ++inj_ids;
      inj_q[d].push_back(it);
      return it.id;
    endfunction

    // a run that needs a beat at an exact edge fails if the bench missed it
    function void expect_arrival(int id, int t, string what);
      if (!inj_arrival.exists(id)) fail($sformatf("bench: %s never reached the stop", what));
      else if (inj_arrival[id] != t) fail($sformatf("bench: %s reached the stop at edge %0d, not %0d", what, inj_arrival[id], t));
    endfunction

    function void queue_resp(logic [15:0] tag, int code, int side, int t);
      resp_t r;
      r.tag = tag;
      r.code = code;
      r.t = t;
      rq[side].push_back(r);
    endfunction

    function void responder_step(int e);
      for (int p = 0; p < 4; p++) begin
        for (int ln = 0; ln < 64; ln++) begin
          if (!txn[p][ln].active || txn[p][ln].manual) continue;
          if (!txn[p][ln].beats_sent && txn[p][ln].code != 0 && txn[p][ln].t_beats <= e) begin
            send_line(txn[p][ln].tag, txn[p][ln].err[0], txn[p][ln].err[1], txn[p][ln].reversed, txn[p][ln].route, e);
            txn[p][ln].beats_sent = 1;
          end
          if (!txn[p][ln].resp_sent && txn[p][ln].t_resp == INF && !txn[p][ln].after && txn[p][ln].beats_sent
              && txn[p][ln].code != 0) begin
            line_rec r;
            r = model.sl[p].lines[ln];
            if (r.state != L_WAIT || (r.got[0] && r.got[1])) txn[p][ln].t_resp = e + txn[p][ln].resp_wait;
          end
          if (!txn[p][ln].resp_sent && txn[p][ln].t_resp <= e) begin
            queue_resp(txn[p][ln].tag, txn[p][ln].code, txn[p][ln].side, txn[p][ln].t_resp);
            txn[p][ln].resp_sent = 1;
            if (txn[p][ln].after) txn[p][ln].t_beats = e + txn[p][ln].beat_wait;
          end
          if (txn[p][ln].resp_sent && (txn[p][ln].beats_sent || txn[p][ln].code == 0)) txn[p][ln].active = 0;
        end
      end
    endfunction

    function int txns_active();
      int n;
      n = 0;
      for (int p = 0; p < 4; p++) for (int ln = 0; ln < 64; ln++) if (txn[p][ln].active && !txn[p][ln].manual) n++;
      return n;
    endfunction

    // ========================================================================
    // Core egress lines
    // ========================================================================

    function logic [15:0] egress_tag_for(int p);
      int hop;
      int ln;
      ln = urange(0, 63);
      case (eg_dest_mode[p])
        0: begin
          hop = rot_hops[eg_rot[p] % 12];
          if (hop == 6) ln = (ln & 62) | (((eg_rot[p] % 12) == 11) ? 1 : 0);
          eg_rot[p]++;
        end
        1: begin
          eg_dir_toggle[p] = 1 - eg_dir_toggle[p];
          hop = (eg_dir_toggle[p] == 0) ? urange(1, 6) : urange(6, 11);
          if (hop == 6) ln = (ln & 62) | eg_dir_toggle[p];
        end
        3: hop = urange(1, 11);
        default: hop = urange(0, 11);
      endcase
      return mk_tag(int'(rnd() % 16), (sid + hop) % STOPS, urange(0, 3), ln);
    endfunction

    function void egress_start(int p);
      if (eg_script[p].size() > 0) begin
        line_t l;
        l = eg_script[p].pop_front();
        eg_t[p] = eg_script_tag[p].pop_front();
        eg_d[p][0] = l.b0.data;
        eg_d[p][1] = l.b1.data;
        eg_p[p][0] = l.b0.poison;
        eg_p[p][1] = l.b1.poison;
      end else begin
        eg_t[p] = egress_tag_for(p);
        eg_d[p][0] = fresh_data();
        eg_d[p][1] = fresh_data();
        eg_p[p][0] = chance(eg_poison_pct);
        eg_p[p][1] = chance(eg_poison_pct);
      end
      eg_busy[p] = 1;
      eg_bi[p] = 0;
      eg_gap[p] = 0;
    endfunction

    // ========================================================================
    // Every cycle at the falling edge: decide, check, drive
    // ========================================================================

    function void step();
      bit          tag_xfer [4];
      bit          eg_xfer;
      bit          in_rst;
      int          c;

      now_edge = E;
      c = E - 1;

      // SRAM accounting starts once reset has acted
      // The SRAM pins come from registers that the reset register clears at
      // edge 2, so an access at edge 1 or 2 comes from the power-up state.
      // Every access from edge 3 on is counted, through the rest of the
      // power-up reset included.
      if (started && !sram_counted) begin
        sram_mark();
        sram_counted = 1;
      end

      // resets for this edge
      d_rst_n = rst_n_req;
      d_ring_rst_n = ring_rst_n_req;
      d_mbist_mode = mbist_mode_req;
      d_mbist_start = mbist_start_req;
      in_rst = !rst_n_req || mbist_mode_req;

      // core ports while the logic behind them is in reset
      if (started) begin
        for (int p = 0; p < 4; p++) begin
          if (o_eg_ready[p] && ((c >= rst_k0 && c < rst_k) || (c >= ring_k0 + 1 && c <= ring_k)))
            fail($sformatf("core %0d: egress_ready high in reset, cycle %0d", p, c));
          if (c > rst_k && o_unknown[p]) fail($sformatf("core %0d: handshake output unknown", p));
        end
        if (!mbist_entered && c > rst_k && (o_mbist_done !== 1'b0 || o_mbist_fail !== 1'b0))
          fail("mbist_done or mbist_fail not low in functional mode");
      end

      // ingress ready and the ingress port's checks
      for (int p = 0; p < 4; p++) begin
        case (ing_mode[p])
          0: d_ing_ready[p] = 1'b1;
          1: d_ing_ready[p] = chance(ing_pct[p]);
          default: d_ing_ready[p] = 1'b0;
        endcase
        if (started)
          model.sl[p].ingress_cycle(c, o_ing_valid[p], o_ing_line[p], o_ing_beat[p], o_ing_data[p],
                                    o_ing_poison[p], d_ing_ready[p]);
      end

      // tag requests
      for (int p = 0; p < 4; p++) begin
        bit want;
        case (tag_mode[p])
          1: want = 1;
          2: want = (E >= tag_next[p]);
          3: want = (tag_left[p] > 0);
          default: want = 0;
        endcase
        if (tag_hold[p]) want = 1;
        d_tag_valid[p] = want;
        tag_xfer[p] = want && o_tag_ready[p];
        tag_hold[p] = want && !tag_xfer[p];
        if (started) model.sl[p].tag_cycle(c, want, o_tag_ready[p]);
        if (tag_xfer[p]) begin
          if (wake_tag[p] < 0) wake_tag[p] = E;
          grants[p]++;
          last_tag[p] = o_tag_id[p];
          last_grant_e[p] = E;
          if (tag_mode[p] == 2) tag_next[p] = E + tag_period[p];
          if (tag_mode[p] == 3) tag_left[p]--;
          if (started) model.sl[p].grant(E, o_tag_id[p]);
          new_txn(p, o_tag_id[p], E);
        end
      end

      // core egress
      for (int p = 0; p < 4; p++) begin
        eg_xfer = 0;
        if (!eg_busy[p]) begin
          bit go;
          case (eg_mode[p])
            1: go = 1;
            2: go = (E >= eg_next[p]);
            3: go = (eg_script[p].size() > 0);
            default: go = 0;
          endcase
          if (go) begin
            egress_start(p);
            if (eg_mode[p] == 2) eg_next[p] = E + eg_period[p];
          end
        end
        if (eg_busy[p] && (eg_pending[p] || (eg_gap[p] == 0 && !(eg_bi[p] == 1 && eg_hold_b1[p])))) begin
          d_eg_valid[p] = 1'b1;
          d_eg_data[p] = eg_d[p][eg_bi[p]];
          d_eg_tag[p] = eg_t[p];
          d_eg_poison[p] = eg_p[p][eg_bi[p]];
          eg_xfer = o_eg_ready[p];
          eg_pending[p] = !eg_xfer;
        end else begin
          d_eg_valid[p] = 1'b0;
          eg_pending[p] = 0;
          if (eg_gap[p] > 0) eg_gap[p]--;
        end
        if (eg_xfer) begin
          if (started) model.egress_accept(E, p, eg_d[p][eg_bi[p]], eg_t[p], eg_p[p][eg_bi[p]]);
          if (eg_bi[p] == 0) gate_beat0[p]++;
          if (wake_egress[p] < 0) wake_egress[p] = E;
          if (rate_on) begin
            if (rate_beats[p] == 0) rate_first[p] = E;
            rate_last[p] = E;
            rate_beats[p]++;
          end
          if (int'(eg_t[p][11:8]) < STOPS) gate_beats[p]++;
          if (eg_bi[p] == 1) begin
            eg_busy[p] = 0;
            eg_lines_sent[p]++;
          end else begin
            eg_bi[p] = 1;
            if (chance(eg_gap_pct[p])) eg_gap[p] = urange(1, 4);
          end
        end
      end

      // combined responses, the outer edge first for each slice
      for (int s = 0; s < 2; s++) begin
        d_cresp_valid[s] = 0;
        d_cresp_tag[s] = '0;
        d_cresp_code[s] = '0;
        if (!resp_hold && rq[s].size() > 0 && rq[s][0].t <= E) begin
          resp_t r;
          r = rq[s].pop_front();
          d_cresp_valid[s] = 1;
          d_cresp_tag[s] = r.tag;
          d_cresp_code[s] = 2'(r.code);
        end
      end
      if (started) begin
        for (int p = 0; p < 4; p++) begin
          int outer;
          outer = p % 2;
          if (d_cresp_valid[outer]) model.sl[p].response(E, d_cresp_tag[outer], int'(d_cresp_code[outer]), 0);
          if (d_cresp_valid[1 - outer]) model.sl[p].response(E, d_cresp_tag[1 - outer], int'(d_cresp_code[1 - outer]), 1);
        end
      end
      responder_step(E);

      // rest of the ring: record this stop's output, let the other stops act, feed the input
      for (int d = 0; d < 2; d++) begin
        beat_s o;
        o = out_b[d];
        if (o.valid !== 1'b1) o = '0;
        if (o.res_flag !== 1'b1) o.res_flag = 1'b0;
        ring[d][E & 63] = o;
        for (int j = 1; j <= 11; j++) hop_step(d, j, E);
        d_ring_in[d] = ring[d][(E - 33) & 63];
      end

      if (trace && sram_activity_pkg::writes_64x256 != trace_writes) begin
        $display("TRACE %0d: %0d SRAM writes", E, sram_activity_pkg::writes_64x256 - trace_writes);
        trace_writes = sram_activity_pkg::writes_64x256;
      end

      // model of the ring
      model.ring_in(E, d_ring_in[CW], d_ring_in[CCW], in_rst);
      if (started) begin
        model.ring_out(E, CW, out_b[CW]);
        model.ring_out(E, CCW, out_b[CCW]);
        for (int p = 0; p < 4; p++) model.sl[p].judge_holds();
        model.purge_lost(E);
        model.cfg_step(E);
      end

      // reset edges
      if (!rst_n_req && rst_n_prev) begin
        gate_cuts++;
        rst_k0 = E;
        rst_k = INF;
        model.reset_begin(E);
        for (int p = 0; p < 4; p++) begin
          eg_busy[p] = 0;
          eg_pending[p] = 0;
          eg_hold_b1[p] = 0;
          tag_hold[p] = 0;
        end
      end
      if (rst_n_req && !rst_n_prev) begin
        if (mbist_mode_req) begin
          model.gen_advance(E);
        end else begin
          rst_k = E;
          model.reset_end(E);
          mbist_entered = 0;
        end
      end
      if (mbist_mode_req && !rst_n_req) mbist_entered = 1;
      if (!ring_rst_n_req && ring_rst_n_prev) begin
        ring_k0 = E;
        ring_k = INF;
        ring_clear();
        for (int d = 0; d < 2; d++) begin
          pool[d].delete();
          inj_q[d].delete();
          for (int st = 0; st < STOPS; st++) stop_q[d][st].delete();
        end
        model.ring_reset(E, INF);
      end
      if (ring_rst_n_req && !ring_rst_n_prev) begin
        ring_k = E;
        model.tol_hi = E + 3;
        gate_mark();
      end
      if (!rst_n_req && !ring_rst_n_req) model.full_reset(E);
      blackout = !ring_rst_n_req;
      rst_n_prev = rst_n_req;
      ring_rst_n_prev = ring_rst_n_req;

      if (n_errors >= 20 && !done) finish_run();
    endfunction

    // ========================================================================
    // Test steps

    function void phase(string what);
      if (trace) $display("PHASE %0d: %s", E, what);
    endfunction

    task wait_cycles(int n);
      repeat (n) @(tick);
    endtask

    task power_up();
      rst_n_req = 0;
      ring_rst_n_req = 0;
      mbist_mode_req = 0;
      mbist_start_req = 0;
      rst_n_prev = 0;
      ring_rst_n_prev = 0;
      rst_k0 = 0;
      rst_k = INF;
      ring_k0 = 0;
      ring_k = INF;
      model.ring_reset(0, INF);
      wait_cycles(2);
      started = 1;
      wait_cycles(6);
      ring_rst_n_req = 1;
      wait_cycles(4);
      rst_n_req = 1;
      wait_cycles(2);
    endtask

    // configuration access from another stop; returns the answer

    // a request whose answer nobody waits for
    function void cfg_send(bit wr, int port, int addr, logic [31:0] wdata, int err);
      beat_s b;
      b = cfg_request(wr, port, addr, wdata, err, other_stop(), urange(0, 3));
      void'(inject_beat(urange(0, 1), b, E));
    endfunction

    function beat_s cfg_request(bit wr, int port, int addr, logic [31:0] wdata, int err, int src, int srcp);
      beat_s b;
      b = '0;
      b.valid = 1'b1;
      b.kind = wr ? 2'(KIND_CFG_WR) : 2'(KIND_CFG_RD);
      b.dest_stop = 4'(sid);
      b.dest_port = 2'((port < 0) ? urange(0, 3) : port);
      b.cfg_addr = 8'(addr);
      b.cfg_seq = 4'(cfg_seq_next);
      cfg_seq_next = (cfg_seq_next + 1) % 16;
      b.src_stop = 4'(src);
      b.src_port = 2'(srcp);
      b.data = '0;
      b.data[31:0] = wdata;
      b = with_check(b);
      if (err == 1) begin
        int i;
        i = urange(0, 40);
        b.data[i] = ~b.data[i];
      end
      if (err == 2) b = add_error(b, 3);
      if (err == 3) b = add_error(b, 2);
      if (err == 4) begin
        int i;
        i = urange(128, 255);
        b.data[i] = ~b.data[i];
      end
      return b;
    endfunction

    task cfg_access(input bit wr, input int port, input int addr, input logic [31:0] wdata,
                    input int err, output logic [31:0] rdata, output bit poison);
      beat_s   b;
      int      seq;
      int      src;
      int      srcp;
      int      t0;
      bit      got;
      seq = cfg_seq_next;
      src = other_stop();
      srcp = urange(0, 3);
      b = cfg_request(wr, port, addr, wdata, err, src, srcp);
      void'(inject_beat(urange(0, 1), b, E));
      t0 = E;
      got = 0;
      rdata = '0;
      poison = 0;
      while (!got) begin
        @(tick);
        foreach (model.results[i]) begin
          if (model.results[i].src_stop == src && model.results[i].src_port == srcp && model.results[i].seq == seq
              && model.results[i].addr == addr && model.results[i].x > t0) begin
            rdata = model.results[i].data;
            poison = model.results[i].poison;
            model.results.delete(i);
            got = 1;
            break;
          end
        end
        if (!got && E > t0 + 3000) begin
          fail($sformatf("no answer to configuration %s of %02h", wr ? "write" : "read", addr));
          return;
        end
      end
    endtask

    task cfg_read(input int port, input int addr, output logic [31:0] v);
      bit poison;
      cfg_access(0, port, addr, '0, 0, v, poison);
      if (poison) fail($sformatf("read of %02h answered with poison", addr));
    endtask

    task cfg_write(input int port, input int addr, input logic [31:0] wd);
      logic [31:0] v;
      bit poison;
      cfg_access(1, port, addr, wd, 0, v, poison);
      if (poison) fail($sformatf("write of %02h answered with poison", addr));
    endtask

    task wait_drain_window();
      while (E < model.sl[0].drain_end + 4) @(tick);
    endtask

    task setup();
      logic [31:0] v;
      for (int p = 0; p < 4; p++) cfg_read(p, 8'h40, v);
      cfg_read(0, 8'h00, v);
      wait_drain_window();
    endtask

    task all_quiet();
      for (int p = 0; p < 4; p++) begin
        tag_mode[p] = 0;
        eg_mode[p] = (eg_script[p].size() > 0) ? 3 : 0;
      end
      fill_pct = 0;
      saturate = 0;
      env_res_pct = 0;
    endtask

    // what still keeps the bench from being drained, or an empty string
    function string drain_blocker();
      if (txns_active() > 0) return $sformatf("%0d transactions", txns_active());
      if (rq[0].size() > 0 || rq[1].size() > 0) return "responses queued";
      if (pool[CW].size() > 0 || pool[CCW].size() > 0) return "lines in the pool";
      if (inj_q[CW].size() > 0 || inj_q[CCW].size() > 0) return "beats to inject";
      for (int p = 0; p < 4; p++) begin
        if (eg_busy[p] || eg_script[p].size() > 0) return $sformatf("core %0d egress", p);
        if (model.sl[p].dq.size() > 0 || model.sl[p].cur_line >= 0) return $sformatf("port %0d deliveries", p);
      end
      if (model.egress_pending() > 0) return $sformatf("%0d egress lines expected", model.egress_pending());
      for (int d = 0; d < 2; d++) begin
        for (int i = 0; i < 64; i++) if (ring[d][i].valid === 1'b1) return $sformatf("ring beat %s", beat_str(ring[d][i]));
        for (int s = 0; s < STOPS; s++) if (mid_active[d][s] || stop_q[d][s].size() > 0) return $sformatf("stop %0d sending", s);
      end
      return "";
    endfunction

    task drain(int limit);
      int t0;
      all_quiet();
      for (int p = 0; p < 4; p++) ing_mode[p] = 0;
      t0 = E;
      while (drain_blocker() != "") begin
        @(tick);
        if (E > t0 + limit) begin
          fail($sformatf("not drained after %0d cycles: %s", limit, drain_blocker()));
          return;
        end
      end
      wait_cycles(40);
    endtask

    // take a tag on port p and return it
    task get_tag(int p, output logic [15:0] tag);
      int g0;
      int t0;
      g0 = grants[p];
      auto_resp = 0;
      tag_mode[p] = 3;
      tag_left[p] = 1;
      t0 = E;
      while (grants[p] == g0) begin
        @(tick);
        if (E > t0 + 600) begin
          fail($sformatf("core %0d: no tag granted", p));
          tag = '0;
          return;
        end
      end
      tag_mode[p] = 0;
      tag = last_tag[p];
    endtask

    task wait_got(int p, logic [15:0] tag, int limit);
      int t0;
      t0 = E;
      while (!(model.sl[p].lines[tag[5:0]].got[0] && model.sl[p].lines[tag[5:0]].got[1])) begin
        @(tick);
        if (E > t0 + limit) begin
          fail($sformatf("core %0d: beats of tag %04h not received", p, tag));
          return;
        end
      end
    endtask

    task wait_free(int p, int ln, int limit);
      int t0;
      t0 = E;
      while (model.sl[p].lines[ln].state != L_FREE) begin
        @(tick);
        if (E > t0 + limit) begin
          fail($sformatf("core %0d: line %0d not completed", p, ln));
          return;
        end
      end
    endtask

    // uncontended response-to-first-beat latency on port p
    task probe(int p);
      logic [15:0] tag;
      int ln;
      ing_mode[p] = 0;
      while (model.sl[p].dq.size() > 0 || model.sl[p].cur_line >= 0) @(tick);
      get_tag(p, tag);
      ln = int'(tag[5:0]);
      void'(inject_beat(urange(0, 1), data_beat(tag, 0, other_stop(), 0), E));
      void'(inject_beat(urange(0, 1), data_beat(tag, 1, other_stop(), 0), E));
      wait_got(p, tag, 400);
      wait_cycles(W_BEAT + 6);
      queue_resp(tag, 3, urange(0, 1), E + 1);
      wait_free(p, ln, 200);
      wait_cycles(4);
    endtask

    // pass-through traffic for a while, then an uncontended delivery on every port
    task closing_probe();
      logic [31:0] v;
      fill_pct = 30;
      wait_cycles(60);
      fill_pct = 0;
      for (int p = 0; p < 4; p++) probe(p);

      // nothing may stay allocated once the stop is quiet
      wait_cycles(20);
      for (int p = 0; p < 4; p++) begin
        cfg_read(p, 8'h42, v);
        if (v !== 32'd0 && !model.sl[p].lines_left_waiting) fail($sformatf("port %0d: OCCUPANCY %08h when quiet", p, v));
      end
    endtask

    function void sram_mark();
      base_w256 = sram_activity_pkg::writes_64x256;
      base_r256 = sram_activity_pkg::reads_64x256;
      base_w21 = sram_activity_pkg::writes_64x21;
      base_r21 = sram_activity_pkg::reads_64x21;
      base_en256 = sram_activity_pkg::enables_64x256;
      base_en21 = sram_activity_pkg::enables_64x21;
      base_acc = model.rx_accepted();
      base_dlv = model.rx_delivered();
    endfunction

    // after a drain: the receive buffers account for the difference of writes and
    // reads, since the injection queues have read whatever they wrote
    task sram_check(string where, bit exact);
      int w;
      int r;
      int w21;
      int r21;
      int en;
      int en21;
      int acc;
      int dlv;
      w = int'(sram_activity_pkg::writes_64x256 - base_w256);
      r = int'(sram_activity_pkg::reads_64x256 - base_r256);
      w21 = int'(sram_activity_pkg::writes_64x21 - base_w21);
      r21 = int'(sram_activity_pkg::reads_64x21 - base_r21);
      en = int'(sram_activity_pkg::enables_64x256 - base_en256);
      en21 = int'(sram_activity_pkg::enables_64x21 - base_en21);
      acc = model.rx_accepted() - base_acc;
      dlv = model.rx_delivered() - base_dlv;
      $display("SRAM %s: 64x256 writes %0d reads %0d enables %0d, 64x21 writes %0d reads %0d; beats received %0d delivered %0d",
               where, w, r, en, w21, r21, acc, dlv);
      if (en != w + r || en21 != w21 + r21) fail($sformatf("SRAM %s: enables without an access", where));
      if (w21 != w || r21 != r) fail($sformatf("SRAM %s: data and check macros accessed differently", where));
      if (w - r != acc - dlv)
        fail($sformatf("SRAM %s: writes minus reads %0d, expected received minus delivered %0d", where, w - r, acc - dlv));
      if (exact && (w != acc || r != dlv))
        fail($sformatf("SRAM %s: %0d writes and %0d reads, expected %0d and %0d", where, w, r, acc, dlv));
    endtask

    // ========================================================================
    // Egress rate
    // ========================================================================

    // n lines with valid held and no gaps, all in direction d
    function void egress_lines(int p, int n, int d);
      for (int i = 0; i < n; i++) begin
        line_t l;
        int    hop;
        hop = (d == CW) ? urange(1, 5) : urange(7, 11);
        l.b0.data = fresh_data();
        l.b1.data = fresh_data();
        l.b0.poison = 0;
        l.b1.poison = 0;
        eg_script[p].push_back(l);
        eg_script_tag[p].push_back(mk_tag(urange(0, 15), (sid + hop) % STOPS, urange(0, 3), urange(0, 63)));
      end
      eg_gap_pct[p] = 0;
      eg_mode[p] = 3;
    endfunction

    task egress_wait(int mask, int limit, string what);
      int t0;
      t0 = E;
      for (int p = 0; p < 4; p++) begin
        while (mask[p] && (eg_script[p].size() > 0 || eg_busy[p])) begin
          @(tick);
          if (E > t0 + limit) begin
            fail($sformatf("%s: core %0d still sending after %0d cycles", what, p, limit));
            return;
          end
        end
      end
    endtask

    function void rate_start();
      for (int p = 0; p < 4; p++) rate_beats[p] = 0;
      rate_on = 1;
    endfunction

    // beats taken over the edges from the first transfer to the last, both counted
    function real rate_of(int p);
      if (rate_beats[p] == 0) return 0.0;
      return real'(rate_beats[p]) / real'(rate_last[p] - rate_first[p] + 1);
    endfunction

    function void rate_report(int p, string what);
      $display("one_port: %s, port %0d took %0d beats in %0d cycles, %0.4f a cycle", what, p, rate_beats[p],
               rate_last[p] - rate_first[p] + 1, rate_of(p));
    endfunction

    // ========================================================================
    // Clock gating
    // ========================================================================

    function void gate_mark();
      gate_base.delete();
      foreach (clock_gate_activity_pkg::gate_edges[i]) gate_base.push_back(clock_gate_activity_pkg::gate_edges[i]);
      for (int d = 0; d < 2; d++) gate_lines_base[d] = model.lines_done[d];
      for (int p = 0; p < 4; p++) begin
        gate_beat0[p] = 0;
        gate_beats[p] = 0;
      end
      gate_cuts = 0;
    endfunction

    function int gate_opened(int i);
      if (i < gate_base.size()) return int'(clock_gate_activity_pkg::gate_edges[i] - gate_base[i]);
      return int'(clock_gate_activity_pkg::gate_edges[i]);
    endfunction

    function bit name_has(string name, string part);
      for (int i = 0; i + part.len() <= name.len(); i++) if (name.substr(i, i + part.len() - 1) == part) return 1;
      return 0;
    endfunction

    // slice number of a gate inside g_slice[N], or -1
    function int gate_slice(string name);
      for (int p = 0; p < 4; p++) if (name_has(name, $sformatf("g_slice[%0d]", p))) return p;
      return -1;
    endfunction

    // Gates whose loads the ports bound: a header row of an injection queue
    // loads once for each line granted to its slot, and slots are used in
    // turn, so no row loads more often than one line in 64 of its queue,
    // rounded up, plus one for lines granted and not yet sent. The egress
    // path loads its tag register at most once per beat 0 it takes, and its
    // two places at most once per beat it queues, a beat 1 that completes a
    // line cut by rst_n included.
    function void gate_check(string where);
      int rows;
      int tags;
      int places [4];
      int place_gates;
      rows = 0;
      tags = 0;
      place_gates = 0;
      for (int p = 0; p < 4; p++) places[p] = 0;
      if (clock_gate_activity_pkg::gate_name.size() == 0) begin
        $display("clock gates %s: no gate monitor in this build, gating not checked", where);
        return;
      end
      foreach (clock_gate_activity_pkg::gate_name[i]) begin
        string name;
        int    opened;
        int    p;
        name = clock_gate_activity_pkg::gate_name[i];
        opened = gate_opened(i);
        p = gate_slice(name);
        if (name_has(name, "_queue.g_row[")) begin
          int d;
          int limit;
          d = name_has(name, "u_ccw_queue") ? CCW : CW;
          limit = (model.lines_done[d] - gate_lines_base[d] + 63) / 64 + 1;
          rows++;
          if (opened > limit)
            fail($sformatf("%s: clock gate %s opened %0d times for %0d lines queued, at most %0d expected",
                           where, name, opened, model.lines_done[d] - gate_lines_base[d], limit));
        end else if (p >= 0 && name_has(name, "u_egress.u_last_tag_gate")) begin
          tags++;
          if (opened > gate_beat0[p])
            fail($sformatf("%s: clock gate %s opened %0d times for %0d first beats taken", where, name, opened, gate_beat0[p]));
        end else if (p >= 0 && name_has(name, "u_egress.g_place[")) begin
          place_gates++;
          places[p] += opened;
        end
      end
      if (place_gates > 0) begin
        for (int p = 0; p < 4; p++) begin
          if (places[p] > gate_beats[p] + gate_cuts)
            fail($sformatf("%s: egress place gates of slice %0d opened %0d times for %0d beats queued",
                           where, p, places[p], gate_beats[p]));
        end
      end
      $display("clock gates %s: %0d watched, %0d header rows, %0d egress tag and %0d egress place gates checked",
               where, clock_gate_activity_pkg::gate_name.size(), rows, tags, place_gates);
    endfunction

    // no gate may pass an edge while the stop has nothing to do
    function void gate_idle_check(string where);
      int open_gates;
      open_gates = 0;
      if (clock_gate_activity_pkg::gate_name.size() == 0) return;
      foreach (clock_gate_activity_pkg::gate_name[i]) begin
        if (gate_opened(i) > 0) begin
          open_gates++;
          if (open_gates <= 10)
            $display("%s: clock gate %s passed %0d edges", where, clock_gate_activity_pkg::gate_name[i], gate_opened(i));
        end
      end
      if (open_gates > 0) fail($sformatf("%s: %0d clock gates passed edges while the stop was idle", where, open_gates));
    endfunction

    // ==========================================================================
    // Runs
    // ==========================================================================

    function void default_policy();
      code_w = '{5, 5, 20, 70};
      swap_pct = 0;
      rdelay_lo = 4;
      rdelay_hi = 20;
      bdelay_lo = 0;
      bdelay_hi = 4;
      err_pct = 0;
      route_inj_pct = 0;
      peak_mode = 0;
      auto_resp = 1;
      pool_min_hop = 1;
      for (int p = 0; p < 4; p++) begin
        tag_period[p] = 8;
        eg_period[p] = 8;
        eg_dest_mode[p] = 1;
        eg_gap_pct[p] = 0;
        ing_mode[p] = 0;
        ing_pct[p] = 50;
      end
    endfunction

    function void traffic(int mask, int tmode, int emode);
      auto_resp = 1;
      for (int p = 0; p < 4; p++) begin
        if (mask[p]) begin
          tag_mode[p] = tmode;
          eg_mode[p] = emode;
        end
      end
    endfunction

    task run_workload();
      int n;
      int h0;
      int ext0 [2];
      int ins0 [2];
      power_up();
      setup();
      default_policy();
      code_w = '{3, 7, 20, 70};
      for (int p = 0; p < 4; p++) eg_dest_mode[p] = 0;
      traffic(4'hf, 1, 1);
      wait_cycles(600);

      // rotation of hop counts, then strict alternation of directions
      meas_from = E;
      h0 = model.holds;
      model.meas_on = 1;
      wait_cycles(1500);
      for (int p = 0; p < 4; p++) eg_dest_mode[p] = 1;
      wait_cycles(1500);
      n = E - meas_from;
      workload_figures("rotation", "_rotation", model.meas_ext, model.meas_ins, n);

      // every line's destination drawn from the other eleven stops
      for (int p = 0; p < 4; p++) eg_dest_mode[p] = 3;
      rdelay_lo = 20;
      rdelay_hi = 60;
      wait_cycles(300);
      ext0 = model.meas_ext;
      ins0 = model.meas_ins;
      n = E;
      wait_cycles(1500);
      model.meas_on = 0;
      meas_to = E;
      for (int d = 0; d < 2; d++) begin
        ext0[d] = model.meas_ext[d] - ext0[d];
        ins0[d] = model.meas_ins[d] - ins0[d];
      end
      workload_figures("random destinations", "", ext0, ins0, meas_to - n);
      $display("workload: rx_hold left %0d beats on the ring", model.holds - h0);
      $display("FIGURE window_from_ns %0d", int'(meas_from * period_ns));
      $display("FIGURE window_to_ns %0d", int'(meas_to * period_ns));
      drain(3000);
      sram_check("workload", 0);
      closing_probe();
    endtask

    // A slot counts once its beat is extracted and the slot refilled here.
    function void workload_figures(string what, string suffix, int extracted [2], int inserted [2], int n);
      for (int d = 0; d < 2; d++) begin
        real   gb;
        string dname;
        dname = (d == CW) ? "cw" : "ccw";
        gb = 32.0 * real'(imin(extracted[d], inserted[d])) / real'(n) / period_ns;
        $display("workload %s, %s: %0d beats extracted, %0d inserted in %0d cycles", what, dname, extracted[d], inserted[d], n);
        $display("FIGURE ring_%s%s_gbytes_per_s %0.2f", dname, suffix, gb);
      end
    endfunction

    // Egress and tag valid rise on every port in cycle j, with every clock
    // gate closed. Ready must be low in cycle j and high from cycle j+1, so
    // each port's first transfers take place at edge j+2, and the model
    // sees every line inserted exactly once.
    task wake_check();
      int j;
      phase("egress and tag requests in the first cycle after a long idle period");
      auto_resp = 1;
      for (int p = 0; p < 4; p++) begin
        wake_egress[p] = -1;
        wake_tag[p] = -1;
      end
      j = E;
      for (int p = 0; p < 4; p++) begin
        egress_lines(p, 2, (p % 2 == 0) ? CW : CCW);
        tag_mode[p] = 3;
        tag_left[p] = 1;
      end
      wait_cycles(WAKE_CYCLES + 8);
      for (int p = 0; p < 4; p++) begin
        if (wake_egress[p] != j + 1 + WAKE_CYCLES)
          fail($sformatf("core %0d: egress_valid rose in cycle %0d after idle, first beat taken at edge %0d, expected %0d",
                         p, j, wake_egress[p], j + 1 + WAKE_CYCLES));
        if (wake_tag[p] != j + 1 + WAKE_CYCLES)
          fail($sformatf("core %0d: tag_valid rose in cycle %0d after idle, tag granted at edge %0d, expected %0d",
                         p, j, wake_tag[p], j + 1 + WAKE_CYCLES));
      end
      egress_wait(4'hf, 200, "lines after idle");
      for (int p = 0; p < 4; p++) tag_mode[p] = 0;
    endtask

    task run_idle();
      logic [31:0] v;
      bit poison;
      int quiet;
      power_up();
      setup();
      default_policy();
      closing_probe();
      drain(1000);
      gate_check("before idle");
      sram_mark();
      meas_from = E;

      // A slice may keep its clock running for up to 840 cycles after the
      // power-up reset, while a generation count runs down, and every gate
      // must be closed from then on.
      quiet = rst_k + 842;
      if (quiet > meas_from + 400) fail($sformatf("bench: generation count runs until edge %0d, too late for the idle window", quiet));
      while (E < quiet) @(tick);
      gate_mark();
      while (E < meas_from + 800) @(tick);
      meas_to = E;
      gate_idle_check("idle");
      $display("FIGURE window_from_ns %0d", int'(meas_from * period_ns));
      $display("FIGURE window_to_ns %0d", int'(meas_to * period_ns));
      if (sram_activity_pkg::enables_64x256 != base_en256 || sram_activity_pkg::enables_64x21 != base_en21)
        fail($sformatf("idle: %0d SRAM enables while idle",
                       (sram_activity_pkg::enables_64x256 - base_en256) + (sram_activity_pkg::enables_64x21 - base_en21)));
      wake_check();
      drain(1000);
      for (int p = 0; p < 4; p++) begin
        cfg_read(p, 8'h42, v);
        if (v !== 32'd0) fail($sformatf("idle: OCCUPANCY of port %0d is %08h", p, v));
      end

      // rst_n while every slice is idle still resets their registers
      phase("rst_n while every slice is idle");
      for (int p = 0; p < 4; p++) cfg_write(p, 8'h41, 32'(3 + p));
      cfg_write(-1, 8'h01, 32'd7);
      cfg_write(-1, 8'h04, 32'h0bad_cafe);
      cfg_access(1, -1, 8'h3f, 32'd1, 0, v, poison);
      wait_cycles(80);
      rst_n_req = 0;
      wait_cycles(10);
      rst_n_req = 1;
      wait_cycles(2);
      setup();
      for (int p = 0; p < 4; p++) cfg_read(p, 8'h41, v);
      cfg_read(-1, 8'h01, v);
      cfg_read(-1, 8'h03, v);
      cfg_read(-1, 8'h04, v);
    endtask

    task run_one_port();
      power_up();
      setup();
      default_policy();
      tag_period[1] = 4;
      eg_period[1] = 4;
      eg_dest_mode[1] = 0;
      traffic(4'b0010, 2, 2);
      wait_cycles(300);
      meas_from = E;
      wait_cycles(1500);
      meas_to = E;
      $display("FIGURE window_from_ns %0d", int'(meas_from * period_ns));
      $display("FIGURE window_to_ns %0d", int'(meas_to * period_ns));
      $display("one_port: %0d lines delivered, %0d sent", model.sl[1].lines_delivered, eg_lines_sent[1]);
      drain(2000);
      sram_check("one_port", 0);

      // two ports sending in opposite directions on free ring slots
      phase("ports 0 and 1 sending in opposite directions, valid held");
      rate_start();
      egress_lines(0, RATE_LINES, CW);
      egress_lines(1, RATE_LINES, CCW);
      egress_wait(4'b0011, 1000, "opposite directions");
      rate_on = 0;
      rate_report(0, "clockwise beside port 1");
      rate_report(1, "counter-clockwise beside port 0");
      $display("FIGURE port_egress_beats_per_cycle %0.4f", (rate_of(0) < rate_of(1)) ? rate_of(0) : rate_of(1));
      drain(2000);

      // a lone port while the other direction's queue is full: the ring
      // takes no counter-clockwise beat from this stop but by reservation,
      // so more lines are sent than the queue holds
      phase("a lone port while the counter-clockwise queue is full");
      saturate_dir[CCW] = 1;
      wait_cycles(40);
      egress_lines(1, FULL_LINES, CCW);
      egress_wait(4'b0010, 3000, "counter-clockwise queue filling");
      $display("one_port: %0d lines queued counter-clockwise", model.pending_lines(CCW));
      if (model.pending_lines(CCW) < 64)
        fail($sformatf("bench: the counter-clockwise queue holds %0d lines, not 64", model.pending_lines(CCW)));
      rate_start();
      egress_lines(2, RATE_LINES, CW);
      egress_wait(4'b0100, 1000, "lone port");
      rate_on = 0;
      rate_report(2, "clockwise alone, counter-clockwise queue full");
      if (rate_of(2) < 1.0)
        fail($sformatf("port 2 alone took %0d beats in %0d cycles with the other direction's queue full",
                       rate_beats[2], rate_last[2] - rate_first[2] + 1));
      saturate_dir[CCW] = 0;
      drain(3000);
      closing_probe();
    endtask

    // A core that holds tag_valid on a quiet slice is granted a tag at
    // every edge until every entry is in use. The responses come 96 cycles
    // after each grant, so no entry is released during the burst.
    task tag_burst(int p);
      int g0;
      int n;
      int first;
      int t0;
      phase($sformatf("core %0d granted a tag at every edge until its entries are in use", p));
      n = model.sl[p].te;
      g0 = grants[p];
      first = -1;
      peak_mode = 1;
      auto_resp = 1;
      tag_left[p] = n;
      tag_mode[p] = 3;
      t0 = E;
      while (grants[p] < g0 + n) begin
        @(tick);
        if (grants[p] == g0 + 1) first = last_grant_e[p];
        if (E > t0 + 600) begin
          fail($sformatf("core %0d: %0d of %0d tags granted in 600 cycles", p, grants[p] - g0, n));
          break;
        end
      end
      tag_mode[p] = 0;
      $display("port_peak: core %0d granted %0d tags from edge %0d to edge %0d", p, grants[p] - g0, first, last_grant_e[p]);
      if (grants[p] == g0 + n && last_grant_e[p] - first != n - 1)
        fail($sformatf("core %0d: %0d tags granted over %0d edges with entries and lines free, expected %0d",
                       p, n, last_grant_e[p] - first + 1, n));
      drain(2000);
      peak_mode = 0;
    endtask

    task run_port_peak();
      int p;
      int l0;
      int n;
      logic [31:0] v;
      power_up();
      setup();
      default_policy();
      tag_burst(0);
      p = 2;
      cfg_read(p, 8'h40, v);
      $display("FIGURE tracker_entries %0d", v[15:8]);
      peak_mode = 1;
      traffic(4'b0100, 1, 0);
      wait_cycles(400);
      l0 = model.sl[p].lines_delivered;
      meas_from = E;
      wait_cycles(1500);
      n = model.sl[p].lines_delivered - l0;
      meas_to = E;
      $display("port_peak: %0d lines in %0d cycles", n, meas_to - meas_from);
      $display("FIGURE port_lines_per_cycle %0.4f", real'(n) / real'(meas_to - meas_from));
      peak_mode = 0;
      drain(2000);
      sram_check("port_peak", 0);
      closing_probe();
    endtask

    // Up to four deliveries queued in one cycle, at successive places of the
    // delivery queue. The cores hold ready low, and three spaced lines first
    // fill the reads that the port holds, so every later line takes a place.
    // Then lead lines are queued one at a time, and the events follow. In an
    // event, lines A and B get their responses at both edges in one cycle,
    // and lines C and D, whose responses are in, get their last beats (beat
    // 0 on the outer channel, beat 1 on the inner one) in that same cycle.
    task delivery_bursts(int lead);
      // the single line moves the later events by one place
      int          sizes [8] = '{4, 4, 3, 3, 3, 4, 1, 3};
      logic [15:0] tags [4][$];
      logic [15:0] tg;
      int          t0;
      int          n;
      phase($sformatf("up to four deliveries queued in one cycle at successive places of the queue, after %0d lines", lead));
      for (int p = 0; p < 4; p++) ing_mode[p] = 2;
      for (int i = 0; i < 3 + lead; i++) begin
        for (int p = 0; p < 4; p++) begin
          get_tag(p, tg);
          void'(inject_beat(CW, data_beat(tg, 0, other_stop(), 0), E));
          void'(inject_beat(CCW, data_beat(tg, 1, other_stop(), 0), E));
          wait_got(p, tg, 300);
          queue_resp(tg, 3, p % 2, E + 1);
        end
        wait_cycles(6);
      end

      // every event's lines, granted at once
      n = 0;
      foreach (sizes[e]) n += sizes[e];
      for (int p = 0; p < 4; p++) begin
        tag_mode[p] = 3;
        tag_left[p] = n;
      end
      t0 = E;
      for (int p = 0; p < 4; p++) begin
        while (tag_left[p] > 0) begin
          @(tick);
          if (E > t0 + 600) begin
            fail($sformatf("core %0d: event lines not granted", p));
            return;
          end
        end
        tag_mode[p] = 0;
        for (int ln = 3 + lead; ln < 3 + lead + n; ln++) tags[p].push_back(txn[p][ln].tag);
      end

      // lines A and B receive both beats, line C beat 1 and line D beat 0
      for (int p = 0; p < 4; p++) begin
        int k;
        k = 0;
        foreach (sizes[e]) begin
          for (int j = 0; j < sizes[e]; j++) begin
            if (j < 2) begin
              void'(inject_beat(CW, data_beat(tags[p][k], 0, other_stop(), 0), E));
              void'(inject_beat(CCW, data_beat(tags[p][k], 1, other_stop(), 0), E));
            end else begin
              void'(inject_beat(j % 2, data_beat(tags[p][k], 3 - j, other_stop(), 0), E));
            end
            k++;
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        int k;
        k = 0;
        foreach (sizes[e]) begin
          for (int j = 0; j < sizes[e]; j++) begin
            t0 = E;
            while (!model.sl[p].lines[tags[p][k][5:0]].got[(j == 2) ? 1 : 0]
                   || (j < 2 && !model.sl[p].lines[tags[p][k][5:0]].got[1])) begin
              @(tick);
              if (E > t0 + 400) begin
                fail($sformatf("core %0d: beats of tag %04h not received", p, tags[p][k]));
                return;
              end
            end
            k++;
          end
        end
      end
      wait_cycles(W_BEAT);
      for (int p = 0; p < 4; p++) begin
        int k;
        k = 0;
        foreach (sizes[e]) begin
          for (int j = 0; j < sizes[e]; j++) begin
            if (j >= 2) queue_resp(tags[p][k], 3, k % 2, E + 1);
            k++;
          end
        end
      end
      wait_cycles(30);

      // the events, two cycles apart between slices
      t0 = E + 40;
      begin
        int k [4] = '{0, 0, 0, 0};
        foreach (sizes[e]) begin
          for (int p = 0; p < 4; p++) begin
            int t;
            int outer;
            t = t0 + 10 * e + 2 * p;
            outer = takes_at_r1(p, CW) ? CW : CCW;
            queue_resp(tags[p][k[p]], 3, p % 2, t + 1);
            if (sizes[e] > 1) queue_resp(tags[p][k[p] + 1], 3, 1 - p % 2, t + 1);
            if (sizes[e] > 3) void'(inject_beat(1 - outer, data_beat(tags[p][k[p] + 3], 1, other_stop(), 0), t - 1));
            if (sizes[e] > 2) void'(inject_beat(outer, data_beat(tags[p][k[p] + 2], 0, other_stop(), 0), t));
            k[p] += sizes[e];
          end
        end
      end
      while (E < t0 + 10 * $size(sizes) + 20) @(tick);
      for (int p = 0; p < 4; p++) ing_mode[p] = 0;
      t0 = E;
      for (int p = 0; p < 4; p++) begin
        while (model.sl[p].dq.size() > 0 || model.sl[p].cur_line >= 0) begin
          @(tick);
          if (E > t0 + 600) begin
            fail($sformatf("core %0d: deliveries not completed", p));
            return;
          end
        end
      end
    endtask

    // Lines 0 to 38 wait for their deliveries, so the next tag takes line 39
    // and entry 0. A response at the inner edge releases the entry, the next
    // tag gives it to line 40, and a beat still addressed to line 39 must be
    // dropped.
    task entry_reuse();
      logic [15:0] held [4];
      logic [15:0] next [4];
      int t0;
      phase("an entry released at the inner edge, granted again to another line");
      code_w = '{0, 0, 0, 100};
      auto_resp = 1;
      for (int p = 0; p < 4; p++) begin
        ing_mode[p] = 2;
        tag_mode[p] = 3;
        tag_left[p] = 39;
      end
      t0 = E;
      for (int p = 0; p < 4; p++) begin
        while (tag_left[p] > 0 || model.sl[p].dq.size() < 39) begin
          @(tick);
          if (E > t0 + 2000) begin
            fail($sformatf("core %0d: lines 0 to 38 not all waiting for delivery", p));
            return;
          end
        end
      end
      wait_cycles(W_BEAT);

      for (int p = 0; p < 4; p++) begin
        get_tag(p, held[p]);
        if (held[p][5:0] != 6'd39) fail($sformatf("core %0d: tag %04h granted, expected line 39", p, held[p]));
        void'(inject_beat(p % 2, data_beat(held[p], 0, other_stop(), 0), E));
        void'(inject_beat(1 - p % 2, data_beat(held[p], 1, other_stop(), 0), E));
      end
      for (int p = 0; p < 4; p++) wait_got(p, held[p], 300);
      wait_cycles(W_BEAT);
      for (int p = 0; p < 4; p++) queue_resp(held[p], 3, 1 - p % 2, E + 1);
      wait_cycles(8);

      // line 40 takes the entry; the late beat names line 39
      for (int p = 0; p < 4; p++) begin
        get_tag(p, next[p]);
        if (next[p][5:0] != 6'd40) fail($sformatf("core %0d: tag %04h granted, expected line 40", p, next[p]));
        void'(inject_beat(p % 2, data_beat(held[p], p / 2, other_stop(), 0), E));
      end
      wait_cycles(W_BEAT);
      for (int p = 0; p < 4; p++) begin
        void'(inject_beat(1 - p % 2, data_beat(next[p], 0, other_stop(), 0), E));
        void'(inject_beat(p % 2, data_beat(next[p], 1, other_stop(), 0), E));
      end
      for (int p = 0; p < 4; p++) wait_got(p, next[p], 300);
      wait_cycles(W_BEAT);
      for (int p = 0; p < 4; p++) queue_resp(next[p], 3, p % 2, E + 1);
      wait_cycles(4);
      for (int p = 0; p < 4; p++) ing_mode[p] = 0;
      for (int p = 0; p < 4; p++) wait_free(p, 40, 600);
      default_policy();
    endtask

    // latency, retries and ordering
    // Lines 0 to 52 wait for their deliveries behind a core that is not
    // ready, so the next tag takes line 53. Its code 1 response comes first,
    // then beat 1 and last beat 0, whose write releases the line. The next
    // tag must take line 53 again, the lowest free line.
    task high_line_code_1(int p);
      logic [15:0] tag;
      logic [15:0] held [$];
      phase($sformatf("core %0d: line 53 released by the write of beat 0 after a code 1 response", p));
      auto_resp = 0;
      ing_mode[p] = 2;
      for (int i = 0; i < 53; i++) begin
        get_tag(p, tag);
        if (int'(tag[5:0]) != i) fail($sformatf("core %0d: tag %04h granted, expected line %0d", p, tag, i));
        void'(inject_beat(i % 2, data_beat(tag, 0, other_stop(), 0), E));
        void'(inject_beat(1 - i % 2, data_beat(tag, 1, other_stop(), 0), E));
        queue_resp(tag, 3, i % 2, E + 30);
        held.push_back(tag);
      end
      get_tag(p, tag);
      if (int'(tag[5:0]) != 53) fail($sformatf("core %0d: tag %04h granted, expected line 53", p, tag));
      queue_resp(tag, 1, 0, E + 2);
      void'(inject_beat(CW, data_beat(tag, 1, other_stop(), 0), E + 40));
      void'(inject_beat(CCW, data_beat(tag, 0, other_stop(), 0), E + 80));
      wait_free(p, 53, 400);
      wait_cycles(10);
      get_tag(p, tag);
      if (int'(tag[5:0]) != 53)
        fail($sformatf("core %0d: tag %04h granted with lines 0 to 52 in use, expected line 53", p, tag));
      queue_resp(tag, 0, 1, E + 2);
      ing_mode[p] = 0;
      for (int i = 0; i < held.size(); i++) wait_free(p, int'(held[i][5:0]), 2000);
      auto_resp = 1;
    endtask

    // A code 0 response for tag T reaches the tracker in the cycle in which
    // a beat 0 of T is accepted on the outer channel, behind four beats 0
    // of other tags, while deliveries keep bank 0 busy with reads. The beat
    // is written after the response, and T's entry and line must stay in use
    // until then. The next tag would otherwise take T's entry, and the late
    // write would count as its beat 0.
    task retry_meets_beat(int p);
      logic [15:0] d [$];
      logic [15:0] ahead [$];
      logic [15:0] tag;
      logic [15:0] next;
      int          k;
      int          g0;
      int          id;
      phase($sformatf("core %0d: a code 0 response in the cycle of a beat of its own tag", p));
      auto_resp = 0;
      ing_mode[p] = 2;
      for (int i = 0; i < 8; i++) begin
        get_tag(p, tag);
        void'(inject_beat(CW, data_beat(tag, 0, other_stop(), 0), E));
        void'(inject_beat(CCW, data_beat(tag, 1, other_stop(), 0), E));
        queue_resp(tag, 3, i % 2, E + 30);
        d.push_back(tag);
      end
      wait_cycles(80);
      cfg_write(p, 8'h41, 32'd5);
      get_tag(p, tag);
      for (int i = 0; i < 4; i++) begin
        logic [15:0] a;
        get_tag(p, a);
        ahead.push_back(a);
      end
      k = E + 60;
      for (int i = 0; i < 4; i++) void'(inject_beat(i % 2, data_beat(ahead[i], 0, other_stop(), 0), k - 2 + i / 2));
      id = inject_beat(CW, data_beat(tag, 0, other_stop(), 0), k);
      queue_resp(tag, 0, 0, k);
      while (E < k - 8) @(tick);
      ing_mode[p] = 0;
      g0 = grants[p];
      tag_left[p] = 1;
      tag_mode[p] = 3;
      while (grants[p] == g0) begin
        @(tick);
        if (E > k + 400) begin
          fail($sformatf("core %0d: no tag granted after a code 0 response", p));
          break;
        end
      end
      tag_mode[p] = 0;
      next = last_tag[p];
      expect_arrival(id, k, "beat 0 of the retried tag");
      $display("responses: tag %04h retried at edge %0d with its beat 0, tag %04h granted at edge %0d", tag, k, next, last_grant_e[p]);
      queue_resp(next, 2, 1, E + 10);
      void'(inject_beat(CCW, data_beat(next, 1, other_stop(), 0), E + 20));
      void'(inject_beat(CW, data_beat(next, 0, other_stop(), 0), E + 150));
      for (int i = 0; i < 4; i++) begin
        void'(inject_beat(1 - i % 2, data_beat(ahead[i], 1, other_stop(), 0), E + 30 + i));
        queue_resp(ahead[i], 3, i % 2, E + 60 + i);
      end
      wait_got(p, next, 400);
      wait_free(p, next[5:0], 400);
      for (int i = 0; i < 4; i++) wait_free(p, ahead[i][5:0], 400);
      for (int i = 0; i < 8; i++) wait_free(p, d[i][5:0], 400);
      cfg_write(p, 8'h41, 32'(model.sl[p].te));
      auto_resp = 1;
    endtask

    task run_responses();
      logic [15:0] ta;
      logic [15:0] tb;
      logic [15:0] tags [$];
      logic [31:0] v;
      int t;
      power_up();
      setup();
      default_policy();

      // From reset the events take places 0 to 24. The second call starts
      // at place 25, so its events take places 32 to 56, and the last one
      // writes three lines from place 54 into the queue's last group.
      delivery_bursts(0);
      wait_cycles(10);
      delivery_bursts(7);
      entry_reuse();

      // mixed codes, data before and after, either order, both directions
      phase("mixed codes, data before and after, either order, both directions");
      code_w = '{25, 25, 25, 25};
      swap_pct = 30;
      rdelay_hi = 40;
      bdelay_hi = 30;
      route_inj_pct = 50;
      fill_pct = 10;
      for (int p = 0; p < 4; p++) tag_period[p] = 5;
      traffic(4'hf, 2, 0);
      wait_cycles(800);
      drain(2000);

      // both edges in one cycle, on each port
      phase("both edges in one cycle, on each port");
      for (int p = 0; p < 4; p++) begin
        get_tag(p, ta);
        get_tag(p, tb);
        for (int i = 0; i < 2; i++) begin
          void'(inject_beat(i, data_beat(ta, i, other_stop(), 0), E));
          void'(inject_beat(1 - i, data_beat(tb, i, other_stop(), 0), E));
        end
        wait_got(p, ta, 300);
        wait_got(p, tb, 300);
        wait_cycles(W_BEAT + 4);
        t = E + 2;
        queue_resp(ta, 3, 0, t);
        queue_resp(tb, 3, 1, t);
        wait_free(p, ta[5:0], 200);
        wait_free(p, tb[5:0], 200);
      end

      // a response in the cycles around the last beat's arrival
      phase("a response in the cycles around the last beat's arrival");
      for (int delta = -4; delta <= 6; delta++) begin
        int p;
        p = (delta + 8) % 4;
        get_tag(p, ta);
        void'(inject_beat(CW, data_beat(ta, 0, other_stop(), 0), E));
        t = E + 12;
        void'(inject_beat(CCW, data_beat(ta, 1, other_stop(), 0), t));
        queue_resp(ta, (delta % 2 == 0) ? 3 : 1, urange(0, 1), t + delta);
        wait_free(p, ta[5:0], 300);
      end

      // four deliveries queued in one cycle: two responses and two last beats
      phase("four deliveries queued in one cycle: two responses and two last beats");
      for (int round = 0; round < 12; round++) begin
        logic [15:0] t4 [4];
        int p;
        int delta;
        int outer;
        p = round / 3;
        delta = round % 3 - 1;
        outer = takes_at_r1(p, CW) ? CW : CCW;
        for (int i = 0; i < 4; i++) get_tag(p, t4[i]);
        for (int i = 0; i < 4; i++) void'(inject_beat(i % 2, data_beat(t4[i], (i == 2) ? 1 : 0, other_stop(), 0), E));
        for (int i = 0; i < 2; i++) void'(inject_beat(i % 2, data_beat(t4[i], 1, other_stop(), 0), E));
        wait_got(p, t4[0], 300);
        wait_got(p, t4[1], 300);
        wait_cycles(W_BEAT);
        queue_resp(t4[2], 3, 0, E + 1);
        queue_resp(t4[3], 3, 1, E + 1);

        // the core holds the deliveries back, so no push can go straight to an empty head
        ing_mode[p] = 2;
        t = E + 40;
        // the last beats go to different banks, so they can be written in one cycle
        void'(inject_beat(outer, data_beat(t4[2], 0, other_stop(), 0), t));
        void'(inject_beat(1 - outer, data_beat(t4[3], 1, other_stop(), 0), t - 1));
        queue_resp(t4[0], 3, 0, t + 2 + delta);
        queue_resp(t4[1], 3, 1, t + 2 + delta);
        while (E < t + 20) @(tick);
        ing_mode[p] = 0;
        for (int i = 0; i < 4; i++) wait_free(p, t4[i][5:0], 300);
      end

      // drops: no entry, a second response, a wrong generation, a repeated beat
      phase("drops: no entry, a second response, a wrong generation, a repeated beat");
      for (int p = 0; p < 4; p++) begin
        get_tag(p, ta);
        queue_resp(ta ^ 16'h0001 ^ 16'h0020, 3, 0, E + 1);
        void'(inject_beat(CW, data_beat(ta ^ 16'h0002 ^ 16'h0020, 0, other_stop(), 0), E + 1));
        queue_resp(ta, 2, 1, E + 3);
        queue_resp(ta, 3, 0, E + 20);
        void'(inject_beat(CW, data_beat(ta ^ 16'h8000, 0, other_stop(), 0), E + 40));
        void'(inject_beat(CCW, data_beat(ta, 0, other_stop(), 0), E + 80));
        void'(inject_beat(CW, data_beat(ta, 0, other_stop(), 0), E + 130));
        void'(inject_beat(CCW, data_beat(ta, 1, other_stop(), 0), E + 180));
        wait_free(p, ta[5:0], 400);
        wait_cycles(60);
        cfg_read(p, 8'h43, v);
        cfg_write(p, 8'h43, 32'hffff_ffff);
      end

      // every entry in use, then releases in a scattered order
      phase("every entry in use, then releases in a scattered order");
      begin
        int p;
        int te;
        p = 3;
        te = model.sl[p].te;
        auto_resp = 0;
        tag_mode[p] = 3;
        tag_left[p] = te + 4;
        wait_cycles(te + 40);
        if (grants[p] == 0) fail("no grants");
        tags.delete();
        for (int ln = 0; ln < 64; ln++) if (model.sl[p].lines[ln].state == L_WAIT) tags.push_back(txn[p][ln].tag);
        if (tags.size() != te) fail($sformatf("port %0d: %0d entries granted, TRACKER_ENTRIES is %0d", p, tags.size(), te));
        cfg_read(p, 8'h42, v);
        for (int i = 0; i < tags.size(); i += 5) queue_resp(tags[i], 0, i % 2, E + 1 + i / 5);
        wait_cycles(60);
        tag_mode[p] = 0;
        tag_left[p] = 0;
        for (int ln = 0; ln < 64; ln++) begin
          if (model.sl[p].lines[ln].state == L_WAIT) begin
            txn[p][ln].manual = 1;
            queue_resp(txn[p][ln].tag, 0, ln % 2, E + 1 + ln);
          end
        end
        wait_cycles(120);
        cfg_read(p, 8'h42, v);
      end
      drain(2000);
      high_line_code_1(0);
      drain(2000);
      retry_meets_beat(0);
      drain(2000);
      sram_check("responses", 0);
      closing_probe();
    endtask

    task run_ecc();
      logic [31:0] v;
      power_up();
      setup();
      default_policy();
      code_w = '{0, 10, 30, 60};
      err_pct = 60;
      route_inj_pct = 50;
      eg_poison_pct = 20;
      for (int p = 0; p < 4; p++) begin
        tag_period[p] = 6;
        eg_period[p] = 10;
        eg_dest_mode[p] = 2;
      end
      traffic(4'hf, 2, 2);
      wait_cycles(700);
      all_quiet();

      // lines to every hop, and to stops that do not exist
      phase("lines to every hop, and to stops that do not exist");
      for (int p = 0; p < 4; p++) begin
        for (int h = 0; h < 14; h++) begin
          line_t l;
          int dest;
          int ln;
          dest = (h < 12) ? (sid + h) % STOPS : 12 + urange(0, 3);
          ln = (h == 12) ? 1 : (h == 13) ? 0 : urange(0, 63);
          if (h == 12) dest = (sid + 6) % STOPS;
          if (h == 13) dest = 12 + urange(0, 3);
          l.b0.data = fresh_data();
          l.b1.data = fresh_data();
          l.b0.poison = (h == 5);
          l.b1.poison = (h == 7);
          eg_script[p].push_back(l);
          eg_script_tag[p].push_back({4'((model.sl[0].gen + 8) % 16), 4'(dest), 2'(urange(0, 3)), 6'(ln)});
        end
        eg_mode[p] = 3;
      end
      drain(3000);
      for (int p = 0; p < 4; p++) begin
        cfg_read(p, 8'h44, v);
        cfg_read(p, 8'h45, v);
        cfg_read(p, 8'h46, v);
        cfg_read(p, 8'h43, v);
        cfg_write(p, 8'h44, 32'd1);
        cfg_write(p, 8'h45, 32'd0);
        cfg_write(p, 8'h46, 32'd5);
        cfg_read(p, 8'h44, v);
        cfg_read(p, 8'h45, v);
        cfg_read(p, 8'h46, v);
      end
      sram_check("ecc", 0);

      // receive side alone: writes and reads equal beats received and delivered
      phase("receive side alone: writes and reads equal beats received and delivered");
      sram_mark();
      err_pct = 40;
      traffic(4'hf, 2, 0);
      wait_cycles(300);
      drain(2000);
      sram_check("ecc receive", 1);
      closing_probe();
    endtask

    // A request at R2 in cycle t is taken at edge t+1 by an idle decoder.
    // With rst_n sampled low at edge t+2 to t+5 it must still be answered,
    // exactly once. One taken at edge t+1, the edge that samples rst_n low,
    // gets no answer.
    task cfg_taken_before_reset();
      phase("requests taken one to five edges before the edge that samples rst_n low");
      for (int wr = 0; wr < 2; wr++) begin
        for (int offset = 1; offset <= 5; offset++) begin
          beat_s b;
          int    src;
          int    srcp;
          int    seq;
          int    addr;
          int    id;
          int    arrival;
          int    answers;
          string what;
          int    t0;

          // no other request for the stop on the ring or at the decoder
          t0 = E;
          while (ring_holds_beat_for(CW, sid) || ring_holds_beat_for(CCW, sid) || inj_q[CW].size() > 0
                 || inj_q[CCW].size() > 0) begin
            @(tick);
            if (E > t0 + 1000) begin
              fail("bench: configuration requests still on the ring after 1,000 cycles");
              break;
            end
          end
          wait_cycles(40);
          model.results.delete();
          src = other_stop();
          srcp = urange(0, 3);
          seq = cfg_seq_next;

          // RESERVE_WAIT written with its reset value, and STOP_INFO read, give
          // the same answer whether the access falls before or in the reset
          addr = wr ? 8'h01 : 8'h00;
          b = cfg_request(wr, -1, addr, 32'd32, 0, src, srcp);
          arrival = E + 8;
          id = inject_beat(CW, b, arrival);
          what = $sformatf("configuration %s taken at edge t+1, rst_n sampled low at edge t+%0d", wr ? "write" : "read", offset);

          // in R1 at the arrival edge, at R2 in cycle t one cycle later
          while (E < arrival + 1 + offset - 1) @(tick);
          rst_n_req = 0;
          wait_cycles(4);
          rst_n_req = 1;
          expect_arrival(id, arrival, what);
          wait_cycles(200);
          answers = 0;
          foreach (model.results[i]) begin
            if (model.results[i].src_stop == src && model.results[i].src_port == srcp && model.results[i].seq == seq
                && model.results[i].addr == addr)
              answers++;
          end
          if (offset == 1 && answers != 0) fail($sformatf("%s: %0d answers, expected none", what, answers));
          if (offset > 1 && answers != 1) fail($sformatf("%s: %0d answers, expected one", what, answers));
        end
      end
      model.results.delete();
      wait_drain_window();
    endtask

    task run_config();
      logic [31:0] v;
      logic [31:0] s;
      bit          poison;
      power_up();
      setup();
      default_policy();

      // every register, read and written back
      phase("every register, read and written back");
      for (int a = 0; a <= 4; a++) cfg_read(-1, a, v);
      for (int p = 0; p < 4; p++) for (int a = 8'h40; a <= 8'h46; a++) cfg_read(p, a, v);
      s = rnd();
      cfg_write(-1, 8'h04, s);
      cfg_read(-1, 8'h04, v);
      cfg_write(-1, 8'h01, 32'd20);
      cfg_read(-1, 8'h01, v);
      cfg_write(-1, 8'h01, 32'hffff_ff20);
      cfg_write(-1, 8'h00, 32'hffff_ffff);
      cfg_write(-1, 8'h02, 32'hffff_ffff);
      for (int p = 0; p < 4; p++) begin
        cfg_write(p, 8'h41, 32'(30 + p));
        cfg_read(p, 8'h41, v);
        cfg_write(p, 8'h40, 32'hffff_ffff);
        cfg_write(p, 8'h42, 32'hffff_ffff);
        cfg_read(p, 8'h40, v);
      end

      // RESERVE_WAIT stores data bits 7:0 limited to 1 to 32
      phase("RESERVE_WAIT written below, inside and above its range");
      for (int i = 0; i < 8; i++) begin
        logic [31:0] written [8] = '{32'd0, 32'd1, 32'd31, 32'd32, 32'd33, 32'd255, 32'h0000_0100, 32'h1234_5640};
        logic [31:0] stored [8] = '{32'd1, 32'd1, 32'd31, 32'd32, 32'd32, 32'd32, 32'd1, 32'd32};
        cfg_access(1, -1, 8'h01, written[i], 0, v, poison);
        if (poison || v !== stored[i])
          fail($sformatf("RESERVE_WAIT write of %08h answered %08h%s, expected %08h", written[i], v,
                         poison ? " with poison" : "", stored[i]));
        cfg_read(-1, 8'h01, v);
        if (v !== stored[i]) fail($sformatf("RESERVE_WAIT reads %08h after a write of %08h, expected %08h", v, written[i], stored[i]));
      end

      // refused addresses, and requests with errors
      phase("refused addresses, and requests with errors");
      for (int i = 0; i < 7; i++) begin
        int bad [7] = '{8'h05, 8'h3f, 8'h47, 8'h7f, 8'h80, 8'hc1, 8'hff};
        int a;
        a = bad[i];
        cfg_access(i % 2, urange(0, 3), a, 32'h1234_5678, 0, v, poison);
        if (!poison) fail($sformatf("request to unlisted address %02h answered without poison", a));
      end
      cfg_read(-1, 8'h03, v);
      cfg_access(1, -1, 8'h04, 32'hcafe_0001, 1, v, poison);
      if (poison) fail("write with a single-bit error refused");
      cfg_read(-1, 8'h04, v);
      if (v !== 32'hcafe_0001) fail($sformatf("SCRATCH %08h after a corrected write", v));
      cfg_access(1, -1, 8'h04, 32'hcafe_0002, 3, v, poison);
      if (poison) fail("write with a check-bit error refused");
      for (int i = 0; i < 3; i++) begin
        cfg_access(0, urange(0, 3), 8'h41, 32'd0, 4, v, poison);
        if (poison) fail("read with one error in the upper data half refused");
      end
      cfg_access(1, -1, 8'h04, 32'hdead_0003, 2, v, poison);
      if (!poison) fail("write with a double error answered without poison");
      cfg_read(-1, 8'h04, v);
      if (v !== 32'hcafe_0002) fail($sformatf("SCRATCH %08h after a refused write", v));
      cfg_access(0, 1, 8'h41, 32'd0, 2, v, poison);
      if (!poison) fail("read with a double error answered without poison");
      cfg_read(-1, 8'h03, v);
      cfg_write(-1, 8'h03, 32'd7);
      cfg_read(-1, 8'h03, v);

      // clockwise and counter-clockwise requests in one cycle, and responses to this stop
      phase("clockwise and counter-clockwise requests in one cycle, and responses to this stop");
      begin
        beat_s a;
        beat_s b;
        int t;
        t = E + 6;
        a = '0;
        a.valid = 1'b1;
        a.kind = 2'(KIND_CFG_RD);
        a.dest_stop = 4'(sid);
        a.cfg_addr = 8'h04;
        a.src_stop = 4'((sid + 3) % STOPS);
        a.cfg_seq = 4'd14;
        a = with_check(a);
        b = a;
        b.src_stop = 4'((sid + 6) % STOPS);
        b.cfg_seq = 4'd15;
        b = with_check(b);
        void'(inject_beat(CW, a, t));
        void'(inject_beat(CCW, b, t));
        a.src_stop = 4'(sid);
        a.cfg_seq = 4'd13;
        void'(inject_beat(CW, a, t + 10));
        b.kind = 2'(KIND_CFG_RSP);
        b.src_stop = 4'((sid + 2) % STOPS);
        void'(inject_beat(CCW, b, t + 11));
        wait_cycles(150);
        model.results.delete();
      end

      // answers to every hop
      phase("answers to every hop");
      for (int h = 1; h < STOPS; h++) begin
        beat_s a;
        a = '0;
        a.valid = 1'b1;
        a.kind = 2'(KIND_CFG_RD);
        a.dest_stop = 4'(sid);
        a.dest_port = 2'(h % 4);
        a.cfg_addr = (h % 2) ? 8'h40 : 8'h00;
        a.src_stop = 4'((sid + h) % STOPS);
        a.cfg_seq = 4'(h);
        a = with_check(a);
        void'(inject_beat(h % 2, a, E + h));
      end
      wait_cycles(100);
      model.results.delete();
      cfg_taken_before_reset();

      // writes during traffic
      phase("writes during traffic");
      for (int p = 0; p < 4; p++) cfg_write(p, 8'h41, 32'(model.sl[p].te));
      code_w = '{10, 10, 30, 50};
      rdelay_lo = 20;
      rdelay_hi = 60;
      fill_pct = 15;
      for (int p = 0; p < 4; p++) begin
        tag_period[p] = 3;
        eg_period[p] = 12;
      end
      traffic(4'hf, 2, 2);
      wait_cycles(200);
      cfg_write(0, 8'h41, 32'd4);
      cfg_read(0, 8'h42, v);
      wait_cycles(200);
      cfg_read(0, 8'h42, v);
      cfg_write(0, 8'h41, 32'(model.sl[0].te));
      cfg_write(-1, 8'h01, 32'd10);
      cfg_write(1, 8'h43, 32'd0);
      cfg_read(-1, 8'h02, v);
      cfg_read(2, 8'h42, v);
      wait_cycles(200);
      drain(2000);
      for (int p = 0; p < 4; p++) cfg_read(p, 8'h42, v);

      // 1,040 lines for stops above 11 take the count to 2,080 (0x820)
      phase("EGRESS_ERRORS counting past 2,047 dropped beats");
      cfg_write(0, 8'h46, 32'd0);
      for (int i = 0; i < 1040; i++) begin
        line_t l;
        l.b0.data = fresh_data();
        l.b1.data = fresh_data();
        l.b0.poison = 0;
        l.b1.poison = 0;
        eg_script[0].push_back(l);
        eg_script_tag[0].push_back(mk_tag(urange(0, 15), urange(12, 15), urange(0, 3), urange(0, 63)));
      end
      eg_gap_pct[0] = 0;
      eg_mode[0] = 3;
      egress_wait(4'b0001, 4000, "lines for stops above 11");
      eg_mode[0] = 0;
      wait_cycles(10);
      cfg_read(0, 8'h46, v);
      if (v !== 32'd2080) fail($sformatf("port 0: EGRESS_ERRORS %08h after 2,080 dropped beats", v));
      cfg_write(0, 8'h46, 32'd0);
      cfg_read(0, 8'h46, v);
      sram_check("config", 0);
      closing_probe();
    endtask

    // Beat 1 of a tag kept back on the ring through sixteen quick rst_n
    // pulses, then sent after the next tag of its line is requested. The
    // entry waits for that beat through every pulse, so no tag may be
    // granted before the beat has arrived, the beat is taken without a
    // count, and the next tag's line delivers its own data. A window that
    // only counts cycles would grant the same tag again and deliver the old
    // beat 1 with the new beat 0.
    task stale_beat_after_resets();
      logic [15:0] first;
      logic [15:0] second;
      logic [31:0] v;
      beat_s       old_beat1;
      int          t;
      int          k16;
      int          id;
      int          first_ready;
      int          g0;
      phase("beat 1 of a tag kept back through sixteen quick rst_n pulses");
      all_quiet();
      auto_resp = 0;
      while (E < model.sl[0].gen_count_e + model.sl[0].gen_count + 2) @(tick);

      // the tag, its response and beat 0
      get_tag(0, first);
      t = txn[0][first[5:0]].grant_e;
      if (first[5:0] != 6'd0) fail($sformatf("core 0: first tag %04h does not name line 0", first));
      queue_resp(first, 2, 0, t + 20);
      void'(inject_beat(CW, data_beat(first, 0, other_stop(), 0), t + 30));
      old_beat1 = data_beat(first, 1, other_stop(), 0);

      // sixteen pulses 300 cycles apart
      for (int i = 0; i < 16; i++) begin
        while (E < t + 100 + 300 * i) @(tick);
        rst_n_req = 0;
        wait_cycles(4);
        rst_n_req = 1;
      end
      wait_cycles(1);
      k16 = rst_k;

      // the next request, and the old beat 1 200 cycles later
      while (E < k16 + 8000) @(tick);
      id = inject_beat(CW, old_beat1, k16 + 8200);
      g0 = grants[0];
      tag_mode[0] = 3;
      tag_left[0] = 1;
      first_ready = -1;
      while (grants[0] == g0) begin
        @(tick);
        if (first_ready < 0 && o_tag_ready[0]) first_ready = E - 1;
        if (E > k16 + 9000) begin
          fail("core 0: no tag granted 800 cycles after the held beat was sent");
          return;
        end
      end
      tag_mode[0] = 0;
      second = last_tag[0];
      expect_arrival(id, k16 + 8200, "beat 1 of the held tag");
      $display("resets: tag %04h held through 16 pulses, beat 1 at edge %0d, tag_ready first high in cycle %0d, tag %04h granted",
               first, k16 + 8200, first_ready, second);
      if (first_ready != k16 + 8200 + 4)
        fail($sformatf("core 0: tag_ready first high in cycle %0d, expected %0d, 4 cycles after the held beat",
                       first_ready, k16 + 8200 + 4));

      // the new tag's own line is delivered
      g0 = E;
      queue_resp(second, 2, 0, g0 + 20);
      void'(inject_beat(CW, data_beat(second, 0, other_stop(), 0), g0 + 200));
      void'(inject_beat(CCW, data_beat(second, 1, other_stop(), 0), g0 + 200));
      wait_free(0, second[5:0], 600);
      cfg_read(0, 8'h43, v);
      auto_resp = 1;
    endtask

    // Entries still waiting get their missing beats, and code 3 where no
    // response is on its way, so that no entry is held through the next rst_n.
    task complete_waiting();
      logic [31:0] v;
      int sent;
      phase("entries left waiting complete under their own tags");
      sent = 0;
      for (int p = 0; p < 4; p++) begin
        for (int ln = 0; ln < 64; ln++) begin
          line_rec     r;
          logic [15:0] tag;
          bit          pending;
          r = model.sl[p].lines[ln];
          if (!model.sl[p].entry_waiting(ln)) continue;
          tag = mk_tag(r.tgen, sid, p, ln);
          for (int bi = 0; bi < 2; bi++) begin
            if (!r.got[bi]) void'(inject_beat((ln + bi) % 2, data_beat(tag, bi, other_stop(), 0), E + sent));
          end
          pending = 0;
          for (int side = 0; side < 2; side++) begin
            for (int i = 0; i < rq[side].size(); i++) if (rq[side][i].tag == tag) pending = 1;
          end
          if (r.code < 0 && !pending) queue_resp(tag, 3, ln % 2, E + 40 + sent);
          sent++;
        end
      end
      $display("resets: %0d entries left waiting completed", sent);
      wait_cycles(300);
      for (int p = 0; p < 4; p++) begin
        for (int ln = 0; ln < 64; ln++) begin
          if (model.sl[p].lines[ln].state != L_FREE)
            fail($sformatf("port %0d: line %0d not completed by its missing beats", p, ln));
        end
        cfg_read(p, 8'h42, v);
        if (v !== 32'd0) fail($sformatf("port %0d: OCCUPANCY %08h after the waiting entries completed", p, v));
      end
    endtask

    // Responses for entries held through rst_n, sampled at the edges around
    // both ends of the reset. Every tag has both beats before the reset, so
    // its response is the last message it waits for, and the last response
    // comes 300 cycles after the reset ends. A response sampled at edge k0-1
    // reaches the tracker in reset, so the one with the previous generation
    // is taken too.
    task held_responses_at_edges();
      logic [15:0] tags [8];
      logic [15:0] sent;
      int          codes [8];
      int          when [8];
      int          k0;
      int          k;
      int          g0;
      int          first_ready;
      logic [15:0] next;
      logic [31:0] v;
      phase("combined responses for held entries at the reset edges");
      codes = '{2, 3, 2, 1, 0, 2, 3, 2};
      for (int i = 0; i < 8; i++) begin
        get_tag(0, tags[i]);
        void'(inject_beat(CW, data_beat(tags[i], 0, other_stop(), 0), E));
        void'(inject_beat(CCW, data_beat(tags[i], 1, other_stop(), 0), E));
      end
      for (int i = 0; i < 8; i++) wait_got(0, tags[i], 400);
      wait_cycles(W_BEAT + 4);

      // responses at k0-2 to k0 and k-2 to k, and the last one at k+300,
      // in edge order on each side
      k0 = E + 20;
      k = k0 + 20;
      when = '{k0 - 2, k0 - 1, k0 - 1, k0, k - 2, k - 1, k, k + 300};
      for (int i = 0; i < 8; i++) begin
        sent = tags[i];
        if (i == 2) sent[15:12] = sent[15:12] - 4'd1;
        queue_resp(sent, codes[i], i % 2, when[i]);
      end
      while (E < k0 - 1) @(tick);
      rst_n_req = 0;
      while (E < k - 1) @(tick);
      rst_n_req = 1;
      g0 = grants[0];
      tag_mode[0] = 3;
      tag_left[0] = 1;
      first_ready = -1;
      while (grants[0] == g0) begin
        @(tick);
        if (first_ready < 0 && o_tag_ready[0]) first_ready = E - 1;
        if (E > k + 1000) begin
          fail("core 0: no tag granted 1,000 cycles after the reset");
          return;
        end
      end
      tag_mode[0] = 0;
      next = last_tag[0];
      $display("resets: responses for 8 held entries at edges %0d to %0d, rst_n low from %0d to %0d, tag_ready first high in cycle %0d",
               when[0], when[7], k0, k, first_ready);
      if (first_ready != when[7] + 4)
        fail($sformatf("core 0: tag_ready first high in cycle %0d, expected %0d, 4 cycles after the last held response",
                       first_ready, when[7] + 4));

      // nothing delivered or counted, and the next tag completes
      cfg_read(0, 8'h43, v);
      if (v !== 32'd0) fail($sformatf("port 0: DROPS %08h after responses taken by held entries", v));
      queue_resp(next, 0, 0, E + 5);
      wait_free(0, next[5:0], 200);
      cfg_read(0, 8'h42, v);
      if (v !== 32'd0) fail($sformatf("port 0: OCCUPANCY %08h after the held entries were released", v));
      auto_resp = 1;
    endtask

    // Tags on lines n to 2n-1 are held through a pulse of rst_n while lines
    // 0 to n-1 wait for deliveries, which the reset cancels. Held tag i has
    // entry i. Once the window ends, the next n tags take lines 0 to n-1
    // with entries 0 to n-1, so the map of lines n to 2n-1 still names
    // entries in use. A beat that names one of those lines with the current
    // generation has no entry and must be dropped and counted. The calls
    // with n = 1, 2, 4 to 32 cover lines 1 to 63.
    task held_lines_forgotten(int n);
      logic [15:0] tag;
      logic [15:0] waiting [$];
      logic [15:0] held [$];
      logic [15:0] next [$];
      logic [31:0] v;
      phase($sformatf("beats for %0d lines whose held entries were released with the window", n));
      wait_cycles(10);
      ing_mode[0] = 2;
      for (int i = 0; i < n; i++) begin
        get_tag(0, tag);
        if (tag[5:0] != 6'(i)) fail($sformatf("core 0: tag %04h granted, expected line %0d", tag, i));
        void'(inject_beat(CW, data_beat(tag, 0, other_stop(), 0), E));
        void'(inject_beat(CCW, data_beat(tag, 1, other_stop(), 0), E));
        queue_resp(tag, 3, i % 2, E + 30);
        waiting.push_back(tag);
      end
      foreach (waiting[i]) wait_got(0, waiting[i], 400);
      wait_cycles(60);
      for (int i = 0; i < n; i++) begin
        get_tag(0, tag);
        if (tag[5:0] != 6'(n + i))
          fail($sformatf("core 0: tag %04h granted with lines 0 to %0d waiting for delivery, expected line %0d", tag, n - 1, n + i));
        held.push_back(tag);
      end
      wait_cycles(10);
      rst_n_req = 0;
      wait_cycles(4);
      rst_n_req = 1;
      foreach (held[i]) queue_resp(held[i], 0, i % 2, E + 20 + i / 2);
      ing_mode[0] = 0;
      wait_drain_window();
      wait_cycles(10);

      // the next tags, and one beat for each line of a held tag
      for (int i = 0; i < n; i++) begin
        get_tag(0, tag);
        if (tag[5:0] != 6'(i)) fail($sformatf("core 0: tag %04h granted after the window, expected line %0d", tag, i));
        next.push_back(tag);
      end
      for (int i = 0; i < n; i++)
        void'(inject_beat(i % 2, data_beat(mk_tag(int'(tag[15:12]), sid, 0, n + i), 0, other_stop(), 0), E + 2));
      wait_cycles(80 + n);
      cfg_read(0, 8'h43, v);
      if (v !== 32'(n))
        fail($sformatf("port 0: DROPS %08h after %0d beats for lines %0d to %0d, which have no tag", v, n, n, 2 * n - 1));
      foreach (next[i]) begin
        void'(inject_beat(CW, data_beat(next[i], 0, other_stop(), 0), E));
        void'(inject_beat(CCW, data_beat(next[i], 1, other_stop(), 0), E));
        queue_resp(next[i], 3, i % 2, E + 30);
      end
      for (int i = 0; i < n; i++) wait_free(0, i, 400 + 8 * n);
      auto_resp = 1;
    endtask

    task run_resets();
      int first_ids [3];
      logic [15:0] old_tags [$];
      logic [31:0] v;
      int k;
      int g;
      beat_s a;
      power_up();
      setup();
      default_policy();
      stale_beat_after_resets();
      code_w = '{5, 5, 30, 60};
      rdelay_lo = 10;
      rdelay_hi = 60;
      bdelay_hi = 40;
      fill_pct = 20;
      for (int p = 0; p < 4; p++) begin
        tag_period[p] = 4;
        eg_period[p] = 6;
      end
      traffic(4'hf, 2, 2);
      wait_cycles(300);

      // rst_n alone in mid-traffic, with core 2 between the beats of a line
      phase("rst_n alone in mid-traffic, with core 2 between the beats of a line");
      eg_hold_b1[2] = 1;
      eg_mode[2] = 1;
      while (!(eg_busy[2] && eg_bi[2] == 1)) @(tick);
      wait_cycles(2);
      for (int p = 0; p < 4; p++) for (int ln = 0; ln < 64; ln++) if (txn[p][ln].active) old_tags.push_back(txn[p][ln].tag);
      rst_n_req = 0;
      wait_cycles(1);
      k = E + 45;

      // beats addressed to this stop while it is in reset
      for (int p = 0; p < 4; p++) begin
        void'(inject_beat(p % 2, data_beat(mk_tag(model.sl[p].gen, sid, p, urange(0, 63)), 0, other_stop(), 0), E + 4));
      end
      a = '0;
      a.valid = 1'b1;
      a.kind = 2'(KIND_CFG_RD);
      a.dest_stop = 4'(sid);
      a.src_stop = 4'(other_stop());
      a.cfg_addr = 8'h04;
      a = with_check(a);
      void'(inject_beat(CW, a, E + 6));

      // an access in the first cycle after the reset ends, queued ahead so
      // that the bench's ring keeps the slots free
      a.cfg_seq = 4'd9;
      a = with_check(a);
      first_ids[0] = inject_beat(CW, a, k - 1);
      a.cfg_seq = 4'd10;
      a = with_check(a);
      first_ids[1] = inject_beat(CW, a, k);
      first_ids[2] = inject_beat(CCW, data_beat(mk_tag(model.sl[1].gen + 1, sid, 1, 0), 0, other_stop(), 0), k);
      wait_cycles(30);
      phase("an access in the first cycle after the reset ends");
      while (E < k - 1) @(tick);
      rst_n_req = 1;
      for (int p = 0; p < 4; p++) begin
        tag_mode[p] = 1;
        eg_mode[p] = 1;
        eg_hold_b1[p] = 0;
      end
      auto_resp = 1;
      queue_resp(old_tags.size() > 0 ? old_tags[0] : 16'h0, 3, 0, k + 1);

      // stale arrivals in the drain window
      phase("stale arrivals in the drain window");
      wait_cycles(4);
      expect_arrival(first_ids[0], k - 1, "request in the last reset cycle");
      expect_arrival(first_ids[1], k, "request in the first cycle after reset");
      expect_arrival(first_ids[2], k, "data beat in the first cycle after reset");
      wait_cycles(60);
      for (int i = 0; i < old_tags.size() && i < 8; i++) begin
        queue_resp(old_tags[i], 2, i % 2, E + 2 * i);
        void'(inject_beat(i % 2, data_beat(old_tags[i], 0, other_stop(), 0), E + 3 * i));
      end
      wait_cycles(100);
      for (int p = 0; p < 4; p++) cfg_read(p, 8'h43, v);
      wait_drain_window();
      wait_cycles(20);

      // stale generation after the window, on lines that are in use again
      phase("stale generation after the window, on lines that are in use again");
      auto_resp = 0;
      wait_cycles(10);
      for (int p = 0; p < 4; p++) begin
        tag_mode[p] = 0;
        for (int ln = 0; ln < 4; ln++) begin
          if (model.sl[p].lines[ln].state == L_WAIT) begin
            logic [15:0] st;
            st = txn[p][ln].tag;
            st[15:12] = st[15:12] - 4'd1;
            void'(inject_beat(ln % 2, data_beat(st, 0, other_stop(), 0), E + ln));
            queue_resp(st, 3, ln % 2, E + 5 + ln);
          end
        end
      end
      auto_resp = 1;
      wait_cycles(120);
      for (int p = 0; p < 4; p++) cfg_read(p, 8'h43, v);

      drain(2000);
      complete_waiting();
      held_responses_at_edges();
      for (int n = 1; n <= 32; n *= 2) held_lines_forgotten(n);

      // the next rst_n clears the registers of idle slices
      phase("the next rst_n clears the registers of idle slices");
      for (int p = 0; p < 4; p++) cfg_write(p, 8'h41, 32'(5 + p));
      cfg_write(-1, 8'h01, 32'd9);
      cfg_write(-1, 8'h04, 32'h5a5a_0001);
      wait_cycles(60);
      rst_n_req = 0;
      wait_cycles(20);
      rst_n_req = 1;
      wait_cycles(2);
      setup();
      for (int p = 0; p < 4; p++) begin
        cfg_read(p, 8'h42, v);
        if (v !== 32'd0) fail($sformatf("port %0d: OCCUPANCY %08h after rst_n", p, v));
        cfg_read(p, 8'h41, v);
        cfg_read(p, 8'h43, v);
      end
      cfg_read(-1, 8'h01, v);
      cfg_read(-1, 8'h04, v);
      drain(2000);
      reset_pulses();
      both_resets();
      drain(2000);
      held_beats_in_test_state(0);
      closing_probe();
    endtask

    // Twenty rst_n pulses in quick succession with no entry waiting, so the
    // window ends 256 cycles after the last pulse however many came before.
    // Stale beats and responses for port 0 on both channels and both edges,
    // four a cycle, are dropped and take DROPS to its limit.
    task reset_pulses();
      logic [31:0] v;
      logic [15:0] stale;
      int          k;
      int          first_ready;
      int          drops0;
      int          t0;
      phase("twenty rst_n pulses in quick succession, with stale arrivals for port 0 throughout");
      cfg_write(0, 8'h43, 32'd0);
      for (int i = 0; i < 20; i++) begin
        rst_n_req = 0;
        wait_cycles(2);
        rst_n_req = 1;
        wait_cycles(3);
      end
      k = rst_k;
      for (int p = 0; p < 4; p++) begin
        tag_mode[p] = 3;
        tag_left[p] = 1;
      end
      auto_resp = 1;
      drops0 = model.sl[0].drop_count;
      first_ready = -1;
      t0 = E;
      while (model.sl[0].drop_count - drops0 < 66000 || first_ready < 0) begin
        stale = mk_tag((model.sl[0].gen + 15) % 16, sid, 0, urange(0, 63));
        if (model.sl[0].drop_count - drops0 < 66000) begin
          void'(inject_beat(CW, data_beat(stale, urange(0, 1), other_stop(), 0), E));
          void'(inject_beat(CCW, data_beat(stale, urange(0, 1), other_stop(), 0), E));
          queue_resp(stale, urange(0, 3), 0, E);
          queue_resp(stale, urange(0, 3), 1, E);
        end
        @(tick);
        if (first_ready < 0 && o_tag_ready[0]) first_ready = E - 1;
        if (E > t0 + 20000) begin
          fail($sformatf("bench: %0d drops at port 0 after 20,000 cycles of stale arrivals", model.sl[0].drop_count - drops0));
          break;
        end
      end
      $display("resets: after twenty pulses tag_ready rose %0d cycles after the last one; %0d drops at port 0",
               first_ready - k, model.sl[0].drop_count - drops0);
      if (first_ready - k != DRAIN_CYCLES)
        fail($sformatf("port 0: tag_ready first high %0d cycles after twenty quick resets, expected %0d",
                       first_ready - k, DRAIN_CYCLES));
      wait_cycles(100);
      cfg_read(0, 8'h43, v);
      if (v !== 32'h0000_ffff) fail($sformatf("port 0: DROPS %08h after more than 65,535 drops", v));
      cfg_write(0, 8'h43, 32'd0);
      cfg_read(0, 8'h43, v);
      if (v !== 32'd0) fail($sformatf("port 0: DROPS %08h after it was written", v));
      drain(2000);
    endtask

    // rst_n and ring_rst_n low together clear the generation
    task both_resets();
      logic [31:0] v;
      int          k;
      int          first_ready;
      phase("both resets together after quick pulses: generation cleared");
      for (int i = 0; i < 3; i++) begin
        rst_n_req = 0;
        wait_cycles(2);
        rst_n_req = 1;
        wait_cycles(3);
      end
      wait_cycles(20);
      rst_n_req = 0;
      wait_cycles(2);
      ring_rst_n_req = 0;
      wait_cycles(8);
      ring_rst_n_req = 1;
      wait_cycles(4);
      rst_n_req = 1;
      wait_cycles(1);
      k = rst_k;
      tag_mode[0] = 3;
      tag_left[0] = 1;
      first_ready = -1;
      while (first_ready < 0 && E < k + 2000) begin
        @(tick);
        if (o_tag_ready[0]) first_ready = E - 1;
      end
      if (first_ready < 0)
        fail("port 0: tag_ready still low 2,000 cycles after both resets");
      else if (first_ready - k != DRAIN_CYCLES)
        fail($sformatf("port 0: tag_ready first high %0d cycles after both resets, expected %0d", first_ready - k, DRAIN_CYCLES));
      wait_cycles(10);
      for (int p = 0; p < 4; p++) begin
        cfg_read(p, 8'h40, v);
        if (v[19:16] !== 4'd1) fail($sformatf("port %0d: generation %0d after both resets, expected 1", p, v[19:16]));
      end
    endtask

    // ========================================================================
    // Beats for the stop while it is in reset or memory test
    // ========================================================================

    // A head that waits RESERVE_WAIT cycles reserves the next passing slot,
    // which returns a loop later, so its direction gets a slot within this
    // many cycles while lines are queued.
    localparam int SLOT_GAP = 32 + LOOP_SLOTS + 24;

    // rst_n low, or memory test with its start pulse
    task test_state_enter(bit mbist);
      rst_n_req = 0;
      if (!mbist) return;
      wait_cycles(2);
      mbist_mode_req = 1;
      wait_cycles(12);
      rst_n_req = 1;
      wait_cycles(2);
      mbist_start_req = 1;
      wait_cycles(1);
      mbist_start_req = 0;
    endtask

    task test_state_leave(bit mbist);
      if (mbist) begin
        rst_n_req = 0;
        wait_cycles(4);
        mbist_mode_req = 0;
        wait_cycles(12);
      end
      rst_n_req = 1;
      wait_cycles(2);
    endtask

    // n tags on every port, answered only by the test
    task take_tags(int n);
      int g0 [4];
      int t0;
      bit waiting;
      auto_resp = 0;
      taken_tags.delete();
      for (int p = 0; p < 4; p++) begin
        g0[p] = grants[p];
        tag_left[p] = n;
        tag_mode[p] = 3;
      end
      t0 = E;
      waiting = 1;
      while (waiting) begin
        @(tick);
        waiting = 0;
        for (int p = 0; p < 4; p++) begin
          if (last_grant_e[p] == E) taken_tags.push_back(last_tag[p]);
          if (grants[p] < g0[p] + n) waiting = 1;
        end
        if (waiting && E > t0 + 600) begin
          fail($sformatf("bench: %0d tags a port not granted in 600 cycles", n));
          break;
        end
      end
      for (int p = 0; p < 4; p++) tag_mode[p] = 0;
    endtask

    // both beats from 1 to 5 stops upstream in direction d, and code 3
    function void supply_held(logic [15:0] tag, int d, bit pooled, int t);
      int src;
      src = hop_stop(d, STOPS - urange(1, 5));
      if (pooled) begin
        line_t l;
        l.b0 = data_beat(tag, 0, src, 0);
        l.b1 = data_beat(tag, 1, src, 0);
        l.b1.src_port = l.b0.src_port;
        l.two = 1;
        l.rel = t;
        pool[d].push_back(l);
      end else begin
        void'(inject_beat(d, data_beat(tag, 0, src, 0), t));
        void'(inject_beat(d, data_beat(tag, 1, src, 0), t + 1));
      end
      queue_resp(tag, 3, urange(0, 1), t + urange(0, 40));
    endfunction

    // After the stop runs again, every held entry must already be settled,
    // so each port's tag_ready first rises 256 cycles after the reset.
    task held_settled_check(string what);
      int k;
      int first_ready [4];
      bit waiting;
      k = rst_k;
      auto_resp = 1;
      for (int p = 0; p < 4; p++) begin
        first_ready[p] = -1;
        tag_left[p] = 1;
        tag_mode[p] = 3;
      end
      waiting = 1;
      while (waiting && E < k + DRAIN_CYCLES + 400) begin
        @(tick);
        waiting = 0;
        for (int p = 0; p < 4; p++) begin
          if (first_ready[p] < 0 && o_tag_ready[p]) first_ready[p] = E - 1;
          if (first_ready[p] < 0) waiting = 1;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (first_ready[p] < 0)
          fail($sformatf("%s: port %0d tag_ready still low %0d cycles after the reset", what, p, DRAIN_CYCLES + 400));
        else if (first_ready[p] - k != DRAIN_CYCLES)
          fail($sformatf("%s: port %0d tag_ready first high %0d cycles after the reset, expected %0d with every held entry settled",
                         what, p, first_ready[p] - k, DRAIN_CYCLES));
      end
    endtask

    // lines queued in direction d leave; in memory test mbist_done follows
    // within 2,000 cycles of the injection path becoming empty
    task queued_lines_leave(string what, int d, int limit, bit mbist);
      int t0;
      int t_empty;
      t0 = E;
      while (model.egress_pending() > 0) begin
        @(tick);
        if (E > t0 + limit) begin
          fail($sformatf("%s: %0d lines still queued for direction %0d after %0d cycles", what,
                         model.pending_lines(d), d, limit));
          return;
        end
      end
      t_empty = E;
      if (!mbist) return;
      while (o_mbist_done !== 1'b1) begin
        @(tick);
        if (E > t_empty + 2000) begin
          fail($sformatf("%s: mbist_done low 2,000 cycles after the injection path became empty", what));
          return;
        end
      end
      if (o_mbist_fail !== 1'b0) fail($sformatf("%s: memory test reports a fault", what));
      $display("%s: injection path empty after %0d more cycles, mbist_done %0d cycles later", what, t_empty - t0, E - t_empty);
    endtask

    // Every core holds four tags, the other stops keep direction d full and
    // reserve, and the cores' 16 lines for d wait in its queue. The stop then
    // enters reset or memory test, and the 32 beats of the held tags arrive
    // in d. A beat for the stop must not keep its slot, or the stop's own
    // reservation can be pinned on it: its lines must still get a slot at
    // least once a loop.
    task reserve_beside_held_beats(int d, bit mbist);
      string       what;
      int          t0;
      int          last_ins;
      int          ins0;
      int          gap_max;
      bit          reported;
      what = $sformatf("%s, direction %0d full, reservation beside held beats", mbist ? "memory test" : "rst_n", d);
      phase(what);
      take_tags(4);
      saturate_dir[d] = 1;
      env_res_pct = 2;
      for (int p = 0; p < 4; p++) egress_lines(p, 4, d);
      egress_wait(4'hf, 400, what);
      wait_cycles(100);
      test_state_enter(mbist);
      foreach (taken_tags[i]) supply_held(taken_tags[i], d, 0, E + 4 + 8 * i);

      // up to 600 cycles with the direction full
      t0 = E;
      last_ins = E;
      ins0 = model.ins_count[d];
      gap_max = 0;
      reported = 0;
      while (E < t0 + 600 && model.pending_lines(d) > 0) begin
        @(tick);
        if (model.ins_count[d] != ins0) begin
          gap_max = imax(gap_max, E - last_ins);
          ins0 = model.ins_count[d];
          last_ins = E;
        end else if (model.pending_lines(d) > 0 && E - last_ins > SLOT_GAP && !reported) begin
          fail($sformatf("%s: no insertion for %0d cycles with %0d lines queued", what, E - last_ins, model.pending_lines(d)));
          reported = 1;
        end
      end
      $display("%s: %0d cycles with the direction full, longest wait for a slot %0d cycles, %0d cycles since the last insertion, %0d lines still queued",
               what, E - t0, gap_max, E - last_ins, model.pending_lines(d));
      saturate_dir[d] = 0;
      env_res_pct = 0;
      queued_lines_leave(what, d, 600, mbist);
      test_state_leave(mbist);
      held_settled_check(what);
      drain(2000);
    endtask

    // Every entry of every port is held, the cores' 8 lines for direction d
    // wait behind a full direction, and the stop enters reset or memory
    // test. The 256 beats of the held tags then come from 1 to 5 stops
    // upstream in d, and the other stops stop filling d. Beats for the stop
    // that kept their slots would fill the direction for good.
    task direction_of_held_beats(int d, bit mbist);
      string       what;
      int          t0;
      what = $sformatf("%s, direction %0d, beats of every held entry", mbist ? "memory test" : "rst_n", d);
      phase(what);
      take_tags(model.sl[0].te);
      saturate_dir[d] = 1;
      for (int p = 0; p < 4; p++) egress_lines(p, 2, d);
      egress_wait(4'hf, 400, what);
      wait_cycles(20);
      test_state_enter(mbist);
      pool_min_hop = 7;
      foreach (taken_tags[i]) supply_held(taken_tags[i], d, 1, E + i / 2);
      wait_cycles(20);
      saturate_dir[d] = 0;
      t0 = E;
      queued_lines_leave(what, d, 600, mbist);

      // the other stops' traffic: every supplied beat leaves the ring
      while (pool[d].size() > 0 || rq[0].size() > 0 || rq[1].size() > 0 || ring_holds_beat_for(d, sid)) begin
        @(tick);
        if (E > t0 + 1500) begin
          fail($sformatf("%s: %0d lines of the other stops still wait for a slot 1,500 cycles after the block ended",
                         what, pool[d].size()));
          break;
        end
      end
      $display("%s: the other stops' beats left the ring by %0d cycles after the block ended", what, E - t0);
      pool_min_hop = 1;
      wait_cycles(40);
      test_state_leave(mbist);
      held_settled_check(what);
      drain(2000);
    endtask

    function bit ring_holds_beat_for(int d, int s);
      for (int i = 0; i < 64; i++) if (ring[d][i].valid === 1'b1 && int'(ring[d][i].dest_stop) == s) return 1;
      for (int st = 0; st < STOPS; st++) if (mid_active[d][st]) return 1;
      return 0;
    endfunction

    task held_beats_in_test_state(bit mbist);
      for (int d = 0; d < 2; d++) reserve_beside_held_beats(d, mbist);
      for (int d = 0; d < 2; d++) direction_of_held_beats(d, mbist);
    endtask

    task run_mbist();
      int t0;
      int mode_hold;
      logic [31:0] v;
      // cycles from a change of mbist_mode to the end of rst_n
      if (!$value$plusargs("mbist_mode_hold=%d", mode_hold)) mode_hold = 10;
      power_up();
      setup();
      default_policy();
      fill_pct = 20;
      for (int p = 0; p < 4; p++) eg_period[p] = 6;
      traffic(4'hf, 2, 2);
      wait_cycles(200);
      all_quiet();
      fill_pct = 20;
      wait_cycles(4);
      rst_n_req = 0;
      wait_cycles(2);
      mbist_mode_req = 1;
      wait_cycles(mode_hold);
      rst_n_req = 1;
      for (int p = 0; p < 4; p++) tag_mode[p] = 1;
      for (int p = 0; p < 4; p++) void'(inject_beat(p % 2, data_beat({4'(model.sl[p].gen), 4'(sid), 2'(p), 6'd1}, 0, other_stop(), 0), E + 5));
      wait_cycles(20);
      t0 = E;
      while (model.egress_pending() > 0 && E < t0 + 2000) @(tick);
      wait_cycles(4);
      sram_mark();
      mbist_start_req = 1;
      wait_cycles(1);
      mbist_start_req = 0;
      t0 = E;
      while (o_mbist_done !== 1'b1) begin
        @(tick);
        if (E > t0 + 2500) begin
          fail("mbist_done not raised");
          break;
        end
      end
      $display("mbist: done after %0d cycles, fail %0b", E - t0, o_mbist_fail);

      // March C- makes ten accesses to each of the 64 words, five writes and five reads
      if (sram_activity_pkg::writes_64x256 - base_w256 != 12 * 320 || sram_activity_pkg::reads_64x256 - base_r256 != 12 * 320
          || sram_activity_pkg::writes_64x21 - base_w21 != 12 * 320 || sram_activity_pkg::reads_64x21 - base_r21 != 12 * 320)
        fail($sformatf("memory test made %0d writes and %0d reads of the 64x256 macros, %0d and %0d of the 64x21, expected %0d each",
                       sram_activity_pkg::writes_64x256 - base_w256, sram_activity_pkg::reads_64x256 - base_r256,
                       sram_activity_pkg::writes_64x21 - base_w21, sram_activity_pkg::reads_64x21 - base_r21, 12 * 320));
      if (o_mbist_fail !== 1'b0) fail("memory test reports a fault");
      wait_cycles(20);
      if (o_mbist_done !== 1'b1) fail("mbist_done fell before rst_n");
      for (int p = 0; p < 4; p++) tag_mode[p] = 0;
      rst_n_req = 0;
      wait_cycles(4);
      mbist_mode_req = 0;
      wait_cycles(mode_hold);
      if (o_mbist_done !== 1'b0) fail("mbist_done still high in reset after the test");
      rst_n_req = 1;
      wait_cycles(2);
      setup();
      sram_mark();
      fill_pct = 0;
      default_policy();
      traffic(4'hf, 2, 0);
      wait_cycles(300);
      drain(2000);
      sram_check("after mbist", 1);
      held_beats_in_test_state(1);
      closing_probe();
    endtask

    task run_reservation();
      logic [31:0] v;
      int          n;
      power_up();
      setup();
      default_policy();

      // every slot full of traffic for other stops
      phase("every slot full of traffic for other stops");
      saturate = 1;
      wait_cycles(60);
      for (int p = 0; p < 4; p++) begin
        eg_period[p] = 360;
        eg_next[p] = E + 90 * p;
      end
      traffic(4'hf, 0, 2);
      wait_cycles(700);
      cfg_read(-1, 8'h02, v);
      cfg_write(-1, 8'h01, 32'd12);
      wait_cycles(400);

      // a write of 0 stores 1, so the heads reserve after one cycle, and
      // a write above 32 stores 32
      phase("RESERVE_WAIT written as 0, then above 32");
      n = model.reservations;
      cfg_send(1, -1, 8'h01, 32'd0, 0);
      wait_cycles(300);
      if (model.reservations == n) fail("no reservation made after RESERVE_WAIT was written as 0");
      cfg_send(1, -1, 8'h01, 32'd200, 0);
      wait_cycles(400);
      all_quiet();

      // a deep queue in the SRAMs, built behind the saturation and then released
      phase("a deep queue built behind the saturation and then released");
      saturate = 1;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 16; i++) begin
          line_t l;
          l.b0.data = fresh_data();
          l.b1.data = fresh_data();
          l.b0.poison = 0;
          l.b1.poison = 0;
          eg_script[p].push_back(l);
          eg_script_tag[p].push_back(egress_tag_for(p));
        end
        eg_mode[p] = 3;
      end
      wait_cycles(150);
      $display("reservation: %0d and %0d lines queued behind the saturation", model.pending_lines(CW), model.pending_lines(CCW));
      cfg_send(0, -1, 8'h02, 32'd0, 0);
      saturate = 0;
      wait_cycles(300);
      model.results.delete();

      // other stops' reservations on passing and extracted beats
      phase("other stops' reservations on passing and extracted beats");
      env_res_pct = 5;
      fill_pct = 40;
      code_w = '{0, 10, 20, 70};
      traffic(4'hf, 2, 2);
      wait_cycles(600);
      drain(3000);
      $display("reservation: %0d reservations made", model.reservations);
      if (model.reservations == 0) fail("no reservation seen");
      sram_check("reservation", 0);
      closing_probe();
    endtask

    // beats 0,0,1,1 on both rx channels of one slice, in phase, while queued
    // deliveries take bank cycles for their reads
    task burst(int p, int nlines, int nqueued);
      logic [15:0] tags [$];
      logic [15:0] early [$];
      int t;
      int outer;
      int inner;
      auto_resp = 0;

      // deliveries held back by the core
      ing_mode[p] = 2;
      for (int i = 0; i < nqueued; i++) begin
        logic [15:0] tg;
        get_tag(p, tg);
        early.push_back(tg);
        void'(inject_beat(i % 2, data_beat(tg, 0, other_stop(), 0), E));
        void'(inject_beat(i % 2, data_beat(tg, 1, other_stop(), 0), E));
      end
      foreach (early[i]) wait_got(p, early[i], 1500);
      wait_cycles(W_BEAT);
      foreach (early[i]) queue_resp(early[i], 3, i % 2, E + 1 + i / 2);

      // the burst
      tags.delete();
      for (int i = 0; i < nlines; i++) begin
        logic [15:0] tg;
        get_tag(p, tg);
        tags.push_back(tg);
      end
      outer = takes_at_r1(p, CW) ? CW : CCW;
      inner = 1 - outer;
      t = E + 40;
      for (int i = 0; i < nlines; i += 4) begin
        // outer channel at R1 in cycle c, inner channel at R2 in cycle c
        int c;
        c = t + i;
        void'(inject_beat(outer, data_beat(tags[i], 0, other_stop(), 0), c));
        void'(inject_beat(outer, data_beat(tags[i + 1], 0, other_stop(), 0), c + 1));
        void'(inject_beat(outer, data_beat(tags[i], 1, other_stop(), 0), c + 2));
        void'(inject_beat(outer, data_beat(tags[i + 1], 1, other_stop(), 0), c + 3));
        void'(inject_beat(inner, data_beat(tags[i + 2], 0, other_stop(), 0), c - 1));
        void'(inject_beat(inner, data_beat(tags[i + 3], 0, other_stop(), 0), c));
        void'(inject_beat(inner, data_beat(tags[i + 2], 1, other_stop(), 0), c + 1));
        void'(inject_beat(inner, data_beat(tags[i + 3], 1, other_stop(), 0), c + 2));
      end
      while (E < t - 2) @(tick);
      ing_mode[p] = 0;
      foreach (tags[i]) wait_got(p, tags[i], 1500);
      wait_cycles(W_BEAT);
      foreach (tags[i]) queue_resp(tags[i], 3, i % 2, E + 1 + i / 2);
      foreach (tags[i]) wait_free(p, tags[i][5:0], 1500);
    endtask

    // A retry with no line for a tag whose beat 0 still waits in staging,
    // behind four beat 0s of other lines: the entry lives on until that beat
    // is written, and beat 1, arriving after the response, must be dropped
    // and make no SRAM access. The response and beat 1 are swept over the
    // cycles in which beat 0 waits, with beat 1 on either channel.
    task retry_while_staged(int p);
      logic [15:0] fill [4];
      logic [15:0] tg;
      logic [31:0] v;
      int          outer;
      int          inner;
      int          t;
      phase($sformatf("retries with no line while beat 0 waits in staging, port %0d", p));
      outer = takes_at_r1(p, CW) ? CW : CCW;
      inner = 1 - outer;
      auto_resp = 0;
      for (int trial = 0; trial < RETRY_TRIALS; trial++) begin
        int dr;
        int db;
        int channel;
        dr = 1 + trial % 5;
        db = 1 + (trial / 5) % 2;
        channel = (trial / 10) % 2;
        for (int i = 0; i < 4; i++) get_tag(p, fill[i]);
        get_tag(p, tg);
        t = E + 40;
        void'(inject_beat(outer, data_beat(fill[0], 0, other_stop(), 0), t));
        void'(inject_beat(inner, data_beat(fill[1], 0, other_stop(), 0), t - 1));
        void'(inject_beat(outer, data_beat(fill[2], 0, other_stop(), 0), t + 1));
        void'(inject_beat(inner, data_beat(fill[3], 0, other_stop(), 0), t));
        void'(inject_beat(outer, data_beat(tg, 0, other_stop(), 0), t + 2));
        queue_resp(tg, 0, trial % 2, t + dr);
        void'(inject_beat(channel ? inner : outer, data_beat(tg, 1, other_stop(), 0), t + dr + db - channel));
        while (E < t + 12) @(tick);
        for (int i = 0; i < 4; i++) queue_resp(fill[i], 0, i % 2, E + 1);
        wait_free(p, tg[5:0], 200);
        for (int i = 0; i < 4; i++) wait_free(p, fill[i][5:0], 200);
        wait_cycles(4);
      end
      cfg_read(p, 8'h43, v);
    endtask

    task run_same_bank();
      int h0;
      power_up();
      setup();
      default_policy();
      sram_mark();
      for (int i = 0; i < 4; i++) begin
        int p;
        p = (i * 3) % 4;
        h0 = model.holds;
        burst(p, 16, 14);
        $display("same_bank: port %0d, %0d beats left on the ring by rx_hold", p, model.holds - h0);
      end
      if (model.holds == 0) fail("the aligned bursts never raised rx_hold");
      retry_while_staged(0);
      retry_while_staged(3);
      wait_cycles(20);
      sram_check("same_bank", 1);
      closing_probe();
    endtask

    task run_backpressure();
      logic [31:0] v;
      int p;
      int t0;
      power_up();
      setup();
      default_policy();
      code_w = '{5, 5, 30, 60};
      fill_pct = 10;
      for (int q = 0; q < 4; q++) begin
        ing_mode[q] = 1;
        ing_pct[q] = 30 + 15 * q;
        eg_gap_pct[q] = 30;
        tag_period[q] = 3;
        eg_period[q] = 5;
      end
      traffic(4'hf, 2, 2);
      wait_cycles(800);

      // every core stalls at once
      phase("every core stalls at once");
      for (int q = 0; q < 4; q++) ing_mode[q] = 2;
      wait_cycles(150);
      for (int q = 0; q < 4; q++) ing_mode[q] = 1;
      wait_cycles(200);
      all_quiet();
      drain(3000);

      // all 64 lines held by deliveries the cores do not take
      phase("all 64 lines held by deliveries the cores do not take");
      code_w = '{0, 0, 0, 100};
      auto_resp = 1;
      for (int q = 0; q < 4; q++) begin
        ing_mode[q] = 2;
        tag_mode[q] = 1;
      end
      t0 = E;
      for (int q = 0; q < 4; q++) begin
        while (model.sl[q].lines_in_use() < 64) begin
          @(tick);
          if (E > t0 + 4000) begin
            fail($sformatf("port %0d: receive-buffer lines never all in use", q));
            break;
          end
        end
      end
      wait_cycles(60);
      for (int q = 0; q < 4; q++) begin
        cfg_read(q, 8'h42, v);
        tag_mode[q] = 0;
      end
      wait_cycles(10);
      for (int q = 0; q < 4; q++) ing_mode[q] = 0;
      drain(3000);
      sram_check("backpressure", 0);

      // a response and a beat for every free line are dropped and make no SRAM access
      phase("a response and a beat for every free line are dropped");
      sram_mark();
      for (int q = 0; q < 4; q++) begin
        for (int ln = 0; ln < 64; ln++) begin
          queue_resp(mk_tag(model.sl[q].gen, sid, q, ln), urange(0, 3), ln % 2, E + 1);
          void'(inject_beat((q + ln) % 2, data_beat(mk_tag(model.sl[q].gen, sid, q, ln), ln % 2, other_stop(), 0), E));
        end
      end
      drain(3000);
      for (int q = 0; q < 4; q++) cfg_read(q, 8'h43, v);
      sram_check("stale arrivals", 1);
      closing_probe();
    endtask


    // ========================================================================
    // Verdict
    // ========================================================================

    function void finish_run();
      done = 1;
      if (n_errors == 0) gate_check("end of run");
      if (n_errors == 0 && model.cresp_latency_count() == 0) fail("no uncontended response was measured");
      if (n_errors == 0 && model.passes == 0) fail("no beat passed through the stop");
      $display("activity: %0d insertions, %0d beats held on the ring, %0d reservations made, %0d slots reserved by other stops passed and %0d emptied, %0d requests left to a busy decoder",
               model.ins_count[0] + model.ins_count[1], model.holds, model.reservations, model.passed_reserved,
               model.taken_reserved, model.cfg_busy_passes);
      $display("FIGURE cresp_to_ingress_cycles %0d", model.cresp_latency_max());
      $display("FIGURE ring_transit_cycles %0d", model.transit_max);
      $display("FIGURE cycles %0d", E);
      if (n_errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors, first: %s", n_errors, first_error);
      $finish;
    endfunction

    function int stop_for(string t);
      case (t)
        "workload":     return 5;
        "idle":         return 0;
        "one_port":     return 11;
        "port_peak":    return 3;
        "responses":    return 7;
        "ecc":          return 2;
        "config":       return 9;
        "resets":       return 4;
        "mbist":        return 6;
        "reservation":  return 1;
        "same_bank":    return 10;
        "backpressure": return 8;
        default:        return 0;
      endcase
    endfunction

    function void configure(string t, int s, real period);
      test_name = t;
      seed = s;
      period_ns = period;
      rng_seed(seed * 7919 + stop_for(test_name));
      trace = $test$plusargs("trace");
      sid = (stop_for(test_name) + seed - 1) % STOPS;
      case (test_name)
        "workload":  max_cycles = 12000;
        "resets":    max_cycles = 60000;
        "mbist":     max_cycles = 20000;
        "config":    max_cycles = 12000;
        "responses": max_cycles = 12000;
        default:     max_cycles = 9000;
      endcase
      model = new(sid);
      live = 1;
      $display("ring_stop_tb: test %s seed %0d stop %0d period %0.3f ns", test_name, seed, sid, period_ns);
    endfunction

    task run();
      case (test_name)
        "workload":     run_workload();
        "idle":         run_idle();
        "one_port":     run_one_port();
        "port_peak":    run_port_peak();
        "responses":    run_responses();
        "ecc":          run_ecc();
        "config":       run_config();
        "resets":       run_resets();
        "mbist":        run_mbist();
        "reservation":  run_reservation();
        "same_bank":    run_same_bank();
        "backpressure": run_backpressure();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      if (!done) finish_run();
    endtask

    function void watchdog();
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      if (!done) finish_run();
    endfunction

  endclass

endpackage

// ============================================================================
// Top: clock, the ring stop and the pins of the environment
// ============================================================================

module ring_stop_tb;

  import rdr_reference_pkg::*;
  import ring_stop_tb_pkg::*;

  logic         fab_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [3:0]   stop_id;

  logic [319:0] ring_cw_in_beat;
  wire  [319:0] ring_cw_out_beat;
  logic [319:0] ring_ccw_in_beat;
  wire  [319:0] ring_ccw_out_beat;

  logic         cresp_west_valid;
  logic [15:0]  cresp_west_tag;
  logic [1:0]   cresp_west_code;
  logic         cresp_east_valid;
  logic [15:0]  cresp_east_tag;
  logic [1:0]   cresp_east_code;

  logic         egress_valid [4];
  wire          egress_ready [4];
  logic [255:0] egress_data [4];
  logic [15:0]  egress_tag [4];
  logic         egress_poison [4];
  wire          ingress_valid [4];
  logic         ingress_ready [4];
  wire  [255:0] ingress_data [4];
  wire  [5:0]   ingress_line [4];
  wire          ingress_beat [4];
  wire          ingress_poison [4];
  logic         tag_valid [4];
  wire          tag_ready [4];
  wire  [15:0]  tag_id [4];

  logic         scan_en;
  logic [47:0]  scan_in;
  wire  [47:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_start;
  wire          mbist_done;
  wire          mbist_fail;

  ring_stop dut (
    .fab_clk             (fab_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .stop_id             (stop_id),
    .ring_cw_in_beat     (ring_cw_in_beat),
    .ring_cw_out_beat    (ring_cw_out_beat),
    .ring_ccw_in_beat    (ring_ccw_in_beat),
    .ring_ccw_out_beat   (ring_ccw_out_beat),
    .cresp_west_valid    (cresp_west_valid),
    .cresp_west_tag      (cresp_west_tag),
    .cresp_west_code     (cresp_west_code),
    .cresp_east_valid    (cresp_east_valid),
    .cresp_east_tag      (cresp_east_tag),
    .cresp_east_code     (cresp_east_code),
    .core0_egress_valid  (egress_valid[0]),
    .core0_egress_ready  (egress_ready[0]),
    .core0_egress_data   (egress_data[0]),
    .core0_egress_tag    (egress_tag[0]),
    .core0_egress_poison (egress_poison[0]),
    .core0_ingress_valid (ingress_valid[0]),
    .core0_ingress_ready (ingress_ready[0]),
    .core0_ingress_data  (ingress_data[0]),
    .core0_ingress_line  (ingress_line[0]),
    .core0_ingress_beat  (ingress_beat[0]),
    .core0_ingress_poison(ingress_poison[0]),
    .core0_tag_valid     (tag_valid[0]),
    .core0_tag_ready     (tag_ready[0]),
    .core0_tag_id        (tag_id[0]),
    .core1_egress_valid  (egress_valid[1]),
    .core1_egress_ready  (egress_ready[1]),
    .core1_egress_data   (egress_data[1]),
    .core1_egress_tag    (egress_tag[1]),
    .core1_egress_poison (egress_poison[1]),
    .core1_ingress_valid (ingress_valid[1]),
    .core1_ingress_ready (ingress_ready[1]),
    .core1_ingress_data  (ingress_data[1]),
    .core1_ingress_line  (ingress_line[1]),
    .core1_ingress_beat  (ingress_beat[1]),
    .core1_ingress_poison(ingress_poison[1]),
    .core1_tag_valid     (tag_valid[1]),
    .core1_tag_ready     (tag_ready[1]),
    .core1_tag_id        (tag_id[1]),
    .core2_egress_valid  (egress_valid[2]),
    .core2_egress_ready  (egress_ready[2]),
    .core2_egress_data   (egress_data[2]),
    .core2_egress_tag    (egress_tag[2]),
    .core2_egress_poison (egress_poison[2]),
    .core2_ingress_valid (ingress_valid[2]),
    .core2_ingress_ready (ingress_ready[2]),
    .core2_ingress_data  (ingress_data[2]),
    .core2_ingress_line  (ingress_line[2]),
    .core2_ingress_beat  (ingress_beat[2]),
    .core2_ingress_poison(ingress_poison[2]),
    .core2_tag_valid     (tag_valid[2]),
    .core2_tag_ready     (tag_ready[2]),
    .core2_tag_id        (tag_id[2]),
    .core3_egress_valid  (egress_valid[3]),
    .core3_egress_ready  (egress_ready[3]),
    .core3_egress_data   (egress_data[3]),
    .core3_egress_tag    (egress_tag[3]),
    .core3_egress_poison (egress_poison[3]),
    .core3_ingress_valid (ingress_valid[3]),
    .core3_ingress_ready (ingress_ready[3]),
    .core3_ingress_data  (ingress_data[3]),
    .core3_ingress_line  (ingress_line[3]),
    .core3_ingress_beat  (ingress_beat[3]),
    .core3_ingress_poison(ingress_poison[3]),
    .core3_tag_valid     (tag_valid[3]),
    .core3_tag_ready     (tag_ready[3]),
    .core3_tag_id        (tag_id[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .mbist_mode          (mbist_mode),
    .mbist_start         (mbist_start),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail)
  );

  bench_env env;
  int       edges;
  real      period_ns;
  string    test_name;
  int       seed;

  // clock at the period that the run is given
  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    fab_clk = 1'b0;
    forever #(period_ns / 2.0) fab_clk = ~fab_clk;
  end

  always @(posedge fab_clk) begin
    edges = edges + 1;
    if (env != null) ->env.tick;
  end

  // reset and mode rules of the bench's own stimulus
  // The timing constraints give mbist_mode ten cycles to settle, so rst_n
  // must stay low for ten edges after the edge that samples a new mode.
  int   rule_edge = 0;
  int   mode_edge = -1000;
  logic mode_prev = 1'b0;
  logic rst_prev = 1'b0;

  always @(posedge fab_clk) begin
    rule_edge = rule_edge + 1;
    if (mbist_mode !== mode_prev) begin
      if (rst_n !== 1'b0)
        fail($sformatf("bench: mbist_mode changed to %b at edge %0d with rst_n high", mbist_mode, rule_edge));
      mode_edge = rule_edge;
    end
    if (rst_n === 1'b1 && rst_prev !== 1'b1 && rule_edge - mode_edge < 10)
      fail($sformatf("bench: rst_n rose at edge %0d, %0d cycles after mbist_mode changed, at least 10 needed",
                     rule_edge, rule_edge - mode_edge));
    if (ring_rst_n !== 1'b1 && rst_n !== 1'b0)
      fail($sformatf("bench: ring_rst_n low at edge %0d with rst_n high", rule_edge));
    mode_prev = mbist_mode;
    rst_prev = rst_n;
  end

  // inputs change and outputs are sampled at the falling edge, away from the rising one
  always @(negedge fab_clk) begin
    if (env != null && env.live) begin
      env.E = edges + 1;
      env.out_b[CW] = beat_s'(ring_cw_out_beat);
      env.out_b[CCW] = beat_s'(ring_ccw_out_beat);
      for (int p = 0; p < 4; p++) begin
        env.o_eg_ready[p] = (egress_ready[p] === 1'b1);
        env.o_ing_valid[p] = (ingress_valid[p] === 1'b1);
        env.o_ing_line[p] = int'(ingress_line[p]);
        env.o_ing_beat[p] = (ingress_beat[p] === 1'b1);
        env.o_ing_data[p] = ingress_data[p];
        env.o_ing_poison[p] = (ingress_poison[p] === 1'b1);
        env.o_tag_ready[p] = (tag_ready[p] === 1'b1);
        env.o_tag_id[p] = tag_id[p];
        env.o_unknown[p] = $isunknown({ingress_valid[p], egress_ready[p], tag_ready[p]});
      end
      env.o_mbist_done = mbist_done;
      env.o_mbist_fail = mbist_fail;
      env.step();
      rst_n = env.d_rst_n;
      ring_rst_n = env.d_ring_rst_n;
      mbist_mode = env.d_mbist_mode;
      mbist_start = env.d_mbist_start;
      ring_cw_in_beat = env.d_ring_in[CW];
      ring_ccw_in_beat = env.d_ring_in[CCW];
      cresp_west_valid = env.d_cresp_valid[0];
      cresp_west_tag = env.d_cresp_tag[0];
      cresp_west_code = env.d_cresp_code[0];
      cresp_east_valid = env.d_cresp_valid[1];
      cresp_east_tag = env.d_cresp_tag[1];
      cresp_east_code = env.d_cresp_code[1];
      for (int p = 0; p < 4; p++) begin
        egress_valid[p] = env.d_eg_valid[p];
        egress_data[p] = env.d_eg_data[p];
        egress_tag[p] = env.d_eg_tag[p];
        egress_poison[p] = env.d_eg_poison[p];
        ingress_ready[p] = env.d_ing_ready[p];
        tag_valid[p] = env.d_tag_valid[p];
      end
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    edges = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cw_in_beat = '0;
    ring_ccw_in_beat = '0;
    cresp_west_valid = 1'b0;
    cresp_west_tag = '0;
    cresp_west_code = '0;
    cresp_east_valid = 1'b0;
    cresp_east_tag = '0;
    cresp_east_code = '0;
    for (int p = 0; p < 4; p++) begin
      egress_valid[p] = 1'b0;
      egress_data[p] = '0;
      egress_tag[p] = '0;
      egress_poison[p] = 1'b0;
      ingress_ready[p] = 1'b0;
      tag_valid[p] = 1'b0;
    end
    scan_en = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;
    env = new();
    #(period_ns / 4.0);
    env.configure(test_name, seed, period_ns);
    stop_id = 4'(env.sid);
    env.run();
  end

  // watchdog
  initial begin
    #(period_ns);
    repeat (env.max_cycles) @(posedge fab_clk);
    env.watchdog();
  end

endmodule
