// Read pipeline and return register of one level

module cwl_return_path
  import cwl_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       scan_en,
  input  logic                                       grant_valid,
  input  logic                                       grant_zero,
  input  logic [BANKS-1:0]                           grant_bank,
  input  logic [3:0]                                 grant_row,
  input  logic [TAG_BITS-1:0]                        grant_tag,
  input  logic [SLOT_BITS-1:0]                       grant_slot,
  input  logic [FIRST_BITS-1:0]                      grant_first_row,
  input  logic [FIRST_BITS-1:0]                      grant_first_column,
  input  logic [FRACTION_BITS-1:0]                   grant_fx,
  input  logic [FRACTION_BITS-1:0]                   grant_fy,
  output logic                                       read_request,
  output logic                                       read_half,
  output logic [7:0]                                 read_address,
  input  logic [BANKS-1:0][FILL_DATA_BITS-1:0]       bank_read_data,
  output logic                                       ret_valid,
  output logic [RET_BITS-1:0]                        ret_data
);

  localparam int TAPS_BITS = TAPS_PER_ROW * TAP_BITS;

  // Address stage
  logic                     address_valid;
  logic                     address_zero;
  logic [BANKS-1:0]         address_bank;
  logic [3:0]               address_row;
  logic [TAG_BITS-1:0]      address_tag;
  logic [FIRST_BITS-1:0]    address_column;
  logic [FRACTION_BITS-1:0] address_fx;
  logic [FRACTION_BITS-1:0] address_fy;

  // Read stage
  logic                     read_valid;
  logic [BANKS-1:0]         read_select;
  logic [3:0]               read_row;
  logic [TAG_BITS-1:0]      read_tag;
  logic [FIRST_BITS-1:0]    read_column;
  logic [FRACTION_BITS-1:0] read_fx;
  logic [FRACTION_BITS-1:0] read_fy;

  logic [3:0]               crop_row;
  logic [FILL_DATA_BITS-1:0] row_data;
  logic [TAPS_BITS-1:0]     taps;
  logic                     address_clk;
  logic                     read_clk;
  logic                     return_clk;

  // Form the SRAM read of the grant
  assign crop_row = grant_first_row[3:0] + grant_row;
  assign read_request = grant_valid && !grant_zero;
  assign read_half = grant_slot[SLOT_BITS-1];
  assign read_address = {grant_slot[3:0], 2'(LEVEL), crop_row[3:2]};

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      read_valid <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      address_valid <= grant_valid;
      read_valid <= address_valid;
      ret_valid <= read_valid;
    end
  end

  // Register the address stage
  cwl_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (grant_valid),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_zero <= grant_zero;
    address_bank <= grant_bank;
    address_row <= grant_row;
    address_tag <= grant_tag;
    address_column <= grant_first_column;
    address_fx <= grant_fx;
    address_fy <= grant_fy;
  end

  // Register the read stage
  cwl_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (address_valid),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_select <= address_zero ? '0 : address_bank;
    read_row <= address_row;
    read_tag <= address_tag;
    read_column <= address_column;
    read_fx <= address_fx;
    read_fy <= address_fy;
  end

  // Select the bank's row, zero for a zero row
  always_comb begin
    row_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_select[bank]) begin
        row_data |= bank_read_data[bank];
      end
    end
  end

  cwl_tap_extract u_tap_extract (
    .row_data    (row_data),
    .first_column(read_column),
    .taps        (taps)
  );

  // Register the returned row
  cwl_clock_gate u_return_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (return_clk)
  );

  always_ff @(posedge return_clk) begin
    ret_data <= {read_tag, read_row, read_fy, read_fx, taps};
  end

endmodule
