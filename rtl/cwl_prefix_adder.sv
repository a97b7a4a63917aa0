// Kogge-Stone carry-propagate adder

module cwl_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] operand_a,
  input  logic [WIDTH-1:0] operand_b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // Form bit generate and propagate
  // The carry-in is folded into bit 0 so the prefix tree needs no extra column.
  assign half_sum = operand_a ^ operand_b;
  assign generate_level[0][0] = (operand_a[0] & operand_b[0])
                                | (half_sum[0] & carry_in);
  assign generate_level[0][WIDTH-1:1] = operand_a[WIDTH-1:1] & operand_b[WIDTH-1:1];
  assign propagate_level[0] = half_sum;

  // Combine spans of doubling length
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position < SPAN) begin : g_pass
        assign generate_level[level+1][position] = generate_level[level][position];
        assign propagate_level[level+1][position] = propagate_level[level][position];
      end else begin : g_combine
        assign generate_level[level+1][position] = generate_level[level][position]
          | (propagate_level[level][position] & generate_level[level][position-SPAN]);
        assign propagate_level[level+1][position] = propagate_level[level][position]
          & propagate_level[level][position-SPAN];
      end
    end
  end

  // Form the sum from the carries
  assign carry = {generate_level[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carry;

endmodule
