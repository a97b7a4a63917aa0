// Window merge

module cwl_window_merge
  import cwl_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              port_reset,
  input  logic                              scan_en,

  // window rows from the lanes
  input  logic [LEVELS-1:0]                 row_valid,
  input  logic [LEVELS-1:0][ROW_BITS-1:0]   row_data,
  output logic [LEVELS-1:0]                 row_credit,

  // tags shared with the query unit
  input  logic                              allocate,
  input  logic [TAG_BITS-1:0]               allocate_tag,
  input  logic [SLOT_BITS-1:0]              allocate_slot,
  output logic                              tag_release,

  // window port
  output logic                              window_valid,
  input  logic                              window_ready,
  output logic [WINDOW_BITS-1:0]            window_data
);

  localparam int ROW_NUMBER_BITS = 4;
  localparam int OUTPUT_DEPTH = 2;

  logic [LEVELS-1:0]                 input_valid;
  logic [LEVELS-1:0][ROW_BITS-1:0]   input_data;
  logic [LEVELS-1:0]                 buffer_not_empty;
  logic [LEVELS-1:0]                 buffer_full;
  logic [LEVELS-1:0][ROW_BITS-1:0]   buffer_head;
  logic [LEVELS-1:0]                 buffer_push;
  logic [LEVELS-1:0]                 buffer_pop;
  logic [LEVELS-1:0]                 head_valid;
  logic [LEVELS-1:0][ROW_BITS-1:0]   head;

  logic [TAG_BITS-1:0]               head_tag [LEVELS];
  logic [ROW_NUMBER_BITS-1:0]        head_row [LEVELS];
  logic [SLOT_BITS-1:0]              slot_table [TAGS];
  logic                              merge;
  logic [WINDOW_BITS-1:0]            beat;

  logic [OUTPUT_DEPTH-1:0]           entry_enable;
  logic [OUTPUT_DEPTH-1:0]           entry_clk;
  logic [WINDOW_BITS-1:0]            entry_data [OUTPUT_DEPTH];
  logic                              write_pointer;
  logic                              read_pointer;
  logic                              output_full;
  logic                              window_pop;

  // Register the rows and buffer those that cannot merge at once
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= '0;
    end else begin
      input_valid <= row_valid;
    end
    input_data <= row_data;
  end

  for (genvar lane = 0; lane < LEVELS; lane++) begin : g_lane
    cwl_fifo #(
      .WIDTH(ROW_BITS),
      .DEPTH(ROW_DEPTH)
    ) u_buffer (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (buffer_push[lane]),
      .push_data (input_data[lane]),
      .pop       (buffer_pop[lane]),
      .not_empty (buffer_not_empty[lane]),
      .full      (buffer_full[lane]),
      .head_data (buffer_head[lane])
    );

    assign head_valid[lane] = buffer_not_empty[lane] || input_valid[lane];
    assign head[lane] = buffer_not_empty[lane] ? buffer_head[lane] : input_data[lane];
    assign buffer_pop[lane] = merge && buffer_not_empty[lane];
    assign buffer_push[lane] = input_valid[lane] && !(merge && !buffer_not_empty[lane]);
    assign head_tag[lane] = head[lane][ROW_BITS-1 -: TAG_BITS];
    assign head_row[lane] = head[lane][ROW_BITS-TAG_BITS-1 -: ROW_NUMBER_BITS];
  end

  // Record the slot of every tag
  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_table[allocate_tag] <= allocate_slot;
    end
  end

  // Merge one row of every level into a beat. The lanes send rows in tag
  // rotation and row order, so four heads that are present hold the same row of
  // the oldest tag. A row merges straight from the input register when its
  // buffer is empty, which keeps the credit round trip to four cycles.
  assign merge = (&head_valid) && !output_full;

  always_comb begin
    beat[WINDOW_BITS-1 -: SLOT_BITS] = slot_table[head_tag[0]];
    beat[WINDOW_BITS-SLOT_BITS-1 -: ROW_NUMBER_BITS] = head_row[0];
    for (int level = 0; level < LEVELS; level++) begin
      beat[LEVEL_ROW_BITS*level +: LEVEL_ROW_BITS] = head[level][LEVEL_ROW_BITS-1:0];
    end
  end

  // Return credits and free the tag once its last row is in the output buffer,
  // when the lanes no longer hold anything of it
  always_ff @(posedge clk) begin
    if (reset) begin
      row_credit <= '0;
      tag_release <= 1'b0;
    end else begin
      row_credit <= {LEVELS{merge}};
      tag_release <= merge && head_row[0] == ROW_NUMBER_BITS'(WINDOW_ROWS - 1);
    end
  end

  // Write the beat into the output buffer
  for (genvar index = 0; index < OUTPUT_DEPTH; index++) begin : g_entry
    logic [WINDOW_BITS-1:0] entry;

    assign entry_enable[index] = merge && write_pointer == index;
    assign entry_data[index] = entry;

    cwl_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_enable[index]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      entry <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
    end else if (merge) begin
      write_pointer <= !write_pointer;
    end
  end

  // Track the output buffer from window_ready. The port input reaches only
  // these three flops, so the merge waits for a free entry instead of writing
  // into a full buffer while its head leaves.
  assign window_pop = window_valid && window_ready;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      window_valid <= 1'b0;
      output_full <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      window_valid <= merge || output_full || (window_valid && !window_ready);
      output_full <= !window_pop && (output_full || (window_valid && merge));
      read_pointer <= read_pointer ^ window_pop;
    end
  end

  assign window_data = read_pointer ? entry_data[1] : entry_data[0];

  // Check that the four heads agree on tag and row
  for (genvar lane = 1; lane < LEVELS; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (reset || scan_en)
      !(&head_valid) || head_tag[lane] == head_tag[0] && head_row[lane] == head_row[0]);
  end

  assert property (@(posedge clk) disable iff (reset || scan_en)
    !(&head_valid) || head_tag[0] < TAG_BITS'(TAGS) && head_row[0] < ROW_NUMBER_BITS'(WINDOW_ROWS));

  // Check the credit protocol
  assert property (@(posedge clk) disable iff (reset || scan_en) (buffer_push & buffer_full) == '0);

endmodule
