// Window row sender with credits

module cwl_row_sender
  import cwl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      credit,
  input  logic                                      window_valid,
  input  logic [WINDOW_COLUMNS-1:0][VALUE_BITS-1:0] window_values,
  input  logic [3:0]                                window_row,
  input  logic [TAG_BITS-1:0]                       window_tag,
  output logic                                      advance,
  output logic                                      row_valid,
  output logic [ROW_BITS-1:0]                       row_data
);

  localparam int CREDIT_BITS = $clog2(ROW_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_available;
  logic                   send;
  logic                   row_clk;

  // Send while a credit is left, else stall the pipeline
  // A credit that arrives in this cycle is spent at once, which keeps the
  // round trip at four cycles for the four-entry buffer.
  assign credit_available = credits != '0 || credit;
  assign send = window_valid && credit_available;
  assign advance = !window_valid || credit_available;

  // Count credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(ROW_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit);
    end
  end

  // Register the outgoing row
  cwl_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= {window_tag, window_row, window_values};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= send;
    end
  end

endmodule
