// Returned row reorder buffer

module cwl_reorder
  import cwl_pkg::*;
#(
  localparam int PAYLOAD_BITS = TAPS_PER_ROW * TAP_BITS + 2 * FRACTION_BITS
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    ret_valid,
  input  logic [RET_BITS-1:0]     ret_data,
  input  logic                    advance,
  output logic                    row_load,
  output logic [PAYLOAD_BITS-1:0] row_payload,
  output logic [3:0]              row_index,
  output logic [TAG_BITS-1:0]     row_tag
);

  localparam int ENTRIES = TAGS * ROWS_PER_QUERY;
  localparam int ENTRY_BITS = 6;
  localparam int HIGH_BITS = PAYLOAD_BITS - 64;

  logic [TAG_BITS-1:0]     arrival_tag;
  logic [3:0]              arrival_index;
  logic [ENTRY_BITS-1:0]   arrival_entry;
  logic                    written_valid;
  logic [TAG_BITS-1:0]     written_tag;
  logic [3:0]              written_index;
  logic [PAYLOAD_BITS-1:0] written_payload;
  logic                    written_clk;
  logic [ENTRIES-1:0]      present;
  logic [ENTRY_BITS-1:0]   read_entry;
  logic [3:0]              read_index;
  logic [TAG_BITS-1:0]     read_tag;
  logic                    read_pending;
  logic [ENTRY_BITS-1:0]   pending_entry;
  logic [3:0]              pending_index;
  logic [TAG_BITS-1:0]     pending_tag;
  logic                    arrival_match;
  logic                    written_match;
  logic                    take_arrival;
  logic                    take_written;
  logic                    issue_read;
  logic                    claim;
  logic                    regfile_read;
  logic [ENTRY_BITS-1:0]   regfile_address;
  logic [63:0]             regfile_low_data;
  logic [63:0]             regfile_high_data;
  logic [PAYLOAD_BITS-1:0] regfile_payload;

  // Locate the arriving row
  assign arrival_tag = ret_data[RET_BITS-1 -: TAG_BITS];
  assign arrival_index = ret_data[RET_BITS-TAG_BITS-1 -: 4];
  assign arrival_entry = ENTRY_BITS'(arrival_tag) * ENTRY_BITS'(ROWS_PER_QUERY)
                         + ENTRY_BITS'(arrival_index);

  // Store every arriving row
  cwl_regfile_64x64 u_regfile_low (
    .clk          (clk),
    .write        (ret_valid),
    .write_address(arrival_entry),
    .write_data   (ret_data[63:0]),
    .read         (regfile_read),
    .read_address (regfile_address),
    .read_data    (regfile_low_data)
  );

  cwl_regfile_64x64 u_regfile_high (
    .clk          (clk),
    .write        (ret_valid),
    .write_address(arrival_entry),
    .write_data   ({{(64-HIGH_BITS){1'b0}}, ret_data[PAYLOAD_BITS-1:64]}),
    .read         (regfile_read),
    .read_address (regfile_address),
    .read_data    (regfile_high_data)
  );

  assign regfile_payload = {regfile_high_data[HIGH_BITS-1:0], regfile_low_data};

  // Hold the row written last
  // A row that arrives while a read is in flight is taken from here in the
  // next cycle, which saves the cycle that a read of the register file costs.
  cwl_clock_gate u_written_gate (
    .clk        (clk),
    .enable     (ret_valid),
    .test_enable(scan_en),
    .gated_clk  (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_tag <= arrival_tag;
    written_index <= arrival_index;
    written_payload <= ret_data[PAYLOAD_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= ret_valid;
    end
  end

  // Choose the source of the next row
  assign arrival_match = ret_valid && arrival_tag == read_tag && arrival_index == read_index;
  assign written_match = written_valid && written_tag == read_tag && written_index == read_index;
  assign take_arrival = !read_pending && arrival_match;
  assign take_written = !read_pending && !arrival_match && written_match;
  assign issue_read = present[read_entry] && (read_pending || !written_match);
  assign claim = advance && (take_arrival || take_written || issue_read);

  // Read the next row, or repeat the pending read while stalled
  assign regfile_read = advance ? issue_read : read_pending;
  assign regfile_address = advance ? read_entry : pending_entry;

  // Deliver one row to the interpolator
  assign row_load = advance && (read_pending || take_arrival || take_written);

  always_comb begin
    if (read_pending) begin
      row_payload = regfile_payload;
      row_index = pending_index;
      row_tag = pending_tag;
    end else if (arrival_match) begin
      row_payload = ret_data[PAYLOAD_BITS-1:0];
      row_index = read_index;
      row_tag = read_tag;
    end else begin
      row_payload = written_payload;
      row_index = read_index;
      row_tag = read_tag;
    end
  end

  // Track present rows
  // A row taken in its arrival cycle sets and clears the same bit, and the
  // clear wins.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (reset) begin
        present[entry] <= 1'b0;
      end else if (claim && read_entry == ENTRY_BITS'(entry)) begin
        present[entry] <= 1'b0;
      end else if (ret_valid && arrival_entry == ENTRY_BITS'(entry)) begin
        present[entry] <= 1'b1;
      end
    end
  end

  // Step through rows 0 to 9 of each tag in rotation
  always_ff @(posedge clk) begin
    if (reset) begin
      read_entry <= '0;
      read_index <= '0;
      read_tag <= '0;
    end else if (claim) begin
      if (read_index == 4'(ROWS_PER_QUERY - 1)) begin
        read_index <= '0;
        read_tag <= (read_tag == TAG_BITS'(TAGS - 1)) ? '0 : read_tag + 1'b1;
      end else begin
        read_index <= read_index + 1'b1;
      end
      read_entry <= (read_entry == ENTRY_BITS'(ENTRIES - 1)) ? '0 : read_entry + 1'b1;
    end
  end

  // Remember the read in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else if (advance) begin
      read_pending <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pending_entry <= read_entry;
      pending_index <= read_index;
      pending_tag <= read_tag;
    end
  end

endmodule
