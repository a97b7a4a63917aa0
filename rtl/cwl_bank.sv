// Crop bank, two SRAMs selected by slot bit 4

module cwl_bank
  import cwl_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic [LEVELS-1:0]            read_select,
  input  logic [LEVELS-1:0]            level_half,
  input  logic [LEVELS-1:0][7:0]       level_address,
  input  logic                         write_request,
  input  logic                         write_half,
  input  logic [7:0]                   write_address,
  input  logic [FILL_DATA_BITS-1:0]    write_data,
  output logic                         write_accept,
  output logic [FILL_DATA_BITS-1:0]    read_data
);

  logic       read_valid;
  logic       read_half;
  logic [7:0] read_address;
  logic [1:0] read_hit;
  logic [1:0] write_hit;
  logic [1:0] sram_enable;
  logic [1:0] sram_write;
  logic [7:0] sram_address [2];
  logic       address_half;
  logic       data_half;
  logic [FILL_DATA_BITS-1:0] data_lo;
  logic [FILL_DATA_BITS-1:0] data_hi;

  // Take the read of the level granted this bank
  always_comb begin
    read_half = 1'b0;
    read_address = '0;
    for (int level = 0; level < LEVELS; level++) begin
      if (read_select[level]) begin
        read_half |= level_half[level];
        read_address |= level_address[level];
      end
    end
  end

  assign read_valid = |read_select;
  assign read_hit = {read_valid && read_half, read_valid && !read_half};

  // Let the fill write an SRAM that has no read
  assign write_accept = write_request && !(read_valid && read_half == write_half);
  assign write_hit = {write_accept && write_half, write_accept && !write_half};

  // Register the SRAM pins
  always_ff @(posedge clk) begin
    if (reset) begin
      sram_enable <= '0;
      sram_write <= '0;
    end else begin
      sram_enable <= read_hit | write_hit;
      sram_write <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      sram_address[half] <= read_hit[half] ? read_address : write_address;
    end
    address_half <= read_half;
    data_half <= address_half;
  end

  cwl_sram_256x128 u_sram_lo (
    .clk       (clk),
    .enable    (sram_enable[0]),
    .write     (sram_write[0]),
    .address   (sram_address[0]),
    .write_data(write_data),
    .read_data (data_lo)
  );

  cwl_sram_256x128 u_sram_hi (
    .clk       (clk),
    .enable    (sram_enable[1]),
    .write     (sram_write[1]),
    .address   (sram_address[1]),
    .write_data(write_data),
    .read_data (data_hi)
  );

  // Select the half that was read
  assign read_data = data_half ? data_hi : data_lo;

  // Check the read select
  assert property (@(posedge clk) disable iff (reset || scan_en) (read_select & (read_select - 1'b1)) == '0);

endmodule
