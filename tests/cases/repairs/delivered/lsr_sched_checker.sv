// Schedule checker of one link. We rebase every received tag to the first tag of the
// checking session and compare it with the schedule entries whose windows are open,
// which sit in eight positions indexed by the low three bits of their slot, so that the
// seven slots of the widest window never share a position. The context is read ahead
// through the single-port macro, one entry per cycle, and each entry carries its own
// interval's tag base and epoch. A short delay line ahead of the compare lets the first
// flit after centring move the tap by one slot, which aligns the path to the schedule.
module lsr_sched_checker
  import lsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // received flits, elastic buffer read register
  input  logic                  in_valid,
  input  logic [TAG_W-1:0]      in_tag,
  input  logic                  centred,
  input  logic                  centre_done,
  input  logic                  hold,

  // configuration
  input  logic                  arm,
  input  logic [TAG_W-1:0]      start_tag,
  input  logic [8:0]            flits,

  // broadcast
  input  logic                  mark,
  input  logic [EPOCH_W-1:0]    epoch,
  input  logic                  rewind,

  // context macro
  output logic                  ram_ce,
  output logic                  ram_we,
  output logic [SLOT_W-1:0]     ram_addr,
  output logic [63:0]           ram_wdata,
  input  logic [63:0]           ram_rdata,

  // context access while disarmed
  input  logic                  ctx_req,
  input  logic                  ctx_we,
  input  logic [SLOT_W-1:0]     ctx_addr,
  input  logic [63:0]           ctx_wdata,
  output logic                  ctx_ack,
  output logic [63:0]           ctx_rdata,

  // classify register
  output logic [3:0]            viol_class,
  output logic [EPOCH_W-1:0]    viol_epoch,
  output logic [TAG_W-1:0]      viol_arrival_tag,
  output logic [TAG_W-1:0]      viol_missing_tag,

  // status and error pulses
  output logic                  checking,
  output logic                  suspended,
  output logic                  aligned,
  output logic                  err_align,
  output logic                  err_mark_misplaced
);

  localparam int POS = 8;
  localparam logic [1:0] TAP_SHORT = 2'd0;
  localparam logic [1:0] TAP_NOMINAL = 2'd1;
  localparam logic [1:0] TAP_LONG = 2'd2;

  // slot window of an entry at distance d = (slot - entry) mod 8
  function automatic logic in_window(input logic [2:0] d, input logic [TOL_W-1:0] t);
    logic open;
    case (d)
      3'd0: open = 1'b1;
      3'd1: open = (t >= 2'd1);
      3'd2: open = (t >= 2'd2);
      3'd3: open = (t == 2'd3);
      3'd5: open = (t == 2'd3);
      3'd6: open = (t >= 2'd2);
      3'd7: open = (t >= 2'd1);
      default: open = 1'b0;
    endcase
    return open;
  endfunction

  // session control
  logic                 stop;
  logic                 start;
  logic                 session;
  logic                 active;
  logic                 fresh;
  logic                 session_fresh;
  logic                 ready;
  logic [SLOT_W-1:0]    slot;
  logic                 rebase;
  logic                 cur_iv;
  logic [EPOCH_W-1:0]   epoch_cur;
  logic [EPOCH_W-1:0]   epoch_prev;
  logic [TAG_W-1:0]     base_m1;

  // prefetch
  logic [1:0]           preload_count;
  logic                 preload_issue;
  logic                 fetch_issue;
  logic [SLOT_W-1:0]    fetch_addr;
  logic                 fetch_wrap;
  logic [TAG_W-1:0]     fetch_boff;
  logic [TAG_W-1:0]     fetch_boff_next;
  logic                 fetch_iv;
  logic [TAG_W-1:0]     token_boff;
  logic                 token_iv;
  logic                 a_token;
  logic [SLOT_W-1:0]    a_slot;
  logic                 a_iv;
  logic [TAG_W-1:0]     a_boff;
  logic                 m_token;
  logic [SLOT_W-1:0]    m_slot;
  logic                 m_iv;
  logic [TAG_W-1:0]     m_boff;
  logic                 f_token;
  logic [SLOT_W-1:0]    f_slot;
  logic                 f_iv;
  logic [TAG_W-1:0]     f_boff;
  logic [63:0]          f_data;
  logic                 b_token;
  logic [2:0]           b_pos;

  // context access
  logic                 ctx_issue;
  logic                 ctx_busy;
  logic                 ctx_done;
  logic                 ctx_a;
  logic                 ctx_m;
  logic                 ctx_f;

  // entry positions, front for the compare and look-ahead, back for classify
  logic [POS-1:0]       front_valid;
  logic [TOL_W-1:0]     front_tol [POS];
  logic [TAG_W-1:0]     front_exp [POS];
  logic [POS-1:0]       front_iv;
  logic [POS-1:0]       back_valid;
  logic [TOL_W-1:0]     back_tol [POS];
  logic [TAG_W-1:0]     back_exp [POS];
  logic [POS-1:0]       back_iv;
  logic [POS-1:0]       matched;

  // alignment
  logic                 align_pending;
  logic                 align_window;
  logic                 align_tag_ok;
  logic                 align_expire;
  logic                 first_known;
  logic [SLOT_W-1:0]    first_slot;
  logic                 align_event;
  logic                 align_ok;
  logic [SLOT_W-1:0]    sigma_early;
  logic [SLOT_W-1:0]    sigma;
  logic [SLOT_W-1:0]    sigma_late;
  logic                 align_late;
  logic                 align_early;
  logic                 align_on;
  logic [1:0]           tap;
  logic [1:0]           tap_now;

  // tag line
  logic                 d1_valid;
  logic [TAG_W-1:0]     d1_tag;
  logic                 d2_valid;
  logic [TAG_W-1:0]     d2_tag;
  logic                 v_valid;
  logic [TAG_W-1:0]     v_tag;
  logic                 v_in_valid;
  logic [TAG_W-1:0]     v_in_tag;
  logic [TAG_W-1:0]     last_tag;
  logic [TAG_W-1:0]     base_m1_now;
  logic                 s1_valid;
  logic [TAG_W-1:0]     s1_tag;
  logic [TAG_W-1:0]     s1_off;

  // look-ahead, two slots before the compare
  logic [2:0]           ahead_slot;
  logic [2:0]           ahead_d [POS];
  logic [POS-1:0]       ahead_open;
  logic [POS-1:0]       ahead_newest;
  logic [POS-1:0]       ahead_oldest;
  logic [TAG_W-1:0]     ahead_newest_exp;
  logic [TAG_W-1:0]     ahead_oldest_exp;
  logic [TAG_W-1:0]     newest_exp;
  logic [TAG_W-1:0]     newest_exp_p1;
  logic [TAG_W-1:0]     oldest_exp;

  // next slot from the back positions
  logic [2:0]           next_slot;
  logic [2:0]           next_d [POS];
  logic [POS-1:0]       next_open;
  logic [POS-1:0]       next_close;
  logic [TAG_W-1:0]     next_close_exp;
  logic                 next_close_iv;
  logic [POS-1:0]       c_open;
  logic [POS-1:0]       close_onehot;
  logic [TAG_W-1:0]     close_exp;
  logic                 close_iv;

  // compare stage
  logic                 c_valid;
  logic [TAG_W-1:0]     c_tag;
  logic [POS-1:0]       c_eq;
  logic                 c_early;
  logic [TAG_W-1:0]     c_dist_m;
  logic [TAG_W-1:0]     c_span_m;
  logic [TAG_W-1:0]     c_dist_x;
  logic [TAG_W-1:0]     c_span_x;
  logic [TAG_W-1:0]     s1_dist_h;

  // classify
  logic [2:0]           age [POS];
  logic [POS-1:0]       candidate;
  logic [POS-1:0]       select;
  logic                 hit;
  logic [POS-1:0]       miss;
  logic                 missing;
  logic                 late_ok;
  logic                 arrival;
  logic                 early;
  logic                 late;
  logic                 tag_error;
  logic [EPOCH_W-1:0]   close_epoch;
  logic                 m_valid;
  logic                 m_new;
  logic [TAG_W-1:0]     m_exp;
  logic [EPOCH_W-1:0]   m_epoch;
  logic                 susp;

  localparam int REWIND_LAG = 6;
  logic [REWIND_LAG-1:0] rewind_delay;
  logic                 rewind_stop;

  // session start and stop
  // A rewind stops checking only once the flits of every slot that ended by the edge that sampled it have
  // been classified, so that a fault seen just before the rewind is still reported and repaired.
  always_ff @(posedge clk) begin
    if (rst) begin
      rewind_delay <= '0;
    end else begin
      rewind_delay <= {rewind_delay[REWIND_LAG-2:0], rewind};
    end
  end

  assign rewind_stop = rewind_delay[REWIND_LAG-1];
  assign stop = ~arm | rewind_stop | hold;
  assign ready = (preload_count == 2'd3) & ~a_token & ~m_token & ~f_token & ~b_token;
  assign start = mark & ~session & ~stop & centred & ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else if (start) begin
      slot <= 8'd251;
    end else begin
      slot <= slot + 8'd1;
    end
  end

  // the flit of slot 0 is rebased on the newest tag received before it
  always_ff @(posedge clk) begin
    if (rst) begin
      rebase <= 1'b0;
    end else begin
      rebase <= session & ~stop & ~active & ~session_fresh & (slot == 8'd253);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | stop) begin
      session <= 1'b0;
      active <= 1'b0;
    end else begin
      if (start) begin
        session <= 1'b1;
      end
      if (session & (slot == 8'd255)) begin
        active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~arm) begin
      fresh <= 1'b1;
      session_fresh <= 1'b0;
    end else if (start) begin
      fresh <= 1'b0;
      session_fresh <= fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~arm) begin
      susp <= 1'b0;
    end else if (rewind_stop | hold) begin
      susp <= 1'b1;
    end else if (start) begin
      susp <= 1'b0;
    end
  end

  // tag base of the session, as base minus one
  always_ff @(posedge clk) begin
    if (rst) begin
      base_m1 <= '0;
    end else if (start & fresh) begin
      base_m1 <= start_tag - 16'd1;
    end else if (rebase) begin
      base_m1 <= last_tag;
    end
  end

  // interval epochs at the compare stage
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_iv <= 1'b0;
      epoch_cur <= '0;
      epoch_prev <= '0;
    end else if (session & (slot == 8'd255)) begin
      cur_iv <= active ? ~cur_iv : 1'b0;
      epoch_cur <= epoch;
      epoch_prev <= epoch_cur;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_mark_misplaced <= 1'b0;
    end else begin
      err_mark_misplaced <= mark & session & ~stop & (slot != 8'd250);
    end
  end

  // prefetch issue
  assign fetch_boff_next = fetch_boff + {7'd0, flits};
  assign preload_issue = arm & ~stop & ~session & ~start & (preload_count != 2'd3);
  assign fetch_issue = preload_issue | start | (session & ~stop);

  always_comb begin
    if (start) begin
      fetch_addr = 8'd3;
    end else if (session) begin
      fetch_addr = slot + 8'd9;
    end else begin
      fetch_addr = {6'd0, preload_count};
    end
    fetch_wrap = session & (slot == 8'd247);
    token_boff = fetch_wrap ? fetch_boff_next : fetch_boff;
    token_iv = fetch_wrap ? ~fetch_iv : fetch_iv;
  end

  always_ff @(posedge clk) begin
    if (rst | stop) begin
      preload_count <= '0;
    end else if (preload_issue) begin
      preload_count <= preload_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | stop | (~session & ~start)) begin
      fetch_boff <= '0;
      fetch_iv <= 1'b0;
    end else if (fetch_issue) begin
      fetch_boff <= token_boff;
      fetch_iv <= token_iv;
    end
  end

  // context access while disarmed
  assign ctx_issue = ~arm & ctx_req & ~ctx_busy & ~ctx_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_busy <= 1'b0;
      ctx_done <= 1'b0;
      ctx_a <= 1'b0;
      ctx_m <= 1'b0;
      ctx_f <= 1'b0;
    end else begin
      ctx_a <= ctx_issue;
      ctx_m <= ctx_a;
      ctx_f <= ctx_m;
      if (ctx_issue) begin
        ctx_busy <= 1'b1;
      end else if (ctx_f) begin
        ctx_busy <= 1'b0;
      end
      if (ctx_f & ctx_req) begin
        ctx_done <= 1'b1;
      end else if (~ctx_req) begin
        ctx_done <= 1'b0;
      end
    end
  end

  assign ctx_ack = ctx_f & ctx_req;
  assign ctx_rdata = f_data;

  // macro inputs come straight from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
    end else if (fetch_issue) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b0;
      ram_addr <= fetch_addr;
    end else if (ctx_issue) begin
      ram_ce <= 1'b1;
      ram_we <= ctx_we;
      ram_addr <= ctx_addr;
    end else begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_issue) begin
      ram_wdata <= ctx_wdata;
    end
  end

  // token pipeline to the positions
  always_ff @(posedge clk) begin
    if (rst | stop) begin
      a_token <= 1'b0;
      m_token <= 1'b0;
      f_token <= 1'b0;
      b_token <= 1'b0;
    end else begin
      a_token <= fetch_issue;
      m_token <= a_token;
      f_token <= m_token;
      b_token <= f_token;
    end
  end

  always_ff @(posedge clk) begin
    a_slot <= fetch_addr;
    a_iv <= token_iv;
    a_boff <= token_boff;
    m_slot <= a_slot;
    m_iv <= a_iv;
    m_boff <= a_boff;
    f_slot <= m_slot;
    f_iv <= m_iv;
    f_boff <= m_boff;
    b_pos <= f_slot[2:0];
    f_data <= ram_rdata;
  end

  // A position is refilled in the cycle in which its old entry may still close, so the
  // classify side reads a back copy loaded one cycle after the front.
  always_ff @(posedge clk) begin
    for (int p = 0; p < POS; p++) begin
      if (rst | stop) begin
        front_valid[p] <= 1'b0;
      end else if (f_token & (f_slot[2:0] == 3'(p))) begin
        front_valid[p] <= f_data[31];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < POS; p++) begin
      if (f_token & (f_slot[2:0] == 3'(p))) begin
        front_tol[p] <= f_data[17:16];
        front_exp[p] <= f_boff + f_data[15:0];
        front_iv[p] <= f_iv;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < POS; p++) begin
      if (rst | stop) begin
        back_valid[p] <= 1'b0;
      end else if (b_token & (b_pos == 3'(p))) begin
        back_valid[p] <= front_valid[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < POS; p++) begin
      if (b_token & (b_pos == 3'(p))) begin
        back_tol[p] <= front_tol[p];
        back_exp[p] <= front_exp[p];
        back_iv[p] <= front_iv[p];
      end
    end
  end

  // first valid entry of the session's first interval
  always_ff @(posedge clk) begin
    if (rst | stop) begin
      first_known <= 1'b0;
    end else if (f_token & f_data[31] & ~f_iv) begin
      first_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (f_token & f_data[31] & ~f_iv & ~first_known) begin
      first_slot <= f_slot;
    end
  end

  // Only a flit inside the first slots of the session can align the path. After arming, traffic may already
  // run, so the aligning flit is the one that carries START_TAG; after a resume the link has been quiet.
  assign align_tag_ok = ~session_fresh | (in_tag == start_tag);
  assign align_ok = session & align_window & first_known & ~stop;
  assign align_event = align_pending & in_valid & align_ok & align_tag_ok;
  assign align_expire = align_pending & align_ok & (sigma_late == first_slot + 8'd3) & ~align_event;
  assign align_on = align_ok & (sigma == first_slot);
  assign align_late = align_ok & (sigma_late == first_slot);
  assign align_early = align_ok & (sigma_early == first_slot);

  // compare-stage slot of a flit now in the buffer read register, and its neighbours
  always_ff @(posedge clk) begin
    if (rst) begin
      sigma_early <= '0;
      sigma <= '0;
      sigma_late <= '0;
    end else if (start) begin
      sigma_early <= 8'd0;
      sigma <= 8'd255;
      sigma_late <= 8'd254;
    end else begin
      sigma_early <= sigma_early + 8'd1;
      sigma <= sigma + 8'd1;
      sigma_late <= sigma_late + 8'd1;
    end
  end

  always_comb begin
    tap_now = tap;
    if (align_event & align_late) begin
      tap_now = TAP_SHORT;
    end else if (align_event & align_early) begin
      tap_now = TAP_LONG;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~arm) begin
      align_pending <= 1'b0;
      aligned <= 1'b0;
      err_align <= 1'b0;
    end else begin
      err_align <= 1'b0;
      if (centre_done) begin
        align_pending <= 1'b1;
        aligned <= 1'b0;
      end else if (align_event) begin
        align_pending <= 1'b0;
        aligned <= align_on | align_late | align_early;
        err_align <= ~(align_on | align_late | align_early);
      end else if (align_expire) begin
        align_pending <= 1'b0;
        err_align <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | centre_done) begin
      tap <= TAP_NOMINAL;
    end else begin
      tap <= tap_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | stop) begin
      align_window <= 1'b0;
    end else if (start) begin
      align_window <= 1'b1;
    end else if (first_known & (sigma_late == first_slot + 8'd3)) begin
      align_window <= 1'b0;
    end
  end

  // tag delay line and tap
  always_comb begin
    case (tap_now)
      TAP_SHORT: begin
        v_in_valid = in_valid;
        v_in_tag = in_tag;
      end
      // the element taken twice when the tap lengthens is dropped
      TAP_LONG: begin
        v_in_valid = d2_valid & ~(align_event & align_early);
        v_in_tag = d2_tag;
      end
      default: begin
        v_in_valid = d1_valid;
        v_in_tag = d1_tag;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      v_valid <= 1'b0;
      s1_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      d1_valid <= in_valid;
      d2_valid <= d1_valid;
      v_valid <= v_in_valid;
      s1_valid <= v_valid;
      c_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_tag <= in_tag;
    d2_tag <= d1_tag;
    v_tag <= v_in_tag;
    s1_tag <= v_tag;
    c_tag <= s1_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_tag <= '0;
    end else if (v_valid) begin
      last_tag <= v_tag;
    end
  end

  // rebase to the session, tag minus base
  assign base_m1_now = rebase ? last_tag : base_m1;

  always_ff @(posedge clk) begin
    s1_off <= v_tag + ~base_m1_now;
  end

  // newest and oldest open entry two slots ahead
  assign ahead_slot = slot[2:0] + 3'd2;

  always_comb begin
    for (int p = 0; p < POS; p++) begin
      ahead_d[p] = ahead_slot - 3'(p);
      ahead_open[p] = front_valid[p] & in_window(ahead_d[p], front_tol[p]);
    end
    for (int p = 0; p < POS; p++) begin
      ahead_newest[p] = ahead_open[p];
      ahead_oldest[p] = ahead_open[p];
      for (int q = 0; q < POS; q++) begin
        if (ahead_open[q] & (ahead_d[q] + 3'd4 < ahead_d[p] + 3'd4)) begin
          ahead_newest[p] = 1'b0;
        end
        if (ahead_open[q] & (ahead_d[q] + 3'd4 > ahead_d[p] + 3'd4)) begin
          ahead_oldest[p] = 1'b0;
        end
      end
    end
    ahead_newest_exp = '0;
    ahead_oldest_exp = '0;
    for (int p = 0; p < POS; p++) begin
      ahead_newest_exp = ahead_newest_exp | (front_exp[p] & {TAG_W{ahead_newest[p]}});
      ahead_oldest_exp = ahead_oldest_exp | (front_exp[p] & {TAG_W{ahead_oldest[p]}});
    end
  end

  assign newest_exp_p1 = newest_exp + 16'd1;

  // before the session the newest tag is one below the base
  always_ff @(posedge clk) begin
    if (rst | start) begin
      newest_exp <= 16'hFFFF;
      oldest_exp <= '0;
    end else if (|ahead_open) begin
      newest_exp <= ahead_newest_exp;
      oldest_exp <= ahead_oldest_exp;
    end else begin
      oldest_exp <= newest_exp_p1;
    end
  end

  // open and closing entries of the next slot
  assign next_slot = slot[2:0] + 3'd1;

  always_comb begin
    next_close_exp = '0;
    next_close_iv = 1'b0;
    for (int p = 0; p < POS; p++) begin
      next_d[p] = next_slot - 3'(p);
      next_open[p] = back_valid[p] & in_window(next_d[p], back_tol[p]);
      next_close[p] = back_valid[p] & (next_d[p] == {1'b0, back_tol[p]});
      next_close_exp = next_close_exp | (back_exp[p] & {TAG_W{next_close[p]}});
      next_close_iv = next_close_iv | (back_iv[p] & next_close[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | stop) begin
      c_open <= '0;
      close_onehot <= '0;
    end else begin
      c_open <= next_open;
      close_onehot <= next_close;
    end
  end

  always_ff @(posedge clk) begin
    close_exp <= next_close_exp;
    close_iv <= next_close_iv;
  end

  // compare stage
  assign s1_dist_h = s1_off - newest_exp;

  always_ff @(posedge clk) begin
    for (int p = 0; p < POS; p++) begin
      c_eq[p] <= (s1_off == front_exp[p]);
    end
    c_early <= (s1_dist_h != 16'd0) & ~s1_dist_h[TAG_W-1];
    c_dist_m <= s1_off - m_exp;
    c_span_m <= oldest_exp - m_exp;
    c_dist_x <= s1_off - close_exp;
    c_span_x <= oldest_exp - close_exp;
  end

  // classify, oldest matching entry first
  always_comb begin
    for (int p = 0; p < POS; p++) begin
      age[p] = slot[2:0] - 3'(p) + 3'd4;
    end
    candidate = c_eq & c_open & ~matched & {POS{c_valid & active}};
    for (int p = 0; p < POS; p++) begin
      select[p] = candidate[p];
      for (int q = 0; q < POS; q++) begin
        if (candidate[q] & (age[q] > age[p])) begin
          select[p] = 1'b0;
        end
      end
    end
    hit = |candidate;
    miss = close_onehot & ~(matched | select) & {POS{active}};
    missing = |miss;
    late_ok = m_valid & (m_new ? (c_dist_x < c_span_x) : (c_dist_m < c_span_m));
    arrival = c_valid & active & ~hit;
    early = arrival & c_early;
    late = arrival & ~c_early & late_ok;
    tag_error = arrival & ~c_early & ~late_ok;
    close_epoch = (close_iv == cur_iv) ? epoch_cur : epoch_prev;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < POS; p++) begin
      if (rst | stop) begin
        matched[p] <= 1'b0;
      end else if (b_token & (b_pos == 3'(p))) begin
        matched[p] <= 1'b0;
      end else if (select[p]) begin
        matched[p] <= 1'b1;
      end
    end
  end

  // oldest missing entry since checking started
  always_ff @(posedge clk) begin
    if (rst | start) begin
      m_valid <= 1'b0;
      m_new <= 1'b0;
    end else begin
      m_new <= missing & ~m_valid & ~stop;
      if (missing & ~stop) begin
        m_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (missing & ~m_valid & ~stop) begin
      m_exp <= close_exp;
      m_epoch <= close_epoch;
    end
  end

  // classify register
  always_ff @(posedge clk) begin
    if (rst | stop) begin
      viol_class <= '0;
      viol_epoch <= '0;
      viol_arrival_tag <= '0;
      viol_missing_tag <= '0;
    end else begin
      viol_class <= {tag_error, missing, late, early};
      if (late) begin
        viol_epoch <= m_epoch;
      end else if (missing) begin
        viol_epoch <= close_epoch;
      end else begin
        viol_epoch <= epoch_cur;
      end
      viol_arrival_tag <= arrival ? c_tag : '0;
      viol_missing_tag <= missing ? close_exp + base_m1 + 16'd1 : '0;
    end
  end

  assign checking = active;
  assign suspended = susp;

endmodule
