// Carry-save 4:2 compressor

module cwl_compressor_4to2 (
  input  logic in_a,
  input  logic in_b,
  input  logic in_c,
  input  logic in_d,
  input  logic carry_in,
  output logic sum,
  output logic carry,
  output logic carry_out
);

  logic pair_low;
  logic pair_high;
  logic parity;

  // Pair the inputs
  assign pair_low = in_a ^ in_b;
  assign pair_high = in_c ^ in_d;
  assign parity = pair_low ^ pair_high;

  // Keep carry_out independent of carry_in so a row never ripples
  assign carry_out = pair_low ? in_c : in_a;

  // Add the neighbour carry
  assign sum = parity ^ carry_in;
  assign carry = parity ? carry_in : in_d;

endmodule
