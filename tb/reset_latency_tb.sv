// Reset latency bench
`timescale 1ns/100fs

module reset_latency_tb #(
  parameter int LANES = 4
);

  // Minimum reset lengths, edges watched after a release and the record size
  localparam int CORE_MIN_CYCLES = 16;
  localparam int CFG_MIN_CYCLES = 8;
  localparam int HOLDS = 3;
  localparam int WATCH_EDGES = 64;
  localparam int MAX_EDGES = 16384;
  localparam logic [11:0] FEATHER_GAIN_ADDRESS = 12'h010;

  // Cycles added to the minimum for each hold, core_clk and cfg_clk
  int core_extra [HOLDS] = '{0, 6, 48};
  int cfg_extra [HOLDS] = '{0, 3, 24};

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Inputs
  logic [127:0] tile_tdata = 128'h0007_0006_0005_0004_0003_0002_0001_0000;
  logic tile_tvalid = 1'b1;
  logic tile_tlast = 1'b0;
  logic tile_tdest = 1'b1;
  logic [255:0] refill_tdata = '0;
  logic refill_tvalid = 1'b0;
  logic refill_tlast = 1'b0;
  logic drain_tready = 1'b1;
  logic pos_ready = 1'b1;
  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_bready = 1'b1;
  logic [11:0] axil_araddr = FEATHER_GAIN_ADDRESS;
  logic axil_arvalid = 1'b1;
  logic axil_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;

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
  // Both clocks change in the same step, so every flop of either domain sees
  // an aligned edge before any of them updates. Even core_clk edges are
  // cfg_clk edges.
  real half_period_ns = 0.3448;
  initial begin
    real period_ns;
    period_ns = 0.6896;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period_ns = period_ns / 2.0;
    forever begin
      #(half_period_ns);
      cfg_clk = 1'b1;
      core_clk = 1'b1;
      #(half_period_ns);
      core_clk = 1'b0;
      #(half_period_ns);
      cfg_clk = 1'b0;
      core_clk = 1'b1;
      #(half_period_ns);
      core_clk = 1'b0;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("reset latency: ERROR %s", message);
  endtask

  // Record every core_clk edge
  // The handshakes are read at the edge, before the design's flops update,
  // which is the value the edge samples. The ingress flag and the held read
  // address are the design's own record of a transfer one edge later, and
  // cross-check that reading.
  int edge_index = -1;
  int core_low_count = 0;
  int cfg_low_count = 0;
  bit cfg_edge [MAX_EDGES];
  bit core_rst_seen [MAX_EDGES];
  bit cfg_rst_seen [MAX_EDGES];
  bit tile_beat [MAX_EDGES];
  bit read_beat [MAX_EDGES];
  bit tile_flag [MAX_EDGES];
  bit read_flag [MAX_EDGES];
  bit trace = 1'b0;

  always @(posedge core_clk) begin
    edge_index++;
    if (edge_index >= MAX_EDGES) begin
      $fatal(1, "reset latency: FAIL, edge record full");
    end
    if (cfg_clk !== (edge_index % 2 == 0)) begin
      fail($sformatf("cfg_clk is %b at core edge %0d", cfg_clk, edge_index));
    end
    cfg_edge[edge_index] = cfg_clk;
    core_rst_seen[edge_index] = core_rst_n;
    tile_beat[edge_index] = tile_tvalid & tile_tready;
    tile_flag[edge_index] = dut.u_tile_ingress.rx_valid;
    core_low_count = core_rst_n ? 0 : core_low_count + 1;
    if (cfg_clk) begin
      cfg_rst_seen[edge_index] = cfg_rst_n;
      read_beat[edge_index] = axil_arvalid & axil_arready;
      read_flag[edge_index] = dut.u_cfg_regs.ar_held;
      cfg_low_count = cfg_rst_n ? 0 : cfg_low_count + 1;
    end
    if (trace) begin
      $display("edge %0d%s core_rst_n %b cfg_rst_n %b tile_tready %b axil_arready %b", edge_index,
               cfg_clk ? " (cfg)" : "      ", core_rst_n, cfg_rst_n, tile_tready, axil_arready);
    end
  end

  // Figures of the first case seen, then checked at every other offset
  string kind_name [3] = '{"core_rst_n", "cfg_rst_n", "both"};
  string parity_name [2] = '{"even", "odd"};
  int seen_tile [3] = '{-1, -1, -1};
  int seen_read [3] = '{-1, -1, -1};
  int expect_tile [3] = '{5, 10, 10};
  int expect_read [3] = '{-1, 4, 4};

  // Tile beat of the both case counted from the edge that samples core_rst_n high
  // The engine's tree waits for the register block's, so this count depends
  // on the phase and is checked for each parity. The tile figure of the case
  // itself is counted from the edge that samples cfg_rst_n high.
  int expect_both_core [2] = '{10, 11};
  int seen_both_core [2] = '{-1, -1};
  int case_count [3] = '{0, 0, 0};

  // Find the first recorded edge from a start at which a bit is set
  function automatic int first_set(input int from, input int to_edge, input bit cfg_only, ref bit record [MAX_EDGES]);
    for (int index = from; index <= to_edge; index++) begin
      if ((!cfg_only || cfg_edge[index]) && record[index]) return index;
    end
    return -1;
  endfunction

  // Check a figure against the first offset and the expectation
  task automatic check_figure(input int kind, input bit is_read, input int figure);
    string label;
    int seen;
    int expected;
    label = {kind_name[kind], " tile beat"};
    if (is_read) label = {kind_name[kind], " read address"};
    if (is_read) begin
      if (seen_read[kind] < 0) seen_read[kind] = figure;
      seen = seen_read[kind];
      expected = expect_read[kind];
    end else begin
      if (seen_tile[kind] < 0) seen_tile[kind] = figure;
      seen = seen_tile[kind];
      expected = expect_tile[kind];
    end
    if (figure != seen) fail($sformatf("%s is %0d here, %0d at the first offset", label, figure, seen));
    if (figure != expected) fail($sformatf("%s is %0d, expected %0d", label, figure, expected));
  endtask

  // Assert one reset kind (0 core, 1 cfg, 2 both), hold it and release it
  // parity is that of the first core_clk edge after the release, 0 for a
  // cfg_clk edge. For core_rst_n that edge samples it high.
  task automatic run_case(input int kind, input int parity, input int hold);
    bit use_core;
    bit use_cfg;
    int core_hold;
    int cfg_hold;
    int assert_edge;
    int release_edge;
    int last_edge;
    int closed_from;
    int core_zero;
    int cfg_zero;
    int tile_zero;
    int tile_first;
    int read_first;
    int core_cycles;
    int cfg_cycles;
    int tile_figure;
    int read_figure;
    int flag_first;
    string held;
    string report;

    use_core = (kind != 1);
    use_cfg = (kind != 0);
    core_hold = CORE_MIN_CYCLES + core_extra[hold];
    cfg_hold = CFG_MIN_CYCLES + cfg_extra[hold];

    // Let the block run with both resets high
    repeat (12) @(negedge core_clk);

    // Assert so that a core hold of exactly its length ends on the wanted parity
    if (use_core) begin
      while (((edge_index + 1 + core_hold) % 2) != parity) @(negedge core_clk);
    end
    if (use_core) core_rst_n = 1'b0;
    if (use_cfg) cfg_rst_n = 1'b0;
    assert_edge = edge_index;

    // Release once every asserted reset has been held and the parity is right
    @(negedge core_clk);
    while ((use_core && core_low_count < core_hold) || (use_cfg && cfg_low_count < cfg_hold) ||
           ((edge_index + 1) % 2) != parity) begin
      @(negedge core_clk);
    end
    core_cycles = core_low_count;
    cfg_cycles = cfg_low_count;
    if ((use_core && core_cycles != core_hold) || (use_cfg && cfg_cycles != cfg_hold)) begin
      fail($sformatf("%s: held %0d core and %0d cfg cycles, meant %0d and %0d", kind_name[kind], core_cycles,
                     cfg_cycles, core_hold, cfg_hold));
    end
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_edge = edge_index + 1;
    repeat (WATCH_EDGES) @(negedge core_clk);
    last_edge = edge_index;

    // Find the edges that sample the resets high
    core_zero = -1;
    cfg_zero = -1;
    if (use_core) begin
      core_zero = release_edge;
      if (!core_rst_seen[release_edge] || core_rst_seen[release_edge - 1]) begin
        fail($sformatf("%s: core_rst_n not sampled low then high at core edge %0d", kind_name[kind], release_edge));
      end
    end
    if (use_cfg) begin
      cfg_zero = first_set(release_edge, last_edge, 1'b1, cfg_rst_seen);
      if (cfg_zero < 0 || cfg_zero - release_edge != parity) begin
        fail($sformatf("%s: cfg_rst_n sampled high at core edge %0d after a release before edge %0d",
                       kind_name[kind], cfg_zero, release_edge));
      end
    end
    tile_zero = use_cfg ? cfg_zero : core_zero;

    // Check that both ports stay closed while the reset is held
    // A ready flop falls two edges after the first edge that samples its
    // reset low, and a cfg_clk reset reaches the engine's tree one edge later,
    // so transfers may still complete up to five edges after the assertion.
    closed_from = assert_edge + 6;
    if (first_set(closed_from, release_edge - 1, 1'b0, tile_beat) >= 0) begin
      fail($sformatf("%s: tile beat at core edge %0d while held", kind_name[kind],
                     first_set(closed_from, release_edge - 1, 1'b0, tile_beat)));
    end
    if (use_cfg && first_set(closed_from, release_edge - 1, 1'b1, read_beat) >= 0) begin
      fail($sformatf("%s: read address taken at core edge %0d while held", kind_name[kind],
                     first_set(closed_from, release_edge - 1, 1'b1, read_beat)));
    end

    // Measure the first tile beat and cross-check it with the ingress flag
    tile_first = first_set(release_edge, last_edge, 1'b0, tile_beat);
    if (tile_first < 0) begin
      fail($sformatf("%s: no tile beat within %0d core edges of the release", kind_name[kind], WATCH_EDGES));
      tile_figure = -1;
    end else begin
      tile_figure = tile_first - tile_zero;
      for (int index = release_edge + 1; index <= last_edge; index++) begin
        if (tile_flag[index] != tile_beat[index - 1]) begin
          fail($sformatf("%s: ingress flag at core edge %0d disagrees with the beat at %0d", kind_name[kind],
                         index, index - 1));
          break;
        end
      end
    end

    // Measure the first read address and cross-check it with the held flag
    read_figure = -1;
    if (use_cfg) begin
      read_first = first_set(release_edge, last_edge, 1'b1, read_beat);
      if (read_first < 0) begin
        fail($sformatf("%s: no read address taken within %0d core edges of the release", kind_name[kind],
                       WATCH_EDGES));
      end else begin
        read_figure = (read_first - cfg_zero) / 2;
        flag_first = first_set(release_edge, last_edge, 1'b1, read_flag);
        if (flag_first != read_first + 2) begin
          fail($sformatf("%s: read address held from cfg edge at core edge %0d, taken at %0d", kind_name[kind],
                         flag_first, read_first));
        end
      end
    end

    // Report the case
    case (kind)
      0: held = $sformatf("held %0d core cycles", core_cycles);
      1: held = $sformatf("held %0d cfg cycles", cfg_cycles);
      default: held = $sformatf("held %0d core and %0d cfg cycles", core_cycles, cfg_cycles);
    endcase
    report = $sformatf("reset latency: %s, release at core edge %s, %s", kind_name[kind], parity_name[parity], held);
    if (use_cfg) report = {report, $sformatf(", first read address at cfg edge %0d", read_figure)};
    report = {report, $sformatf(", first tile beat at core edge %0d", tile_figure)};
    if (kind == 2) report = {report, $sformatf(" from cfg_rst_n, %0d from core_rst_n", tile_first - core_zero)};
    $display("%s", report);

    // Check the figures
    check_figure(kind, 1'b0, tile_figure);
    if (use_cfg) check_figure(kind, 1'b1, read_figure);
    if (kind == 2 && tile_figure >= 0) seen_both_core[parity] = tile_first - core_zero;
    if (kind == 2 && tile_figure >= 0 && tile_first - core_zero != expect_both_core[parity]) begin
      fail($sformatf("both tile beat from core_rst_n is %0d after a release at an %s edge, expected %0d",
                     tile_first - core_zero, parity_name[parity], expect_both_core[parity]));
    end
    case_count[kind]++;
  endtask

  initial begin
    void'($value$plusargs("core_tile=%d", expect_tile[0]));
    void'($value$plusargs("cfg_tile=%d", expect_tile[1]));
    void'($value$plusargs("cfg_read=%d", expect_read[1]));
    void'($value$plusargs("both_tile=%d", expect_tile[2]));
    void'($value$plusargs("both_read=%d", expect_read[2]));
    void'($value$plusargs("both_core_even=%d", expect_both_core[0]));
    void'($value$plusargs("both_core_odd=%d", expect_both_core[1]));
    trace = $test$plusargs("trace");
    $display("reset latency: LANES=%0d, expected tile beat at core edge %0d, %0d, %0d and read address at cfg edge %0d, %0d",
             LANES, expect_tile[0], expect_tile[1], expect_tile[2], expect_read[1], expect_read[2]);

    // Start from both resets held beyond their minimum
    repeat (40) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Sweep kinds, parities and holds
    for (int kind = 0; kind < 3; kind++) begin
      for (int hold = 0; hold < HOLDS; hold++) begin
        for (int parity = 0; parity < 2; parity++) begin
          run_case(kind, parity, hold);
        end
      end
    end

    // Summarize
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 0) begin
        $display("reset latency: %s, first tile beat at core edge %0d in %0d cases", kind_name[kind], seen_tile[kind],
                 case_count[kind]);
      end else begin
        $display("reset latency: %s, first read address at cfg edge %0d, first tile beat at core edge %0d in %0d cases",
                 kind_name[kind], seen_read[kind], seen_tile[kind], case_count[kind]);
      end
      if (kind == 2) begin
        $display("reset latency: both, first tile beat at core edge %0d (release at core edge even) and %0d (odd) from core_rst_n",
                 seen_both_core[0], seen_both_core[1]);
      end
    end
    if (errors != 0) begin
      $display("reset latency: %0d checks failed", errors);
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
