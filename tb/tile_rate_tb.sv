// Tile rate testbench
`timescale 1ns/1ps

module tile_rate_tb #(
  parameter int LANES = 4
);

  // Tile and stream limits
  localparam int MAX_TILES = 16;
  localparam int LIMIT_8_LANES = 600000;
  localparam int WINDOW_BOUND = 512 * 8 / LANES + 8;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Streams
  logic [127:0] tile_tdata = '0;
  logic tile_tvalid = 1'b0;
  logic tile_tlast = 1'b0;
  logic tile_tdest = 1'b0;
  wire tile_tready;
  logic [255:0] refill_tdata = '0;
  logic refill_tvalid = 1'b1;
  logic refill_tlast = 1'b0;
  wire refill_tready;
  wire [255:0] drain_tdata;
  wire drain_tvalid;
  wire drain_tlast;
  wire [63:0] pos_data;
  wire pos_valid;

  // Register port
  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [31:0] axil_wdata = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  wire axil_arready;
  wire irq;
  wire [31:0] scan_out;

  tigress_ste #(.LANES(LANES)) dut (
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
    .drain_tready  (1'b1),
    .pos_data      (pos_data),
    .pos_valid     (pos_valid),
    .pos_ready     (1'b1),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (4'hF),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (1'b1),
    .axil_araddr   (12'h000),
    .axil_arvalid  (1'b0),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (1'b1),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out)
  );

  // Run settings
  int tiles = 3;
  int limit = LIMIT_8_LANES * 8 / LANES;
  longint cycle = 0;
  longint cycle_limit;
  int errors = 0;

  // Clocks: cfg_clk is core_clk divided by two, rising edges aligned
  initial begin
    forever begin
      #0.3448;
      cfg_clk = 1'b1;
      core_clk = 1'b1;
      #0.3448;
      core_clk = 1'b0;
      #0.3448;
      cfg_clk = 1'b0;
      core_clk = 1'b1;
      #0.3448;
      core_clk = 1'b0;
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("rate: LANES=%0d ERROR cycle %0d: %s", LANES, cycle, message);
  endfunction

  // Tile geometry, taken from the position records
  int records = 0;
  int tile_nbx [MAX_TILES];
  int tile_nby [MAX_TILES];
  int tile_bx0 [MAX_TILES];
  int tile_by0 [MAX_TILES];
  int tile_ix [MAX_TILES];
  int tile_iy [MAX_TILES];
  int tile_blocks [MAX_TILES];

  always @(posedge core_clk) begin
    int ix;
    int iy;
    int fx;
    int fy;
    if (pos_valid && records < MAX_TILES) begin
      ix = int'(pos_data[23:6]);
      fx = int'(pos_data[5:0]);
      iy = int'(pos_data[47:30]);
      fy = int'(pos_data[29:24]);
      tile_ix[records] = ix;
      tile_iy[records] = iy;
      tile_bx0[records] = ix >> 6;
      tile_by0[records] = iy >> 6;
      tile_nbx[records] = ((ix + 2047 + (fx != 0 ? 1 : 0)) >> 6) - (ix >> 6) + 1;
      tile_nby[records] = ((iy + 2047 + (fy != 0 ? 1 : 0)) >> 6) - (iy >> 6) + 1;
      tile_blocks[records] = tile_nbx[records] * tile_nby[records];
      $display("rate: LANES=%0d cycle %0d: record %0d at (%0d + %0d/64, %0d + %0d/64), conf %0d, fallback %0d, %0d x %0d blocks",
               LANES, cycle, records, ix, fx, iy, fy, pos_data[55:48], pos_data[63], tile_nbx[records], tile_nby[records]);
      if (tile_nbx[records] != 33 || tile_nby[records] != 33) begin
        fail($sformatf("record %0d gives %0d x %0d blocks, not 33 x 33", records, tile_nbx[records], tile_nby[records]));
      end
      records++;
    end
  end

  // Register writes: ORIGIN_X, ORIGIN_Y
  // Zero patches give confidence 0, so every tile falls back to the grid
  // position ORIGIN + row * STEP_Y and keeps the origin's fraction.
  localparam int ORIGIN_X = 100 * 64 + 23;
  localparam int ORIGIN_Y = 77 * 64 + 41;
  logic [11:0] write_address [2] = '{12'h020, 12'h024};
  logic [31:0] write_data [2] = '{ORIGIN_X, ORIGIN_Y};
  int writes_wanted = 0;
  int writes_sent = 0;
  int writes_done = 0;

  always @(posedge cfg_clk) begin
    if (axil_awvalid && axil_awready) axil_awvalid <= 1'b0;
    if (axil_wvalid && axil_wready) axil_wvalid <= 1'b0;
    if (axil_bvalid) writes_done++;
    if (writes_sent == writes_done && writes_sent < writes_wanted) begin
      axil_awaddr <= write_address[writes_sent];
      axil_wdata <= write_data[writes_sent];
      axil_awvalid <= 1'b1;
      axil_wvalid <= 1'b1;
      writes_sent++;
    end
  end

  // Tile stream schedule
  // Tile k's windows are split by the two pairs of tile k + 1, after windows 2
  // and 4 unless set otherwise. Send the pairs early in the tile, because the
  // window beats pause while a pair passes, which can bring a slow row buffer
  // back to full rate and hide it for the rest of the tile.
  int left_at = 2;
  int top_at = 4;
  typedef enum int {ITEM_PAIR, ITEM_WINDOWS} item_kind_t;
  item_kind_t item_kind [4 + 5 * MAX_TILES];
  int item_tile [4 + 5 * MAX_TILES];
  int item_first [4 + 5 * MAX_TILES];
  int item_end [4 + 5 * MAX_TILES];
  int items = 0;

  function automatic void push_item(input item_kind_t kind, input int tile, input int first, input int last);
    item_kind[items] = kind;
    item_tile[items] = tile;
    item_first[items] = first;
    item_end[items] = last;
    items++;
  endfunction

  // Tile stream driver
  int item = 0;
  int beat = 0;
  int block = 0;
  int stream_waits = 0;
  bit stream_started = 1'b0;
  longint first_window [MAX_TILES];
  longint window_start = 0;
  int window_slowest [MAX_TILES];
  int window_slow_count [MAX_TILES];

  function automatic logic [127:0] window_beat(input int tile, input int index, input int j);
    logic [127:0] data;
    int sc;
    int sr;
    int value;
    sc = 64 * (tile_bx0[tile] + index % tile_nbx[tile]) + 8 * (j & 7) - tile_ix[tile];
    sr = 64 * (tile_by0[tile] + index / tile_nbx[tile]) + (j >> 3) - tile_iy[tile];
    for (int i = 0; i < 8; i++) begin
      value = (sc + i < 0 || sc + i > 2047 || sr < 0 || sr > 2047) ? 0 : (sc + i) * 37 + sr * 101 + tile * 4099;
      data[16 * i +: 16] = value[15:0];
    end
    return data;
  endfunction

  always @(posedge core_clk) begin
    int end_block;
    int window_cycles;
    if (core_rst_n && tile_tvalid && tile_tready) begin
      if (item_kind[item] == ITEM_PAIR) begin
        beat++;
        if (beat == 1024) begin
          beat = 0;
          item++;
          block = item_first[item];
        end
      end else begin
        if (beat == 0) begin
          window_start = cycle;
          if (block == 0) first_window[item_tile[item]] = cycle;
        end
        beat++;
        if (beat == 512) begin
          // Skip the first window, which waits for its block's refill
          window_cycles = int'(cycle - window_start) + 1;
          if (block != 0 && window_cycles > window_slowest[item_tile[item]]) window_slowest[item_tile[item]] = window_cycles;
          if (block != 0 && window_cycles > WINDOW_BOUND) window_slow_count[item_tile[item]]++;
          beat = 0;
          block++;
          end_block = item_end[item] < 0 ? tile_blocks[item_tile[item]] : item_end[item];
          if (block == end_block) begin
            item++;
            block = item_first[item];
          end
        end
      end
    end

    // Offer the next beat once the last one was taken
    if (!tile_tvalid || tile_tready) begin
      if (item < items && item_kind[item] == ITEM_PAIR) begin
        tile_tvalid <= core_rst_n;
        tile_tdest <= 1'b1;
        tile_tdata <= '0;
        tile_tlast <= beat == 1023;
      end else if (item < items && item_tile[item] < records) begin
        stream_started = 1'b1;
        tile_tvalid <= 1'b1;
        tile_tdest <= 1'b0;
        tile_tdata <= window_beat(item_tile[item], block, beat);
        tile_tlast <= beat == 511;
      end else begin
        tile_tvalid <= 1'b0;
        if (stream_started && item < items) stream_waits++;
      end
    end
  end

  // Refill driver: valid in every cycle, zero accumulators
  int refill_beat = 0;

  always @(posedge core_clk) begin
    if (refill_tvalid && refill_tready) begin
      refill_beat = (refill_beat + 1) % 512;
    end
    refill_tlast <= refill_beat == 511;
  end

  // Drain monitor and tile ends
  int drain_beat = 0;
  int drained_blocks = 0;
  int tiles_done = 0;
  int tile_end_block = 0;
  longint tile_end [MAX_TILES];

  always @(posedge core_clk) begin
    if (drain_tvalid) begin
      if (drain_tlast !== (drain_beat == 511)) fail($sformatf("drain_tlast %0b on beat %0d", drain_tlast, drain_beat));
      drain_beat = (drain_beat + 1) % 512;
      if (drain_beat == 0) begin
        drained_blocks++;
        if (tiles_done < records && drained_blocks == tile_end_block + tile_blocks[tiles_done]) begin
          tile_end[tiles_done] = cycle;
          tile_end_block = drained_blocks;
          if (tiles_done == 0) begin
            $display("rate: LANES=%0d tile 0 took %0d cycles (first window beat to last drain beat, start-up)",
                     LANES, cycle - first_window[0] + 1);
          end else begin
            $display("rate: LANES=%0d tile %0d took %0d cycles (last drain beat of tile %0d to that of tile %0d)",
                     LANES, tiles_done, cycle - tile_end[tiles_done - 1], tiles_done - 1, tiles_done);
          end
          $display("rate: LANES=%0d tile %0d windows 1 to %0d: slowest %0d cycles, %0d over %0d (first beat to last beat)",
                   LANES, tiles_done, tile_blocks[tiles_done] - 1, window_slowest[tiles_done],
                   window_slow_count[tiles_done], WINDOW_BOUND);
          tiles_done++;
        end else if ((drained_blocks - tile_end_block) % 264 == 0) begin
          $display("rate: LANES=%0d cycle %0d: tile %0d, %0d blocks drained", LANES, cycle, tiles_done,
                   drained_blocks - tile_end_block);
        end
      end
    end
  end

  // Count cycles and stop a run that has stalled
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("cycle limit of %0d reached with %0d of %0d tiles done", cycle_limit, tiles_done, tiles));
      finish_run();
    end
  end

  // Judge the figures and finish
  function automatic void finish_run();
    longint figure;
    longint worst = 0;
    if (stream_waits != 0) fail($sformatf("tile stream idle in %0d cycles after the first window beat", stream_waits));
    for (int tile = 0; tile < tiles_done; tile++) begin
      figure = (tile == 0) ? tile_end[0] - first_window[0] + 1 : tile_end[tile] - tile_end[tile - 1];
      if (tile > 0 && figure > worst) worst = figure;
      if (figure > limit) fail($sformatf("tile %0d took %0d cycles, over %0d", tile, figure, limit));
      if (window_slow_count[tile] != 0) begin
        fail($sformatf("tile %0d: %0d windows after the first took over %0d cycles", tile, window_slow_count[tile], WINDOW_BOUND));
      end
    end
    if (tiles_done < 2) begin
      fail($sformatf("only %0d tiles done, no steady figure", tiles_done));
    end else begin
      $display("rate: LANES=%0d steady state %0d cycles a tile at most over tiles 1 to %0d, limit %0d", LANES, worst,
               tiles_done - 1, limit);
    end
    if (errors == 0) begin
      $display("rate: LANES=%0d PASS", LANES);
    end else begin
      $display("rate: LANES=%0d FAIL (%0d errors)", LANES, errors);
      $error("tile rate failed");
    end
    $finish;
  endfunction

  // Reset, program the origin, then run the tiles
  initial begin
    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("left_at=%d", left_at));
    void'($value$plusargs("top_at=%d", top_at));
    if (tiles < 2 || tiles > MAX_TILES - 1 || left_at < 0 || top_at < left_at || top_at > 1000) begin
      $display("rate: LANES=%0d FAIL: +tiles=%0d +left_at=%0d +top_at=%0d out of range", LANES, tiles, left_at, top_at);
      $error("bad settings");
      $finish;
    end
    cycle_limit = 80000 + longint'(tiles) * 5 * limit / 2;

    // Tile 0's pairs, then for each tile its windows with the next tile's pairs
    push_item(ITEM_PAIR, 0, 0, 0);
    push_item(ITEM_PAIR, 0, 0, 0);
    for (int tile = 0; tile < tiles; tile++) begin
      if (left_at > 0) push_item(ITEM_WINDOWS, tile, 0, left_at);
      push_item(ITEM_PAIR, tile + 1, 0, 0);
      if (top_at > left_at) push_item(ITEM_WINDOWS, tile, left_at, top_at);
      push_item(ITEM_PAIR, tile + 1, 0, 0);
      push_item(ITEM_WINDOWS, tile, top_at, -1);
    end
    $display("rate: LANES=%0d %0d tiles from reset, next tile's pairs after windows %0d and %0d, limit %0d cycles a tile, cycle limit %0d",
             LANES, tiles, left_at, top_at, limit, cycle_limit);

    // Keep the engine in reset while the origin is written
    repeat (24) @(negedge core_clk);
    while (cycle[0] == 1'b1) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    writes_wanted = 2;
    wait (writes_done == 2);
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;

    wait (tiles_done == tiles);
    repeat (4) @(negedge core_clk);
    finish_run();
  end

endmodule
