// Update crossbar
module update_crossbar #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  cg_force,
  input  logic                  scan_en,

  // Lane results
  input  logic                  lr_valid,
  input  logic [LANES*24-1:0]   lr_p,
  input  logic [LANES*8-1:0]    lr_w,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]           lr_tag,
  input  logic [14:0]           lr_next_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  lane_advance,

  // Refill pointer, its last step and the refill port
  input  logic [2:0]            refill_seq,
  input  logic [9:0]            refill_beats,
  input  logic                  refill_took,
  input  logic                  refill_moved,
  input  logic                  refill_restarted,
  input  logic [255:0]          refill_tdata,
  input  logic                  refill_tvalid,
  input  logic                  refill_tready,
  output logic                  refill_take,

  // Drain read requests
  input  logic                  dr_valid,
  input  logic [2:0]            dr_quad,
  input  logic [7:0]            dr_addr,

  // Progress to the block sequencer
  output logic                  block_written,
  output logic                  drain_collected,
  output logic                  drain_block_sent,

  // Drain port
  output logic [255:0]          drain_tdata,
  output logic                  drain_tvalid,
  output logic                  drain_tlast,
  input  logic                  drain_tready,

  // Bank units
  output logic [3:0]            bank_group_clk,
  output logic [3:0]            bank_group_enable,
  output logic [31:0]           bk_lane_valid,
  output logic [31:0]           bk_lane_soon,
  output logic [255:0]          bk_lane_addr,
  output logic [2047:0]         bk_lane_word,
  output logic [31:0]           bk_refill_valid,
  output logic [255:0]          bk_refill_addr,
  output logic [2047:0]         bk_refill_word,
  output logic [31:0]           bk_drain_valid,
  output logic [255:0]          bk_drain_addr,
  output logic [31:0]           bk_drain_take,
  input  logic [31:0]           bk_drain_full,
  input  logic [2047:0]         bk_drain_data,
  input  logic [31:0]           bk_busy
);

  // A request carries LANES / 2 words and covers one segment of that many banks
  localparam int WORDS = LANES / 2;
  localparam int SEGMENTS = 32 / WORDS;
  localparam int SEG_BITS = $clog2(SEGMENTS);

  logic                 leaf_rst_n;

  // Lane head fields
  logic [2:0]           head_seq;
  logic [9:0]           head_beat;
  logic [9:0]           head_refill_beat;
  logic [2:0]           head_age;
  logic [2:0]           next_seq;
  logic [9:0]           next_refill_beat;
  logic [2:0]           next_age;
  logic [1:0]           pass_stay;
  logic [1:0]           pass_take;
  logic [1:0]           pass_move;
  logic [1:0]           pass_restart;
  logic                 head_moved;
  logic                 passed;
  logic                 lane_take;
  logic [WORDS*64-1:0]  head_words;

  // Request register
  logic                 req_valid;
  logic                 req_last;
  logic [SEG_BITS-1:0]  req_seg;
  logic [7:0]           req_addr;
  logic [WORDS*64-1:0]  req_words;

  // Crossbar stage 1
  logic [31:0]          s1_lane_bank;
  logic [7:0]           s1_lane_addr;
  logic [WORDS*64-1:0]  s1_lane_words;
  logic                 s1_last;
  logic                 refill_port_valid;
  logic                 refill_port_ready;
  logic [255:0]         refill_port_data;
  logic [7:0]           s1_refill_quad;
  logic [7:0]           s1_refill_addr;
  logic [255:0]         s1_refill_words;
  logic [7:0]           s1_drain_quad;
  logic [7:0]           s1_drain_addr;

  // Crossbar stage 2 occupancy
  logic [7:0]           s2_busy;

  // Write-back tracking of the block's last update
  logic [3:0]           written_pipe;

  // Drain collection and port buffer
  logic [8:0]           drain_count;
  logic [7:0]           quad_ready;
  logic [7:0]           collect_select [4];
  logic                 collect;
  logic [7:0]           take_quad;
  logic [255:0]         collect_words;
  logic                 collect_last;
  logic                 out_free;
  logic                 skid_clk;
  logic                 skid_valid;
  logic [255:0]         skid_data;
  logic                 skid_last;

  // Clock gating
  logic                 req_gate_enable;
  logic                 s1_lane_gate_enable;
  logic                 s1_refill_gate_enable;
  logic                 req_clk;
  logic                 s1_lane_clk;
  logic                 s1_refill_clk;
  logic [3:0]           group_request;
  logic [3:0]           group_need;
  logic [3:0]           group_enable;

  // Register the leaf reset
  always_ff @(posedge clk) begin
    leaf_rst_n <= rst_n;
  end

  // Decide whether a beat of block age behind the pointer has passed
  function automatic logic beat_passed(input logic [2:0] age, input logic beat_accepted);
    return ((age == 3'd0) & beat_accepted) | ((age != 3'd0) & ~age[2]);
  endfunction

  // Check the lane heads against the refill pointer one cycle early
  // lane_advance fans out to every lane and the row buffer, so the compare of a
  // head tag with the pointer is made in the cycle before, for both tags that
  // can stand in the head (the current one, or the one behind it when the head
  // moves) and for every step the pointer can take. The lane's tag registers
  // load with lane_advance or cg_force.
  assign head_seq = lr_tag[12:10];
  assign head_beat = lr_tag[9:0];
  assign head_refill_beat = head_beat >> (SEG_BITS - 3);
  assign head_age = refill_seq - head_seq;
  assign next_seq = lr_next_tag[12:10];
  assign next_refill_beat = lr_next_tag[9:0] >> (SEG_BITS - 3);
  assign next_age = refill_seq - next_seq;

  always_ff @(posedge clk) begin
    head_moved <= lane_advance | cg_force;
    pass_stay <= {beat_passed(next_age, next_refill_beat < refill_beats),
                  beat_passed(head_age, head_refill_beat < refill_beats)};
    pass_take <= {beat_passed(next_age, next_refill_beat <= refill_beats),
                  beat_passed(head_age, head_refill_beat <= refill_beats)};
    pass_move <= {beat_passed(next_age + 3'd1, 1'b0),
                  beat_passed(head_age + 3'd1, 1'b0)};
    pass_restart <= {beat_passed(3'd0 - next_seq, 1'b0),
                     beat_passed(3'd0 - head_seq, 1'b0)};
  end

  // Pick the compare for the head now in place and the pointer's last step
  always_comb begin
    if (refill_restarted) begin
      passed = pass_restart[head_moved];
    end else if (refill_moved) begin
      passed = pass_move[head_moved];
    end else if (refill_took) begin
      passed = pass_take[head_moved];
    end else begin
      passed = pass_stay[head_moved];
    end
  end

  assign lane_take = lr_valid & passed;
  assign lane_advance = ~lr_valid | passed;

  // Note the first reset of eight leaf cycles, before which the start state is not judged
  // A random start can hold the leaf low for a few cycles before the tree has
  // passed the reset on. Only assertions read these flops, so synthesis drops them.
  logic [7:0] reset_history = 8'hFF;
  bit reset_seen = 1'b0;

  // Check the early compare against the pointer
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], leaf_rst_n !== 1'b0};
    if (reset_history == 8'd0) begin
      reset_seen <= 1'b1;
    end
    if (leaf_rst_n === 1'b1 && reset_seen && lr_valid) begin
      early_compare: assert (passed == beat_passed(head_age, head_refill_beat < refill_beats));
    end
  end

  // Pair the lanes into accumulator words
  for (genvar m = 0; m < WORDS; m++) begin : g_pair
    assign head_words[64*m +: 64] = {lr_w[8*(2*m+1) +: 8], lr_p[24*(2*m+1) +: 24],
                                     lr_w[8*(2*m) +: 8], lr_p[24*(2*m) +: 24]};
  end

  // Load the request register
  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      req_valid <= 1'b0;
      req_last <= 1'b0;
    end else begin
      req_valid <= lane_take;
      req_last <= lane_take & lr_tag[13];
    end
  end

  always_ff @(posedge req_clk) begin
    req_seg <= head_beat[SEG_BITS-1:0];
    req_addr <= {head_seq[1:0], head_beat[SEG_BITS+5:SEG_BITS]};
    req_words <= head_words;
  end

  // Register the refill port
  // The port pins go straight to flops, so the refill pointer counts a beat
  // one cycle after it was accepted on the port.
  always_ff @(posedge clk) begin
    refill_port_valid <= refill_tvalid;
    refill_port_data <= refill_tdata;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      refill_port_ready <= 1'b0;
    end else begin
      refill_port_ready <= refill_tready;
    end
  end

  assign refill_take = refill_port_valid & refill_port_ready;

  // Load stage 1 with lane words, refill words and drain reads

  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      s1_lane_bank <= '0;
      s1_last <= 1'b0;
      s1_refill_quad <= '0;
      s1_drain_quad <= '0;
    end else begin
      for (int b = 0; b < 32; b++) begin
        s1_lane_bank[b] <= req_valid & (req_seg == SEG_BITS'(b / WORDS));
      end
      s1_last <= req_last;
      for (int q = 0; q < 8; q++) begin
        s1_refill_quad[q] <= refill_take & (refill_beats[2:0] == 3'(q));
        s1_drain_quad[q] <= dr_valid & (dr_quad == 3'(q));
      end
    end
  end

  always_ff @(posedge s1_lane_clk) begin
    s1_lane_addr <= req_addr;
    s1_lane_words <= req_words;
  end

  always_ff @(posedge s1_refill_clk) begin
    s1_refill_addr <= {refill_seq[1:0], refill_beats[8:3]};
    s1_refill_words <= refill_port_data;
  end

  always_ff @(posedge clk) begin
    s1_drain_addr <= dr_addr;
  end

  // Gate the request and stage 1 word registers
  // The request gate reads lane 0's valid flop and the refill gate the port
  // flops, which are set a cycle ahead of every load behind them; the refill
  // port's pins stay off the gate's enable.
  assign req_gate_enable = lr_valid | cg_force;
  assign s1_refill_gate_enable = refill_take | cg_force;

  always_ff @(posedge clk) begin
    s1_lane_gate_enable <= cg_force | lane_take;
  end

  clock_gate u_req_gate (
    .clk         (clk),
    .enable      (req_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  clock_gate u_s1_lane_gate (
    .clk         (clk),
    .enable      (s1_lane_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (s1_lane_clk)
  );

  clock_gate u_s1_refill_gate (
    .clk         (clk),
    .enable      (s1_refill_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (s1_refill_clk)
  );

  // Load stage 2 in each quad's channel
  for (genvar q = 0; q < 8; q++) begin : g_quad
    logic [3:0]           s2_lane_bank;
    logic [7:0]           s2_lane_addr;
    logic [WORDS*64-1:0]  s2_lane_words;
    logic                 s2_refill_valid;
    logic [7:0]           s2_refill_addr;
    logic [255:0]         s2_refill_words;
    logic                 s2_drain_valid;
    logic [7:0]           s2_drain_addr;
    logic                 s2_gate_enable;
    logic                 s2_clk;

    always_ff @(posedge bank_group_clk[q/2]) begin
      if (!leaf_rst_n) begin
        s2_lane_bank <= '0;
        s2_refill_valid <= 1'b0;
        s2_drain_valid <= 1'b0;
      end else begin
        s2_lane_bank <= s1_lane_bank[4*q +: 4];
        s2_refill_valid <= s1_refill_quad[q];
        s2_drain_valid <= s1_drain_quad[q];
      end
    end

    // Copy the lane words and drain address into every quad's channel
    // The eight copies are equal on purpose: each is placed beside its quad and
    // must be kept as a register of its own by the synthesis.
    always_ff @(posedge s2_clk) begin
      s2_lane_addr <= s1_lane_addr;
      s2_lane_words <= s1_lane_words;
      s2_drain_addr <= s1_drain_addr;
    end

    // Open the quad's gate for a lane request or drain read entering stage 1
    // The gate and its enable flop run on the free clock beside the group gate,
    // whose enable the gate also waits for.
    always_ff @(posedge clk) begin
      s2_gate_enable <= cg_force
                      | (req_valid & (req_seg[SEG_BITS-1 -: 3] == 3'(q)))
                      | (dr_valid & (dr_quad == 3'(q)));
    end

    clock_gate u_s2_gate (
      .clk         (clk),
      .enable      (s2_gate_enable & group_enable[q/2]),
      .test_enable (scan_en),
      .gated_clk   (s2_clk)
    );

    // Check that no stage 1 word waits on a closed gate
    always_ff @(posedge clk) begin
      if (leaf_rst_n === 1'b1 && reset_seen) begin
        s2_gate_covers_words: assert ((s2_gate_enable & group_enable[q/2]) | ~((|s1_lane_bank[4*q +: 4]) | s1_drain_quad[q]));
      end
    end

    // Hold the refill word until its banks grant it
    always_ff @(posedge bank_group_clk[q/2]) begin
      if (s1_refill_quad[q]) begin
        s2_refill_addr <= s1_refill_addr;
        s2_refill_words <= s1_refill_words;
      end
    end

    assign s2_busy[q] = (|s2_lane_bank) | s2_refill_valid | s2_drain_valid;

    // Route the quad's channel to its four banks
    for (genvar k = 0; k < 4; k++) begin : g_bank
      localparam int B = 4 * q + k;
      assign bk_lane_valid[B] = s2_lane_bank[k];
      assign bk_lane_soon[B] = s1_lane_bank[B];
      assign bk_lane_addr[8*B +: 8] = s2_lane_addr;
      assign bk_lane_word[64*B +: 64] = s2_lane_words[64*(k%WORDS) +: 64];
      assign bk_refill_valid[B] = s2_refill_valid;
      assign bk_refill_addr[8*B +: 8] = s2_refill_addr;
      assign bk_refill_word[64*B +: 64] = s2_refill_words[64*k +: 64];
      assign bk_drain_valid[B] = s2_drain_valid;
      assign bk_drain_addr[8*B +: 8] = s2_drain_addr;
      assign bk_drain_take[B] = take_quad[q];
    end
  end

  // Enable each bank group gate a cycle ahead
  // Work at t+1 comes from t: requests, refills and drain reads fill stage 1, stage 1 fills stage 2, stage 2 and busy banks keep banks busy.
  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_need[g] = (|s1_lane_bank[8*g +: 8])
                         | (|s1_refill_quad[2*g +: 2])
                         | (|s1_drain_quad[2*g +: 2])
                         | (|s2_busy[2*g +: 2])
                         | (|bk_busy[8*g +: 8]);

    assign group_request[g] = cg_force
                            | group_need[g]
                            | (req_valid & (req_seg[SEG_BITS-1 -: 2] == 2'(g)))
                            | (refill_take & (refill_beats[2:1] == 2'(g)))
                            | (dr_valid & (dr_quad[2:1] == 2'(g)));

    always_ff @(posedge clk) begin
      group_enable[g] <= group_request[g];
    end

    assign bank_group_enable[g] = group_enable[g];

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (bank_group_clk[g])
    );

    // Check that no group work waits on a closed gate
    always_ff @(posedge clk) begin
      if (leaf_rst_n === 1'b1 && reset_seen) begin
        group_covers_work: assert (group_enable[g] | ~group_need[g]);
      end
    end
  end

  // Check that no request or stage 1 word waits on a closed gate
  always_ff @(posedge clk) begin
    if (leaf_rst_n === 1'b1 && reset_seen) begin
      req_gate_covers_take: assert (req_gate_enable | ~lane_take);
      s1_lane_gate_covers_request: assert (s1_lane_gate_enable | ~req_valid);
      s1_refill_gate_covers_beat: assert (s1_refill_gate_enable | ~refill_take);
    end
  end

  // Follow the block's last update to its write-back in cycle 5
  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      written_pipe <= '0;
      block_written <= 1'b0;
    end else begin
      written_pipe <= {written_pipe[2:0], s1_last};
      block_written <= written_pipe[3];
    end
  end

  // Register which quads hold a complete drain beat
  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      quad_ready <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        quad_ready[q] <= (&bk_drain_full[4*q +: 4]) & ~take_quad[q];
      end
    end
  end

  // Collect the next beat in order when the skid register is free
  // The quad in turn is kept one-hot in four equal copies, one for each word of
  // the beat, so the count does not drive the wide select.
  assign collect = (|(quad_ready & collect_select[0])) & ~skid_valid;
  assign collect_last = &drain_count;

  always_comb begin
    collect_words = '0;
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < 8; q++) begin
        collect_words[64*k +: 64] = collect_words[64*k +: 64]
                                  | ({64{collect_select[k][q]}} & bk_drain_data[256*q + 64*k +: 64]);
      end
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_take
    assign take_quad[q] = collect & collect_select[0][q];
  end

  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      drain_count <= '0;
      drain_collected <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        collect_select[k] <= 8'd1;
      end
    end else begin
      drain_count <= drain_count + 9'(collect);
      drain_collected <= collect;
      if (collect) begin
        for (int k = 0; k < 4; k++) begin
          collect_select[k] <= {collect_select[k][6:0], collect_select[k][7]};
        end
      end
    end
  end

  // Hold a collected beat in the skid register while the port is stalled
  assign out_free = ~drain_tvalid | drain_tready;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~out_free;
    end else begin
      skid_valid <= collect & ~out_free;
    end
  end

  // Gate the skid register on a collected beat
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (collect | cg_force),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= collect_words;
    skid_last <= collect_last;
  end

  // Drive the drain port
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      drain_tvalid <= 1'b0;
    end else if (out_free) begin
      drain_tvalid <= skid_valid | collect;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      drain_tdata <= skid_valid ? skid_data : collect_words;
      drain_tlast <= skid_valid ? skid_last : collect_last;
    end
  end

  // Report the block's last beat taken on the port
  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      drain_block_sent <= 1'b0;
    end else begin
      drain_block_sent <= drain_tvalid & drain_tready & drain_tlast;
    end
  end

endmodule
