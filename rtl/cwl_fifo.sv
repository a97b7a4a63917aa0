// Register FIFO

module cwl_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic             full,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    write_enable;
  logic                    pop_enable;

  assign write_enable = push && !full;
  assign pop_enable = pop && not_empty;
  assign not_empty = count != 0;
  assign full = count == (POINTER_BITS + 1)'(DEPTH);
  assign head_data = entries[read_pointer];

  // Gate each entry's clock on its own write
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    cwl_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable && write_pointer == POINTER_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_data;
    end

    assign entries[entry] = stored;
  end

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop_enable) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(write_enable) - (POINTER_BITS + 1)'(pop_enable);
    end
  end

endmodule
