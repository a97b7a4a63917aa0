// Tap extraction

module cwl_tap_extract
  import cwl_pkg::*;
(
  input  logic [FILL_DATA_BITS-1:0]        row_data,
  input  logic [FIRST_BITS-1:0]            first_column,
  output logic [TAPS_PER_ROW*TAP_BITS-1:0] taps
);

  logic [2*FILL_DATA_BITS-1:0] rotated;

  // Rotate the first column down to tap 0
  assign rotated = {row_data, row_data} >> {first_column[3:0], 3'b000};

  // Zero the taps outside columns 0 to 15
  always_comb begin
    for (int tap = 0; tap < TAPS_PER_ROW; tap++) begin
      logic signed [FIRST_BITS:0] column;
      column = $signed({first_column[FIRST_BITS-1], first_column}) + (FIRST_BITS + 1)'(tap);
      taps[tap * TAP_BITS +: TAP_BITS] = column[FIRST_BITS:4] == '0 ? rotated[tap * TAP_BITS +: TAP_BITS] : '0;
    end
  end

endmodule
