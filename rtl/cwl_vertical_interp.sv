// Vertical interpolation stage

module cwl_vertical_interp
  import cwl_pkg::*;
#(
  localparam int HORIZONTAL_BITS = TAP_BITS + FRACTION_BITS
) (
  input  logic                                            clk,
  input  logic                                            reset,
  input  logic                                            scan_en,
  input  logic                                            advance,
  input  logic                                            horizontal_valid,
  input  logic [WINDOW_COLUMNS-1:0][HORIZONTAL_BITS-1:0] horizontal_values,
  input  logic [FRACTION_BITS-1:0]                        horizontal_fy,
  input  logic [3:0]                                      horizontal_index,
  input  logic [TAG_BITS-1:0]                             horizontal_tag,
  output logic                                            window_valid,
  output logic [WINDOW_COLUMNS-1:0][VALUE_BITS-1:0]       window_values,
  output logic [3:0]                                      window_row,
  output logic [TAG_BITS-1:0]                             window_tag
);

  localparam int DIFFERENCE_BITS = HORIZONTAL_BITS + 1;
  localparam int VERTICAL_BITS = HORIZONTAL_BITS + FRACTION_BITS;
  localparam int ROUNDING = 1 << (VERTICAL_BITS - VALUE_BITS - 1);
  localparam int DIGITS = (FRACTION_BITS + 2) / 2;

  logic [WINDOW_COLUMNS-1:0][DIFFERENCE_BITS-1:0] new_differences;
  logic [WINDOW_COLUMNS-1:0][HORIZONTAL_BITS-1:0] latest;
  logic [WINDOW_COLUMNS-1:0][DIFFERENCE_BITS-1:0] differences;
  logic [DIGITS-1:0]                              new_one;
  logic [DIGITS-1:0]                              new_two;
  logic [DIGITS-1:0]                              new_negative;
  logic [DIGITS-1:0]                              fy_one;
  logic [DIGITS-1:0]                              fy_two;
  logic [DIGITS-1:0]                              fy_negative;
  logic [WINDOW_COLUMNS-1:0][VERTICAL_BITS-1:0]   sums;
  logic                                           rows_clk;

  // Difference consecutive horizontal rows
  for (genvar column = 0; column < WINDOW_COLUMNS; column++) begin : g_difference
    cwl_prefix_adder #(
      .WIDTH(DIFFERENCE_BITS)
    ) u_subtract (
      .operand_a({horizontal_values[column][HORIZONTAL_BITS-1], horizontal_values[column]}),
      .operand_b(~{latest[column][HORIZONTAL_BITS-1], latest[column]}),
      .carry_in (1'b1),
      .sum      (new_differences[column])
    );
  end

  // Encode fy - 256 ahead of the register
  // The latest row is the addend and the fraction enters as fy - 256, so the
  // earlier row needs no register of its own. h0 * 256 + (h1 - h0) * fy equals
  // h1 * 256 + (h1 - h0) * (fy - 256).
  cwl_booth_encoder u_encoder (
    .multiplier({1'b1, horizontal_fy}),
    .one       (new_one),
    .two       (new_two),
    .negative  (new_negative)
  );

  // Register the latest row and the differences
  cwl_clock_gate u_rows_gate (
    .clk        (clk),
    .enable     (advance && horizontal_valid),
    .test_enable(scan_en),
    .gated_clk  (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    latest <= horizontal_values;
    differences <= new_differences;
    fy_one <= new_one;
    fy_two <= new_two;
    fy_negative <= new_negative;
    window_row <= horizontal_index - 1'b1;
    window_tag <= horizontal_tag;
  end

  // Skip row 0, which only starts a window
  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= horizontal_valid && horizontal_index != '0;
    end
  end

  // Interpolate between rows and round
  for (genvar column = 0; column < WINDOW_COLUMNS; column++) begin : g_mac
    cwl_booth_mac #(
      .MULTIPLICAND_BITS(DIFFERENCE_BITS),
      .RESULT_BITS      (VERTICAL_BITS),
      .ROUNDING         (ROUNDING)
    ) u_mac (
      .multiplicand  (differences[column]),
      .digit_one     (fy_one),
      .digit_two     (fy_two),
      .digit_negative(fy_negative),
      .addend        (latest[column]),
      .result        (sums[column])
    );

    assign window_values[column] = sums[column][VERTICAL_BITS-1 -: VALUE_BITS];
  end

endmodule
