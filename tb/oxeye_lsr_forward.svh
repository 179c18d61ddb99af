  // ------------------------------------------------------------------
  // forwarding while an rx clock changes rate or stops

  // Every word that fab_rxN takes on is seen here by its change, one picosecond after it, because during a
  // switch the bench's edges do not follow the root. A word is new when it differs from the last one seen, so a
  // flit held over a paused root counts once. The same flit in two root cycles in a row would also count once.
  bit watch_on = 1'b0;
  bit watch_silent [LINKS] = '{LINKS{1'b0}};
  realtime watch_first [LINKS][int];
  int watch_flits [LINKS];
  int watch_repeats;
  int watch_early;
  int watch_errors;
  string watch_cause;

  function automatic void watch_word(int n, logic [FLIT_W-1:0] flit);
    logic [15:0] tag;
    tag = flit[143:128];
    watch_flits[n]++;
    if (watch_silent[n]) begin
      watch_early++;
      fail($sformatf("fab_rx%0d forwards tag %h after the %s began, before the buffer has re-centred", n, tag,
                     watch_cause));
    end
    if (watch_first[n].exists(tag)) begin
      watch_repeats++;
      fail($sformatf("fab_rx%0d forwards tag %h again, %0.3f ns after it first did", n, tag,
                     $realtime - watch_first[n][tag]));
    end else begin
      watch_first[n][tag] = $realtime;
    end
  endfunction

  for (genvar n = 0; n < LINKS; n++) begin : watch
    initial begin
      logic [FLIT_W:0] last;
      last = '0;
      forever begin
        wait (watch_on);
        @(fab_rx_valid[n] or fab_rx_flit[n]);
        #0.001;
        if ({fab_rx_valid[n], fab_rx_flit[n]} !== last) begin
          last = {fab_rx_valid[n], fab_rx_flit[n]};
          if (watch_on && fab_rx_valid[n] === 1'b1) watch_word(n, fab_rx_flit[n]);
        end
      end
    end
  end

  // The tags of the whole run are kept, since the peers' tags follow the slots and never come round again
  // within it. The counts are per case.
  function automatic void watch_start();
    watch_on = 1;
    watch_repeats = 0;
    watch_early = 0;
    watch_errors = errors;
    for (int n = 0; n < LINKS; n++) begin
      watch_flits[n] = 0;
      watch_silent[n] = 0;
    end
  endfunction

  function automatic void watch_finish(string name);
    watch_on = 0;
    for (int n = 0; n < LINKS; n++)
      if (watch_flits[n] == 0) fail($sformatf("%s: no flit seen on fab_rx%0d", name, n));
    $display("%s: %0d, %0d, %0d and %0d flits forwarded on links 0 to 3, %0d forwarded twice, %0d while forwarding is stopped, %0d errors",
             name, watch_flits[0], watch_flits[1], watch_flits[2], watch_flits[3], watch_repeats, watch_early,
             errors - watch_errors);
  endfunction

  // ------------------------------------------------------------------
  // peers

  // A flit in every slot with tags that follow the slots, so that no tag comes twice in a run. The links stay
  // disarmed, since forwarding does not depend on the checker, so the context is not written to the block.
  function automatic void retrain_context();
    logic [31:0] words [SLOTS];
    for (int n = 0; n < LINKS; n++) begin
      for (int j = 0; j < SLOTS; j++) begin
        words[j] = {1'b1, 15'h0, 16'(j)};
        context_words[n][j] = words[j];
      end
      checkers[n].load(words);
    end
  endfunction

  // The peers send nothing after the slot that ends at the next edge or, in FULL, at the one after it when E
  // must fall on a rising edge of clk_half (half_edge 1) or between two (0). Returns at E, the edge at which that
  // slot's flit leaves on fab_rxN, three edges after its slot.
  task automatic retrain_stop_peers(int mask, output int leave_edge, input int half_edge = -1);
    int last_slot;
    wait_cycles(1);
    if (!bench_half && half_edge >= 0 && (clk_half == 1'b1) == (half_edge == 1)) wait_cycles(1);
    last_slot = core_edges;
    for (int n = 0; n < LINKS; n++) begin
      if (!mask[n]) continue;
      peer_stop(n, last_slot);
      peer_resume_after[n] = 32'h7FFF_FFFF;
    end
    leave_edge = last_slot + 3;
    wait_edge(leave_edge);
  endtask

  // after re-centring, traffic for a few slots before the next stop
  task automatic retrain_start_peers(int mask, int slots);
    for (int n = 0; n < LINKS; n++) begin
      if (!mask[n]) continue;
      peer_quiet[n] = 0;
      watch_silent[n] = 0;
    end
    wait_cycles(slots);
  endtask

  // ------------------------------------------------------------------
  // a live switch with the PHYs retraining late

  // The select changes offset_ns after the edge E at which the last flit leaves. Each PHY keeps its old period
  // and phase for keep_ns after the select, then follows the new core edges at its new phase. Nothing may be
  // forwarded from the select change until the peers start again after re-centring.
  task automatic retrain_switch(bit half, real offset_ns, real keep_ns [LINKS], real phase [LINKS], int half_edge = -1);
    int leave_edge;
    retrain_stop_peers(4'hF, leave_edge, half_edge);
    #(offset_ns);
    pt_check_from = 32'h7FFF_FFFF;
    for (int n = 0; n < LINKS; n++) begin
      rx_keep(n, keep_ns[n]);
      rx_phase[n] = phase[n];
      forward_stop(n, leave_edge);
      forward_switching[n] = 1;
      watch_silent[n] = 1;
    end
    clk_sel_half = half;
    bench_half = half;
    segment++;
    if (trace) $display("trace switch to %0d %0.3f ns after edge %0d", half, offset_ns, leave_edge);
    switch_wait(half);
    for (int n = 0; n < LINKS; n++) begin
      forward_switching[n] = 0;
      forward[n].delete();
    end
    wait_cycles(RECENTRE_CYCLES);
    pt_check_from = core_edges + 4;
    retrain_start_peers(4'hF, 12);
  endtask

  // ------------------------------------------------------------------
  // an rx reset with the rx clock stopped

  // On each link rst_rxN_n falls assert_ns after E and rises 45 ns later. The rx clock gives its last rising
  // edge before the reset, stops stop_ns after the reset falls and runs again at its old phase 10 ns before the
  // reset ends.
  int retrain_resets_done;

  task automatic retrain_rx_reset(int n, real assert_ns, real stop_ns);
    #(assert_ns);
    rst_rx_n[n] = 0;
    watch_silent[n] = 1;
    rx_stop(n, stop_ns, 35.0 - stop_ns);
    #(45.0);
    rst_rx_n[n] = 1;
    retrain_resets_done++;
  endtask

  task automatic retrain_rx_resets(real assert_ns [LINKS], real stop_ns [LINKS]);
    int leave_edge;
    retrain_stop_peers(4'hF, leave_edge);
    retrain_resets_done = 0;
    for (int n = 0; n < LINKS; n++) begin
      forward_stop(n, leave_edge);
      fork
        automatic int link = n;
        retrain_rx_reset(link, assert_ns[link], stop_ns[link]);
      join_none
    end
    wait (retrain_resets_done == LINKS);
    wait_cycles(RECENTRE_CYCLES);
    retrain_start_peers(4'hF, 12);
  endtask

  // ------------------------------------------------------------------
  // the cases

  task automatic run_forward_repairs();
    real offsets [8] = '{0.060, 0.086, 0.111, 0.137, 0.163, 0.189, 0.214, 0.240};
    real keeps [4] = '{0.1, 1.07, 2.03, 3.0};
    real phases [4] = '{0.9, 0.7, 0.45, 0.2};
    real assert_offsets [4] = '{0.06, 0.173, 0.287, 0.4};
    real stop_delays [3] = '{0.15, 0.25, 0.35};
    real keep_ns [LINKS];
    real phase [LINKS];
    real assert_ns [LINKS];
    real stop_ns [LINKS];
    int errors_before;

    // bench state that other runs may have left
    for (int n = 0; n < LINKS; n++) begin
      peer_shift[n] = 0;
      align_skew[n] = 0;
      peer_drop_edge[n] = -1;
      for (int i = 0; i < 8; i++) peer_repeat_edge[n][i] = -1;
      wander_step[n] = 0.0;
      forward_switching[n] = 0;
      forward_unchecked[n] = 0;
      fabric_quiet_from[n] = -1;
      fabric_quiet_to[n] = -2;
      rx_phase[n] = 0.9;
    end
    vector_on = 0;
    fabric_pattern_on = 0;
    force_mark_edge = -1;
    rewind_edge = -1;
    peer_rewind_edge = -1;
    watch_on = 0;
    for (int n = 0; n < LINKS; n++) watch_first[n].delete();
    errors_before = errors;

    // FULL, links disarmed, no marks and no fabric traffic, so that only forwarding is judged
    retrain_context();
    power_on(0);
    marks_hold = 1;
    start_traffic(0);
    wait_cycles(16);

    $display("CASE F1 live switch FULL to HALF, select 117 ps after the last flit leaves, rx clocks at phase 0.9 kept for 696 ps");
    watch_cause = "clock switch";
    watch_start();
    keep_ns = '{0.696, 0.696, 0.696, 0.696};
    phase = '{0.9, 0.9, 0.9, 0.9};
    retrain_switch(1, 0.117, keep_ns, phase, 0);
    watch_finish("F1");

    // Every select offset against every kept time on the four links at once, to HALF with E on a rising edge of
    // clk_half and between two, and back to FULL after each.
    $display("CASE F2 live switches both ways, select 60 to 240 ps after the last flit, rx clocks kept 0.1 to 3 ns");
    watch_start();
    for (int i = 0; i <= 16; i++) begin
      for (int n = 0; n < LINKS; n++) begin
        keep_ns[n] = keeps[(i + n) % 4];
        phase[n] = phases[(2 * i + n) % 4];
      end
      retrain_switch(0, offsets[i % 8], keep_ns, phase);
      if (i == 16) break;
      for (int n = 0; n < LINKS; n++) phase[n] = phases[(2 * i + n + 1) % 4];
      retrain_switch(1, offsets[i % 8], keep_ns, phase, (i + i / 8) % 2);
    end
    watch_finish("F2");

    $display("CASE F3 rx reset 60 to 400 ps after the last flit, rx clock stopped 150 to 350 ps after the reset");
    watch_cause = "rx reset";
    watch_start();

    // a later phase only lengthens one rx cycle, so the path keeps its latency
    for (int n = 0; n < LINKS; n++) rx_phase[n] = 0.9;
    wait_cycles(8);
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < LINKS; n++) begin
        assert_ns[n] = assert_offsets[(n + round) % 4];
        stop_ns[n] = stop_delays[round];
      end
      retrain_rx_resets(assert_ns, stop_ns);
    end
    watch_finish("F3");

    // Links 1 to 3 lose 21, 22 and 23 rx edges (20 to 22 ns), so that their write pointers end 0, 1 and 2
    // entries further behind, and link 0 runs on. The stopped links lose flits, and check_forward leaves them to
    // the repeat check until an rx reset re-centres them.
    $display("CASE F4 rx clocks of links 1 to 3 stopped for 20 to 22 ns under traffic, no reset or switch");
    watch_start();
    wait_cycles(1);
    for (int n = 1; n < LINKS; n++) begin
      forward_unchecked[n] = 1;
      rx_stop(n, 0.1, 19.0 + n);
    end
    wait_cycles(48);
    begin
      int leave_edge;
      retrain_stop_peers(4'hE, leave_edge);
    end
    for (int n = 1; n < LINKS; n++) rst_rx_n[n] = 0;
    #(40.0);
    for (int n = 1; n < LINKS; n++) rst_rx_n[n] = 1;
    wait_cycles(RECENTRE_CYCLES);
    for (int n = 1; n < LINKS; n++) begin
      forward_unchecked[n] = 0;
      forward_restart(n);
    end
    retrain_start_peers(4'hE, 24);
    watch_finish("F4");

    check_errors();
    $display("forward_repairs: %0d errors in cases F1 to F4", errors - errors_before);
  endtask
