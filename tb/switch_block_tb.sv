// Gate-level run of the whole block through a live clock switch, FULL to HALF to FULL, with SDF delays
`timescale 1ns/1fs

module switch_block_tb;

  localparam int LINKS = 4;
  localparam int SLOTS = 256;
  localparam int MAX_TOL = 3;
  localparam int REPLAY_LIMIT = 7;
  localparam int FLIT_W = 144;
  localparam int PT_W = 513;
  localparam int WINDOWS = 16;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int FORWARD_DEPTH = 64;
  localparam int TX_DEPTH = 1024;
  localparam int RETAINED_DEPTH = 8192;

  // times in ps, scaled at each delay
  localparam real PS = 0.001;
  localparam real FULL_HALF_PERIOD = 470.588;
  localparam real PULSE_LIMIT = 470.0;
  localparam real STROBE = 760.0;
  localparam real SETTLE_GUARD = 50.0;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_ERRORS = 16'h000C;
  localparam logic [15:0] LINK_CTRL = 16'h00;
  localparam logic [15:0] LINK_ERRORS = 16'h08;
  localparam logic [15:0] LINK_START_TAG = 16'h0C;
  localparam logic [15:0] LINK_FLITS = 16'h10;
  localparam logic [15:0] LINK_FLIGHT = 16'h14;
  localparam logic [15:0] LINK_LOG_COUNT = 16'h18;

  function automatic logic [15:0] link_reg(int link, logic [15:0] offset);
    return 16'h0100 + 16'(link) * 16'h40 + offset;
  endfunction

  function automatic logic [15:0] context_addr(int link, int entry, bit high);
    return 16'h1000 + 16'(link) * 16'h800 + 16'(entry) * 16'h8 + (high ? 16'h4 : 16'h0);
  endfunction

  // ports
  logic clk_full = 1'b0;
  logic clk_half = 1'b0;
  logic clk_sel_half = 1'b0;
  logic rst_core_n = 1'b1;
  logic rx_clk [LINKS];
  logic rst_rx_n [LINKS];
  logic pcs_rx_valid [LINKS];
  logic [FLIT_W-1:0] pcs_rx_flit [LINKS];
  wire pcs_tx_valid [LINKS];
  wire [FLIT_W-1:0] pcs_tx_flit [LINKS];
  wire fab_rx_valid [LINKS];
  wire [FLIT_W-1:0] fab_rx_flit [LINKS];
  logic fab_tx_valid [LINKS];
  logic [FLIT_W-1:0] fab_tx_flit [LINKS];
  logic ckpt_mark = 1'b0;
  logic ckpt_rewind_valid = 1'b0;
  logic [7:0] ckpt_rewind_epoch = 8'h0;
  wire [LINKS-1:0] ckpt_viol_valid;
  wire [4*LINKS-1:0] ckpt_viol_class;
  wire [7:0] ckpt_viol_epoch;
  wire ckpt_replay_busy;
  logic [PT_W-1:0] pt_in = '0;
  wire [PT_W-1:0] pt_out;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = 3'b000;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] scan_out;

  oxeye_lsr dut (
    .clk_full(clk_full),
    .clk_half(clk_half),
    .clk_sel_half(clk_sel_half),
    .rst_core_n(rst_core_n),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .rst_rx0_n(rst_rx_n[0]),
    .rst_rx1_n(rst_rx_n[1]),
    .rst_rx2_n(rst_rx_n[2]),
    .rst_rx3_n(rst_rx_n[3]),
    .pcs_rx0_valid(pcs_rx_valid[0]),
    .pcs_rx0_flit(pcs_rx_flit[0]),
    .pcs_rx1_valid(pcs_rx_valid[1]),
    .pcs_rx1_flit(pcs_rx_flit[1]),
    .pcs_rx2_valid(pcs_rx_valid[2]),
    .pcs_rx2_flit(pcs_rx_flit[2]),
    .pcs_rx3_valid(pcs_rx_valid[3]),
    .pcs_rx3_flit(pcs_rx_flit[3]),
    .pcs_tx0_valid(pcs_tx_valid[0]),
    .pcs_tx0_flit(pcs_tx_flit[0]),
    .pcs_tx1_valid(pcs_tx_valid[1]),
    .pcs_tx1_flit(pcs_tx_flit[1]),
    .pcs_tx2_valid(pcs_tx_valid[2]),
    .pcs_tx2_flit(pcs_tx_flit[2]),
    .pcs_tx3_valid(pcs_tx_valid[3]),
    .pcs_tx3_flit(pcs_tx_flit[3]),
    .fab_rx0_valid(fab_rx_valid[0]),
    .fab_rx0_flit(fab_rx_flit[0]),
    .fab_rx1_valid(fab_rx_valid[1]),
    .fab_rx1_flit(fab_rx_flit[1]),
    .fab_rx2_valid(fab_rx_valid[2]),
    .fab_rx2_flit(fab_rx_flit[2]),
    .fab_rx3_valid(fab_rx_valid[3]),
    .fab_rx3_flit(fab_rx_flit[3]),
    .fab_tx0_valid(fab_tx_valid[0]),
    .fab_tx0_flit(fab_tx_flit[0]),
    .fab_tx1_valid(fab_tx_valid[1]),
    .fab_tx1_flit(fab_tx_flit[1]),
    .fab_tx2_valid(fab_tx_valid[2]),
    .fab_tx2_flit(fab_tx_flit[2]),
    .fab_tx3_valid(fab_tx_valid[3]),
    .fab_tx3_flit(fab_tx_flit[3]),
    .ckpt_mark(ckpt_mark),
    .ckpt_rewind_valid(ckpt_rewind_valid),
    .ckpt_rewind_epoch(ckpt_rewind_epoch),
    .ckpt_viol_valid(ckpt_viol_valid),
    .ckpt_viol_class(ckpt_viol_class),
    .ckpt_viol_epoch(ckpt_viol_epoch),
    .ckpt_replay_busy(ckpt_replay_busy),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(4'h0),
    .ahb_hmastlock(1'b0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // The root pin drives the top-level net clk_core.
  wire root = dut.clk_core;

  // ------------------------------------------------------------------
  // reporting

  string corner = "unknown";
  int core_edges = 0;
  int failures = 0;
  string first_failure = "";
  bit finished = 1'b0;

  task automatic fail(string message);
    failures++;
    if (first_failure == "") first_failure = message;
    if (failures <= 60) $display("FAIL at %.3f ns, edge %0d: %s", $realtime, core_edges, message);
    if (failures == 60) $display("FAIL: further failures not shown");
  endtask

  // ------------------------------------------------------------------
  // clocks

  // clk_half rises with every other rising edge of clk_full
  initial begin
    #(300.0 * PS);
    forever begin
      clk_full = !clk_full;
      if (clk_full) clk_half = !clk_half;
      #(FULL_HALF_PERIOD * PS);
    end
  end

  initial begin
    #(770.0 * PS);
    forever begin
      hclk = !hclk;
      #(1250.0 * PS);
    end
  end

  // Each PHY clock is the port clock of its rate, delayed by the link's phase. The rate changes while both port
  // clocks are low, so no PHY clock carries a short pulse.
  bit rx_half = 1'b0;
  real rx_phase [LINKS];
  wire rx_source = rx_half ? clk_half : clk_full;

  for (genvar n = 0; n < LINKS; n++) begin : phy
    initial rx_clk[n] = 1'b0;
    always @(rx_source) rx_clk[n] <= #(rx_phase[n] * (rx_half ? 4.0 : 2.0) * FULL_HALF_PERIOD * PS) rx_source;
  end

  task automatic set_rx_rate(bit half);
    while (clk_full !== 1'b0 || clk_half !== 1'b0) @(clk_full or clk_half);
    rx_half = half;
  endtask

  // ------------------------------------------------------------------
  // root pulses

  typedef enum {WINDOW_NONE, WINDOW_FULL, WINDOW_HALF} window_kind_t;
  window_kind_t window = WINDOW_NONE;
  bit pulses_armed = 1'b0;
  bit have_edge = 1'b0;
  real last_edge = 0.0;
  int pulses = 0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real shortest_high_at = 0.0;
  real shortest_low_at = 0.0;
  real full_high_sum = 0.0;
  real full_low_sum = 0.0;
  int full_highs = 0;
  int full_lows = 0;
  real full_min = 1.0e9;
  real full_max = 0.0;
  real half_min = 1.0e9;
  real half_max = 0.0;
  int half_pulses = 0;
  int short_pulses = 0;

  always @(root) begin : pulse_watch
    real width;
    bit high;
    if (pulses_armed) begin
      if ($isunknown(root)) begin
        fail($sformatf("the root is %b", root));
      end else if (have_edge) begin
        width = $realtime / PS - last_edge;
        high = (root == 1'b0);
        pulses++;
        if (high && width < shortest_high) begin
          shortest_high = width;
          shortest_high_at = $realtime / PS;
        end
        if (!high && width < shortest_low) begin
          shortest_low = width;
          shortest_low_at = $realtime / PS;
        end
        // Only the first few short pulses are listed, so that the other checks' messages still show.
        if (width < PULSE_LIMIT) begin
          short_pulses++;
          if (short_pulses <= 3)
            $display("FAIL at %.3f ns: %s pulse of %.3f ps at the root", $realtime, high ? "high" : "low", width);
        end
        if (window == WINDOW_FULL) begin
          if (high) begin
            full_high_sum += width;
            full_highs++;
          end else begin
            full_low_sum += width;
            full_lows++;
          end
          if (width < full_min) full_min = width;
          if (width > full_max) full_max = width;
        end
        if (window == WINDOW_HALF) begin
          half_pulses++;
          if (width < half_min) half_min = width;
          if (width > half_max) half_max = width;
        end
      end
      if (!$isunknown(root)) begin
        last_edge = $realtime / PS;
        have_edge = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // core edges

  // The bench steps on the rising edges of the root itself, so that its cycle count follows the design through
  // the switch. Every core-side input is driven, and every core-side output sampled, STROBE ps after a root edge.

  event core_edge;
  real root_rise = 0.0;

  always @(posedge root) begin
    if (!finished) begin
      core_edges++;
      root_rise = $realtime / PS;
      ->core_edge;
    end
  end

  // Outputs must be settled at the strobe. Every change of a core-side output is timed from the last root edge.
  real settle_latest = 0.0;
  real settle_earliest = 1.0e9;
  bit settle_on = 1'b0;

  task automatic output_changed();
    real after;
    if (!settle_on) return;
    after = $realtime / PS - root_rise;
    if (after > settle_latest) settle_latest = after;
    if (after < settle_earliest) settle_earliest = after;
    if (after > STROBE - SETTLE_GUARD)
      fail($sformatf("a core output changes %.3f ps after the root edge, too close to the strobe", after));
  endtask

  for (genvar n = 0; n < LINKS; n++) begin : settle
    always @(pcs_tx_valid[n] or pcs_tx_flit[n] or fab_rx_valid[n] or fab_rx_flit[n]) output_changed();
  end
  always @(ckpt_viol_valid or ckpt_viol_class or ckpt_viol_epoch or ckpt_replay_busy or pt_out) output_changed();

  // ------------------------------------------------------------------
  // schedule checker of one link, by slot at the pins

  // These are the rules of the checker model in lsr_tb_pkg, kept in plain arrays because Icarus cannot build
  // that package's classes and unpacked structs.

  logic [31:0] context_words [LINKS][SLOTS];
  logic [31:0] context_high [LINKS];
  int flits [LINKS];
  bit checking [LINKS];
  logic [15:0] check_base [LINKS];
  int check_slot [LINKS];
  int next_entry [LINKS];
  int window_slot [LINKS][WINDOWS];
  logic [15:0] window_tag [LINKS][WINDOWS];
  int window_tol [LINKS][WINDOWS];
  bit window_matched [LINKS][WINDOWS];
  int window_head [LINKS];
  int window_count [LINKS];
  logic [15:0] newest_opened [LINKS];
  bit missing_set [LINKS];
  logic [15:0] missing_tag [LINKS];
  logic [3:0] step_mask [LINKS];

  function automatic bit tag_in(logic [15:0] a, logic [15:0] low, logic [15:0] high);
    logic [15:0] span;
    logic [15:0] position;
    span = high - low;
    position = a - low;
    return position < span;
  endfunction

  task automatic checker_start(int n, logic [15:0] start_base);
    checking[n] = 1'b1;
    check_base[n] = start_base;
    check_slot[n] = 0;
    next_entry[n] = 0;
    window_head[n] = 0;
    window_count[n] = 0;
    newest_opened[n] = start_base - 16'd1;
    missing_set[n] = 1'b0;
    missing_tag[n] = '0;
  endtask

  task automatic checker_stop(int n);
    checking[n] = 1'b0;
    window_count[n] = 0;
  endtask

  // one slot of link n; step_mask[n] holds its classes (bit 0 early, 1 late, 2 missing, 3 tag error)
  task automatic checker_step(int n, bit valid, logic [15:0] tag);
    int open_count;
    int match;
    int index;
    logic [15:0] limit;
    logic [31:0] word;
    step_mask[n] = '0;
    if (!checking[n]) return;

    while (next_entry[n] <= check_slot[n] + MAX_TOL) begin
      word = context_words[n][next_entry[n] % SLOTS];
      if (word[31]) begin
        if (window_count[n] >= WINDOWS) fail($sformatf("bench: more than %0d open windows on link %0d", WINDOWS, n));
        index = (window_head[n] + window_count[n]) % WINDOWS;
        window_slot[n][index] = next_entry[n];
        window_tag[n][index] = check_base[n] + 16'(next_entry[n] / SLOTS * flits[n]) + word[15:0];
        window_tol[n][index] = int'(word[17:16]);
        window_matched[n][index] = 1'b0;
        window_count[n]++;
      end
      next_entry[n]++;
    end

    open_count = 0;
    while (open_count < window_count[n]) begin
      index = (window_head[n] + open_count) % WINDOWS;
      if (window_slot[n][index] - window_tol[n][index] > check_slot[n]) break;
      open_count++;
    end
    if (open_count > 0) newest_opened[n] = window_tag[n][(window_head[n] + open_count - 1) % WINDOWS];

    if (valid) begin
      match = -1;
      for (int i = 0; i < open_count; i++) begin
        index = (window_head[n] + i) % WINDOWS;
        if (match < 0 && !window_matched[n][index] && window_tag[n][index] == tag) match = index;
      end
      if (match >= 0) begin
        window_matched[n][match] = 1'b1;
      end else if ((tag - newest_opened[n]) >= 16'd1 && (tag - newest_opened[n]) <= 16'h7FFF) begin
        step_mask[n][0] = 1'b1;
      end else begin
        limit = (open_count > 0) ? window_tag[n][window_head[n]] : newest_opened[n] + 16'd1;
        if (missing_set[n] && tag_in(tag, missing_tag[n], limit)) step_mask[n][1] = 1'b1;
        else step_mask[n][3] = 1'b1;
      end
    end

    if (window_count[n] > 0) begin
      index = window_head[n];
      if (window_slot[n][index] + window_tol[n][index] == check_slot[n]) begin
        if (!window_matched[n][index]) begin
          step_mask[n][2] = 1'b1;
          if (!missing_set[n]) begin
            missing_set[n] = 1'b1;
            missing_tag[n] = window_tag[n][index];
          end
        end
        window_head[n] = (window_head[n] + 1) % WINDOWS;
        window_count[n]--;
      end
    end
    check_slot[n]++;
  endtask

  // ------------------------------------------------------------------
  // bench state

  // checkpoint controller
  int grid0 = -1;
  bit marks_on = 1'b0;
  bit marks_hold = 1'b0;
  int rewind_edge = -1;
  logic [7:0] rewind_epoch_request = '0;
  int busy_fall_edge = -1000;
  logic [7:0] epoch = '0;

  // links
  bit armed [LINKS];
  bit arm_pending [LINKS];
  bit resume_pending [LINKS];
  int resume_after [LINKS];
  logic [15:0] start_tag [LINKS];
  int flight [LINKS];
  logic [15:0] last_rx_tag [LINKS];
  int optional_from [LINKS];
  int optional_to [LINKS];

  // peer
  bit peer_quiet [LINKS];
  logic [15:0] peer_base [LINKS];
  logic [FLIT_W:0] peer_plan [LINKS][16];

  // forwarding: flits by the core edge that ends their slot, a ring per link (Icarus has no arrays of queues)
  logic [FLIT_W-1:0] forward_flit [LINKS][FORWARD_DEPTH];
  int forward_edge [LINKS][FORWARD_DEPTH];
  int forward_head [LINKS];
  int forward_count [LINKS];
  int forward_latency [LINKS];
  bit forward_slack [LINKS];
  int forward_slack_until [LINKS];
  logic [FLIT_W-1:0] forward_last [LINKS];

  // fabric and transmit: every flit written, in order, with its sampling edge
  bit fabric_on = 1'b0;
  int fabric_density = 80;
  int fabric_quiet_from = NEVER;
  int fabric_quiet_to = NEVER;
  logic [15:0] fabric_tag [LINKS];
  logic [FLIT_W:0] fabric_driven [LINKS];
  logic [FLIT_W-1:0] tx_expected [LINKS][TX_DEPTH];
  int tx_due [LINKS][TX_DEPTH];
  bit tx_replay [LINKS][TX_DEPTH];
  int tx_head [LINKS];
  int tx_count [LINKS];
  logic [FLIT_W-1:0] retained [LINKS][RETAINED_DEPTH];
  int retained_edge [LINKS][RETAINED_DEPTH];
  int retained_count [LINKS];

  // retention pointers of the last two accepted marks, as (epoch, index into retained, tag)
  bit pair_valid [LINKS][2];
  logic [7:0] pair_epoch [LINKS][2];
  int pair_pointer [LINKS][2];
  logic [15:0] pair_tag [LINKS][2];

  // replay
  bit replay_active = 1'b0;
  int replay_sent_last [LINKS];
  bit replay_any = 1'b0;

  // pass-through
  logic [PT_W-1:0] pt_sent [4];
  int pt_check_from = NEVER;

  // figures
  int rx_forwarded = 0;
  int slots_checked = 0;
  int tx_sent = 0;
  int replayed = 0;
  int pt_checked = 0;
  int violations_flagged = 0;
  int link_violations [LINKS];
  int model_events = 0;

  // what the block samples at the next edge
  bit mark_driven = 1'b0;
  bit rewind_driven = 1'b0;

  // ------------------------------------------------------------------
  // peer

  function automatic int grid_slot(int slot_edge);
    int offset;
    offset = slot_edge - grid0 - 1;
    return ((offset % SLOTS) + SLOTS) % SLOTS;
  endfunction

  function automatic int grid_interval(int slot_edge);
    int offset;
    offset = slot_edge - grid0 - 1;
    return (offset >= 0) ? offset / SLOTS : -((-offset + SLOTS - 1) / SLOTS);
  endfunction

  function automatic logic [FLIT_W-1:0] payload_flit(int link, logic [15:0] tag);
    logic [127:0] payload;
    payload = {$urandom, $urandom, $urandom, 8'(link), tag, 8'hA5};
    return {tag, payload};
  endfunction

  // valid bit above the flit
  function automatic logic [FLIT_W:0] peer_slot(int n, int slot_edge);
    logic [31:0] word;
    logic [15:0] tag;
    if (grid0 < 0 || peer_quiet[n]) return '0;
    word = context_words[n][grid_slot(slot_edge)];
    if (!word[31]) return '0;
    tag = peer_base[n] + 16'(grid_interval(slot_edge) * flits[n]) + word[15:0];
    return {1'b1, payload_flit(n, tag)};
  endfunction

  // tag of the first valid flit that the peer sends in the interval started by the mark at mark_edge
  function automatic logic [15:0] peer_tag_at(int n, int mark_edge);
    logic [31:0] word;
    for (int k = 1; k <= SLOTS; k++) begin
      word = context_words[n][grid_slot(mark_edge + k)];
      if (word[31]) return peer_base[n] + 16'(grid_interval(mark_edge + k) * flits[n]) + word[15:0];
    end
    return peer_base[n];
  endfunction

  // A stopping peer sends nothing from the slot after edge e. Its next flit may already be driven for a later
  // PHY edge, so it is withdrawn here.
  task automatic peer_stop(int n, int e);
    peer_quiet[n] = 1'b1;
    for (int k = 1; k <= 3; k++) peer_plan[n][(e + k) % 16] = '0;
    pcs_rx_valid[n] = 1'b0;
  endtask

  // the interval that starts at mark_edge begins with the given tag
  task automatic peer_align(int n, int mark_edge, logic [15:0] tag);
    peer_base[n] = tag - 16'(grid_interval(mark_edge + 1) * flits[n]);
  endtask

  // A PHY edge belongs to the slot that ends at the second core edge after the last one before it. Its data is
  // driven at the PHY clock's fall, which can come before the strobe, so the peer plans three slots ahead.
  for (genvar n = 0; n < LINKS; n++) begin : rx_data
    int slot_edge;
    initial begin
      pcs_rx_valid[n] = 1'b0;
      pcs_rx_flit[n] = '0;
    end
    always @(posedge rx_clk[n]) slot_edge = core_edges + 2;
    always @(negedge rx_clk[n]) begin
      pcs_rx_valid[n] = peer_plan[n][slot_edge % 16][FLIT_W];
      pcs_rx_flit[n] = peer_plan[n][slot_edge % 16][FLIT_W-1:0];
    end
  end

  // ------------------------------------------------------------------
  // models: what the block sampled at edge e

  task automatic forward_pop(int n);
    forward_head[n] = (forward_head[n] + 1) % FORWARD_DEPTH;
    forward_count[n]--;
  endtask

  task automatic tx_push(int n, logic [FLIT_W-1:0] flit, int due, bit replay);
    int index;
    if (tx_count[n] >= TX_DEPTH) begin
      fail($sformatf("bench: more than %0d flits owed on pcs_tx%0d", TX_DEPTH, n));
      return;
    end
    index = (tx_head[n] + tx_count[n]) % TX_DEPTH;
    tx_expected[n][index] = flit;
    tx_due[n][index] = due;
    tx_replay[n][index] = replay;
    tx_count[n]++;
  endtask

  task automatic tx_pop(int n);
    tx_head[n] = (tx_head[n] + 1) % TX_DEPTH;
    tx_count[n]--;
  endtask

  task automatic model_edge(int e);
    logic [FLIT_W:0] slot;
    int index;

    for (int n = 0; n < LINKS; n++) begin
      slot = peer_plan[n][e % 16];
      if (slot[FLIT_W]) begin
        if (forward_count[n] >= FORWARD_DEPTH) begin
          fail($sformatf("bench: more than %0d flits owed on fab_rx%0d", FORWARD_DEPTH, n));
        end else begin
          index = (forward_head[n] + forward_count[n]) % FORWARD_DEPTH;
          forward_flit[n][index] = slot[FLIT_W-1:0];
          forward_edge[n][index] = e;
          forward_count[n]++;
        end
      end
      if (checking[n]) begin
        checker_step(n, slot[FLIT_W], slot[143:128]);
        slots_checked++;
        if (step_mask[n] != 0) begin
          model_events++;
          if (e < optional_from[n] || e > optional_to[n])
            fail($sformatf("link %0d: the model classes the slot ending at edge %0d as %b, which a switch run must not do",
                           n, e, step_mask[n]));
        end
      end
      if (slot[FLIT_W]) last_rx_tag[n] = slot[143:128];
    end

    if (rewind_driven) start_replay(e, rewind_epoch_request);
    for (int n = 0; n < LINKS; n++) begin
      if (fabric_driven[n][FLIT_W]) begin
        if (replay_active) fail($sformatf("bench: fabric flit on link %0d during a replay", n));
        tx_push(n, fabric_driven[n][FLIT_W-1:0], e + 2, 1'b0);
        if (retained_count[n] >= RETAINED_DEPTH) begin
          fail($sformatf("bench: more than %0d flits retained on link %0d", RETAINED_DEPTH, n));
        end else begin
          retained[n][retained_count[n]] = fabric_driven[n][FLIT_W-1:0];
          retained_edge[n][retained_count[n]] = e;
          retained_count[n]++;
        end
      end
    end
    if (mark_driven) accept_mark(e);
  endtask

  task automatic accept_mark(int e);
    int first;
    int pointer;
    logic [15:0] tag;
    epoch = epoch + 8'd1;
    for (int n = 0; n < LINKS; n++) begin
      // flits sampled at edge e + 1 - F or later belong to the new interval
      first = e + 1 - flight[n];
      pointer = retained_count[n];
      for (int i = retained_count[n] - 1; i >= 0; i--) begin
        if (retained_edge[n][i] >= first) pointer = i;
        else break;
      end
      if (pointer < retained_count[n]) tag = retained[n][pointer][143:128];
      else if (retained_count[n] > 0) tag = retained[n][retained_count[n] - 1][143:128] + 16'd1;
      else tag = '0;
      pair_valid[n][0] = pair_valid[n][1];
      pair_epoch[n][0] = pair_epoch[n][1];
      pair_pointer[n][0] = pair_pointer[n][1];
      pair_tag[n][0] = pair_tag[n][1];
      pair_valid[n][1] = 1'b1;
      pair_epoch[n][1] = epoch;
      pair_pointer[n][1] = pointer;
      pair_tag[n][1] = tag;

      if (arm_pending[n]) begin
        arm_pending[n] = 1'b0;
        armed[n] = 1'b1;
        checker_start(n, start_tag[n]);
      end else if (armed[n] && resume_pending[n] && e >= resume_after[n]) begin
        resume_pending[n] = 1'b0;
        checker_start(n, last_rx_tag[n] + 16'd1);
      end
    end
  endtask

  // The fabric is kept quiet around a rewind, so the replay carries retained flits only and no skid.
  task automatic start_replay(int e, logic [7:0] requested);
    int which;
    for (int n = 0; n < LINKS; n++) begin
      which = -1;
      for (int i = 0; i < 2; i++) if (pair_valid[n][i] && pair_epoch[n][i] == requested) which = i;
      if (which < 0) begin
        fail($sformatf("bench: link %0d does not hold epoch %h for the rewind", n, requested));
        continue;
      end
      if (retained_count[n] - pair_pointer[n][which] >= 509)
        fail($sformatf("bench: epoch %h of link %0d is no longer held", requested, n));
      if (armed[n]) begin
        if (checking[n]) checker_stop(n);
        resume_pending[n] = 1'b1;
        resume_after[n] = NEVER;
      end
      replay_sent_last[n] = -1;
      for (int k = 0; k < retained_count[n] - pair_pointer[n][which]; k++)
        tx_push(n, {pair_tag[n][which] + 16'(k), retained[n][pair_pointer[n][which] + k][127:0]}, e + REPLAY_LIMIT + k,
                1'b1);
    end
    replay_active = 1'b1;
    replay_any = 1'b0;
    rewind_edge = e;
  endtask

  // ------------------------------------------------------------------
  // output checks after edge e

  task automatic check_outputs(int e);
    if (e >= pt_check_from) begin
      pt_checked++;
      if (pt_out !== pt_sent[(e - 1) % 4]) fail("pt_out does not carry pt_in of two edges before");
    end
    for (int n = 0; n < LINKS; n++) check_transmit(n, e);
    check_replay_busy(e);
    for (int n = 0; n < LINKS; n++) check_forward(n, e);
    if (ckpt_viol_valid !== '0 || ckpt_viol_class !== '0 || ckpt_viol_epoch !== '0) begin
      violations_flagged++;
      for (int n = 0; n < LINKS; n++) if (ckpt_viol_valid[n] !== 1'b0) link_violations[n]++;
      fail($sformatf("ckpt_viol_valid %b class %h epoch %h", ckpt_viol_valid, ckpt_viol_class, ckpt_viol_epoch));
    end
  endtask

  // Normal flits leave at e + 2. A replay sends its first flit by r + 7 and the rest in the cycles after it.
  task automatic check_transmit(int n, int e);
    int head;
    if (pcs_tx_valid[n] === 1'b1) begin
      head = tx_head[n];
      if (tx_count[n] == 0) begin
        fail($sformatf("pcs_tx%0d sends tag %h, nothing expected", n, pcs_tx_flit[n][143:128]));
        return;
      end
      if (pcs_tx_flit[n] !== tx_expected[n][head])
        fail($sformatf("pcs_tx%0d sends tag %h payload %h, expected tag %h payload %h", n, pcs_tx_flit[n][143:128],
                       pcs_tx_flit[n][127:0], tx_expected[n][head][143:128], tx_expected[n][head][127:0]));
      if (tx_replay[n][head]) begin
        if (replay_sent_last[n] >= 0 && e != replay_sent_last[n] + 1)
          fail($sformatf("pcs_tx%0d sends replayed tag %h at edge %0d, one cycle after %0d expected", n,
                         pcs_tx_flit[n][143:128], e, replay_sent_last[n]));
        if (e <= rewind_edge)
          fail($sformatf("pcs_tx%0d sends replayed tag %h before the rewind", n, pcs_tx_flit[n][143:128]));
        replay_sent_last[n] = e;
        replay_any = 1'b1;
        replayed++;
      end else if (e != tx_due[n][head]) begin
        fail($sformatf("pcs_tx%0d sends tag %h at edge %0d, expected at %0d", n, pcs_tx_flit[n][143:128], e,
                       tx_due[n][head]));
      end else begin
        tx_sent++;
      end
      tx_pop(n);
    end else if (pcs_tx_valid[n] !== 1'b0) begin
      fail($sformatf("pcs_tx%0d_valid is %b", n, pcs_tx_valid[n]));
    end
    while (tx_count[n] > 0 && tx_due[n][tx_head[n]] < e
           && (!tx_replay[n][tx_head[n]] || replay_sent_last[n] < e - 1)) begin
      head = tx_head[n];
      fail($sformatf("pcs_tx%0d did not send tag %h (%s, due by edge %0d)", n, tx_expected[n][head][143:128],
                     tx_replay[n][head] ? "replay" : "normal", tx_due[n][head]));
      tx_pop(n);
    end
  endtask

  function automatic bit replay_pending();
    for (int n = 0; n < LINKS; n++)
      if (tx_count[n] > 0 && tx_replay[n][(tx_head[n] + tx_count[n] - 1) % TX_DEPTH]) return 1'b1;
    return 1'b0;
  endfunction

  // busy rises at r + 1 and falls at the edge that loads the last replayed flit
  task automatic check_replay_busy(int e);
    if (ckpt_replay_busy !== 1'b0 && ckpt_replay_busy !== 1'b1) fail("ckpt_replay_busy is unknown");
    if (!replay_active) begin
      if (ckpt_replay_busy === 1'b1) fail("ckpt_replay_busy is high with no replay");
      return;
    end
    if (e == rewind_edge) return;
    if (replay_pending()) begin
      if (ckpt_replay_busy !== 1'b1)
        fail($sformatf("ckpt_replay_busy is low %0d edges after the rewind with flits still to send", e - rewind_edge));
      return;
    end
    if (!replay_any) fail("the rewind replayed nothing");
    if (ckpt_replay_busy !== 1'b0) fail("ckpt_replay_busy is still high after the last replayed flit");
    replay_active = 1'b0;
    busy_fall_edge = e;
    for (int n = 0; n < LINKS; n++) if (resume_pending[n]) resume_after[n] = e + 4;
  endtask

  // Received flits reach fab_rx a fixed number of edges after their slot, in order. Centring at arming may drop
  // or repeat one flit that is in the buffer and move the latency, which is taken again from the first flit after
  // the centring window and after every resumption.
  task automatic check_forward(int n, int e);
    bit slack;
    int latency;
    int head;
    slack = forward_slack[n] && e <= forward_slack_until[n];
    if (fab_rx_valid[n] === 1'b1) begin
      if (slack && forward_last[n] === fab_rx_flit[n]) begin
        forward_slack[n] = 1'b0;
        return;
      end
      if (slack && forward_count[n] > 1 && forward_flit[n][forward_head[n]] !== fab_rx_flit[n]
          && forward_flit[n][(forward_head[n] + 1) % FORWARD_DEPTH] === fab_rx_flit[n]) begin
        forward_slack[n] = 1'b0;
        forward_pop(n);
      end
      if (forward_count[n] == 0) begin
        fail($sformatf("fab_rx%0d forwards tag %h with nothing received", n, fab_rx_flit[n][143:128]));
        return;
      end
      head = forward_head[n];
      if (forward_flit[n][head] !== fab_rx_flit[n]) begin
        fail($sformatf("fab_rx%0d forwards tag %h, expected tag %h", n, fab_rx_flit[n][143:128],
                       forward_flit[n][head][143:128]));
      end else begin
        latency = e - forward_edge[n][head];
        if (latency < 3 || latency > 4) begin
          fail($sformatf("fab_rx%0d forwards tag %h %0d edges after its slot", n, fab_rx_flit[n][143:128], latency));
        end else if (forward_latency[n] < 0 || e <= forward_slack_until[n]) begin
          forward_latency[n] = latency;
        end else if (latency != forward_latency[n]) begin
          fail($sformatf("fab_rx%0d forwards tag %h %0d edges after its slot, %0d before", n, fab_rx_flit[n][143:128],
                         latency, forward_latency[n]));
        end
        rx_forwarded++;
      end
      forward_last[n] = fab_rx_flit[n];
      forward_pop(n);
    end else if (fab_rx_valid[n] !== 1'b0) begin
      fail($sformatf("fab_rx%0d_valid is %b", n, fab_rx_valid[n]));
    end
    while (forward_count[n] > 0 && forward_edge[n][forward_head[n]] + 4 < e) begin
      if (slack) forward_slack[n] = 1'b0;
      else fail($sformatf("fab_rx%0d did not forward tag %h of the slot ending at edge %0d", n,
                          forward_flit[n][forward_head[n]][143:128], forward_edge[n][forward_head[n]]));
      forward_pop(n);
    end
  endtask

  // ------------------------------------------------------------------
  // drive: inputs for edge e + 1

  task automatic drive(int e);
    int next;
    bit want;
    logic [17*32-1:0] value;
    next = e + 1;

    mark_driven = mark_due(next);
    rewind_driven = (next == rewind_edge) && !replay_active;
    ckpt_mark = mark_driven;
    ckpt_rewind_valid = rewind_driven;
    ckpt_rewind_epoch = rewind_driven ? rewind_epoch_request : 8'($urandom);

    // A stopped peer starts again with the interval in which checking resumes, its tags running on. Its first
    // slot ends at the edge after the mark, so it is planned when that mark is two edges away.
    for (int n = 0; n < LINKS; n++) begin
      if (peer_quiet[n] && mark_due(e + 2) && armed[n] && resume_pending[n] && e + 2 >= resume_after[n]) begin
        peer_quiet[n] = 1'b0;
        peer_align(n, e + 2, last_rx_tag[n] + 16'd1);
        forward_latency[n] = -1;
      end
    end

    for (int n = 0; n < LINKS; n++) begin
      want = fabric_on && ($urandom_range(99) < fabric_density) && !(next >= fabric_quiet_from && next <= fabric_quiet_to)
             && !replay_active && !rewind_driven;
      if (want) begin
        fabric_driven[n] = {1'b1, payload_flit(n, fabric_tag[n])};
        fabric_tag[n]++;
      end else begin
        fabric_driven[n] = {1'b0, $urandom, $urandom, $urandom, $urandom, 16'($urandom)};
      end
      fab_tx_valid[n] = fabric_driven[n][FLIT_W];
      fab_tx_flit[n] = fabric_driven[n][FLIT_W-1:0];
    end

    for (int w = 0; w < 17; w++) value[32*w +: 32] = $urandom;
    pt_sent[next % 4] = value[PT_W-1:0];
    pt_in = value[PT_W-1:0];

    for (int n = 0; n < LINKS; n++) peer_plan[n][(e + 3) % 16] = peer_slot(n, e + 3);
  endtask

  function automatic bit mark_due(int mark_edge);
    return marks_on && !marks_hold && grid0 >= 0 && mark_edge >= grid0 && (mark_edge - grid0) % SLOTS == 0
           && !replay_active && mark_edge >= busy_fall_edge + 4;
  endfunction

  initial begin : tick
    int e;
    forever begin
      @(core_edge);
      e = core_edges;
      #(STROBE * PS);
      if (!finished && rst_core_n === 1'b1) begin
        model_edge(e);
        check_outputs(e);
        drive(e);
      end
      if (e % 256 == 0) begin
        $display("Edge %0d at %.3f ns, %0d failures", e, $realtime, failures);
        $fflush;
      end
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master, one transfer at a time
  // Inputs change at the falling edge of hclk, and the slave's outputs are read there, which is what the next
  // rising edge sees.

  task automatic ahb_access(logic [15:0] addr, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 4000) begin
      @(negedge hclk);
      waits++;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'($urandom);
    while (ahb_hreadyout !== 1'b1 && waits < 4000) begin
      @(negedge hclk);
      waits++;
    end
    if (waits >= 4000) fail($sformatf("AHB transfer to %h did not end", addr));
    rdata = ahb_hrdata;
    error = (ahb_hresp !== 1'b0);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    ahb_access(addr, 1'b1, data, ignored, error);
    if (error) fail($sformatf("AHB write of %h to %h ends with ERROR", data, addr));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(addr, 1'b0, '0, data, error);
    if (error) fail($sformatf("AHB read of %h ends with ERROR", addr));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("%s reads %h, expected %h under mask %h", what, data, value, mask));
  endtask

  // ------------------------------------------------------------------
  // bring-up

  task automatic wait_edge(int e);
    while (core_edges < e) @(core_edge);
  endtask

  task automatic wait_cycles(int count);
    wait_edge(core_edges + count);
  endtask

  function automatic int next_mark_after(int e);
    return grid0 + ((e - grid0) / SLOTS + 1) * SLOTS;
  endfunction

  // Contexts go straight into the macro models, because 1,024 AHB writes would cost more than the whole switch
  // run. A few entries are read back through AHB.
  task automatic load_contexts(string path);
    logic [31:0] words [LINKS * SLOTS];
    $readmemh(path, words);
    for (int n = 0; n < LINKS; n++) begin
      flits[n] = 0;
      context_high[n] = $urandom;
      for (int j = 0; j < SLOTS; j++) begin
        context_words[n][j] = words[n * SLOTS + j];
        if ($isunknown(words[n * SLOTS + j])) fail($sformatf("%s is short", path));
        if (words[n * SLOTS + j][31]) flits[n]++;
      end
    end
    for (int j = 0; j < SLOTS; j++) begin
      dut.\u_link0/u_ctx_ram/u_macro .words[j] = {context_high[0], context_words[0][j]};
      dut.\u_link1/u_ctx_ram/u_macro .words[j] = {context_high[1], context_words[1][j]};
      dut.\u_link2/u_ctx_ram/u_macro .words[j] = {context_high[2], context_words[2][j]};
      dut.\u_link3/u_ctx_ram/u_macro .words[j] = {context_high[3], context_words[3][j]};
    end
  endtask

  task automatic check_contexts();
    int j;
    for (int n = 0; n < LINKS; n++) begin
      j = $urandom_range(0, 255);
      reg_expect(context_addr(n, j, 0), context_words[n][j], '1, $sformatf("context %0d entry %0d, low half", n, j));
      reg_expect(context_addr(n, j, 1), context_high[n], '1, $sformatf("context %0d entry %0d, high half", n, j));
    end
  endtask

  task automatic power_on();
    #(100.0 * PS);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    for (int n = 0; n < LINKS; n++) rst_rx_n[n] = 1'b0;
    #40.0;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    for (int n = 0; n < LINKS; n++) rst_rx_n[n] = 1'b1;
    pulses_armed = 1'b1;
    wait_cycles(4);
    settle_on = 1'b1;
    pt_check_from = core_edges + 3;
    reg_expect(REG_ID, 32'h4F4C_5303, '1, "ID");
  endtask

  task automatic configure_links();
    for (int n = 0; n < LINKS; n++) begin
      reg_write(link_reg(n, LINK_FLITS), 32'(flits[n]));
      reg_write(link_reg(n, LINK_FLIGHT), 32'(flight[n]));
    end
    reg_expect(link_reg(3, LINK_FLITS), 32'(flits[3]), 32'h1FF, "LINK3 FLITS");
    reg_expect(link_reg(3, LINK_FLIGHT), 32'(flight[3]), 32'h3F, "LINK3 FLIGHT");
  endtask

  // START_TAG ahead, ARM in the interval before the one where checking starts
  task automatic arm_links();
    int first_mark;
    int start_mark;
    first_mark = next_mark_after(core_edges + 160);
    start_mark = first_mark + SLOTS;
    for (int n = 0; n < LINKS; n++) begin
      start_tag[n] = peer_tag_at(n, start_mark);
      reg_write(link_reg(n, LINK_START_TAG), 32'(start_tag[n]));
    end
    if (core_edges > first_mark - 2) fail("bench: START_TAG writes took longer than 160 cycles");
    wait_edge(first_mark + 2);
    for (int n = 0; n < LINKS; n++) begin
      forward_slack[n] = 1'b1;
      forward_slack_until[n] = NEVER;
      reg_write(link_reg(n, LINK_CTRL), 32'h1);
      forward_slack_until[n] = core_edges + 32;
      arm_pending[n] = 1'b1;
    end
    if (core_edges > start_mark - 12) fail("bench: arming took longer than one interval");
    wait_edge(start_mark + 2);
  endtask

  task automatic check_checking(int mask, string when);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[7:4] !== 4'(mask)) fail($sformatf("STATUS link checking bits read %b %s", data[7:4], when));
  endtask

  // error registers and logs stay clear in a run without violations
  task automatic check_registers(string when);
    for (int n = 0; n < LINKS; n++) begin
      reg_expect(link_reg(n, LINK_ERRORS), 32'h0, 32'hF, $sformatf("LINK%0d_ERRORS %s", n, when));
      reg_expect(link_reg(n, LINK_LOG_COUNT), 32'h0, 32'hFFFF, $sformatf("LINK%0d_LOG_COUNT %s", n, when));
    end
    reg_expect(REG_ERRORS, 32'h0, 32'h1, $sformatf("ERRORS %s", when));
  endtask

  // ------------------------------------------------------------------
  // clock switch

  localparam int LATE_STOP_SLOTS = 4;

  bit late_stop = 1'b0;
  int switches = 0;

  task automatic switch_wait(bit half);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
    end while ((data[0] !== half || data[1] !== 1'b0) && polls < 200);
    if (polls >= 200) fail($sformatf("STATUS never shows the %s source after the switch", half ? "HALF" : "FULL"));
  endtask

  // The peers stop three slots before the select changes, so that the elastic buffers hold no flit when the
  // switch begins. With +late_stop they send for four slots after the select change instead, into the retrain,
  // and their last flits reach the buffers while the switch holds them and are dropped. Stopping at the select
  // change is not enough to break the procedure, because the links see the select three edges later. Beyond five
  // slots the flits reach the re-centred buffers, and the rebase on the newest tag hides the break.
  task automatic switch_clock(bit half);
    int start;
    int late_flits [LINKS];
    marks_hold = 1'b1;
    window = WINDOW_NONE;
    @(core_edge);
    start = core_edges + 3;
    switches++;
    for (int n = 0; n < LINKS; n++) link_violations[n] = 0;

    // Checking stops at an edge from start + 1 to start + 6, as the link sees the select, so an event of the
    // slots that end from start - 6 on may go either way in the model.
    for (int n = 0; n < LINKS; n++) begin
      optional_from[n] = start - 6;
      optional_to[n] = NEVER;
      if (!late_stop) peer_stop(n, core_edges);
      if (armed[n]) begin
        resume_pending[n] = 1'b1;
        resume_after[n] = NEVER;
      end
    end
    wait_edge(start);
    #((STROBE - 100.0) * PS);
    clk_sel_half = half;
    for (int n = 0; n < LINKS; n++) if (checking[n]) checker_stop(n);
    $display("Switch to %s after edge %0d, %.3f ns", half ? "HALF" : "FULL", start, $realtime);
    set_rx_rate(half);

    // late stop
    if (late_stop) begin
      wait_edge(start + LATE_STOP_SLOTS);
      for (int n = 0; n < LINKS; n++) begin
        late_flits[n] = 0;
        for (int k = 1; k <= LATE_STOP_SLOTS; k++) late_flits[n] += peer_plan[n][(start + k) % 16][FLIT_W];
        peer_stop(n, core_edges);
      end
      $display("Late stop: the peers send %0d, %0d, %0d and %0d flits in the %0d slots after the select change",
               late_flits[0], late_flits[1], late_flits[2], late_flits[3], LATE_STOP_SLOTS);
    end

    switch_wait(half);
    $display("STATUS shows %s at edge %0d, %.3f ns", half ? "HALF" : "FULL", core_edges, $realtime);
    wait_cycles(24);
    window = half ? WINDOW_HALF : WINDOW_FULL;
    wait_cycles(40);

    // the peers plan their restart two edges ahead of its mark
    if (next_mark_after(core_edges) - core_edges <= 4) wait_edge(next_mark_after(core_edges) + 1);
    for (int n = 0; n < LINKS; n++) begin
      resume_after[n] = core_edges;
      optional_to[n] = core_edges;
    end
    marks_hold = 1'b0;
  endtask

  // After a switch checking resumes at the next mark. A rewind to the epoch before the switch then replays the
  // flits that went out across it, and checking resumes once more after the replay.
  task automatic after_switch(bit half, int checked_slots);
    int resume_mark;
    resume_mark = next_mark_after(core_edges);
    fabric_quiet_from = resume_mark + 56;
    fabric_quiet_to = NEVER;
    rewind_edge = resume_mark + 64;
    wait_edge(resume_mark + 6);
    check_checking(4'hF, $sformatf("after the switch to %s", half ? "HALF" : "FULL"));
    rewind_epoch_request = epoch - 8'd1;
    if (core_edges >= rewind_edge - 2) fail("bench: the status read ran past the rewind");
    wait_edge(rewind_edge + 2);
    while (replay_active) @(core_edge);
    fabric_quiet_to = core_edges + 2;
    $display("Replay after the switch to %s: rewind at edge %0d to epoch %h, busy fell at edge %0d, %0d flits replayed so far",
             half ? "HALF" : "FULL", rewind_edge, rewind_epoch_request, busy_fall_edge, replayed);

    resume_mark = next_mark_after(busy_fall_edge + 3);
    wait_edge(resume_mark + 6);
    check_checking(4'hF, "after the replay");
    wait_edge(resume_mark + checked_slots);
    check_registers($sformatf("after the switch to %s", half ? "HALF" : "FULL"));
    $display("Violations after the switch to %s: %0d, %0d, %0d and %0d cycles on links 0 to 3", half ? "HALF" : "FULL",
             link_violations[0], link_violations[1], link_violations[2], link_violations[3]);
  endtask

  // ------------------------------------------------------------------
  // run

  initial begin : watchdog
    real limit_ns;
    if (!$value$plusargs("limit_ns=%f", limit_ns)) limit_ns = 20000.0;
    #(limit_ns);
    fail($sformatf("watchdog: the run is still going after %.0f ns", limit_ns));
    finish_run();
  end

  string sdf_file;

  initial begin : run
    for (int n = 0; n < LINKS; n++) begin
      rst_rx_n[n] = 1'b1;
      fab_tx_valid[n] = 1'b0;
      fab_tx_flit[n] = '0;
      fabric_driven[n] = '0;
      fabric_tag[n] = 16'($urandom);
      armed[n] = 1'b0;
      arm_pending[n] = 1'b0;
      resume_pending[n] = 1'b0;
      resume_after[n] = NEVER;
      checking[n] = 1'b0;
      peer_quiet[n] = 1'b0;
      forward_latency[n] = -1;
      forward_slack[n] = 1'b0;
      forward_slack_until[n] = -1;
      optional_from[n] = NEVER;
      optional_to[n] = NEVER;
      last_rx_tag[n] = '0;
      pair_valid[n][0] = 1'b0;
      pair_valid[n][1] = 1'b0;
      replay_sent_last[n] = -1;
      forward_head[n] = 0;
      forward_count[n] = 0;
      link_violations[n] = 0;
      tx_head[n] = 0;
      tx_count[n] = 0;
      retained_count[n] = 0;
      for (int k = 0; k < 16; k++) peer_plan[n][k] = '0;
    end
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("SWITCH BLOCK FAIL no SDF given (+sdf=FILE)");
      $finish;
    end
    void'($value$plusargs("corner=%s", corner));
    late_stop = $test$plusargs("late_stop");
    $sdf_annotate(sdf_file, dut);
    $display("SDF annotated: %s", sdf_file);
    $fflush;

    rx_phase = '{0.35, 0.5, 0.6, 0.8};
    flight = '{0, 3, 6, 9};
    load_contexts("tb/vectors/sparse_ctx.mem");
    power_on();
    check_contexts();
    configure_links();

    // traffic both ways, marks on the grid, the pass-through running throughout
    grid0 = core_edges + 40;
    for (int n = 0; n < LINKS; n++) peer_base[n] = 16'($urandom);
    marks_on = 1'b1;
    fabric_on = 1'b1;
    window = WINDOW_FULL;
    arm_links();
    $display("Checking on all links from edge %0d, %.3f ns", core_edges - 2, $realtime);
    check_checking(4'hF, "after arming");
    check_registers("after arming");
    wait_edge(next_mark_after(core_edges) + 6);

    switch_clock(1'b1);
    after_switch(1'b1, SLOTS);
    switch_clock(1'b0);
    after_switch(1'b0, 64);

    // the last fabric flits leave before the end
    fabric_quiet_from = core_edges + 1;
    fabric_quiet_to = NEVER;
    wait_cycles(6);
    finish_run();
  end

  task automatic finish_run();
    real distortion;
    string summary;
    finished = 1'b1;
    pulses_armed = 1'b0;
    for (int n = 0; n < LINKS; n++) begin
      if (tx_count[n] > 0) fail($sformatf("pcs_tx%0d still owes %0d flits at the end", n, tx_count[n]));
    end
    if (switches != 2) fail($sformatf("%0d switches were made, not two", switches));
    distortion = 0.0;
    if (full_highs > 0 && full_lows > 0) distortion = (full_high_sum / full_highs - full_low_sum / full_lows) / 2.0;
    else fail("no steady FULL pulses were measured");
    if (half_pulses == 0) fail("no steady HALF pulses were measured");
    if (short_pulses > 0)
      fail($sformatf("%0d root pulses under %.0f ps, shortest high %.3f ps, shortest low %.3f ps", short_pulses,
                     PULSE_LIMIT, shortest_high, shortest_low));

    $display("Root pulses, corner %s: %0d pulses, shortest high %.3f ps (ends at %.3f ns), shortest low %.3f ps (ends at %.3f ns)",
             corner, pulses, shortest_high, shortest_high_at * PS, shortest_low, shortest_low_at * PS);
    $display("  steady FULL %.3f to %.3f ps, distortion %.3f ps; steady HALF %.3f to %.3f ps; %0d pulses under %.0f ps",
             full_min, full_max, distortion, half_min, half_max, short_pulses, PULSE_LIMIT);
    $display("Traffic: %0d received flits forwarded, %0d slots checked by the model, %0d model events, %0d fabric flits sent, %0d replayed, %0d pass-through cycles",
             rx_forwarded, slots_checked, model_events, tx_sent, replayed, pt_checked);
    $display("Violations flagged: %0d", violations_flagged);
    $display("Core outputs change %.3f to %.3f ps after the root edge, strobe at %.0f ps", settle_earliest, settle_latest,
             STROBE);
    summary = $sformatf("corner %s: shortest high %.3f ps, shortest low %.3f ps, %0d violations, %0d flits forwarded, %0d sent, %0d replayed",
                        corner, shortest_high, shortest_low, violations_flagged, rx_forwarded, tx_sent, replayed);
    if (failures) $display("SWITCH BLOCK FAIL %s, %0d failures, first: %s", summary, failures, first_failure);
    else $display("SWITCH BLOCK PASS %s", summary);
    $finish;
  endtask

endmodule
