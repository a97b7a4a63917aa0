// Request buffer

module cwl_request_buffer
  import cwl_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                req_valid,
  input  logic [REQ_BITS-1:0]                 req_data,
  output logic                                req_credit,
  output logic                                candidate_valid,
  output logic [REQ_BITS-1:0]                 candidate_data,
  output logic                                candidate_blocked,
  input  logic [FILL_HELD-1:0]                held_valid,
  input  logic [FILL_HELD-1:0][SLOT_BITS-1:0] held_slot,
  input  logic                                admit
);

  localparam int DEPTH = REQ_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int SLOT_LSB = REQ_BITS - TAG_BITS - SLOT_BITS;

  logic                            input_valid;
  logic [REQ_BITS-1:0]             input_data;
  logic                            credit;
  logic [DEPTH-1:0][REQ_BITS-1:0]  entries;
  logic [POINTER_BITS-1:0]         write_pointer;
  logic [POINTER_BITS-1:0]         read_pointer;
  logic [POINTER_BITS:0]           count;
  logic                            not_empty;
  logic                            full;
  logic                            push;
  logic                            pop;
  logic [DEPTH-1:0]                entry_blocked;
  logic                            input_blocked;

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

  // Offer the oldest request, bypassing an empty buffer
  assign not_empty = count != 0;
  assign full = count == (POINTER_BITS + 1)'(DEPTH);
  assign candidate_valid = not_empty || input_valid;
  assign candidate_data = not_empty ? entries[read_pointer] : input_data;

  assign pop = admit && not_empty;
  assign push = input_valid && !(admit && !not_empty) && !full;

  // Load the next free entry with every input, taken at once or not. Its
  // clock gate then waits for no admit decision, which arrives too late for
  // the gate's early clock; an input taken at once leaves the entry free.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic gated_clk;

    cwl_clock_gate u_gate (
      .clk        (clk),
      .enable     (input_valid && !full && write_pointer == POINTER_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entries[entry] <= input_data;
    end
  end

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // Match every entry's slot against the buffered fills, then select the
  // candidate's match. The compares start from registers, so the head
  // select and the slot's other loads stay off the admit decision.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_blocked[entry] = 1'b0;
      for (int fill = 0; fill < FILL_HELD; fill++) begin
        entry_blocked[entry] |= held_valid[fill] && held_slot[fill] == entries[entry][SLOT_LSB +: SLOT_BITS];
      end
    end
    input_blocked = 1'b0;
    for (int fill = 0; fill < FILL_HELD; fill++) begin
      input_blocked |= held_valid[fill] && held_slot[fill] == input_data[SLOT_LSB +: SLOT_BITS];
    end
  end

  assign candidate_blocked = not_empty ? entry_blocked[read_pointer] : input_blocked;

  // Check the credit protocol
  assert property (@(posedge clk) disable iff (reset || scan_en) !(input_valid && !(admit && !not_empty) && full && !pop));

endmodule
