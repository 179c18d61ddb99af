// Rewind controller: checkpoint controller ports, epoch counter and the broadcast to the four links.
// Marks and rewinds are registered at the port and broadcast one edge later. A mark is refused when a replay was
// busy in its cycle or a rewind is sampled at the same edge or the edge before. Violations from the links are gathered into one
// output register, with the oldest epoch found by distance back from the current one.
module lsr_rewind_ctrl
  import lsr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // checkpoint controller
  input  logic                            ckpt_mark,
  input  logic                            ckpt_rewind_valid,
  input  logic [EPOCH_W-1:0]              ckpt_rewind_epoch,
  output logic [LINKS-1:0]                ckpt_viol_valid,
  output logic [4*LINKS-1:0]              ckpt_viol_class,
  output logic [EPOCH_W-1:0]              ckpt_viol_epoch,
  output logic                            ckpt_replay_busy,

  // broadcast to the links
  output logic                            mark,
  output logic [EPOCH_W-1:0]              epoch,
  output logic                            rewind,
  output logic [EPOCH_W-1:0]              rewind_epoch,

  // from the links
  input  logic [LINKS-1:0][3:0]           link_viol_class,
  input  logic [LINKS-1:0][EPOCH_W-1:0]   link_viol_epoch,
  input  logic [LINKS-1:0]                link_replay_busy,

  // register file
  input  logic                            epoch_write,
  input  logic [EPOCH_W-1:0]              epoch_wdata,
  output logic                            replay_active,
  output logic                            err_mark_in_replay
);

  // input registers
  logic                mark_in;
  logic                mark_busy;
  logic                rewind_in;
  logic [EPOCH_W-1:0]  rewind_epoch_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_in <= 1'b0;
      mark_busy <= 1'b0;
      rewind_in <= 1'b0;
    end else begin
      mark_in <= ckpt_mark;
      mark_busy <= ckpt_replay_busy;
      rewind_in <= ckpt_rewind_valid;
    end
  end

  always_ff @(posedge clk) begin
    rewind_epoch_in <= ckpt_rewind_epoch;
  end

  // mark acceptance and epoch
  logic mark_accept;

  assign mark_accept = mark_in && !mark_busy && !rewind_in && !rewind;

  // A register write and an accepted mark at the same edge leave the written value.
  always_ff @(posedge clk) begin
    if (rst) begin
      mark <= 1'b0;
      epoch <= '0;
      err_mark_in_replay <= 1'b0;
    end else begin
      mark <= mark_accept;
      err_mark_in_replay <= mark_in && (mark_busy || rewind_in || rewind);
      if (epoch_write) begin
        epoch <= epoch_wdata;
      end else if (mark_accept) begin
        epoch <= epoch + 1'b1;
      end
    end
  end

  // rewind broadcast
  always_ff @(posedge clk) begin
    if (rst) begin
      rewind <= 1'b0;
    end else begin
      rewind <= rewind_in;
    end
  end

  always_ff @(posedge clk) begin
    rewind_epoch <= rewind_epoch_in;
  end

  // replay busy
  always_ff @(posedge clk) begin
    if (rst) begin
      ckpt_replay_busy <= 1'b0;
    end else begin
      ckpt_replay_busy <= rewind_in || rewind || (|link_replay_busy);
    end
  end

  assign replay_active = rewind_in || rewind || ckpt_replay_busy;

  // Oldest flagged epoch, a two-level tree over the links. Every reported epoch is the current one or one of
  // the two before it, so the distance back is taken from the low two bits only, to keep the path short.
  logic [LINKS-1:0]                flagged;
  logic [LINKS-1:0][1:0]           distance;
  logic                            pair_flagged [2];
  logic [1:0]                      pair_distance [2];
  logic [EPOCH_W-1:0]              pair_epoch [2];
  logic [EPOCH_W-1:0]              oldest_epoch;
  logic [EPOCH_W-1:0]              link_epoch;

  always_comb begin
    link_epoch = '0;
    for (int n = 0; n < LINKS; n++) begin
      flagged[n] = |link_viol_class[n];
      link_epoch = link_viol_epoch[n];
      distance[n] = epoch[1:0] - link_epoch[1:0];
    end

    for (int p = 0; p < 2; p++) begin
      pair_flagged[p] = flagged[2*p] || flagged[2*p+1];
      if (flagged[2*p+1] && (!flagged[2*p] || distance[2*p+1] > distance[2*p])) begin
        pair_distance[p] = distance[2*p+1];
        pair_epoch[p] = link_viol_epoch[2*p+1];
      end else begin
        pair_distance[p] = distance[2*p];
        pair_epoch[p] = link_viol_epoch[2*p];
      end
    end

    if (pair_flagged[1] && (!pair_flagged[0] || pair_distance[1] > pair_distance[0])) begin
      oldest_epoch = pair_epoch[1];
    end else if (pair_flagged[0]) begin
      oldest_epoch = pair_epoch[0];
    end else begin
      oldest_epoch = '0;
    end
  end

  // violation output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ckpt_viol_valid <= '0;
      ckpt_viol_class <= '0;
      ckpt_viol_epoch <= '0;
    end else begin
      ckpt_viol_valid <= flagged;
      ckpt_viol_class <= link_viol_class;
      ckpt_viol_epoch <= oldest_epoch;
    end
  end

endmodule
