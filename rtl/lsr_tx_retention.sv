// Transmit path of one link with retention and replay.
//
// Fabric flits pass through an input and a middle register to the PCS output register, and every flit that is
// sent is also written into a 512-entry ring across the two retention macros. At each mark we record the ring
// pointer and the next tag, taken back by the flits sent in the last FLIGHT cycles. A rewind stops normal
// traffic, reads the named interval back out of the ring with rebuilt tags and then sends the skid flits,
// which are written into the ring as they leave.
module lsr_tx_retention
  import lsr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // fabric in, PCS out
  input  logic                 fab_tx_valid,
  input  logic [FLIT_W-1:0]    fab_tx_flit,
  output logic                 pcs_tx_valid,
  output logic [FLIT_W-1:0]    pcs_tx_flit,

  // broadcast from the rewind controller
  input  logic                 mark,
  input  logic [EPOCH_W-1:0]   epoch,
  input  logic                 rewind,
  input  logic [EPOCH_W-1:0]   rewind_epoch,
  input  logic [FLIGHT_W-1:0]  flight,

  // replay state and errors
  output logic                 replay_busy,
  output logic                 err_rewind_not_held,
  output logic                 err_skid
);

  localparam int HISTORY = 62;
  localparam int BANK_W = RET_ADDR_W - 1;
  localparam int COUNT_W = 9;
  localparam logic [COUNT_W-1:0] HELD_LAST = COUNT_W'(RET_DEPTH - SKID_DEPTH - 1);

  // input and middle registers
  logic                   in_valid;
  logic [FLIT_W-1:0]      in_flit;
  logic                   mid_valid;
  logic                   mid_allowed;
  logic [FLIT_W-1:0]      mid_flit;

  // ring pointers
  logic [RET_ADDR_W-1:0]  write_ptr;
  logic [TAG_W-1:0]       next_tag;

  // flight window over the last writes
  logic                   flight_zero;
  logic [FLIGHT_W-1:0]    window_target;
  logic [HISTORY-1:0]     write_history;
  logic [FLIGHT_W-1:0]    window;
  logic [FLIGHT_W-1:0]    window_count;
  logic [HISTORY-1:0]     window_edge;

  // current and previous epoch
  logic                   cur_held;
  logic                   cur_filled;
  logic [EPOCH_W-1:0]     cur_epoch;
  logic [RET_ADDR_W-1:0]  cur_ptr;
  logic [TAG_W-1:0]       cur_tag;
  logic [COUNT_W-1:0]     cur_written;
  logic                   prev_held;
  logic                   prev_filled;
  logic [EPOCH_W-1:0]     prev_epoch;
  logic [RET_ADDR_W-1:0]  prev_ptr;
  logic [TAG_W-1:0]       prev_tag;
  logic [COUNT_W-1:0]     prev_written;

  // replay control
  logic                   replaying;
  logic                   start_wait1;
  logic                   start_wait2;
  logic [COUNT_W-1:0]     read_left;

  // read pipeline: address register, macro, read flop
  logic                   issue_valid;
  logic [RET_ADDR_W-1:0]  issue_addr;
  logic [TAG_W-1:0]       issue_tag;
  logic                   fetch_valid;
  logic                   fetch_bank;
  logic [TAG_W-1:0]       fetch_tag;
  logic                   data_valid;
  logic                   data_bank;
  logic [TAG_W-1:0]       data_tag;
  logic [PAYLOAD_W-1:0]   bank0_data;
  logic [PAYLOAD_W-1:0]   bank1_data;

  // skid buffer
  logic [FLIT_W-1:0]      skid_flit [SKID_DEPTH];
  logic [1:0]             skid_head;
  logic [1:0]             skid_tail;
  logic [1:0]             skid_count;

  // local copy of ckpt_replay_busy as the fabric sees it
  logic                   rewind_delayed;
  logic                   busy_delayed;
  logic                   fabric_hold1;
  logic                   fabric_hold2;

  // macro port registers
  logic                   ram0_ce;
  logic                   ram1_ce;
  logic                   ram_we;
  logic [BANK_W-1:0]      ram_addr;
  logic [PAYLOAD_W-1:0]   ram0_rdata;
  logic [PAYLOAD_W-1:0]   ram1_rdata;

  // combinational
  logic                   mid_send;
  logic                   stop_mode;
  logic                   normal_send;
  logic                   pop_ready;
  logic                   skid_pop;
  logic                   skid_full;
  logic                   skid_push;
  logic                   mid_drop;
  logic [FLIT_W-1:0]      skid_out;
  logic                   write_now;
  logic [TAG_W-1:0]       write_tag_step;
  logic [RET_ADDR_W-1:0]  write_ptr_next;
  logic [TAG_W-1:0]       next_tag_next;
  logic                   window_grow;
  logic                   window_shrink;
  logic                   leaving_first;
  logic                   leaving_second;
  logic [FLIGHT_W-1:0]    window_base;
  logic [FLIGHT_W-1:0]    window_count_next;
  logic [RET_ADDR_W-1:0]  record_ptr;
  logic [TAG_W-1:0]       record_tag;
  logic                   record_write;
  logic [COUNT_W-1:0]     record_written;
  logic                   record_filled;
  logic [COUNT_W-1:0]     cur_written_next;
  logic [COUNT_W-1:0]     prev_written_next;
  logic                   cur_held_next;
  logic                   prev_held_next;
  logic                   cur_match;
  logic                   prev_match;
  logic                   found_held;
  logic                   found_filled;
  logic [RET_ADDR_W-1:0]  found_ptr;
  logic [TAG_W-1:0]       found_tag;
  logic [COUNT_W-1:0]     found_written;
  logic                   read_first;
  logic                   read_next;
  logic                   port_access;
  logic [RET_ADDR_W-1:0]  port_addr;
  logic                   running_push;
  logic [1:0]             running_count;
  logic [2:0]             in_flight;
  logic                   pending_none;
  logic                   pending_many;

  // pipeline decisions
  always_comb begin
    mid_send = mid_valid & mid_allowed;
    stop_mode = replaying | rewind;
    normal_send = mid_send & ~stop_mode;
    pop_ready = replaying & ~start_wait1 & ~start_wait2 & (skid_count != 2'd0) & (read_left == '0)
              & ~issue_valid & ~fetch_valid & ~data_valid;
    skid_pop = pop_ready & ~rewind;
    skid_full = skid_count == 2'(SKID_DEPTH);
    skid_push = mid_send & stop_mode & ~skid_full;
    mid_drop = mid_valid & ~(normal_send | skid_push);
    skid_out = skid_flit[skid_head];
  end

  // ring write
  always_comb begin
    write_now = normal_send | skid_pop;
    write_tag_step = replaying ? skid_out[FLIT_W-1:PAYLOAD_W] + 1'b1 : mid_flit[FLIT_W-1:PAYLOAD_W] + 1'b1;
    write_ptr_next = write_now ? write_ptr + 1'b1 : write_ptr;
    next_tag_next = write_now ? write_tag_step : next_tag;
  end

  // Flight window. It moves by one step a cycle towards FLIGHT - 1, so that a new FLIGHT needs no full count.
  // A one-hot register marks the oldest write inside the window.
  always_comb begin
    window_grow = window < window_target;
    window_shrink = window > window_target;
    leaving_first = |(write_history & window_edge);
    leaving_second = |(write_history & (window_edge >> 1));
    if (window_grow) begin
      window_base = window_count;
    end else if (window_shrink) begin
      window_base = window_count - FLIGHT_W'(leaving_first) - FLIGHT_W'(leaving_second);
    end else begin
      window_base = window_count - FLIGHT_W'(leaving_first);
    end
    if ((window == '0) & ~window_grow) begin
      window_count_next = '0;
    end else if ((window == FLIGHT_W'(1)) & window_shrink) begin
      window_count_next = '0;
    end else if (write_now) begin
      window_count_next = window_base + 1'b1;
    end else begin
      window_count_next = window_base;
    end
  end

  // Pointers recorded at a mark, and writes since each record. A mark never reaches us in the same cycle as a
  // rewind, so the record takes the write of this edge as if no rewind came, which keeps the rewind off its path.
  always_comb begin
    record_write = (mid_send & ~replaying) | pop_ready;
    if (flight_zero) begin
      record_ptr = record_write ? write_ptr + 1'b1 : write_ptr;
      record_tag = record_write ? write_tag_step : next_tag;
      record_written = '0;
      record_filled = 1'b0;
    end else begin
      record_ptr = write_ptr - RET_ADDR_W'(window_count);
      record_tag = next_tag - TAG_W'(window_count);
      record_written = record_write ? COUNT_W'(window_count) + 1'b1 : COUNT_W'(window_count);
      record_filled = record_write | (window_count != '0);
    end
    cur_written_next = write_now ? cur_written + 1'b1 : cur_written;
    prev_written_next = write_now ? prev_written + 1'b1 : prev_written;
    cur_held_next = cur_held & ~(write_now & (cur_written == HELD_LAST));
    prev_held_next = prev_held & ~(write_now & (prev_written == HELD_LAST));
  end

  // epoch lookup, newest first
  always_comb begin
    cur_match = cur_held & (cur_epoch == rewind_epoch);
    prev_match = prev_held & (prev_epoch == rewind_epoch);
    found_held = cur_match | prev_match;
    found_filled = cur_match ? cur_filled : prev_filled;
    found_ptr = cur_match ? cur_ptr : prev_ptr;
    found_tag = cur_match ? cur_tag : prev_tag;
    found_written = cur_match ? cur_written : prev_written;
  end

  // read issue and macro port
  always_comb begin
    read_first = rewind & found_held & found_filled;
    read_next = replaying & ~rewind & (read_left > COUNT_W'(1));
    port_access = read_first | read_next | write_now;
    if (read_first) begin
      port_addr = found_ptr;
    end else if (read_next) begin
      port_addr = issue_addr + 1'b1;
    end else begin
      port_addr = write_ptr;
    end
  end

  // Work left after this edge, used only in cycles without a rewind. Once started, the output takes one replay
  // or skid flit at every edge, so busy can drop when at most one is left.
  always_comb begin
    running_push = mid_send & replaying & ~skid_full;
    running_count = skid_count + {1'b0, running_push} - {1'b0, pop_ready};
    in_flight = 3'(issue_valid) + 3'(fetch_valid) + 3'(running_count);
    pending_none = (read_left == '0) & ~issue_valid & ~fetch_valid & (running_count == 2'd0);
    pending_many = (read_left > COUNT_W'(1)) | (in_flight > 3'd1);
  end

  // input and middle registers
  always_ff @(posedge clk) begin
    in_flit <= fab_tx_flit;
    mid_flit <= in_flit;
    if (rst) begin
      in_valid <= 1'b0;
      mid_valid <= 1'b0;
      mid_allowed <= 1'b0;
    end else begin
      in_valid <= fab_tx_valid;
      mid_valid <= in_valid;
      mid_allowed <= ~fabric_hold2;
    end
  end

  // A flit sampled at edge e may only come if ckpt_replay_busy was low after e - 2. We rebuild that register
  // here from the rewind broadcast and our own busy, one edge late, and judge the flit as it enters the middle
  // register.
  always_ff @(posedge clk) begin
    if (rst) begin
      rewind_delayed <= 1'b0;
      busy_delayed <= 1'b0;
      fabric_hold1 <= 1'b0;
      fabric_hold2 <= 1'b0;
    end else begin
      rewind_delayed <= rewind;
      busy_delayed <= replay_busy;
      fabric_hold1 <= rewind | rewind_delayed | busy_delayed;
      fabric_hold2 <= fabric_hold1;
    end
  end

  // ring pointers and flight window
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      next_tag <= '0;
      flight_zero <= 1'b1;
      window_target <= '0;
      write_history <= '0;
      window <= '0;
      window_count <= '0;
      window_edge <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      next_tag <= next_tag_next;
      flight_zero <= flight == '0;
      window_target <= (flight == '0) ? '0 : flight - 1'b1;
      write_history <= {write_history[HISTORY-2:0], write_now};
      window_count <= window_count_next;
      if (window_grow) begin
        window <= window + 1'b1;
        window_edge <= (window == '0) ? HISTORY'(1) : window_edge << 1;
      end else if (window_shrink) begin
        window <= window - 1'b1;
        window_edge <= window_edge >> 1;
      end
    end
  end

  // epoch records
  always_ff @(posedge clk) begin
    if (mark) begin
      cur_epoch <= epoch;
      cur_ptr <= record_ptr;
      cur_tag <= record_tag;
      cur_written <= record_written;
      cur_filled <= record_filled;
      prev_epoch <= cur_epoch;
      prev_ptr <= cur_ptr;
      prev_tag <= cur_tag;
      prev_written <= cur_written_next;
      prev_filled <= cur_filled | write_now;
    end else begin
      cur_written <= cur_written_next;
      cur_filled <= cur_filled | write_now;
      prev_written <= prev_written_next;
      prev_filled <= prev_filled | write_now;
    end
    if (rst) begin
      cur_held <= 1'b0;
      prev_held <= 1'b0;
    end else if (mark) begin
      cur_held <= 1'b1;
      prev_held <= cur_held_next;
    end else begin
      cur_held <= cur_held_next;
      prev_held <= prev_held_next;
    end
  end

  // replay sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      replaying <= 1'b0;
      start_wait1 <= 1'b0;
      start_wait2 <= 1'b0;
      read_left <= '0;
      replay_busy <= 1'b0;
      err_rewind_not_held <= 1'b0;
    end else begin
      start_wait1 <= rewind;
      start_wait2 <= start_wait1;
      err_rewind_not_held <= rewind & ~found_held;
      if (rewind) begin
        replaying <= 1'b1;
        replay_busy <= 1'b1;
      end else if (start_wait1) begin
        replay_busy <= 1'b1;
      end else begin
        replaying <= replaying & ~pending_none;
        replay_busy <= replaying & pending_many;
      end
      if (rewind) begin
        read_left <= read_first ? found_written : '0;
      end else if (read_left != '0) begin
        read_left <= read_left - 1'b1;
      end
    end
  end

  // read pipeline; a rewind drops the reads in flight
  always_ff @(posedge clk) begin
    if (read_first) begin
      issue_addr <= found_ptr;
      issue_tag <= found_tag;
    end else if (read_next) begin
      issue_addr <= issue_addr + 1'b1;
      issue_tag <= issue_tag + 1'b1;
    end
    fetch_bank <= issue_addr[RET_ADDR_W-1];
    fetch_tag <= issue_tag;
    data_bank <= fetch_bank;
    data_tag <= fetch_tag;
    if (rst) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      issue_valid <= read_first | read_next;
      fetch_valid <= issue_valid & ~rewind;
      data_valid <= fetch_valid & ~rewind;
    end
  end

  // read flops beside the macros
  always_ff @(posedge clk) begin
    if (fetch_valid & ~fetch_bank) begin
      bank0_data <= ram0_rdata;
    end
    if (fetch_valid & fetch_bank) begin
      bank1_data <= ram1_rdata;
    end
  end

  // Skid buffer. The free entry at the tail takes the middle register in every cycle, so that its load does not
  // wait for the rewind decision, and only the count says whether it holds a flit.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (~skid_full & (skid_tail == 2'(i))) begin
        skid_flit[i] <= mid_flit;
      end
    end
    if (rst) begin
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
      skid_count <= 2'd0;
      err_skid <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_tail <= (skid_tail == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_tail + 1'b1;
      end
      if (skid_pop) begin
        skid_head <= (skid_head == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_head + 1'b1;
      end
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      err_skid <= mid_drop;
    end
  end

  // output register; at a rewind edge the valid bit is low, so the data select needs only replaying
  always_ff @(posedge clk) begin
    if (~replaying) begin
      pcs_tx_flit <= mid_flit;
    end else if (data_valid) begin
      pcs_tx_flit <= {data_tag, data_bank ? bank1_data : bank0_data};
    end else begin
      pcs_tx_flit <= skid_out;
    end
    if (rst) begin
      pcs_tx_valid <= 1'b0;
    end else if (rewind) begin
      pcs_tx_valid <= 1'b0;
    end else if (replaying) begin
      pcs_tx_valid <= data_valid | skid_pop;
    end else begin
      pcs_tx_valid <= normal_send;
    end
  end

  // macro port registers
  always_ff @(posedge clk) begin
    ram_we <= write_now;
    ram_addr <= port_addr[BANK_W-1:0];
    if (rst) begin
      ram0_ce <= 1'b0;
      ram1_ce <= 1'b0;
    end else begin
      ram0_ce <= port_access & ~port_addr[RET_ADDR_W-1];
      ram1_ce <= port_access & port_addr[RET_ADDR_W-1];
    end
  end

  // Retention macros, address bit 8 selects. The write data comes from the output register, which holds the
  // written flit in the cycle of every write.
  lsr_sram_256x128 u_ret_ram0 (
    .clk   (clk),
    .ce    (ram0_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (pcs_tx_flit[PAYLOAD_W-1:0]),
    .rdata (ram0_rdata)
  );

  lsr_sram_256x128 u_ret_ram1 (
    .clk   (clk),
    .ce    (ram1_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (pcs_tx_flit[PAYLOAD_W-1:0]),
    .rdata (ram1_rdata)
  );

endmodule
