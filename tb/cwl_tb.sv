// Correlation window lookup testbench

`timescale 1ns/1ps

module cwl_tb;
  import cwl_pkg::*;

  localparam int SLOTS = 1 << SLOT_BITS;
  localparam int CROP_ROWS = 1 << FILL_ADDR_BITS;
  localparam int ROWS_PER_SLOT = LEVELS * CROP_SIZE;
  localparam int ALL_SLOTS = SLOTS - 1;
  localparam int FILL_ENTRY_BITS = FILL_ADDR_BITS + FILL_DATA_BITS + 1;
  localparam int REPLAY_BIT = FILL_ENTRY_BITS - 1;
  localparam int DELAY_BITS = 16;
  localparam int QUERY_ENTRY_BITS = QUERY_BITS + DELAY_BITS;
  localparam int REPLAY_FILLS = 24;
  localparam int STALL_LIMIT = 4000;
  localparam int RESET_EDGES = 4;
  localparam int LEVEL_RESET_EDGES = 2;
  localparam int RESET_OFFSET_FIRST = -3;
  localparam int RESET_OFFSET_LAST = 30;
  localparam int EXTREME_PACKETS = 64;
  localparam int EXTREME_BEATS = EXTREME_PACKETS * WINDOW_ROWS;
  localparam int TIMING_PACKETS = 256;
  localparam int TIMING_EDGES = 4096;
  localparam int TIMING_BEATS = TIMING_PACKETS * WINDOW_ROWS;
  localparam int TIMING_ENTRY_BITS = DELAY_BITS + QUERY_BITS;
  localparam int LONE_LATENCY = 26;
  localparam real INTERVAL_LIMIT = 11.0;
  localparam int LATENCY_LIMIT = 30;
  localparam int PAN_PATTERNS = 6;
  // Warm each one-slot pan up for 60 queries and measure 120. The cycle model
  // spends up to 45 queries at 12 cycles before such a pan settles into a
  // pattern of 4 or 8 queries, set by the level pointer at the start, so a
  // shorter warm-up or a span that is not a multiple of 8 reads high.
  localparam int PAN_WARM_UP = 60;
  localparam int PAN_MEASURED = 120;

  // Scan shift
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real SCAN_SETTLE_NS = 5.0;
  localparam int SCAN_SHIFTS = 300;
  localparam int SCAN_QUERIES = 20;
  localparam int SCAN_TAIL_EDGES = 60;
  localparam int SCAN_NEAR_PIXELS = 12;

  // Packet fields
  localparam int SLOT_LSB = 90;
  localparam int PIXEL_X_LSB = 78;
  localparam int PIXEL_Y_LSB = 66;
  localparam int FLOW_X_LSB = 50;
  localparam int FLOW_Y_LSB = 34;
  localparam int ANCHOR_X_LSB = 22;
  localparam int ANCHOR_Y_LSB = 10;
  localparam int CENTRE_LSB = 12;
  localparam int COORD_BITS = 12;
  localparam int FLOW_BITS = 16;
  localparam int SHIFT_BITS = 3;

  // Beat fields
  localparam int BEAT_SLOT_LSB = WINDOW_BITS - SLOT_BITS;
  localparam int BEAT_ROW_LSB = BEAT_SLOT_LSB - 4;

  // Query kinds
  localparam int KIND_CENTRED = 0;
  localparam int KIND_NEAR = 1;
  localparam int KIND_PAN = 2;
  localparam int KIND_OUTSIDE = 3;
  localparam int KIND_WILD = 4;
  localparam int KINDS = 5;

  // Design ports
  // Start the clock low, so that a run with random initial values sees no
  // falling edge at time zero
  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic query_valid;
  logic query_ready;
  logic [QUERY_BITS-1:0] query_data;
  logic fill_valid;
  logic fill_ready;
  logic [FILL_ADDR_BITS-1:0] fill_addr;
  logic [FILL_DATA_BITS-1:0] fill_data;
  logic window_valid;
  logic window_ready;
  logic [WINDOW_BITS-1:0] window_data;

  cwl_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .query_valid(query_valid),
    .query_ready(query_ready),
    .query_data(query_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .window_valid(window_valid),
    .window_ready(window_ready),
    .window_data(window_data)
  );

  // Bench state and checks
  // Keep the state and all untimed functions in a class. Module functions are inlined at every call, which made
  // the build take half an hour, while class methods are built once.
  class bench_core;
    // Port drives
    logic rst_n;
    logic query_valid;
    logic [QUERY_BITS-1:0] query_data;
    logic fill_valid;
    logic [FILL_ADDR_BITS-1:0] fill_addr;
    logic [FILL_DATA_BITS-1:0] fill_data;
    logic window_ready;

    // Run control
    string test_name;
    int unsigned seed;
    int unsigned random_state;
    int cycle;
    int cycle_limit;
    int error_count;
    bit checks_on;
    bit drivers_on;
    bit finished;

    // Reset sequencing
    int reset_request;
    int reset_count;
    int reset_length;
    int resets_done;
    int first_query_edge;
    int first_fill_edge;
    int ports_back_edge;
    int reset_start_edge;
    bit drive_through_reset;
    logic [QUERY_ENTRY_BITS-1:0] reset_queries[$];
    logic [FILL_ENTRY_BITS-1:0] reset_fills[$];

    // Configuration model
    int model_shift[LEVELS];
    int model_centre;

    // Crop shadow
    logic [FILL_DATA_BITS-1:0] shadow[CROP_ROWS];
    bit shadow_filled[CROP_ROWS];
    int filled_rows[SLOTS];

    // Scoreboard
    logic [WINDOW_BITS-1:0] expected_beat[$];
    int expected_query[$];
    int accept_edge[$];
    int queries_accepted;
    int configs_accepted;
    int beats_checked;
    int beats_cleared;
    int windows_done;
    int windows_cleared;
    int latency_max;
    int latency_exact;
    int last_progress;

    // Reference windows from file
    bit compare_file;
    int file_beat;
    logic [WINDOW_BITS-1:0] file_window[EXTREME_BEATS];

    // Reference edges from file
    bit timing_on;
    int timing_origin;
    int timing_packet;
    int timing_beat;
    int timing_beats;
    int timing_accept[TIMING_PACKETS];
    int timing_beat_edge[TIMING_BEATS];
    bit timing_ready[TIMING_EDGES];

    // Window port state
    bit held_valid;
    logic [WINDOW_BITS-1:0] held_data;
    int ready_pct;
    bit ready_bursts;
    int ready_burst_left;
    bit ready_burst_level;

    // Slot state
    int busy[SLOTS];
    int dirty[SLOTS];
    int fill_pending[SLOTS];

    // Query driver
    logic [QUERY_ENTRY_BITS-1:0] query_queue[$];
    bit query_on_bus;
    int query_bus_slot;
    int query_offer_cycle;
    int query_blocked_since;
    bit query_auto;
    int query_gap_pct;
    int config_pct;
    int kind_weight[KINDS];
    logic [SLOTS-1:0] query_mask;
    int rotation;

    // Fill driver
    logic [FILL_ENTRY_BITS-1:0] fill_queue[$];
    logic [FILL_ENTRY_BITS-1:0] fill_history[$];
    logic [FILL_ENTRY_BITS-1:0] fill_bus_entry;
    bit fill_on_bus;
    int fill_offer_cycle;
    bit fill_auto;
    int fill_gap_pct;
    logic [SLOTS-1:0] fill_mask;
    bit fill_swap;
    int fill_auto_order[$];
    int fill_auto_row;
    int fill_passes;
    int fills_done;
    int fill_stream_start;
    int last_fill_edge;

    // Random numbers
    function automatic int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    function automatic bit random_pct(int pct);
      return random_range(0, 99) < pct;
    endfunction

    function automatic logic [FILL_DATA_BITS-1:0] random_row();
      return {random_word(), random_word(), random_word(), random_word()};
    endfunction

    // Report errors
    function automatic void fail(string message);
      error_count++;
      $display("BENCH FAIL: %s, edge %0d: %s", test_name, cycle, message);
      if (error_count >= 10) begin
        finish_run();
      end
    endfunction

    function automatic void finish_run();
      if (finished) begin
        return;
      end
      finished = 1'b1;
      $display("%s: %0d queries, %0d configuration packets, %0d beats checked, %0d windows done, %0d windows cleared by reset, %0d fills, %0d resets, %0d edges",
               test_name, queries_accepted, configs_accepted, beats_checked, windows_done, windows_cleared, fills_done, resets_done, cycle);
      if (expected_beat.size() != 0) begin
        error_count++;
        $display("BENCH FAIL: %s: %0d expected beats never arrived, first of query %0d", test_name, expected_beat.size(), expected_query[0]);
      end
      if (beats_checked + beats_cleared + expected_beat.size() != WINDOW_ROWS * queries_accepted) begin
        error_count++;
        $display("BENCH FAIL: %s: beat count %0d does not match %0d queries", test_name, beats_checked + beats_cleared, queries_accepted);
      end
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %s with %0d errors", test_name, error_count);
      end
      $finish;
    endfunction

    // Build packets
    function automatic logic [QUERY_BITS-1:0] query_packet(int slot, int pixel_x, int pixel_y, int flow_x, int flow_y,
                                                           int anchor_x, int anchor_y);
      logic [QUERY_BITS-1:0] packet;
      logic [31:0] reserved;
      reserved = random_word();
      packet = '0;
      packet[PACKET_KIND_BIT] = 1'b0;
      packet[SLOT_LSB +: SLOT_BITS] = SLOT_BITS'(slot);
      packet[PIXEL_X_LSB +: COORD_BITS] = COORD_BITS'(pixel_x);
      packet[PIXEL_Y_LSB +: COORD_BITS] = COORD_BITS'(pixel_y);
      packet[FLOW_X_LSB +: FLOW_BITS] = FLOW_BITS'(flow_x);
      packet[FLOW_Y_LSB +: FLOW_BITS] = FLOW_BITS'(flow_y);
      packet[ANCHOR_X_LSB +: COORD_BITS] = COORD_BITS'(anchor_x);
      packet[ANCHOR_Y_LSB +: COORD_BITS] = COORD_BITS'(anchor_y);
      packet[ANCHOR_Y_LSB-1:0] = reserved[ANCHOR_Y_LSB-1:0];
      return packet;
    endfunction

    function automatic logic [QUERY_BITS-1:0] config_packet(int shift0, int shift1, int shift2, int shift3, int centre);
      logic [QUERY_BITS-1:0] packet;
      packet = {random_word(), random_word(), random_word()};
      packet[PACKET_KIND_BIT] = 1'b1;
      packet[CENTRE_LSB +: 4] = 4'(centre);
      packet[0 +: SHIFT_BITS] = SHIFT_BITS'(shift0);
      packet[SHIFT_BITS +: SHIFT_BITS] = SHIFT_BITS'(shift1);
      packet[2 * SHIFT_BITS +: SHIFT_BITS] = SHIFT_BITS'(shift2);
      packet[3 * SHIFT_BITS +: SHIFT_BITS] = SHIFT_BITS'(shift3);
      return packet;
    endfunction

    function automatic logic [QUERY_BITS-1:0] random_config();
      if (random_pct(25)) begin
        return config_packet(0, 1, 2, 3, 8);
      end
      return config_packet(random_range(0, 7), random_range(0, 7), random_range(0, 7), random_range(0, 7), random_range(0, 15));
    endfunction

    function automatic logic [QUERY_BITS-1:0] make_query(int slot, int kind);
      int anchor_x;
      int anchor_y;
      int pixel_x;
      int pixel_y;
      int flow_x;
      int flow_y;
      anchor_x = random_range(64, 4031);
      anchor_y = random_range(64, 4031);
      pixel_x = anchor_x;
      pixel_y = anchor_y;
      flow_x = random_range(0, 255);
      flow_y = random_range(0, 255);
      case (kind)
        KIND_NEAR: begin
          pixel_x = anchor_x + random_range(-3, 3);
          pixel_y = anchor_y + random_range(-3, 3);
          flow_x = random_range(-512, 511);
          flow_y = random_range(-512, 511);
        end
        KIND_PAN: begin
          anchor_y = 8 * random_range(1, 500);
          pixel_y = anchor_y;
          flow_x = 0;
          flow_y = 512;
        end
        KIND_OUTSIDE: begin
          anchor_x = random_range(1200, 2800);
          anchor_y = random_range(1200, 2800);
          pixel_x = anchor_x;
          pixel_y = anchor_y;
          if (random_pct(70)) begin
            pixel_y = anchor_y + (random_pct(50) ? 1 : -1) * random_range(300, 1100);
          end
          if (random_pct(50) || pixel_y == anchor_y) begin
            pixel_x = anchor_x + (random_pct(50) ? 1 : -1) * random_range(300, 1100);
          end
        end
        KIND_WILD: begin
          anchor_x = random_range(0, 4095);
          anchor_y = random_range(0, 4095);
          pixel_x = random_range(0, 4095);
          pixel_y = random_range(0, 4095);
          flow_x = random_range(-32768, 32767);
          flow_y = random_range(-32768, 32767);
        end
        default: begin
        end
      endcase
      return query_packet(slot, pixel_x, pixel_y, flow_x, flow_y, anchor_x, anchor_y);
    endfunction

    // Place a query at a given offset in level coordinates
    function automatic logic [QUERY_BITS-1:0] offset_query(int slot, int offset_x, int offset_y, int shift);
      int anchor_x;
      int anchor_y;
      anchor_x = 8 * random_range(40, 480);
      anchor_y = 8 * random_range(40, 480);
      return query_packet(slot, anchor_x + (offset_x <<< shift), anchor_y + (offset_y <<< shift),
                          random_range(0, 255), random_range(0, 255), anchor_x, anchor_y);
    endfunction

    // Reference window
    function automatic int crop_tap(int slot, int level, int row, int column);
      int address;
      if (row < 0 || row >= CROP_SIZE || column < 0 || column >= CROP_SIZE) begin
        return 0;
      end
      address = (slot * LEVELS + level) * CROP_SIZE + row;
      if (!shadow_filled[address]) begin
        fail($sformatf("bench error, slot %0d level %0d row %0d is read before any fill", slot, level, row));
        return 0;
      end
      return int'($signed(shadow[address][8 * column +: 8]));
    endfunction

    function automatic void level_position(int pixel, int flow, int anchor, int shift, int centre, output int first,
                                           output int fraction);
      int position;
      int level_pos;
      int whole;
      int origin;
      position = (pixel <<< 8) + flow;
      level_pos = position >>> shift;
      whole = level_pos >>> 8;
      fraction = level_pos & 255;
      origin = (anchor >>> shift) - centre;
      first = whole - origin - 4;
      if (first < FIRST_MIN) begin
        first = FIRST_MIN;
      end
      if (first > FIRST_MAX) begin
        first = FIRST_MAX;
      end
    endfunction

    // First row of a query at one level, under a given shift and centre
    function automatic int packet_first_row(logic [QUERY_BITS-1:0] packet, int shift, int centre);
      int first;
      int fraction;
      level_position(int'(packet[PIXEL_Y_LSB +: COORD_BITS]), int'($signed(packet[FLOW_Y_LSB +: FLOW_BITS])),
                     int'(packet[ANCHOR_Y_LSB +: COORD_BITS]), shift, centre, first, fraction);
      return first;
    endfunction

    function automatic void compute_window(logic [QUERY_BITS-1:0] packet, output logic [WINDOW_BITS-1:0] beats[WINDOW_ROWS]);
      int slot;
      int pixel_x;
      int pixel_y;
      int flow_x;
      int flow_y;
      int anchor_x;
      int anchor_y;
      int first_row;
      int first_column;
      int fraction_x;
      int fraction_y;
      int vertical;
      int value;
      int tap[TAPS_PER_ROW][TAPS_PER_ROW];
      int horizontal[TAPS_PER_ROW][WINDOW_COLUMNS];
      slot = int'(packet[SLOT_LSB +: SLOT_BITS]);
      pixel_x = int'(packet[PIXEL_X_LSB +: COORD_BITS]);
      pixel_y = int'(packet[PIXEL_Y_LSB +: COORD_BITS]);
      flow_x = int'($signed(packet[FLOW_X_LSB +: FLOW_BITS]));
      flow_y = int'($signed(packet[FLOW_Y_LSB +: FLOW_BITS]));
      anchor_x = int'(packet[ANCHOR_X_LSB +: COORD_BITS]);
      anchor_y = int'(packet[ANCHOR_Y_LSB +: COORD_BITS]);

      for (int k = 0; k < WINDOW_ROWS; k++) begin
        beats[k] = '0;
        beats[k][BEAT_SLOT_LSB +: SLOT_BITS] = SLOT_BITS'(slot);
        beats[k][BEAT_ROW_LSB +: 4] = 4'(k);
      end

      for (int level = 0; level < LEVELS; level++) begin
        level_position(pixel_x, flow_x, anchor_x, model_shift[level], model_centre, first_column, fraction_x);
        level_position(pixel_y, flow_y, anchor_y, model_shift[level], model_centre, first_row, fraction_y);

        // Gather taps
        for (int i = 0; i < TAPS_PER_ROW; i++) begin
          for (int j = 0; j < TAPS_PER_ROW; j++) begin
            tap[i][j] = crop_tap(slot, level, first_row + i, first_column + j);
          end
        end

        // Interpolate across
        for (int i = 0; i < TAPS_PER_ROW; i++) begin
          for (int j = 0; j < WINDOW_COLUMNS; j++) begin
            horizontal[i][j] = (tap[i][j] <<< 8) + (tap[i][j + 1] - tap[i][j]) * fraction_x;
          end
        end

        // Interpolate down and round
        for (int k = 0; k < WINDOW_ROWS; k++) begin
          for (int j = 0; j < WINDOW_COLUMNS; j++) begin
            vertical = (horizontal[k][j] <<< 8) + (horizontal[k + 1][j] - horizontal[k][j]) * fraction_y;
            value = (vertical + 2048) >>> 12;
            beats[k][LEVEL_ROW_BITS * level + VALUE_BITS * j +: VALUE_BITS] = VALUE_BITS'(value);
          end
        end
      end
    endfunction

    // Compare one beat
    function automatic void compare_beat(logic [WINDOW_BITS-1:0] beat, logic [WINDOW_BITS-1:0] expected, int query, string source);
      int row;
      logic [VALUE_BITS-1:0] got_value;
      logic [VALUE_BITS-1:0] want_value;
      row = int'(expected[BEAT_ROW_LSB +: 4]);
      if (beat[BEAT_SLOT_LSB +: SLOT_BITS] !== expected[BEAT_SLOT_LSB +: SLOT_BITS]) begin
        fail($sformatf("query %0d row %0d: slot %0d, %s expects %0d", query, row, beat[BEAT_SLOT_LSB +: SLOT_BITS],
                       source, expected[BEAT_SLOT_LSB +: SLOT_BITS]));
      end
      if (beat[BEAT_ROW_LSB +: 4] !== expected[BEAT_ROW_LSB +: 4]) begin
        fail($sformatf("query %0d row %0d: row field %0d, %s expects %0d", query, row, beat[BEAT_ROW_LSB +: 4],
                       source, row));
      end
      for (int level = 0; level < LEVELS; level++) begin
        if (beat[LEVEL_ROW_BITS * level +: LEVEL_ROW_BITS] !== expected[LEVEL_ROW_BITS * level +: LEVEL_ROW_BITS]) begin
          for (int j = 0; j < WINDOW_COLUMNS; j++) begin
            got_value = beat[LEVEL_ROW_BITS * level + VALUE_BITS * j +: VALUE_BITS];
            want_value = expected[LEVEL_ROW_BITS * level + VALUE_BITS * j +: VALUE_BITS];
            if (got_value !== want_value) begin
              fail($sformatf("query %0d row %0d level %0d column %0d: %0d, %s expects %0d (level row %h, expected %h)",
                             query, row, level, j, $signed(got_value), source, $signed(want_value),
                             beat[LEVEL_ROW_BITS * level +: LEVEL_ROW_BITS],
                             expected[LEVEL_ROW_BITS * level +: LEVEL_ROW_BITS]));
              break;
            end
          end
        end
      end
    endfunction

    // Check a transferred beat
    function automatic void check_beat(logic [WINDOW_BITS-1:0] beat);
      logic [WINDOW_BITS-1:0] expected;
      int query;
      int slot;
      int latency;
      last_progress = cycle;
      if ($isunknown(beat)) begin
        fail("window_data has unknown bits in a transfer");
      end
      if (expected_beat.size() == 0) begin
        fail($sformatf("beat of slot %0d row %0d without an expected query", beat[BEAT_SLOT_LSB +: SLOT_BITS],
                       beat[BEAT_ROW_LSB +: 4]));
        return;
      end
      expected = expected_beat.pop_front();
      query = expected_query.pop_front();
      compare_beat(beat, expected, query, "model");
      if (compare_file) begin
        if (file_beat < EXTREME_BEATS) begin
          compare_beat(beat, file_window[file_beat], query, "file");
          compare_beat(expected, file_window[file_beat], query, "file (model check)");
        end
        file_beat++;
      end
      beats_checked++;
      check_beat_edge();

      // Close the window at its last beat
      if (int'(expected[BEAT_ROW_LSB +: 4]) == WINDOW_ROWS - 1) begin
        slot = int'(expected[BEAT_SLOT_LSB +: SLOT_BITS]);
        busy[slot]--;
        windows_done++;
        latency = cycle - accept_edge[query];
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency_exact > 0 && latency != latency_exact) begin
          fail($sformatf("query %0d returns its last beat %0d edges after acceptance, the budget gives %0d", query, latency,
                         latency_exact));
        end
      end
    endfunction

    // Compare transfer edges with the file
    function automatic void check_accept_edge();
      if (!timing_on) begin
        return;
      end
      if (timing_origin < 0) begin
        timing_origin = cycle;
      end
      if (timing_packet >= TIMING_PACKETS) begin
        fail($sformatf("packet %0d transfers beyond the %0d of the timing file", timing_packet, TIMING_PACKETS));
      end else if (cycle - timing_origin != timing_accept[timing_packet]) begin
        fail($sformatf("packet %0d transfers at edge %0d after the first, the model expects %0d",
                       timing_packet, cycle - timing_origin, timing_accept[timing_packet]));
      end
      timing_packet++;
    endfunction

    function automatic void check_beat_edge();
      if (!timing_on) begin
        return;
      end
      if (timing_beat >= timing_beats) begin
        fail($sformatf("beat %0d transfers beyond the %0d of the timing file", timing_beat, timing_beats));
      end else if (cycle - timing_origin != timing_beat_edge[timing_beat]) begin
        fail($sformatf("beat %0d (query %0d row %0d) transfers at edge %0d after the first acceptance, the model expects %0d",
                       timing_beat, timing_beat / WINDOW_ROWS, timing_beat % WINDOW_ROWS, cycle - timing_origin,
                       timing_beat_edge[timing_beat]));
      end
      timing_beat++;
    endfunction

    // Accept a packet
    function automatic void accept_packet(logic [QUERY_BITS-1:0] packet);
      logic [WINDOW_BITS-1:0] beats[WINDOW_ROWS];
      check_accept_edge();
      if (packet[PACKET_KIND_BIT]) begin
        model_centre = int'(packet[CENTRE_LSB +: 4]);
        for (int level = 0; level < LEVELS; level++) begin
          model_shift[level] = int'(packet[SHIFT_BITS * level +: SHIFT_BITS]);
        end
        configs_accepted++;
        return;
      end
      compute_window(packet, beats);
      if (expected_beat.size() == 0) begin
        last_progress = cycle;
      end
      for (int k = 0; k < WINDOW_ROWS; k++) begin
        expected_beat.push_back(beats[k]);
        expected_query.push_back(queries_accepted);
      end
      accept_edge.push_back(cycle);
      queries_accepted++;
    endfunction

    // Fill bookkeeping
    function automatic int entry_slot(logic [FILL_ENTRY_BITS-1:0] entry);
      return int'(entry[FILL_DATA_BITS + FILL_ADDR_BITS - 1 -: SLOT_BITS]);
    endfunction

    function automatic void push_fill(int address, logic [FILL_DATA_BITS-1:0] data);
      logic [FILL_ENTRY_BITS-1:0] entry;
      entry = {1'b0, FILL_ADDR_BITS'(address), data};
      fill_queue.push_back(entry);
      fill_pending[entry_slot(entry)]++;
    endfunction

    function automatic void apply_fill(logic [FILL_ENTRY_BITS-1:0] entry);
      int address;
      int slot;
      address = int'(entry[FILL_DATA_BITS +: FILL_ADDR_BITS]);
      slot = entry_slot(entry);
      shadow[address] = entry[FILL_DATA_BITS-1:0];
      if (!shadow_filled[address]) begin
        shadow_filled[address] = 1'b1;
        filled_rows[slot]++;
      end
      fill_pending[slot]--;
      if (entry[REPLAY_BIT]) begin
        dirty[slot]--;
      end
      entry[REPLAY_BIT] = 1'b0;
      fill_history.push_back(entry);
      if (fill_history.size() > REPLAY_FILLS) begin
        void'(fill_history.pop_front());
      end
      fills_done++;
    endfunction

    function automatic void queue_auto_fill();
      int slot;
      if (fill_auto_order.size() == 0) begin
        for (int candidate = 0; candidate < SLOTS; candidate++) begin
          if (fill_mask[candidate]) begin
            fill_auto_order.push_back(candidate);
          end
        end
        fill_auto_row = 0;
      end
      if (fill_auto_order.size() == 0) begin
        return;
      end
      slot = fill_auto_order[0];
      push_fill(slot * ROWS_PER_SLOT + fill_auto_row, random_row());
      fill_auto_row++;
      if (fill_auto_row == ROWS_PER_SLOT) begin
        fill_auto_row = 0;
        void'(fill_auto_order.pop_front());
        if (fill_auto_order.size() == 0) begin
          fill_passes++;
          if (fill_swap) begin
            {query_mask, fill_mask} = {fill_mask, query_mask};
          end
        end
      end
    endfunction

    // Offer a fill
    function automatic void offer_fill();
      logic [FILL_ENTRY_BITS-1:0] entry;
      if (fill_queue.size() == 0 && fill_auto) begin
        queue_auto_fill();
      end
      if (fill_queue.size() == 0 || random_pct(fill_gap_pct)) begin
        return;
      end
      entry = fill_queue[0];
      if (busy[entry_slot(entry)] != 0) begin
        return;
      end
      void'(fill_queue.pop_front());
      fill_bus_entry = entry;
      fill_on_bus = 1'b1;
      fill_offer_cycle = cycle;
      fill_valid = 1'b1;
      fill_addr = entry[FILL_DATA_BITS +: FILL_ADDR_BITS];
      fill_data = entry[FILL_DATA_BITS-1:0];
    endfunction

    // A query may go out only after every fill queued for its slot has transferred
    function automatic bit query_legal(int slot);
      return dirty[slot] == 0 && fill_pending[slot] == 0 && filled_rows[slot] == ROWS_PER_SLOT;
    endfunction

    function automatic int pick_slot();
      int candidate;
      for (int offset = 1; offset <= SLOTS; offset++) begin
        candidate = (rotation + offset) % SLOTS;
        if (query_mask[candidate] && query_legal(candidate)) begin
          rotation = candidate;
          return candidate;
        end
      end
      return -1;
    endfunction

    function automatic int random_query_slot();
      int slot;
      slot = random_range(0, SLOTS - 1);
      while (!query_mask[slot]) begin
        slot = (slot + 1) % SLOTS;
      end
      return slot;
    endfunction

    function automatic int pick_kind();
      int total;
      int draw;
      total = 0;
      for (int kind = 0; kind < KINDS; kind++) begin
        total += kind_weight[kind];
      end
      draw = random_range(0, total - 1);
      for (int kind = 0; kind < KINDS; kind++) begin
        if (draw < kind_weight[kind]) begin
          return kind;
        end
        draw -= kind_weight[kind];
      end
      return KIND_CENTRED;
    endfunction

    // Offer a query or configuration packet
    function automatic void offer_query();
      logic [QUERY_ENTRY_BITS-1:0] entry;
      logic [QUERY_BITS-1:0] packet;
      int slot;
      if (query_queue.size() > 0) begin
        entry = query_queue[0];
        packet = entry[QUERY_BITS-1:0];
        if (!packet[PACKET_KIND_BIT] && !query_legal(int'(packet[SLOT_LSB +: SLOT_BITS]))) begin
          if (cycle - query_blocked_since > STALL_LIMIT) begin
            fail($sformatf("bench error, queued query of slot %0d never becomes legal", packet[SLOT_LSB +: SLOT_BITS]));
            finish_run();
          end
          return;
        end
        if (entry[QUERY_BITS +: DELAY_BITS] != 0) begin
          entry[QUERY_BITS +: DELAY_BITS] = entry[QUERY_BITS +: DELAY_BITS] - 1'b1;
          query_queue[0] = entry;
          return;
        end
        void'(query_queue.pop_front());
      end else begin
        if (!query_auto || random_pct(query_gap_pct)) begin
          return;
        end
        if (random_pct(config_pct)) begin
          packet = random_config();
        end else begin
          slot = pick_slot();
          if (slot < 0) begin
            return;
          end
          packet = make_query(slot, pick_kind());
        end
      end
      query_valid = 1'b1;
      query_data = packet;
      query_on_bus = 1'b1;
      query_offer_cycle = cycle;
      if (!packet[PACKET_KIND_BIT]) begin
        query_bus_slot = int'(packet[SLOT_LSB +: SLOT_BITS]);
        busy[query_bus_slot]++;
      end
    endfunction

    function automatic void push_query(logic [QUERY_BITS-1:0] packet, int delay);
      query_queue.push_back({DELAY_BITS'(delay), packet});
    endfunction

    // Drive window_ready
    function automatic void drive_window_ready();
      if (timing_on && timing_origin >= 0) begin
        window_ready = cycle - timing_origin >= TIMING_EDGES || timing_ready[cycle - timing_origin];
      end else if (ready_bursts) begin
        if (ready_burst_left == 0) begin
          ready_burst_level = !ready_burst_level;
          ready_burst_left = ready_burst_level ? random_range(1, 30) : random_range(1, 20);
        end
        ready_burst_left--;
        window_ready = ready_burst_level;
      end else begin
        window_ready = random_pct(ready_pct);
      end
    endfunction

    // Reset handling
    function automatic void start_reset(int length);
      rst_n = 1'b0;
      reset_length = length;
      reset_count = 0;
      reset_start_edge = cycle;
      if (drive_through_reset) begin
        return;
      end
      drivers_on = 1'b0;
      if (query_on_bus) begin
        query_queue.push_front({DELAY_BITS'(0), query_data});
        if (!query_data[PACKET_KIND_BIT]) begin
          busy[query_bus_slot]--;
        end
        query_on_bus = 1'b0;
      end
      query_valid = 1'b0;
      if (fill_on_bus) begin
        fill_queue.push_front(fill_bus_entry);
        fill_on_bus = 1'b0;
      end
      fill_valid = 1'b0;
    endfunction

    // Fills still buffered at reset may be lost, so the latest ones are sent again before their slots are read
    function automatic void clear_after_reset();
      logic [FILL_ENTRY_BITS-1:0] entry;
      first_query_edge = -1;
      first_fill_edge = -1;
      if (expected_query.size() > 0) begin
        windows_cleared += expected_query[expected_query.size() - 1] - expected_query[0] + 1;
      end
      beats_cleared += expected_beat.size();
      expected_beat.delete();
      expected_query.delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        busy[slot] = 0;
      end
      model_centre = 8;
      for (int level = 0; level < LEVELS; level++) begin
        model_shift[level] = level;
      end
      for (int index = fill_history.size() - 1; index >= 0; index--) begin
        entry = fill_history[index];
        entry[REPLAY_BIT] = 1'b1;
        fill_queue.push_front(entry);
        fill_pending[entry_slot(entry)]++;
        dirty[entry_slot(entry)]++;
      end
      held_valid = 1'b0;

      // Count a query still on the bus, and put the packets meant for the first cycle after reset in front
      if (query_on_bus && !query_data[PACKET_KIND_BIT]) begin
        busy[query_bus_slot] = 1;
      end
      for (int index = reset_fills.size() - 1; index >= 0; index--) begin
        fill_queue.push_front(reset_fills[index]);
        fill_pending[entry_slot(reset_fills[index])]++;
      end
      reset_fills.delete();
      for (int index = reset_queries.size() - 1; index >= 0; index--) begin
        query_queue.push_front(reset_queries[index]);
      end
      reset_queries.delete();
    endfunction

    // One cycle of stimulus and checking, between falling edge and the next rising edge
    function automatic void step(logic query_seen_ready, logic fill_seen_ready, logic window_seen_valid,
                                 logic [WINDOW_BITS-1:0] window_seen);
      cycle++;

      // Track reset
      if (reset_count >= 0) begin
        reset_count++;
      end
      if (reset_count == reset_length) begin
        rst_n = 1'b1;
      end
      if (reset_count == 3) begin
        checks_on = 1'b1;
      end

      // Check control outputs
      if (checks_on && $isunknown({query_seen_ready, fill_seen_ready, window_seen_valid})) begin
        fail($sformatf("unknown value on query_ready %b, fill_ready %b or window_valid %b",
                       query_seen_ready, fill_seen_ready, window_seen_valid));
      end

      // Expect the ports low from the third edge until the edge after the levels' reset register falls
      if (reset_count >= 3 && reset_count <= reset_length + 3) begin
        if (query_seen_ready !== 1'b0 || fill_seen_ready !== 1'b0 || window_seen_valid !== 1'b0) begin
          fail($sformatf("query_ready %b, fill_ready %b, window_valid %b at %0d edges after rst_n fell, expected low in reset",
                         query_seen_ready, fill_seen_ready, window_seen_valid, reset_count));
        end
      end
      if (reset_count == 3) begin
        clear_after_reset();
        drivers_on = 1'b1;
      end
      if (reset_count == reset_length + 3) begin
        reset_count = -1;
        resets_done++;
        ports_back_edge = cycle + 1;
      end

      // Check the held beat
      if (held_valid && reset_count < 0) begin
        if (window_seen_valid !== 1'b1) begin
          fail("window_valid fell before the beat was taken");
        end else if (window_seen !== held_data) begin
          fail($sformatf("window_data changed while stalled, slot %0d row %0d", held_data[BEAT_SLOT_LSB +: SLOT_BITS],
                         held_data[BEAT_ROW_LSB +: 4]));
        end
      end

      // Start a requested reset
      if (reset_count < 0 && reset_request > 0) begin
        start_reset(reset_request);
        reset_request = 0;
      end

      // Fill port
      if (!fill_on_bus) begin
        fill_valid = 1'b0;
        if (drivers_on) begin
          offer_fill();
        end
      end
      if (fill_valid && fill_seen_ready === 1'b1) begin
        apply_fill(fill_bus_entry);
        fill_on_bus = 1'b0;
        if (first_fill_edge < 0) begin
          first_fill_edge = cycle;
        end
        if (fill_stream_start < 0) begin
          fill_stream_start = cycle;
        end
        last_fill_edge = cycle;
      end

      // Query port
      if (query_on_bus || query_queue.size() == 0 || !drivers_on) begin
        query_blocked_since = cycle;
      end
      if (!query_on_bus) begin
        query_valid = 1'b0;
        if (drivers_on) begin
          offer_query();
        end
      end
      if (query_valid && query_seen_ready === 1'b1) begin
        accept_packet(query_data);
        query_on_bus = 1'b0;
        if (first_query_edge < 0) begin
          first_query_edge = cycle;
        end
      end

      // Window port, judged only once the first reset has acted
      window_ready = 1'b0;
      if (checks_on) begin
        drive_window_ready();
      end
      if (window_seen_valid === 1'b1 && window_ready) begin
        check_beat(window_seen);
      end
      held_valid = window_seen_valid === 1'b1 && !window_ready;
      held_data = window_seen;

      // Watchdogs
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog, run exceeds %0d edges", cycle_limit));
        finish_run();
      end
      if (expected_beat.size() > 0 && cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no window beat for %0d edges, %0d beats outstanding, query %0d next", STALL_LIMIT,
                       expected_beat.size(), expected_query[0]));
        finish_run();
      end
      if (query_on_bus && cycle - query_offer_cycle > STALL_LIMIT) begin
        fail($sformatf("query port takes nothing for %0d edges", STALL_LIMIT));
        finish_run();
      end
      if (fill_on_bus && cycle - fill_offer_cycle > STALL_LIMIT) begin
        fail($sformatf("fill port takes nothing for %0d edges", STALL_LIMIT));
        finish_run();
      end
    endfunction

    // Initial state
    function automatic void init_bench();
      rst_n = 1'b0;
      query_valid = 1'b0;
      query_data = '0;
      fill_valid = 1'b0;
      fill_addr = '0;
      fill_data = '0;
      window_ready = 1'b0;
      cycle = 0;
      cycle_limit = 100000;
      error_count = 0;
      checks_on = 1'b0;
      drivers_on = 1'b0;
      finished = 1'b0;
      reset_request = 0;
      reset_count = 0;
      reset_length = 6;
      resets_done = 0;
      first_query_edge = -1;
      first_fill_edge = -1;
      ports_back_edge = -1;
      reset_start_edge = -1;
      drive_through_reset = 1'b0;
      reset_queries.delete();
      reset_fills.delete();
      model_centre = 8;
      for (int level = 0; level < LEVELS; level++) begin
        model_shift[level] = level;
      end
      for (int address = 0; address < CROP_ROWS; address++) begin
        shadow[address] = '0;
        shadow_filled[address] = 1'b0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        filled_rows[slot] = 0;
        busy[slot] = 0;
        dirty[slot] = 0;
        fill_pending[slot] = 0;
      end
      expected_beat.delete();
      expected_query.delete();
      accept_edge.delete();
      queries_accepted = 0;
      configs_accepted = 0;
      beats_checked = 0;
      beats_cleared = 0;
      windows_done = 0;
      windows_cleared = 0;
      latency_max = 0;
      latency_exact = 0;
      last_progress = 0;
      compare_file = 1'b0;
      file_beat = 0;
      timing_on = 1'b0;
      timing_origin = -1;
      timing_packet = 0;
      timing_beat = 0;
      timing_beats = 0;
      held_valid = 1'b0;
      held_data = '0;
      ready_pct = 100;
      ready_bursts = 1'b0;
      ready_burst_left = 0;
      ready_burst_level = 1'b0;
      query_queue.delete();
      query_on_bus = 1'b0;
      query_bus_slot = 0;
      query_offer_cycle = 0;
      query_blocked_since = 0;
      query_auto = 1'b0;
      query_gap_pct = 0;
      config_pct = 0;
      for (int kind = 0; kind < KINDS; kind++) begin
        kind_weight[kind] = 0;
      end
      kind_weight[KIND_CENTRED] = 1;
      query_mask = 32'h0000_ffff;
      rotation = SLOTS - 1;
      fill_queue.delete();
      fill_history.delete();
      fill_bus_entry = '0;
      fill_on_bus = 1'b0;
      fill_offer_cycle = 0;
      fill_auto = 1'b0;
      fill_gap_pct = 0;
      fill_mask = 32'hffff_0000;
      fill_swap = 1'b0;
      fill_auto_order.delete();
      fill_auto_row = 0;
      fill_passes = 0;
      fills_done = 0;
      fill_stream_start = -1;
      last_fill_edge = -1;
    endfunction
  endclass

  bench_core core = new();
  event step_done;

  // Reference files
  logic [WINDOW_BITS-1:0] file_window[EXTREME_BEATS];
  logic [WINDOW_BITS-1:0] file_window_check[EXTREME_BEATS];
  logic [QUERY_BITS-1:0] file_packet[EXTREME_PACKETS];
  logic [QUERY_BITS-1:0] file_packet_check[EXTREME_PACKETS];
  logic [FILL_DATA_BITS-1:0] file_crop[CROP_ROWS];
  logic [FILL_DATA_BITS-1:0] file_crop_check[CROP_ROWS];
  logic [TIMING_ENTRY_BITS-1:0] file_timing_packet[TIMING_PACKETS];
  logic [TIMING_ENTRY_BITS-1:0] file_timing_packet_check[TIMING_PACKETS];
  logic [31:0] file_timing_edge[TIMING_PACKETS + TIMING_BEATS];
  logic [31:0] file_timing_edge_check[TIMING_PACKETS + TIMING_BEATS];
  logic file_timing_ready[TIMING_EDGES];
  logic file_timing_ready_check[TIMING_EDGES];

  // Clock
  // A test may hold the clock low between cycles and restart it at another period
  real functional_half_ns;
  real clock_half_ns;
  bit clock_hold = 1'b0;

  initial begin
    real period_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888;
    end
    functional_half_ns = period_ns / 2.0;
    clock_half_ns = functional_half_ns;
    forever begin
      wait (!clock_hold);
      #(clock_half_ns) clk = 1'b1;
      #(clock_half_ns) clk = 1'b0;
    end
  end

  // Step the bench at every falling edge, or feed the chains while shifting
  always @(negedge clk) begin
    if (scan_en) begin
      scan_in = SCAN_CHAINS'(core.random_word());
    end else begin
      core.step(query_ready, fill_ready, window_valid, window_data);
      rst_n = core.rst_n;
      query_valid = core.query_valid;
      query_data = core.query_data;
      fill_valid = core.fill_valid;
      fill_addr = core.fill_addr;
      fill_data = core.fill_data;
      window_ready = core.window_ready;
      -> step_done;
    end
  end

  // Test helpers
  task automatic cycles(int count);
    repeat (count) @(step_done);
  endtask

  task automatic wait_fills();
    while (core.fill_queue.size() != 0 || core.fill_on_bus) begin
      @(step_done);
    end
  endtask

  task automatic wait_queries(int count);
    while (core.queries_accepted < count) begin
      @(step_done);
    end
  endtask

  task automatic wait_reset();
    while (core.reset_request > 0 || core.reset_count >= 0) begin
      @(step_done);
    end
  endtask

  task automatic wait_idle();
    while (core.query_queue.size() != 0 || core.query_on_bus || core.expected_beat.size() != 0 || core.reset_request > 0 || core.reset_count >= 0) begin
      @(step_done);
    end
  endtask

  // Stop the sources and let every window come back, then watch for stray beats
  task automatic drain();
    core.query_auto = 1'b0;
    core.fill_auto = 1'b0;
    wait_idle();
    wait_fills();
    cycles(40);
    $display("%s: drained at edge %0d, %0d windows done", core.test_name, core.cycle, core.windows_done);
  endtask

  task automatic prefill(logic [SLOTS-1:0] mask);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (mask[slot]) begin
        for (int row = 0; row < ROWS_PER_SLOT; row++) begin
          core.push_fill(slot * ROWS_PER_SLOT + row, core.random_row());
        end
      end
    end
    wait_fills();
    $display("%s: crops filled at edge %0d, %0d fills so far", core.test_name, core.cycle, core.fills_done);
  endtask

  task automatic set_kinds(int centred, int near, int pan, int outside, int wild);
    core.kind_weight[KIND_CENTRED] = centred;
    core.kind_weight[KIND_NEAR] = near;
    core.kind_weight[KIND_PAN] = pan;
    core.kind_weight[KIND_OUTSIDE] = outside;
    core.kind_weight[KIND_WILD] = wild;
  endtask

  task automatic start_auto_fill(logic [SLOTS-1:0] mask, bit swap);
    core.fill_mask = mask;
    core.fill_swap = swap;
    core.fill_auto_order.delete();
    core.fill_auto_row = 0;
    core.fill_auto = 1'b1;
  endtask

  function automatic real interval(int first, int last);
    return real'(core.accept_edge[last] - core.accept_edge[first]) / real'(last - first);
  endfunction

  // Finish the cycle in progress and hold the clock low
  task automatic stop_clock();
    @(posedge clk);
    clock_hold = 1'b1;
    @(negedge clk);
  endtask

  task automatic start_clock(real half_period_ns);
    clock_half_ns = half_period_ns;
    clock_hold = 1'b0;
  endtask

  // Send one query into an idle engine and wait for its window
  task automatic single_query(logic [QUERY_BITS-1:0] packet);
    int target;
    wait_idle();
    cycles(6);
    target = core.windows_done + 1;
    core.push_query(packet, 0);
    while (core.windows_done < target) begin
      @(step_done);
    end
  endtask

  // Fill a few rows of a slot and query it in the cycle the last fill transfers, or a little later
  task automatic fill_then_query(int slot, int rows, int delay);
    int level;
    int row;
    for (int index = 0; index < rows; index++) begin
      level = core.random_range(0, LEVELS - 1);
      row = core.random_range(4, 13);
      core.push_fill((slot * LEVELS + level) * CROP_SIZE + row, core.random_row());
    end
    core.push_query(core.make_query(slot, KIND_CENTRED), delay);
  endtask

  // Runs
  task automatic run_workload();
    int base;
    real measured;
    prefill(32'h0000_ffff);
    core.query_mask = 32'h0000_ffff;
    start_auto_fill(32'hffff_0000, 1'b1);
    set_kinds(50, 50, 0, 0, 0);
    core.query_gap_pct = 0;
    core.ready_pct = 100;
    core.query_auto = 1'b1;
    base = core.queries_accepted;
    wait_queries(base + 20);
    $display("%s: warm-up done at edge %0d", core.test_name, core.cycle);
    for (int count = 100; count <= 300; count += 100) begin
      wait_queries(base + 21 + count);
      $display("%s: %0d queries measured at edge %0d, %0d fill passes", core.test_name, count, core.cycle, core.fill_passes);
    end
    measured = interval(base + 20, base + 320);
    drain();
    $display("FIGURE query_interval_cycles %0.2f", measured);
  endtask

  task automatic run_latency();
    int slot;
    int offsets[15][2] = '{'{0, 0}, '{0, -7}, '{0, 6}, '{-7, 0}, '{6, 0}, '{-7, -7}, '{6, 6}, '{-7, 6}, '{6, -7},
                           '{0, -13}, '{0, 11}, '{-13, 0}, '{11, 0}, '{0, -20}, '{20, 0}};
    prefill(32'h0000_ffff);
    core.ready_pct = 100;
    slot = 0;

    // Centred, default configuration, which meets the budget to the edge
    core.latency_exact = LONE_LATENCY;
    for (int index = 0; index < 8; index++) begin
      single_query(core.make_query(slot, KIND_CENTRED));
      slot = (slot + 1) % 16;
    end
    core.latency_exact = 0;
    $display("%s: centred windows done, worst latency %0d", core.test_name, core.latency_max);

    // Equal shifts keep the levels in separate banks for windows off centre
    for (int shift = 0; shift <= 2; shift += 2) begin
      core.push_query(core.config_packet(shift, shift, shift, shift, 8), 0);
      for (int index = 0; index < 15; index++) begin
        single_query(core.offset_query(slot, offsets[index][0], offsets[index][1], shift));
        slot = (slot + 1) % 16;
      end
      $display("%s: off-centre windows with shift %0d done, worst latency %0d", core.test_name, shift, core.latency_max);
    end
    drain();
    $display("FIGURE window_latency_cycles %0d", core.latency_max);
    if (core.latency_max > LATENCY_LIMIT) begin
      core.fail($sformatf("window latency %0d edges exceeds %0d", core.latency_max, LATENCY_LIMIT));
    end
  endtask

  task automatic run_pan();
    int base;
    int slot;
    int centre;
    int displacement;
    int anchor_x;
    int anchor_y;
    int first;
    real measured;
    real worst;
    logic [QUERY_BITS-1:0] packet;
    // Centre, displacement in pixels, anchor row mod 8, first rows of levels 0 to 3
    int patterns[PAN_PATTERNS][3 + LEVELS] = '{'{1, 9, 7, 6, 2, 0, -1}, '{1, 10, 6, 7, 2, 0, -1},
                                               '{2, 7, 1, 5, 2, 0, -1}, '{2, 5, 3, 3, 1, 0, -1},
                                               '{3, 3, 1, 2, 1, 0, -1}, '{2, 6, 2, 4, 1, 0, -1}};
    prefill(32'h0000_ffff);

    // Run a pan with slots in rotation
    core.query_mask = 32'h0000_ffff;
    set_kinds(0, 0, 1, 0, 0);
    core.query_gap_pct = 0;
    core.ready_pct = 100;
    core.query_auto = 1'b1;
    base = core.queries_accepted;
    wait_queries(base + 221);
    measured = interval(base + 20, base + 220);
    drain();
    $display("%s: query interval %0.2f cycles over 200 queries", core.test_name, measured);
    if (measured > INTERVAL_LIMIT) begin
      core.fail($sformatf("query interval %0.2f exceeds %0.1f", measured, INTERVAL_LIMIT));
    end

    // Run steady pans on one slot
    worst = 0.0;
    for (int pattern = 0; pattern < PAN_PATTERNS; pattern++) begin
      centre = patterns[pattern][0];
      displacement = patterns[pattern][1];
      slot = core.random_range(0, 15);

      // Set the reset shifts with the pattern's centre
      wait_idle();
      core.push_query(core.config_packet(0, 1, 2, 3, centre), 0);

      // Queue identical pans and check their first rows
      base = core.queries_accepted;
      for (int index = 0; index <= PAN_WARM_UP + PAN_MEASURED; index++) begin
        anchor_x = core.random_range(64, 4031);
        anchor_y = 8 * core.random_range(8, 500) + patterns[pattern][2];
        packet = core.query_packet(slot, anchor_x, anchor_y, 0, displacement <<< 8, anchor_x, anchor_y);
        for (int level = 0; level < LEVELS; level++) begin
          first = core.packet_first_row(packet, level, centre);
          if (first != patterns[pattern][3 + level]) begin
            core.fail($sformatf("bench error, pan pattern %0d query %0d: level %0d first row %0d, expected %0d", pattern,
                                index, level, first, patterns[pattern][3 + level]));
          end
        end
        core.push_query(packet, 0);
      end

      // Measure after the warm-up
      wait_queries(base + PAN_WARM_UP + PAN_MEASURED + 1);
      measured = interval(base + PAN_WARM_UP, base + PAN_WARM_UP + PAN_MEASURED);
      if (measured > worst) begin
        worst = measured;
      end
      $display("%s: one slot %0d, centre %0d, displacement %0d px, anchor row %0d mod 8, first rows %0d,%0d,%0d,%0d: %0.2f cycles over %0d queries",
               core.test_name, slot, centre, displacement, patterns[pattern][2], patterns[pattern][3], patterns[pattern][4],
               patterns[pattern][5], patterns[pattern][6], measured, PAN_MEASURED);
    end
    drain();
    $display("FIGURE pan_one_slot_interval_cycles %0.2f", worst);
    if (worst > INTERVAL_LIMIT) begin
      core.fail($sformatf("one-slot pan interval %0.2f exceeds %0.1f", worst, INTERVAL_LIMIT));
    end
  endtask

  task automatic run_config();
    prefill(32'h0000_ffff);
    core.query_mask = 32'h0000_ffff;
    start_auto_fill(32'hffff_0000, 1'b1);
    set_kinds(40, 55, 0, 0, 5);
    core.query_gap_pct = 10;
    core.config_pct = 12;
    core.ready_pct = 100;
    core.query_auto = 1'b1;
    while (core.configs_accepted < 30 || core.queries_accepted < 200) begin
      cycles(100);
    end
    $display("%s: %0d configuration packets among %0d queries", core.test_name, core.configs_accepted, core.queries_accepted);
    drain();
  endtask

  task automatic run_backpressure();
    prefill(32'h0000_ffff);
    core.query_mask = 32'h0000_ffff;
    start_auto_fill(32'hffff_0000, 1'b1);
    core.fill_gap_pct = 20;
    set_kinds(50, 45, 0, 0, 5);
    core.query_gap_pct = 30;
    core.query_auto = 1'b1;

    core.ready_pct = 50;
    wait_queries(core.queries_accepted + 60);
    $display("%s: half-rate receiver done at edge %0d", core.test_name, core.cycle);

    core.ready_bursts = 1'b1;
    wait_queries(core.queries_accepted + 60);
    core.ready_bursts = 1'b0;
    $display("%s: bursty receiver done at edge %0d", core.test_name, core.cycle);

    core.ready_pct = 10;
    core.query_gap_pct = 0;
    wait_queries(core.queries_accepted + 30);
    $display("%s: slow receiver done at edge %0d", core.test_name, core.cycle);

    core.ready_pct = 90;
    wait_queries(core.queries_accepted + 60);
    $display("%s: near full-rate receiver done at edge %0d", core.test_name, core.cycle);
    drain();
  endtask

  task automatic run_fill_read();
    prefill(32'h0000_ffff);
    set_kinds(50, 50, 0, 0, 0);
    // Leave the engine short of its full rate, since a fill waits for a cycle in which its SRAM has no read
    core.query_gap_pct = 95;
    core.ready_pct = 100;

    // Fill the SRAM that is being read
    core.query_mask = 32'h0000_00ff;
    start_auto_fill(32'h0000_0f00, 1'b0);
    core.query_auto = 1'b1;
    while (core.fill_passes < 1) begin
      @(step_done);
    end
    $display("%s: slots 8 to 11 refilled under reads of slots 0 to 7 at edge %0d", core.test_name, core.cycle);
    core.query_mask = 32'h0000_ff00;
    start_auto_fill(32'h0000_000f, 1'b0);
    while (core.fill_passes < 2) begin
      @(step_done);
    end
    core.fill_auto = 1'b0;
    $display("%s: slots 0 to 3 refilled under reads of slots 8 to 15 at edge %0d", core.test_name, core.cycle);

    // Fill a slot, then query it at once
    core.query_mask = 32'h0000_ffff;
    for (int episode = 0; episode < 24; episode++) begin
      fill_then_query(core.random_range(0, 15), core.random_range(1, 4), episode % 3);
      cycles(core.random_range(0, 40));
    end
    $display("%s: fill-then-query episodes queued at edge %0d", core.test_name, core.cycle);
    drain();
  endtask

  task automatic run_extreme();
    int queries;
    int missing;
    // Read every file twice over different backgrounds to find rows that the file does not give
    for (int index = 0; index < CROP_ROWS; index++) begin
      file_crop[index] = '0;
      file_crop_check[index] = '1;
    end
    for (int index = 0; index < EXTREME_PACKETS; index++) begin
      file_packet[index] = '0;
      file_packet_check[index] = '1;
    end
    for (int index = 0; index < EXTREME_BEATS; index++) begin
      file_window[index] = '0;
      file_window_check[index] = '1;
    end
    $readmemh("tests/cases/extreme_crops.hex", file_crop);
    $readmemh("tests/cases/extreme_crops.hex", file_crop_check);
    $readmemh("tests/cases/extreme_packets.hex", file_packet);
    $readmemh("tests/cases/extreme_packets.hex", file_packet_check);
    $readmemh("tests/cases/extreme_windows.hex", file_window);
    $readmemh("tests/cases/extreme_windows.hex", file_window_check);
    missing = 0;
    for (int index = 0; index < CROP_ROWS; index++) begin
      if (file_crop[index] !== file_crop_check[index]) begin
        missing++;
      end
    end
    if (missing != 0) begin
      core.fail($sformatf("tests/cases/extreme_crops.hex is missing or lacks %0d of %0d rows", missing, CROP_ROWS));
    end
    missing = 0;
    queries = 0;
    for (int index = 0; index < EXTREME_PACKETS; index++) begin
      if (file_packet[index] !== file_packet_check[index]) begin
        missing++;
      end else if (!file_packet[index][PACKET_KIND_BIT]) begin
        queries++;
      end
    end
    if (missing != 0) begin
      core.fail($sformatf("tests/cases/extreme_packets.hex is missing or lacks %0d of %0d packets", missing, EXTREME_PACKETS));
    end
    missing = 0;
    for (int index = 0; index < WINDOW_ROWS * queries; index++) begin
      if (file_window[index] !== file_window_check[index]) begin
        missing++;
      end
    end
    if (missing != 0 || queries == 0) begin
      core.fail($sformatf("tests/cases/extreme_windows.hex is missing or lacks %0d of %0d beats", missing, WINDOW_ROWS * queries));
    end
    if (core.error_count != 0) begin
      core.finish_run();
      return;
    end
    $display("%s: files read, %0d packets with %0d queries", core.test_name, EXTREME_PACKETS, queries);

    for (int address = 0; address < CROP_ROWS; address++) begin
      core.push_fill(address, file_crop[address]);
    end
    wait_fills();
    $display("%s: all %0d crop rows filled at edge %0d", core.test_name, CROP_ROWS, core.cycle);
    for (int index = 0; index < EXTREME_BEATS; index++) begin
      core.file_window[index] = file_window[index];
    end
    core.compare_file = 1'b1;
    core.ready_pct = 100;
    for (int index = 0; index < EXTREME_PACKETS; index++) begin
      core.push_query(file_packet[index], 0);
    end
    drain();
    if (core.file_beat != WINDOW_ROWS * queries) begin
      core.fail($sformatf("%0d beats compared with the file, expected %0d", core.file_beat, WINDOW_ROWS * queries));
    end
  endtask

  task automatic run_timing();
    int queries;
    int missing;
    int base;
    // Read every file twice over different backgrounds to find lines that the file does not give
    for (int index = 0; index < TIMING_PACKETS; index++) begin
      file_timing_packet[index] = '0;
      file_timing_packet_check[index] = '1;
    end
    for (int index = 0; index < TIMING_PACKETS + TIMING_BEATS; index++) begin
      file_timing_edge[index] = '0;
      file_timing_edge_check[index] = '1;
    end
    for (int index = 0; index < TIMING_EDGES; index++) begin
      file_timing_ready[index] = 1'b0;
      file_timing_ready_check[index] = 1'b1;
    end
    $readmemh("tests/cases/timing_packets.hex", file_timing_packet);
    $readmemh("tests/cases/timing_packets.hex", file_timing_packet_check);
    $readmemh("tests/cases/timing_edges.hex", file_timing_edge);
    $readmemh("tests/cases/timing_edges.hex", file_timing_edge_check);
    $readmemh("tests/cases/timing_ready.hex", file_timing_ready);
    $readmemh("tests/cases/timing_ready.hex", file_timing_ready_check);
    missing = 0;
    queries = 0;
    for (int index = 0; index < TIMING_PACKETS; index++) begin
      if (file_timing_packet[index] !== file_timing_packet_check[index]) begin
        missing++;
      end else if (!file_timing_packet[index][PACKET_KIND_BIT]) begin
        queries++;
      end
    end
    if (missing != 0 || queries == 0) begin
      core.fail($sformatf("tests/cases/timing_packets.hex is missing or lacks %0d of %0d packets", missing, TIMING_PACKETS));
    end
    missing = 0;
    for (int index = 0; index < TIMING_PACKETS + WINDOW_ROWS * queries; index++) begin
      if (file_timing_edge[index] !== file_timing_edge_check[index]) begin
        missing++;
      end
    end
    if (missing != 0) begin
      core.fail($sformatf("tests/cases/timing_edges.hex is missing or lacks %0d of %0d edges", missing,
                          TIMING_PACKETS + WINDOW_ROWS * queries));
    end
    missing = 0;
    for (int index = 0; index < TIMING_EDGES; index++) begin
      if (file_timing_ready[index] !== file_timing_ready_check[index]) begin
        missing++;
      end
    end
    if (missing != 0) begin
      core.fail($sformatf("tests/cases/timing_ready.hex is missing or lacks %0d of %0d edges", missing, TIMING_EDGES));
    end
    if (core.error_count != 0) begin
      core.finish_run();
      return;
    end
    $display("%s: files read, %0d packets with %0d queries", core.test_name, TIMING_PACKETS, queries);
    for (int index = 0; index < TIMING_PACKETS; index++) begin
      core.timing_accept[index] = int'(file_timing_edge[index]);
    end
    for (int index = 0; index < WINDOW_ROWS * queries; index++) begin
      core.timing_beat_edge[index] = int'(file_timing_edge[TIMING_PACKETS + index]);
    end
    for (int index = 0; index < TIMING_EDGES; index++) begin
      core.timing_ready[index] = file_timing_ready[index];
    end
    core.timing_beats = WINDOW_ROWS * queries;

    // Write the crops at one row a cycle into the idle engine, then forget them so that reset does not send them again
    base = core.fills_done;
    core.fill_stream_start = -1;
    prefill(32'h0000_ffff);
    if (core.last_fill_edge - core.fill_stream_start != core.fills_done - base - 1) begin
      core.fail($sformatf("fill port took %0d rows in %0d edges without reads", core.fills_done - base,
                          core.last_fill_edge - core.fill_stream_start + 1));
    end
    cycles(20);
    core.fill_history.delete();

    // Offer the first packet while the engine is in reset, so that it transfers at the first edge with room
    core.ready_pct = 100;
    core.reset_request = RESET_EDGES;
    while (core.reset_count < 0) begin
      @(step_done);
    end
    for (int index = 0; index < TIMING_PACKETS; index++) begin
      core.push_query(file_timing_packet[index][QUERY_BITS-1:0], int'(file_timing_packet[index][QUERY_BITS +: DELAY_BITS]));
    end
    core.timing_on = 1'b1;
    wait_reset();
    wait_idle();
    $display("%s: stream done %0d edges after the first acceptance, last window at edge %0d of the file", core.test_name,
             core.cycle - core.timing_origin, core.timing_beat_edge[core.timing_beats - 1]);
    drain();
    if (core.timing_packet != TIMING_PACKETS || core.timing_beat != core.timing_beats) begin
      core.fail($sformatf("%0d packets and %0d beats compared with the file, expected %0d and %0d", core.timing_packet,
                          core.timing_beat, TIMING_PACKETS, core.timing_beats));
    end
  endtask

  task automatic run_reset_mid();
    prefill(32'h0000_ffff);
    core.query_mask = 32'h0000_ffff;
    start_auto_fill(32'hffff_0000, 1'b1);
    set_kinds(50, 50, 0, 0, 0);
    core.query_gap_pct = 0;
    core.ready_pct = 80;
    core.query_auto = 1'b1;

    // Reset in mid-traffic
    cycles(core.random_range(200, 700));
    $display("%s: reset at edge %0d with %0d beats outstanding", core.test_name, core.cycle, core.expected_beat.size());
    core.reset_request = RESET_EDGES;
    wait_reset();
    while (core.first_query_edge < 0 || core.first_fill_edge < 0) begin
      @(step_done);
    end
    $display("%s: after reset, first query at edge %0d, first fill at edge %0d", core.test_name, core.first_query_edge, core.first_fill_edge);
    cycles(300);
    drain();

    // Configure, then reset back to the register defaults
    core.push_query(core.config_packet(1, 2, 4, 5, 6), 0);
    for (int index = 0; index < 6; index++) begin
      core.push_query(core.make_query(index, KIND_NEAR), 0);
    end
    drain();
    $display("%s: reset after a configuration change at edge %0d", core.test_name, core.cycle);
    core.reset_request = RESET_EDGES;
    wait_reset();
    for (int index = 0; index < 6; index++) begin
      core.push_query(core.make_query(index + 6, index % 2 == 0 ? KIND_CENTRED : KIND_NEAR), 0);
    end
    drain();
  endtask

  task automatic run_reset_min();
    int offset;
    int length;
    int base;
    int fill_slot;
    int query_slot;
    int fill_address;
    prefill(32'h0000_ffff);
    cycles(20);
    core.query_mask = 32'h0000_ffff;
    core.ready_pct = 100;

    // Keep offering packets through the first edges of reset, which the ports may still take
    core.drive_through_reset = 1'b1;

    // Sweep the reset over every edge of a query's passage. A pulse of the
    // minimum four edges at the pin can reach the levels as two edges, since
    // rst_n is asynchronous, so every second phase holds rst_n for exactly
    // two edges to give the levels that worst case.
    for (int phase = 0; phase < 2 * (RESET_OFFSET_LAST - RESET_OFFSET_FIRST + 1); phase++) begin
      offset = RESET_OFFSET_FIRST + phase / 2;
      length = phase % 2 == 0 ? RESET_EDGES : LEVEL_RESET_EDGES;

      // Reset alone while idle, so that the first query below takes tag 0.
      // The idle engine has written every earlier fill but those of slots
      // that no query reads, so none is sent again.
      core.fill_history.delete();
      core.reset_request = length;
      wait_reset();

      // Start the reset up to three edges before the query transfers
      core.ready_pct = phase % 8 >= 6 ? 15 : 100;
      base = core.queries_accepted;
      if (offset < 0) begin
        core.reset_request = length;
        cycles(-offset - 1);
      end

      // Send a centred query, a few more behind it, and fills of slots that no query reads
      core.push_query(core.make_query(core.random_range(0, 15), KIND_CENTRED), 0);
      for (int index = 0; index < phase % 3; index++) begin
        core.push_query(core.make_query(core.random_range(0, 15), KIND_NEAR), 0);
      end
      core.push_fill(core.random_range(16, 31) * ROWS_PER_SLOT + core.random_range(0, ROWS_PER_SLOT - 1), core.random_row());
      core.push_fill(core.random_range(16, 31) * ROWS_PER_SLOT + core.random_range(0, ROWS_PER_SLOT - 1), core.random_row());

      // Reset in mid-traffic, offset edges after the centred query transfers.
      // At an offset of 6 the last row that reaches each lane is row 0 of tag
      // 0, which the lane's reorder memory still holds when the next query
      // takes tag 0 again.
      if (offset >= 0) begin
        wait_queries(base + 1);
        cycles(offset);
        core.reset_request = length;
      end
      while (core.reset_count < 0) begin
        @(step_done);
      end

      // Offer a query and a fill of new data as the ports come back, then query the filled slot
      fill_slot = core.random_range(0, 15);
      query_slot = (fill_slot + core.random_range(1, 15)) % 16;
      fill_address = (fill_slot * LEVELS + core.random_range(0, LEVELS - 1)) * CROP_SIZE + core.random_range(4, 13);
      core.reset_fills.push_back({1'b0, FILL_ADDR_BITS'(fill_address), core.random_row()});
      core.reset_queries.push_back({DELAY_BITS'(0), core.make_query(query_slot, KIND_CENTRED)});
      core.reset_queries.push_back({DELAY_BITS'(0), core.make_query(fill_slot, KIND_CENTRED)});
      wait_reset();
      core.ready_pct = 100;
      wait_idle();
      if (core.queries_accepted == base || core.reset_start_edge - core.accept_edge[base] != offset + 1) begin
        core.fail($sformatf("bench error, reset at %0d edges after acceptance was asked for, it started at %0d", offset,
                            core.queries_accepted == base ? -1 : core.reset_start_edge - core.accept_edge[base] - 1));
      end
      if (core.first_query_edge != core.ports_back_edge || core.first_fill_edge != core.ports_back_edge) begin
        core.fail($sformatf("after a reset of %0d edges, the first query transfers at edge %0d and the first fill at edge %0d, the ports are back at edge %0d",
                            length, core.first_query_edge, core.first_fill_edge, core.ports_back_edge));
      end
      $display("%s: reset of %0d edges at %0d edges after acceptance done, query and fill taken at edge %0d",
               core.test_name, length, offset, core.first_query_edge);
    end
    core.drive_through_reset = 1'b0;

    // Check normal operation afterwards
    set_kinds(50, 50, 0, 0, 0);
    start_auto_fill(32'hffff_0000, 1'b0);
    core.query_auto = 1'b1;
    core.ready_pct = 70;
    wait_queries(core.queries_accepted + 40);
    drain();
  endtask

  // Shift the chains with windows in flight, then reset and check traffic
  task automatic run_scan_mid();
    int base;
    int anchor_x;
    int anchor_y;
    prefill(32'hffff_ffff);
    core.query_mask = 32'h0000_ffff;
    core.ready_pct = 100;

    // Queue queries near their anchors back to back
    base = core.queries_accepted;
    for (int index = 0; index < SCAN_QUERIES; index++) begin
      anchor_x = core.random_range(64, 4031);
      anchor_y = core.random_range(64, 4031);
      core.push_query(core.query_packet(index % 16, anchor_x + core.random_range(-SCAN_NEAR_PIXELS, SCAN_NEAR_PIXELS),
                                        anchor_y + core.random_range(-SCAN_NEAR_PIXELS, SCAN_NEAR_PIXELS),
                                        core.random_range(0, 255), core.random_range(0, 255), anchor_x, anchor_y), 0);
    end
    cycles(SCAN_TAIL_EDGES);

    // Stop offering and let the query on the port transfer. The queries not
    // yet offered stay queued and go out after the reset.
    core.drivers_on = 1'b0;
    while (core.query_on_bus || core.fill_on_bus) begin
      @(step_done);
    end
    $display("%s: scan entry at edge %0d, %0d of %0d queries taken, %0d beats outstanding", core.test_name, core.cycle,
             core.queries_accepted - base, SCAN_QUERIES, core.expected_beat.size());
    if (core.expected_beat.size() == 0) begin
      core.fail("bench error, no window is in flight when the shift starts");
    end

    // Stop the clock low, then raise scan_en
    stop_clock();
    #(SCAN_SETTLE_NS);
    scan_en = 1'b1;
    scan_in = SCAN_CHAINS'(core.random_word());
    #(SCAN_SETTLE_NS);

    // Shift at the scan rate with random chain inputs
    start_clock(SCAN_PERIOD_NS / 2.0);
    repeat (SCAN_SHIFTS - 1) begin
      @(negedge clk);
    end
    stop_clock();
    $display("%s: %0d shift cycles at %0.1f ns done at %0.1f ns", core.test_name, SCAN_SHIFTS, SCAN_PERIOD_NS, $realtime);

    // Lower scan_en and start the reset while the clock is stopped.
    // Leave the window port unjudged and the assertions off until the reset
    // has acted, since the shift leaves every register in an arbitrary state,
    // as at power-up.
    #(SCAN_SETTLE_NS);
    scan_en = 1'b0;
    scan_in = '0;
    $assertoff(0, dut);
    core.checks_on = 1'b0;
    core.start_reset(RESET_EDGES);
    rst_n = core.rst_n;

    // Write the crops of the queried slots again, since the shift may have
    // written the SRAMs. Queue them now, so that the waiting queries go out
    // only after the rows of their slots.
    for (int slot = 0; slot < 16; slot++) begin
      for (int row = 0; row < ROWS_PER_SLOT; row++) begin
        core.push_fill(slot * ROWS_PER_SLOT + row, core.random_row());
      end
    end
    #(SCAN_SETTLE_NS);

    // Return to the functional period
    start_clock(functional_half_ns);
    wait_reset();
    $asserton(0, dut);
    $display("%s: out of reset after the shift at edge %0d, %0d windows cleared, %0d queries waiting", core.test_name,
             core.cycle, core.windows_cleared, core.query_queue.size());
    wait_fills();
    $display("%s: crops written again at edge %0d", core.test_name, core.cycle);

    // Check the waiting queries, then traffic with fills of the other slots
    wait_idle();
    set_kinds(50, 50, 0, 0, 0);
    start_auto_fill(32'hffff_0000, 1'b0);
    core.query_auto = 1'b1;
    wait_queries(core.queries_accepted + 40);
    drain();
  endtask

  task automatic run_credits();
    int base;
    real measured;
    prefill(32'h0000_ffff);
    core.ready_pct = 100;

    // Overload one bank, then let short windows overtake
    for (int phase = 0; phase < 16; phase++) begin
      for (int index = 0; index < 2 + phase % 3; index++) begin
        core.push_query(core.make_query(5, KIND_PAN), 0);
      end
      for (int index = 0; index < 1 + phase % 2; index++) begin
        core.push_query(core.make_query(core.random_range(8, 15), KIND_OUTSIDE), index == 0 ? phase / 2 : 0);
      end
      if (phase % 4 == 3) begin
        wait_idle();
        $display("%s: out-of-order phase %0d done at edge %0d", core.test_name, phase, core.cycle);
      end
    end
    wait_idle();

    // Run a long burst at full rate
    core.query_mask = 32'h0000_ffff;
    set_kinds(1, 0, 0, 0, 0);
    core.query_gap_pct = 0;
    core.query_auto = 1'b1;
    base = core.queries_accepted;
    wait_queries(base + 141);
    measured = interval(base + 20, base + 140);
    drain();
    $display("%s: burst query interval %0.2f cycles over 120 queries", core.test_name, measured);
    if (measured > INTERVAL_LIMIT) begin
      core.fail($sformatf("burst query interval %0.2f exceeds %0.1f, the engine may have lost a credit", measured, INTERVAL_LIMIT));
    end
  endtask

  task automatic run_random();
    int end_cycle;
    int phase;
    prefill(32'h0000_ffff);
    core.query_mask = 32'h0000_ffff;
    start_auto_fill(32'hffff_0000, 1'b1);
    core.query_auto = 1'b1;
    end_cycle = core.cycle + 7000;
    phase = 0;
    while (core.cycle < end_cycle) begin
      set_kinds(core.random_range(0, 40), core.random_range(0, 60), core.random_range(0, 20), core.random_range(0, 10), core.random_range(1, 10));
      core.query_gap_pct = core.random_range(0, 2) * 20;
      core.config_pct = core.random_pct(40) ? core.random_range(1, 10) : 0;
      core.ready_bursts = core.random_pct(25);
      core.ready_pct = core.random_pct(50) ? 100 : core.random_range(20, 95);
      core.fill_gap_pct = core.random_range(0, 50);
      core.fill_auto = core.random_pct(80);
      if (core.random_pct(20)) begin
        fill_then_query(core.random_query_slot(), core.random_range(1, 3), core.random_range(0, 2));
      end
      if (core.random_pct(12)) begin
        core.reset_request = RESET_EDGES + core.random_range(0, 3);
      end
      cycles(core.random_range(100, 500));
      phase++;
      $display("%s: phase %0d done at edge %0d, %0d queries, %0d resets", core.test_name, phase, core.cycle, core.queries_accepted, core.resets_done);
    end
    core.ready_bursts = 1'b0;
    drain();
  endtask

  string next_test;

  // Pick a test by name
  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "pan": run_pan();
      "config": run_config();
      "backpressure": run_backpressure();
      "fill_read": run_fill_read();
      "extreme": run_extreme();
      "timing": run_timing();
      "reset_mid": run_reset_mid();
      "reset_min": run_reset_min();
      "scan_mid": run_scan_mid();
      "credits": run_credits();
      "random": run_random();
      default: core.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Main sequence
  initial begin
    // Hold the design's assertions off until the first reset ends, since
    // gate-level runs start every register from a random state.
    $assertoff(0, dut);
    core.init_bench();
    rst_n = 1'b0;
    query_valid = 1'b0;
    query_data = '0;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    window_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", core.test_name)) begin
      core.test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", core.seed)) begin
      core.seed = 1;
    end
    core.random_state = 32'h9e37_79b9 ^ (core.seed * 32'h85eb_ca6b);
    for (int index = 0; index < core.test_name.len(); index++) begin
      core.random_state = (core.random_state ^ 32'(core.test_name[index])) * 32'h0100_0193;
    end
    if (core.random_state == 0) begin
      core.random_state = 1;
    end
    $display("%s: seed %0d", core.test_name, core.seed);
    wait_reset();
    $asserton(0, dut);
    $display("%s: out of reset at edge %0d", core.test_name, core.cycle);
    run_test(core.test_name);

    // Run a second test in the same simulation where +then names one
    if ($value$plusargs("then=%s", next_test)) begin
      core.test_name = next_test;
      $display("%s: follows at edge %0d", core.test_name, core.cycle);
      run_test(next_test);
    end
    core.finish_run();
  end

endmodule
