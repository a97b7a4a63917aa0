// Correlation window lookup engine

module cwl_top
  import cwl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // query port
  input  logic                      query_valid,
  output logic                      query_ready,
  input  logic [QUERY_BITS-1:0]     query_data,

  // fill port
  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [FILL_ADDR_BITS-1:0] fill_addr,
  input  logic [FILL_DATA_BITS-1:0] fill_data,

  // window port
  output logic                      window_valid,
  input  logic                      window_ready,
  output logic [WINDOW_BITS-1:0]    window_data
);

  logic                                 synchronized_rst_n;
  logic                                 reset;
  logic                                 port_reset;

  logic                                 fwd_query_valid;
  logic [QUERY_BITS-1:0]                fwd_query_data;
  logic                                 fwd_query_credit;
  logic                                 req_valid;
  logic [REQ_BITS-1:0]                  req_data;
  logic                                 req_credit;
  logic [LEVELS-1:0]                    ret_valid;
  logic [LEVELS-1:0][RET_BITS-1:0]      ret_data;
  logic [LEVELS-1:0]                    row_valid;
  logic [LEVELS-1:0][ROW_BITS-1:0]      row_data;
  logic [LEVELS-1:0]                    row_credit;

  logic                                 tag_release;
  logic                                 allocate;
  logic [TAG_BITS-1:0]                  allocate_tag;
  logic [SLOT_BITS-1:0]                 allocate_slot;

  logic [SCAN_CHAINS-1:0]               gather_scan_out;
  logic [LEVELS-1:0][SCAN_CHAINS-1:0]   lane_scan_in;
  logic [LEVELS-1:0][SCAN_CHAINS-1:0]   lane_scan_out;

  // Synchronize the reset for every level
  cwl_sync u_reset_sync (
    .clk     (clk),
    .async_in(rst_n),
    .sync_out(synchronized_rst_n)
  );

  always_ff @(posedge clk) begin
    reset <= !synchronized_rst_n;
  end

  // Reset the window port control from the synchronizer output as well, one
  // edge ahead of the registered reset, so that window_valid is low from the
  // edge at which every level's reset register rises.
  assign port_reset = reset || !synchronized_rst_n;

  // Chain the partition scan inputs in order. The last lane's scan_out is left
  // for the flow, which stitches it through the top's own flops.
  assign lane_scan_in[0] = gather_scan_out;

  for (genvar lane = 1; lane < LEVELS; lane++) begin : g_scan
    assign lane_scan_in[lane] = lane_scan_out[lane-1];
  end

  assign scan_out = '0;

  // Gather partition
  cwl_gather u_gather (
    .clk             (clk),
    .rst_n           (synchronized_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (gather_scan_out),
    .query_valid     (query_valid),
    .query_ready     (query_ready),
    .query_data      (query_data),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .fwd_query_valid (fwd_query_valid),
    .fwd_query_data  (fwd_query_data),
    .fwd_query_credit(fwd_query_credit),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_credit      (req_credit),
    .ret0_valid      (ret_valid[0]),
    .ret0_data       (ret_data[0]),
    .ret1_valid      (ret_valid[1]),
    .ret1_data       (ret_data[1]),
    .ret2_valid      (ret_valid[2]),
    .ret2_data       (ret_data[2]),
    .ret3_valid      (ret_valid[3]),
    .ret3_data       (ret_data[3])
  );

  // Lanes, one for each level
  cwl_lane u_lane0 (
    .clk       (clk),
    .rst_n     (synchronized_rst_n),
    .scan_en   (scan_en),
    .scan_in   (lane_scan_in[0]),
    .scan_out  (lane_scan_out[0]),
    .ret_valid (ret_valid[0]),
    .ret_data  (ret_data[0]),
    .row_valid (row_valid[0]),
    .row_data  (row_data[0]),
    .row_credit(row_credit[0])
  );

  cwl_lane u_lane1 (
    .clk       (clk),
    .rst_n     (synchronized_rst_n),
    .scan_en   (scan_en),
    .scan_in   (lane_scan_in[1]),
    .scan_out  (lane_scan_out[1]),
    .ret_valid (ret_valid[1]),
    .ret_data  (ret_data[1]),
    .row_valid (row_valid[1]),
    .row_data  (row_data[1]),
    .row_credit(row_credit[1])
  );

  cwl_lane u_lane2 (
    .clk       (clk),
    .rst_n     (synchronized_rst_n),
    .scan_en   (scan_en),
    .scan_in   (lane_scan_in[2]),
    .scan_out  (lane_scan_out[2]),
    .ret_valid (ret_valid[2]),
    .ret_data  (ret_data[2]),
    .row_valid (row_valid[2]),
    .row_data  (row_data[2]),
    .row_credit(row_credit[2])
  );

  cwl_lane u_lane3 (
    .clk       (clk),
    .rst_n     (synchronized_rst_n),
    .scan_en   (scan_en),
    .scan_in   (lane_scan_in[3]),
    .scan_out  (lane_scan_out[3]),
    .ret_valid (ret_valid[3]),
    .ret_data  (ret_data[3]),
    .row_valid (row_valid[3]),
    .row_data  (row_data[3]),
    .row_credit(row_credit[3])
  );

  // Query unit
  cwl_query_unit u_query_unit (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .fwd_query_valid (fwd_query_valid),
    .fwd_query_data  (fwd_query_data),
    .fwd_query_credit(fwd_query_credit),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_credit      (req_credit),
    .tag_release     (tag_release),
    .allocate        (allocate),
    .allocate_tag    (allocate_tag),
    .allocate_slot   (allocate_slot)
  );

  // Window merge
  cwl_window_merge u_window_merge (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_credit   (row_credit),
    .allocate     (allocate),
    .allocate_tag (allocate_tag),
    .allocate_slot(allocate_slot),
    .tag_release  (tag_release),
    .window_valid (window_valid),
    .window_ready (window_ready),
    .window_data  (window_data)
  );

endmodule
