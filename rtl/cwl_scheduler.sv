// Bank-conflict scheduler

module cwl_scheduler
  import cwl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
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

  // Window state
  logic [ENTRIES-1:0][REQ_BITS-1:0]                         entry_data;
  logic [ENTRIES-1:0][LEVELS-1:0][BANKS-1:0][BANK_ROWS-1:0] pending_bank;
  logic [ENTRIES-1:0][LEVELS-1:0][ROWS-1:0]                 pending_prefix;
  logic [ENTRIES-1:0][LEVELS-1:0][ROWS-1:0]                 pending_suffix;
  logic [ENTRIES-1:0][ENTRIES-1:0]                          older;
  logic [LEVELS-1:0]                                        pointer;
  logic [LEVELS-1:0][ENTRIES-1:0]                           grant_entry;

  // Static decode of each entry
  logic [ENTRIES-1:0][LEVELS-1:0][BANKS-1:0][1:0]           row_class;
  logic [ENTRIES-1:0][LEVELS-1:0][BANKS-1:0][BANKS-1:0]     class_below;

  // Per-level request terms
  logic [LEVELS-1:0][ENTRIES-1:0][BANKS-1:0]                has_row;
  logic [LEVELS-1:0][ENTRIES-1:0][BANKS-1:0][BANK_ROWS-1:0] lowest_row;
  logic [LEVELS-1:0][ENTRIES-1:0][BANKS-1:0][BANKS-1:0]     row_below;
  logic [LEVELS-1:0][ENTRIES-1:0][BANKS-1:0]                older_has_row;
  logic [LEVELS-1:0][BANKS-1:0][ENTRIES-1:0]                oldest_bank;
  logic [LEVELS-1:0][BANKS-1:0]                             candidate;
  logic [LEVELS-1:0][BANKS-1:0][BANKS-1:0]                  prefer;
  logic [LEVELS-1:0][BANKS-1:0][3:0]                        candidate_row;

  // Per-level head terms
  logic [LEVELS-1:0][ENTRIES-1:0]                           any_pending;
  logic [LEVELS-1:0][ENTRIES-1:0]                           zero_first;
  logic [LEVELS-1:0][ENTRIES-1:0]                           oldest_any;
  logic [LEVELS-1:0][ENTRIES-1:0][ROWS-1:0]                 lowest_zero;
  logic [LEVELS-1:0]                                        head_zero;
  logic [LEVELS-1:0][3:0]                                   zero_row;

  // Allocation
  logic [LEVELS-1:0][LEVELS-1:0][BANKS-1:0]                 pick;
  logic [LEVELS-1:0][BANKS-1:0]                             grant_next;
  logic [LEVELS-1:0]                                        grant_valid_next;
  logic [ENTRIES-1:0]                                       entry_busy;
  logic [ENTRIES-1:0]                                       entry_write;
  logic [LEVELS-1:0][BANKS-1:0][BANK_ROWS-1:0]              init_bank;
  logic [LEVELS-1:0][ROWS-1:0]                              init_prefix;
  logic [LEVELS-1:0][ROWS-1:0]                              init_suffix;
  logic [ENTRIES-1:0]                                       entry_clk;

  // Decode the row class of each bank
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int level = 0; level < LEVELS; level++) begin
        logic [FIRST_BITS-1:0] first_row;
        logic [1:0]            base;
        first_row = row_field(entry_data[entry], level);
        base = first_row[1:0] + 2'(level) + entry_data[entry][SLOT_LSB +: 2];
        for (int bank = 0; bank < BANKS; bank++) begin
          row_class[entry][level][bank] = 2'(bank) - base;
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          for (int other = 0; other < BANKS; other++) begin
            class_below[entry][level][bank][other] = row_class[entry][level][bank] < row_class[entry][level][other];
          end
        end
      end
    end
  end

  // Find each entry's lowest pending row in every bank
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          logic [BANK_ROWS-1:0] rows;
          rows = pending_bank[entry][level][bank];
          has_row[level][entry][bank] = |rows;
          lowest_row[level][entry][bank] = {rows[2] && !rows[1] && !rows[0], rows[1] && !rows[0], rows[0]};
        end
      end
    end
  end

  // Compare lowest rows of two banks within an entry
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          for (int other = 0; other < BANKS; other++) begin
            logic [BANK_ROWS-1:0] mine;
            logic [BANK_ROWS-1:0] theirs;
            mine = lowest_row[level][entry][bank];
            theirs = lowest_row[level][entry][other];
            row_below[level][entry][bank][other] = (mine[0] && (theirs[1] || theirs[2]))
                                                || (mine[1] && theirs[2])
                                                || (|(mine & theirs) && class_below[entry][level][bank][other]);
          end
        end
      end
    end
  end

  // Find the oldest entry with a row in every bank
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          older_has_row[level][entry][bank] = 1'b0;
          for (int other = 0; other < ENTRIES; other++) begin
            if (other != entry) begin
              older_has_row[level][entry][bank] |= older[other][entry] && has_row[level][other][bank];
            end
          end
          oldest_bank[level][bank][entry] = has_row[level][entry][bank] && !older_has_row[level][entry][bank];
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        candidate[level][bank] = 1'b0;
        candidate_row[level][bank] = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
          candidate[level][bank] |= has_row[level][entry][bank];
          if (oldest_bank[level][bank][entry]) begin
            candidate_row[level][bank] |= {lowest_row[level][entry][bank][2], lowest_row[level][entry][bank][1],
                                           row_class[entry][level][bank]};
          end
        end
      end
    end
  end

  // Order the bank candidates by entry age, then by row
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int other = 0; other < BANKS; other++) begin
          prefer[level][bank][other] = 1'b0;
          for (int entry = 0; entry < ENTRIES; entry++) begin
            prefer[level][bank][other] |= oldest_bank[level][bank][entry]
                                       && !older_has_row[level][entry][other]
                                       && (!has_row[level][entry][other] || row_below[level][entry][bank][other]);
          end
        end
      end
    end
  end

  // Find each level's head row and whether it is a zero row
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      head_zero[level] = 1'b0;
      zero_row[level] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic [ROWS-1:0] zero_rows;
        zero_rows = pending_prefix[entry][level] | pending_suffix[entry][level];
        any_pending[level][entry] = |has_row[level][entry] || |zero_rows;
        zero_first[level][entry] = |pending_prefix[entry][level]
                                || (|pending_suffix[entry][level] && !(|has_row[level][entry]));
        lowest_zero[level][entry] = zero_rows & ~(zero_rows - 1'b1);
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic older_pending;
        older_pending = 1'b0;
        for (int other = 0; other < ENTRIES; other++) begin
          if (other != entry) begin
            older_pending |= older[other][entry] && any_pending[level][other];
          end
        end
        oldest_any[level][entry] = any_pending[level][entry] && !older_pending;
        head_zero[level] |= oldest_any[level][entry] && zero_first[level][entry];
        for (int row = 0; row < ROWS; row++) begin
          if (oldest_any[level][entry] && lowest_zero[level][entry][row]) begin
            zero_row[level] |= 4'(row);
          end
        end
      end
    end
  end

  // Serve the levels in turn for every pointer position
  always_comb begin
    for (int start = 0; start < LEVELS; start++) begin
      logic [BANKS-1:0] free;
      free = '1;
      for (int step = 0; step < LEVELS; step++) begin
        int level;
        level = (start + step) % LEVELS;
        for (int bank = 0; bank < BANKS; bank++) begin
          logic first;
          first = free[bank] && candidate[level][bank] && !head_zero[level];
          for (int other = 0; other < BANKS; other++) begin
            if (other != bank) begin
              first &= !free[other] || prefer[level][bank][other];
            end
          end
          pick[start][level][bank] = first;
        end
        free &= ~pick[start][level];
      end
    end
  end

  // Select the chain of the current pointer
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      grant_next[level] = '0;
      for (int start = 0; start < LEVELS; start++) begin
        grant_next[level] |= {BANKS{pointer[start]}} & pick[start][level];
      end
      grant_valid_next[level] = head_zero[level] || |grant_next[level];
    end
  end

  // Pick the lowest free entry for a new request
  always_comb begin
    logic lower_free;
    lower_free = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_busy[entry] = |pending_bank[entry] || |pending_prefix[entry] || |pending_suffix[entry];
      entry_write[entry] = request_valid && !entry_busy[entry] && !lower_free;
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
      base = first_row[1:0] + 2'(level) + request_data[SLOT_LSB +: 2];
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [1:0] bank_class;
        bank_class = 2'(bank) - base;
        for (int index = 0; index < BANK_ROWS; index++) begin
          init_bank[level][bank][index] = 1'b0;
          for (int class_value = 0; class_value < BANKS; class_value++) begin
            if (class_value + BANKS * index < ROWS && bank_class == 2'(class_value)) begin
              init_bank[level][bank][index] = in_crop[class_value + BANKS * index];
            end
          end
        end
      end
    end
  end

  // Update the pending rows
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int level = 0; level < LEVELS; level++) begin
        logic [ROWS-1:0] zero_clear;
        for (int bank = 0; bank < BANKS; bank++) begin
          logic [BANK_ROWS-1:0] bank_clear;
          bank_clear = {BANK_ROWS{grant_next[level][bank] && oldest_bank[level][bank][entry]}}
                     & lowest_row[level][entry][bank];
          if (reset) begin
            pending_bank[entry][level][bank] <= '0;
          end else begin
            pending_bank[entry][level][bank] <= (pending_bank[entry][level][bank] & ~bank_clear)
                                              | ({BANK_ROWS{entry_write[entry]}} & init_bank[level][bank]);
          end
        end
        zero_clear = {ROWS{head_zero[level] && oldest_any[level][entry]}} & lowest_zero[level][entry];
        if (reset) begin
          pending_prefix[entry][level] <= '0;
          pending_suffix[entry][level] <= '0;
        end else begin
          pending_prefix[entry][level] <= (pending_prefix[entry][level] & ~zero_clear)
                                        | ({ROWS{entry_write[entry]}} & init_prefix[level]);
          pending_suffix[entry][level] <= (pending_suffix[entry][level] & ~zero_clear)
                                        | ({ROWS{entry_write[entry]}} & init_suffix[level]);
        end
      end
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

  // Store the request fields
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    cwl_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[entry]),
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

  // Register the grants
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= grant_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int level = 0; level < LEVELS; level++) begin
      logic [ENTRIES-1:0] entry_select;
      logic [3:0]         row_select;
      entry_select = head_zero[level] ? oldest_any[level] : '0;
      row_select = head_zero[level] ? zero_row[level] : '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant_next[level][bank]) begin
          entry_select |= oldest_bank[level][bank];
          row_select |= candidate_row[level][bank];
        end
      end
      grant_zero[level] <= head_zero[level];
      grant_bank[level] <= grant_next[level];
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
  logic [LEVELS-1:0]            level_hit;

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      level_hit[level] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_users[bank][level] = grant_next[level][bank];
        for (int entry = 0; entry < ENTRIES; entry++) begin
          level_hit[level] |= grant_next[level][bank] && oldest_bank[level][bank][entry]
                           && |(lowest_row[level][entry][bank] & pending_bank[entry][level][bank]);
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        level_hit[level] |= head_zero[level] && oldest_any[level][entry]
                         && |(lowest_zero[level][entry] & (pending_prefix[entry][level] | pending_suffix[entry][level]));
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank_check
    assert property (@(posedge clk) disable iff (reset)
      (bank_users[bank] & (bank_users[bank] - 1'b1)) == '0);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level_check
    assert property (@(posedge clk) disable iff (reset)
      !(head_zero[level] && |grant_next[level])
      && (grant_next[level] & (grant_next[level] - 1'b1)) == '0);
    assert property (@(posedge clk) disable iff (reset)
      !grant_valid_next[level] || level_hit[level]);
  end

endmodule
