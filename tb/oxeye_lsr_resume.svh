  // Resumption by the first mark after a short replay, an rx reset and a clock switch

  // Earliest marks that resume checking, in core edges. After an rx reset they are counted from the first core
  // edge after rst_rxN_n rises, which is released RX_RELEASE_AT of a core period after a core edge. One edge
  // more is needed when the link's first rx edge after the release comes after that core edge. After a switch
  // they are counted from the first root edge on the new source.
  localparam int RESUME_RX_FIRST = 4;
  localparam int RESUME_RX_LAST = 10;
  localparam int RESUME_SWITCH_FIRST = 2;
  localparam int RESUME_SWITCH_LAST = 6;
  localparam real RX_RELEASE_AT = 0.3;

  // slots left idle at the end of the interval for the switches
  localparam int IDLE_FIRST = 240;
  localparam int IDLE_SLOTS = 12;

  int withheld_slot [LINKS] = '{2, 14, 19, 24};
  int last_rx_mark;
  int switches_made;

  function automatic int rx_resume_first(real phase);
    return (phase < RX_RELEASE_AT) ? RESUME_RX_FIRST + 1 : RESUME_RX_FIRST;
  endfunction

  // A round waits for the next mark of the grid when it would fall within the first length edges, and holds the
  // grid until the resuming mark moves it, so that no checking link misses a mark.
  task automatic round_start(int length);
    if (next_mark_after(core_edges) < core_edges + length) wait_edge(next_mark_after(core_edges) + 2);
    marks_hold = 1;
  endtask

  // The mark grid moves to the resuming mark, so that quiet peers restart at its slot 0. Outside the idle slots
  // every slot has a flit with OFFSET equal to the slot, so a running peer's tags are unchanged by the move.
  function automatic void plan_resumption(int m);
    logic [15:0] tag [LINKS];
    for (int n = 0; n < LINKS; n++) tag[n] = peer_tag_at(n, m);
    grid0 = m;
    marks_hold = 0;
    for (int n = 0; n < LINKS; n++) begin
      if (!peer_quiet[n]) peer_align(n, m, tag[n]);
      peer_drop_edge[n] = m + 1 + withheld_slot[n];
    end
  endfunction

  // the bench model resumes every suspended link at the mark at edge m
  function automatic void resume_at(int m);
    for (int n = 0; n < LINKS; n++) if (armed[n] && resume_pending[n]) resume_after[n] = m;
  endfunction

  // a peer stops at a core edge, before the rx edges of the next slot
  task automatic peers_stop();
    @(core_edge);
    for (int n = 0; n < LINKS; n++) begin
      peer_stop(n, core_edges);
      peer_resume_after[n] = 32'h7FFF_FFFF;
    end
  endtask

  function automatic void suspend_links(int start);
    for (int n = 0; n < LINKS; n++) begin
      if (checkers[n].checking) stop_checking(n, start + 1, start + 6);
      resume_pending[n] = 1;
      resume_after[n] = 32'h7FFF_FFFF;
      forward_stop(n, start);
    end
  endfunction

  // The withheld flits are flagged 8 edges after their windows close, as the scoreboard checks. Then EPOCH has
  // stepped and the links read CHECKING, each LINKn_STATUS and MARK_IN_REPLAY as well when every_link is set.
  task automatic check_resumed(int m, string what, bit every_link);
    int latest;
    logic [31:0] data;
    wait_edge(m + 1);
    latest = 0;
    for (int n = 0; n < LINKS; n++) begin
      if (!checkers[n].checking) fail($sformatf("bench: link %0d does not resume in its model after %s", n, what));
      if (peer_drop_edge[n] + int'(context_words[n][withheld_slot[n]][17:16]) > latest)
        latest = peer_drop_edge[n] + int'(context_words[n][withheld_slot[n]][17:16]);
    end
    wait_edge(latest + FLAG_DELAY + 2);
    for (int n = 0; n < LINKS; n++) peer_drop_edge[n] = -1;
    reg_expect(REG_EPOCH, 32'(epoch), 32'hFF, {" (EPOCH after ", what, ")"});
    if (every_link) begin
      reg_expect(REG_ERRORS, 32'h0, 32'h1, {" (MARK_IN_REPLAY after ", what, ")"});
      for (int n = 0; n < LINKS; n++) begin
        reg_read(link_reg(n, LINK_STATUS), data);
        if (data[0] !== 1'b1) fail($sformatf("LINK%0d_STATUS.CHECKING reads 0 after %s", n, what));
      end
    end
    reg_expect(REG_STATUS, 32'hF0, 32'hF0, {" (link checking bits after ", what, ")"});
  endtask

  // A rewind at edge r naming an epoch that no link holds, with nothing to send, so that busy is high after
  // edges r + 1 to r + 4. The mark at r + k is accepted from k = 6.
  task automatic resume_after_rewind(int k);
    int r;
    int m;
    round_start(40);
    r = core_edges + 20;
    m = r + k;
    if (trace) $display("trace rewind at edge %0d, mark at %0d", r, m);
    plan_resumption(m);
    force_mark_edge = m;
    rewind_edge = r;
    rewind_epoch_req = epoch - 8'd2;

    // the bench model's replay ends at r + 5, and it would resume only from r + 9
    wait_edge(r + 6);
    if (replay_active) fail("bench: the replay of an epoch that no link holds has not ended at r + 5");
    resume_at(m);
    check_resumed(m, $sformatf("a mark %0d edges after a rewind", k), 1);
  endtask

  // A rewind to the current epoch, whose replay is the three fabric flits sent since its mark. The mark comes at
  // the edge after the one at which ckpt_replay_busy is seen low, so it is driven here once busy has been seen,
  // after the bench's own drive for that edge.
  task automatic resume_after_held_rewind();
    int r;
    int m;
    int fall;
    round_start(60);
    wait_cycles(1);
    for (int n = 0; n < LINKS; n++) begin
      fabric_on[n] = 1;
      fabric_density[n] = 100;
      fabric_quiet_from[n] = core_edges + 4;
      fabric_quiet_to[n] = 32'h7FFF_FFFF;
    end
    r = core_edges + 20;
    rewind_edge = r;
    rewind_epoch_req = epoch;
    wait_edge(r + 1);
    for (int n = 0; n < LINKS; n++) begin
      fabric_on[n] = 0;
      if (!replay_held[n] || replay_count[n] != 3)
        fail($sformatf("bench: link %0d has %0d flits to replay, held %b", n, replay_count[n], replay_held[n]));
    end

    fall = -1;
    while (fall < 0 && core_edges < r + 40) begin
      @(core_edge);
      #(0.75 * core_period());
      if (ckpt_replay_busy === 1'b0) fall = core_edges;
    end
    if (fall < 0) begin
      fail("ckpt_replay_busy does not fall after a rewind with three flits to replay");
      return;
    end
    m = fall + 1;
    plan_resumption(m);
    mark_driven = 1;
    ckpt_mark = 1;
    resume_at(m);
    $display("a replay of three flits: busy falls at r + %0d, the mark at r + %0d resumes", fall - r, m - r);
    check_resumed(m, "the first mark after a replay of three flits", 1);
    for (int n = 0; n < LINKS; n++) begin
      fabric_quiet_from[n] = -1;
      fabric_quiet_to[n] = -2;
    end
  endtask

  // Every link's rst_rxN_n is asserted four slots after its peer stops, for at least 40 ns, and released so
  // that the mark is the count[n]-th core edge after link n's release. The rx phase moves while in reset. With
  // spacing 0 to 5 the mark is placed that many edges, modulo 2 x EB_DEPTH, after the last round's, and with -1
  // wherever the round begins.
  task automatic resume_after_rx_reset(int count [LINKS], real phase [LINKS], int spacing);
    int start;
    int longest;
    int length;
    int m;
    round_start(40);
    longest = 0;
    for (int n = 0; n < LINKS; n++) if (count[n] > longest) longest = count[n];
    length = 5 + int'($ceil(40.0 / core_period())) + 1 + longest;
    if (spacing >= 0)
      wait_cycles(((spacing - (core_edges + length - last_rx_mark)) % (2 * EB_DEPTH) + 2 * EB_DEPTH) % (2 * EB_DEPTH));

    peers_stop();
    wait_cycles(4);
    #(RX_RELEASE_AT * core_period());
    start = core_edges;
    m = start + length - 5;
    last_rx_mark = m;
    if (trace) $display("trace rx resets from edge %0d, mark at %0d, counts %0d %0d %0d %0d, phases %0.2f %0.2f %0.2f %0.2f, spacing %0d",
                        start, m, count[0], count[1], count[2], count[3], phase[0], phase[1], phase[2], phase[3], spacing);
    suspend_links(start);
    for (int n = 0; n < LINKS; n++) rst_rx_n[n] = 0;
    plan_resumption(m);
    force_mark_edge = m;
    resume_at(m);
    #20.0;
    for (int n = 0; n < LINKS; n++) rx_phase[n] = phase[n];

    for (int x = m - longest; x < m; x++) begin
      wait_edge(x);
      #(RX_RELEASE_AT * core_period());
      for (int n = 0; n < LINKS; n++) if (m - x == count[n]) rst_rx_n[n] = 1;
    end
    check_resumed(m, $sformatf("rx resets released %0d, %0d, %0d and %0d edges before the mark, phases %0.2f, %0.2f, %0.2f and %0.2f",
                               count[0], count[1], count[2], count[3], phase[0], phase[1], phase[2], phase[3]), 0);
  endtask

  // rounds of four links over a list of phases and counts, each made at the given spacings
  task automatic rx_reset_rounds(real phase_list [$], int count_list [$], int spacings [$]);
    for (int i = 0; i < phase_list.size(); i += LINKS) begin
      real phase [LINKS];
      int count [LINKS];
      for (int n = 0; n < LINKS; n++) begin
        phase[n] = phase_list[(i + n) % phase_list.size()];
        count[n] = count_list[(i + n) % count_list.size()];
      end
      foreach (spacings[k]) resume_after_rx_reset(count, phase, spacings[k]);
    end
  endtask

  // Every phase with every count from its earliest resuming mark to RESUME_RX_LAST. The first flits of the two
  // earliest counts come soon after the buffer re-centres, so those rounds are made again with the marks 0 to 5
  // edges apart modulo 2 x EB_DEPTH, and each link restarts its write pointer against every position of the read
  // pointer and every parity of its entries' toggles.
  task automatic rx_reset_sweep();
    real phases [3] = '{0.1, 0.5, 0.97};
    real phase_list [$];
    int count_list [$];
    real early_phases [$];
    int early_counts [$];
    int spacings [$];
    foreach (phases[p]) begin
      for (int d = rx_resume_first(phases[p]); d <= RESUME_RX_LAST; d++) begin
        phase_list.push_back(phases[p]);
        count_list.push_back(d);
        if (d < rx_resume_first(phases[p]) + 2) begin
          early_phases.push_back(phases[p]);
          early_counts.push_back(d);
        end
      end
    end
    spacings = '{-1};
    rx_reset_rounds(phase_list, count_list, spacings);
    for (int k = 0; k < 2 * EB_DEPTH; k++) spacings.push_back(k);
    rx_reset_rounds(early_phases, early_counts, spacings);
  endtask

  // pt_out moves at every root edge while pt_in changes in every clk_full period, so the first move after a
  // pause of two clk_full periods or more, once the old source has given an edge, is the first root edge on the
  // new source
  task automatic watch_root(output int first_edge);
    logic [PT_W-1:0] last;
    int quiet;
    first_edge = -1;
    quiet = -1;
    last = pt_out;
    while (first_edge < 0) begin
      logic [17*32-1:0] value;
      @(negedge clk_full);
      for (int w = 0; w < 17; w++) value[32*w +: 32] = $urandom;
      pt_in = value[PT_W-1:0];
      if (pt_out !== last && quiet >= 2) begin
        first_edge = core_edges;
        if ($realtime - core_edge_time > period_ns)
          fail("the first root edge after a clock switch is not an edge of the new source");
      end
      if (pt_out !== last) quiet = 0;
      else if (quiet >= 0) quiet++;
      last = pt_out;
    end
  endtask

  // A live switch in the idle slots at the end of the interval, with the select changed five slots after the last
  // flit and the mark d edges after the first root edge on the new source. The grid's mark that would fall in the
  // switch is held back. The PHYs retrain to new phases, in turn 0.1, 0.5 and 0.97 of a period.
  task automatic resume_after_switch(bit half, int d);
    int idle;
    int start;
    int first;
    int m;
    idle = grid0 + ((core_edges - grid0) / SLOTS) * SLOTS + IDLE_FIRST;
    if (idle <= core_edges + 1) idle += SLOTS;
    wait_edge(idle);
    marks_hold = 1;
    peers_stop();
    wait_cycles(4);
    #(0.2 * core_period());
    pt_check_from = 32'h7FFF_FFFF;
    start = core_edges;
    suspend_links(start);
    for (int n = 0; n < LINKS; n++) forward_switching[n] = 1;
    clk_sel_half = half;
    bench_half = half;
    for (int n = 0; n < LINKS; n++) rx_phase[n] = (switches_made + n) % 3 == 0 ? 0.1 : (switches_made + n) % 3 == 1 ? 0.5 : 0.97;
    switches_made++;
    segment++;
    watch_root(first);
    pt_check_from = core_edges + 4;
    $display("switch to %s: the first root edge on the new source %0d edges after the select changes", half ? "HALF" : "FULL",
             first - start);

    m = first + d;
    if (trace) $display("trace switch from edge %0d, first root edge on the new source %0d, mark at %0d", start, first, m);
    plan_resumption(m);
    force_mark_edge = m;
    resume_at(m);
    wait_edge(m);
    for (int n = 0; n < LINKS; n++) begin
      forward_switching[n] = 0;
      forward[n].delete();
    end
    check_resumed(m, $sformatf("a switch to %s with the mark %0d edges after the new source", half ? "HALF" : "FULL", d), 0);
    reg_expect(REG_STATUS, {31'h0, half}, 32'h3, " (CLOCK_HALF and SWITCHING after the switch)");
  endtask

  // Every link is disarmed, its entries from IDLE_FIRST on are written with IDLE_SLOTS idle slots first, and it
  // is armed again. The other entries keep OFFSET equal to the slot.
  task automatic idle_before_switch();
    for (int n = 0; n < LINKS; n++) disarm_link(n);
    for (int n = 0; n < LINKS; n++) begin
      logic [31:0] words [SLOTS];
      for (int j = 0; j < SLOTS; j++) begin
        words[j] = context_words[n][j];
        if (j >= IDLE_FIRST) words[j] = (j < IDLE_FIRST + IDLE_SLOTS) ? 32'h0 : {context_words[n][0][31:16], 16'(j - IDLE_SLOTS)};
        context_words[n][j] = words[j];
      end
      checkers[n].load(words);
      reg_write(context_addr(n, IDLE_FIRST, 1), context_high[n]);
      for (int j = IDLE_FIRST; j < SLOTS; j++) reg_write(context_addr(n, j, 0), words[j]);
      write_link_config(n);
    end
    arm_links(4'hF);
  endtask

  int case_errors;

  task automatic end_resume_case(string name);
    for (int n = 0; n < LINKS; n++) check_log(n, 12);
    check_errors();
    $display("%s: %0d errors", name, errors - case_errors);
    case_errors = errors;
  endtask

  // Every link has a flit due in every slot and FLIGHT 0. Each round suspends all four links, so that a mark
  // off the grid is never misplaced, and resumes them with one forced mark. The peers send that interval from
  // its slot 0 with their tags running on, and each link withholds the flit of its own slot.
  task automatic run_resume_repairs();
    load_contexts("tb/vectors/workload_ctx.mem");
    for (int n = 0; n < LINKS; n++) begin
      context_high[n] = 32'($urandom);
      flight[n] = 0;
    end
    rx_phase = '{0.1, 0.5, 0.97, 0.3};
    power_on(0);
    write_contexts();
    for (int n = 0; n < LINKS; n++) write_link_config(n);
    start_traffic(0);
    arm_links(4'hF);
    check_status_checking(4'hF);
    case_errors = errors;

    $display("CASE S1 the first accepted mark after a short replay resumes checking from slot 0, r + 6 to r + 14");
    for (int k = 6; k <= 14; k++) resume_after_rewind(k);
    resume_after_held_rewind();
    end_resume_case("S1");

    $display("CASE S2 the first marks after an rx reset resume checking, FULL, rx phases 0.1, 0.5 and 0.97");
    rx_reset_sweep();
    end_resume_case("S2");

    $display("CASE S3 the first marks after a live switch FULL to HALF and HALF to FULL resume checking");
    idle_before_switch();
    for (int d = RESUME_SWITCH_FIRST; d <= RESUME_SWITCH_LAST; d++) begin
      resume_after_switch(1, d);
      resume_after_switch(0, d);
    end
    end_resume_case("S3");

    $display("CASE S4 the first marks after an rx reset resume checking, HALF, rx phases 0.1, 0.5 and 0.97");
    resume_after_switch(1, RESUME_SWITCH_FIRST);
    rx_reset_sweep();
    resume_after_switch(0, RESUME_SWITCH_FIRST);
    end_resume_case("S4");
    force_mark_edge = -1;
  endtask
