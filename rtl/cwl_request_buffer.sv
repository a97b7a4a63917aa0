// Request buffer

module cwl_request_buffer
  import cwl_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    req_valid,
  input  logic [REQ_BITS-1:0]     req_data,
  output logic                    req_credit,
  output logic                    candidate_valid,
  output logic [REQ_BITS-1:0]     candidate_data,
  output logic                    candidate_blocked,
  input  logic [2**SLOT_BITS-1:0] busy_slots,
  input  logic                    admit
);

  localparam int SLOT_LSB = REQ_BITS - TAG_BITS - SLOT_BITS;

  logic                               input_valid;
  logic [REQ_BITS-1:0]                input_data;
  logic                               credit;
  logic                               fifo_not_empty;
  logic                               fifo_full;
  logic [REQ_BITS-1:0]                fifo_head;
  logic                               push;
  logic                               pop;
  logic [REQ_DEPTH-1:0][REQ_BITS-1:0] fifo_entries;
  logic [$clog2(REQ_DEPTH)-1:0]       fifo_head_pointer;
  logic [REQ_DEPTH-1:0]               entry_blocked;
  logic                               input_blocked;

  assign req_credit = credit;

  // Register the inputs
  always_ff @(posedge clk) begin
    input_valid <= req_valid;
    input_data <= req_data;
  end

  // Return a credit for each admitted request
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= admit;
    end
  end

  // Offer the oldest request, bypassing an empty FIFO
  assign candidate_valid = fifo_not_empty || input_valid;
  assign candidate_data = fifo_not_empty ? fifo_head : input_data;

  assign pop = admit && fifo_not_empty;
  assign push = input_valid && !(admit && !fifo_not_empty);

  cwl_fifo #(
    .WIDTH(REQ_BITS),
    .DEPTH(REQ_DEPTH)
  ) u_fifo (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (push),
    .push_data   (input_data),
    .pop         (pop),
    .not_empty   (fifo_not_empty),
    .full        (fifo_full),
    .head_data   (fifo_head),
    .entry_data  (fifo_entries),
    .head_pointer(fifo_head_pointer)
  );

  // Look up the slot of every entry in the busy mask, then select the
  // candidate's. This keeps the head select and the slot's other loads off
  // the path into the admit decision and the entry clock gates.
  always_comb begin
    for (int entry = 0; entry < REQ_DEPTH; entry++) begin
      entry_blocked[entry] = busy_slots[fifo_entries[entry][SLOT_LSB +: SLOT_BITS]];
    end
  end

  assign input_blocked = busy_slots[input_data[SLOT_LSB +: SLOT_BITS]];
  assign candidate_blocked = fifo_not_empty ? entry_blocked[fifo_head_pointer] : input_blocked;

  // Check the credit protocol
  assert property (@(posedge clk) disable iff (reset) !(push && fifo_full && !pop));

endmodule
