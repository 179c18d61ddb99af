// Core-side register file behind the AHB bridge.
// An access is decoded into a register, then executed in the next cycle. Register reads and writes finish at
// once. Context accesses wait for the link's answer, and log reads give up after 32 cycles without one. The
// high half of a context word is collected in a holding register and written with the low half.
module lsr_regfile
  import lsr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // access from the bridge, held until the next one
  input  logic                           access,
  input  logic                           access_write,
  input  logic [15:0]                    access_addr,
  input  logic [31:0]                    access_wdata,
  output logic                           access_done,
  output logic                           access_error,
  output logic [31:0]                    access_rdata,

  // clock switch and rewind controller
  input  logic                           clock_half,
  input  logic                           switching,
  input  logic                           replay_busy,
  input  logic                           replay_active,
  input  logic [EPOCH_W-1:0]             epoch,
  input  logic                           err_mark_in_replay,
  output logic                           epoch_write,
  output logic [EPOCH_W-1:0]             epoch_wdata,
  output logic [19:0]                    cycle,

  // link configuration
  output logic [LINKS-1:0]               arm,
  output logic [LINKS-1:0]               log_hold,
  output logic [LINKS-1:0][TAG_W-1:0]    start_tag,
  output logic [LINKS-1:0][8:0]          flits,
  output logic [LINKS-1:0][FLIGHT_W-1:0] flight,

  // link status and error pulses
  input  logic [LINKS-1:0]               checking,
  input  logic [LINKS-1:0]               suspended,
  input  logic [LINKS-1:0]               aligned,
  input  logic [LINKS-1:0]               rx_in_reset,
  input  logic [LINKS-1:0]               err_align,
  input  logic [LINKS-1:0]               err_rewind_not_held,
  input  logic [LINKS-1:0]               err_skid,
  input  logic [LINKS-1:0]               err_mark_misplaced,
  input  logic [LINKS-1:0][15:0]         log_count,

  // context access
  output logic [LINKS-1:0]               ctx_req,
  output logic                           ctx_we,
  output logic [SLOT_W-1:0]              ctx_addr,
  output logic [63:0]                    ctx_wdata,
  input  logic [LINKS-1:0]               ctx_ack,
  input  logic [LINKS-1:0][63:0]         ctx_rdata,

  // log read
  output logic [LINKS-1:0]               log_req,
  output logic [LOG_ADDR_W-1:0]          log_addr,
  input  logic [LINKS-1:0]               log_ack,
  input  logic [LINKS-1:0][63:0]         log_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4F4C_5303;

  // register codes
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CONFIG = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_ERRORS = 4'd3;
  localparam logic [3:0] REG_EPOCH = 4'd4;
  localparam logic [3:0] REG_CYCLE = 4'd5;
  localparam logic [3:0] REG_LINK_CTRL = 4'd6;
  localparam logic [3:0] REG_LINK_STATUS = 4'd7;
  localparam logic [3:0] REG_LINK_ERRORS = 4'd8;
  localparam logic [3:0] REG_START_TAG = 4'd9;
  localparam logic [3:0] REG_FLITS = 4'd10;
  localparam logic [3:0] REG_FLIGHT = 4'd11;
  localparam logic [3:0] REG_LOG_COUNT = 4'd12;
  localparam logic [3:0] REG_CONTEXT = 4'd13;
  localparam logic [3:0] REG_LOG = 4'd14;
  localparam logic [3:0] REG_NONE = 4'd15;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    CONTEXT,
    LOG
  } state_t;

  // address decode
  logic [3:0] decoded;
  logic [1:0] decoded_link;

  always_comb begin
    decoded = REG_NONE;
    decoded_link = '0;
    if (access_addr[1:0] == 2'b00) begin
      if (access_addr[15:8] == 8'h00) begin
        case (access_addr[7:0])
          8'h00: decoded = REG_ID;
          8'h04: decoded = REG_CONFIG;
          8'h08: decoded = REG_STATUS;
          8'h0C: decoded = REG_ERRORS;
          8'h10: decoded = REG_EPOCH;
          8'h14: decoded = REG_CYCLE;
          default: decoded = REG_NONE;
        endcase
      end else if (access_addr[15:8] == 8'h01) begin
        decoded_link = access_addr[7:6];
        case (access_addr[5:0])
          6'h00: decoded = REG_LINK_CTRL;
          6'h04: decoded = REG_LINK_STATUS;
          6'h08: decoded = REG_LINK_ERRORS;
          6'h0C: decoded = REG_START_TAG;
          6'h10: decoded = REG_FLITS;
          6'h14: decoded = REG_FLIGHT;
          6'h18: decoded = REG_LOG_COUNT;
          default: decoded = REG_NONE;
        endcase
      end else if (access_addr[15:12] == 4'h1 || access_addr[15:12] == 4'h2) begin
        decoded = REG_CONTEXT;
        decoded_link = access_addr[12:11] ^ 2'b10;
      end else if (access_addr[15:12] == 4'h3) begin
        decoded = REG_LOG;
        decoded_link = access_addr[11:10];
      end
    end
  end

  // decoded access
  state_t      state;
  logic [3:0]  selected;
  logic [1:0]  link;
  logic        high_half;
  logic [4:0]  log_wait;
  logic [31:0] hold_high;

  always_ff @(posedge clk) begin
    if (access) begin
      selected <= decoded;
      link <= decoded_link;
      high_half <= access_addr[2];
    end
  end

  // Cycle counter in two halves. The carry into the high half is registered one cycle ahead, when the low
  // half reaches 0xFFFE, which keeps a 32-bit carry chain out of one cycle.
  logic [15:0] cycle_low;
  logic [15:0] cycle_high;
  logic        low_wraps;
  logic [31:0] cycle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_low <= '0;
      cycle_high <= '0;
      low_wraps <= 1'b0;
    end else begin
      cycle_low <= cycle_low + 1'b1;
      low_wraps <= (cycle_low == 16'hFFFE);
      if (low_wraps) begin
        cycle_high <= cycle_high + 1'b1;
      end
    end
  end

  assign cycle_count = {cycle_high, cycle_low};
  assign cycle = cycle_count[19:0];

  // write permissions
  logic armed;
  logic any_armed;
  logic write_ok;
  logic read_only;

  assign armed = arm[link];
  assign any_armed = |arm;

  always_comb begin
    read_only = 1'b0;
    write_ok = 1'b1;
    case (selected)
      REG_ID: read_only = 1'b1;
      REG_CONFIG: read_only = 1'b1;
      REG_STATUS: read_only = 1'b1;
      REG_CYCLE: read_only = 1'b1;
      REG_LINK_STATUS: read_only = 1'b1;
      REG_LOG_COUNT: read_only = 1'b1;
      REG_LOG: read_only = 1'b1;
      REG_EPOCH: write_ok = !any_armed && !replay_active;
      REG_START_TAG: write_ok = !armed;
      REG_FLITS: write_ok = !armed;
      REG_FLIGHT: write_ok = !armed;
      default: write_ok = 1'b1;
    endcase
  end

  logic refused;
  logic write_strobe;

  assign refused = (selected == REG_NONE)
                || (access_write && (read_only || !write_ok))
                || (selected == REG_CONTEXT && armed);
  assign write_strobe = (state == EXECUTE) && access_write && !refused;

  // register read
  logic                  mark_error;
  logic [LINKS-1:0][3:0] link_errors;
  logic [LINKS-1:0][3:0] link_events;
  logic [31:0]           read_value;

  always_comb begin
    read_value = '0;
    case (selected)
      REG_ID: read_value = ID_VALUE;
      REG_CONFIG: read_value = {8'd0, 8'(MAX_TOL), 8'(LINKS), 8'(EB_DEPTH)};
      REG_STATUS: read_value = {24'd0, checking, 1'b0, replay_busy, switching, clock_half};
      REG_ERRORS: read_value = {31'd0, mark_error};
      REG_EPOCH: read_value = {24'd0, epoch};
      REG_CYCLE: read_value = cycle_count;
      REG_LINK_CTRL: read_value = {30'd0, log_hold[link], arm[link]};
      REG_LINK_STATUS: read_value = {28'd0, rx_in_reset[link], aligned[link], suspended[link], checking[link]};
      REG_LINK_ERRORS: read_value = {28'd0, link_errors[link]};
      REG_START_TAG: read_value = {16'd0, start_tag[link]};
      REG_FLITS: read_value = {23'd0, flits[link]};
      REG_FLIGHT: read_value = {26'd0, flight[link]};
      REG_LOG_COUNT: read_value = {16'd0, log_count[link]};
      default: read_value = '0;
    endcase
  end

  // access sequence
  logic context_write;
  logic log_ack_seen;
  logic ctx_ack_seen;

  assign context_write = access_write && !high_half;
  logic [63:0] ctx_word;
  logic [63:0] log_word;

  assign ctx_ack_seen = ctx_ack[link];
  assign log_ack_seen = log_ack[link];
  assign ctx_word = ctx_rdata[link];
  assign log_word = log_rdata[link];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
      ctx_req <= '0;
      log_req <= '0;
      log_wait <= '0;
      hold_high <= '0;
    end else begin
      access_done <= 1'b0;
      case (state)
        IDLE: begin
          if (access) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (refused) begin
            state <= IDLE;
            access_done <= 1'b1;
            access_error <= 1'b1;
          end else if (selected == REG_CONTEXT && access_write && high_half) begin
            state <= IDLE;
            access_done <= 1'b1;
            access_error <= 1'b0;
            hold_high <= access_wdata;
          end else if (selected == REG_CONTEXT) begin
            state <= CONTEXT;
            ctx_req[link] <= 1'b1;
          end else if (selected == REG_LOG) begin
            state <= LOG;
            log_req[link] <= 1'b1;
            log_wait <= '0;
          end else begin
            state <= IDLE;
            access_done <= 1'b1;
            access_error <= 1'b0;
            access_rdata <= read_value;
          end
        end

        CONTEXT: begin
          if (ctx_ack_seen) begin
            state <= IDLE;
            ctx_req <= '0;
            access_done <= 1'b1;
            access_error <= 1'b0;
            access_rdata <= high_half ? ctx_word[63:32] : ctx_word[31:0];
          end
        end

        // A dead link must not hold the bus, so the read ends with an error after 32 cycles.
        LOG: begin
          if (log_ack_seen) begin
            state <= IDLE;
            log_req <= '0;
            access_done <= 1'b1;
            access_error <= 1'b0;
            access_rdata <= high_half ? log_word[63:32] : log_word[31:0];
          end else if (log_wait == 5'd31) begin
            state <= IDLE;
            log_req <= '0;
            access_done <= 1'b1;
            access_error <= 1'b1;
          end else begin
            log_wait <= log_wait + 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // context request fields
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      ctx_we <= context_write;
      ctx_addr <= access_addr[10:3];
      ctx_wdata <= {hold_high, access_wdata};
      log_addr <= access_addr[9:3];
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      arm <= '0;
      log_hold <= '0;
      start_tag <= '0;
      flits <= '0;
      flight <= '0;
    end else if (write_strobe) begin
      case (selected)
        REG_LINK_CTRL: begin
          arm[link] <= access_wdata[0];
          log_hold[link] <= access_wdata[1];
        end
        REG_START_TAG: start_tag[link] <= access_wdata[TAG_W-1:0];
        REG_FLITS: flits[link] <= access_wdata[8:0];
        REG_FLIGHT: flight[link] <= access_wdata[FLIGHT_W-1:0];
        default: ;
      endcase
    end
  end

  // epoch write
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_write <= 1'b0;
    end else begin
      epoch_write <= write_strobe && selected == REG_EPOCH;
    end
  end

  always_ff @(posedge clk) begin
    epoch_wdata <= access_wdata[EPOCH_W-1:0];
  end

  // sticky errors, a new event wins over a clear in the same cycle

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      link_events[n] = {err_mark_misplaced[n], err_skid[n], err_rewind_not_held[n], err_align[n]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_error <= 1'b0;
    end else if (err_mark_in_replay) begin
      mark_error <= 1'b1;
    end else if (write_strobe && selected == REG_ERRORS && access_wdata[0]) begin
      mark_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_errors <= '0;
    end else begin
      for (int n = 0; n < LINKS; n++) begin
        if (write_strobe && selected == REG_LINK_ERRORS && link == 2'(n)) begin
          link_errors[n] <= (link_errors[n] & ~access_wdata[3:0]) | link_events[n];
        end else begin
          link_errors[n] <= link_errors[n] | link_events[n];
        end
      end
    end
  end

endmodule
