// AHB-Lite slave on hclk. Every transfer waits in its data phase while the bridge takes it to the core, since
// hwdata is only valid there. Wrong sizes and unaligned addresses end with the two-cycle ERROR response
// without reaching the core, and IDLE and BUSY transfers get a zero-wait OKAY.
module lsr_ahb_slave (
  input  logic        hclk,
  input  logic        rst_h,
  input  logic        rst_h_last_cycle,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // to the bridge
  output logic        launch,
  output logic        launch_write,
  output logic [15:0] launch_addr,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    READY,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   start;
  logic   word_access;

  assign start = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_access = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);

  // address phase
  always_ff @(posedge hclk) begin
    if (start && state == READY) begin
      launch_addr <= ahb_haddr;
      launch_write <= ahb_hwrite;
    end
  end

  // data phase and response
  always_ff @(posedge hclk) begin
    if (rst_h) begin
      // A master released at the same edge as the reset port starts its first transfer in the last cycle of
      // rst_h. That one is taken and served as soon as the reset ends. Any other transfer seen in reset ends
      // with an error rather than a silent OKAY.
      if (rst_h_last_cycle && start && state == READY && word_access) begin
        state <= DATA;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b0;
      end else if (start && state == READY) begin
        state <= ERROR;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (state == ERROR) begin
        state <= READY;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end else begin
        state <= READY;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
        ahb_hrdata <= '0;
      end
    end else begin
      case (state)
        READY: begin
          if (start && word_access) begin
            state <= DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else if (start) begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end

        DATA: begin
          state <= WAIT;
        end

        WAIT: begin
          if (response_valid && response_error) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (response_valid) begin
            state <= READY;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= response_rdata;
          end
        end

        ERROR: begin
          state <= READY;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // hwdata is taken by the bridge at the edge that ends the first data cycle
  assign launch = (state == DATA);

endmodule
