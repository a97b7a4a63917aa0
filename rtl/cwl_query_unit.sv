// Query unit

module cwl_query_unit
  import cwl_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // packets from the gather
  input  logic                  fwd_query_valid,
  input  logic [QUERY_BITS-1:0] fwd_query_data,
  output logic                  fwd_query_credit,

  // requests to the gather
  output logic                  req_valid,
  output logic [REQ_BITS-1:0]   req_data,
  input  logic                  req_credit,

  // tags shared with the window merge
  input  logic                  tag_release,
  output logic                  allocate,
  output logic [TAG_BITS-1:0]   allocate_tag,
  output logic [SLOT_BITS-1:0]  allocate_slot
);

  localparam int AXES = 2;
  localparam int PIXEL_BITS = 12;
  localparam int FLOW_BITS = 16;
  localparam int POSITION_BITS = 22;
  localparam int INTEGER_BITS = POSITION_BITS - FRACTION_BITS;
  localparam int SHIFT_BITS = 3;
  localparam int CENTRE_BITS = 4;
  localparam int OFFSET_BITS = CENTRE_BITS + 1;
  localparam int CREDIT_BITS = 3;
  localparam logic signed [INTEGER_BITS-1:0] LOWEST_FIRST = INTEGER_BITS'(FIRST_MIN);
  localparam logic signed [INTEGER_BITS-1:0] HIGHEST_FIRST = INTEGER_BITS'(FIRST_MAX);

  // packet fields, axis 0 is x and axis 1 is y
  localparam int SLOT_LSB = 90;
  localparam int PIXEL_LSB [AXES] = '{78, 66};
  localparam int FLOW_LSB [AXES] = '{50, 34};
  localparam int ANCHOR_LSB [AXES] = '{22, 10};
  localparam int CENTRE_LSB = 12;
  localparam int TAIL_BITS = 34;

  // request fields of one level
  localparam int COLUMN_LSB = 0;
  localparam int ROW_LSB = FIRST_BITS;
  localparam int FRACTION_X_LSB = 2 * FIRST_BITS;
  localparam int FRACTION_Y_LSB = 2 * FIRST_BITS + FRACTION_BITS;

  // Packets wait with the position already summed. The tail keeps packet bits
  // 33 to 0, the anchors of a query or the centre and shifts of a configuration.
  localparam int ENTRY_BITS = 1 + SLOT_BITS + AXES * POSITION_BITS + TAIL_BITS;

  typedef struct packed {
    logic                               configuration;
    logic [SLOT_BITS-1:0]               slot;
    logic [AXES-1:0][POSITION_BITS-1:0] position;
    logic [TAIL_BITS-1:0]               tail;
  } entry_t;

  logic                        input_valid;
  logic [QUERY_BITS-1:0]       input_data;
  entry_t                      input_entry;
  logic                        buffer_push;
  logic                        buffer_pop;
  logic                        buffer_not_empty;
  logic                        buffer_full;
  entry_t                      buffer_head;

  logic                        head_valid;
  entry_t                      head;
  logic                        configure;
  logic                        issue;
  logic                        head_pop;

  logic [SHIFT_BITS-1:0]       shift [LEVELS];
  logic [OFFSET_BITS-1:0]      centre_offset;
  logic                        configuration_enable;
  logic                        configuration_clk;

  logic [TAG_BITS-1:0]         allocate_pointer;
  logic [TAG_BITS-1:0]         tags_in_use;
  logic                        tag_available;
  logic                        credit_returned;
  logic [CREDIT_BITS-1:0]      credits;
  logic                        credit_available;

  logic signed [POSITION_BITS-1:0] position [AXES];
  logic signed [POSITION_BITS-1:0] level_position [LEVELS][AXES];
  logic [PIXEL_BITS-1:0]           level_anchor [LEVELS][AXES];

  logic                            stage2_valid;
  logic                            stage2_clk;
  logic [TAG_BITS-1:0]             stage2_tag;
  logic [SLOT_BITS-1:0]            stage2_slot;
  logic signed [POSITION_BITS-1:0] stage2_level_position [LEVELS][AXES];
  logic [PIXEL_BITS-1:0]           stage2_level_anchor [LEVELS][AXES];

  logic signed [INTEGER_BITS-1:0]  difference [LEVELS][AXES];
  logic [FIRST_BITS-1:0]           first [LEVELS][AXES];
  logic [REQ_BITS-1:0]             request;
  logic                            request_clk;

  // Register the forwarded packet
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fwd_query_valid;
    end
    input_data <= fwd_query_data;
  end

  // Sum the position ahead of the buffer
  always_comb begin
    input_entry.configuration = input_data[PACKET_KIND_BIT];
    input_entry.slot = input_data[SLOT_LSB +: SLOT_BITS];
    for (int axis = 0; axis < AXES; axis++) begin
      input_entry.position[axis] = {2'b00, input_data[PIXEL_LSB[axis] +: PIXEL_BITS], {FRACTION_BITS{1'b0}}}
                                 + {{(POSITION_BITS - FLOW_BITS){input_data[FLOW_LSB[axis] + FLOW_BITS - 1]}},
                                    input_data[FLOW_LSB[axis] +: FLOW_BITS]};
    end
    input_entry.tail = input_data[TAIL_BITS-1:0];
  end

  // Buffer packets that cannot go on at once
  cwl_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(FWD_QUERY_DEPTH)
  ) u_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (buffer_push),
    .push_data (input_entry),
    .pop       (buffer_pop),
    .not_empty (buffer_not_empty),
    .full      (buffer_full),
    .head_data (buffer_head)
  );

  assign head_valid = buffer_not_empty || input_valid;
  assign head = buffer_not_empty ? buffer_head : input_entry;

  // Decide whether the head packet leaves
  assign tag_available = tags_in_use != TAG_BITS'(TAGS);
  assign credit_available = credits != '0;
  assign configure = head_valid && head.configuration;
  assign issue = head_valid && !head.configuration && tag_available && credit_available;
  assign head_pop = configure || issue;
  assign buffer_pop = head_pop && buffer_not_empty;
  assign buffer_push = input_valid && !(head_pop && !buffer_not_empty);

  // Return one credit for every packet that leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_query_credit <= 1'b0;
    end else begin
      fwd_query_credit <= head_pop;
    end
  end

  // Apply configuration packets. The centre is held as centre minus 4, the
  // form in which the first row and column add it.
  assign configuration_enable = configure || reset;

  cwl_clock_gate u_configuration_gate (
    .clk        (clk),
    .enable     (configuration_enable),
    .test_enable(scan_en),
    .gated_clk  (configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    if (reset) begin
      for (int level = 0; level < LEVELS; level++) begin
        shift[level] <= SHIFT_BITS'(level);
      end
      centre_offset <= OFFSET_BITS'(8 - 4);
    end else begin
      for (int level = 0; level < LEVELS; level++) begin
        shift[level] <= head.tail[SHIFT_BITS*level +: SHIFT_BITS];
      end
      centre_offset <= {1'b0, head.tail[CENTRE_LSB +: CENTRE_BITS]} - OFFSET_BITS'(4);
    end
  end

  // Allocate tags in rotation and count request credits
  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= '0;
      tags_in_use <= '0;
      credit_returned <= 1'b0;
      credits <= CREDIT_BITS'(REQ_DEPTH);
    end else begin
      if (issue) begin
        allocate_pointer <= (allocate_pointer == TAG_BITS'(TAGS - 1)) ? '0 : allocate_pointer + 1'b1;
      end
      tags_in_use <= tags_in_use + TAG_BITS'(issue) - TAG_BITS'(tag_release);
      credit_returned <= req_credit;
      credits <= credits + CREDIT_BITS'(credit_returned) - CREDIT_BITS'(issue);
    end
  end

  // Scale the position and the anchor to every level
  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      position[axis] = head.position[axis];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int axis = 0; axis < AXES; axis++) begin
        level_position[level][axis] = position[axis] >>> shift[level];
        level_anchor[level][axis] = head.tail[ANCHOR_LSB[axis] +: PIXEL_BITS] >> shift[level];
      end
    end
  end

  // Register the scaled position
  cwl_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_tag <= allocate_pointer;
    stage2_slot <= head.slot;
    stage2_level_position <= level_position;
    stage2_level_anchor <= level_anchor;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= issue;
    end
  end

  assign allocate = stage2_valid;
  assign allocate_tag = stage2_tag;
  assign allocate_slot = stage2_slot;

  // Find the first row and column relative to the crop. The centre is read a
  // cycle after the shifts, which is safe because a configuration packet behind
  // the query takes effect only at the edge that registers the request.
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      for (int axis = 0; axis < AXES; axis++) begin
        difference[level][axis] = stage2_level_position[level][axis][POSITION_BITS-1:FRACTION_BITS]
                                - INTEGER_BITS'(stage2_level_anchor[level][axis])
                                + {{(INTEGER_BITS - OFFSET_BITS){centre_offset[OFFSET_BITS-1]}}, centre_offset};
        if (difference[level][axis] < LOWEST_FIRST) begin
          first[level][axis] = FIRST_BITS'(FIRST_MIN);
        end else if (difference[level][axis] > HIGHEST_FIRST) begin
          first[level][axis] = FIRST_BITS'(FIRST_MAX);
        end else begin
          first[level][axis] = difference[level][axis][FIRST_BITS-1:0];
        end
      end
    end
  end

  // Pack the request
  always_comb begin
    request[REQ_BITS-1 -: TAG_BITS] = stage2_tag;
    request[REQ_BITS-TAG_BITS-1 -: SLOT_BITS] = stage2_slot;
    for (int level = 0; level < LEVELS; level++) begin
      request[REQ_LEVEL_BITS*level + COLUMN_LSB +: FIRST_BITS] = first[level][0];
      request[REQ_LEVEL_BITS*level + ROW_LSB +: FIRST_BITS] = first[level][1];
      request[REQ_LEVEL_BITS*level + FRACTION_X_LSB +: FRACTION_BITS] = stage2_level_position[level][0][FRACTION_BITS-1:0];
      request[REQ_LEVEL_BITS*level + FRACTION_Y_LSB +: FRACTION_BITS] = stage2_level_position[level][1][FRACTION_BITS-1:0];
    end
  end

  // Register the request for the gather
  cwl_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (stage2_valid),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_data <= request;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= stage2_valid;
    end
  end

  // Check the credit protocol
  assert property (@(posedge clk) disable iff (reset || scan_en) !buffer_push || !buffer_full);
  assert property (@(posedge clk) disable iff (reset || scan_en) tags_in_use <= TAG_BITS'(TAGS));
  assert property (@(posedge clk) disable iff (reset || scan_en) credits <= CREDIT_BITS'(REQ_DEPTH));

endmodule
