// Register access crossing from hclk to the core clock.
// A four-phase request and acknowledge pass through two-flop synchronizers, and the access and its answer are
// held in registers that do not change while the handshake signal that qualifies them crosses. The core also
// shows while it is engaged, from taking a request until it has seen the request fall, and a new request is
// raised only when the core is neither engaged nor acknowledging. An access that hresetn cuts off therefore
// completes in the core and its answer is never taken for the next one. While the core is in reset, as seen on
// hclk, accesses end with an error.
module lsr_ahb_bridge (
  // hclk side
  input  logic        hclk,
  input  logic        rst_h,
  input  logic        launch,
  input  logic        launch_write,
  input  logic [15:0] launch_addr,
  input  logic [31:0] launch_wdata,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,

  // core side
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  // hclk side
  typedef enum logic [1:0] {
    HCLK_IDLE,
    HCLK_PENDING,
    HCLK_REQUEST
  } hclk_state_t;

  hclk_state_t hclk_state;
  logic        request;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        engaged;
  logic        acknowledge;
  logic        engaged_seen;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic [2:0]  reset_wait;
  logic        core_error;
  logic [31:0] core_rdata;

  lsr_sync #(
    .WIDTH (2)
  ) u_acknowledge_sync (
    .clk (hclk),
    .d   ({engaged, acknowledge}),
    .q   ({engaged_seen, acknowledge_seen})
  );

  lsr_sync u_core_reset_sync (
    .clk (hclk),
    .d   (rst_core),
    .q   (core_reset_seen)
  );

  always_ff @(posedge hclk) begin
    if (launch) begin
      hold_write <= launch_write;
      hold_addr <= launch_addr;
      hold_wdata <= launch_wdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (rst_h) begin
      hclk_state <= HCLK_IDLE;
      request <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
      reset_wait <= '0;
    end else begin
      response_valid <= 1'b0;
      case (hclk_state)
        HCLK_IDLE: begin
          reset_wait <= '0;
          if (launch) begin
            hclk_state <= HCLK_PENDING;
          end
        end

        // Wait for the core to finish the previous access. A core reset seen here gets eight cycles to end,
        // which covers the synchronizers' delay after rst_core_n rises, before the access ends with an error.
        HCLK_PENDING: begin
          if (core_reset_seen && reset_wait == 3'd7) begin
            hclk_state <= HCLK_IDLE;
            response_valid <= 1'b1;
            response_error <= 1'b1;
          end else if (core_reset_seen) begin
            reset_wait <= reset_wait + 1'b1;
          end else if (!engaged_seen && !acknowledge_seen) begin
            hclk_state <= HCLK_REQUEST;
            request <= 1'b1;
          end
        end

        HCLK_REQUEST: begin
          if (core_reset_seen) begin
            hclk_state <= HCLK_IDLE;
            request <= 1'b0;
            response_valid <= 1'b1;
            response_error <= 1'b1;
          end else if (acknowledge_seen) begin
            hclk_state <= HCLK_IDLE;
            request <= 1'b0;
            response_valid <= 1'b1;
            response_error <= core_error;
            response_rdata <= core_rdata;
          end
        end

        default: begin
          hclk_state <= HCLK_IDLE;
        end
      endcase
    end
  end

  // core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;

  lsr_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE && request_seen) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_state == CORE_BUSY && access_done) begin
      core_rdata <= access_rdata;
    end
  end

  // The error answer resets to 1, so that a reset arriving just as an answer crosses turns it into an error.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_state <= CORE_IDLE;
      access <= 1'b0;
      engaged <= 1'b0;
      acknowledge <= 1'b0;
      core_error <= 1'b1;
    end else begin
      access <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_BUSY;
            access <= 1'b1;
            engaged <= 1'b1;
          end
        end

        CORE_BUSY: begin
          if (access_done) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
            core_error <= access_error;
          end
        end

        CORE_ACKNOWLEDGE: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            engaged <= 1'b0;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

endmodule
