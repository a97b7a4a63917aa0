// Bank-conflict scheduler

module cwl_scheduler
  import cwl_pkg::*;
  import cwl_bank_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 request_present,
  input  logic                                 request_valid,
  input  logic [REQ_BITS-1:0]                  request_data,
  output logic                                 request_admit,
  output logic [LEVELS-1:0]                    grant_valid,
  output logic [LEVELS-1:0]                    grant_zero,
  output logic [LEVELS-1:0][BANKS-1:0]         grant_bank,
  output logic [LEVELS-1:0][3:0]               grant_row,
  output logic [LEVELS-1:0][TAG_BITS-1:0]      grant_tag,
  output logic [LEVELS-1:0][SLOT_BITS-1:0]     grant_slot,
  output logic [LEVELS-1:0][FIRST_BITS-1:0]    grant_first_row,
  output logic [LEVELS-1:0][FIRST_BITS-1:0]    grant_first_column,
  output logic [LEVELS-1:0][FRACTION_BITS-1:0] grant_fx,
  output logic [LEVELS-1:0][FRACTION_BITS-1:0] grant_fy
);

  localparam int ENTRIES = QUERIES_IN_FLIGHT;
  localparam int ROWS = ROWS_PER_QUERY;
  localparam int BANK_ROWS = 3;
  localparam int SLOT_LSB = REQ_BITS - TAG_BITS - SLOT_BITS;
  localparam int TAG_LSB = REQ_BITS - TAG_BITS;

  // Field access
  function automatic logic [FIRST_BITS-1:0] column_field(logic [REQ_BITS-1:0] data, int level);
    return data[level * REQ_LEVEL_BITS +: FIRST_BITS];
  endfunction

  function automatic logic [FIRST_BITS-1:0] row_field(logic [REQ_BITS-1:0] data, int level);
    return data[level * REQ_LEVEL_BITS + FIRST_BITS +: FIRST_BITS];
  endfunction

  function automatic logic [FRACTION_BITS-1:0] fx_field(logic [REQ_BITS-1:0] data, int level);
    return data[level * REQ_LEVEL_BITS + 2 * FIRST_BITS +: FRACTION_BITS];
  endfunction

  function automatic logic [FRACTION_BITS-1:0] fy_field(logic [REQ_BITS-1:0] data, int level);
    return data[level * REQ_LEVEL_BITS + 2 * FIRST_BITS + FRACTION_BITS +: FRACTION_BITS];
  endfunction

  // Window state, indexed by chain position. Position k holds the level
  // that is served k-th this cycle, so the state moves down one position
  // every cycle as the level pointer advances.
  logic [LEVELS-1:0][ENTRIES-1:0][BANKS-1:0][BANK_ROWS-1:0] bank_rows;
  logic [LEVELS-1:0][ENTRIES-1:0][ROWS-1:0]                 prefix_rows;
  logic [LEVELS-1:0][ENTRIES-1:0][ROWS-1:0]                 suffix_rows;
  logic [LEVELS-1:0][ENTRIES-1:0][1:0]                      bank_base;
  logic [LEVELS-1:0][ENTRIES-1:0][1:0]                      bank_phase;
  logic [LEVELS-1:0][ENTRIES-1:0]                           live;
  logic [LEVELS-1:0][BANKS-1:0]                             candidate;
  logic [LEVELS-1:0][BANKS-1:0][ENTRIES-1:0]                oldest;
  logic [LEVELS-1:0][BANKS-1:0][BANKS-1:0]                  prefer;
  logic [LEVELS-1:0][ENTRIES-1:0]                           head;
  logic [LEVELS-1:0]                                        head_zero;
  logic [BANKS-1:0]                                         top;
  logic [ENTRIES-1:0][REQ_BITS-1:0]                         entry_data;
  logic [ENTRIES-1:0][ENTRIES-1:0]                          older;
  logic [LEVELS-1:0]                                        pointer;
  logic [LEVELS-1:0][ENTRIES-1:0]                           grant_entry;

  // Next state by position
  logic [LEVELS-1:0][ENTRIES-1:0][BANKS-1:0][BANK_ROWS-1:0] next_bank_rows;
  logic [LEVELS-1:0][ENTRIES-1:0][ROWS-1:0]                 next_prefix_rows;
  logic [LEVELS-1:0][ENTRIES-1:0][ROWS-1:0]                 next_suffix_rows;
  logic [LEVELS-1:0][ENTRIES-1:0][1:0]                      next_bank_base;
  logic [LEVELS-1:0][ENTRIES-1:0][1:0]                      next_bank_phase;
  logic [LEVELS-1:0][ENTRIES-1:0]                           next_live;
  logic [LEVELS-1:0][BANKS-1:0]                             next_candidate;
  logic [LEVELS-1:0][BANKS-1:0][ENTRIES-1:0]                next_oldest;
  logic [LEVELS-1:0][BANKS-1:0][BANKS-1:0]                  next_prefer;
  logic [LEVELS-1:0][ENTRIES-1:0]                           next_head;
  logic [LEVELS-1:0]                                        next_head_zero;
  logic [LEVELS-1:0][BANKS-1:0]                             next_top;

  // Allocation
  logic [LEVELS-1:0][BANKS-1:0]                             request;
  logic [LEVELS-1:0][BANKS-1:0]                             first;
  logic [LEVELS:0][BANKS-1:0]                               free;
  logic [LEVELS-1:0][BANKS-1:0]                             pick;
  logic [LEVELS-1:0][ENTRIES-1:0]                           position_entry;
  logic [LEVELS-1:0][3:0]                                   position_row;
  logic [LEVELS-1:0][LEVELS-1:0]                            level_position;
  logic [ENTRIES-1:0]                                       entry_busy;
  logic [ENTRIES-1:0]                                       entry_select;
  logic [ENTRIES-1:0]                                       entry_write;
  logic [ENTRIES-1:0]                                       entry_clk;

  // New request by level and by position
  logic [LEVELS-1:0][BANKS-1:0][BANK_ROWS-1:0]              init_bank;
  logic [LEVELS-1:0][ROWS-1:0]                              init_prefix;
  logic [LEVELS-1:0][ROWS-1:0]                              init_suffix;
  logic [LEVELS-1:0][1:0]                                   init_base;
  logic [LEVELS-1:0][1:0]                                   init_phase;
  logic [LEVELS-1:0][1:0]                                   init_top_bank;
  logic [LEVELS-1:0]                                        init_zero_first;
  logic [LEVELS-1:0][BANKS-1:0]                             init_has_row;
  logic [LEVELS-1:0][BANKS-1:0][BANK_ROWS-1:0]              position_init_bank;
  logic [LEVELS-1:0][ROWS-1:0]                              position_init_prefix;
  logic [LEVELS-1:0][ROWS-1:0]                              position_init_suffix;
  logic [LEVELS-1:0][1:0]                                   position_init_base;
  logic [LEVELS-1:0][1:0]                                   position_init_phase;
  logic [LEVELS-1:0][1:0]                                   position_init_top_bank;
  logic [LEVELS-1:0]                                        position_init_zero_first;
  logic [LEVELS-1:0][BANKS-1:0]                             position_init_has_row;

  // Pick the lowest free entry for a new request
  always_comb begin
    logic lower_free;
    lower_free = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_busy[entry] = 1'b0;
      for (int position = 0; position < LEVELS; position++) begin
        entry_busy[entry] |= live[position][entry];
      end
      entry_select[entry] = !entry_busy[entry] && !lower_free;
      entry_write[entry] = request_valid && entry_select[entry];
      lower_free |= !entry_busy[entry];
    end
  end

  assign request_admit = request_valid && !(&entry_busy);

  // Decode the pending rows of a new request
  always_comb begin
    logic [FIRST_BITS-1:0] first_row;
    logic [FIRST_BITS-1:0] first_column;
    logic                  all_zero;
    logic [ROWS-1:0]       in_crop;
    logic [1:0]            slot;
    logic [1:0]            base;
    for (int level = 0; level < LEVELS; level++) begin
      first_row = row_field(request_data, level);
      first_column = column_field(request_data, level);
      all_zero = first_column == FIRST_BITS'(FIRST_MIN) || first_column == FIRST_BITS'(FIRST_MAX);
      for (int row = 0; row < ROWS; row++) begin
        logic signed [FIRST_BITS:0] crop_row;
        crop_row = $signed({first_row[FIRST_BITS-1], first_row}) + (FIRST_BITS + 1)'(row);
        init_prefix[level][row] = all_zero || crop_row[FIRST_BITS];
        init_suffix[level][row] = !all_zero && crop_row > (FIRST_BITS + 1)'(CROP_SIZE - 1);
        in_crop[row] = !all_zero && !init_prefix[level][row] && !init_suffix[level][row];
      end
      // The bank of row 0 of the tap block, in crop or not, is the base, and
      // the first row's low bits give where the row groups start within the
      // block. Rows ahead of the crop start the crop rows at crop row 0.
      slot = request_data[SLOT_LSB +: 2];
      base = bank_of(first_row[3:0], 2'(level), slot);
      init_base[level] = base;
      init_phase[level] = first_row[1:0];
      init_top_bank[level] = first_row[FIRST_BITS-1] ? bank_of(4'd0, 2'(level), slot) : base;
      init_zero_first[level] = init_prefix[level][0] || init_suffix[level][0];
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [1:0] bank_class;
        bank_class = 2'(bank) - base;
        for (int index = 0; index < BANK_ROWS; index++) begin
          logic [3:0] row;
          row = class_row(first_row[1:0], bank_class, index);
          init_bank[level][bank][index] = row < 4'(ROWS) && in_crop[row];
        end
        init_has_row[level][bank] = |init_bank[level][bank];
      end
    end
  end

  // Map levels to chain positions
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      for (int position = 0; position < LEVELS; position++) begin
        level_position[level][position] = pointer[(level - position + LEVELS) % LEVELS];
      end
    end
    for (int position = 0; position < LEVELS; position++) begin
      position_init_bank[position] = '0;
      position_init_prefix[position] = '0;
      position_init_suffix[position] = '0;
      position_init_base[position] = '0;
      position_init_phase[position] = '0;
      position_init_top_bank[position] = '0;
      position_init_zero_first[position] = 1'b0;
      position_init_has_row[position] = '0;
      for (int level = 0; level < LEVELS; level++) begin
        if (level_position[level][position]) begin
          position_init_bank[position] |= init_bank[level];
          position_init_prefix[position] |= init_prefix[level];
          position_init_suffix[position] |= init_suffix[level];
          position_init_base[position] |= init_base[level];
          position_init_phase[position] |= init_phase[level];
          position_init_top_bank[position] |= init_top_bank[level];
          position_init_zero_first[position] |= init_zero_first[level];
          position_init_has_row[position] |= init_has_row[level];
        end
      end
    end
  end

  // Serve the positions in order, each taking its first free bank. The
  // chain starts from the registered first choice of position 0, and the
  // position itself decodes the same choice from its state, which keeps the
  // register's load small.
  always_comb begin
    free[0] = '1;
    free[1] = ~top;
    pick[0] = first[0];
    for (int position = 1; position < LEVELS; position++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic passed;
        pick[position][bank] = free[position][bank] && request[position][bank];
        passed = !request[position][bank];
        for (int other = 0; other < BANKS; other++) begin
          if (other != bank) begin
            pick[position][bank] &= !free[position][other] || prefer[position][bank][other];
            passed |= free[position][other] && !prefer[position][bank][other];
          end
        end
        free[position + 1][bank] = free[position][bank] && passed;
      end
    end
  end

  // Update every position
  for (genvar position = 0; position < LEVELS; position++) begin : gen_position
    cwl_scheduler_position #(
      .ENTRIES(ENTRIES)
    ) u_position (
      .bank_rows       (bank_rows[position]),
      .prefix_rows     (prefix_rows[position]),
      .suffix_rows     (suffix_rows[position]),
      .bank_base       (bank_base[position]),
      .bank_phase      (bank_phase[position]),
      .live            (live[position]),
      .candidate       (candidate[position]),
      .oldest          (oldest[position]),
      .prefer          (prefer[position]),
      .head            (head[position]),
      .head_zero       (head_zero[position]),
      .older           (older),
      .request_valid   (request_valid),
      .entry_select    (entry_select),
      .init_bank_rows  (position_init_bank[position]),
      .init_prefix_rows(position_init_prefix[position]),
      .init_suffix_rows(position_init_suffix[position]),
      .init_bank_base  (position_init_base[position]),
      .init_bank_phase (position_init_phase[position]),
      .init_top_bank   (position_init_top_bank[position]),
      .init_zero_first (position_init_zero_first[position]),
      .init_has_row    (position_init_has_row[position]),
      .free            (free[position]),
      .pick            (pick[position]),
      .request         (request[position]),
      .first           (first[position]),
      .grant_entry     (position_entry[position]),
      .grant_row       (position_row[position]),
      .next_bank_rows  (next_bank_rows[position]),
      .next_prefix_rows(next_prefix_rows[position]),
      .next_suffix_rows(next_suffix_rows[position]),
      .next_bank_base  (next_bank_base[position]),
      .next_bank_phase (next_bank_phase[position]),
      .next_live       (next_live[position]),
      .next_candidate  (next_candidate[position]),
      .next_oldest     (next_oldest[position]),
      .next_prefer     (next_prefer[position]),
      .next_head       (next_head[position]),
      .next_head_zero  (next_head_zero[position]),
      .next_top        (next_top[position])
    );
  end

  // Move the state one position down
  always_ff @(posedge clk) begin
    for (int position = 0; position < LEVELS; position++) begin
      int target;
      target = (position + LEVELS - 1) % LEVELS;
      if (reset) begin
        bank_rows[target] <= '0;
        prefix_rows[target] <= '0;
        suffix_rows[target] <= '0;
        live[target] <= '0;
        candidate[target] <= '0;
        oldest[target] <= '0;
        prefer[target] <= '0;
        head[target] <= '0;
        head_zero[target] <= 1'b0;
      end else begin
        bank_rows[target] <= next_bank_rows[position];
        prefix_rows[target] <= next_prefix_rows[position];
        suffix_rows[target] <= next_suffix_rows[position];
        live[target] <= next_live[position];
        candidate[target] <= next_candidate[position];
        oldest[target] <= next_oldest[position];
        prefer[target] <= next_prefer[position];
        head[target] <= next_head[position];
        head_zero[target] <= next_head_zero[position];
      end
      bank_base[target] <= next_bank_base[position];
      bank_phase[target] <= next_bank_phase[position];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      top <= '0;
    end else begin
      top <= next_top[1];
    end
  end

  // Make a new entry the youngest
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry) begin
          if (entry_write[entry]) begin
            older[entry][other] <= 1'b0;
            older[other][entry] <= 1'b1;
          end
        end
      end
    end
  end

  // Store the request fields. The lowest free entry loads any request
  // present, admitted or not, so that its clock gate does not wait for the
  // fill check; a free entry's fields are never read.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    cwl_clock_gate u_gate (
      .clk        (clk),
      .enable     (request_present && entry_select[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[entry])
    );

    logic [REQ_BITS-1:0] stored;

    always_ff @(posedge entry_clk[entry]) begin
      stored <= request_data;
    end

    assign entry_data[entry] = stored;
  end

  // Rotate the level pointer every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= LEVELS'(1);
    end else begin
      pointer <= {pointer[LEVELS-2:0], pointer[LEVELS-1]};
    end
  end

  // Register the grants by level
  always_ff @(posedge clk) begin
    for (int level = 0; level < LEVELS; level++) begin
      logic               valid;
      logic               zero;
      logic [BANKS-1:0]   bank;
      logic [ENTRIES-1:0] entry_select;
      logic [3:0]         row_select;
      valid = 1'b0;
      zero = 1'b0;
      bank = '0;
      entry_select = '0;
      row_select = '0;
      for (int position = 0; position < LEVELS; position++) begin
        if (level_position[level][position]) begin
          valid |= head_zero[position] || |pick[position];
          zero |= head_zero[position];
          bank |= pick[position];
          entry_select |= position_entry[position];
          row_select |= position_row[position];
        end
      end
      if (reset) begin
        grant_valid[level] <= 1'b0;
      end else begin
        grant_valid[level] <= valid;
      end
      grant_zero[level] <= zero;
      grant_bank[level] <= bank;
      grant_entry[level] <= entry_select;
      grant_row[level] <= row_select;
    end
  end

  // Read the granted entry's fields
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      grant_tag[level] = '0;
      grant_slot[level] = '0;
      grant_first_row[level] = '0;
      grant_first_column[level] = '0;
      grant_fx[level] = '0;
      grant_fy[level] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (grant_entry[level][entry]) begin
          grant_tag[level] |= entry_data[entry][TAG_LSB +: TAG_BITS];
          grant_slot[level] |= entry_data[entry][SLOT_LSB +: SLOT_BITS];
          grant_first_row[level] |= row_field(entry_data[entry], level);
          grant_first_column[level] |= column_field(entry_data[entry], level);
          grant_fx[level] |= fx_field(entry_data[entry], level);
          grant_fy[level] |= fy_field(entry_data[entry], level);
        end
      end
    end
  end

  // Check the grants
  logic [BANKS-1:0][LEVELS-1:0] bank_users;
  logic [LEVELS-1:0]            position_hit;

  always_comb begin
    for (int position = 0; position < LEVELS; position++) begin
      position_hit[position] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_users[bank][position] = pick[position][bank];
        for (int entry = 0; entry < ENTRIES; entry++) begin
          position_hit[position] |= pick[position][bank] && oldest[position][bank][entry]
                                 && |bank_rows[position][entry][bank];
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        position_hit[position] |= head_zero[position] && head[position][entry]
                               && |(prefix_rows[position][entry] | suffix_rows[position][entry]);
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset || scan_en) top == first[0]);

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank_check
    assert property (@(posedge clk) disable iff (reset || scan_en)
      (bank_users[bank] & (bank_users[bank] - 1'b1)) == '0);
  end

  for (genvar position = 0; position < LEVELS; position++) begin : gen_position_check
    assert property (@(posedge clk) disable iff (reset || scan_en)
      !(head_zero[position] && |pick[position])
      && (pick[position] & (pick[position] - 1'b1)) == '0);
    assert property (@(posedge clk) disable iff (reset || scan_en)
      !(head_zero[position] || |pick[position]) || position_hit[position]);
  end

endmodule
