// Oxeye-LSR shared sizes and codes
package lsr_pkg;

  // link and flit
  localparam int LINKS = 4;
  localparam int TAG_W = 16;
  localparam int PAYLOAD_W = 128;
  localparam int FLIT_W = PAYLOAD_W + TAG_W;

  // elastic buffer entries per link, 3 to 6
  localparam int EB_DEPTH = 3;

  // schedule context, log and retention
  localparam int SLOTS = 256;
  localparam int SLOT_W = 8;
  localparam int EPOCH_W = 8;
  localparam int MAX_TOL = 3;
  localparam int TOL_W = 2;
  localparam int LOG_DEPTH = 128;
  localparam int LOG_ADDR_W = 7;
  localparam int RET_DEPTH = 512;
  localparam int RET_ADDR_W = 9;
  localparam int SKID_DEPTH = 3;
  localparam int FLIGHT_W = 6;

  // pass-through
  localparam int PT_W = 513;

  // violation class bits, one nibble a link
  localparam int CLASS_EARLY = 0;
  localparam int CLASS_LATE = 1;
  localparam int CLASS_MISSING = 2;
  localparam int CLASS_TAG = 3;

endpackage
