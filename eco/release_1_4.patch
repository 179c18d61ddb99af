Release 1.4 of Oxeye-LSR, for the specification, section "Release 1.4: log hold", and the interface description,
section "Release 1.4: log hold": bit 1 of LINKn_CTRL is LOG_HOLD, which stops the link's log from taking words,
and ID reads 0x4F4C_5302. The register file holds LOG_HOLD beside ARM and each event log gates its word write
with it. The testbench reads the new ID, keeps LOG_HOLD when it arms and disarms a link, and has a new run,
+test=log_hold. Its model of a rewind now expects every event of a slot that ended by the rewind's edge, which
the new run's events in every cycle need (the design review, row R17). The reference model gains the log ring
with LOG_HOLD. design.json names the patched copy that make eco-src writes to build/eco/src.

diff -uN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "oxeye_lsr",
   "files": [
-    "rtl/lsr_pkg.sv",
-    "rtl/lsr_ahb_bridge.sv",
-    "rtl/lsr_ahb_slave.sv",
-    "rtl/lsr_clock_gate.sv",
-    "rtl/lsr_clock_mux.sv",
-    "rtl/lsr_clock_switch.sv",
-    "rtl/lsr_elastic_buffer.sv",
-    "rtl/lsr_event_log.sv",
-    "rtl/lsr_link.sv",
-    "rtl/lsr_passthrough.sv",
-    "rtl/lsr_regfile.sv",
-    "rtl/lsr_reset_sync.sv",
-    "rtl/lsr_rewind_ctrl.sv",
-    "rtl/lsr_rx_capture.sv",
-    "rtl/lsr_sched_checker.sv",
-    "rtl/lsr_sram_128x64.sv",
-    "rtl/lsr_sram_256x128.sv",
-    "rtl/lsr_sram_256x64.sv",
-    "rtl/lsr_sync.sv",
-    "rtl/lsr_tx_retention.sv",
-    "rtl/oxeye_lsr.sv"
+    "build/eco/src/rtl/lsr_pkg.sv",
+    "build/eco/src/rtl/lsr_ahb_bridge.sv",
+    "build/eco/src/rtl/lsr_ahb_slave.sv",
+    "build/eco/src/rtl/lsr_clock_gate.sv",
+    "build/eco/src/rtl/lsr_clock_mux.sv",
+    "build/eco/src/rtl/lsr_clock_switch.sv",
+    "build/eco/src/rtl/lsr_elastic_buffer.sv",
+    "build/eco/src/rtl/lsr_event_log.sv",
+    "build/eco/src/rtl/lsr_link.sv",
+    "build/eco/src/rtl/lsr_passthrough.sv",
+    "build/eco/src/rtl/lsr_regfile.sv",
+    "build/eco/src/rtl/lsr_reset_sync.sv",
+    "build/eco/src/rtl/lsr_rewind_ctrl.sv",
+    "build/eco/src/rtl/lsr_rx_capture.sv",
+    "build/eco/src/rtl/lsr_sched_checker.sv",
+    "build/eco/src/rtl/lsr_sram_128x64.sv",
+    "build/eco/src/rtl/lsr_sram_256x128.sv",
+    "build/eco/src/rtl/lsr_sram_256x64.sv",
+    "build/eco/src/rtl/lsr_sync.sv",
+    "build/eco/src/rtl/lsr_tx_retention.sv",
+    "build/eco/src/rtl/oxeye_lsr.sv"
   ],
   "inc": [],
   "clocks": [
@@ -101,8 +101,8 @@
   "bench": {
     "top": "oxeye_lsr_tb",
     "files": [
-      "tb/lsr_tb_pkg.sv",
-      "tb/oxeye_lsr_tb.sv"
+      "build/eco/src/tb/lsr_tb_pkg.sv",
+      "build/eco/src/tb/oxeye_lsr_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -120,7 +120,8 @@
       "+test=switch",
       "+test=ahb",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
-      "+test=reset_steps"
+      "+test=reset_steps",
+      "+test=log_hold"
     ]
   },
   "spec": "doc/specification.rst",
diff -uN a/model/lsr_ref.py b/model/lsr_ref.py
--- a/model/lsr_ref.py
+++ b/model/lsr_ref.py
@@ -11,6 +11,7 @@
 MAX_TOL = 3
 RING = 512
 SKID = 3
+LOG_WORDS = 128
 
 EARLY = 1
 LATE = 2
@@ -97,6 +98,23 @@
                 f"missing={self.missing_tag:#06x})")
 
 
+class EventLog:
+    """One link's log ring. Each flagged event writes a word at LOG_COUNT mod 128 and steps LOG_COUNT, unless
+    LOG_HOLD was 1 at the edge that flagged it (release 1.4)."""
+
+    def __init__(self):
+        self.words = [0] * LOG_WORDS
+        self.count = 0
+        self.hold = False
+
+    def flag(self, event, stamp):
+        if self.hold:
+            return False
+        self.words[self.count % LOG_WORDS] = event.log_word(stamp)
+        self.count = (self.count + 1) % TAG_MOD
+        return True
+
+
 class _Window:
     __slots__ = ("slot", "tag", "tol", "epoch", "matched")
 
@@ -289,6 +307,16 @@
 
     # a late epoch four intervals old reads as the current one, so a missing entry of the interval before is older
     assert oldest_epoch([3, 6], 7) == 6 and oldest_epoch([2, 6], 7) == 2 and oldest_epoch([3, 7], 7) == 3
+
+    # held events write nothing, and logging goes on at LOG_COUNT mod 128
+    log = EventLog()
+    for stamp in range(200):
+        event = Event(stamp, lambda slot: 1)
+        event.add(MISSING, 1, stamp)
+        log.hold = 50 <= stamp < 120
+        assert log.flag(event, stamp) != log.hold
+    assert log.count == 130
+    assert log.words[49] >> 44 == 49 and log.words[50] >> 44 == 120 and log.words[1] >> 44 == 199
     print("lsr_ref self-test passed")
 
 
diff -uN a/rtl/lsr_event_log.sv b/rtl/lsr_event_log.sv
--- a/rtl/lsr_event_log.sv
+++ b/rtl/lsr_event_log.sv
@@ -1,5 +1,5 @@
 // Event log of one link. Each cycle with an event writes one word into the 128-word
-// ring, and register reads of the macro are slotted into cycles without a write.
+// ring, unless the log is held, and register reads of the macro are slotted into cycles without a write.
 module lsr_event_log
   import lsr_pkg::*;
 (
@@ -12,6 +12,7 @@
   input  logic [TAG_W-1:0]      ev_arrival_tag,
   input  logic [TAG_W-1:0]      ev_missing_tag,
   input  logic [19:0]           cycle,
+  input  logic                  log_hold,
   output logic [15:0]           log_count,
 
   // register read
@@ -36,7 +37,7 @@
     if (rst) begin
       word_valid <= 1'b0;
     end else begin
-      word_valid <= |ev_class;
+      word_valid <= |ev_class & ~log_hold;
     end
   end
 
diff -uN a/rtl/lsr_link.sv b/rtl/lsr_link.sv
--- a/rtl/lsr_link.sv
+++ b/rtl/lsr_link.sv
@@ -40,6 +40,7 @@
 
   // configuration
   input  logic                 arm,
+  input  logic                 log_hold,
   input  logic [TAG_W-1:0]     start_tag,
   input  logic [8:0]           flits,
   input  logic [FLIGHT_W-1:0]  flight,
@@ -202,6 +203,7 @@
     .ev_arrival_tag (viol_arrival_tag),
     .ev_missing_tag (viol_missing_tag),
     .cycle          (cycle),
+    .log_hold       (log_hold),
     .log_count      (log_count),
     .log_req        (log_req),
     .log_addr       (log_addr),
diff -uN a/rtl/lsr_regfile.sv b/rtl/lsr_regfile.sv
--- a/rtl/lsr_regfile.sv
+++ b/rtl/lsr_regfile.sv
@@ -30,6 +30,7 @@
 
   // link configuration
   output logic [LINKS-1:0]               arm,
+  output logic [LINKS-1:0]               log_hold,
   output logic [LINKS-1:0][TAG_W-1:0]    start_tag,
   output logic [LINKS-1:0][8:0]          flits,
   output logic [LINKS-1:0][FLIGHT_W-1:0] flight,
@@ -60,7 +61,7 @@
   input  logic [LINKS-1:0][63:0]         log_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4F4C_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4F4C_5302;
 
   // register codes
   localparam logic [3:0] REG_ID = 4'd0;
@@ -218,7 +219,7 @@
       REG_ERRORS: read_value = {31'd0, mark_error};
       REG_EPOCH: read_value = {24'd0, epoch};
       REG_CYCLE: read_value = cycle_count;
-      REG_LINK_CTRL: read_value = {31'd0, arm[link]};
+      REG_LINK_CTRL: read_value = {30'd0, log_hold[link], arm[link]};
       REG_LINK_STATUS: read_value = {28'd0, rx_in_reset[link], aligned[link], suspended[link], checking[link]};
       REG_LINK_ERRORS: read_value = {28'd0, link_errors[link]};
       REG_START_TAG: read_value = {16'd0, start_tag[link]};
@@ -336,12 +337,16 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       arm <= '0;
+      log_hold <= '0;
       start_tag <= '0;
       flits <= '0;
       flight <= '0;
     end else if (write_strobe) begin
       case (selected)
-        REG_LINK_CTRL: arm[link] <= access_wdata[0];
+        REG_LINK_CTRL: begin
+          arm[link] <= access_wdata[0];
+          log_hold[link] <= access_wdata[1];
+        end
         REG_START_TAG: start_tag[link] <= access_wdata[TAG_W-1:0];
         REG_FLITS: flits[link] <= access_wdata[8:0];
         REG_FLIGHT: flight[link] <= access_wdata[FLIGHT_W-1:0];
diff -uN a/rtl/oxeye_lsr.sv b/rtl/oxeye_lsr.sv
--- a/rtl/oxeye_lsr.sv
+++ b/rtl/oxeye_lsr.sv
@@ -255,6 +255,7 @@
   // links
   logic [19:0]                    cycle;
   logic [LINKS-1:0]               arm;
+  logic [LINKS-1:0]               log_hold;
   logic [LINKS-1:0][TAG_W-1:0]    start_tag;
   logic [LINKS-1:0][8:0]          flits;
   logic [LINKS-1:0][FLIGHT_W-1:0] flight;
@@ -301,6 +302,7 @@
     .viol_epoch          (viol_epoch[0]),
     .replay_busy         (replay_busy[0]),
     .arm                 (arm[0]),
+    .log_hold            (log_hold[0]),
     .start_tag           (start_tag[0]),
     .flits               (flits[0]),
     .flight              (flight[0]),
@@ -348,6 +350,7 @@
     .viol_epoch          (viol_epoch[1]),
     .replay_busy         (replay_busy[1]),
     .arm                 (arm[1]),
+    .log_hold            (log_hold[1]),
     .start_tag           (start_tag[1]),
     .flits               (flits[1]),
     .flight              (flight[1]),
@@ -395,6 +398,7 @@
     .viol_epoch          (viol_epoch[2]),
     .replay_busy         (replay_busy[2]),
     .arm                 (arm[2]),
+    .log_hold            (log_hold[2]),
     .start_tag           (start_tag[2]),
     .flits               (flits[2]),
     .flight              (flight[2]),
@@ -442,6 +446,7 @@
     .viol_epoch          (viol_epoch[3]),
     .replay_busy         (replay_busy[3]),
     .arm                 (arm[3]),
+    .log_hold            (log_hold[3]),
     .start_tag           (start_tag[3]),
     .flits               (flits[3]),
     .flight              (flight[3]),
@@ -543,6 +548,7 @@
     .epoch_wdata         (epoch_wdata),
     .cycle               (cycle),
     .arm                 (arm),
+    .log_hold            (log_hold),
     .start_tag           (start_tag),
     .flits               (flits),
     .flight              (flight),
diff -uN a/tb/lsr_tb_pkg.sv b/tb/lsr_tb_pkg.sv
--- a/tb/lsr_tb_pkg.sv
+++ b/tb/lsr_tb_pkg.sv
@@ -22,7 +22,7 @@
   localparam logic [15:0] REG_ERRORS = 16'h000C;
   localparam logic [15:0] REG_EPOCH = 16'h0010;
   localparam logic [15:0] REG_CYCLE = 16'h0014;
-  localparam logic [31:0] ID_VALUE = 32'h4F4C_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4F4C_5302;
 
   // link registers, by offset
   localparam logic [15:0] LINK_CTRL = 16'h00;
diff -uN a/tb/oxeye_lsr_tb.sv b/tb/oxeye_lsr_tb.sv
--- a/tb/oxeye_lsr_tb.sv
+++ b/tb/oxeye_lsr_tb.sv
@@ -17,6 +17,8 @@
 //   +test=resets +verilator+rand+reset+2 +verilator+seed+5   minimum-length resets from a random start, each alone,
 //                      links armed before the first mark after a core reset
 //   +test=reset_steps  rst_core_n and hresetn asserted in each cycle of an AHB transfer to the core
+//   +test=log_hold     ID, ARM and LOG_HOLD together, LOG_HOLD set and cleared against an event in every cycle,
+//                      held log reads, resumption and a wrap of the ring, across a rewind and a live switch, resets
 module oxeye_lsr_tb;
   import lsr_pkg::FLIT_W;
   import lsr_pkg::PT_W;
@@ -304,6 +306,15 @@
   int log_checked [LINKS];
   int segment;
 
+  // LOG_HOLD as last written, and a change whose edge is not yet known, with the flags that wait on it
+  bit log_hold [LINKS];
+  bit hold_open [LINKS];
+  bit hold_before [LINKS];
+  int hold_from [LINKS];
+  int hold_to [LINKS];
+  logged_t hold_waiting [LINKS][$];
+  int log_wait_worst;
+
   // error registers as they must read
   logic [3:0] link_errors [LINKS];
   bit mark_in_replay;
@@ -502,6 +513,9 @@
       log_total[n] = 0;
       log_checked[n] = 0;
       logged[n].delete();
+      log_hold[n] = 0;
+      hold_open[n] = 0;
+      hold_waiting[n].delete();
       link_errors[n] = '0;
       fabric_tag[n] = '0;
       forward_restart(n);
@@ -579,7 +593,8 @@
     bit held;
     for (int n = 0; n < LINKS; n++) begin
       if (armed[n]) begin
-        if (checkers[n].checking) stop_checking(n, e, e);
+        // every slot that ended by the rewind's edge is still classified and flagged
+        checkers[n].stop();
         resume_pending[n] = 1;
         resume_after[n] = e + 1000000;
       end
@@ -987,8 +1002,7 @@
         fail($sformatf("link %0d flags class %b with no violation expected", n, flagged));
       end
       flags_seen++;
-      logged[n].push_back(entry);
-      log_total[n]++;
+      log_flag(n, entry);
       any = 1;
     end
     if (!any && ckpt_viol_epoch !== 8'h0) fail($sformatf("ckpt_viol_epoch is %h while ckpt_viol_valid is zero", ckpt_viol_epoch));
@@ -1001,6 +1015,17 @@
     end
   endfunction
 
+  // A flag is logged unless LOG_HOLD was set at its edge. While a change of LOG_HOLD is not resolved, flags
+  // wait in order for its edge to be known.
+  function automatic void log_flag(int n, logged_t entry);
+    if (hold_open[n]) begin
+      hold_waiting[n].push_back(entry);
+    end else if (!log_hold[n]) begin
+      logged[n].push_back(entry);
+      log_total[n]++;
+    end
+  endfunction
+
   // ------------------------------------------------------------------
   // drive: inputs for the next edge
 
@@ -1341,7 +1366,7 @@
     for (int n = 0; n < LINKS; n++) begin
       if (!mask[n]) continue;
       forward_centre(n, 32'h7FFF_FFFF);
-      reg_write(link_reg(n, LINK_CTRL), 32'h1);
+      reg_write(link_reg(n, LINK_CTRL), {30'h0, log_hold[n], 1'b1});
       forward_slack_until[n] = core_edges + 32;
       arm_pending[n] = 1;
     end
@@ -1373,7 +1398,7 @@
     first = core_edges;
     optional_from[n] = first - 7;
     foreach (expected[n][i]) if (expected[n][i].ref_edge >= optional_from[n]) expected[n][i].optional = 1;
-    reg_write(link_reg(n, LINK_CTRL), 32'h0);
+    reg_write(link_reg(n, LINK_CTRL), {30'h0, log_hold[n], 1'b0});
     if (trace) $display("trace link %0d disarmed between edges %0d and %0d", n, first, core_edges);
     stop_checking(n, first, core_edges);
     optional_from[n] = 32'h7FFF_FFFF;
@@ -1402,8 +1427,9 @@
     reg_expect(REG_ERRORS, 32'h0, 32'h1, " (after clearing)");
   endtask
 
-  // the log words written since the last check, against what was flagged at the ports
-  task automatic check_log(int n);
+  // the log words written since the last check, the newest span of them at most, against what was flagged at
+  // the ports
+  task automatic check_log(int n, int span = 40);
     logic [31:0] count;
     logic [31:0] low;
     logic [31:0] high;
@@ -1416,13 +1442,13 @@
       fail($sformatf("LINK%0d LOG_COUNT reads %0d, %0d events were flagged", n, count[15:0], log_total[n]));
     first = log_checked[n];
     if (log_total[n] - first > 128) first = log_total[n] - 128;
-    if (first >= 0 && log_total[n] - first > 40) first = log_total[n] - 40;
+    if (first >= 0 && log_total[n] - first > span) first = log_total[n] - span;
     last_segment = -1;
     for (int i = first; i < log_total[n]; i++) begin
       logged_t entry;
       entry = logged[n][i];
-      reg_read(log_addr(n, i % 128, 0), low);
-      reg_read(log_addr(n, i % 128, 1), high);
+      log_read(log_addr(n, i % 128, 0), low);
+      log_read(log_addr(n, i % 128, 1), high);
       if (entry.expected) begin
         logic [7:0] epochs [$];
         logic [7:0] currents [$];
@@ -1447,6 +1473,67 @@
     for (int n = 0; n < LINKS; n++) check_log(n);
   endtask
 
+  task automatic log_read(logic [15:0] addr, output logic [31:0] data);
+    ahb_result_t r;
+    ahb_access(addr, 0, '0, 3'b010, r);
+    data = r.rdata;
+    if (r.aborted || r.error) fail($sformatf("AHB read of log word %h ends with %s", addr, r.aborted ? "an abort" : "ERROR"));
+    if (r.wait_cycles > log_wait_worst) log_wait_worst = r.wait_cycles;
+  endtask
+
+  // LINKn_CTRL, ARM and LOG_HOLD together. The hold changes at one core edge after the write starts and no later
+  // than its response.
+  task automatic write_ctrl(int n, bit arm, bit hold);
+    if (hold_open[n]) fail($sformatf("bench: link %0d LOG_HOLD written again before the last change was resolved", n));
+    hold_before[n] = log_hold[n];
+    log_hold[n] = hold;
+    hold_open[n] = 1;
+    hold_from[n] = core_edges;
+    hold_to[n] = 32'h7FFF_FFFF;
+    reg_write(link_reg(n, LINK_CTRL), {30'h0, hold, arm});
+    hold_to[n] = core_edges;
+  endtask
+
+  // The waiting flags up to the edge of the change follow the old LOG_HOLD and the later ones the new, so the
+  // log holds a gap-free run of them, cut at that edge. LOG_COUNT must fit exactly one such edge. It is read
+  // when no written word is still to come: with the new value 1, or with the link's events stopped. The log is
+  // checked only after this.
+  task automatic resolve_hold(int n);
+    logic [31:0] count;
+    int written;
+    int cut;
+    int last_cut;
+    if (!hold_open[n]) return;
+    wait_cycles(4);
+    reg_read(link_reg(n, LINK_LOG_COUNT), count);
+    written = int'(16'(count[15:0] - 16'(log_total[n])));
+    cut = -1;
+    last_cut = -1;
+    for (int x = hold_from[n] + 1; x <= hold_to[n]; x++) begin
+      int kept;
+      kept = 0;
+      foreach (hold_waiting[n][i]) if (!((hold_waiting[n][i].flag_edge <= x) ? hold_before[n] : log_hold[n])) kept++;
+      if (kept == written && cut < 0) cut = x;
+      if (kept == written) last_cut = x;
+    end
+    if (cut < 0) begin
+      fail($sformatf("link %0d: LOG_COUNT steps by %0d over %0d flags around a LOG_HOLD change from %b to %b written from edge %0d to %0d; no edge of the write gives that",
+                     n, written, hold_waiting[n].size(), hold_before[n], log_hold[n], hold_from[n], hold_to[n]));
+      cut = hold_to[n];
+    end else if (cut == last_cut) begin
+      $display("link %0d: LOG_HOLD %b takes effect %0d edges after the write begins, %0d before its response", n,
+               log_hold[n], cut - hold_from[n], hold_to[n] - cut);
+    end
+    foreach (hold_waiting[n][i]) begin
+      if (!((hold_waiting[n][i].flag_edge <= cut) ? hold_before[n] : log_hold[n])) begin
+        logged[n].push_back(hold_waiting[n][i]);
+        log_total[n]++;
+      end
+    end
+    hold_waiting[n].delete();
+    hold_open[n] = 0;
+  endtask
+
   task automatic check_status_checking(int mask);
     logic [31:0] data;
     for (int n = 0; n < LINKS; n++) begin
@@ -1480,7 +1567,7 @@
     if (half) switch_wait(1);
     pt_check_from = core_edges + 3;
     reg_expect(REG_EPOCH, 32'h0, 32'hFF, " (EPOCH after reset)");
-    for (int n = 0; n < LINKS; n++) reg_expect(link_reg(n, LINK_CTRL), 32'h0, 32'h1, " (CTRL after reset)");
+    for (int n = 0; n < LINKS; n++) reg_expect(link_reg(n, LINK_CTRL), 32'h0, '1, " (CTRL after reset)");
   endtask
 
   // start the mark grid and the peers; peers begin with the given base tags
@@ -2748,6 +2835,178 @@
   endtask
 
   // ------------------------------------------------------------------
+  // log hold
+
+  // An event in every cycle on the links of mask: the schedule is dense, so every entry of a quiet peer is
+  // missing. The peers stop and start at a core edge, ahead of the rx edges of the next slot, and the first or
+  // last of these events is flagged before the task returns.
+  task automatic events_every_cycle(int mask, bit on);
+    wait_cycles(1);
+    for (int n = 0; n < LINKS; n++) begin
+      if (!mask[n]) continue;
+      if (on) begin
+        peer_stop(n, core_edges);
+        peer_resume_after[n] = 32'h7FFF_FFFF;
+      end else begin
+        peer_quiet[n] = 0;
+      end
+    end
+    wait_cycles(2 * MAX_TOL + FLAG_LIMIT + 4);
+  endtask
+
+  // every value of ARM and LOG_HOLD on every link, with the other bits written as ones
+  task automatic ctrl_combinations();
+    for (int k = 0; k < 4; k++) begin
+      for (int n = 0; n < LINKS; n++) reg_write(link_reg(n, LINK_CTRL), 32'hFFFF_FFFC | 32'((k + n) % 4));
+      for (int n = 0; n < LINKS; n++)
+        reg_expect(link_reg(n, LINK_CTRL), 32'((k + n) % 4), '1, $sformatf(" (CTRL of link %0d, ARM and LOG_HOLD)", n));
+    end
+    for (int n = 0; n < LINKS; n++) reg_write(link_reg(n, LINK_CTRL), 32'h0);
+  endtask
+
+  // the worst wait of log reads while no log is written
+  task automatic idle_log_wait(output int worst);
+    logic [31:0] data;
+    log_wait_worst = 0;
+    for (int k = 0; k < 16; k++) log_read(log_addr(k % LINKS, k, k % 2 == 1), data);
+    worst = log_wait_worst;
+    log_wait_worst = 0;
+  endtask
+
+  // The words that held events would write next, read at the start of a hold and compared at its end
+  logic [31:0] held_words [LINKS][8];
+
+  task automatic held_next_words(bit compare);
+    logic [31:0] data;
+    for (int n = 0; n < LINKS; n++) begin
+      for (int k = 0; k < 8; k++) begin
+        log_read(log_addr(n, (log_total[n] + k / 2) % 128, k % 2 == 1), data);
+        if (compare && data !== held_words[n][k])
+          fail($sformatf("link %0d log word %0d reads %h while held, %h when the hold began", n,
+                         (log_total[n] + k / 2) % 128, data, held_words[n][k]));
+        held_words[n][k] = data;
+      end
+    end
+  endtask
+
+  // Each round sets LOG_HOLD on every link against an event in every cycle, keeps it across a mark, a rewind,
+  // a switch to HALF or a switch back to FULL, checks the held log, and clears it against events again. The
+  // first round runs on past the end of the ring, so that the newest words cross from word 127 to word 0.
+  task automatic run_log_hold();
+    int idle_worst;
+    int held_total [LINKS];
+    load_contexts("tb/vectors/workload_ctx.mem");
+    for (int n = 0; n < LINKS; n++) begin
+      context_high[n] = 32'($urandom);
+      flight[n] = n + 2;
+    end
+    rx_phase = '{0.2, 0.4, 0.65, 0.85};
+    power_on(0);
+
+    $display("CASE H1 ID reads 0x4F4C_5302, layout revision 2");
+    reg_expect(REG_ID, 32'h4F4C_5302, '1, " (ID of release 1.4)");
+
+    $display("CASE H2 ARM and LOG_HOLD written together and read back in every combination on every link");
+    ctrl_combinations();
+    check_errors();
+
+    write_contexts();
+    for (int n = 0; n < LINKS; n++) write_link_config(n);
+    start_traffic(60);
+    arm_links(4'hF);
+    idle_log_wait(idle_worst);
+
+    for (int round = 0; round < 4; round++) begin
+      case (round)
+        0: $display("CASE H3 LOG_HOLD set and cleared against an event in every cycle, resumption, a wrap of the ring");
+        1: $display("CASE H4 LOG_HOLD kept across a rewind");
+        2: $display("CASE H5 LOG_HOLD kept across a live switch FULL to HALF, cleared in HALF");
+        default: $display("CASE H6 LOG_HOLD set in HALF and kept across a live switch HALF to FULL");
+      endcase
+      events_every_cycle(4'hF, 1);
+      for (int n = 0; n < LINKS; n++) write_ctrl(n, 1, 1);
+      for (int n = 0; n < LINKS; n++) begin
+        resolve_hold(n);
+        held_total[n] = log_total[n];
+      end
+      held_next_words(0);
+      case (round)
+        0: wait_cycles(SLOTS);
+        1: begin
+          rewind_at(next_mark_after(core_edges) + 100, 0);
+          wait_replay_done();
+        end
+        default: switch_clock(round == 2);
+      endcase
+
+      // the peers start again when checking resumes after a rewind or a switch
+      if (round > 0) begin
+        wait_edge(next_mark_after(core_edges) + 4);
+        check_status_checking(4'hF);
+        idle_log_wait(idle_worst);
+        events_every_cycle(4'hF, 1);
+      end
+      $display("log reads wait up to %0d hclk cycles while no log is written", idle_worst);
+
+      // held: LOG_COUNT and the words stay, and log reads wait no longer than while no log is written
+      log_wait_worst = 0;
+      held_next_words(1);
+      for (int n = 0; n < LINKS; n++) check_log(n, 8);
+      if (log_wait_worst > idle_worst + 1)
+        fail($sformatf("log reads wait up to %0d hclk cycles while held, %0d while no log is written", log_wait_worst,
+                       idle_worst));
+
+      // The first round runs on to some 20 to 60 words past a multiple of 128, more than 128 words after the
+      // hold, so that the newest words cross from word 127 to word 0. Later rounds stop each link's events soon
+      // after its write, and the check takes in the last words before the hold.
+      if (round == 0) begin
+        for (int n = 0; n < LINKS; n++) write_ctrl(n, 1, 0);
+        wait_edge(hold_to[0] + 256 - (held_total[0] + 124) % 128);
+        events_every_cycle(4'hF, 0);
+        for (int n = 0; n < LINKS; n++) begin
+          resolve_hold(n);
+          if (log_total[n] - held_total[n] <= 128 || log_total[n] % 128 > 60)
+            fail($sformatf("bench: link %0d logged %0d words after the hold, up to word %0d", n,
+                           log_total[n] - held_total[n], log_total[n] % 128));
+          check_log(n, log_total[n] % 128 + 8);
+        end
+      end else begin
+        for (int n = 0; n < LINKS; n++) begin
+          write_ctrl(n, 1, 0);
+          wait_cycles(4);
+          events_every_cycle(1 << n, 0);
+          resolve_hold(n);
+          check_log(n, log_total[n] - held_total[n] + 4);
+        end
+      end
+    end
+    check_errors();
+
+    $display("CASE H7 hresetn alone keeps LOG_HOLD, rst_core_n clears it");
+    for (int n = 0; n < LINKS; n++) begin
+      write_ctrl(n, 1, 1);
+      resolve_hold(n);
+    end
+    hresetn = 0;
+    #40.0;
+    release_host_reset();
+    for (int n = 0; n < LINKS; n++) reg_expect(link_reg(n, LINK_CTRL), 32'h3, '1, " (CTRL after hresetn)");
+    marks_hold = 1;
+    core_reset(40.0, 0);
+    for (int n = 0; n < LINKS; n++) begin
+      reg_expect(link_reg(n, LINK_CTRL), 32'h0, '1, " (CTRL after core reset)");
+      write_link_config(n);
+    end
+    release_marks_at_arm = 1;
+    arm_links(4'hF);
+    events_every_cycle(4'hF, 1);
+    wait_cycles(8);
+    events_every_cycle(4'hF, 0);
+    check_logs();
+    check_errors();
+  endtask
+
+  // ------------------------------------------------------------------
   // main
 
   initial begin : main
@@ -2788,6 +3047,8 @@
       drop_log_base[n] = 0;
       log_total[n] = 0;
       log_checked[n] = 0;
+      log_hold[n] = 0;
+      hold_open[n] = 0;
       fabric_driven[n].valid = 0;
       fabric_driven[n].flit = '0;
       fabric_maybe[n] = 0;
@@ -2864,6 +3125,7 @@
     ahb_data_busy = 0;
     ahb_pipelined = 0;
     ahb_next_id = 0;
+    log_wait_worst = 0;
 
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
     half_period_ns = real'(int'(period_ns * 500.0)) / 1000.0;
@@ -2885,6 +3147,7 @@
           "ahb": run_ahb();
           "resets": run_resets();
           "reset_steps": run_reset_steps();
+          "log_hold": run_log_hold();
           default: fail($sformatf("unknown test %s", test_name));
         endcase
       end
diff -uN a/tb/oxeye_lsr_xcheck_tb.sv b/tb/oxeye_lsr_xcheck_tb.sv
--- a/tb/oxeye_lsr_xcheck_tb.sv
+++ b/tb/oxeye_lsr_xcheck_tb.sv
@@ -219,7 +219,7 @@
       repeat (60) begin
         @(negedge hclk);
       end
-      if (ahb_hrdata !== 32'h4F4C_5301) $display("XCHECK note: ID reads %h", ahb_hrdata);
+      if (ahb_hrdata !== 32'h4F4C_5302) $display("XCHECK note: ID reads %h", ahb_hrdata);
     end
   endtask
 
diff -uN a/tb/switch_block_tb.sv b/tb/switch_block_tb.sv
--- a/tb/switch_block_tb.sv
+++ b/tb/switch_block_tb.sv
@@ -1036,7 +1036,7 @@
     wait_cycles(4);
     settle_on = 1'b1;
     pt_check_from = core_edges + 3;
-    reg_expect(REG_ID, 32'h4F4C_5301, '1, "ID");
+    reg_expect(REG_ID, 32'h4F4C_5302, '1, "ID");
   endtask
 
   task automatic configure_links();
