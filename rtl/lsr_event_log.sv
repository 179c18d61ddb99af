// Event log of one link. Each cycle with an event writes one word into the 128-word
// ring, unless the log is held, and register reads of the macro are slotted into cycles without a write.
module lsr_event_log
  import lsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // classify register of the checker
  input  logic [3:0]            ev_class,
  input  logic [EPOCH_W-1:0]    ev_epoch,
  input  logic [TAG_W-1:0]      ev_arrival_tag,
  input  logic [TAG_W-1:0]      ev_missing_tag,
  input  logic [19:0]           cycle,
  input  logic                  log_hold,
  output logic [15:0]           log_count,

  // register read
  input  logic                  log_req,
  input  logic [LOG_ADDR_W-1:0] log_addr,
  output logic                  log_ack,
  output logic [63:0]           log_rdata,

  // log macro
  output logic                  ram_ce,
  output logic                  ram_we,
  output logic [LOG_ADDR_W-1:0] ram_addr,
  output logic [63:0]           ram_wdata,
  input  logic [63:0]           ram_rdata
);

  // word assembly, one cycle behind the classify register
  logic                  word_valid;
  logic [43:0]           word_body;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= |ev_class & ~log_hold;
    end
  end

  always_ff @(posedge clk) begin
    word_body <= {ev_epoch, ev_class, ev_missing_tag, ev_arrival_tag};
  end

  // read requests
  logic                  read_issue;
  logic                  read_a;
  logic                  read_m;
  logic                  read_f;
  logic                  read_dropped;
  logic                  read_done;

  assign read_issue = log_req & ~word_valid & ~read_a & ~read_m & ~read_f & ~read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_a <= 1'b0;
      read_m <= 1'b0;
      read_f <= 1'b0;
      read_dropped <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_a <= read_issue;
      read_m <= read_a;
      read_f <= read_m;
      if (read_issue) begin
        read_dropped <= 1'b0;
      end else if (~log_req) begin
        read_dropped <= 1'b1;
      end
      if (read_f & log_req & ~read_dropped) begin
        read_done <= 1'b1;
      end else if (~log_req) begin
        read_done <= 1'b0;
      end
    end
  end

  // the stamp is the cycle in which the event shows on ckpt_viol_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
      log_count <= '0;
    end else if (word_valid) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
      ram_addr <= log_count[LOG_ADDR_W-1:0];
      log_count <= log_count + 16'd1;
    end else if (read_issue) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b0;
      ram_addr <= log_addr;
    end else begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      ram_wdata <= {cycle, word_body};
    end
  end

  always_ff @(posedge clk) begin
    log_rdata <= ram_rdata;
  end

  assign log_ack = read_f & log_req & ~read_dropped;

endmodule
