// Tigress-STE testbench
`timescale 1ns/1ps

module tigress_ste_tb;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Tile stream
  logic [127:0] tile_tdata = '0;
  logic tile_tvalid = 1'b0;
  logic tile_tlast = 1'b0;
  logic tile_tdest = 1'b0;
  wire tile_tready;

  // Refill and drain streams
  logic [255:0] refill_tdata = '0;
  logic refill_tvalid = 1'b0;
  logic refill_tlast = 1'b0;
  wire refill_tready;
  wire [255:0] drain_tdata;
  wire drain_tvalid;
  wire drain_tlast;
  logic drain_tready = 1'b0;

  // Position stream
  wire [63:0] pos_data;
  wire pos_valid;
  logic pos_ready = 1'b0;

  // Register port
  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  logic axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  logic axil_rready = 1'b0;
  wire irq;

  // Scan held off
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  tigress_ste dut (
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

  // Register offsets
  localparam logic [11:0] REG_CAPABILITY = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_FEATHER_GAIN = 12'h010;
  localparam logic [11:0] REG_GRID_COLS = 12'h014;
  localparam logic [11:0] REG_STEP_X = 12'h018;
  localparam logic [11:0] REG_STEP_Y = 12'h01C;
  localparam logic [11:0] REG_ORIGIN_X = 12'h020;
  localparam logic [11:0] REG_ORIGIN_Y = 12'h024;
  localparam logic [11:0] REG_CONF_THRESHOLD = 12'h028;
  localparam logic [11:0] REG_TILE_COUNT = 12'h02C;
  localparam logic [11:0] REG_PLACE_COUNT = 12'h030;

  // Tile stream item kinds
  localparam int ITEM_NONE = 0;
  localparam int ITEM_WINDOWS = 1;
  localparam int ITEM_PAIR = 2;

  // Patch pair sources below zero; zero and up index the vector file
  localparam int PAIR_ZERO = -1;
  localparam int PAIR_PATTERN = -2;

  // Refill sources
  localparam int REFILL_PATTERN = 0;
  localparam int REFILL_STORE = 1;
  localparam int REFILL_SATURATE = 2;

  // Run control
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int error_prints = 0;
  longint cycle = 0;
  longint watchdog_cycles = 2000000;
  int lanes = 8;

  // Tile under test
  int t_ix = 0;
  int t_iy = 0;
  int t_fx = 0;
  int t_fy = 0;
  int t_gain = 255;
  int t_bx0 = 0;
  int t_by0 = 0;
  int t_nbx = 32;
  int t_nby = 32;
  int t_blocks = 1024;
  int t_id = 0;
  bit t_uniform_mode = 1'b0;
  int t_uniform = 0;
  bit t_hash_mode = 1'b0;
  int refill_mode = REFILL_PATTERN;
  int refill_salt = 0;

  // Stream gaps in percent
  int tile_gap = 0;
  int refill_gap = 0;
  int drain_gap = 0;
  int pos_gap = 0;

  // Predicted saturations of the tile under test
  int predicted_sum_sat = 0;
  int predicted_weight_sat = 0;

  // Correlator vectors
  logic [127:0] corr_pairs [0:16383];
  logic [39:0] corr_expect [0:15];
  logic [31:0] corr_count [0:0];

  // Reference model words
  logic [63:0] case_words [0:8191];

  // Refill words as sent, one block a slot
  logic [63:0] refill_sent [0:8191];

  // Mosaic store for blocks shared between tiles
  longint unsigned store_mem [];
  int store_slot [int];

  // Report a mismatch and count it
  function automatic void fail(input string message);
    errors++;
    if (error_prints < 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      error_prints++;
    end
  endfunction

  // Source pixel of the tile, zero outside
  function automatic int source_pixel(input int sc, input int sr);
    logic [31:0] hash;
    if (sc < 0 || sc > 2047 || sr < 0 || sr > 2047) begin
      return 0;
    end
    if (t_uniform_mode) begin
      return t_uniform;
    end
    if (t_hash_mode) begin
      hash = (sc * 32'h9E3779B1) ^ (sr * 32'h85EBCA77) ^ (t_id * 32'hC2B2AE35);
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2C1B3C6D;
      hash = hash ^ (hash >> 13);
      return int'(hash[15:0]);
    end
    return (sc * 37 + sr * 101 + t_id * 4099 + ((sc ^ sr) << 5)) & 32'hFFFF;
  endfunction

  // Feather weight at a source position
  function automatic int feather(input int sc, input int sr);
    int dx;
    int dy;
    int wx;
    int wy;
    int product;
    dx = (sc < 2048 - sc) ? sc : 2048 - sc;
    dy = (sr < 2048 - sr) ? sr : 2048 - sr;
    if (dx < 0) dx = 0;
    if (dy < 0) dy = 0;
    wx = (dx * t_gain) >> 8;
    wy = (dy * t_gain) >> 8;
    if (wx > 255) wx = 255;
    if (wy > 255) wy = 255;
    product = wx * wy;
    return (product + 1 + (product >> 8)) >> 8;
  endfunction

  // Bilinear value at a source position
  function automatic int interpolate(input int sc, input int sr);
    int a;
    int b;
    int u;
    int d;
    int h0;
    int h1;
    a = source_pixel(sc, sr);
    b = source_pixel(sc - 1, sr);
    u = source_pixel(sc, sr - 1);
    d = source_pixel(sc - 1, sr - 1);
    h0 = (64 - t_fx) * a + t_fx * b;
    h1 = (64 - t_fx) * u + t_fx * d;
    return ((64 - t_fy) * h0 + t_fy * h1) >> 12;
  endfunction

  // Refill pixel of the pattern: small sum, weight within the headroom
  function automatic logic [31:0] pattern_pixel(input int x, input int y);
    logic [31:0] hash;
    int room;
    int weight;
    hash = (x * 32'h9E3779B1) ^ (y * 32'h85EBCA77) ^ (refill_salt * 32'hC2B2AE35);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    room = 255 - feather(x - t_ix, y - t_iy);
    weight = (room * hash[31:24]) >> 8;
    return {weight[7:0], 8'h00, hash[15:0]};
  endfunction

  // Mosaic store slot of a block, or -1
  function automatic int block_slot(input int bx, input int by);
    int key;
    key = by * 1024 + bx;
    if (store_slot.exists(key)) begin
      return store_slot[key];
    end
    return -1;
  endfunction

  // Refill word of mosaic pixels (x, y) and (x + 1, y)
  function automatic logic [63:0] refill_word(input int block, input int slot, input int word, input int x, input int y);
    if (refill_mode == REFILL_STORE) begin
      if (slot < 0) begin
        return 64'd0;
      end
      return store_mem[slot * 2048 + word];
    end
    if (refill_mode == REFILL_SATURATE && block == 0) begin
      return 64'hFFFF_FFFF_FFFF_FFFF;
    end
    return {pattern_pixel(x + 1, y), pattern_pixel(x, y)};
  endfunction

  // Expected drain word: refill plus both pixels' contributions, saturated
  function automatic logic [63:0] expect_word(input logic [63:0] refill, input int x, input int y);
    logic [63:0] result;
    int sc;
    int sr;
    int weight;
    int value;
    longint sum;
    int total_weight;
    sr = y - t_iy;
    for (int q = 0; q < 2; q++) begin
      sc = x + q - t_ix;
      weight = feather(sc, sr);
      value = (weight == 0) ? 0 : interpolate(sc, sr);
      sum = longint'(refill[32 * q +: 24]) + longint'(value) * longint'(weight);
      total_weight = int'(refill[32 * q + 24 +: 8]) + weight;
      if (sum > 64'hFF_FFFF) begin
        sum = 64'hFF_FFFF;
        predicted_sum_sat++;
      end
      if (total_weight > 255) begin
        total_weight = 255;
        predicted_weight_sat++;
      end
      result[32 * q +: 24] = sum[23:0];
      result[32 * q + 24 +: 8] = total_weight[7:0];
    end
    return result;
  endfunction

  // Window beat j of block (bx, by)
  function automatic logic [127:0] window_beat(input int bx, input int by, input int j);
    logic [127:0] beat;
    int sc0;
    int sr;
    int pixel;
    sc0 = 64 * bx + 8 * (j & 7) - t_ix;
    sr = 64 * by + (j >> 3) - t_iy;
    for (int i = 0; i < 8; i++) begin
      pixel = source_pixel(sc0 + i, sr);
      beat[16 * i +: 16] = pixel[15:0];
    end
    return beat;
  endfunction

  // Patch beat k of a pair
  function automatic logic [127:0] patch_beat(input int source, input int k);
    logic [127:0] beat;
    int row;
    int column;
    int value;
    if (source >= 0) begin
      return corr_pairs[source * 1024 + k];
    end
    if (source == PAIR_ZERO) begin
      return '0;
    end
    row = (k & 511) >> 3;
    for (int i = 0; i < 8; i++) begin
      column = 8 * (k & 7) + i;
      value = column * 37 + row * 101 + (k >> 9) * 4099 + ((column ^ row) << 5) + (-source) * 977;
      beat[16 * i +: 16] = value[15:0];
    end
    return beat;
  endfunction

  // Clocks: cfg_clk is core_clk divided by two, rising edges aligned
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

  // Reset tracking, in core_clk edges; odd edges are cfg_clk edges
  longint core_low_first = -1000;
  longint core_low_last = -1000;
  longint cfg_low_first = -1000;
  longint cfg_low_last = -1000;
  bit core_forbid = 1'b0;
  bit cfg_forbid = 1'b0;
  longint tile_first_after = -1;
  longint axil_first_after = -1;
  bit check_windows = 1'b1;

  // Set once the first reset has reached every port flop; until then outputs may hold their start state
  bit armed = 1'b0;

  // First cycle after a release in which a port's ready is high, and whether its transfer completed there
  bit ready_watch = 1'b0;
  longint tile_ready_first = -1;
  bit tile_ready_took = 1'b0;
  longint ar_ready_first = -1;
  bit ar_ready_took = 1'b0;

  // Position stream hold and the cycle of the last record taken
  bit pos_hold = 1'b0;
  longint pos_take_cycle = -1;

  // Handshake counters
  longint tile_taken = 0;
  longint refill_taken = 0;
  longint drain_taken = 0;
  longint first_window_cycle = -1;
  longint last_drain_cycle = -1;
  longint tile_waits = 0;
  longint refill_waits = 0;
  longint drain_waits = 0;

  // Optional port trace for a window of cycles
  longint trace_from = -1;
  longint trace_length = 0;

  // Count edges, track resets, watch the ports of a domain in reset
  always @(posedge core_clk) begin
    bit cfg_edge;
    cycle++;
    cfg_edge = cycle[0];
    if (!core_rst_n) begin
      if (core_low_last != cycle - 1) begin
        core_low_first = cycle;
      end
      core_low_last = cycle;
    end
    if (cfg_edge && !cfg_rst_n) begin
      if (cfg_low_last != cycle - 2) begin
        cfg_low_first = cycle;
      end
      cfg_low_last = cycle;
    end

    // Forbid core transfers from two edges after sampling through four after release
    core_forbid = (cycle >= core_low_first + 2 && cycle <= core_low_last + 4)
               || (cycle >= cfg_low_first + 7 && cycle <= cfg_low_last + 6);
    if (armed && check_windows && core_forbid) begin
      if (tile_tvalid && tile_tready) fail($sformatf("tile beat taken while the engine is in reset"));
      if (refill_tvalid && refill_tready) fail($sformatf("refill beat taken while the engine is in reset"));
      if (drain_tvalid && drain_tready) fail($sformatf("drain beat sent while the engine is in reset"));
      if (pos_valid && pos_ready) fail($sformatf("position record sent while the engine is in reset"));
    end
    if (tile_tvalid && !tile_tready) tile_waits++;
    if (refill_tvalid && !refill_tready) refill_waits++;
    if (drain_tvalid && !drain_tready) drain_waits++;
    if (tile_tvalid && tile_tready && tile_first_after < 0 && cycle > core_low_last && cycle > cfg_low_last) begin
      tile_first_after = cycle;
    end

    // Forbid register transfers from two cfg edges after sampling through two after release
    if (cfg_edge) begin
      cfg_forbid = cycle >= cfg_low_first + 4 && cycle <= cfg_low_last + 6;
      if (armed && check_windows && cfg_forbid) begin
        if (axil_awvalid && axil_awready) fail("write address taken while the registers are in reset");
        if (axil_wvalid && axil_wready) fail("write data taken while the registers are in reset");
        if (axil_arvalid && axil_arready) fail("read address taken while the registers are in reset");
        if (axil_bvalid && axil_bready) fail("write response sent while the registers are in reset");
        if (axil_rvalid && axil_rready) fail("read data sent while the registers are in reset");
      end
      if (axil_arvalid && axil_arready && axil_first_after < 0 && cycle > cfg_low_last) begin
        axil_first_after = cycle;
      end
      if (ready_watch && ar_ready_first < 0 && axil_arready && cycle > cfg_low_last) begin
        ar_ready_first = cycle;
        ar_ready_took = axil_arvalid;
      end
    end
    if (pos_valid && pos_ready) pos_take_cycle = cycle;
    if (ready_watch && tile_ready_first < 0 && tile_tready && cycle > core_low_last && cycle > cfg_low_last) begin
      tile_ready_first = cycle;
      tile_ready_took = tile_tvalid;
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no finish after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Tile stream driver
  int item_kind [0:255];
  int item_arg [0:255];
  int item_head = 0;
  int item_tail = 0;
  int current_kind = ITEM_NONE;
  int current_arg = 0;
  int windows_left = 0;
  int window_block = 0;
  int window_bx = 0;
  int window_by = 0;
  int window_beat_index = 0;
  int patch_index = 0;
  int pairs_sent = 0;
  int windows_sent = 0;
  bit tile_clear = 1'b0;

  always @(posedge core_clk) begin
    bit hold;
    hold = tile_tvalid;
    if (tile_clear) begin
      hold = 1'b0;
      current_kind = ITEM_NONE;
      item_head = item_tail;
      window_beat_index = 0;
      patch_index = 0;
    end else if (tile_tvalid && tile_tready) begin
      hold = 1'b0;
      tile_taken++;
      if (current_kind == ITEM_WINDOWS) begin
        if (first_window_cycle < 0) begin
          first_window_cycle = cycle;
        end
        window_beat_index++;
        if (window_beat_index == 512) begin
          window_beat_index = 0;
          windows_sent++;
          window_block++;
          window_bx++;
          if (window_bx == t_bx0 + t_nbx) begin
            window_bx = t_bx0;
            window_by++;
          end
          windows_left--;
          if (windows_left == 0) begin
            current_kind = ITEM_NONE;
          end
        end
      end else begin
        patch_index++;
        if (patch_index == 1024) begin
          patch_index = 0;
          pairs_sent++;
          current_kind = ITEM_NONE;
        end
      end
    end
    if (!hold) begin
      if (current_kind == ITEM_NONE && item_head != item_tail) begin
        current_kind = item_kind[item_head & 255];
        current_arg = item_arg[item_head & 255];
        windows_left = current_arg;
        item_head++;
      end
      if (current_kind != ITEM_NONE && !(tile_gap > 0 && $urandom_range(99) < tile_gap)) begin
        tile_tvalid <= 1'b1;
        if (current_kind == ITEM_WINDOWS) begin
          tile_tdata <= window_beat(window_bx, window_by, window_beat_index);
          tile_tdest <= 1'b0;
          tile_tlast <= window_beat_index == 511;
        end else begin
          tile_tdata <= patch_beat(current_arg, patch_index);
          tile_tdest <= 1'b1;
          tile_tlast <= patch_index == 1023;
        end
      end else begin
        tile_tvalid <= 1'b0;
      end
    end
  end

  // Refill stream driver
  bit refill_enable = 1'b0;
  bit refill_clear = 1'b0;
  int refill_limit = 0;
  int refill_block = 0;
  int refill_bx = 0;
  int refill_by = 0;
  int refill_beat = 0;
  int refill_slot = -1;

  // Throttled refill: idle cycles, back-to-back bursts and holds until the lanes wait
  bit refill_slow = 1'b0;
  int refill_idle = 0;
  int refill_burst = 0;
  bit refill_catchup = 1'b0;
  int catchup_need = 0;
  int catchup_waited = 0;
  int tile_stall_run = 0;
  int slow_pauses = 0;
  int slow_catchups = 0;
  int slow_timeouts = 0;
  int slow_bursts = 0;
  int refill_behind = 0;

  // Choose the spacing after an accepted refill beat
  function automatic void refill_slow_next();
    int choice;
    choice = $urandom_range(999);
    if (choice < 4) begin
      refill_idle = $urandom_range(500, 50);
      slow_pauses++;
    end else if (choice < 30) begin
      refill_catchup = 1'b1;
      catchup_need = $urandom_range(40, 4);
      catchup_waited = 0;
    end else if (choice < 36) begin
      refill_burst = $urandom_range(48, 8);
      slow_bursts++;
    end else begin
      refill_idle = $urandom_range(7, 2);
    end
  endfunction

  always @(posedge core_clk) begin
    bit hold;
    bit offer;
    logic [255:0] data;
    int row;
    int word;
    hold = refill_tvalid;
    if (tile_tvalid && !tile_tready) tile_stall_run++;
    else tile_stall_run = 0;
    if (refill_clear) begin
      hold = 1'b0;
      refill_block = 0;
      refill_bx = t_bx0;
      refill_by = t_by0;
      refill_beat = 0;
      refill_slot = block_slot(refill_bx, refill_by);
    end else if (refill_tvalid && refill_tready) begin
      hold = 1'b0;
      refill_taken++;
      if (tile_stall_run >= 2) refill_behind++;
      if (refill_slow) begin
        if (refill_burst > 0) refill_burst--;
        if (refill_burst == 0) refill_slow_next();
      end
      for (int k = 0; k < 4; k++) begin
        refill_sent[(refill_block & 3) * 2048 + (refill_beat >> 3) * 32 + 4 * (refill_beat & 7) + k] = refill_tdata[64 * k +: 64];
      end
      refill_beat++;
      if (refill_beat == 512) begin
        refill_beat = 0;
        refill_block++;
        refill_bx++;
        if (refill_bx == t_bx0 + t_nbx) begin
          refill_bx = t_bx0;
          refill_by++;
        end
        refill_slot = block_slot(refill_bx, refill_by);
      end
    end
    if (!hold) begin
      // Release a hold once the tile stream has stalled long enough, so the lanes wait at the refill pointer
      offer = 1'b1;
      if (refill_slow) begin
        offer = 1'b0;
        if (refill_catchup) begin
          catchup_waited++;
          if (tile_stall_run >= catchup_need || catchup_waited > 400) begin
            if (tile_stall_run >= catchup_need) slow_catchups++;
            else slow_timeouts++;
            refill_catchup = 1'b0;
            refill_burst = $urandom_range(6, 1);
            offer = 1'b1;
          end
        end else if (refill_burst > 0) begin
          offer = 1'b1;
        end else if (refill_idle > 0) begin
          refill_idle--;
        end else begin
          offer = 1'b1;
        end
      end
      if (offer && refill_enable && refill_block < refill_limit && !(refill_gap > 0 && $urandom_range(99) < refill_gap)) begin
        row = refill_beat >> 3;
        for (int k = 0; k < 4; k++) begin
          word = 4 * (refill_beat & 7) + k;
          data[64 * k +: 64] = refill_word(refill_block, refill_slot, row * 32 + word,
                                           64 * refill_bx + 2 * word, 64 * refill_by + row);
        end
        refill_tdata <= data;
        refill_tlast <= refill_beat == 511;
        refill_tvalid <= 1'b1;
      end else begin
        refill_tvalid <= 1'b0;
      end
    end
  end

  // Drain checker
  bit drain_enable = 1'b0;
  bit drain_clear = 1'b0;
  int drain_block = 0;
  int drain_bx = 0;
  int drain_by = 0;
  int drain_beat = 0;
  int drain_slot = -1;
  int drained_blocks = 0;
  int drain_mismatches = 0;
  logic [255:0] drain_previous = '0;
  bit drain_stalled = 1'b0;

  // Hold the tile's last drain beat on the port until this is cleared
  bit drain_hold = 1'b0;

  always @(posedge core_clk) begin
    logic [63:0] refill;
    logic [63:0] expected;
    logic [63:0] got;
    int row;
    int word;
    int x;
    int y;
    if (drain_stalled && !drain_clear && core_rst_n && cfg_rst_n && cycle > core_low_last + 8 && cycle > cfg_low_last + 10) begin
      if (!drain_tvalid || drain_tdata != drain_previous) begin
        fail("drain beat changed or dropped before it was taken");
      end
    end
    if (drain_clear) begin
      drain_block = 0;
      drain_bx = t_bx0;
      drain_by = t_by0;
      drain_beat = 0;
      drain_slot = block_slot(drain_bx, drain_by);
    end else if (drain_tvalid && drain_tready) begin
      drain_taken++;
      last_drain_cycle = cycle;
      if (!drain_enable || drain_block >= t_blocks) begin
        fail("unexpected drain beat");
      end else begin
        row = drain_beat >> 3;
        y = 64 * drain_by + row;
        for (int k = 0; k < 4; k++) begin
          word = 4 * (drain_beat & 7) + k;
          x = 64 * drain_bx + 2 * word;
          refill = refill_sent[(drain_block & 3) * 2048 + row * 32 + word];
          expected = expect_word(refill, x, y);
          got = drain_tdata[64 * k +: 64];
          if (got !== expected) begin
            drain_mismatches++;
            fail($sformatf("drain block %0d (bx %0d, by %0d) beat %0d word %0d pixels (%0d,%0d): expected %016h got %016h (refill %016h)",
                           drain_block, drain_bx, drain_by, drain_beat, k, x, y, expected, got, refill));
          end
          if (refill_mode == REFILL_STORE && drain_slot >= 0) begin
            store_mem[drain_slot * 2048 + row * 32 + word] = got;
          end
        end
        if (drain_tlast !== (drain_beat == 511)) begin
          fail($sformatf("drain_tlast %0b on beat %0d of block %0d", drain_tlast, drain_beat, drain_block));
        end
        drain_beat++;
        if (drain_beat == 512) begin
          drain_beat = 0;
          drain_block++;
          drained_blocks++;
          drain_bx++;
          if (drain_bx == t_bx0 + t_nbx) begin
            drain_bx = t_bx0;
            drain_by++;
            $display("cycle %0d: block row %0d drained (%0d blocks), waits so far: tile %0d, refill %0d, drain %0d", cycle,
                     drain_by - t_by0, drained_blocks, tile_waits, refill_waits, drain_waits);
          end
          drain_slot = block_slot(drain_bx, drain_by);
        end
      end
    end
    drain_stalled = drain_tvalid && !drain_tready;
    drain_previous = drain_tdata;
    drain_tready <= armed && !(drain_hold && drain_enable && drain_block == t_blocks - 1 && drain_beat == 511)
                    && !(drain_gap > 0 && $urandom_range(99) < drain_gap);
  end

  // Trace the ports over a window of cycles
  always @(posedge core_clk) begin
    if (cycle >= trace_from && cycle < trace_from + trace_length) begin
      $display("trace %0d: tile %0b%0b%0b refill %0b%0b drain %0b%0b pos %0b%0b window %0d.%0d refill %0d.%0d drain %0d.%0d",
               cycle, tile_tvalid, tile_tready, tile_tdest, refill_tvalid, refill_tready, drain_tvalid, drain_tready,
               pos_valid, pos_ready, window_block, window_beat_index, refill_block, refill_beat, drain_block, drain_beat);
    end
  end

  // Position stream monitor
  logic [63:0] pos_records [0:63];
  int pos_count = 0;
  bit pos_stalled = 1'b0;
  logic [63:0] pos_previous = '0;

  always @(posedge core_clk) begin
    if (pos_stalled && core_rst_n && cfg_rst_n && cycle > core_low_last + 8 && cycle > cfg_low_last + 10 && (!pos_valid || pos_data != pos_previous)) begin
      fail("position record changed or dropped before it was taken");
    end
    if (pos_valid && pos_ready) begin
      pos_records[pos_count & 63] = pos_data;
      pos_count++;
      $display("cycle %0d: position record %0d: x %0d y %0d conf %0d column %0d fallback %0d", cycle, pos_count - 1,
               pos_data[23:0], pos_data[47:24], pos_data[55:48], pos_data[62:56], pos_data[63]);
    end
    pos_stalled = pos_valid && !pos_ready;
    pos_previous = pos_data;
    pos_ready <= armed && !pos_hold && !(pos_gap > 0 && $urandom_range(99) < pos_gap);
  end

  // Register port master
  int axi_requests = 0;
  int axi_done = 0;
  int axi_aborts = 0;
  int axi_aborted = 0;
  bit axi_write_request = 1'b0;
  bit axi_read_request = 1'b0;
  logic [11:0] axi_address = '0;
  logic [11:0] axi_read_address = '0;
  logic [31:0] axi_data = '0;
  logic [3:0] axi_strobe = 4'hF;
  logic [31:0] axi_read_data = '0;
  bit axi_busy = 1'b0;
  bit axi_need_b = 1'b0;
  bit axi_need_r = 1'b0;
  longint axi_aw_cycle = 0;
  longint axi_w_cycle = 0;
  longint axi_ar_cycle = 0;

  always @(posedge cfg_clk) begin
    if (axi_aborts != axi_aborted) begin
      axi_aborted = axi_aborts;
      axi_busy = 1'b0;
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_arvalid <= 1'b0;
      axi_done = axi_requests;
    end else if (axi_busy) begin
      if (axil_awvalid && axil_awready) begin
        axil_awvalid <= 1'b0;
        axi_aw_cycle = cycle;
      end
      if (axil_wvalid && axil_wready) begin
        axil_wvalid <= 1'b0;
        axi_w_cycle = cycle;
      end
      if (axil_arvalid && axil_arready) begin
        axil_arvalid <= 1'b0;
        axi_ar_cycle = cycle;
      end
      if (axil_bvalid && axil_bready) begin
        if (!axi_need_b) fail("write response without a write");
        if (axil_bresp != 2'b00) fail($sformatf("write response %0d", axil_bresp));
        axi_need_b = 1'b0;
      end
      if (axil_rvalid && axil_rready) begin
        if (!axi_need_r) fail("read data without a read");
        if (axil_rresp != 2'b00) fail($sformatf("read response %0d", axil_rresp));
        axi_read_data = axil_rdata;
        axi_need_r = 1'b0;
      end
      if (!axi_need_b && !axi_need_r) begin
        axi_busy = 1'b0;
        axi_done++;
      end
    end else begin
      if (axil_bvalid && axil_bready) fail("write response without a write");
      if (axil_rvalid && axil_rready) fail("read data without a read");
    end
    if (!axi_busy && axi_done != axi_requests && axi_aborts == axi_aborted) begin
      axi_busy = 1'b1;
      axi_need_b = axi_write_request;
      axi_need_r = axi_read_request;
      if (axi_write_request) begin
        axil_awaddr <= axi_address;
        axil_wdata <= axi_data;
        axil_wstrb <= axi_strobe;
        axil_awvalid <= 1'b1;
        axil_wvalid <= 1'b1;
      end
      if (axi_read_request) begin
        axil_araddr <= axi_read_address;
        axil_arvalid <= 1'b1;
      end
    end
    axil_bready <= armed;
    axil_rready <= armed;
  end

  // Finish with the verdict as the last line
  function automatic void finish_run();
    $display("checked %0d tile beats, %0d refill beats, %0d drain beats, %0d position records",
             tile_taken, refill_taken, drain_taken, pos_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  // Step to the next falling edge of core_clk
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Register write
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    @(negedge core_clk);
    axi_write_request = 1'b1;
    axi_read_request = 1'b0;
    axi_address = address;
    axi_data = data;
    axi_strobe = strobe;
    axi_requests++;
    wait (axi_done == axi_requests);
    @(negedge core_clk);
  endtask

  // Register read
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge core_clk);
    axi_write_request = 1'b0;
    axi_read_request = 1'b1;
    axi_read_address = address;
    axi_requests++;
    wait (axi_done == axi_requests);
    @(negedge core_clk);
    data = axi_read_data;
  endtask

  // Register read against an expected value under a mask
  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h: expected %08h got %08h (mask %08h)", address, expected & mask, data & mask, mask));
    end
  endtask

  // Push a tile stream item
  task automatic push_item(input int kind, input int argument);
    item_kind[item_tail & 255] = kind;
    item_arg[item_tail & 255] = argument;
    item_tail++;
  endtask

  // Hold both resets, then release cfg_clk first and keep the engine in reset
  task automatic reset_all();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_cycles(8);
    armed = 1'b1;
    core_cycles(16);
    while (cycle[0] == 1'b1) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    core_cycles(8);
  endtask

  // Release the engine reset
  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycles(8);
  endtask

  // Hold the engine in reset for the minimum length, keeping the registers
  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(16);
    core_rst_n = 1'b1;
    core_cycles(8);
  endtask

  // Clear the bench's stream state for a new engine run
  task automatic clear_streams();
    @(negedge core_clk);
    tile_clear = 1'b1;
    refill_clear = 1'b1;
    drain_clear = 1'b1;
    refill_enable = 1'b0;
    drain_enable = 1'b0;
    @(negedge core_clk);
    tile_clear = 1'b0;
    refill_clear = 1'b0;
    drain_clear = 1'b0;
    drained_blocks = 0;
    first_window_cycle = -1;
  endtask

  // Set the tile geometry from a placement in 1/64 pixel
  task automatic setup_tile(input int px, input int py, input int gain, input int blocks_to_run);
    t_ix = px >> 6;
    t_iy = py >> 6;
    t_fx = px & 63;
    t_fy = py & 63;
    t_gain = gain;
    t_bx0 = t_ix >> 6;
    t_by0 = t_iy >> 6;
    t_nbx = ((t_ix + 2047 + (t_fx != 0 ? 1 : 0)) >> 6) - t_bx0 + 1;
    t_nby = ((t_iy + 2047 + (t_fy != 0 ? 1 : 0)) >> 6) - t_by0 + 1;
    t_blocks = t_nbx * t_nby;
    window_block = 0;
    window_bx = t_bx0;
    window_by = t_by0;
    window_beat_index = 0;
    windows_sent = 0;
    refill_limit = (blocks_to_run + 4 < t_blocks) ? blocks_to_run + 4 : t_blocks;
    $display("cycle %0d: tile at (%0d + %0d/64, %0d + %0d/64), gain %0d, %0d x %0d blocks from (%0d, %0d), running %0d",
             cycle, t_ix, t_fx, t_iy, t_fy, t_gain, t_nbx, t_nby, t_bx0, t_by0, blocks_to_run);
  endtask

  // Start refill and drain of the tile set up last
  task automatic start_blocks();
    @(negedge core_clk);
    refill_clear = 1'b1;
    drain_clear = 1'b1;
    @(negedge core_clk);
    refill_clear = 1'b0;
    drain_clear = 1'b0;
    refill_enable = 1'b1;
    drain_enable = 1'b1;
    drained_blocks = 0;
  endtask

  // Wait for a number of position records
  task automatic wait_records(input int count);
    wait (pos_count >= count);
    @(negedge core_clk);
  endtask

  // Wait for a number of drained blocks
  task automatic wait_drained(input int count);
    wait (drained_blocks >= count);
    @(negedge core_clk);
  endtask

  // Compare a position record with the expected fields
  task automatic expect_record(input int index, input int x, input int y, input int conf, input int column, input bit fallback);
    logic [63:0] record;
    logic [63:0] expected;
    record = pos_records[index & 63];
    expected = {fallback, column[6:0], conf[7:0], y[23:0], x[23:0]};
    if (record !== expected) begin
      fail($sformatf("position record %0d: expected x %0d y %0d conf %0d column %0d fallback %0d, got x %0d y %0d conf %0d column %0d fallback %0d",
                     index, expected[23:0], expected[47:24], expected[55:48], expected[62:56], expected[63],
                     record[23:0], record[47:24], record[55:48], record[62:56], record[63]));
    end
  endtask

  // Read the lane count from CAPABILITY
  task automatic read_capability();
    logic [31:0] data;
    reg_read(REG_CAPABILITY, data);
    lanes = data[7:0];
    if (lanes != 8 && lanes != 4) begin
      fail($sformatf("CAPABILITY reports %0d lanes", lanes));
      lanes = 8;
    end
    watchdog_cycles = watchdog_cycles * 8 / lanes;
  endtask

  // Check the saturation flags and the bench's predictions
  task automatic expect_no_saturation();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[3:2] != 2'b00) fail($sformatf("STATUS saturation bits %02b set", status[3:2]));
    if (predicted_sum_sat != 0 || predicted_weight_sat != 0) begin
      fail($sformatf("bench predicts %0d sum and %0d weight saturations", predicted_sum_sat, predicted_weight_sat));
    end
  endtask

  // Run-wide settings written while the engine is held in reset
  task automatic program_placement(input int px, input int py, input int gain);
    reg_write(REG_ORIGIN_X, px);
    reg_write(REG_ORIGIN_Y, py);
    reg_write(REG_FEATHER_GAIN, gain);
  endtask

  // Offset of a correlator vector pair: dx, dy (1/64 pixel) and confidence
  function automatic int pair_dx(input int pair);
    logic [12:0] field;
    field = corr_expect[pair][12:0];
    return int'($signed(field));
  endfunction

  function automatic int pair_dy(input int pair);
    logic [12:0] field;
    field = corr_expect[pair][28:16];
    return int'($signed(field));
  endfunction

  function automatic int pair_conf(input int pair);
    return int'(corr_expect[pair][39:32]);
  endfunction

  // Expected solver record of a tile from its neighbors and its two pairs
  function automatic logic [63:0] solve_record(input int column, input int row, input logic [23:0] left_x, input logic [23:0] left_y,
                                        input logic [23:0] top_x, input logic [23:0] top_y, input int pair_left,
                                        input int pair_top, input int step_x, input int step_y, input int origin_x,
                                        input int origin_y, input int threshold);
    logic [23:0] xl;
    logic [23:0] yl;
    logic [23:0] xt;
    logic [23:0] yt;
    logic [23:0] x;
    logic [23:0] y;
    int cl;
    int ct;
    int conf;
    bit valid_left;
    bit valid_top;
    bit fallback;
    longint unsigned mean;
    cl = pair_conf(pair_left);
    ct = pair_conf(pair_top);
    valid_left = column > 0 && cl >= threshold;
    valid_top = row > 0 && ct >= threshold;
    xl = left_x + 24'(64 * step_x) + 24'(pair_dx(pair_left));
    yl = left_y + 24'(pair_dy(pair_left));
    xt = top_x + 24'(pair_dx(pair_top));
    yt = top_y + 24'(64 * step_y) + 24'(pair_dy(pair_top));
    fallback = 1'b0;
    conf = 0;
    if (valid_left && valid_top) begin
      mean = (longint'(cl) * xl + longint'(ct) * xt) / (cl + ct);
      x = mean[23:0];
      mean = (longint'(cl) * yl + longint'(ct) * yt) / (cl + ct);
      y = mean[23:0];
      conf = (cl > ct) ? cl : ct;
    end else if (valid_left) begin
      x = xl;
      y = yl;
      conf = cl;
    end else if (valid_top) begin
      x = xt;
      y = yt;
      conf = ct;
    end else begin
      x = 24'(origin_x + column * 64 * step_x);
      y = 24'(origin_y + row * 64 * step_y);
      fallback = 1'b1;
    end
    return {fallback, 7'(column), 8'(conf), y, x};
  endfunction

  // Compare a record with a full expected record
  task automatic expect_record_word(input int index, input logic [63:0] expected);
    expect_record(index, expected[23:0], expected[47:24], expected[55:48], expected[62:56], expected[63]);
  endtask

  // Load the correlator vectors
  task automatic load_vectors();
    $readmemh("tests/cases/corr_count.hex", corr_count);
    $readmemh("tests/cases/corr_expect.hex", corr_expect);
    $readmemh("tests/cases/corr_pairs.hex", corr_pairs);
    if (corr_count[0] < 32'd4 || corr_count[0] > 32'd16) begin
      fail($sformatf("correlator vectors: expected 4 to 16 pairs, found %0d", corr_count[0]));
    end
  endtask

  // Blocks to run: a number of block rows, or the whole tile
  function automatic int blocks_for_rows(input int rows);
    if (rows <= 0 || rows >= t_nby) begin
      return t_blocks;
    end
    return rows * t_nbx;
  endfunction

  // Limit the refill stream to the blocks that run, plus the three the sequencer may take ahead
  task automatic limit_refill(input int blocks);
    refill_limit = (blocks + 3 < t_blocks) ? blocks + 3 : t_blocks;
  endtask

  // One full tile at a fractional placement with the next tile's patches in its first half
  task automatic test_workload();
    int px;
    int py;
    int gain;
    int blocks;
    int rows;
    longint tile_cycles;
    logic [31:0] data;
    logic [63:0] next_record;
    rows = 0;
    void'($value$plusargs("rows=%d", rows));
    watchdog_cycles = 800000;
    px = 100 * 64 + 23;
    py = 77 * 64 + 41;
    gain = 217;
    t_id = 1;
    refill_salt = seed;
    load_vectors();
    reset_all();
    read_capability();
    program_placement(px, py, gain);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    release_core();
    setup_tile(px, py, gain, 1 << 20);
    blocks = blocks_for_rows(rows);
    limit_refill(blocks);
    start_blocks();

    // Patches of tile 0, then its placement
    push_item(ITEM_PAIR, 2);
    push_item(ITEM_PAIR, 3);
    wait_records(1);
    expect_record(0, px, py, 0, 0, 1'b1);

    // Windows with tile 1's pairs in the first half
    if (blocks > 300) begin
      push_item(ITEM_WINDOWS, 100);
      push_item(ITEM_PAIR, 0);
      push_item(ITEM_WINDOWS, 200);
      push_item(ITEM_PAIR, 1);
      push_item(ITEM_WINDOWS, blocks - 300);
    end else begin
      push_item(ITEM_WINDOWS, blocks);
    end
    core_cycles(2000);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    wait_drained(blocks);
    tile_cycles = last_drain_cycle - first_window_cycle + 1;
    $display("tile of %0d blocks: first window beat at cycle %0d, last drain beat at cycle %0d", blocks,
             first_window_cycle, last_drain_cycle);
    if (blocks == t_blocks) begin
      $display("FIGURE tile_cycles %0d", tile_cycles);
    end
    $display("FIGURE lanes %0d", lanes);
    expect_no_saturation();

    // Tile 1 sits in column 0, row 1: the top pair places it below tile 0
    if (blocks > 300) begin
      next_record = solve_record(0, 1, 24'd0, 24'd0, 24'(px), 24'(py), 0, 1, 1792, 1792, px, py, 16);
      if (pos_count < 2) begin
        fail("no position record for tile 1 by the end of tile 0");
      end else begin
        expect_record_word(1, next_record);
      end
    end
    if (blocks == t_blocks) begin
      core_cycles(40);
      reg_expect(REG_TILE_COUNT, 32'd1);
      reg_expect(REG_PLACE_COUNT, 32'd2);
      reg_expect(REG_IRQ_STATUS, 32'h3, 32'h3);
      if (irq !== 1'b1) fail("irq low with tile_done and placement pending");
    end
  endtask

  // Random gaps on every stream over the first block rows
  task automatic test_gaps();
    int px;
    int py;
    int gain;
    int blocks;
    int rows;
    logic [63:0] next_record;
    rows = 2;
    void'($value$plusargs("rows=%d", rows));
    watchdog_cycles = 600000;
    px = 128 * 64;
    py = 200 * 64 + 5;
    gain = 255;
    t_id = 7;
    refill_salt = seed + 11;
    tile_gap = 30;
    refill_gap = 30;
    drain_gap = 30;
    pos_gap = 50;
    load_vectors();
    reset_all();
    read_capability();
    program_placement(px, py, gain);
    release_core();
    setup_tile(px, py, gain, 1 << 20);
    blocks = blocks_for_rows(rows);
    limit_refill(blocks);
    start_blocks();
    push_item(ITEM_PAIR, 3);
    push_item(ITEM_PAIR, 2);
    wait_records(1);
    expect_record(0, px, py, 0, 0, 1'b1);
    push_item(ITEM_WINDOWS, 10);
    push_item(ITEM_PAIR, 2);
    push_item(ITEM_PAIR, 3);
    push_item(ITEM_WINDOWS, blocks - 10);
    wait_drained(blocks);
    expect_no_saturation();
    wait_records(2);
    next_record = solve_record(0, 1, 24'd0, 24'd0, 24'(px), 24'(py), 2, 3, 1792, 1792, px, py, 16);
    expect_record_word(1, next_record);
  endtask

  // Refill as the bottleneck at a fractional placement over the first block rows
  // Lane beats wait at the refill pointer, and after a hold the first lane beat
  // issues in the cycle after its refill beat, so its update takes the refill
  // word by forwarding. Every drained word is checked. The source pixels are
  // hashed, because the linear pattern of the other tests gives neighbors whose
  // low bits never move the interpolated value, so a stage that lost a low bit
  // while the lanes wait would pass.
  task automatic test_refill_slow();
    int px;
    int py;
    int gain;
    int blocks;
    int rows;
    longint start_cycle;
    rows = 2;
    void'($value$plusargs("rows=%d", rows));
    watchdog_cycles = 900000;
    px = 300 * 64 + 37;
    py = 150 * 64 + 19;
    gain = 241;
    t_id = 11;
    refill_salt = seed + 23;
    refill_slow = 1'b1;
    t_hash_mode = 1'b1;
    load_vectors();
    reset_all();
    read_capability();
    program_placement(px, py, gain);
    release_core();
    setup_tile(px, py, gain, 1 << 20);
    blocks = blocks_for_rows(rows);
    limit_refill(blocks);
    start_blocks();
    push_item(ITEM_PAIR, 2);
    push_item(ITEM_PAIR, 3);
    wait_records(1);
    expect_record(0, px, py, 0, 0, 1'b1);
    start_cycle = cycle;
    push_item(ITEM_WINDOWS, blocks);
    wait_drained(blocks);
    expect_no_saturation();
    $display("refill_slow: %0d blocks in %0d cycles, %0d refill beats taken with the tile stream stalled",
             blocks, cycle - start_cycle, refill_behind);
    $display("refill_slow: %0d holds released by stalled lanes, %0d by time-out, %0d pauses, %0d bursts, tile waits %0d",
             slow_catchups, slow_timeouts, slow_pauses, slow_bursts, tile_waits);

    // The run must have made the lanes wait for refill
    if (slow_catchups < 5 * blocks) fail($sformatf("only %0d holds ended with stalled lanes", slow_catchups));
    if (refill_behind < 160 * blocks) fail($sformatf("only %0d refill beats taken behind stalled lanes", refill_behind));
  endtask

  // Half-pixel placement in both axes, window corners against the reference model
  task automatic test_corner();
    int px;
    int py;
    int gain;
    int blocks;
    int rows;
    int row_index [0:2];
    int column_index [0:3];
    int word_row [0:2];
    int checked;
    int line;
    int slot;
    logic [63:0] got;
    rows = 2;
    void'($value$plusargs("rows=%d", rows));
    watchdog_cycles = 800000;
    px = 13472;
    py = 9632;
    gain = 255;
    t_id = 0;
    refill_mode = REFILL_STORE;
    load_vectors();
    $readmemh("tests/cases/corner_blocks.hex", case_words);
    setup_tile(px, py, gain, 1 << 20);

    // Keep the corner blocks of the footprint; every refill word is zero
    row_index[0] = 0;
    row_index[1] = 1;
    row_index[2] = t_nby - 1;
    column_index[0] = 0;
    column_index[1] = 1;
    column_index[2] = t_nbx - 2;
    column_index[3] = t_nbx - 1;
    word_row[0] = 0;
    word_row[1] = 1;
    word_row[2] = 63;
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 4; c++) begin
        store_slot[(t_by0 + row_index[r]) * 1024 + t_bx0 + column_index[c]] = r * 4 + c;
      end
    end
    store_mem = new[12 * 2048];

    reset_all();
    read_capability();
    program_placement(px, py, gain);
    release_core();
    setup_tile(px, py, gain, 1 << 20);
    blocks = blocks_for_rows(rows);
    limit_refill(blocks);
    start_blocks();
    push_item(ITEM_PAIR, 2);
    push_item(ITEM_PAIR, 3);
    wait_records(1);
    expect_record(0, px, py, 0, 0, 1'b1);
    push_item(ITEM_WINDOWS, blocks);
    wait_drained(blocks);
    expect_no_saturation();

    // Compare the kept rows of the drained corner blocks
    checked = 0;
    for (int r = 0; r < 3; r++) begin
      if (row_index[r] * t_nbx < blocks) begin
        for (int c = 0; c < 4; c++) begin
          if (row_index[r] * t_nbx + column_index[c] < blocks) begin
            for (int w = 0; w < 3; w++) begin
              for (int m = 0; m < 32; m++) begin
                line = r * 384 + c * 96 + w * 32 + m;
                got = store_mem[(r * 4 + c) * 2048 + word_row[w] * 32 + m];
                checked++;
                if (got !== case_words[line]) begin
                  fail($sformatf("corner block (%0d, %0d) row %0d word %0d: model %016h, drained %016h",
                                 column_index[c], row_index[r], word_row[w], m, case_words[line], got));
                end
              end
            end
          end
        end
      end
    end
    $display("corner: %0d words compared with the reference model", checked);
    if (checked == 0) fail("corner: no word compared");
  endtask

  // Four overlapping tiles of a uniform scene accumulate into shared blocks
  // By default tiles A and B run only their first block row, which holds their
  // shared blocks (28, 0) to (31, 0), and block (30, 30) enters tile C with the
  // reference model's words after A and B, because reaching it through A and B
  // takes about 2,000 windows. With +long=1 every tile runs to block (30, 30).
  task automatic test_overlap();
    int px [0:3];
    int py [0:3];
    int touches [int];
    int slots;
    int gain;
    int blocks;
    int long_run;
    int target_bx;
    int target_by;
    int slot;
    int expected_weight;
    int mismatches;
    logic [63:0] word;
    longint sum;
    int weight;
    long_run = 0;
    void'($value$plusargs("long=%d", long_run));
    watchdog_cycles = long_run ? 2400000 : 400000;
    px[0] = 0;
    py[0] = 0;
    px[1] = 1793 * 64;
    py[1] = 32 * 64;
    px[2] = 32 * 64;
    py[2] = 1793 * 64;
    px[3] = 1825 * 64;
    py[3] = 1825 * 64;
    gain = 65280 / 287;
    t_uniform_mode = 1'b1;
    t_uniform = 60000;
    refill_mode = REFILL_STORE;
    target_bx = 1948 / 64;
    target_by = 1948 / 64;

    // Keep the blocks that more than one tile touches
    for (int i = 0; i < 4; i++) begin
      setup_tile(px[i], py[i], gain, 1 << 20);
      for (int by = t_by0; by < t_by0 + t_nby; by++) begin
        for (int bx = t_bx0; bx < t_bx0 + t_nbx; bx++) begin
          if (touches.exists(by * 1024 + bx)) touches[by * 1024 + bx]++;
          else touches[by * 1024 + bx] = 1;
        end
      end
    end
    slots = 0;
    foreach (touches[key]) begin
      if (touches[key] > 1) begin
        store_slot[key] = slots;
        slots++;
      end
    end
    store_mem = new[slots * 2048];
    $display("mosaic store: %0d shared blocks", slots);

    load_vectors();
    $readmemh("tests/cases/overlap_block.hex", case_words);
    reset_all();
    read_capability();
    reg_write(REG_FEATHER_GAIN, gain);
    for (int i = 0; i < 4; i++) begin
      if (i > 0) begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
      end

      // Seed block (30, 30) with the model's words after tile B
      slot = block_slot(target_bx, target_by);
      if (i == 2 && !long_run) begin
        for (int w = 0; w < 2048; w++) begin
          store_mem[slot * 2048 + w] = case_words[2048 + w];
        end
        $display("block (30, 30) seeded with the reference model's words after tile B");
      end

      reg_write(REG_ORIGIN_X, px[i]);
      reg_write(REG_ORIGIN_Y, py[i]);
      core_cycles(16);
      clear_streams();
      release_core();
      setup_tile(px[i], py[i], gain, 1 << 20);
      if (i < 2 && !long_run) begin
        blocks = t_nbx;
        if (i == 1) blocks = 32 - t_bx0;
      end else begin
        blocks = (target_by - t_by0) * t_nbx + (target_bx - t_bx0) + 1;
      end
      limit_refill(blocks);
      start_blocks();
      push_item(ITEM_PAIR, PAIR_ZERO);
      push_item(ITEM_PAIR, PAIR_ZERO);
      wait_records(i + 1);
      expect_record(i, px[i], py[i], 0, 0, 1'b1);
      push_item(ITEM_WINDOWS, blocks);
      wait_drained(blocks);
      $display("cycle %0d: tile %0d done, %0d of %0d blocks", cycle, i, blocks, t_blocks);
      expect_no_saturation();

      // Block (30, 30) against the reference model after each tile that reached it
      if (i >= 2 || long_run) begin
        mismatches = 0;
        for (int w = 0; w < 2048; w++) begin
          if (store_mem[slot * 2048 + w] !== case_words[i * 2048 + w]) begin
            mismatches++;
            if (mismatches <= 4) begin
              fail($sformatf("block (30, 30) after tile %0d, row %0d word %0d: model %016h, drained %016h", i, w / 32,
                             w % 32, case_words[i * 2048 + w], store_mem[slot * 2048 + w]));
            end
          end
        end
        $display("block (30, 30) after tile %0d: %0d of 2048 words differ from the reference model", i, mismatches);
      end
    end
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hC);

    // Corner pixel (1948, 1948): the sum is exactly 60000 times the weight
    word = store_mem[slot * 2048 + (1948 - 64 * target_by) * 32 + (1948 - 64 * target_bx) / 2];
    sum = longint'(word[23:0]);
    weight = int'(word[31:24]);
    expected_weight = 0;
    for (int i = 0; i < 4; i++) begin
      expected_weight += feather(1948 - px[i] / 64, 1948 - py[i] / 64);
    end
    $display("pixel (1948, 1948): sum %0d weight %0d (expected %0d), normalized %0d", sum, weight, expected_weight,
             weight ? sum / weight : 0);
    if (weight != expected_weight || sum != 60000 * longint'(weight)) begin
      fail($sformatf("pixel (1948, 1948): sum %0d weight %0d, expected weight %0d and sum %0d", sum, weight,
                     expected_weight, 60000 * expected_weight));
    end
  endtask

  // Placements from the correlator vectors through the solver
  task automatic test_correlate();
    int grid [0:3];
    int step_x [0:3];
    int step_y [0:3];
    int origin_x [0:3];
    int origin_y [0:3];
    int threshold [0:3];
    int pair_left [0:3];
    int pair_top [0:3];
    int epochs;
    int base;
    longint pushed;
    longint first_latency;
    logic [63:0] expected;
    epochs = 2;
    void'($value$plusargs("epochs=%d", epochs));
    watchdog_cycles = 150000 * epochs + 20000;
    load_vectors();

    // Left candidate with a wrapping x and its confidence equal to the threshold
    grid[0] = 2;
    step_x[0] = 1800;
    step_y[0] = 1792;
    origin_x[0] = 24'hFF_F000;
    origin_y[0] = 64 * 500 + 9;
    pair_left[0] = 0;
    threshold[0] = pair_conf(pair_left[0]);
    pair_top[0] = 1;

    // Top candidate, with STEP_Y and CONF_THRESHOLD written after tile 1's left offset
    grid[1] = 1;
    step_x[1] = 1792;
    step_y[1] = 1500;
    origin_x[1] = 64 * 300 + 5;
    origin_y[1] = 64 * 40 + 60;
    threshold[1] = 16;
    pair_left[1] = 2;
    pair_top[1] = 1;

    // Left confidence equal to the threshold at another pitch
    grid[2] = 2;
    step_x[2] = 1800;
    step_y[2] = 1792;
    origin_x[2] = 64 * 1000 + 63;
    origin_y[2] = 64 * 7;
    pair_left[2] = (corr_count[0] > 4) ? 4 : 2;
    threshold[2] = pair_conf(pair_left[2]);
    pair_top[2] = 3;

    // Left confidence one below the threshold
    grid[3] = 3;
    step_x[3] = 1700;
    step_y[3] = 1792;
    origin_x[3] = 64 * 10;
    origin_y[3] = 64 * 20 + 1;
    threshold[3] = (pair_conf(2) < 255) ? pair_conf(2) + 1 : 255;
    pair_left[3] = 2;
    pair_top[3] = 0;

    reset_all();
    read_capability();
    for (int e = 0; e < epochs && e < 4; e++) begin
      if (e > 0) begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
      end
      reg_write(REG_GRID_COLS, grid[e]);
      reg_write(REG_STEP_X, step_x[e]);
      reg_write(REG_STEP_Y, step_y[e]);
      reg_write(REG_ORIGIN_X, origin_x[e]);
      reg_write(REG_ORIGIN_Y, origin_y[e]);
      reg_write(REG_CONF_THRESHOLD, threshold[e]);
      core_cycles(16);
      clear_streams();
      release_core();
      $display("cycle %0d: epoch %0d, pairs %0d and %0d for tile 1", cycle, e, pair_left[e], pair_top[e]);
      base = pos_count;
      pushed = cycle;
      push_item(ITEM_PAIR, 3);
      push_item(ITEM_PAIR, 3);
      push_item(ITEM_PAIR, pair_left[e]);
      push_item(ITEM_PAIR, pair_top[e]);
      wait_records(base + 1);
      first_latency = pos_take_cycle - pushed;
      expect_record(base, origin_x[e], origin_y[e], 0, 0, 1'b1);

      // Change the settings while tile 1 is between its two offsets
      // Tile 0's record takes two pair times from the push, tile 1's left offset
      // one pair time after it and the top offset two, so writes at three
      // quarters of the first latency fall between the two offsets. The solver
      // must judge tile 1 by the settings it copied with the left offset.
      if (e == 1) begin
        wait (cycle >= pos_take_cycle + 3 * first_latency / 4);
        @(negedge core_clk);
        $display("cycle %0d: STEP_Y %0d and CONF_THRESHOLD %0d written during tile 1", cycle, step_y[e] + 200,
                 pair_conf(pair_top[e]) + 1);
        reg_write(REG_STEP_Y, step_y[e] + 200);
        reg_write(REG_CONF_THRESHOLD, pair_conf(pair_top[e]) + 1);
        if (pos_count != base + 1) fail("tile 1 was placed before its settings changed");
      end
      wait_records(base + 2);
      if (grid[e] > 1) begin
        expected = solve_record(1, 0, 24'(origin_x[e]), 24'(origin_y[e]), 24'd0, 24'd0, pair_left[e], pair_top[e],
                         step_x[e], step_y[e], origin_x[e], origin_y[e], threshold[e]);
      end else begin
        expected = solve_record(0, 1, 24'd0, 24'd0, 24'(origin_x[e]), 24'(origin_y[e]), pair_left[e], pair_top[e],
                         step_x[e], step_y[e], origin_x[e], origin_y[e], threshold[e]);
      end
      expect_record_word(base + 1, expected);
    end
  endtask

  // Start a register write without waiting for it
  task automatic reg_write_start(input logic [11:0] address, input logic [31:0] data);
    axi_write_request = 1'b1;
    axi_read_request = 1'b0;
    axi_address = address;
    axi_data = data;
    axi_strobe = 4'hF;
    axi_requests++;
  endtask

  // Start a register read without waiting for it
  task automatic reg_read_start(input logic [11:0] address);
    axi_write_request = 1'b0;
    axi_read_request = 1'b1;
    axi_read_address = address;
    axi_requests++;
  endtask

  // Resets in mid-traffic, each followed by a fresh engine run
  // The reset falls inside a patch pair for the cfg_clk reset alone and in
  // mid-blend otherwise; +round=-1 runs both reset points.
  task automatic test_reset(input bit use_core, input bit use_cfg);
    int px;
    int py;
    int gain;
    int new_gain;
    int blocks;
    int records;
    int release_edge;
    int latency;
    int reset_point;
    int only_round;
    logic [31:0] data;
    logic [31:0] place_count;
    watchdog_cycles = 400000;
    px = 300 * 64 + 11;
    py = 64 * 64 + 50;
    gain = 200;
    new_gain = 150;
    blocks = 4;
    t_id = 5;
    refill_salt = seed + 3;
    load_vectors();
    reset_all();
    read_capability();
    program_placement(px, py, gain);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    release_core();
    setup_tile(px, py, gain, blocks);
    start_blocks();
    push_item(ITEM_PAIR, 2);
    push_item(ITEM_PAIR, 3);
    records = 0;

    only_round = (use_cfg && !use_core) ? 0 : 1;
    void'($value$plusargs("round=%d", only_round));
    for (int round = 0; round < 2; round++) begin
      if (only_round >= 0 && round != only_round) continue;
      // Reach the reset point: inside a patch pair, then in mid-blend
      if (round == 0) begin
        reset_point = 200 + $urandom_range(600);
        wait (tile_taken >= reset_point);
      end else begin
        wait_records(records + 1);
        expect_record(records, px, py, 0, 0, 1'b1);
        records++;
        push_item(ITEM_WINDOWS, 8);
        wait_drained(2);
        core_cycles($urandom_range(700));
      end
      reg_read(REG_PLACE_COUNT, place_count);
      reg_write(REG_IRQ_STATUS, 32'hF);

      // Start a register write and reset in a chosen phase against cfg_clk
      @(negedge core_clk);
      while (cycle[0] != ((round + seed) & 1)) @(negedge core_clk);
      reg_write_start(REG_FEATHER_GAIN, new_gain);
      core_cycles($urandom_range(3));
      $display("cycle %0d: reset round %0d (core %0d, cfg %0d), next edge %0s", cycle, round, use_core, use_cfg,
               cycle[0] ? "between cfg_clk edges" : "on a cfg_clk edge");
      if (use_core) core_rst_n = 1'b0;
      if (use_cfg) begin
        while (cycle[0] != 1'b0) @(negedge core_clk);
        cfg_rst_n = 1'b0;
      end
      core_cycles(2);

      // Present the next run's first beats while the ports are closed
      if (use_cfg) begin
        px = 0;
        py = 0;
        gain = 255;
        axi_aborts++;
        core_cycles(2);
        reg_read_start(REG_FEATHER_GAIN);
      end else begin
        gain = new_gain;
      end
      tile_first_after = -1;
      axil_first_after = -1;
      t_id = t_id + 1;
      setup_tile(px, py, gain, blocks);
      clear_streams();
      refill_enable = 1'b1;
      drain_enable = 1'b1;
      push_item(ITEM_PAIR, 2);
      push_item(ITEM_PAIR, 3);

      // Release at the minimum length
      if (use_cfg) begin
        while (cycle < cfg_low_first + 15) @(negedge core_clk);
        cfg_rst_n = 1'b1;
      end
      if (use_core) begin
        while (cycle < core_low_first + 15) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      release_edge = cycle + 1;

      // The first transfers after release
      wait (tile_first_after >= 0);
      @(negedge core_clk);
      latency = tile_first_after - release_edge;
      $display("cycle %0d: first tile beat %0d cycles after release", cycle, latency);
      if (latency > (use_cfg ? 24 : 16)) fail($sformatf("first tile beat only %0d cycles after release", latency));
      if (use_cfg) begin
        wait (axi_done == axi_requests);
        @(negedge core_clk);
        latency = axil_first_after - release_edge;
        $display("cycle %0d: first register read %0d cycles after release", cycle, latency);
        if (latency > 12) fail($sformatf("first register read only %0d core cycles after release", latency));
        if (axi_read_data !== 32'h00FF) fail($sformatf("FEATHER_GAIN after reset %08h", axi_read_data));
        reg_expect(REG_ORIGIN_X, 32'h0);
        reg_expect(REG_IRQ_ENABLE, 32'h0);
        reg_expect(REG_IRQ_STATUS, 32'h0);
        reg_write(REG_IRQ_ENABLE, 32'hF);
      end else begin
        wait (axi_done == axi_requests);
        reg_expect(REG_FEATHER_GAIN, new_gain);
        reg_expect(REG_ORIGIN_X, px);
        reg_expect(REG_IRQ_STATUS, place_count != 0 ? 32'h2 : 32'h0, 32'h3);
      end
      reg_expect(REG_TILE_COUNT, 32'h0);
      reg_expect(REG_PLACE_COUNT, 32'h0);
      records = pos_count;
    end

    // The last run blends its first blocks
    wait_records(records + 1);
    expect_record(records, px, py, 0, 0, 1'b1);
    push_item(ITEM_WINDOWS, blocks);
    wait_drained(blocks);
    expect_no_saturation();
  endtask

  // Sweep state: the first latency seen for each reset kind, and the marker in FEATHER_GAIN
  int sweep_tile_latency [0:2] = '{-1, -1, -1};
  int sweep_read_latency [0:2] = '{-1, -1, -1};
  logic [31:0] sweep_marker = 32'h1357;
  string sweep_kind_name [0:2] = '{"core", "cfg", "both"};
  longint sweep_assert_cycle = 0;

  // Assert the resets of a kind (0 core, 1 cfg, 2 both) for the edge after this negedge
  task automatic sweep_assert(input int kind);
    if (kind != 1) core_rst_n = 1'b0;
    if (kind != 0) cfg_rst_n = 1'b0;
    sweep_assert_cycle = cycle;
  endtask

  // Present a patch beat and, with the registers in reset, a register read while the ports are closed
  task automatic sweep_present(input int kind);
    clear_streams();
    push_item(ITEM_PAIR, PAIR_ZERO);
    if (kind != 0) begin
      // Drop the register transfer once the slave's ports have closed
      while (cfg_low_first <= sweep_assert_cycle || cycle < cfg_low_first + 4) @(negedge core_clk);
      axi_aborts++;
      core_cycles(2);
    end
    wait (axi_done == axi_requests);
    @(negedge core_clk);
    reg_read_start(REG_FEATHER_GAIN);
  endtask

  // Release at the minimum length and check the first transfers after release
  task automatic sweep_release(input int kind, input string label);
    longint release_edge;
    int latency;
    if (kind != 0) begin
      while (cycle < cfg_low_first + 15) @(negedge core_clk);
      cfg_rst_n = 1'b1;
    end
    if (kind != 1) begin
      while (cycle < core_low_first + 15) @(negedge core_clk);
      core_rst_n = 1'b1;
    end
    tile_ready_first = -1;
    ar_ready_first = -1;
    tile_first_after = -1;
    axil_first_after = -1;
    ready_watch = 1'b1;
    release_edge = cycle + 1;

    // The patch beat goes in the first cycle that tile_tready is high
    for (int i = 0; i < 64 && tile_ready_first < 0; i++) @(negedge core_clk);
    @(negedge core_clk);
    if (tile_ready_first < 0) begin
      fail($sformatf("%s: tile_tready still low 64 cycles after release", label));
    end else begin
      latency = int'(tile_ready_first - release_edge);
      if (!tile_ready_took || tile_first_after != tile_ready_first) begin
        fail($sformatf("%s: the patch beat was not taken in the first ready cycle (%0d, taken at %0d)", label,
                       tile_ready_first, tile_first_after));
      end
      if (sweep_tile_latency[kind] < 0) sweep_tile_latency[kind] = latency;
      if (latency != sweep_tile_latency[kind]) begin
        fail($sformatf("%s: tile_tready rose %0d cycles after release, %0d before", label, latency, sweep_tile_latency[kind]));
      end
    end

    // A read held through a register reset goes in the first cycle that axil_arready is high
    wait (axi_done == axi_requests);
    @(negedge core_clk);
    if (kind != 0) begin
      latency = int'(ar_ready_first - release_edge);
      if (ar_ready_first < 0 || !ar_ready_took || axil_first_after != ar_ready_first) begin
        fail($sformatf("%s: the read was not taken in the first ready cycle (%0d, taken at %0d)", label,
                       ar_ready_first, axil_first_after));
      end
      if (sweep_read_latency[kind] < 0) sweep_read_latency[kind] = latency;
      if (latency != sweep_read_latency[kind]) begin
        fail($sformatf("%s: axil_arready rose %0d cycles after release, %0d before", label, latency, sweep_read_latency[kind]));
      end
      if (axi_read_data !== 32'h00FF) fail($sformatf("%s: FEATHER_GAIN %08h after the register reset", label, axi_read_data));
    end else if (axi_read_data !== sweep_marker) begin
      fail($sformatf("%s: FEATHER_GAIN %08h across the engine reset", label, axi_read_data));
    end
    ready_watch = 1'b0;
    reg_expect(REG_PLACE_COUNT, 32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'hD);
    if (kind != 0) reg_write(REG_FEATHER_GAIN, sweep_marker);
  endtask

  // Resets swept across a register command crossing and two engine event crossings
  // The command is a W1C write of both saturation bits, whose toggle flops the
  // engine follows two core_clk cycles later. The events are a position record
  // taken at a chosen edge and the end of a tile, whose last drain beat is taken
  // at a chosen edge; the register block samples both counts on cfg_clk. The
  // resets are held for the minimum length, and the first edge to sample them
  // steps one core_clk cycle at a time across the crossing. +crossing=command,
  // +crossing=event or +crossing=tile runs one of them; with no +crossing the
  // command and event crossings run, since each offset of the tile crossing
  // takes a whole tile.
  task automatic test_reset_sweep();
    string crossing;
    string label;
    longint launch;
    longint start;
    longint take_edge;
    int command_latency;
    longint assert_edge;
    bit hold_done;
    bit reset_done;
    int first_offset;
    int last_offset;
    bit taken;
    logic [31:0] status;
    logic [31:0] tile_count;
    int records;
    int tiles_taken;
    int tiles_missed;
    int tile_first;
    int tile_last;
    crossing = "both";
    void'($value$plusargs("crossing=%s", crossing));
    tile_first = -2;
    tile_last = 2;
    void'($value$plusargs("first_offset=%d", tile_first));
    void'($value$plusargs("last_offset=%d", tile_last));
    watchdog_cycles = 1200000;
    if (crossing == "tile") watchdog_cycles = 200000 + 700000 * (tile_last - tile_first + 1);
    if (crossing != "both" && crossing != "command" && crossing != "event" && crossing != "tile") begin
      fail($sformatf("unknown crossing %s", crossing));
      return;
    end
    t_id = 13;
    load_vectors();
    reset_all();
    read_capability();
    reg_write(REG_FEATHER_GAIN, sweep_marker);
    release_core();

    // Measure the edge at which a W1C write launches its toggle, from a request on a cfg_clk edge
    @(negedge core_clk);
    while (cycle[0] != 1'b0) @(negedge core_clk);
    start = cycle;
    reg_write_start(REG_IRQ_STATUS, 32'hC);
    wait (axil_bvalid === 1'b1);
    command_latency = int'(cycle - start);
    wait (axi_done == axi_requests);
    $display("cycle %0d: reset sweep, a W1C write launches its toggle %0d cycles after its request", cycle, command_latency);
    if (command_latency < 5) fail($sformatf("W1C write launched only %0d cycles after its request", command_latency));

    // Command crossing: first reset edge from four cycles before the toggle to three after
    if (crossing == "command" || crossing == "both") begin
      first_offset = -4;
      last_offset = 3;
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = first_offset; offset <= last_offset; offset++) begin
          label = $sformatf("command, %s reset at %0d", sweep_kind_name[kind], offset);
          @(negedge core_clk);
          while (cycle[0] != 1'b0) @(negedge core_clk);
          start = cycle;
          launch = start + command_latency;
          reg_write_start(REG_IRQ_STATUS, 32'hC);
          while (cycle < launch + offset - 1) @(negedge core_clk);
          sweep_assert(kind);
          sweep_present(kind);
          sweep_release(kind, label);
          reg_expect(REG_IRQ_STATUS, 32'h0);
        end
        if (kind == 0) begin
          $display("cycle %0d: command crossing, core reset: tile_tready %0d cycles after release", cycle,
                   sweep_tile_latency[kind]);
        end else begin
          $display("cycle %0d: command crossing, %s reset: tile_tready %0d and axil_arready %0d cycles after release",
                   cycle, sweep_kind_name[kind], sweep_tile_latency[kind], sweep_read_latency[kind]);
        end
      end
    end

    // Event crossing: a record held on the position stream is taken at a chosen edge
    // A core reset before each record clears the patch pair left from the last release.
    if (crossing == "event" || crossing == "both") begin
      first_offset = -2;
      last_offset = 1;
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = first_offset; offset <= last_offset; offset++) begin
          label = $sformatf("event, %s reset at %0d", sweep_kind_name[kind], offset);
          pos_hold = 1'b1;
          clear_streams();
          pulse_core_reset();
          push_item(ITEM_PAIR, PAIR_ZERO);
          push_item(ITEM_PAIR, PAIR_ZERO);
          wait (pos_valid === 1'b1);
          reg_write(REG_IRQ_STATUS, 32'hF);
          @(negedge core_clk);
          while (cycle[0] != 1'b0) @(negedge core_clk);
          take_edge = cycle + 6;
          assert_edge = take_edge + offset;
          pos_take_cycle = -1;
          hold_done = 1'b0;
          reset_done = 1'b0;
          while (!(hold_done && reset_done)) begin
            if (cycle == take_edge - 2) begin
              pos_hold = 1'b0;
              hold_done = 1'b1;
            end
            if (cycle == assert_edge - 1) begin
              sweep_assert(kind);
              reset_done = 1'b1;
            end
            if (!(hold_done && reset_done)) @(negedge core_clk);
          end
          core_cycles(2);
          taken = pos_take_cycle == take_edge;
          if (pos_take_cycle >= 0 && !taken) fail($sformatf("%s: record taken at %0d, not %0d", label, pos_take_cycle, take_edge));
          sweep_present(kind);
          sweep_release(kind, label);
          reg_read(REG_IRQ_STATUS, status);
          $display("cycle %0d: %s: record %0s, IRQ_STATUS %01h", cycle, label, taken ? "taken" : "not taken", status[3:0]);
          if (status[3:0] !== ((kind == 0 && taken) ? 4'h2 : 4'h0)) begin
            fail($sformatf("%s: IRQ_STATUS %01h with the record %0s", label, status[3:0], taken ? "taken" : "not taken"));
          end
        end
      end
    end
    pos_hold = 1'b0;

    // Tile crossing: the last drain beat of a tile is held on the port and taken at a chosen edge
    // A tile ends with its last drain beat (the Tigress-STE specification, Tile
    // sequence and throughput), TILE_COUNT counts it one core_clk edge after
    // the beat, and the register block sets IRQ_STATUS.tile_done when its
    // cfg_clk sample of the count changes. The rule checked: after a core_clk
    // reset, tile_done is set exactly when the last drain beat was taken on the
    // port, with no margin, and TILE_COUNT reads 0. With the reset first
    // sampled at edge a, the drain port can still complete a beat at a + 1 (its
    // valid flop is held from the port register's stage, Resets), so a beat
    // taken at a + 1 or earlier has left the block and its tile must be
    // counted, and a beat not taken means that the tile never ended. The take
    // edge t is even, so a count that stood for a single core_clk cycle (from
    // the odd edge t + 1 to the even edge t + 2) would fall between two
    // cfg_clk samples.
    // The window runs from a = t - 2, where the port is closed at the take and
    // the tile does not end, to a = t + 2. The count steps at t + 1, and the
    // tile's own clock gate gives its last edge at t + 2, two edges after the
    // tile ends. The engine's reset forces the gate open from a + 2 and clears
    // the count at a + 4, after its leaf stage (a + 2) and the count's clear
    // stage (a + 3); these edges were read in rtl/block_sequencer.sv and
    // rtl/reset_pipe.sv, and the bench judges only the ports. At a = t + 2 the
    // gate has closed for one edge before the forced enable opens it again, so
    // the count's clear needs edges that only the reset gives; later offsets
    // lengthen that gap and nothing else, and each offset costs a whole tile.
    // The tile is the smallest the engine takes (placement (0, 0) from a
    // fallback record, 32 x 32 blocks), fed with no gaps: about 1.1 million
    // core_clk cycles an offset at four lanes. Only the core_clk reset is
    // swept: a cfg_clk reset clears IRQ_STATUS itself, so it shows no tile_done
    // at any offset, and each kind would cost five more tiles. +first_offset=N and
    // +last_offset=N change the window.
    if (crossing == "tile") begin
      first_offset = tile_first;
      last_offset = tile_last;
      tiles_taken = 0;
      tiles_missed = 0;
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        label = $sformatf("tile, core reset at %0d", offset);
        clear_streams();
        pulse_core_reset();
        reg_write(REG_IRQ_STATUS, 32'hF);
        setup_tile(0, 0, int'(sweep_marker), 1 << 20);
        limit_refill(t_blocks);
        drain_hold = 1'b1;
        start_blocks();
        records = pos_count;
        push_item(ITEM_PAIR, PAIR_ZERO);
        push_item(ITEM_PAIR, PAIR_ZERO);
        wait_records(records + 1);
        expect_record(records, 0, 0, 0, 0, 1'b1);
        reg_write(REG_IRQ_STATUS, 32'hF);
        push_item(ITEM_WINDOWS, t_blocks);

        // Wait until the last beat is offered and held
        wait (drain_block == t_blocks - 1 && drain_beat == 511 && drain_tvalid === 1'b1);
        reg_expect(REG_TILE_COUNT, 32'h0);
        reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
        @(negedge core_clk);
        while (cycle[0] != 1'b0) @(negedge core_clk);
        take_edge = cycle + 6;
        assert_edge = take_edge + offset;
        hold_done = 1'b0;
        reset_done = 1'b0;
        while (!(hold_done && reset_done)) begin
          if (cycle == take_edge - 2) begin
            drain_hold = 1'b0;
            hold_done = 1'b1;
          end
          if (cycle == assert_edge - 1) begin
            sweep_assert(0);
            reset_done = 1'b1;
          end
          if (!(hold_done && reset_done)) @(negedge core_clk);
        end
        core_cycles(2);
        taken = drained_blocks == t_blocks;
        if (taken && last_drain_cycle != take_edge) begin
          fail($sformatf("%s: last drain beat taken at %0d, not %0d", label, last_drain_cycle, take_edge));
        end
        if (taken) tiles_taken++;
        else tiles_missed++;
        sweep_present(0);
        sweep_release(0, label);
        reg_read(REG_IRQ_STATUS, status);
        reg_read(REG_TILE_COUNT, tile_count);
        $display("cycle %0d: %s: last drain beat %0s, IRQ_STATUS %01h, TILE_COUNT %0d", cycle, label,
                 taken ? $sformatf("taken at %0d", last_drain_cycle) : "not taken", status[3:0], tile_count);

        // The engine reset changed PLACE_COUNT from 1 to 0, which sets the placement bit
        if (status[3:0] !== {3'b001, taken}) begin
          fail($sformatf("%s: IRQ_STATUS %01h with the last drain beat %0s", label, status[3:0],
                         taken ? "taken" : "not taken"));
        end
        if (tile_count !== 32'h0) fail($sformatf("%s: TILE_COUNT %0d after the engine reset", label, tile_count));
        reg_write(REG_IRQ_STATUS, 32'hF);
      end
      drain_hold = 1'b0;
      $display("cycle %0d: tile crossing: %0d tiles ended before the reset, %0d cut off", cycle, tiles_taken, tiles_missed);
      if (tiles_taken == 0 || tiles_missed == 0) begin
        fail($sformatf("the tile crossing was not crossed: %0d tiles ended, %0d cut off", tiles_taken, tiles_missed));
      end
    end

    // End on a fresh engine run
    clear_streams();
    pulse_core_reset();
    reg_expect(REG_IRQ_STATUS, 32'h0);
  endtask

  // Register map, access types, interrupt and saturation flags
  task automatic test_regs();
    logic [11:0] rw_address [0:6];
    logic [31:0] rw_mask [0:6];
    logic [31:0] data;
    logic [31:0] previous_value;
    int px;
    int py;
    watchdog_cycles = 200000;
    rw_address[0] = REG_IRQ_ENABLE;
    rw_mask[0] = 32'hF;
    rw_address[1] = REG_FEATHER_GAIN;
    rw_mask[1] = 32'hFFFF;
    rw_address[2] = REG_GRID_COLS;
    rw_mask[2] = 32'hFF;
    rw_address[3] = REG_STEP_X;
    rw_mask[3] = 32'hFFF;
    rw_address[4] = REG_STEP_Y;
    rw_mask[4] = 32'hFFF;
    rw_address[5] = REG_ORIGIN_X;
    rw_mask[5] = 32'hFF_FFFF;
    rw_address[6] = REG_ORIGIN_Y;
    rw_mask[6] = 32'hFF_FFFF;
    load_vectors();
    reset_all();
    release_core();

    // Reset values
    reg_read(REG_CAPABILITY, data);
    if (data[31:8] !== 24'h01_04_20 || (data[7:0] != 8 && data[7:0] != 4)) begin
      fail($sformatf("CAPABILITY %08h", data));
    end
    lanes = data[7:0];
    reg_expect(REG_STATUS, 32'h2, 32'hF);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hF);
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hF);
    reg_expect(REG_FEATHER_GAIN, 32'h00FF, 32'hFFFF);
    reg_expect(REG_GRID_COLS, 32'd1, 32'hFF);
    reg_expect(REG_STEP_X, 32'd1792, 32'hFFF);
    reg_expect(REG_STEP_Y, 32'd1792, 32'hFFF);
    reg_expect(REG_ORIGIN_X, 32'd0, 32'hFF_FFFF);
    reg_expect(REG_ORIGIN_Y, 32'd0, 32'hFF_FFFF);
    reg_expect(REG_CONF_THRESHOLD, 32'd16, 32'hFF);
    reg_expect(REG_TILE_COUNT, 32'd0, 32'hFFFF);
    reg_expect(REG_PLACE_COUNT, 32'd0, 32'hFFFF);
    reg_expect(12'h034, 32'h0);
    reg_expect(12'h100, 32'h0);
    reg_expect(12'hFFC, 32'h0);
    if (irq !== 1'b0) fail("irq high after reset");

    // Read-write fields, byte strobes
    for (int i = 0; i < 7; i++) begin
      reg_write(rw_address[i], 32'hFFFF_FFFF);
      reg_expect(rw_address[i], 32'hFFFF_FFFF, rw_mask[i]);
      reg_write(rw_address[i], 32'h0);
      reg_expect(rw_address[i], 32'h0, rw_mask[i]);
      reg_write(rw_address[i], 32'h1234_5678);
      reg_write(rw_address[i], 32'hFFFF_FFFF, 4'b0010);
      reg_expect(rw_address[i], 32'h1234_FF78, rw_mask[i]);
      reg_write(rw_address[i], 32'hFFFF_FFFF, 4'b0000);
      reg_expect(rw_address[i], 32'h1234_FF78, rw_mask[i]);
      reg_write(rw_address[i], 32'hA5C3_5A3C, 4'b1101);
      reg_expect(rw_address[i], 32'hA5C3_FF3C, rw_mask[i]);
    end
    reg_write(REG_CONF_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(REG_CONF_THRESHOLD, 32'hFF, 32'hFF);
    reg_write(REG_CONF_THRESHOLD, 32'h0000_0100, 4'b0010);
    reg_expect(REG_CONF_THRESHOLD, 32'hFF, 32'hFF);
    if (irq !== 1'b0) fail("irq high with no status bit set");

    // Read-only and unused addresses ignore writes
    reg_read(REG_CAPABILITY, previous_value);
    reg_write(REG_CAPABILITY, ~previous_value);
    reg_expect(REG_CAPABILITY, previous_value);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h2, 32'hF);
    reg_write(REG_TILE_COUNT, 32'hFFFF_FFFF);
    reg_expect(REG_TILE_COUNT, 32'h0, 32'hFFFF);
    reg_write(REG_PLACE_COUNT, 32'hFFFF_FFFF);
    reg_expect(REG_PLACE_COUNT, 32'h0, 32'hFFFF);
    reg_write(12'h034, 32'hFFFF_FFFF);
    reg_expect(12'h034, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hF);

    // A read and a write of one register in the same cycle return the old value
    reg_write(REG_FEATHER_GAIN, 32'h1111);
    @(negedge core_clk);
    while (cycle[0] != 1'b0) @(negedge core_clk);
    axi_write_request = 1'b1;
    axi_read_request = 1'b1;
    axi_address = REG_FEATHER_GAIN;
    axi_read_address = REG_FEATHER_GAIN;
    axi_data = 32'h2222;
    axi_strobe = 4'hF;
    axi_requests++;
    wait (axi_done == axi_requests);
    @(negedge core_clk);
    if (axi_ar_cycle == axi_aw_cycle && axi_ar_cycle == axi_w_cycle) begin
      if (axi_read_data[15:0] !== 16'h1111) fail($sformatf("read with a same-cycle write returned %08h", axi_read_data));
    end else begin
      $display("read and write completed in different cycles (%0d, %0d, %0d)", axi_ar_cycle, axi_aw_cycle, axi_w_cycle);
    end
    reg_expect(REG_FEATHER_GAIN, 32'h2222, 32'hFFFF);

    // Settings for a tile, taken from a fresh engine reset
    px = 64 * 64 + 17;
    py = 64 * 10 + 3;
    reg_write(REG_GRID_COLS, 32'd1);
    reg_write(REG_STEP_X, 32'd1792);
    reg_write(REG_STEP_Y, 32'd1792);
    reg_write(REG_CONF_THRESHOLD, 32'd16);
    program_placement(px, py, 255);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    pulse_core_reset();
    reg_write(REG_IRQ_STATUS, 32'hF);

    // Placement event
    t_id = 9;
    refill_mode = REFILL_SATURATE;
    refill_salt = seed;
    setup_tile(px, py, 255, 6);
    start_blocks();
    push_item(ITEM_PAIR, 2);
    push_item(ITEM_PAIR, 3);
    wait_records(1);
    expect_record(0, px, py, 0, 0, 1'b1);
    core_cycles(8);
    reg_expect(REG_PLACE_COUNT, 32'd1, 32'hFFFF);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'hF);
    if (irq !== 1'b0) fail("irq high with its enable clear");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    core_cycles(4);
    if (irq !== 1'b1) fail("irq low with placement enabled and pending");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'hF);
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hF);
    core_cycles(4);
    if (irq !== 1'b0) fail("irq high after clearing placement");

    // Saturating block 0 sets both flags
    push_item(ITEM_WINDOWS, 6);
    core_cycles(200);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    wait_drained(1);
    if (predicted_sum_sat == 0 || predicted_weight_sat == 0) fail("bench predicts no saturation in block 0");
    core_cycles(8);
    reg_expect(REG_STATUS, 32'hC, 32'hC);
    reg_expect(REG_IRQ_STATUS, 32'hC, 32'hF);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    core_cycles(4);
    if (irq !== 1'b1) fail("irq low with sum_sat enabled and pending");

    // A mid-tile write of FEATHER_GAIN waits for the next tile
    reg_write(REG_FEATHER_GAIN, 32'd100);

    // Clear each flag through its status bit
    reg_write(REG_IRQ_STATUS, 32'h4);
    core_cycles(8);
    reg_expect(REG_IRQ_STATUS, 32'h8, 32'hF);
    reg_expect(REG_STATUS, 32'h8, 32'hC);
    if (irq !== 1'b0) fail("irq high after clearing sum_sat");
    reg_write(REG_IRQ_STATUS, 32'h8);
    core_cycles(8);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hF);
    reg_expect(REG_STATUS, 32'h0, 32'hC);
    wait_drained(6);

    // An engine reset returns the counters to zero, which is an event
    reg_write(REG_IRQ_ENABLE, 32'hF);
    pulse_core_reset();
    core_cycles(8);
    reg_expect(REG_PLACE_COUNT, 32'd0, 32'hFFFF);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'hF);
    reg_expect(REG_STATUS, 32'h2, 32'hF);
    if (irq !== 1'b1) fail("irq low after the placement count changed");
    reg_write(REG_IRQ_STATUS, 32'hF);
    core_cycles(4);
    if (irq !== 1'b0) fail("irq high after clearing every status bit");
  endtask

  // Select and run the test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_length=%d", trace_length));
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "refill_slow": test_refill_slow();
      "corner": test_corner();
      "overlap": test_overlap();
      "correlate": test_correlate();
      "reset_core": test_reset(1, 0);
      "reset_cfg": test_reset(0, 1);
      "reset_both": test_reset(1, 1);
      "regs": test_regs();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
