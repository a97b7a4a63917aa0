// Correlation window lookup package

package cwl_pkg;

  // scheduler window depth, 2 to 6
  localparam int QUERIES_IN_FLIGHT = 4;

  // tags and levels
  localparam int LEVELS = 4;
  localparam int BANKS = 4;
  localparam int TAGS = 6;
  localparam int TAG_BITS = 3;
  localparam int ROWS_PER_QUERY = 10;
  localparam int WINDOW_ROWS = 9;
  localparam int WINDOW_COLUMNS = 9;
  localparam int CROP_SIZE = 16;
  localparam int SCAN_CHAINS = 8;

  // query and configuration packet
  localparam int QUERY_BITS = 96;
  localparam int PACKET_KIND_BIT = 95;
  localparam int SLOT_BITS = 5;

  // crop-relative first row or column, two's complement, saturated to -10 to 16
  localparam int FIRST_BITS = 6;
  localparam int FIRST_MIN = -10;
  localparam int FIRST_MAX = 16;
  localparam int FRACTION_BITS = 8;

  // request from the query unit to the gather partition
  localparam int REQ_LEVEL_BITS = 2 * FIRST_BITS + 2 * FRACTION_BITS;
  localparam int REQ_BITS = TAG_BITS + SLOT_BITS + LEVELS * REQ_LEVEL_BITS;

  // returned row, gather partition to lane
  localparam int TAP_BITS = 8;
  localparam int TAPS_PER_ROW = 10;
  localparam int RET_BITS = TAG_BITS + 4 + TAPS_PER_ROW * TAP_BITS + 2 * FRACTION_BITS;

  // window row, lane to top
  localparam int VALUE_BITS = 12;
  localparam int ROW_BITS = TAG_BITS + 4 + WINDOW_COLUMNS * VALUE_BITS;

  // window beat at the top's east port
  localparam int LEVEL_ROW_BITS = WINDOW_COLUMNS * VALUE_BITS;
  localparam int WINDOW_BITS = SLOT_BITS + 4 + LEVELS * LEVEL_ROW_BITS;

  // fill port
  localparam int FILL_ADDR_BITS = 11;
  localparam int FILL_DATA_BITS = 128;

  // fills held in the fill ingress: the input, four queued and the pending one
  localparam int FILL_HELD = 6;

  // credit depths of the receivers between levels
  localparam int FWD_QUERY_DEPTH = 4;
  localparam int REQ_DEPTH = 4;
  localparam int ROW_DEPTH = 4;

endpackage
