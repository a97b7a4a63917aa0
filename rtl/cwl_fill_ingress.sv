// Fill ingress and write buffer

module cwl_fill_ingress
  import cwl_pkg::*;
  import cwl_bank_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  fill_valid,
  output logic                                  fill_ready,
  input  logic [FILL_ADDR_BITS-1:0]             fill_addr,
  input  logic [FILL_DATA_BITS-1:0]             fill_data,
  output logic                                  write_request,
  output logic [BANKS-1:0]                      write_bank,
  output logic                                  write_half,
  output logic [7:0]                            write_address,
  input  logic                                  write_accept,
  output logic [FILL_DATA_BITS-1:0]             write_data,
  output logic [FILL_HELD-1:0]                  held_valid,
  output logic [FILL_HELD-1:0][SLOT_BITS-1:0]   held_slot
);

  localparam int DEPTH = FILL_HELD - 2;
  localparam int FILL_BITS = FILL_ADDR_BITS + FILL_DATA_BITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                                  ready;
  logic                                  offered_valid;
  logic                                  offered_ready;
  logic                                  input_valid;
  logic [FILL_ADDR_BITS-1:0]             input_addr;
  logic [FILL_DATA_BITS-1:0]             input_data;
  logic [DEPTH-1:0]                      queued_valid;
  logic [DEPTH-1:0][SLOT_BITS-1:0]       queued_slot;
  logic                                  pending_valid;
  logic [FILL_ADDR_BITS-1:0]             pending_addr;
  logic [FILL_DATA_BITS-1:0]             pending_data;

  logic                                  fifo_not_empty;
  logic                                  fifo_full;
  logic [FILL_BITS-1:0]                  fifo_head;
  logic                                  pending_load;
  logic [DEPTH-1:0]                      queued_valid_next;
  logic [DEPTH-1:0][SLOT_BITS-1:0]       queued_slot_next;
  logic [DEPTH-1:0]                      queued_first_free;
  logic [COUNT_BITS-1:0]                 queued_count_next;
  logic                                  pending_clk;
  logic                                  write_clk;
  logic [SLOT_BITS-1:0]                  pending_slot;
  logic [1:0]                            pending_level;
  logic [3:0]                            pending_row;
  logic [1:0]                            pending_bank;

  // Hold ready low from the first edge of reset on
  assign fill_ready = reset ? 1'b0 : ready;

  // Register the inputs
  always_ff @(posedge clk) begin
    offered_valid <= fill_valid;
    input_addr <= fill_addr;
    input_data <= fill_data;
  end

  // Queue fills in order
  cwl_fifo #(
    .WIDTH(FILL_BITS),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .push     (input_valid),
    .push_data({input_addr, input_data}),
    .pop      (pending_load),
    .not_empty(fifo_not_empty),
    .full     (fifo_full),
    .head_data(fifo_head)
  );

  assign pending_load = fifo_not_empty && (!pending_valid || write_accept);

  // Track the slots held in the FIFO
  always_comb begin
    queued_valid_next = queued_valid;
    queued_slot_next = queued_slot;
    if (pending_load) begin
      queued_valid_next = {1'b0, queued_valid[DEPTH-1:1]};
      queued_slot_next = {queued_slot[DEPTH-1], queued_slot[DEPTH-1:1]};
    end
    queued_first_free = ~queued_valid_next & {queued_valid_next[DEPTH-2:0], 1'b1};
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (input_valid && queued_first_free[entry]) begin
        queued_valid_next[entry] = 1'b1;
        queued_slot_next[entry] = input_addr[FILL_ADDR_BITS-1 -: SLOT_BITS];
      end
    end
  end

  always_comb begin
    queued_count_next = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      queued_count_next = queued_count_next + COUNT_BITS'(queued_valid_next[entry]);
    end
  end

  // Take the fill offered at the last edge
  assign input_valid = offered_valid && offered_ready;

  // Keep room for the fill that may arrive at this edge and the next

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      offered_ready <= 1'b0;
      queued_valid <= '0;
      pending_valid <= 1'b0;
    end else begin
      ready <= queued_count_next + COUNT_BITS'(fill_ready) <= COUNT_BITS'(DEPTH - 1);
      offered_ready <= fill_ready;
      queued_valid <= queued_valid_next;
      pending_valid <= pending_load || (pending_valid && !write_accept);
    end
  end

  always_ff @(posedge clk) begin
    queued_slot <= queued_slot_next;
  end

  // Load the pending write register
  cwl_clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (pending_load),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    {pending_addr, pending_data} <= fifo_head;
  end

  // Decode the target SRAM
  assign pending_slot = pending_addr[FILL_ADDR_BITS-1 -: SLOT_BITS];
  assign pending_level = pending_addr[5:4];
  assign pending_row = pending_addr[3:0];
  assign pending_bank = bank_of(pending_row, pending_level, pending_slot[1:0]);

  assign write_request = pending_valid;
  assign write_half = pending_slot[4];
  assign write_address = {pending_slot[3:0], pending_level, pending_row[3:2]};

  always_comb begin
    write_bank = '0;
    write_bank[pending_bank] = 1'b1;
  end

  // Hold the write data for the SRAM edge
  cwl_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_accept),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= pending_data;
  end

  // List the slot of every buffered fill
  assign held_valid = {pending_valid, queued_valid, input_valid};
  assign held_slot = {pending_slot, queued_slot, input_addr[FILL_ADDR_BITS-1 -: SLOT_BITS]};

  // Check the queue against the FIFO
  assert property (@(posedge clk) disable iff (reset || scan_en) !(input_valid && fifo_full && !pending_load));
  assert property (@(posedge clk) disable iff (reset || scan_en) fifo_not_empty == queued_valid[0]);

endmodule
