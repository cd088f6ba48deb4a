// Position solver unit testbench
`timescale 1ns/1ps
module position_solver_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        port_rst_n = 1'b0;
  logic        cg_force = 1'b1;
  logic        cr_valid = 1'b0;
  logic [12:0] cr_dx = '0;
  logic [12:0] cr_dy = '0;
  logic [7:0]  cr_conf = '0;
  logic        cr_ready;
  logic [7:0]  grid_cols = 8'd3;
  logic [11:0] step_x = 12'd1792;
  logic [11:0] step_y = 12'd1792;
  logic [23:0] origin_x = 24'd1000;
  logic [23:0] origin_y = 24'd2000;
  logic [7:0]  conf_threshold = 8'd16;
  logic [63:0] pos_data;
  logic        pos_valid;
  logic        pos_ready = 1'b0;
  logic        place_valid;
  logic [23:0] place_x;
  logic [23:0] place_y;
  logic        place_ready = 1'b0;
  logic [15:0] place_count;

  logic [63:0] expected [$];
  logic [63:0] expected_place [$];
  int errors = 0;
  int records = 0;
  int placements = 0;
  int cycle = 0;

  always #5 clk = ~clk;

  position_solver dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .cg_force       (cg_force),
    .scan_en        (1'b0),
    .cr_soon        (1'b1),
    .cr_valid       (cr_valid),
    .cr_dx          (cr_dx),
    .cr_dy          (cr_dy),
    .cr_conf        (cr_conf),
    .cr_ready       (cr_ready),
    .grid_cols      (grid_cols),
    .step_x         (step_x),
    .step_y         (step_y),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .conf_threshold (conf_threshold),
    .pos_data       (pos_data),
    .pos_valid      (pos_valid),
    .pos_ready      (pos_ready),
    .place_soon     (),
    .place_valid    (place_valid),
    .place_x        (place_x),
    .place_y        (place_y),
    .place_ready    (place_ready),
    .place_count    (place_count)
  );

  // Vary the consumers' readiness, then check what the next edge takes
  always @(negedge clk) begin
    cycle = cycle + 1;
    pos_ready = (cycle % 3) != 0;
    place_ready = (cycle % 50) > 40;
    if (pos_valid && pos_ready) begin
      if (expected.size() == 0) begin
        $error("unexpected record %h", pos_data);
        errors++;
      end else begin
        logic [63:0] want;
        want = expected.pop_front();
        if (pos_data !== want) begin
          $error("record %0d: got %h, expected %h", records, pos_data, want);
          errors++;
        end else begin
          $display("record %0d ok: %h", records, pos_data);
        end
      end
      records++;
    end
    if (place_valid && place_ready) begin
      if (expected_place.size() == 0) begin
        $error("unexpected placement");
        errors++;
      end else begin
        logic [63:0] want;
        want = expected_place.pop_front();
        if ({place_y, place_x} !== want[47:0]) begin
          $error("placement %0d: got %h %h, expected %h", placements, place_y, place_x, want[47:0]);
          errors++;
        end
      end
      placements++;
    end
  end

  // Send one offset as the correlator
  task automatic send_offset(input int dx, input int dy, input int conf);
    @(negedge clk);
    cr_valid = 1'b1;
    cr_dx = dx[12:0];
    cr_dy = dy[12:0];
    cr_conf = conf[7:0];
    while (!cr_ready) @(negedge clk);
    @(negedge clk);
    cr_valid = 1'b0;
  endtask

  // Send a tile's two offsets and note its record
  task automatic send_tile(input int dxl, input int dyl, input int cl, input int dxt, input int dyt, input int ct, input logic [63:0] record);
    expected.push_back(record);
    expected_place.push_back(record);
    send_offset(dxl, dyl, cl);
    send_offset(dxt, dyt, ct);
  endtask

  // Apply the reset as the tree does
  task automatic apply_reset;
    @(negedge clk);
    rst_n = 1'b0;
    port_rst_n = 1'b0;
    cg_force = 1'b1;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    port_rst_n = 1'b1;
    cg_force = 1'b0;
  endtask

  // Wait until every record has left
  task automatic drain_records;
    int guard;
    guard = 0;
    while ((expected.size() != 0 || expected_place.size() != 0) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 5000) begin
      $error("records still pending");
      errors++;
    end
  endtask

  initial begin
    apply_reset();

    // Hand-computed tiles with three columns, origin (1000, 2000), pitch 114688
    $display("grid of 3 columns");
    send_tile(0, 0, 0, 0, 0, 0, 64'h80000007d00003e8);
    send_tile(100, -50, 200, 0, 0, 0, 64'h01c800079e01c44c);
    send_tile(0, 0, 10, 0, 0, 0, 64'h82000007d00383e8);
    send_tile(0, 0, 0, -30, 40, 50, 64'h003201c7f80003ca);
    send_tile(20, 10, 100, 5, -7, 60, 64'h016401c7d901c409);
    send_tile(-4096, 4095, 255, 4095, -4096, 255, 64'h02ff01c7d40383f8);
    drain_records();
    if (place_count != 16'd6) begin
      $error("place_count %0d, expected 6", place_count);
      errors++;
    end

    // Restart near the top of the coordinate range to check the wrap
    $display("wrap at 2^24");
    apply_reset();
    if (place_count != 16'd0) begin
      $error("place_count not cleared by reset");
      errors++;
    end
    grid_cols = 8'd2;
    origin_x = 24'hFFFF00;
    origin_y = 24'hFFFFF0;
    send_tile(0, 0, 0, 0, 0, 0, {1'b1, 7'd0, 8'd0, 24'hFFFFF0, 24'hFFFF00});
    send_tile(0, 0, 0, 0, 0, 0, {1'b1, 7'd1, 8'd0, 24'hFFFFF0, 24'd114432});
    send_tile(0, 0, 0, 0, 0, 0, {1'b1, 7'd0, 8'd0, 24'd114672, 24'hFFFF00});
    send_tile(-100, 0, 16, 0, 0, 15, {1'b0, 7'd1, 8'd16, 24'd114672, 24'd114332});
    drain_records();

    // Settings written between a tile's two offsets wait for the next tile
    // Tile 2 keeps STEP_Y 1792 and CONF_THRESHOLD 16 from its left offset, and
    // tile 3 takes the mean of a left candidate above 2^18 with the old settings.
    $display("settings copied with the left offset, mean above 2^18");
    apply_reset();
    origin_x = 24'h040000;
    origin_y = 24'h001000;
    send_tile(0, 0, 0, 0, 0, 0, 64'h8000001000040000);
    send_tile(10, -20, 100, 0, 0, 0, 64'h0164000fec05c00a);
    expected.push_back(64'h003201d02803ffe2);
    expected_place.push_back(64'h003201d02803ffe2);
    send_offset(0, 0, 0);
    step_y = 12'd1700;
    conf_threshold = 8'd51;
    send_offset(-30, 40, 50);
    drain_records();
    step_y = 12'd1792;
    conf_threshold = 8'd16;
    send_tile(20, 10, 100, 5, -7, 60, 64'h016401d01505bfff);
    drain_records();

    if (errors == 0 && records == 14 && placements == 14) begin
      $display("PASS: %0d records", records);
    end else begin
      $error("FAIL: %0d errors, %0d records, %0d placements", errors, records, placements);
    end
    $finish;
  end

  // Bound the run
  initial begin
    #200000;
    $error("timeout");
    $finish;
  end

endmodule
