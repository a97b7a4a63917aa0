// Horizontal interpolation stage

module cwl_horizontal_interp
  import cwl_pkg::*;
#(
  localparam int PAYLOAD_BITS = TAPS_PER_ROW * TAP_BITS + 2 * FRACTION_BITS,
  localparam int HORIZONTAL_BITS = TAP_BITS + FRACTION_BITS
) (
  input  logic                                            clk,
  input  logic                                            reset,
  input  logic                                            scan_en,
  input  logic                                            advance,
  input  logic                                            row_load,
  input  logic [PAYLOAD_BITS-1:0]                         row_payload,
  input  logic [3:0]                                      row_index,
  input  logic [TAG_BITS-1:0]                             row_tag,
  output logic                                            horizontal_valid,
  output logic [WINDOW_COLUMNS-1:0][HORIZONTAL_BITS-1:0] horizontal_values,
  output logic [FRACTION_BITS-1:0]                        horizontal_fy,
  output logic [3:0]                                      horizontal_index,
  output logic [TAG_BITS-1:0]                             horizontal_tag
);

  localparam int DIFFERENCE_BITS = TAP_BITS + 1;
  localparam int DIGITS = (FRACTION_BITS + 2) / 2;

  logic [WINDOW_COLUMNS-1:0][DIFFERENCE_BITS-1:0] new_differences;
  logic [WINDOW_COLUMNS-1:0][TAP_BITS-1:0]        taps;
  logic [WINDOW_COLUMNS-1:0][DIFFERENCE_BITS-1:0] differences;
  logic [DIGITS-1:0]                              new_one;
  logic [DIGITS-1:0]                              new_two;
  logic [DIGITS-1:0]                              new_negative;
  logic [DIGITS-1:0]                              fx_one;
  logic [DIGITS-1:0]                              fx_two;
  logic [DIGITS-1:0]                              fx_negative;
  logic [FRACTION_BITS-1:0]                       fy;
  logic [3:0]                                     index;
  logic [TAG_BITS-1:0]                            tag;
  logic                                           taps_valid;
  logic [WINDOW_COLUMNS-1:0][HORIZONTAL_BITS-1:0] products;
  logic                                           taps_clk;
  logic                                           products_clk;

  // Difference neighbouring taps
  for (genvar column = 0; column < WINDOW_COLUMNS; column++) begin : g_difference
    cwl_prefix_adder #(
      .WIDTH(DIFFERENCE_BITS)
    ) u_subtract (
      .operand_a({row_payload[TAP_BITS*(column+1)+TAP_BITS-1], row_payload[TAP_BITS*(column+1) +: TAP_BITS]}),
      .operand_b(~{row_payload[TAP_BITS*column+TAP_BITS-1], row_payload[TAP_BITS*column +: TAP_BITS]}),
      .carry_in (1'b1),
      .sum      (new_differences[column])
    );
  end

  // Encode fx ahead of the register to shorten the multiply-add
  cwl_booth_encoder u_encoder (
    .multiplier({1'b0, row_payload[TAPS_PER_ROW*TAP_BITS +: FRACTION_BITS]}),
    .one       (new_one),
    .two       (new_two),
    .negative  (new_negative)
  );

  // Register taps and differences
  cwl_clock_gate u_taps_gate (
    .clk        (clk),
    .enable     (row_load),
    .test_enable(scan_en),
    .gated_clk  (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    taps <= row_payload[WINDOW_COLUMNS*TAP_BITS-1:0];
    differences <= new_differences;
    fx_one <= new_one;
    fx_two <= new_two;
    fx_negative <= new_negative;
    fy <= row_payload[TAPS_PER_ROW*TAP_BITS+FRACTION_BITS +: FRACTION_BITS];
    index <= row_index;
    tag <= row_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taps_valid <= 1'b0;
    end else if (advance) begin
      taps_valid <= row_load;
    end
  end

  // Interpolate between neighbouring taps
  for (genvar column = 0; column < WINDOW_COLUMNS; column++) begin : g_mac
    cwl_booth_mac #(
      .MULTIPLICAND_BITS(DIFFERENCE_BITS),
      .RESULT_BITS      (HORIZONTAL_BITS),
      .ROUNDING         (0)
    ) u_mac (
      .multiplicand  (differences[column]),
      .digit_one     (fx_one),
      .digit_two     (fx_two),
      .digit_negative(fx_negative),
      .addend        (taps[column]),
      .result        (products[column])
    );
  end

  // Register the horizontal row
  cwl_clock_gate u_products_gate (
    .clk        (clk),
    .enable     (advance && taps_valid),
    .test_enable(scan_en),
    .gated_clk  (products_clk)
  );

  always_ff @(posedge products_clk) begin
    horizontal_values <= products;
    horizontal_fy <= fy;
    horizontal_index <= index;
    horizontal_tag <= tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      horizontal_valid <= 1'b0;
    end else if (advance) begin
      horizontal_valid <= taps_valid;
    end
  end

endmodule
