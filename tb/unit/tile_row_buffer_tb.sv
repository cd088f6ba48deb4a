// Tile row buffer unit testbench
module tile_row_buffer_tb;

  // The ingress, the row buffer and the lanes run together
  parameter int LANES = 8;

  localparam int BEATS_PER_BLOCK = 512 * 8 / LANES;

  logic                clk = 1'b0;
  logic                reset_in_n = 1'b0;
  logic                first_n;
  logic                dist_rst_n;
  logic                port_rst_n;
  logic                cg_force;

  logic [127:0]        tile_tdata = '0;
  logic                tile_tvalid = 1'b0;
  logic                tile_tlast = 1'b0;
  logic                tile_tdest = 1'b0;
  logic                tile_tready;
  logic                win_valid;
  logic [127:0]        win_data;
  logic                win_last;
  logic                win_ready;
  logic                pb_valid;
  logic [127:0]        pb_data;
  logic                pb_last;
  logic                pb_ready = 1'b0;

  logic                tile_active = 1'b0;
  logic [5:0]          tp_nbx = '0;
  logic [5:0]          tp_nby = '0;
  logic [5:0]          tp_ax = '0;
  logic [5:0]          tp_ay = '0;
  logic [5:0]          tp_fx = '0;
  logic [5:0]          tp_fy = '0;
  logic [15:0]         tp_gain = '0;

  logic                lane_advance = 1'b0;
  logic                lb_valid;
  logic [LANES*16-1:0] lb_a;
  logic [LANES*16-1:0] lb_b;
  logic [LANES*16-1:0] lb_u;
  logic [LANES*16-1:0] lb_d;
  logic signed [12:0]  lb_sc;
  logic signed [12:0]  lb_sr;
  logic [14:0]         lb_tag;
  logic                lr_valid [LANES];
  logic [LANES*24-1:0] lr_p;
  logic [LANES*8-1:0]  lr_w;
  logic [14:0]         lr_tag [LANES];

  // Tile settings of the test
  // A random tile has gaps on the streams and random lane stalls. The other
  // kinds run every port at full rate, with the lane stalls of their plan.
  typedef enum {RANDOM, SINGLE_STALLS, STALL_BURSTS, LONG_STALLS} traffic_t;

  typedef struct {
    int nbx;
    int nby;
    int ax;
    int ay;
    int fx;
    int fy;
    int gain;
    traffic_t traffic;
  } tile_t;

  tile_t               tiles [5];
  int                  current = 0;

  // Stream contents
  logic [129:0]        stream [$];
  logic [128:0]        patches [$];
  int                  stream_index = 0;

  int                  beat_count = 0;
  int                  result_count = 0;
  int                  errors = 0;
  int                  checked_neighbors = 0;
  int                  stall_left = 0;
  int                  max_fifo = 0;

  // Window timing of a full-rate tile
  // Once the output queue is full, each lane stall cycle leaves a beat in the
  // window FIFO, and reading it back through the single port costs the stream
  // one cycle. A block may take two cycles more than that to allow for the skew
  // between a stall at the lanes and its lost cycle at the input. A halved rate
  // passes the bound in its first block.
  localparam int RATE_SLACK = 2;

  int                  cycle = 0;
  int                  window_beats = 0;
  int                  tile_first = 0;
  int                  block_start = 0;
  int                  block_stalls = 0;
  int                  tile_stalls = 0;
  int                  blocks_timed = 0;
  int                  slowest_excess = 0;
  int                  stream_gaps = 0;
  int                  planned_left = 0;

  always #5 clk = ~clk;

  reset_pipe u_reset (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .first_n    (first_n),
    .dist_rst_n (dist_rst_n),
    .port_rst_n (port_rst_n),
    .cg_force   (cg_force)
  );

  tile_ingress u_ingress (
    .clk         (clk),
    .rst_n       (dist_rst_n),
    .port_rst_n  (port_rst_n),
    .cg_force    (cg_force),
    .scan_en     (1'b0),
    .tile_tdata  (tile_tdata),
    .tile_tvalid (tile_tvalid),
    .tile_tlast  (tile_tlast),
    .tile_tdest  (tile_tdest),
    .tile_tready (tile_tready),
    .win_valid   (win_valid),
    .win_data    (win_data),
    .win_last    (win_last),
    .win_ready   (win_ready),
    .pb_valid    (pb_valid),
    .pb_data     (pb_data),
    .pb_last     (pb_last),
    .pb_ready    (pb_ready)
  );

  tile_row_buffer #(.LANES(LANES)) u_row_buffer (
    .clk          (clk),
    .rst_n        (dist_rst_n),
    .cg_force     (cg_force),
    .scan_en      (1'b0),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_last     (win_last),
    .win_ready    (win_ready),
    .tile_active  (tile_active),
    .tp_nbx       (tp_nbx),
    .tp_nby       (tp_nby),
    .tp_ax        (tp_ax),
    .tp_ay        (tp_ay),
    .lane_advance (lane_advance),
    .lb_valid     (lb_valid),
    .lb_a         (lb_a),
    .lb_b         (lb_b),
    .lb_u         (lb_u),
    .lb_d         (lb_d),
    .lb_sc        (lb_sc),
    .lb_sr        (lb_sr),
    .lb_tag       (lb_tag)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    blend_lane #(.INDEX(i)) u_lane (
      .clk          (clk),
      .rst_n        (dist_rst_n),
      .cg_force     (cg_force),
      .scan_en      (1'b0),
      .tile_active  (tile_active),
      .lane_advance (lane_advance),
      .lb_valid     (lb_valid),
      .lb_a         (lb_a[16*i +: 16]),
      .lb_b         (lb_b[16*i +: 16]),
      .lb_u         (lb_u[16*i +: 16]),
      .lb_d         (lb_d[16*i +: 16]),
      .lb_sc        (lb_sc),
      .lb_sr        (lb_sr),
      .lb_tag       (lb_tag),
      .tp_fx        (tp_fx),
      .tp_fy        (tp_fy),
      .tp_gain      (tp_gain),
      .lr_valid     (lr_valid[i]),
      .lr_p         (lr_p[24*i +: 24]),
      .lr_w         (lr_w[8*i +: 8]),
      .lr_tag       (lr_tag[i])
    );
  end

  // Source image over window coordinates
  function automatic int pixel(int tile, int x, int y);
    int hash;
    hash = (x * 73856093) ^ (y * 19349663) ^ (tile * 83492791);
    hash = hash ^ (hash >>> 13);
    return (hash >>> 4) & 16'hFFFF;
  endfunction

  // Source pixel as the formulas read it
  function automatic longint source(int sc, int sr);
    if (sc < 0 || sc > 2047 || sr < 0 || sr > 2047) begin
      return 0;
    end
    return pixel(current, sc + tiles[current].ax, sr + tiles[current].ay);
  endfunction

  function automatic longint ramp(longint position, longint gain);
    longint distance;
    longint weight;
    distance = (position < 2048 - position) ? position : 2048 - position;
    if (distance < 0) begin
      distance = 0;
    end
    weight = (distance * gain) >> 8;
    return (weight > 255) ? 255 : weight;
  endfunction

  // Position of a lane beat in the tile
  task automatic locate(input int count, output int block, output int beat, output int x0, output int y);
    int nbx;
    nbx = tiles[current].nbx;
    block = count / BEATS_PER_BLOCK;
    beat = count % BEATS_PER_BLOCK;
    if (LANES == 8) begin
      x0 = 64 * (block % nbx) + 8 * (beat % 8);
      y = 64 * (block / nbx) + beat / 8;
    end else begin
      x0 = 64 * (block % nbx) + 4 * (beat % 16);
      y = 64 * (block / nbx) + beat / 16;
    end
  endtask

  function automatic logic [14:0] expected_tag(int block, int beat);
    logic tile_last;
    logic block_last;
    tile_last = (block == tiles[current].nbx * tiles[current].nby - 1);
    block_last = (beat == BEATS_PER_BLOCK - 1);
    return {tile_last, block_last, 3'(block), 10'(beat)};
  endfunction

  // Lane stall that starts after a window beat is taken at full rate, in cycles
  // Every stall lies well inside a block, so its lost cycles fall in that block.
  // The output queue absorbs the first few stall cycles of a tile.
  function automatic int planned_stall(traffic_t traffic, int block, int beat);
    case (traffic)
      SINGLE_STALLS: return (block >= 1 && block <= 8 && beat == 200) ? 1 : 0;
      STALL_BURSTS: begin
        if (block == 2 && beat >= 100 && beat <= 114 && beat % 2 == 0) begin
          return 1;
        end
        return (block == 6 && beat inside {200, 203, 206, 209}) ? 1 : 0;
      end
      LONG_STALLS: return (block == 2 && beat == 250) ? 6 : (block == 7 && beat == 100) ? 3 : 0;
      default: return 0;
    endcase
  endfunction

  // Build the tile stream with patch beats mixed in
  task automatic build_stream(int tile);
    logic [127:0] data;
    logic [127:0] patch;
    for (int n = 0; n < tiles[tile].nbx * tiles[tile].nby; n++) begin
      for (int j = 0; j < 512; j++) begin
        if (tiles[tile].traffic == RANDOM && $urandom_range(0, 63) == 0) begin
          patch = {$urandom, $urandom, $urandom, $urandom};
          patches.push_back({(patches.size() % 1024 == 1023), patch});
          stream.push_back({1'b1, (patches.size() % 1024 == 0), patch});
        end
        for (int i = 0; i < 8; i++) begin
          data[16*i +: 16] = 16'(pixel(tile, 64 * (n % tiles[tile].nbx) + 8 * (j % 8) + i,
                                       64 * (n / tiles[tile].nbx) + j / 8));
        end
        stream.push_back({1'b0, (j == 511), data});
      end
    end
  endtask

  // Drive the tile stream
  always @(posedge clk) begin
    if (!tile_tvalid || tile_tready) begin
      if (tile_tvalid) begin
        stream_index++;
      end
      if (stream_index < stream.size() && (tiles[current].traffic != RANDOM || $urandom_range(0, 9) != 0)) begin
        tile_tvalid <= 1'b1;
        {tile_tdest, tile_tlast, tile_tdata} <= stream[stream_index];
      end else begin
        tile_tvalid <= 1'b0;
      end
    end
  end

  // Take patch beats at random and check them
  always @(posedge clk) begin
    pb_ready <= ($urandom_range(0, 2) != 0);
    if (pb_valid && pb_ready) begin
      if (patches.size() == 0 || {pb_last, pb_data} != patches[0]) begin
        $display("ERROR: patch beat out of order");
        errors++;
      end
      if (patches.size() != 0) begin
        void'(patches.pop_front());
      end
    end
  end

  // Stall the lanes, now and then for long enough to fill the window FIFO
  // A full-rate tile stalls them only where its plan says.
  always @(posedge clk) begin
    int planned;
    planned = planned_stall(tiles[current].traffic, window_beats / 512, window_beats % 512);
    if (tiles[current].traffic != RANDOM) begin
      if (planned_left > 0) begin
        planned_left <= planned_left - 1;
        lane_advance <= 1'b0;
      end else if (tile_active && win_valid && win_ready && planned > 0) begin
        planned_left <= planned - 1;
        lane_advance <= 1'b0;
      end else begin
        lane_advance <= 1'b1;
      end
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      lane_advance <= 1'b0;
    end else if ($urandom_range(0, 2999) == 0) begin
      stall_left <= $urandom_range(100, 600);
      lane_advance <= 1'b0;
    end else begin
      lane_advance <= ($urandom_range(0, 4) != 0);
    end
    if (int'(u_row_buffer.fifo_count) > max_fifo) begin
      max_fifo = int'(u_row_buffer.fifo_count);
    end
  end

  // Time every window of a full-rate tile at the row buffer's input
  always @(posedge clk) begin
    int beat;
    int span;
    int bound;
    int total;
    cycle++;
    total = 512 * tiles[current].nbx * tiles[current].nby;

    // Clear the counts between tiles
    if (!tile_active) begin
      window_beats <= 0;
      tile_first = 0;
      block_start = 0;
      block_stalls = 0;
      tile_stalls = 0;
      blocks_timed = 0;
      slowest_excess = 0;
      stream_gaps = 0;
    end else if (tiles[current].traffic != RANDOM && window_beats < total) begin
      beat = window_beats % 512;
      if (!lane_advance) begin
        block_stalls++;
        tile_stalls++;
      end
      if (window_beats > 0 && !win_valid) begin
        stream_gaps++;
      end
      if (win_valid && win_ready) begin
        window_beats <= window_beats + 1;
        if (window_beats == 0) begin
          tile_first = cycle;
          block_start = cycle;
        end
        if (beat == 511) begin
          span = cycle - block_start + 1;
          bound = BEATS_PER_BLOCK + block_stalls + RATE_SLACK;
          if (span - BEATS_PER_BLOCK - block_stalls > slowest_excess) begin
            slowest_excess = span - BEATS_PER_BLOCK - block_stalls;
          end
          if (span > bound) begin
            $display("ERROR: full-rate block %0d: 512 window beats took %0d cycles, bound %0d (%0d + %0d stall cycles + %0d)",
                     blocks_timed, span, bound, BEATS_PER_BLOCK, block_stalls, RATE_SLACK);
            errors++;
          end else begin
            $display("tile_row_buffer_tb: full-rate block %0d: 512 window beats in %0d cycles, %0d stall cycles, bound %0d",
                     blocks_timed, span, block_stalls, bound);
          end
          blocks_timed++;
          block_start = cycle + 1;
          block_stalls = 0;
        end
      end
    end
  end

  // Check the neighbors of every lane beat
  always @(posedge clk) begin
    int block;
    int beat;
    int x0;
    int y;
    int x;
    if (tile_active && lb_valid && lane_advance) begin
      locate(beat_count, block, beat, x0, y);
      if (lb_tag != expected_tag(block, beat)
          || lb_sc != 13'(x0 - tiles[current].ax) || lb_sr != 13'(y - tiles[current].ay)) begin
        $display("ERROR: lane beat %0d: tag %h/%h sc %0d/%0d sr %0d/%0d", beat_count,
                 lb_tag, expected_tag(block, beat), lb_sc, x0 - tiles[current].ax,
                 lb_sr, y - tiles[current].ay);
        errors++;
      end
      for (int i = 0; i < LANES; i++) begin
        x = x0 + i;
        if (lb_a[16*i +: 16] != 16'(pixel(current, x, y))) begin
          $display("ERROR: beat %0d lane %0d: a %h/%h", beat_count, i, lb_a[16*i +: 16], pixel(current, x, y));
          errors++;
        end
        if (x >= 1 && lb_b[16*i +: 16] != 16'(pixel(current, x - 1, y))) begin
          $display("ERROR: beat %0d lane %0d (x %0d y %0d): b %h/%h", beat_count, i, x, y,
                   lb_b[16*i +: 16], pixel(current, x - 1, y));
          errors++;
        end
        if (y >= 1 && lb_u[16*i +: 16] != 16'(pixel(current, x, y - 1))) begin
          $display("ERROR: beat %0d lane %0d (x %0d y %0d): u %h/%h", beat_count, i, x, y,
                   lb_u[16*i +: 16], pixel(current, x, y - 1));
          errors++;
        end
        if (x >= 1 && y >= 1 && lb_d[16*i +: 16] != 16'(pixel(current, x - 1, y - 1))) begin
          $display("ERROR: beat %0d lane %0d (x %0d y %0d): d %h/%h", beat_count, i, x, y,
                   lb_d[16*i +: 16], pixel(current, x - 1, y - 1));
          errors++;
        end
        checked_neighbors += 4;
      end
      beat_count++;
    end
  end

  // Check every lane result against the formulas
  always @(posedge clk) begin
    int block;
    int beat;
    int x0;
    int y;
    longint sc;
    longint sr;
    longint h0;
    longint h1;
    longint v;
    longint wx;
    longint wy;
    longint w;
    longint fx;
    longint fy;
    if (tile_active && lr_valid[0] && lane_advance) begin
      locate(result_count, block, beat, x0, y);
      fx = tiles[current].fx;
      fy = tiles[current].fy;
      if (lr_tag[0] != expected_tag(block, beat)) begin
        $display("ERROR: result %0d: tag %h/%h", result_count, lr_tag[0], expected_tag(block, beat));
        errors++;
      end
      for (int i = 0; i < LANES; i++) begin
        sc = x0 + i - tiles[current].ax;
        sr = y - tiles[current].ay;
        h0 = (64 - fx) * source(int'(sc), int'(sr)) + fx * source(int'(sc - 1), int'(sr));
        h1 = (64 - fx) * source(int'(sc), int'(sr - 1)) + fx * source(int'(sc - 1), int'(sr - 1));
        v = ((64 - fy) * h0 + fy * h1) >> 12;
        wx = ramp(sc, tiles[current].gain);
        wy = ramp(sr, tiles[current].gain);
        w = (wx * wy + 1 + ((wx * wy) >> 8)) >> 8;
        if (lr_p[24*i +: 24] != 24'(v * w) || lr_w[8*i +: 8] != 8'(w)) begin
          $display("ERROR: result %0d lane %0d: p %0d/%0d w %0d/%0d", result_count, i,
                   lr_p[24*i +: 24], v * w, lr_w[8*i +: 8], w);
          errors++;
        end
      end
      result_count++;
    end
  end

  // Judge a full-rate tile as a whole
  // The stall count must match the plan, or the blocks were not timed as meant.
  task automatic check_full_rate(int t);
    int blocks;
    int planned;
    int span;
    int bound;
    blocks = tiles[t].nbx * tiles[t].nby;
    planned = 0;
    for (int block = 0; block < blocks; block++) begin
      for (int beat = 0; beat < 512; beat++) begin
        planned += planned_stall(tiles[t].traffic, block, beat);
      end
    end
    span = block_start - tile_first;
    bound = blocks * BEATS_PER_BLOCK + tile_stalls + RATE_SLACK;
    $display("tile_row_buffer_tb: full-rate tile %0d: %0d blocks in %0d cycles, %0d stall cycles, bound %0d, worst block %0d cycles over its stalls",
             t, blocks_timed, span, tile_stalls, bound, slowest_excess);
    if (blocks_timed != blocks) begin
      $display("ERROR: full-rate tile %0d: %0d of %0d blocks timed", t, blocks_timed, blocks);
      errors++;
    end
    if (tile_stalls != planned) begin
      $display("ERROR: full-rate tile %0d: %0d lane stall cycles, %0d planned", t, tile_stalls, planned);
      errors++;
    end
    if (span > bound) begin
      $display("ERROR: full-rate tile %0d: window beats took %0d cycles, bound %0d", t, span, bound);
      errors++;
    end
    if (stream_gaps != 0) begin
      $display("ERROR: full-rate tile %0d: win_valid low in %0d cycles, so the stream was not at full rate", t, stream_gaps);
      errors++;
    end
  endtask

  // Run the tiles back to back, the random ones first
  initial begin
    tiles[0] = '{nbx: 3, nby: 3, ax: 37, ay: 5, fx: 32, fy: 32, gain: 65280 / 100, traffic: RANDOM};
    tiles[1] = '{nbx: 33, nby: 2, ax: 63, ay: 62, fx: 7, fy: 50, gain: 65280 / 700, traffic: RANDOM};
    tiles[2] = '{nbx: 4, nby: 3, ax: 12, ay: 40, fx: 50, fy: 9, gain: 65280 / 300, traffic: SINGLE_STALLS};
    tiles[3] = '{nbx: 4, nby: 3, ax: 0, ay: 63, fx: 0, fy: 33, gain: 65280 / 500, traffic: STALL_BURSTS};
    tiles[4] = '{nbx: 3, nby: 4, ax: 45, ay: 1, fx: 21, fy: 0, gain: 65280 / 200, traffic: LONG_STALLS};
    foreach (tiles[t]) begin
      build_stream(t);
    end
    $display("tile_row_buffer_tb: LANES %0d, %0d stream beats, %0d patch beats", LANES,
             stream.size(), patches.size());

    // Change the settings between clock edges to avoid races with the design
    repeat (20) @(posedge clk);
    @(negedge clk);
    reset_in_n = 1'b1;
    repeat (5) @(posedge clk);

    foreach (tiles[t]) begin
      @(negedge clk);
      tp_nbx = 6'(tiles[t].nbx);
      tp_nby = 6'(tiles[t].nby);
      tp_ax = 6'(tiles[t].ax);
      tp_ay = 6'(tiles[t].ay);
      tp_fx = 6'(tiles[t].fx);
      tp_fy = 6'(tiles[t].fy);
      tp_gain = 16'(tiles[t].gain);
      current = t;
      @(negedge clk);
      tile_active = 1'b1;
      $display("tile_row_buffer_tb: tile %0d, %0d x %0d blocks, ax %0d ay %0d fx %0d fy %0d gain %0d, %s traffic", t,
               tiles[t].nbx, tiles[t].nby, tiles[t].ax, tiles[t].ay, tiles[t].fx, tiles[t].fy, tiles[t].gain,
               tiles[t].traffic.name());
      fork
        begin
          wait (result_count == tiles[t].nbx * tiles[t].nby * BEATS_PER_BLOCK);
        end
        begin
          repeat (400000) @(posedge clk);
          $display("ERROR: time-out in tile %0d after %0d lane beats and %0d results", t,
                   beat_count, result_count);
          errors++;
        end
      join_any
      disable fork;
      $display("tile_row_buffer_tb: tile %0d done, %0d lane beats, %0d results, %0d errors so far", t,
               beat_count, result_count, errors);
      repeat (10) @(posedge clk);
      if (beat_count != result_count) begin
        $display("ERROR: %0d lane beats but %0d results", beat_count, result_count);
        errors++;
      end
      if (tiles[t].traffic != RANDOM) begin
        check_full_rate(t);
      end
      @(negedge clk);
      tile_active = 1'b0;
      beat_count = 0;
      result_count = 0;
      repeat (2) @(posedge clk);
    end

    repeat (100) @(posedge clk);
    if (stream_index != stream.size() || patches.size() != 0) begin
      $display("ERROR: stream stopped at beat %0d of %0d, %0d patch beats left", stream_index,
               stream.size(), patches.size());
      errors++;
    end
    if (errors == 0) begin
      $display("tile_row_buffer_tb: PASS, %0d neighbor values checked, window FIFO peak %0d", checked_neighbors,
               max_fifo);
    end else begin
      $fatal(1, "tile_row_buffer_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

