// Gather partition

module cwl_gather
  import cwl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,
  input  logic                        query_valid,
  output logic                        query_ready,
  input  logic [QUERY_BITS-1:0]       query_data,
  input  logic                        fill_valid,
  output logic                        fill_ready,
  input  logic [FILL_ADDR_BITS-1:0]   fill_addr,
  input  logic [FILL_DATA_BITS-1:0]   fill_data,
  output logic                        fwd_query_valid,
  output logic [QUERY_BITS-1:0]       fwd_query_data,
  input  logic                        fwd_query_credit,
  input  logic                        req_valid,
  input  logic [REQ_BITS-1:0]         req_data,
  output logic                        req_credit,
  output logic                        ret0_valid,
  output logic [RET_BITS-1:0]         ret0_data,
  output logic                        ret1_valid,
  output logic [RET_BITS-1:0]         ret1_data,
  output logic                        ret2_valid,
  output logic [RET_BITS-1:0]         ret2_data,
  output logic                        ret3_valid,
  output logic [RET_BITS-1:0]         ret3_data
);

  logic                                      reset;

  logic                                      candidate_valid;
  logic [REQ_BITS-1:0]                       candidate_data;
  logic                                      candidate_blocked;
  logic [FILL_HELD-1:0]                      held_valid;
  logic [FILL_HELD-1:0][SLOT_BITS-1:0]       held_slot;
  logic                                      request_admit;

  logic                                      write_request;
  logic [BANKS-1:0]                          write_bank;
  logic                                      write_half;
  logic [7:0]                                write_address;
  logic [FILL_DATA_BITS-1:0]                 write_data;
  logic [BANKS-1:0]                          bank_write_accept;

  logic [LEVELS-1:0]                         grant_valid;
  logic [LEVELS-1:0]                         grant_zero;
  logic [LEVELS-1:0][BANKS-1:0]              grant_bank;
  logic [LEVELS-1:0][3:0]                    grant_row;
  logic [LEVELS-1:0][TAG_BITS-1:0]           grant_tag;
  logic [LEVELS-1:0][SLOT_BITS-1:0]          grant_slot;
  logic [LEVELS-1:0][FIRST_BITS-1:0]         grant_first_row;
  logic [LEVELS-1:0][FIRST_BITS-1:0]         grant_first_column;
  logic [LEVELS-1:0][FRACTION_BITS-1:0]      grant_fx;
  logic [LEVELS-1:0][FRACTION_BITS-1:0]      grant_fy;

  logic [LEVELS-1:0]                         level_read_request;
  logic [LEVELS-1:0]                         level_read_half;
  logic [LEVELS-1:0][7:0]                    level_read_address;
  logic [BANKS-1:0][LEVELS-1:0]              bank_read_select;
  logic [BANKS-1:0][FILL_DATA_BITS-1:0]      bank_read_data;
  logic [LEVELS-1:0]                         ret_valid;
  logic [LEVELS-1:0][RET_BITS-1:0]           ret_data;

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Tie scan outputs low until the flow stitches the chains
  assign scan_out = '0;

  // Accept and forward queries
  cwl_query_ingress u_query_ingress (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .query_valid     (query_valid),
    .query_ready     (query_ready),
    .query_data      (query_data),
    .fwd_query_valid (fwd_query_valid),
    .fwd_query_data  (fwd_query_data),
    .fwd_query_credit(fwd_query_credit)
  );

  // Buffer fills
  cwl_fill_ingress u_fill_ingress (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .write_request(write_request),
    .write_bank   (write_bank),
    .write_half   (write_half),
    .write_address(write_address),
    .write_accept (|bank_write_accept),
    .write_data   (write_data),
    .held_valid   (held_valid),
    .held_slot    (held_slot)
  );

  // Buffer requests
  cwl_request_buffer u_request_buffer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_credit       (req_credit),
    .candidate_valid  (candidate_valid),
    .candidate_data   (candidate_data),
    .candidate_blocked(candidate_blocked),
    .held_valid       (held_valid),
    .held_slot        (held_slot),
    .admit            (request_admit)
  );

  // Schedule row reads
  cwl_scheduler u_scheduler (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .request_present   (candidate_valid),
    .request_valid     (candidate_valid && !candidate_blocked),
    .request_data      (candidate_data),
    .request_admit     (request_admit),
    .grant_valid       (grant_valid),
    .grant_zero        (grant_zero),
    .grant_bank        (grant_bank),
    .grant_row         (grant_row),
    .grant_tag         (grant_tag),
    .grant_slot        (grant_slot),
    .grant_first_row   (grant_first_row),
    .grant_first_column(grant_first_column),
    .grant_fx          (grant_fx),
    .grant_fy          (grant_fy)
  );

  // Route each level's read to its bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int level = 0; level < LEVELS; level++) begin
        bank_read_select[bank][level] = level_read_request[level] && grant_bank[level][bank];
      end
    end
  end

  cwl_bank u_bank0 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_select  (bank_read_select[0]),
    .level_half   (level_read_half),
    .level_address(level_read_address),
    .write_request(write_request && write_bank[0]),
    .write_half   (write_half),
    .write_address(write_address),
    .write_data   (write_data),
    .write_accept (bank_write_accept[0]),
    .read_data    (bank_read_data[0])
  );

  cwl_bank u_bank1 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_select  (bank_read_select[1]),
    .level_half   (level_read_half),
    .level_address(level_read_address),
    .write_request(write_request && write_bank[1]),
    .write_half   (write_half),
    .write_address(write_address),
    .write_data   (write_data),
    .write_accept (bank_write_accept[1]),
    .read_data    (bank_read_data[1])
  );

  cwl_bank u_bank2 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_select  (bank_read_select[2]),
    .level_half   (level_read_half),
    .level_address(level_read_address),
    .write_request(write_request && write_bank[2]),
    .write_half   (write_half),
    .write_address(write_address),
    .write_data   (write_data),
    .write_accept (bank_write_accept[2]),
    .read_data    (bank_read_data[2])
  );

  cwl_bank u_bank3 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_select  (bank_read_select[3]),
    .level_half   (level_read_half),
    .level_address(level_read_address),
    .write_request(write_request && write_bank[3]),
    .write_half   (write_half),
    .write_address(write_address),
    .write_data   (write_data),
    .write_accept (bank_write_accept[3]),
    .read_data    (bank_read_data[3])
  );

  // Return rows to the lanes
  for (genvar level = 0; level < LEVELS; level++) begin : gen_return
    cwl_return_path #(
      .LEVEL(level)
    ) u_return_path (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .grant_valid       (grant_valid[level]),
      .grant_zero        (grant_zero[level]),
      .grant_bank        (grant_bank[level]),
      .grant_row         (grant_row[level]),
      .grant_tag         (grant_tag[level]),
      .grant_slot        (grant_slot[level]),
      .grant_first_row   (grant_first_row[level]),
      .grant_first_column(grant_first_column[level]),
      .grant_fx          (grant_fx[level]),
      .grant_fy          (grant_fy[level]),
      .read_request      (level_read_request[level]),
      .read_half         (level_read_half[level]),
      .read_address      (level_read_address[level]),
      .bank_read_data    (bank_read_data),
      .ret_valid         (ret_valid[level]),
      .ret_data          (ret_data[level])
    );
  end

  assign ret0_valid = ret_valid[0];
  assign ret0_data = ret_data[0];
  assign ret1_valid = ret_valid[1];
  assign ret1_data = ret_data[1];
  assign ret2_valid = ret_valid[2];
  assign ret2_data = ret_data[2];
  assign ret3_valid = ret_valid[3];
  assign ret3_data = ret_data[3];

endmodule
