// Scheduler state of one chain position

module cwl_scheduler_position
  import cwl_pkg::*;
  import cwl_bank_pkg::*;
#(
  parameter int ENTRIES = QUERIES_IN_FLIGHT
) (
  input  logic [ENTRIES-1:0][BANKS-1:0][2:0]          bank_rows,
  input  logic [ENTRIES-1:0][ROWS_PER_QUERY-1:0]      prefix_rows,
  input  logic [ENTRIES-1:0][ROWS_PER_QUERY-1:0]      suffix_rows,
  input  logic [ENTRIES-1:0][1:0]                     bank_base,
  input  logic [ENTRIES-1:0][1:0]                     bank_phase,
  input  logic [ENTRIES-1:0]                          live,
  input  logic [BANKS-1:0]                            candidate,
  input  logic [BANKS-1:0][ENTRIES-1:0]               oldest,
  input  logic [BANKS-1:0][BANKS-1:0]                 prefer,
  input  logic [ENTRIES-1:0]                          head,
  input  logic                                        head_zero,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]             older,
  input  logic                                        request_valid,
  input  logic [ENTRIES-1:0]                          entry_select,
  input  logic [BANKS-1:0][2:0]                       init_bank_rows,
  input  logic [ROWS_PER_QUERY-1:0]                   init_prefix_rows,
  input  logic [ROWS_PER_QUERY-1:0]                   init_suffix_rows,
  input  logic [1:0]                                  init_bank_base,
  input  logic [1:0]                                  init_bank_phase,
  input  logic [1:0]                                  init_top_bank,
  input  logic                                        init_zero_first,
  input  logic [BANKS-1:0]                            init_has_row,
  input  logic [BANKS-1:0]                            free,
  input  logic [BANKS-1:0]                            pick,
  output logic [BANKS-1:0]                            request,
  output logic [BANKS-1:0]                            first,
  output logic [ENTRIES-1:0]                          grant_entry,
  output logic [3:0]                                  grant_row,
  output logic [ENTRIES-1:0][BANKS-1:0][2:0]          next_bank_rows,
  output logic [ENTRIES-1:0][ROWS_PER_QUERY-1:0]      next_prefix_rows,
  output logic [ENTRIES-1:0][ROWS_PER_QUERY-1:0]      next_suffix_rows,
  output logic [ENTRIES-1:0][1:0]                     next_bank_base,
  output logic [ENTRIES-1:0][1:0]                     next_bank_phase,
  output logic [ENTRIES-1:0]                          next_live,
  output logic [BANKS-1:0]                            next_candidate,
  output logic [BANKS-1:0][ENTRIES-1:0]               next_oldest,
  output logic [BANKS-1:0][BANKS-1:0]                 next_prefer,
  output logic [ENTRIES-1:0]                          next_head,
  output logic                                        next_head_zero,
  output logic [BANKS-1:0]                            next_top
);

  localparam int ROWS = ROWS_PER_QUERY;

  // Lowest pending row of a bank, one-hot by row index
  function automatic logic [2:0] lowest_bank_row(logic [2:0] rows);
    return {rows[2] && !rows[1] && !rows[0], rows[1] && !rows[0], rows[0]};
  endfunction

  // Offset from the first row of a bank's row, given one-hot by index
  function automatic logic [3:0] bank_row(logic [2:0] index, logic [1:0] base, logic [1:0] phase, int bank);
    logic [1:0] bank_class;
    bank_class = 2'(bank) - base;
    return index[0] ? class_row(phase, bank_class, 0)
         : index[1] ? class_row(phase, bank_class, 1)
         : class_row(phase, bank_class, 2);
  endfunction

  // Entry terms
  logic [ENTRIES-1:0][BANKS-1:0]            has_row;
  logic [ENTRIES-1:0][BANKS-1:0]            more_rows;
  logic [ENTRIES-1:0][BANKS-1:0][2:0]       lowest_row;
  logic [ENTRIES-1:0][BANKS-1:0][BANKS-1:0] first_below;
  logic [ENTRIES-1:0][BANKS-1:0][BANKS-1:0] next_below;
  logic [ENTRIES-1:0][BANKS-1:0][3:0]       bank_row_number;
  logic [ENTRIES-1:0][ROWS-1:0]             lowest_zero;
  logic [ENTRIES-1:0][3:0]                  zero_row_number;
  logic [ENTRIES-1:0]                       zero_first;
  logic [ENTRIES-1:0]                       zero_after;
  logic [ENTRIES-1:0]                       single_row;
  logic [ENTRIES-1:0]                       crop_rows_left;

  // Bank queue terms
  logic [BANKS-1:0][ENTRIES-1:0]            older_than_oldest;
  logic [BANKS-1:0][ENTRIES-1:0]            second;
  logic [BANKS-1:0]                         second_any;
  logic [BANKS-1:0]                         more;
  logic [BANKS-1:0]                         head_bank;
  logic [BANKS-1:0][BANKS-1:0]              granted_first;
  logic [BANKS-1:0]                         granted_candidate;
  logic [BANKS-1:0]                         granted_next_candidate;
  logic [BANKS-1:0]                         kept_next_candidate;
  logic [BANKS-1:0][ENTRIES-1:0]            granted_oldest;
  logic [BANKS-1:0][ENTRIES-1:0]            kept_oldest;
  logic [BANKS-1:0][BANKS-1:0]              granted_prefer;
  logic [BANKS-1:0][BANKS-1:0]              other_prefer;
  logic [BANKS-1:0][BANKS-1:0]              kept_prefer;

  // Head terms
  logic [ENTRIES-1:0]                       second_head;
  logic                                     second_head_any;
  logic                                     head_granted;
  logic                                     head_left;
  logic                                     granted_head_left;
  logic [ENTRIES-1:0]                       granted_head;
  logic                                     granted_head_zero;
  logic [ENTRIES-1:0]                       kept_head;
  logic                                     kept_head_zero;

  // New entry terms
  logic [ENTRIES-1:0]                       entry_write;
  logic                                     write;
  logic [BANKS-1:0][2:0]                    valid_bank_rows;
  logic [ROWS-1:0]                          valid_prefix_rows;
  logic [ROWS-1:0]                          valid_suffix_rows;
  logic [BANKS-1:0]                         write_has_row;
  logic [BANKS-1:0][BANKS-1:0]              init_below;

  // Order the rows of each entry, one bit for each pair of rows in two
  // banks. The bits come from the entry's phase and base alone, so they are
  // ready early and keep the row compare off the grant loop.
  logic [ENTRIES-1:0][BANKS-1:0][2:0][BANKS-1:0][2:0] row_order;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_order
    for (genvar row = 0; row < 3; row++) begin : gen_row
      for (genvar other = 0; other < BANKS; other++) begin : gen_other
        for (genvar other_row = 0; other_row < 3; other_row++) begin : gen_other_row
          localparam logic [15:0] ORDER = row_order_bits(row, (other - bank + BANKS) % BANKS, other_row);

          for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
            logic [1:0] bank_class;

            assign bank_class = 2'(bank) - bank_base[entry];
            assign row_order[entry][bank][row][other][other_row] = ORDER[{bank_phase[entry], bank_class}];
          end
        end
      end
    end
  end

  // Decode the pending rows of each entry. The rows of a bank, the prefix
  // and the suffix each stay one run of adjacent bits, so two adjacent set
  // bits mean two rows or more.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [ROWS-1:0]  zero_rows;
      logic             prefix_any;
      logic             suffix_any;
      logic             prefix_more;
      logic             suffix_more;
      logic             bank_any;
      logic [BANKS+1:0] groups;
      logic [BANKS+1:0] group_more;
      logic [BANKS-1:0] banks_seen;
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [2:0] rows;
        rows = bank_rows[entry][bank];
        has_row[entry][bank] = |rows;
        more_rows[entry][bank] = (rows[0] && rows[1]) || (rows[1] && rows[2]);
        lowest_row[entry][bank] = lowest_bank_row(rows);
        bank_row_number[entry][bank] = bank_row(lowest_row[entry][bank], bank_base[entry], bank_phase[entry],
                                                bank);
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int other = 0; other < BANKS; other++) begin
          first_below[entry][bank][other] = 1'b0;
          next_below[entry][bank][other] = 1'b0;
          for (int row = 0; row < 3; row++) begin
            for (int other_row = 0; other_row < 3; other_row++) begin
              first_below[entry][bank][other] |= lowest_row[entry][bank][row]
                                              && lowest_row[entry][other][other_row]
                                              && row_order[entry][bank][row][other][other_row];
              if (row > 0) begin
                next_below[entry][bank][other] |= lowest_row[entry][bank][row - 1]
                                                && lowest_row[entry][other][other_row]
                                                && row_order[entry][bank][row][other][other_row];
              end
            end
          end
        end
      end
      zero_rows = prefix_rows[entry] | suffix_rows[entry];
      lowest_zero[entry] = zero_rows & ~(zero_rows - 1'b1);
      zero_row_number[entry] = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (lowest_zero[entry][row]) begin
          zero_row_number[entry] |= 4'(row);
        end
      end
      prefix_any = |prefix_rows[entry];
      suffix_any = |suffix_rows[entry];
      prefix_more = |(prefix_rows[entry][ROWS-1:1] & prefix_rows[entry][ROWS-2:0]);
      suffix_more = |(suffix_rows[entry][ROWS-1:1] & suffix_rows[entry][ROWS-2:0]);
      bank_any = |has_row[entry];
      zero_first[entry] = prefix_any || (!bank_any && suffix_any);
      zero_after[entry] = prefix_any ? prefix_more || (!bank_any && suffix_any) : !bank_any && suffix_more;
      groups = {prefix_any, suffix_any, has_row[entry]};
      group_more = {prefix_more, suffix_more, more_rows[entry]};
      single_row[entry] = |groups && (groups & (groups - 1'b1)) == '0 && !(|group_more);
      banks_seen = has_row[entry];
      crop_rows_left[entry] = |more_rows[entry] || (banks_seen & (banks_seen - 1'b1)) != '0;
    end
  end

  // Find the runner-up of every bank queue
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic blocked;
        older_than_oldest[bank][entry] = 1'b0;
        blocked = 1'b0;
        for (int other = 0; other < ENTRIES; other++) begin
          if (other != entry) begin
            older_than_oldest[bank][entry] |= oldest[bank][other] && older[entry][other];
            blocked |= older[other][entry] && has_row[other][bank] && !oldest[bank][other];
          end
        end
        second[bank][entry] = has_row[entry][bank] && !oldest[bank][entry] && !blocked;
      end
      second_any[bank] = |second[bank];
      more[bank] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        more[bank] |= oldest[bank][entry] && more_rows[entry][bank];
      end
    end
  end

  // Decode the new entry, whose rows in crop start in bank init_top_bank
  always_comb begin
    entry_write = request_valid ? entry_select : '0;
    write = request_valid && |entry_select;
    valid_bank_rows = request_valid ? init_bank_rows : '0;
    valid_prefix_rows = request_valid ? init_prefix_rows : '0;
    valid_suffix_rows = request_valid ? init_suffix_rows : '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      write_has_row[bank] = write && init_has_row[bank];
      for (int other = 0; other < BANKS; other++) begin
        init_below[bank][other] = 2'(bank) - init_top_bank < 2'(other) - init_top_bank;
      end
    end
  end

  // Order each bank's next candidate against the other banks. A bank is
  // preferred to another when its candidate row comes first, or when the
  // other bank has no candidate.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      request[bank] = candidate[bank] && !head_zero;
      head_bank[bank] = request[bank];
      granted_candidate[bank] = more[bank] || second_any[bank];
      for (int other = 0; other < BANKS; other++) begin
        logic same;
        logic same_second;
        logic next_first;
        logic second_first;
        logic second_older;
        granted_first[bank][other] = 1'b0;
        if (other != bank) begin
          head_bank[bank] &= prefer[bank][other];
          same = |(oldest[bank] & oldest[other]);
          same_second = |(second[bank] & oldest[other]);
          next_first = 1'b0;
          second_first = 1'b0;
          second_older = |(second[bank] & older_than_oldest[other]);
          for (int entry = 0; entry < ENTRIES; entry++) begin
            next_first |= oldest[bank][entry] && next_below[entry][bank][other];
            second_first |= second[bank][entry] && first_below[entry][bank][other];
          end
          if (more[bank]) begin
            granted_first[bank][other] = !candidate[other] || (same ? next_first : prefer[bank][other]);
          end else begin
            granted_first[bank][other] = !candidate[other] || (same_second ? second_first : second_older);
          end
        end
      end
    end
  end

  // Prepare the bank queues for each grant, with the new entry last
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      granted_next_candidate[bank] = granted_candidate[bank] || write_has_row[bank];
      kept_next_candidate[bank] = candidate[bank] || write_has_row[bank];
      granted_oldest[bank] = more[bank] ? oldest[bank] : second[bank];
      if (!granted_candidate[bank] && write_has_row[bank]) begin
        granted_oldest[bank] |= entry_select;
      end
      kept_oldest[bank] = oldest[bank];
      if (!candidate[bank] && write_has_row[bank]) begin
        kept_oldest[bank] |= entry_select;
      end
      for (int other = 0; other < BANKS; other++) begin
        logic fill_order;
        logic fill_granted;
        logic fill_other;
        logic fill_kept;
        fill_order = write_has_row[bank] && (!write_has_row[other] || init_below[bank][other]);
        fill_granted = !granted_candidate[bank] && fill_order && !candidate[other];
        fill_other = !candidate[bank] && fill_order && !granted_candidate[other];
        fill_kept = !candidate[bank] && fill_order && !candidate[other];
        if (other == bank) begin
          granted_prefer[bank][other] = 1'b0;
          other_prefer[bank][other] = 1'b0;
          kept_prefer[bank][other] = 1'b0;
        end else begin
          granted_prefer[bank][other] = (granted_candidate[bank] && granted_first[bank][other]) || fill_granted;
          other_prefer[bank][other] = (candidate[bank] && (!granted_candidate[other] || !granted_first[other][bank]))
                                   || fill_other;
          kept_prefer[bank][other] = prefer[bank][other] || fill_kept;
        end
      end
    end
  end

  // Prepare the head for a grant of the head row and for none
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry) begin
          blocked |= older[other][entry] && live[other] && !head[other];
        end
      end
      second_head[entry] = live[entry] && !head[entry] && !blocked;
    end
    second_head_any = |second_head;
    if (|(head & single_row)) begin
      granted_head = second_head_any || !write ? second_head : entry_select;
      granted_head_zero = second_head_any ? |(second_head & zero_first) : write && init_zero_first;
      granted_head_left = second_head_any;
    end else begin
      granted_head = head;
      granted_head_zero = head_zero ? |(head & zero_after) : !(|(head & crop_rows_left));
      granted_head_left = 1'b1;
    end
    kept_head = |head || !write ? head : entry_select;
    kept_head_zero = !(|head) && write && init_zero_first;
  end

  // Select the next state by the grant. The head row is the first choice of
  // the position, so it is granted whenever its bank is still free.
  always_comb begin
    head_granted = head_zero || |(head_bank & free);
    next_head = head_granted ? granted_head : kept_head;
    next_head_zero = head_granted ? granted_head_zero : kept_head_zero;
    head_left = head_granted ? granted_head_left : |head;
    for (int bank = 0; bank < BANKS; bank++) begin
      next_candidate[bank] = pick[bank] ? granted_next_candidate[bank] : kept_next_candidate[bank];
      next_oldest[bank] = pick[bank] ? granted_oldest[bank] : kept_oldest[bank];
      for (int other = 0; other < BANKS; other++) begin
        next_prefer[bank][other] = (pick[bank] && granted_prefer[bank][other])
                                || (pick[other] && other_prefer[bank][other])
                                || (!pick[bank] && !pick[other] && kept_prefer[bank][other]);
      end
    end
  end

  // Find the first choice of the next cycle, the new entry's first row when
  // nothing older is left
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      next_top[bank] = head_left && !(head_granted && granted_head_zero);
      for (int other = 0; other < BANKS; other++) begin
        if (other != bank) begin
          next_top[bank] &= (pick[bank] && granted_candidate[bank] && granted_first[bank][other])
                         || (pick[other] && candidate[bank]
                             && (!granted_candidate[other] || !granted_first[other][bank]))
                         || (!pick[bank] && !pick[other] && prefer[bank][other]);
        end
      end
      next_top[bank] |= !head_left && write && !init_zero_first && init_top_bank == 2'(bank);
    end
  end

  // Report the first choice
  assign first = head_bank;

  // Select the granted entry and row
  always_comb begin
    grant_entry = head_zero ? head : '0;
    grant_row = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (head_zero && head[entry]) begin
        grant_row |= zero_row_number[entry];
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [3:0] row_number;
      row_number = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (oldest[bank][entry]) begin
          row_number |= bank_row_number[entry][bank];
        end
      end
      if (pick[bank]) begin
        grant_entry |= oldest[bank];
        grant_row |= row_number;
      end
    end
  end

  // Update the pending rows
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic kept_live;
      kept_live = live[entry] && !(head_zero && head[entry] && single_row[entry]);
      for (int bank = 0; bank < BANKS; bank++) begin
        kept_live &= !(pick[bank] && oldest[bank][entry] && single_row[entry]);
      end
      next_live[entry] = entry_write[entry] || kept_live;
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [2:0] clear;
        clear = pick[bank] && oldest[bank][entry] ? lowest_row[entry][bank] : '0;
        next_bank_rows[entry][bank] = bank_rows[entry][bank] & ~clear;
      end
      if (head_zero && head[entry]) begin
        next_prefix_rows[entry] = prefix_rows[entry] & ~lowest_zero[entry];
        next_suffix_rows[entry] = suffix_rows[entry] & ~lowest_zero[entry];
      end else begin
        next_prefix_rows[entry] = prefix_rows[entry];
        next_suffix_rows[entry] = suffix_rows[entry];
      end
      // A free entry holds no pending rows, so the new rows are ORed into
      // the lowest free entry without waiting for the write decision.
      if (entry_select[entry]) begin
        next_bank_rows[entry] |= valid_bank_rows;
        next_prefix_rows[entry] |= valid_prefix_rows;
        next_suffix_rows[entry] |= valid_suffix_rows;
      end
      next_bank_base[entry] = entry_write[entry] ? init_bank_base : bank_base[entry];
      next_bank_phase[entry] = entry_write[entry] ? init_bank_phase : bank_phase[entry];
    end
  end

endmodule
