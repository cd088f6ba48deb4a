// Bank path unit testbench
module bank_tb;

  parameter int LANES = 8;

  localparam int WORDS = LANES / 2;
  localparam int LANE_BEATS = 512 * 8 / LANES;

  // Run settings from plusargs
  int unsigned seed;
  int          tiles;
  int          lane_gap;
  int          refill_gap;
  int          drain_stall;
  int          max_cycles;
  int          shape;
  int          refill_hold;

  logic clk = 1'b0;
  logic reset_in_n;
  logic first_n;
  logic dist_rst_n;
  logic port_rst_n;
  logic cg_force;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  // Design under test
  logic                 place_valid;
  logic                 place_soon;
  logic [23:0]          place_x;
  logic [23:0]          place_y;
  logic                 place_ready;
  logic                 tile_active;
  logic [5:0]           tp_nbx;
  logic [5:0]           tp_nby;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]           tp_ax;
  logic [5:0]           tp_ay;
  logic [5:0]           tp_fx;
  logic [5:0]           tp_fy;
  logic [15:0]          tp_gain;
  logic                 blend_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]           refill_seq;
  logic [9:0]           refill_beats;
  logic [255:0]         refill_tdata;
  logic                 refill_tvalid;
  logic                 refill_tready;
  logic                 refill_take;
  logic                 dr_valid;
  logic [2:0]           dr_quad;
  logic [7:0]           dr_addr;
  logic                 block_written;
  logic                 drain_collected;
  logic                 drain_block_sent;
  logic [255:0]         drain_tdata;
  logic                 drain_tvalid;
  logic                 drain_tlast;
  logic                 drain_tready;
  logic [15:0]          tile_count;
  logic                 sum_sat;
  logic                 weight_sat;
  logic [1:0]           sat_clear_toggle;
  logic                 lr_valid;
  logic [LANES*24-1:0]  lr_p;
  logic [LANES*8-1:0]   lr_w;
  logic [14:0]          lr_tag;
  logic [14:0]          lr_next_tag;
  logic                 refill_took;
  logic                 refill_moved;
  logic                 refill_restarted;
  logic                 lane_advance;
  logic [3:0]           bank_group_clk;
  logic [3:0]           bank_group_enable;
  logic [31:0]          bk_lane_valid;
  logic [31:0]          bk_lane_soon;
  logic [255:0]         bk_lane_addr;
  logic [2047:0]        bk_lane_word;
  logic [31:0]          bk_refill_valid;
  logic [255:0]         bk_refill_addr;
  logic [2047:0]        bk_refill_word;
  logic [31:0]          bk_drain_valid;
  logic [255:0]         bk_drain_addr;
  logic [31:0]          bk_drain_take;
  logic [31:0]          bk_drain_full;
  logic [2047:0]        bk_drain_data;
  logic [31:0]          bk_busy;
  logic [31:0]          sum_sat_evt;
  logic [31:0]          weight_sat_evt;
  logic [31:0]          bank_wb_valid;
  logic [7:0]           bank_wb_addr [32];
  logic [31:0]          bank_forward;
  logic [31:0]          bank_refill_wait;
  logic [31:0]          bank_drain_wait;
  logic [31:0]          bank_drain_pending;
  logic [31:0]          bank_drain_go;
  logic [31:0]          bank_refill_go;
  logic [31:0]          bank_arb_valid;
  logic [31:0]          bank_arb_before [2];
  logic [31:0]          bank_gates_open;
  logic [7:0]           quad_gate_open;
  logic [3:0]           force_history = '0;

  reset_pipe u_reset (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .first_n    (first_n),
    .dist_rst_n (dist_rst_n),
    .port_rst_n (port_rst_n),
    .cg_force   (cg_force)
  );

  block_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (dist_rst_n),
    .port_rst_n       (port_rst_n),
    .cg_force         (cg_force),
    .scan_en          (scan_en),
    .place_valid      (place_valid),
    .place_soon       (place_soon),
    .place_x          (place_x),
    .place_y          (place_y),
    .place_ready      (place_ready),
    .cfg_gain         (16'h00ff),
    .tile_active      (tile_active),
    .tp_nbx           (tp_nbx),
    .tp_nby           (tp_nby),
    .tp_ax            (tp_ax),
    .tp_ay            (tp_ay),
    .tp_fx            (tp_fx),
    .tp_fy            (tp_fy),
    .tp_gain          (tp_gain),
    .refill_seq       (refill_seq),
    .refill_beats     (refill_beats),
    .refill_took      (refill_took),
    .refill_moved     (refill_moved),
    .refill_restarted (refill_restarted),
    .refill_take      (refill_take),
    .refill_tready    (refill_tready),
    .dr_valid         (dr_valid),
    .dr_quad          (dr_quad),
    .dr_addr          (dr_addr),
    .block_written    (block_written),
    .drain_collected  (drain_collected),
    .drain_block_sent (drain_block_sent),
    .sum_sat_evt      (sum_sat_evt),
    .weight_sat_evt   (weight_sat_evt),
    .sat_clear_toggle (sat_clear_toggle),
    .sum_sat          (sum_sat),
    .weight_sat       (weight_sat),
    .tile_count       (tile_count),
    .blend_busy       (blend_busy)
  );

  update_crossbar #(.LANES(LANES)) u_crossbar (
    .clk              (clk),
    .rst_n            (dist_rst_n),
    .port_rst_n       (port_rst_n),
    .cg_force         (cg_force),
    .scan_en          (scan_en),
    .lr_valid         (lr_valid),
    .lr_p             (lr_p),
    .lr_w             (lr_w),
    .lr_tag           (lr_tag),
    .lr_next_tag      (lr_next_tag),
    .lane_advance     (lane_advance),
    .refill_seq       (refill_seq),
    .refill_beats     (refill_beats),
    .refill_took      (refill_took),
    .refill_moved     (refill_moved),
    .refill_restarted (refill_restarted),
    .refill_tdata     (refill_tdata),
    .refill_tvalid    (refill_tvalid),
    .refill_tready    (refill_tready),
    .refill_take      (refill_take),
    .dr_valid         (dr_valid),
    .dr_quad          (dr_quad),
    .dr_addr          (dr_addr),
    .block_written    (block_written),
    .drain_collected  (drain_collected),
    .drain_block_sent (drain_block_sent),
    .drain_tdata      (drain_tdata),
    .drain_tvalid     (drain_tvalid),
    .drain_tlast      (drain_tlast),
    .drain_tready     (drain_tready),
    .bank_group_clk   (bank_group_clk),
    .bank_group_enable (bank_group_enable),
    .bk_lane_valid    (bk_lane_valid),
    .bk_lane_soon     (bk_lane_soon),
    .bk_lane_addr     (bk_lane_addr),
    .bk_lane_word     (bk_lane_word),
    .bk_refill_valid  (bk_refill_valid),
    .bk_refill_addr   (bk_refill_addr),
    .bk_refill_word   (bk_refill_word),
    .bk_drain_valid   (bk_drain_valid),
    .bk_drain_addr    (bk_drain_addr),
    .bk_drain_take    (bk_drain_take),
    .bk_drain_full    (bk_drain_full),
    .bk_drain_data    (bk_drain_data),
    .bk_busy          (bk_busy)
  );

  for (genvar b = 0; b < 32; b++) begin : g_bank
    bank_unit u_bank (
      .clk            (bank_group_clk[b/8]),
      .core_clk       (clk),
      .group_enable   (bank_group_enable[b/8]),
      .rst_n          (dist_rst_n),
      .cg_force       (cg_force),
      .scan_en        (scan_en),
      .lane_valid     (bk_lane_valid[b]),
      .lane_soon      (bk_lane_soon[b]),
      .lane_addr      (bk_lane_addr[8*b +: 8]),
      .lane_word      (bk_lane_word[64*b +: 64]),
      .refill_valid   (bk_refill_valid[b]),
      .refill_addr    (bk_refill_addr[8*b +: 8]),
      .refill_word    (bk_refill_word[64*b +: 64]),
      .drain_valid    (bk_drain_valid[b]),
      .drain_addr     (bk_drain_addr[8*b +: 8]),
      .drain_take     (bk_drain_take[b]),
      .drain_full     (bk_drain_full[b]),
      .drain_data     (bk_drain_data[64*b +: 64]),
      .busy           (bk_busy[b]),
      .sum_sat_evt    (sum_sat_evt[b]),
      .weight_sat_evt (weight_sat_evt[b])
    );

    assign bank_wb_valid[b] = u_bank.wb_valid;
    assign bank_wb_addr[b] = u_bank.wb_addr;
    assign bank_forward[b] = u_bank.acc_valid & u_bank.acc_forward[0];
    assign bank_refill_wait[b] = u_bank.refill_wait;
    assign bank_drain_wait[b] = u_bank.drain_wait;
    assign bank_drain_pending[b] = u_bank.drain_pending;
    assign bank_drain_go[b] = u_bank.drain_go;
    assign bank_refill_go[b] = u_bank.refill_go;
    assign bank_arb_valid[b] = u_bank.arb_valid;
    assign bank_gates_open[b] = u_bank.mem_gate_on & u_bank.arb_gate_on & u_bank.acc_gate_on
                              & u_bank.wb_gate_on & u_bank.drain_gate_on;
  end

  for (genvar q = 0; q < 8; q++) begin : g_quad
    assign quad_gate_open[q] = u_crossbar.g_quad[q].s2_gate_enable & bank_group_enable[q/2];
  end

  // Hash a key into 32 pseudo-random bits
  function automatic logic [31:0] mix(input logic [31:0] key);
    logic [31:0] x;
    x = key;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Make an accumulator word, mostly small with the odd near-full field
  function automatic logic [63:0] make_word(input logic [31:0] key);
    logic [31:0] r0;
    logic [31:0] r1;
    logic [31:0] r2;
    logic [23:0] sum_even;
    logic [23:0] sum_odd;
    logic [7:0]  weight_even;
    logic [7:0]  weight_odd;
    r0 = mix(key);
    r1 = mix(key ^ 32'h5bd1e995);
    r2 = mix(key ^ 32'h9e3779b9);
    sum_even = (r2[3:0] == 4'd0) ? {4'hf, r0[19:0]} : {2'b00, r0[21:0]};
    sum_odd = (r2[7:4] == 4'd0) ? {4'hf, r1[19:0]} : {2'b00, r1[21:0]};
    weight_even = (r2[11:8] == 4'd0) ? {2'b11, r0[29:24]} : {1'b0, r0[30:24]};
    weight_odd = (r2[15:12] == 4'd0) ? {2'b11, r1[29:24]} : {1'b0, r1[30:24]};
    return {weight_odd, sum_odd, weight_even, sum_even};
  endfunction

  function automatic logic [31:0] key_of(input int tile, input int block, input int beat,
                                         input int word, input int kind);
    return 32'(kind) * 32'h01000193 ^ 32'(tile) * 32'h2545f491 ^ 32'(block) * 32'h000b4f1d
         ^ 32'(beat) * 32'h00000407 ^ 32'(word) * 32'h3c6ef372;
  endfunction

  // Refill word k of refill beat j
  function automatic logic [63:0] refill_word(input int tile, input int block, input int beat,
                                              input int word);
    return make_word(key_of(tile, block, beat, word, 1));
  endfunction

  // Update word m of lane beat j
  function automatic logic [63:0] update_word(input int tile, input int block, input int beat,
                                              input int word);
    return make_word(key_of(tile, block, beat, word, 2));
  endfunction

  // Saturating accumulate as the specification defines it
  function automatic logic [63:0] accumulate(input logic [63:0] base, input logic [63:0] add,
                                             output logic sum_hit, output logic weight_hit);
    logic [24:0] s0;
    logic [24:0] s1;
    logic [8:0]  w0;
    logic [8:0]  w1;
    s0 = {1'b0, base[23:0]} + {1'b0, add[23:0]};
    w0 = {1'b0, base[31:24]} + {1'b0, add[31:24]};
    s1 = {1'b0, base[55:32]} + {1'b0, add[55:32]};
    w1 = {1'b0, base[63:56]} + {1'b0, add[63:56]};
    sum_hit = s0[24] | s1[24];
    weight_hit = w0[8] | w1[8];
    return {w1[8] ? 8'hff : w1[7:0], s1[24] ? 24'hffffff : s1[23:0],
            w0[8] ? 8'hff : w0[7:0], s0[24] ? 24'hffffff : s0[23:0]};
  endfunction

  // Placement of each tile: on the grid, off in x, off in both
  function automatic logic [23:0] tile_x(input int tile);
    if (shape == 1) return 24'd4096 + 24'd130 + 24'(64 * tile);
    case (tile % 3)
      0: return 24'd4096;
      1: return 24'd4096 + 24'd130;
      default: return 24'd8192 + 24'd64;
    endcase
  endfunction

  function automatic logic [23:0] tile_y(input int tile);
    if (shape == 1) return 24'd7;
    case (tile % 3)
      0: return 24'd0;
      1: return 24'd0;
      default: return 24'd5;
    endcase
  endfunction

  function automatic int tile_blocks(input int tile);
    int nbx;
    int nby;
    nbx = (tile_x(tile)[11:0] == 12'd0) ? 32 : 33;
    nby = (tile_y(tile)[11:0] == 12'd0) ? 32 : 33;
    return nbx * nby;
  endfunction

  // Test state
  longint cycle = 0;
  int     errors = 0;
  int     tiles_taken;
  int     place_tile;
  int     lane_tile;
  int     lane_block;
  int     lane_beat;
  int     refill_tile;
  int     refill_block;
  int     refill_beat;
  int     drain_tile;
  int     drain_block;
  int     drain_beat;
  int     drain_beats_total = 0;
  int     lane_requests = 0;
  int     writebacks_checked = 0;
  int     sum_events_expected = 0;
  int     weight_events_expected = 0;
  int     sum_events_seen = 0;
  int     weight_events_seen = 0;
  longint tile_start_cycle = 0;
  int     forwards = 0;
  int     grants_after_lane = 0;
  int     refill_wait_max = 0;
  int     drain_wait_max = 0;
  int     refill_wait_count [32];
  int     drain_wait_count [32];
  int     clock_on [4] = '{0, 0, 0, 0};

  // Expected write-back address of each bank, by cycle modulo 8
  logic [31:0] expect_valid [8];
  logic [7:0]  expect_addr [8][32];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("tiles=%d", tiles)) tiles = 2;
    if (!$value$plusargs("lane_gap=%d", lane_gap)) lane_gap = 20;
    if (!$value$plusargs("refill_gap=%d", refill_gap)) refill_gap = 20;
    if (!$value$plusargs("drain_stall=%d", drain_stall)) drain_stall = 20;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 4000000;
    if (!$value$plusargs("shape=%d", shape)) shape = 0;
    if (!$value$plusargs("refill_hold=%d", refill_hold)) refill_hold = 0;
    void'($urandom(seed));
    $display("bank_tb: LANES=%0d seed=%0d tiles=%0d shape=%0d refill_hold=%0d gaps lane %0d%% refill %0d%% drain %0d%%",
             LANES, seed, tiles, shape, refill_hold, lane_gap, refill_gap, drain_stall);
    reset_in_n = 1'b0;
    repeat (20) @(posedge clk);
    reset_in_n <= 1'b1;
  end

  // Cycle count and timeout
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > longint'(max_cycles)) begin
      $display("bank_tb: FAIL timeout at cycle %0d (tile %0d block %0d beat %0d drained)",
               cycle, drain_tile, drain_block, drain_beat);
      $fatal(1);
    end
  end

  // Flag a placement a cycle before it is offered
  assign place_soon = place_tile < tiles;

  // Offer placements in order
  always @(posedge clk) begin
    if (!port_rst_n) begin
      place_valid <= 1'b0;
      place_tile <= 0;
      tiles_taken <= 0;
    end else begin
      if (place_valid && place_ready) begin
        tiles_taken <= tiles_taken + 1;
        tile_start_cycle <= cycle;
        place_tile <= place_tile + 1;
        place_valid <= 1'b0;
      end else if (place_tile < tiles) begin
        place_valid <= 1'b1;
        place_x <= tile_x(place_tile);
        place_y <= tile_y(place_tile);
      end
    end
  end

  // Offer the tag that the head takes when it moves
  assign lr_next_tag = {lane_block == tile_blocks(lane_tile) - 1, lane_beat == LANE_BEATS - 1,
                        3'(lane_block), 10'(lane_beat)};

  // Drive the lane head registers, which move only with lane_advance
  always @(posedge clk) begin
    if (!port_rst_n) begin
      lr_valid <= 1'b0;
      lane_tile <= 0;
      lane_block <= 0;
      lane_beat <= 0;
    end else if (lane_advance) begin
      if (lane_tile < tiles_taken && ($urandom % 100) >= lane_gap) begin
        lr_valid <= 1'b1;
        lr_tag <= {lane_block == tile_blocks(lane_tile) - 1, lane_beat == LANE_BEATS - 1,
                   3'(lane_block), 10'(lane_beat)};
        for (int m = 0; m < WORDS; m++) begin
          logic [63:0] word;
          word = update_word(lane_tile, lane_block, lane_beat, m);
          lr_p[24*(2*m) +: 24] <= word[23:0];
          lr_w[8*(2*m) +: 8] <= word[31:24];
          lr_p[24*(2*m+1) +: 24] <= word[55:32];
          lr_w[8*(2*m+1) +: 8] <= word[63:56];
        end
        if (lane_beat == LANE_BEATS - 1) begin
          lane_beat <= 0;
          if (lane_block == tile_blocks(lane_tile) - 1) begin
            lane_block <= 0;
            lane_tile <= lane_tile + 1;
          end else begin
            lane_block <= lane_block + 1;
          end
        end else begin
          lane_beat <= lane_beat + 1;
        end
      end else begin
        lr_valid <= 1'b0;
      end
    end
  end

  // Offer refill beats, holding each until it is taken
  always @(posedge clk) begin
    if (!port_rst_n) begin
      refill_tvalid <= 1'b0;
      refill_tile <= 0;
      refill_block <= 0;
      refill_beat <= 0;
    end else begin
      int tile;
      int block;
      int beat;
      tile = refill_tile;
      block = refill_block;
      beat = refill_beat;
      if (refill_tvalid && refill_tready) begin
        if (beat == 511) begin
          beat = 0;
          if (block == tile_blocks(tile) - 1) begin
            block = 0;
            tile = tile + 1;
          end else begin
            block = block + 1;
          end
        end else begin
          beat = beat + 1;
        end
      end
      refill_tile <= tile;
      refill_block <= block;
      refill_beat <= beat;
      if (!refill_tvalid || refill_tready) begin
        refill_tvalid <= (tile < tiles) && (($urandom % 100) >= refill_gap)
                         && !(block == 0 && beat == 0
                              && (tile >= tiles_taken || cycle < tile_start_cycle + longint'(refill_hold)));
        for (int k = 0; k < 4; k++) begin
          refill_tdata[64*k +: 64] <= refill_word(tile, block, beat, k);
        end
      end
    end
  end

  // Take drain beats and compare them with the reference
  always @(posedge clk) begin
    if (!port_rst_n) begin
      drain_tready <= 1'b0;
      drain_tile <= 0;
      drain_block <= 0;
      drain_beat <= 0;
    end else begin
      drain_tready <= ($urandom % 100) >= drain_stall;
      if (drain_tvalid && drain_tready) begin
        for (int k = 0; k < 4; k++) begin
          logic [63:0] expected;
          logic        sum_hit;
          logic        weight_hit;
          int          lane_index;
          if (LANES == 8) begin
            lane_index = drain_beat;
          end else begin
            lane_index = 2 * drain_beat + k / 2;
          end
          expected = accumulate(refill_word(drain_tile, drain_block, drain_beat, k),
                                update_word(drain_tile, drain_block, lane_index, k % WORDS),
                                sum_hit, weight_hit);
          sum_events_expected += int'(sum_hit);
          weight_events_expected += int'(weight_hit);
          if (drain_tdata[64*k +: 64] !== expected) begin
            errors++;
            if (errors < 10) begin
              $display("bank_tb: ERROR tile %0d block %0d beat %0d word %0d: got %016x expected %016x",
                       drain_tile, drain_block, drain_beat, k, drain_tdata[64*k +: 64], expected);
            end
          end
        end
        if (drain_tlast !== (drain_beat == 511)) begin
          errors++;
          $display("bank_tb: ERROR tlast %0b at beat %0d", drain_tlast, drain_beat);
        end
        drain_beats_total++;
        if (drain_beat == 511) begin
          drain_beat <= 0;
          if (drain_block == tile_blocks(drain_tile) - 1) begin
            $display("bank_tb: tile %0d done, %0d blocks, %0d cycles from placement",
                     drain_tile, tile_blocks(drain_tile), cycle - tile_start_cycle);
            drain_block <= 0;
            drain_tile <= drain_tile + 1;
          end else begin
            drain_block <= drain_block + 1;
          end
        end else begin
          drain_beat <= drain_beat + 1;
        end
      end
    end
  end

  // Require every gate open once cg_force has passed the group gate to the banks
  always @(posedge clk) begin
    force_history <= {force_history[2:0], cg_force};
    if (cg_force && &force_history
        && !(u_crossbar.req_gate_enable && u_crossbar.s1_lane_gate_enable && u_crossbar.s1_refill_gate_enable
             && &quad_gate_open && &bank_gates_open)) begin
      errors++;
      if (errors < 10) begin
        $display("bank_tb: ERROR a gate is closed while cg_force is high at cycle %0d", cycle);
      end
    end
  end

  // Check every lane update writes back five cycles after its request register
  always @(posedge clk) begin
    if (!port_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        expect_valid[i] <= '0;
      end
    end else begin
      int slot;
      slot = int'(cycle % 8);
      for (int b = 0; b < 32; b++) begin
        if (expect_valid[slot][b]) begin
          writebacks_checked++;
          if (!(bank_wb_valid[b] && bank_wb_addr[b] == expect_addr[slot][b])) begin
            errors++;
            if (errors < 10) begin
              $display("bank_tb: ERROR bank %0d misses its write-back at cycle %0d", b, cycle);
            end
          end
        end
      end
      expect_valid[slot] <= '0;
      if (u_crossbar.req_valid) begin
        lane_requests++;
        for (int b = 0; b < 32; b++) begin
          if (b / WORDS == int'(u_crossbar.req_seg)) begin
            expect_valid[(slot + 5) % 8][b] <= 1'b1;
            expect_addr[(slot + 5) % 8][b] <= u_crossbar.req_addr;
          end
        end
      end
    end
  end

  // Count saturation events, forwards, waits and group clock activity
  always @(posedge clk) begin
    if (!port_rst_n) begin
      for (int b = 0; b < 32; b++) begin
        refill_wait_count[b] = 0;
        drain_wait_count[b] = 0;
      end
    end else begin
      forwards += $countones(bank_forward);
      grants_after_lane += $countones(bank_refill_go & ~bank_arb_valid & bank_arb_before[1]);
      bank_arb_before[1] <= bank_arb_before[0];
      bank_arb_before[0] <= bank_arb_valid;
      for (int b = 0; b < 32; b++) begin
        refill_wait_count[b] = (bank_refill_wait[b] && !bank_refill_go[b]) ? refill_wait_count[b] + 1 : 0;
        // Count only the cycles in which the port schedule holds the drain read
        if (!bank_drain_wait[b] || bank_drain_go[b]) begin
          drain_wait_count[b] = 0;
        end else if (!bank_drain_pending[b]) begin
          drain_wait_count[b] = drain_wait_count[b] + 1;
        end
        if (refill_wait_count[b] > refill_wait_max) refill_wait_max = refill_wait_count[b];
        if (drain_wait_count[b] > drain_wait_max) drain_wait_max = drain_wait_count[b];
      end
      sum_events_seen += $countones(sum_sat_evt);
      weight_events_seen += $countones(weight_sat_evt);
      for (int g = 0; g < 4; g++) begin
        clock_on[g] += int'(u_crossbar.group_enable[g]);
      end
    end
  end

  // Finish after the last tile
  always @(posedge clk) begin
    if (drain_tile == tiles && !tile_active && cycle > 100) begin
      repeat (20) @(posedge clk);
      if (tile_count != 16'(tiles)) begin
        errors++;
        $display("bank_tb: ERROR tile_count %0d", tile_count);
      end
      if (sum_events_seen != sum_events_expected || weight_events_seen != weight_events_expected) begin
        errors++;
        $display("bank_tb: ERROR saturation events sum %0d/%0d weight %0d/%0d",
                 sum_events_seen, sum_events_expected, weight_events_seen, weight_events_expected);
      end
      if (!sum_sat || !weight_sat) begin
        errors++;
        $display("bank_tb: ERROR saturation flags not set");
      end
      $display("bank_tb: %0d drain beats, %0d lane requests, %0d write-backs checked, sat events %0d/%0d",
               drain_beats_total, lane_requests, writebacks_checked, sum_events_seen, weight_events_seen);
      $display("bank_tb: %0d forwards, longest refill wait %0d cycles, longest drain wait %0d cycles",
               forwards, refill_wait_max, drain_wait_max);
      $display("bank_tb: %0d refill grants two cycles after a lane update of the bank", grants_after_lane);
      $display("bank_tb: group clock enabled %0d %0d %0d %0d of %0d cycles",
               clock_on[0], clock_on[1], clock_on[2], clock_on[3], cycle);
      if (errors == 0) begin
        $display("bank_tb: PASS");
        $finish;
      end else begin
        $display("bank_tb: FAIL %0d errors", errors);
        $fatal(1);
      end
    end
  end

  initial begin
    sat_clear_toggle = 2'b00;
  end

endmodule
