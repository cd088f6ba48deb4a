// Register block unit testbench
`timescale 1ns/1ps
module cfg_regs_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        port_rst_n = 1'b0;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic        irq;
  logic [15:0] feather_gain;
  logic [7:0]  grid_cols;
  logic [11:0] step_x;
  logic [11:0] step_y;
  logic [23:0] origin_x;
  logic [23:0] origin_y;
  logic [7:0]  conf_threshold;
  logic [15:0] tile_count = '0;
  logic [15:0] place_count = '0;
  logic        sum_sat = 1'b0;
  logic        weight_sat = 1'b0;
  logic        sum_sat_event = 1'b0;
  logic        weight_sat_event = 1'b0;
  logic        blend_busy = 1'b0;
  logic        patch_free = 1'b1;
  logic [1:0]  sat_clear_toggle;

  int errors = 0;

  always #5 clk = ~clk;

  cfg_regs #(.LANES(8)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .axil_awaddr      (awaddr),
    .axil_awvalid     (awvalid),
    .axil_awready     (awready),
    .axil_wdata       (wdata),
    .axil_wstrb       (wstrb),
    .axil_wvalid      (wvalid),
    .axil_wready      (wready),
    .axil_bresp       (bresp),
    .axil_bvalid      (bvalid),
    .axil_bready      (bready),
    .axil_araddr      (araddr),
    .axil_arvalid     (arvalid),
    .axil_arready     (arready),
    .axil_rdata       (rdata),
    .axil_rresp       (rresp),
    .axil_rvalid      (rvalid),
    .axil_rready      (rready),
    .irq              (irq),
    .feather_gain     (feather_gain),
    .grid_cols        (grid_cols),
    .step_x           (step_x),
    .step_y           (step_y),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .conf_threshold   (conf_threshold),
    .tile_count       (tile_count),
    .place_count      (place_count),
    .sum_sat          (sum_sat),
    .weight_sat       (weight_sat),
    .sum_sat_event    (sum_sat_event),
    .weight_sat_event (weight_sat_event),
    .blend_busy       (blend_busy),
    .patch_free       (patch_free),
    .sat_clear_toggle (sat_clear_toggle)
  );

  // Compare a value
  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $error("%s: got %h, expected %h", what, got, want);
      errors++;
    end else begin
      $display("%s ok: %h", what, got);
    end
  endtask

  // Write one register, address and data in the same cycle
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    @(negedge clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    bready = 1'b1;
    while (awvalid || wvalid) begin
      logic aw_go;
      logic w_go;
      aw_go = awvalid & awready;
      w_go = wvalid & wready;
      @(negedge clk);
      if (aw_go) begin
        awvalid = 1'b0;
      end
      if (w_go) begin
        wvalid = 1'b0;
      end
    end
    while (!bvalid) @(negedge clk);
    check("bresp", {30'd0, bresp}, 32'd0);
    @(negedge clk);
    bready = 1'b0;
  endtask

  // Read one register
  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    while (!arready) @(negedge clk);
    @(negedge clk);
    arvalid = 1'b0;
    while (!rvalid) @(negedge clk);
    data = rdata;
    check("rresp", {30'd0, rresp}, 32'd0);
    @(negedge clk);
    rready = 1'b0;
  endtask

  // Read and compare one register
  task automatic expect_reg(input string what, input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    read_reg(address, data);
    check(what, data, want);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] toggle_before;

    // Release the tree: leaf stage first, handshake flops after it
    repeat (4) @(negedge clk);
    check("awready held in reset", {31'd0, awready}, 32'd0);
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    port_rst_n = 1'b1;

    // Access in the first cycle the ready flops are up
    @(negedge clk);
    check("ready after release", {29'd0, awready, wready, arready}, 32'h7);

    // Reset values
    expect_reg("CAPABILITY", 12'h000, 32'h0104_2008);
    expect_reg("STATUS", 12'h004, 32'h0000_0002);
    expect_reg("IRQ_STATUS", 12'h008, 32'h0);
    expect_reg("IRQ_ENABLE", 12'h00C, 32'h0);
    expect_reg("FEATHER_GAIN", 12'h010, 32'h0000_00FF);
    expect_reg("GRID_COLS", 12'h014, 32'd1);
    expect_reg("STEP_X", 12'h018, 32'd1792);
    expect_reg("STEP_Y", 12'h01C, 32'd1792);
    expect_reg("ORIGIN_X", 12'h020, 32'd0);
    expect_reg("ORIGIN_Y", 12'h024, 32'd0);
    expect_reg("CONF_THRESHOLD", 12'h028, 32'd16);
    expect_reg("unused 0x100", 12'h100, 32'd0);

    // Writes, strobes, read-only and unused addresses
    write_reg(12'h020, 32'hAB12_3456, 4'hF);
    expect_reg("ORIGIN_X written", 12'h020, 32'h0012_3456);
    check("origin_x level", {8'd0, origin_x}, 32'h0012_3456);
    write_reg(12'h020, 32'h00FF_FFFF, 4'b0010);
    expect_reg("ORIGIN_X byte 1", 12'h020, 32'h0012_FF56);
    write_reg(12'h018, 32'hFFFF_F123, 4'hF);
    expect_reg("STEP_X 12 bits", 12'h018, 32'h0000_0123);
    write_reg(12'h000, 32'hFFFF_FFFF, 4'hF);
    expect_reg("CAPABILITY read-only", 12'h000, 32'h0104_2008);
    write_reg(12'h200, 32'hFFFF_FFFF, 4'hF);
    expect_reg("unused write", 12'h200, 32'd0);
    write_reg(12'h010, 32'h0000_1234, 4'h3);
    check("feather_gain level", {16'd0, feather_gain}, 32'h0000_1234);
    check("other levels", {grid_cols, conf_threshold, 4'd0, step_y}, {8'd1, 8'd16, 4'd0, 12'd1792});

    // Status levels
    blend_busy = 1'b1;
    patch_free = 1'b0;
    expect_reg("STATUS busy", 12'h004, 32'h0000_0001);
    blend_busy = 1'b0;
    patch_free = 1'b1;

    // Counter events set the status, the enable raises irq
    tile_count = 16'd1;
    repeat (2) @(negedge clk);
    expect_reg("IRQ_STATUS tile_done", 12'h008, 32'h1);
    expect_reg("TILE_COUNT", 12'h02C, 32'd1);
    check("irq while disabled", {31'd0, irq}, 32'd0);
    write_reg(12'h00C, 32'hF, 4'h1);
    repeat (2) @(negedge clk);
    check("irq enabled", {31'd0, irq}, 32'd1);
    write_reg(12'h008, 32'h1, 4'h1);
    repeat (2) @(negedge clk);
    check("irq after W1C", {31'd0, irq}, 32'd0);
    expect_reg("IRQ_STATUS cleared", 12'h008, 32'h0);

    // W1C without its byte strobe leaves the bit
    place_count = 16'd1;
    repeat (2) @(negedge clk);
    write_reg(12'h008, 32'h2, 4'h0);
    expect_reg("IRQ_STATUS kept without strobe", 12'h008, 32'h2);

    // A new event in the clearing cycle wins
    fork
      write_reg(12'h008, 32'h2, 4'h1);
      begin
        while (!dut.write_fire) @(negedge clk);
        place_count = 16'd2;
      end
    join
    expect_reg("IRQ_STATUS event wins", 12'h008, 32'h2);
    write_reg(12'h008, 32'h2, 4'h1);
    expect_reg("IRQ_STATUS placement cleared", 12'h008, 32'h0);

    // Saturation event and its clear toggle
    toggle_before = sat_clear_toggle;
    sum_sat = 1'b1;
    sum_sat_event = 1'b1;
    @(negedge clk);
    sum_sat_event = 1'b0;
    @(negedge clk);
    expect_reg("IRQ_STATUS sum_sat", 12'h008, 32'h4);
    expect_reg("STATUS sum_sat", 12'h004, 32'h6);
    write_reg(12'h008, 32'h4, 4'h1);
    check("sum clear toggle", {30'd0, sat_clear_toggle}, {30'd0, toggle_before ^ 2'b01});
    sum_sat = 1'b0;
    weight_sat = 1'b1;
    weight_sat_event = 1'b1;
    @(negedge clk);
    weight_sat_event = 1'b0;
    @(negedge clk);
    expect_reg("IRQ_STATUS weight_sat", 12'h008, 32'h8);
    write_reg(12'h008, 32'h8, 4'h1);
    check("weight clear toggle", {30'd0, sat_clear_toggle}, {30'd0, toggle_before ^ 2'b11});
    weight_sat = 1'b0;
    expect_reg("IRQ_STATUS empty", 12'h008, 32'h0);

    // A read taken with the write's data returns the old value
    @(negedge clk);
    awaddr = 12'h028;
    awvalid = 1'b1;
    bready = 1'b1;
    while (!awready) @(negedge clk);
    @(negedge clk);
    awvalid = 1'b0;
    wdata = 32'h0000_0077;
    wstrb = 4'h1;
    wvalid = 1'b1;
    araddr = 12'h028;
    arvalid = 1'b1;
    rready = 1'b1;
    check("both ready", {30'd0, wready, arready}, 32'h3);
    @(negedge clk);
    wvalid = 1'b0;
    arvalid = 1'b0;
    while (!rvalid) @(negedge clk);
    check("read beside write", rdata, 32'd16);
    @(negedge clk);
    rready = 1'b0;
    bready = 1'b0;
    expect_reg("CONF_THRESHOLD after", 12'h028, 32'h77);

    // Reset returns the registers to their reset values
    @(negedge clk);
    rst_n = 1'b0;
    port_rst_n = 1'b0;
    tile_count = 16'd0;
    place_count = 16'd0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    port_rst_n = 1'b1;
    expect_reg("CONF_THRESHOLD reset", 12'h028, 32'd16);
    expect_reg("IRQ_STATUS after reset", 12'h008, 32'h0);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Bound the run
  initial begin
    #100000;
    $error("timeout");
    $finish;
  end

endmodule
