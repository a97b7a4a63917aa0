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

  // bank of crop row r of level n in slot s, for reads and fills
  function automatic logic [1:0] bank_of(logic [3:0] row, logic [1:0] level, logic [1:0] slot);
    return row[1:0] - row[3:2] + {level[0], level[1]} + slot;
  endfunction

  // Rows of each bank class of a query, as offsets from its first row, by
  // the first row's two low bits. Class 0 is the first row's own bank, and
  // level and slot only rotate the banks, so they drop out. Offset
  // ROWS_PER_QUERY marks a class with fewer rows.
  localparam int CLASS_ROW_BITS = 4 * 4 * BANKS * 3;

  function automatic logic [CLASS_ROW_BITS-1:0] class_rows();
    logic [CLASS_ROW_BITS-1:0] rows;
    rows = '0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int bank_class = 0; bank_class < BANKS; bank_class++) begin
        int count;
        count = 0;
        for (int row = 0; row < ROWS_PER_QUERY; row++) begin
          if (bank_of(4'(phase + row), 2'd0, 2'd0) - bank_of(4'(phase), 2'd0, 2'd0) == 2'(bank_class)) begin
            rows |= CLASS_ROW_BITS'(row) << (4 * ((phase * BANKS + bank_class) * 3 + count));
            count++;
          end
        end
        for (int index = count; index < 3; index++) begin
          rows |= CLASS_ROW_BITS'(ROWS_PER_QUERY) << (4 * ((phase * BANKS + bank_class) * 3 + index));
        end
      end
    end
    return rows;
  endfunction

  localparam logic [CLASS_ROW_BITS-1:0] CLASS_ROWS = class_rows();

  function automatic logic [3:0] class_row(logic [1:0] phase, logic [1:0] bank_class, int index);
    return CLASS_ROWS[4 * ((int'(phase) * BANKS + int'(bank_class)) * 3 + index) +: 4];
  endfunction

  // credit depths of the receivers between levels
  localparam int FWD_QUERY_DEPTH = 4;
  localparam int REQ_DEPTH = 4;
  localparam int ROW_DEPTH = 4;

endpackage
