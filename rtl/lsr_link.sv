// One scheduled link: receive capture, elastic buffer, schedule checker and event log on the receive side,
// transmit retention and replay on the transmit side.
module lsr_link
  import lsr_pkg::*;
(
  // core clock and synchronous core reset
  input  logic                 clk_core,
  input  logic                 rst_core,

  // receive clock and its synchronous reset
  input  logic                 rx_clk,
  input  logic                 rst_rx,

  // PCS receive, rx_clk
  input  logic                 pcs_rx_valid,
  input  logic [FLIT_W-1:0]    pcs_rx_flit,

  // fabric receive out
  output logic                 fab_rx_valid,
  output logic [FLIT_W-1:0]    fab_rx_flit,

  // fabric transmit in, PCS transmit out
  input  logic                 fab_tx_valid,
  input  logic [FLIT_W-1:0]    fab_tx_flit,
  output logic                 pcs_tx_valid,
  output logic [FLIT_W-1:0]    pcs_tx_flit,

  // broadcast from the rewind controller
  input  logic                 mark,
  input  logic [EPOCH_W-1:0]   epoch,
  input  logic                 rewind,
  input  logic [EPOCH_W-1:0]   rewind_epoch,
  input  logic                 switching,
  input  logic [19:0]          cycle,

  // events and replay to the rewind controller
  output logic [3:0]           viol_class,
  output logic [EPOCH_W-1:0]   viol_epoch,
  output logic                 replay_busy,

  // configuration
  input  logic                 arm,
  input  logic                 log_hold,
  input  logic [TAG_W-1:0]     start_tag,
  input  logic [8:0]           flits,
  input  logic [FLIGHT_W-1:0]  flight,

  // status and error pulses
  output logic                 checking,
  output logic                 suspended,
  output logic                 aligned,
  output logic                 rx_in_reset,
  output logic                 err_align,
  output logic                 err_rewind_not_held,
  output logic                 err_skid,
  output logic                 err_mark_misplaced,
  output logic [15:0]          log_count,

  // context access while disarmed
  input  logic                 ctx_req,
  input  logic                 ctx_we,
  input  logic [SLOT_W-1:0]    ctx_addr,
  input  logic [63:0]          ctx_wdata,
  output logic                 ctx_ack,
  output logic [63:0]          ctx_rdata,

  // log read
  input  logic                 log_req,
  input  logic [LOG_ADDR_W-1:0] log_addr,
  output logic                 log_ack,
  output logic [63:0]          log_rdata
);

  // receive capture and elastic buffer
  logic                 cap_valid;
  logic [FLIT_W-1:0]    cap_flit;
  logic                 rd_valid;
  logic [FLIT_W-1:0]    rd_flit;
  logic                 hold;
  logic                 centred;
  logic                 centre_done;
  logic                 arm_seen;

  lsr_rx_capture u_capture (
    .rx_clk       (rx_clk),
    .rst_rx       (rst_rx),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_flit  (pcs_rx_flit),
    .cap_valid    (cap_valid),
    .cap_flit     (cap_flit)
  );

  lsr_sync #(.WIDTH(1)) u_rx_reset_sync (
    .clk (clk_core),
    .d   (rst_rx),
    .q   (rx_in_reset)
  );

  assign hold = switching | rx_in_reset;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      arm_seen <= 1'b0;
    end else begin
      arm_seen <= arm;
    end
  end

  lsr_elastic_buffer u_eb (
    .rx_clk      (rx_clk),
    .rst_rx      (rst_rx),
    .wr_valid    (cap_valid),
    .wr_flit     (cap_flit),
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .hold        (hold),
    .centre      (arm & ~arm_seen),
    .rd_valid    (rd_valid),
    .rd_flit     (rd_flit),
    .centred     (centred),
    .centre_done (centre_done)
  );

  // fabric output
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fab_rx_valid <= 1'b0;
    end else begin
      fab_rx_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    fab_rx_flit <= rd_flit;
  end

  // schedule checker and context
  logic                 ctx_ce;
  logic                 ctx_ram_we;
  logic [SLOT_W-1:0]    ctx_ram_addr;
  logic [63:0]          ctx_ram_wdata;
  logic [63:0]          ctx_ram_rdata;
  logic [TAG_W-1:0]     viol_arrival_tag;
  logic [TAG_W-1:0]     viol_missing_tag;

  lsr_sched_checker u_checker (
    .clk                (clk_core),
    .rst                (rst_core),
    .in_valid           (rd_valid),
    .in_tag             (rd_flit[FLIT_W-1:PAYLOAD_W]),
    .centred            (centred),
    .centre_done        (centre_done),
    .hold               (hold),
    .arm                (arm),
    .start_tag          (start_tag),
    .flits              (flits),
    .mark               (mark),
    .epoch              (epoch),
    .rewind             (rewind),
    .ram_ce             (ctx_ce),
    .ram_we             (ctx_ram_we),
    .ram_addr           (ctx_ram_addr),
    .ram_wdata          (ctx_ram_wdata),
    .ram_rdata          (ctx_ram_rdata),
    .ctx_req            (ctx_req),
    .ctx_we             (ctx_we),
    .ctx_addr           (ctx_addr),
    .ctx_wdata          (ctx_wdata),
    .ctx_ack            (ctx_ack),
    .ctx_rdata          (ctx_rdata),
    .viol_class         (viol_class),
    .viol_epoch         (viol_epoch),
    .viol_arrival_tag   (viol_arrival_tag),
    .viol_missing_tag   (viol_missing_tag),
    .checking           (checking),
    .suspended          (suspended),
    .aligned            (aligned),
    .err_align          (err_align),
    .err_mark_misplaced (err_mark_misplaced)
  );

  lsr_sram_256x64 u_ctx_ram (
    .clk   (clk_core),
    .ce    (ctx_ce),
    .we    (ctx_ram_we),
    .addr  (ctx_ram_addr),
    .wdata (ctx_ram_wdata),
    .rdata (ctx_ram_rdata)
  );

  // event log
  logic                  log_ce;
  logic                  log_ram_we;
  logic [LOG_ADDR_W-1:0] log_ram_addr;
  logic [63:0]           log_ram_wdata;
  logic [63:0]           log_ram_rdata;

  lsr_event_log u_log (
    .clk            (clk_core),
    .rst            (rst_core),
    .ev_class       (viol_class),
    .ev_epoch       (viol_epoch),
    .ev_arrival_tag (viol_arrival_tag),
    .ev_missing_tag (viol_missing_tag),
    .cycle          (cycle),
    .log_hold       (log_hold),
    .log_count      (log_count),
    .log_req        (log_req),
    .log_addr       (log_addr),
    .log_ack        (log_ack),
    .log_rdata      (log_rdata),
    .ram_ce         (log_ce),
    .ram_we         (log_ram_we),
    .ram_addr       (log_ram_addr),
    .ram_wdata      (log_ram_wdata),
    .ram_rdata      (log_ram_rdata)
  );

  lsr_sram_128x64 u_log_ram (
    .clk   (clk_core),
    .ce    (log_ce),
    .we    (log_ram_we),
    .addr  (log_ram_addr),
    .wdata (log_ram_wdata),
    .rdata (log_ram_rdata)
  );

  // transmit side
  lsr_tx_retention u_tx (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .fab_tx_valid        (fab_tx_valid),
    .fab_tx_flit         (fab_tx_flit),
    .pcs_tx_valid        (pcs_tx_valid),
    .pcs_tx_flit         (pcs_tx_flit),
    .mark                (mark),
    .epoch               (epoch),
    .rewind              (rewind),
    .rewind_epoch        (rewind_epoch),
    .flight              (flight),
    .replay_busy         (replay_busy),
    .err_rewind_not_held (err_rewind_not_held),
    .err_skid            (err_skid)
  );

endmodule
