// Oxeye-LSR testbench: register map and reference models
package lsr_tb_pkg;

  localparam int LINKS = 4;
  localparam int SLOTS = 256;
  localparam int RING = 512;
  localparam int SKID = 3;
  localparam int MAX_TOL = 3;
  localparam int FLAG_LIMIT = 9;
  localparam int FLAG_DELAY = 8;
  localparam int REPLAY_LIMIT = 7;

  localparam logic [3:0] EARLY = 4'b0001;
  localparam logic [3:0] LATE = 4'b0010;
  localparam logic [3:0] MISSING = 4'b0100;
  localparam logic [3:0] TAG_ERROR = 4'b1000;

  // global registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_ERRORS = 16'h000C;
  localparam logic [15:0] REG_EPOCH = 16'h0010;
  localparam logic [15:0] REG_CYCLE = 16'h0014;
  localparam logic [31:0] ID_VALUE = 32'h4F4C_5303;

  // link registers, by offset
  localparam logic [15:0] LINK_CTRL = 16'h00;
  localparam logic [15:0] LINK_STATUS = 16'h04;
  localparam logic [15:0] LINK_ERRORS = 16'h08;
  localparam logic [15:0] LINK_START_TAG = 16'h0C;
  localparam logic [15:0] LINK_FLITS = 16'h10;
  localparam logic [15:0] LINK_FLIGHT = 16'h14;
  localparam logic [15:0] LINK_LOG_COUNT = 16'h18;

  localparam int ERR_ALIGN = 0;
  localparam int ERR_REWIND_NOT_HELD = 1;
  localparam int ERR_SKID = 2;
  localparam int ERR_MARK_MISPLACED = 3;

  function automatic logic [15:0] link_reg(int link, logic [15:0] offset);
    return 16'h0100 + 16'(link) * 16'h40 + offset;
  endfunction

  function automatic logic [15:0] context_addr(int link, int entry, bit high);
    return 16'h1000 + 16'(link) * 16'h800 + 16'(entry) * 16'h8 + (high ? 16'h4 : 16'h0);
  endfunction

  function automatic logic [15:0] log_addr(int link, int word, bit high);
    return 16'h3000 + 16'(link) * 16'h400 + 16'(word) * 16'h8 + (high ? 16'h4 : 16'h0);
  endfunction

  // epochs are compared by their age behind the current one, read modulo 4
  function automatic int epoch_age(logic [7:0] value, logic [7:0] current);
    logic [7:0] age;
    age = current - value;
    return int'(age[1:0]);
  endfunction

  // the older of two epochs, the first on a tie
  function automatic logic [7:0] oldest_epoch(logic [7:0] a, logic [7:0] b, logic [7:0] current);
    return (epoch_age(b, current) > epoch_age(a, current)) ? b : a;
  endfunction

  function automatic bit tag_in(logic [15:0] a, logic [15:0] low, logic [15:0] high);
    logic [15:0] span;
    logic [15:0] position;
    span = high - low;
    position = a - low;
    return position < span;
  endfunction

  typedef struct {
    int slot;
    int ref_edge;
    logic [3:0] mask;
    logic [7:0] epoch;
    logic [15:0] arrival_tag;
    logic [15:0] missing_tag;
    logic [7:0] arrival_epoch;
    logic [7:0] missing_epoch;
    logic [7:0] current;
    bit optional;
  } event_t;

  typedef struct {
    int slot;
    logic [15:0] tag;
    int tol;
    logic [7:0] epoch;
    bit matched;
  } window_t;

  // One link's classification by slot at the pins, from slot 0 of the interval where checking starts.
  // Windows are kept in order of opening, which is also the order of closing, so the open ones are a
  // prefix of the queue.
  class checker_model;
    logic [31:0] entries[SLOTS];
    int flits;
    bit checking;
    logic [15:0] base;
    logic [7:0] epoch0;
    int slot;
    int next_entry;
    window_t windows[$];
    logic [15:0] newest_opened;
    bit missing_set;
    logic [15:0] missing_tag;
    logic [7:0] missing_epoch;

    function new();
      checking = 0;
      flits = 0;
      foreach (entries[j]) entries[j] = '0;
    endfunction

    function void load(logic [31:0] words[SLOTS]);
      flits = 0;
      foreach (entries[j]) begin
        entries[j] = words[j];
        if (words[j][31]) flits++;
      end
    endfunction

    function void start(logic [15:0] start_base, logic [7:0] start_epoch);
      checking = 1;
      base = start_base;
      epoch0 = start_epoch;
      slot = 0;
      next_entry = 0;
      windows.delete();
      newest_opened = start_base - 16'd1;
      missing_set = 0;
      missing_tag = '0;
      missing_epoch = '0;
    endfunction

    function void stop();
      checking = 0;
      windows.delete();
    endfunction

    function logic [7:0] slot_epoch(int s);
      return epoch0 + 8'(s / SLOTS);
    endfunction

    function void add_windows();
      while (next_entry <= slot + MAX_TOL) begin
        logic [31:0] word;
        window_t w;
        word = entries[next_entry % SLOTS];
        if (word[31]) begin
          w.slot = next_entry;
          w.tag = base + 16'(next_entry / SLOTS * flits) + word[15:0];
          w.tol = int'(word[17:16]);
          w.epoch = slot_epoch(next_entry);
          w.matched = 0;
          windows.push_back(w);
        end
        next_entry++;
      end
    endfunction

    // one slot: returns 1 with the event when the slot raised one
    function bit step(bit valid, logic [15:0] tag, output event_t ev);
      int open_count;
      int match;
      logic [15:0] limit;
      ev.slot = slot;
      ev.ref_edge = 0;
      ev.mask = '0;
      ev.epoch = '0;
      ev.arrival_tag = '0;
      ev.missing_tag = '0;
      ev.arrival_epoch = '0;
      ev.missing_epoch = '0;
      ev.current = slot_epoch(slot);
      ev.optional = 0;
      if (!checking) return 0;
      add_windows();

      open_count = 0;
      while (open_count < windows.size() && windows[open_count].slot - windows[open_count].tol <= slot)
        open_count++;
      if (open_count > 0) newest_opened = windows[open_count - 1].tag;

      if (valid) begin
        match = -1;
        for (int i = 0; i < open_count; i++) begin
          if (match < 0 && !windows[i].matched && windows[i].tag == tag) match = i;
        end
        if (match >= 0) begin
          windows[match].matched = 1;
        end else if ((tag - newest_opened) >= 16'd1 && (tag - newest_opened) <= 16'h7FFF) begin
          ev.mask |= EARLY;
          ev.arrival_epoch = slot_epoch(slot);
          ev.arrival_tag = tag;
        end else begin
          limit = (open_count > 0) ? windows[0].tag : newest_opened + 16'd1;
          if (missing_set && tag_in(tag, missing_tag, limit)) begin
            ev.mask |= LATE;
            ev.arrival_epoch = missing_epoch;
          end else begin
            ev.mask |= TAG_ERROR;
            ev.arrival_epoch = slot_epoch(slot);
          end
          ev.arrival_tag = tag;
        end
      end

      if (windows.size() > 0 && windows[0].slot + windows[0].tol == slot) begin
        if (!windows[0].matched) begin
          ev.missing_epoch = windows[0].epoch;
          ev.mask |= MISSING;
          ev.missing_tag = windows[0].tag;
          if (!missing_set) begin
            missing_set = 1;
            missing_tag = windows[0].tag;
            missing_epoch = windows[0].epoch;
          end
        end
        void'(windows.pop_front());
      end
      if (ev.mask & MISSING) ev.epoch = (ev.mask & ~MISSING) ? oldest_epoch(ev.arrival_epoch, ev.missing_epoch, ev.current)
                                                             : ev.missing_epoch;
      else ev.epoch = ev.arrival_epoch;
      slot++;
      return ev.mask != 0;
    endfunction
  endclass

  typedef struct {
    int edge_sampled;
    logic [143:0] flit;
  } sent_t;

  typedef struct {
    bit valid;
    logic [7:0] epoch;
    int pointer;
    logic [15:0] tag;
  } pair_t;

  // One link's transmit ring by sampling edge: what it holds and what a rewind must send.
  class retention_model;
    sent_t flits[$];
    int written;
    int skid[$];
    pair_t pairs[2];
    int flight;
    bit busy;

    function new();
      reset();
    endfunction

    function void reset();
      flits.delete();
      skid.delete();
      written = 0;
      busy = 0;
      pairs[0].valid = 0;
      pairs[1].valid = 0;
    endfunction

    // returns 0 when the flit must be dropped against the busy rule
    function bit sample(int edge_sampled, logic [143:0] flit);
      sent_t s;
      s.edge_sampled = edge_sampled;
      s.flit = flit;
      if (busy) begin
        if (skid.size() >= SKID) return 0;
        flits.push_back(s);
        skid.push_back(flits.size() - 1);
        return 1;
      end
      flits.push_back(s);
      written = flits.size();
      return 1;
    endfunction

    function void mark(int mark_edge, logic [7:0] epoch);
      int first;
      int pointer;
      logic [15:0] tag;
      first = mark_edge + 1 - flight;
      pointer = written;
      for (int i = written - 1; i >= 0; i--) begin
        if (flits[i].edge_sampled >= first) pointer = i;
        else break;
      end
      if (pointer < written) tag = flits[pointer].flit[143:128];
      else if (written > 0) tag = flits[written - 1].flit[143:128] + 16'd1;
      else tag = '0;
      if (!(pairs[1].valid && pairs[1].epoch == epoch - 8'd1)) pairs[0].valid = 0;
      else pairs[0] = pairs[1];
      pairs[1].valid = 1;
      pairs[1].epoch = epoch;
      pairs[1].pointer = pointer;
      pairs[1].tag = tag;
    endfunction

    function bit find(logic [7:0] epoch, output pair_t pair);
      for (int i = 0; i < 2; i++) begin
        if (pairs[i].valid && pairs[i].epoch == epoch) begin
          pair = pairs[i];
          return (written - pairs[i].pointer) < (RING - SKID);
        end
      end
      pair = pairs[0];
      return 0;
    endfunction

    // a skid flit leaves and is written into the ring behind the flits already there
    function void skid_sent();
      if (skid.size() > 0) begin
        void'(skid.pop_front());
        written++;
      end
    endfunction

    function void replay_done();
      busy = 0;
      skid.delete();
      written = flits.size();
    endfunction
  endclass

endpackage
