// Block sequencer
module block_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        cg_force,
  input  logic        scan_en,

  // Placement from the position solver
  input  logic        place_valid,
  input  logic        place_soon,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] place_x,
  input  logic [23:0] place_y,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        place_ready,
  input  logic [15:0] cfg_gain,

  // Tile parameters
  output logic        tile_active,
  output logic [5:0]  tp_nbx,
  output logic [5:0]  tp_nby,
  output logic [5:0]  tp_ax,
  output logic [5:0]  tp_ay,
  output logic [5:0]  tp_fx,
  output logic [5:0]  tp_fy,
  output logic [15:0] tp_gain,

  // Refill pointer and refill ready
  output logic [2:0]  refill_seq,
  output logic [9:0]  refill_beats,
  output logic        refill_took,
  output logic        refill_moved,
  output logic        refill_restarted,
  input  logic        refill_take,
  output logic        refill_tready,

  // Drain read requests and progress from the crossbar
  output logic        dr_valid,
  output logic [2:0]  dr_quad,
  output logic [7:0]  dr_addr,
  input  logic        block_written,
  input  logic        drain_collected,
  input  logic        drain_block_sent,

  // Saturation flags
  input  logic [31:0] sum_sat_evt,
  input  logic [31:0] weight_sat_evt,
  input  logic [1:0]  sat_clear_toggle,
  output logic        sum_sat,
  output logic        weight_sat,
  output logic        sum_sat_event,
  output logic        weight_sat_event,

  // Events and status
  output logic [15:0] tile_count,
  output logic        blend_busy
);

  // Sixteen beats in flight keep at most two reads per bank between request and collection
  localparam int DRAIN_CREDITS = 16;

  logic        leaf_rst_n;
  logic        gclk;
  logic        gate_request;
  logic        gate_enable;
  logic        edge_enable;

  // Placement
  logic        place_take;
  logic        wide_x;
  logic        wide_y;
  logic [10:0] last_block;

  // Refill pointer
  logic [10:0] refill_block;
  logic        refill_advance;
  logic [10:0] refill_committed;
  logic [2:0]  slots_used;

  // Drain requests
  logic [2:0]  drain_blocks_ready;
  logic [1:0]  drain_slot;
  logic [8:0]  drain_beat;
  logic        drain_issue;
  logic        drain_block_issued;
  logic [4:0]  drain_in_flight;
  logic [10:0] sent_blocks;
  logic        count_rst_n;
  logic        tile_done;

  // Saturation flags
  logic [1:0]  clear_seen;
  logic [1:0]  sat_clear;
  logic [1:0]  sat_pulse;
  logic [1:0]  sat_pulse_last;

  // Register the leaf reset
  always_ff @(posedge clk) begin
    leaf_rst_n <= rst_n;
  end

  // Enable the gate a cycle ahead, between tiles off
  // The solver flags a placement a cycle before it offers it. A copy of the
  // enable serves the pointer flags, so the gate's own flop drives only the gate.
  assign gate_request = cg_force | tile_active | place_valid | place_soon;

  always_ff @(posedge clk) begin
    gate_enable <= gate_request;
    edge_enable <= gate_request;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // Note the first reset of eight leaf cycles, before which the start state is not judged
  // A random start can hold the leaf low for a few cycles before the tree has
  // passed the reset on. Only assertions read these flops, so synthesis drops them.
  logic [7:0] reset_history = 8'hFF;
  bit reset_seen = 1'b0;

  // Check that no tile or placement waits on a closed gate
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], leaf_rst_n !== 1'b0};
    if (reset_history == 8'd0) begin
      reset_seen <= 1'b1;
    end
    if (leaf_rst_n === 1'b1 && reset_seen) begin
      gate_covers_tile: assert (gate_enable | ~(tile_active | place_valid));
    end
  end

  // Take a placement when idle
  assign place_ready = leaf_rst_n & ~tile_active;
  assign place_take = place_valid & place_ready;

  // Derive the footprint, 33 blocks unless the tile sits on the block grid
  assign wide_x = (place_x[11:0] != 12'd0);
  assign wide_y = (place_y[11:0] != 12'd0);

  always_ff @(posedge gclk) begin
    if (place_take) begin
      tp_nbx <= wide_x ? 6'd33 : 6'd32;
      tp_nby <= wide_y ? 6'd33 : 6'd32;
      tp_ax <= place_x[11:6];
      tp_ay <= place_y[11:6];
      tp_fx <= place_x[5:0];
      tp_fy <= place_y[5:0];
      tp_gain <= cfg_gain;
      case ({wide_x, wide_y})
        2'b00:   last_block <= 11'd1023;
        2'b11:   last_block <= 11'd1088;
        default: last_block <= 11'd1055;
      endcase
    end
  end

  // Count refill beats, then move to the next block once its slot is free
  assign refill_advance = tile_active & refill_beats[9] & (refill_block != last_block) & ~slots_used[2];
  assign refill_seq = refill_block[2:0];

  always_ff @(posedge gclk) begin
    if (!leaf_rst_n) begin
      refill_block <= '0;
      refill_beats <= '0;
    end else if (place_take) begin
      refill_block <= '0;
      refill_beats <= '0;
    end else if (refill_advance) begin
      refill_block <= refill_block + 11'd1;
      refill_beats <= '0;
    end else begin
      refill_beats <= refill_beats + 10'(refill_take);
    end
  end

  // Tell the crossbar how the pointer stepped at the last edge
  // The crossbar compares the lane heads with every step in advance and picks
  // one with these flags. They follow the gated pointer registers exactly.
  always_ff @(posedge clk) begin
    refill_restarted <= edge_enable & (~leaf_rst_n | place_take);
    refill_moved <= edge_enable & leaf_rst_n & ~place_take & refill_advance;
    refill_took <= edge_enable & leaf_rst_n & ~place_take & ~refill_advance & refill_take;
  end

  // Offer refill ready while the block's last beat is not yet committed
  // A beat taken on the port now is counted two edges later, so ready counts
  // the beat in the port register and its own current value as one more beat.
  // When the outside stalls near the block's end, ready drops for a cycle and
  // rises again for the last beat.
  assign refill_committed = {1'b0, refill_beats} + 11'(refill_take) + 11'(refill_tready);

  always_ff @(posedge gclk) begin
    if (!port_rst_n) begin
      refill_tready <= 1'b0;
    end else if (place_take | refill_advance) begin
      refill_tready <= 1'b1;
    end else begin
      refill_tready <= tile_active & (refill_committed < 11'd512);
    end
  end

  // Count the slots held from refill start to the last drain beat sent
  always_ff @(posedge gclk) begin
    if (!leaf_rst_n) begin
      slots_used <= '0;
    end else if (place_take) begin
      slots_used <= 3'd1;
    end else begin
      slots_used <= slots_used + 3'(refill_advance) - 3'(drain_block_sent);
    end
  end

  // Issue drain reads of written blocks in beat order, within the credit
  assign drain_issue = tile_active & (drain_blocks_ready != 3'd0) & (drain_in_flight < 5'(DRAIN_CREDITS));
  assign drain_block_issued = drain_issue & (&drain_beat);

  always_ff @(posedge gclk) begin
    if (!leaf_rst_n) begin
      drain_blocks_ready <= '0;
      drain_slot <= '0;
      drain_beat <= '0;
      drain_in_flight <= '0;
      dr_valid <= 1'b0;
    end else if (place_take) begin
      drain_slot <= '0;
    end else begin
      drain_blocks_ready <= drain_blocks_ready + 3'(block_written) - 3'(drain_block_issued);
      drain_slot <= drain_slot + 2'(drain_block_issued);
      drain_beat <= drain_beat + 9'(drain_issue);
      drain_in_flight <= drain_in_flight + 5'(drain_issue) - 5'(drain_collected);
      dr_valid <= drain_issue;
    end
  end

  always_ff @(posedge gclk) begin
    dr_quad <= drain_beat[2:0];
    dr_addr <= {drain_slot, drain_beat[8:3]};
  end

  // End the tile with the last block's last drain beat
  assign tile_done = drain_block_sent & (sent_blocks == last_block);

  always_ff @(posedge gclk) begin
    if (!leaf_rst_n) begin
      tile_active <= 1'b0;
      sent_blocks <= '0;
    end else if (place_take) begin
      tile_active <= 1'b1;
      sent_blocks <= '0;
    end else begin
      sent_blocks <= sent_blocks + 11'(drain_block_sent);
      if (tile_done) begin
        tile_active <= 1'b0;
      end
    end
  end

  // Clear the count a stage after the leaf reset, so that a tile that ends as
  // the reset arrives stays counted for two cycles, which a cfg_clk edge samples
  always_ff @(posedge gclk) begin
    count_rst_n <= leaf_rst_n;
  end

  always_ff @(posedge gclk) begin
    if (!count_rst_n) begin
      tile_count <= '0;
    end else if (leaf_rst_n & ~place_take & tile_done) begin
      tile_count <= tile_count + 16'd1;
    end
  end

  assign blend_busy = tile_active;

  // Clear a flag in the cycle after its toggle changes, unless an event sets it
  // A saturation captured at the edge that changed the toggle is newer than the
  // clear request, so it keeps the flag set. These flops stay on the
  // free-running clock, so a clear request is seen between tiles as well.
  assign sat_clear = sat_clear_toggle ^ clear_seen;

  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      clear_seen <= '0;
      sat_pulse <= '0;
      sat_pulse_last <= '0;
      sum_sat <= 1'b0;
      weight_sat <= 1'b0;
    end else begin
      clear_seen <= sat_clear_toggle;
      sat_pulse <= {|weight_sat_evt, |sum_sat_evt};
      sat_pulse_last <= sat_pulse;
      sum_sat <= (|sum_sat_evt) | (sum_sat & ~(sat_clear[0] & ~sat_pulse[0]));
      weight_sat <= (|weight_sat_evt) | (weight_sat & ~(sat_clear[1] & ~sat_pulse[1]));
    end
  end

  // Hold each saturation for two cycles, so exactly one cfg_clk edge samples it
  assign sum_sat_event = sat_pulse[0] | sat_pulse_last[0];
  assign weight_sat_event = sat_pulse[1] | sat_pulse_last[1];

endmodule
