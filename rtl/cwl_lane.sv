// Window lane

module cwl_lane
  import cwl_pkg::*;
#(
  localparam int PAYLOAD_BITS = TAPS_PER_ROW * TAP_BITS + 2 * FRACTION_BITS,
  localparam int HORIZONTAL_BITS = TAP_BITS + FRACTION_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   ret_valid,
  input  logic [RET_BITS-1:0]    ret_data,
  output logic                   row_valid,
  output logic [ROW_BITS-1:0]    row_data,
  input  logic                   row_credit
);

  logic                                           reset_n_sampled;
  logic                                           reset;
  logic                                           arrival_valid;
  logic [RET_BITS-1:0]                            arrival_data;
  logic                                           credit;
  logic                                           advance;
  logic                                           row_load;
  logic [PAYLOAD_BITS-1:0]                        row_payload;
  logic [3:0]                                     row_index;
  logic [TAG_BITS-1:0]                            row_tag;
  logic                                           horizontal_valid;
  logic [WINDOW_COLUMNS-1:0][HORIZONTAL_BITS-1:0] horizontal_values;
  logic [FRACTION_BITS-1:0]                       horizontal_fy;
  logic [3:0]                                     horizontal_index;
  logic [TAG_BITS-1:0]                            horizontal_tag;
  logic                                           window_valid;
  logic [WINDOW_COLUMNS-1:0][VALUE_BITS-1:0]      window_values;
  logic [3:0]                                     window_row;
  logic [TAG_BITS-1:0]                            window_tag;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Register the ports
  always_ff @(posedge clk) begin
    reset_n_sampled <= rst_n;
    arrival_valid <= ret_valid;
    arrival_data <= ret_data;
    credit <= row_credit;
  end

  assign reset = !reset_n_sampled;

  // Reorder returned rows
  cwl_reorder u_reorder (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .ret_valid  (arrival_valid),
    .ret_data   (arrival_data),
    .advance    (advance),
    .row_load   (row_load),
    .row_payload(row_payload),
    .row_index  (row_index),
    .row_tag    (row_tag)
  );

  // Interpolate along each row
  cwl_horizontal_interp u_horizontal (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .advance          (advance),
    .row_load         (row_load),
    .row_payload      (row_payload),
    .row_index        (row_index),
    .row_tag          (row_tag),
    .horizontal_valid (horizontal_valid),
    .horizontal_values(horizontal_values),
    .horizontal_fy    (horizontal_fy),
    .horizontal_index (horizontal_index),
    .horizontal_tag   (horizontal_tag)
  );

  // Interpolate between rows
  cwl_vertical_interp u_vertical (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .advance          (advance),
    .horizontal_valid (horizontal_valid),
    .horizontal_values(horizontal_values),
    .horizontal_fy    (horizontal_fy),
    .horizontal_index (horizontal_index),
    .horizontal_tag   (horizontal_tag),
    .window_valid     (window_valid),
    .window_values    (window_values),
    .window_row       (window_row),
    .window_tag       (window_tag)
  );

  // Send window rows
  cwl_row_sender u_sender (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .credit       (credit),
    .window_valid (window_valid),
    .window_values(window_values),
    .window_row   (window_row),
    .window_tag   (window_tag),
    .advance      (advance),
    .row_valid    (row_valid),
    .row_data     (row_data)
  );

endmodule
