// Query ingress and forwarding

module cwl_query_ingress
  import cwl_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  query_valid,
  output logic                  query_ready,
  input  logic [QUERY_BITS-1:0] query_data,
  output logic                  fwd_query_valid,
  output logic [QUERY_BITS-1:0] fwd_query_data,
  input  logic                  fwd_query_credit
);

  localparam int CREDIT_BITS = $clog2(FWD_QUERY_DEPTH + 1);

  logic                   ready;
  logic                   offered_valid;
  logic                   offered_ready;
  logic                   input_valid;
  logic [QUERY_BITS-1:0]  input_data;
  logic [1:0]             skid_valid;
  logic [QUERY_BITS-1:0]  skid_head;
  logic [QUERY_BITS-1:0]  skid_tail;
  logic                   send_input;
  logic                   send_skid;
  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credits;

  logic                   skid_pop;
  logic                   skid_push;
  logic [1:0]             skid_valid_next;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   head_write;
  logic                   tail_write;
  logic                   head_clk;
  logic                   tail_clk;

  // Hold ready low from the first edge of reset on
  assign query_ready = reset ? 1'b0 : ready;

  // Forward from the input register or the skid head
  assign fwd_query_valid = send_input ? offered_valid : send_skid;
  assign fwd_query_data = send_input ? input_data : skid_head;

  // Update the skid buffer
  assign skid_pop = !send_input && send_skid;
  assign skid_push = input_valid && !send_input;

  always_comb begin
    skid_valid_next = skid_pop ? {1'b0, skid_valid[1]} : skid_valid;
    if (skid_push) begin
      skid_valid_next = {skid_valid_next[0], 1'b1};
    end
  end

  assign head_write = skid_pop || (skid_push && !skid_valid[0]);
  assign tail_write = skid_push && (skid_pop ? skid_valid[1] : skid_valid[0]);

  // Take the packet offered at the last edge
  assign input_valid = offered_valid && offered_ready;

  // Count credits
  assign credits_next = credits - CREDIT_BITS'(fwd_query_valid) + CREDIT_BITS'(credit_return);

  // Register the inputs
  always_ff @(posedge clk) begin
    offered_valid <= query_valid;
    input_data <= query_data;
    credit_return <= fwd_query_credit;
  end

  // Keep room for the packet that may arrive at this edge and the next
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      offered_ready <= 1'b0;
      skid_valid <= '0;
      send_input <= 1'b0;
      send_skid <= 1'b0;
      credits <= CREDIT_BITS'(FWD_QUERY_DEPTH);
    end else begin
      ready <= 2'(skid_valid_next[0]) + 2'(skid_valid_next[1]) + 2'(query_ready) <= 2'd1;
      offered_ready <= query_ready;
      skid_valid <= skid_valid_next;
      send_input <= !skid_valid_next[0] && credits_next != '0 && query_ready;
      send_skid <= skid_valid_next[0] && credits_next != '0;
      credits <= credits_next;
    end
  end

  // Store skid entries
  cwl_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_write),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  cwl_clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (tail_write),
    .test_enable(scan_en),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    skid_head <= skid_pop && skid_valid[1] ? skid_tail : input_data;
  end

  always_ff @(posedge tail_clk) begin
    skid_tail <= input_data;
  end

  // Check the credit protocol
  assert property (@(posedge clk) disable iff (reset || scan_en) !(skid_push && !skid_pop && skid_valid[1]));
  assert property (@(posedge clk) disable iff (reset || scan_en) !(fwd_query_valid && credits == '0));

endmodule
