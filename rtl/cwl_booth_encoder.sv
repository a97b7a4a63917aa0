// Radix-4 Booth multiplier encoder

module cwl_booth_encoder
  import cwl_pkg::*;
#(
  localparam int DIGITS = (FRACTION_BITS + 2) / 2
) (
  input  logic signed [FRACTION_BITS:0] multiplier,
  output logic [DIGITS-1:0]             one,
  output logic [DIGITS-1:0]             two,
  output logic [DIGITS-1:0]             negative
);

  logic [FRACTION_BITS+2:0] extended;

  // Extend the sign and append the implicit zero
  assign extended = {multiplier[FRACTION_BITS], multiplier, 1'b0};

  // Encode each overlapping group of three bits
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] group_bits;

    assign group_bits = extended[2*digit+2:2*digit];
    assign one[digit] = group_bits[1] ^ group_bits[0];
    assign two[digit] = (group_bits[2] & ~group_bits[1] & ~group_bits[0])
                        | (~group_bits[2] & group_bits[1] & group_bits[0]);
    assign negative[digit] = group_bits[2];
  end

endmodule
