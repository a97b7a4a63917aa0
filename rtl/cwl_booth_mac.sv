// Booth multiply-add with a carry-save tree

module cwl_booth_mac #(
  parameter int MULTIPLICAND_BITS = 9,
  parameter int RESULT_BITS = 16,
  parameter int ROUNDING = 0,
  localparam int SHIFT = cwl_pkg::FRACTION_BITS,
  localparam int DIGITS = (SHIFT + 2) / 2
) (
  input  logic signed [MULTIPLICAND_BITS-1:0]   multiplicand,
  input  logic [DIGITS-1:0]                     digit_one,
  input  logic [DIGITS-1:0]                     digit_two,
  input  logic [DIGITS-1:0]                     digit_negative,
  input  logic signed [RESULT_BITS-SHIFT-1:0]   addend,
  output logic signed [RESULT_BITS-1:0]         result
);

  localparam int ROW_BITS = MULTIPLICAND_BITS + 1;

  // Each row keeps its sign bit inverted, which adds 2^(ROW_BITS-1) per row.
  // The sum of those offsets is taken back here with the rounding term, so no
  // row needs sign extension. ROUNDING must have no bits below ROW_BITS - 1.
  localparam logic [RESULT_BITS-1:0] CORRECTION =
    RESULT_BITS'(ROUNDING - (((4 ** DIGITS) - 1) / 3) * (2 ** (ROW_BITS - 1)));

  logic [ROW_BITS:0]      extended_multiplicand;
  logic [ROW_BITS-1:0]    selected [DIGITS];
  logic [RESULT_BITS-1:0] rows [DIGITS+2];
  logic [RESULT_BITS-1:0] first_sum;
  logic [RESULT_BITS-1:0] first_carry;
  logic [RESULT_BITS-1:0] first_carry_out;
  logic [RESULT_BITS-1:0] first_carry_in;
  logic [RESULT_BITS-1:0] second_sum;
  logic [RESULT_BITS-1:0] second_carry;
  logic [RESULT_BITS-1:0] final_sum;
  logic [RESULT_BITS-1:0] final_carry;
  logic [RESULT_BITS-1:0] final_carry_out;
  logic [RESULT_BITS-1:0] final_carry_in;
  logic [RESULT_BITS-1:0] shifted_first_carry;
  logic [RESULT_BITS-1:0] shifted_second_carry;
  logic [RESULT_BITS-1:0] shifted_final_carry;

  // Extend the multiplicand for doubling
  assign extended_multiplicand = {multiplicand[MULTIPLICAND_BITS-1], multiplicand, 1'b0};

  // Build one partial product row per encoded digit
  // The rows follow the modified Booth scheme of "A Design of 16 x 16-bit
  // Redundant Binary MAC Using 0.25 um CMOS Technology" (Section III), and the
  // reduction to one adder follows "Design of An Efficient (m, 3)-Adder Circuit
  // for Implementation of High-Performance Multipliers" (Section II).
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    // Select the multiple and complement it
    for (genvar position = 0; position < ROW_BITS; position++) begin : g_select
      assign selected[digit][position] =
        ((digit_one[digit] & extended_multiplicand[position+1])
         | (digit_two[digit] & extended_multiplicand[position]))
        ^ digit_negative[digit];
    end

    // Place the row with its sign bit inverted
    for (genvar column = 0; column < RESULT_BITS; column++) begin : g_place
      if (column < 2 * digit || column >= 2 * digit + ROW_BITS) begin : g_empty
        assign rows[digit][column] = 1'b0;
      end else if (column == 2 * digit + ROW_BITS - 1) begin : g_sign
        assign rows[digit][column] = ~selected[digit][column-2*digit];
      end else begin : g_magnitude
        assign rows[digit][column] = selected[digit][column-2*digit];
      end
    end
  end

  // Merge the addend with the low negation bits
  for (genvar column = 0; column < RESULT_BITS; column++) begin : g_addend
    if (column >= SHIFT) begin : g_value
      assign rows[DIGITS][column] = addend[column-SHIFT];
    end else if (column % 2 == 0) begin : g_negative
      assign rows[DIGITS][column] = digit_negative[column/2];
    end else begin : g_empty
      assign rows[DIGITS][column] = 1'b0;
    end
  end

  // Merge the correction with the top negation bit
  for (genvar column = 0; column < RESULT_BITS; column++) begin : g_correction
    if (column == SHIFT) begin : g_negative
      assign rows[DIGITS+1][column] = digit_negative[DIGITS-1];
    end else begin : g_constant
      assign rows[DIGITS+1][column] = CORRECTION[column];
    end
  end

  // Reduce rows 0 to 3 with 4:2 compressors
  assign first_carry_in = {first_carry_out[RESULT_BITS-2:0], 1'b0};

  for (genvar column = 0; column < RESULT_BITS; column++) begin : g_first
    cwl_compressor_4to2 u_compressor (
      .in_a     (rows[0][column]),
      .in_b     (rows[1][column]),
      .in_c     (rows[2][column]),
      .in_d     (rows[3][column]),
      .carry_in (first_carry_in[column]),
      .sum      (first_sum[column]),
      .carry    (first_carry[column]),
      .carry_out(first_carry_out[column])
    );
  end

  // Reduce rows 4 to 6 with 3:2 compressors
  for (genvar column = 0; column < RESULT_BITS; column++) begin : g_second
    cwl_compressor_3to2 u_compressor (
      .in_a (rows[DIGITS-1][column]),
      .in_b (rows[DIGITS][column]),
      .in_c (rows[DIGITS+1][column]),
      .sum  (second_sum[column]),
      .carry(second_carry[column])
    );
  end

  // Reduce the four remaining rows
  assign shifted_first_carry = {first_carry[RESULT_BITS-2:0], 1'b0};
  assign shifted_second_carry = {second_carry[RESULT_BITS-2:0], 1'b0};
  assign final_carry_in = {final_carry_out[RESULT_BITS-2:0], 1'b0};

  for (genvar column = 0; column < RESULT_BITS; column++) begin : g_final
    cwl_compressor_4to2 u_compressor (
      .in_a     (first_sum[column]),
      .in_b     (shifted_first_carry[column]),
      .in_c     (second_sum[column]),
      .in_d     (shifted_second_carry[column]),
      .carry_in (final_carry_in[column]),
      .sum      (final_sum[column]),
      .carry    (final_carry[column]),
      .carry_out(final_carry_out[column])
    );
  end

  // Add the last two rows
  assign shifted_final_carry = {final_carry[RESULT_BITS-2:0], 1'b0};

  cwl_prefix_adder #(
    .WIDTH(RESULT_BITS)
  ) u_adder (
    .operand_a(final_sum),
    .operand_b(shifted_final_carry),
    .carry_in (1'b0),
    .sum      (result)
  );

endmodule
