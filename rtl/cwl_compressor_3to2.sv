// Carry-save 3:2 compressor

module cwl_compressor_3to2 (
  input  logic in_a,
  input  logic in_b,
  input  logic in_c,
  output logic sum,
  output logic carry
);

  logic partial;

  assign partial = in_a ^ in_b;
  assign sum = partial ^ in_c;
  assign carry = partial ? in_c : in_a;

endmodule
