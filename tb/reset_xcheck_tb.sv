// Reset X check
`timescale 1ns/1ps

module reset_xcheck_tb #(
  parameter int LANES = 8
);

  // Minimum reset lengths and the run after them
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 50;
  localparam real CORE_HALF_NS = 0.3448;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Inputs
  logic [127:0] tile_tdata;
  logic tile_tvalid = 1'b0;
  logic tile_tlast;
  logic tile_tdest;
  logic [255:0] refill_tdata;
  logic refill_tvalid = 1'b0;
  logic refill_tlast;
  logic drain_tready = 1'b1;
  logic pos_ready = 1'b1;
  logic [11:0] axil_awaddr;
  logic axil_awvalid = 1'b0;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid = 1'b0;
  logic axil_bready = 1'b1;
  logic [11:0] axil_araddr;
  logic axil_arvalid = 1'b0;
  logic axil_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [31:0] scan_in;

  // Outputs
  wire tile_tready;
  wire refill_tready;
  wire [255:0] drain_tdata;
  wire drain_tvalid;
  wire drain_tlast;
  wire [63:0] pos_data;
  wire pos_valid;
  wire axil_awready;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  wire irq;
  wire [31:0] scan_out;

  tigress_ste #(
    .LANES (LANES)
  ) dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .tile_tdata    (tile_tdata),
    .tile_tvalid   (tile_tvalid),
    .tile_tlast    (tile_tlast),
    .tile_tdest    (tile_tdest),
    .tile_tready   (tile_tready),
    .refill_tdata  (refill_tdata),
    .refill_tvalid (refill_tvalid),
    .refill_tlast  (refill_tlast),
    .refill_tready (refill_tready),
    .drain_tdata   (drain_tdata),
    .drain_tvalid  (drain_tvalid),
    .drain_tlast   (drain_tlast),
    .drain_tready  (drain_tready),
    .pos_data      (pos_data),
    .pos_valid     (pos_valid),
    .pos_ready     (pos_ready),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Drive both clocks from one process
  // cfg_clk is core_clk divided by two with rising edges aligned; setting both in the same step
  // keeps the two domains free of races.
  initial begin
    forever begin
      #(CORE_HALF_NS);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_HALF_NS);
      core_clk = 1'b0;
    end
  end

  // Randomize the data inputs every cycle
  always @(negedge core_clk) begin
    tile_tdata <= {$urandom, $urandom, $urandom, $urandom};
    tile_tlast <= 1'($urandom);
    tile_tdest <= 1'($urandom);
    refill_tdata <= {8{$urandom}};
    refill_tlast <= 1'($urandom);
    axil_awaddr <= 12'($urandom);
    axil_wdata <= $urandom;
    axil_wstrb <= 4'($urandom);
    axil_araddr <= 12'($urandom);
    scan_in <= $urandom;
  end

  // Collect the control outputs
  wire [10:0] port_controls = {tile_tready, refill_tready, drain_tvalid, drain_tlast, pos_valid,
                               axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, irq};
  string names [11] = '{"tile_tready", "refill_tready", "drain_tvalid", "drain_tlast", "pos_valid",
                        "axil_awready", "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid", "irq"};

  int checks = 0;
  int errors = 0;

  // Check one output bit
  task automatic check_bit(input string name, input logic value, input int cycle);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      $error("reset_xcheck: %s is %b in cycle %0d after reset", name, value, cycle);
    end
  endtask

  // Apply both resets at their minimum length, then run
  initial begin
    $display("reset_xcheck: LANES=%0d, core reset %0d cycles, cfg reset %0d cfg cycles, then %0d cycles",
             LANES, CORE_RESET_CYCLES, CFG_RESET_CYCLES, RUN_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        cfg_rst_n <= 1'b1;
      end
    join
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < 11; index++) begin
        check_bit(names[index], port_controls[10 - index], cycle);
      end
      for (int chain = 0; chain < 32; chain++) begin
        check_bit($sformatf("scan_out[%0d]", chain), scan_out[chain], cycle);
      end
    end
    $display("reset_xcheck: %0d checks, %0d with X", checks, errors);
    if (errors != 0) begin
      $fatal(1, "reset_xcheck: FAIL");
    end
    $display("reset_xcheck: PASS");
    $finish;
  end

endmodule
