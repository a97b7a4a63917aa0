// Four-state reset check of the synthesized top

`timescale 1ns/1ps

module cwl_xcheck_tb;

  reg          clk = 1'b0;
  reg          rst_n = 1'bx;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'hxx;
  reg          query_valid = 1'bx;
  reg  [95:0]  query_data = {96{1'bx}};
  reg          fill_valid = 1'bx;
  reg  [10:0]  fill_addr = {11{1'bx}};
  reg  [127:0] fill_data = {128{1'bx}};
  reg          window_ready = 1'bx;
  wire [7:0]   scan_out;
  wire         query_ready;
  wire         fill_ready;
  wire         window_valid;
  wire [440:0] window_data;
  integer      cycle;
  integer      unknown = 0;
  integer      beats = 0;

  cwl_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .query_valid (query_valid),
    .query_ready (query_ready),
    .query_data  (query_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .window_valid(window_valid),
    .window_ready(window_ready),
    .window_data (window_data)
  );

  always #0.444 clk = ~clk;

  // Flag unknown control outputs
  task check_controls;
    begin
      if (^{query_ready, fill_ready, window_valid, scan_out} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10) begin
          $display("unknown control output at cycle %0d: query_ready=%b fill_ready=%b window_valid=%b scan_out=%b",
                   cycle, query_ready, fill_ready, window_valid, scan_out);
        end
      end
    end
  endtask

  initial begin
    // Start from an unknown state and hold reset for the minimum length
    $display("xcheck: reset from an unknown state");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    query_valid = 1'b0;
    fill_valid = 1'b0;
    window_ready = 1'b1;

    // Wait for the levels to leave reset
    repeat (4) @(negedge clk);
    $display("xcheck: checking control outputs after reset");
    for (cycle = 0; cycle < 20; cycle = cycle + 1) begin
      check_controls;
      @(negedge clk);
    end

    // Fill one crop row and send one query of that slot
    wait (fill_ready === 1'b1);
    @(negedge clk);
    fill_valid = 1'b1;
    fill_addr = {5'd0, 2'd0, 4'd4};
    fill_data = {16{8'h11}};
    @(posedge clk);
    while (fill_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    fill_valid = 1'b0;
    wait (query_ready === 1'b1);
    @(negedge clk);
    query_valid = 1'b1;
    query_data = {1'b0, 5'd0, 12'd100, 12'd100, 16'd0, 16'd0, 12'd100, 12'd100, 10'd0};
    @(posedge clk);
    while (query_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    query_valid = 1'b0;
    query_data = {96{1'bx}};

    $display("xcheck: checking control outputs through one query");
    for (cycle = 20; cycle < 100; cycle = cycle + 1) begin
      check_controls;
      if (window_valid === 1'b1) begin
        beats = beats + 1;
      end
      @(negedge clk);
    end

    if (beats != 9) begin
      $display("xcheck: expected 9 window beats, saw %0d", beats);
      unknown = unknown + 1;
    end
    if (unknown == 0) begin
      $display("xcheck: no unknown control output, 9 beats");
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
