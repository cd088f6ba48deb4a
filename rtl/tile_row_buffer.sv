// Tile row buffer
module tile_row_buffer #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cg_force,
  input  logic                  scan_en,

  input  logic                  win_valid,
  input  logic [127:0]          win_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  win_last,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  win_ready,

  input  logic                  tile_active,
  input  logic [5:0]            tp_nbx,
  input  logic [5:0]            tp_nby,
  input  logic [5:0]            tp_ax,
  input  logic [5:0]            tp_ay,

  input  logic                  lane_advance,
  output logic                  lb_valid,
  output logic [LANES*16-1:0]   lb_a,
  output logic [LANES*16-1:0]   lb_b,
  output logic [LANES*16-1:0]   lb_u,
  output logic [LANES*16-1:0]   lb_d,
  output logic signed [12:0]    lb_sc,
  output logic signed [12:0]    lb_sr,
  output logic [14:0]           lb_tag
);

  // Windows are delimited by the beat count, so win_last is not needed.
  localparam int QUEUE_DEPTH = 4;
  localparam int FIFO_DEPTH = 256;

  logic         rst_leaf_n;
  logic         gclk;
  logic         gate_enable;
  logic         halo_region_next;
  logic         halo_even_gate_enable;
  logic         halo_odd_gate_enable;
  logic         halo_even_clk;
  logic         halo_odd_clk;
  logic         stage_load;

  // Input side
  logic         accept;
  logic         in_done;
  logic [8:0]   in_beat;
  logic [5:0]   in_col;
  logic [5:0]   in_row;
  logic         in_block_end;
  logic         in_tile_end;

  // Window FIFO and output queue
  logic [127:0] queue_data [QUEUE_DEPTH];
  logic [1:0]   queue_wptr;
  logic [1:0]   queue_rptr;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic [1:0]   queue_push_count;
  logic [1:0]   bypass_wptr;
  logic [127:0] head_data;
  logic         head_valid;
  logic [7:0]   fifo_wptr;
  logic [7:0]   fifo_rptr;
  logic [8:0]   fifo_count;
  logic         fifo_pending;
  logic         fifo_read;
  logic         fifo_write;
  logic         bypass_ok;
  logic         write_ok;
  logic [127:0] fifo_read_data;

  // Output side counters
  logic         window_advance;
  logic         enter;
  logic [8:0]   out_beat;
  logic [5:0]   out_col;
  logic [5:0]   out_row;
  logic [2:0]   out_block;
  logic         out_block_end;
  logic         out_tile_last;
  logic         head_row_first;
  logic         head_row_last;

  // Halo row memories
  logic         halo_read;
  logic         halo_write;
  logic [7:0]   halo_address;
  logic [127:0] halo_even_data;
  logic [127:0] halo_odd_data;
  logic         halo_pending;
  logic         halo_pending_odd;
  logic [127:0] halo_hold;
  logic [127:0] halo_now;

  // Stage 0
  logic         s0_valid;
  logic [127:0] s0_data;
  logic         s0_row_first;
  logic         s0_col_first;
  logic         s0_col_last;
  logic [12:0]  s0_sc;
  logic [12:0]  s0_sr;
  logic [8:0]   s0_beat;
  logic [2:0]   s0_block;
  logic         s0_tile_last;

  // Neighbor histories
  logic [127:0] row_history [8];
  logic [15:0]  left_history [64];
  logic [15:0]  left_previous;
  logic [15:0]  corner;
  logic [15:0]  previous_a;
  logic [15:0]  previous_u;
  logic [127:0] next_u;
  logic [15:0]  next_b0;
  logic [15:0]  next_d0;

  // Stage 1
  logic         s1_valid;
  logic [127:0] s1_a;
  logic [127:0] s1_b;
  logic [127:0] s1_u;
  logic [127:0] s1_d;
  logic [12:0]  s1_sc;
  logic [12:0]  s1_sr;
  logic [8:0]   s1_beat;
  logic [2:0]   s1_block;
  logic         s1_tile_last;

  // Register the leaf reset
  always_ff @(posedge clk) begin
    rst_leaf_n <= rst_n;
  end

  // Enable the gate a cycle ahead
  // A beat needs the next gated edge only while it is at the queue head or in
  // stage 0, and either place is reached from a push or one of them.
  always_ff @(posedge clk) begin
    gate_enable <= cg_force | queue_push | head_valid | s0_valid;
  end

  clock_gate u_clock_gate (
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

  // Check that no beat waits on a closed gate
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst_leaf_n !== 1'b0};
    if (reset_history == 8'd0) begin
      reset_seen <= 1'b1;
    end
    if (rst_leaf_n === 1'b1 && reset_seen) begin
      gate_covers_beats: assert (gate_enable | ~(head_valid | s0_valid));
      halo_even_gate_open: assert (halo_even_gate_enable | ~((halo_read | halo_write) & ~out_col[0]));
      halo_odd_gate_open: assert (halo_odd_gate_enable | ~((halo_read | halo_write) & out_col[0]));
    end
  end

  // Load the stage and history registers only on a window advance
  // The gate also opens during a stall, which must not move the data. The
  // reset force keeps the loads that the forced gate gave before.
  assign stage_load = window_advance | cg_force;

  // Decide where an incoming beat goes
  // A beat bypasses the memory only while the memory holds nothing, so beats
  // stay in stream order. It may follow the memory's last read data into the
  // queue in the same cycle, or the single port would halve the rate after a
  // stall. A memory read has priority over a memory write.
  assign bypass_ok = (fifo_count == 9'd0) & ((queue_count + {2'b00, fifo_pending}) < 3'(QUEUE_DEPTH));
  assign fifo_read = (fifo_count != 9'd0) & ((queue_count + {2'b00, fifo_pending}) < 3'(QUEUE_DEPTH));
  assign write_ok = ~fifo_read & (fifo_count != 9'(FIFO_DEPTH));
  assign win_ready = tile_active & ~in_done & (bypass_ok | write_ok);
  assign accept = win_valid & win_ready;
  assign fifo_write = accept & ~bypass_ok;

  // Count accepted beats of the tile
  assign in_block_end = (in_beat == 9'd511);
  assign in_tile_end = in_block_end & (in_col == tp_nbx - 6'd1) & (in_row == tp_nby - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      in_done <= 1'b0;
      in_beat <= 9'd0;
      in_col <= 6'd0;
      in_row <= 6'd0;
    end else if (!tile_active) begin
      in_done <= 1'b0;
    end else if (accept) begin
      in_beat <= in_beat + 9'd1;
      if (in_block_end) begin
        if (in_col == tp_nbx - 6'd1) begin
          in_col <= 6'd0;
          if (in_tile_end) begin
            in_row <= 6'd0;
            in_done <= 1'b1;
          end else begin
            in_row <= in_row + 6'd1;
          end
        end else begin
          in_col <= in_col + 6'd1;
        end
      end
    end
  end

  // Window FIFO memory
  sram_256x128 u_window_fifo (
    .clk        (clk),
    .enable     (fifo_write | fifo_read),
    .write      (fifo_write),
    .address    (fifo_write ? fifo_wptr : fifo_rptr),
    .write_data (win_data),
    .read_data  (fifo_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      fifo_wptr <= 8'd0;
      fifo_rptr <= 8'd0;
      fifo_count <= 9'd0;
      fifo_pending <= 1'b0;
    end else begin
      if (fifo_write) begin
        fifo_wptr <= fifo_wptr + 8'd1;
      end
      if (fifo_read) begin
        fifo_rptr <= fifo_rptr + 8'd1;
      end
      fifo_count <= fifo_count + {8'd0, fifo_write} - {8'd0, fifo_read};
      fifo_pending <= fifo_read;
    end
  end

  // Fill the output queue
  // Memory read data lands in the queue in the cycle after the read, and a
  // bypassing beat in the same cycle takes the entry behind it.
  assign queue_push = (accept & bypass_ok) | fifo_pending;
  assign queue_push_count = {1'b0, accept & bypass_ok} + {1'b0, fifo_pending};
  assign bypass_wptr = queue_wptr + {1'b0, fifo_pending};
  assign head_valid = (queue_count != 3'd0);
  assign head_data = queue_data[queue_rptr];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (fifo_pending && queue_wptr == 2'(entry)) begin
        queue_data[entry] <= fifo_read_data;
      end else if (accept && bypass_ok && bypass_wptr == 2'(entry)) begin
        queue_data[entry] <= win_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      queue_wptr <= 2'd0;
      queue_rptr <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_wptr <= queue_wptr + queue_push_count;
      if (enter) begin
        queue_rptr <= queue_rptr + 2'd1;
      end
      queue_count <= queue_count + {1'b0, queue_push_count} - {2'b00, enter};
    end
  end

  // Move the head beat into stage 0
  assign enter = window_advance & head_valid;

  // Track the head beat's position in the tile
  assign head_row_first = (out_beat[8:3] == 6'd0);
  assign head_row_last = (out_beat[8:3] == 6'd63);
  assign out_block_end = (out_beat == 9'd511);
  assign out_tile_last = (out_col == tp_nbx - 6'd1) & (out_row == tp_nby - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      out_beat <= 9'd0;
      out_col <= 6'd0;
      out_row <= 6'd0;
      out_block <= 3'd0;
    end else if (enter) begin
      out_beat <= out_beat + 9'd1;
      if (out_block_end) begin
        out_block <= out_block + 3'd1;
        if (out_col == tp_nbx - 6'd1) begin
          out_col <= 6'd0;
          if (out_tile_last) begin
            out_row <= 6'd0;
            out_block <= 3'd0;
          end else begin
            out_row <= out_row + 6'd1;
          end
        end else begin
          out_col <= out_col + 6'd1;
        end
      end
    end
  end

  // Access the halo row
  // Window k keeps its halo beats in the even or odd memory by the parity of
  // k, 8 beats a window, so 33 windows fit. The top block row reads nothing
  // and the bottom block row writes nothing.
  assign halo_read = enter & head_row_first & (out_row != 6'd0);
  assign halo_write = enter & head_row_last & (out_row != tp_nby - 6'd1);
  assign halo_address = {out_col[5:1], out_beat[2:0]};

  // Gate each halo memory's clock
  // The head beat moves by at most one a cycle, so the memory can be reached in
  // the next cycle only from the first or last row of a window or the beat
  // before it; the column, and with it the memory, changes only after a
  // window's last beat.
  assign halo_region_next = (out_beat <= 9'd7) | (out_beat >= 9'd503);

  always_ff @(posedge clk) begin
    halo_even_gate_enable <= cg_force | (tile_active & halo_region_next & (~out_col[0] | out_block_end));
    halo_odd_gate_enable <= cg_force | (tile_active & halo_region_next & (out_col[0] | out_block_end));
  end

  clock_gate u_halo_even_gate (
    .clk         (clk),
    .enable      (halo_even_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (halo_even_clk)
  );

  clock_gate u_halo_odd_gate (
    .clk         (clk),
    .enable      (halo_odd_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (halo_odd_clk)
  );

  sram_256x128 u_halo_even (
    .clk        (halo_even_clk),
    .enable     ((halo_read | halo_write) & ~out_col[0]),
    .write      (halo_write),
    .address    (halo_address),
    .write_data (head_data),
    .read_data  (halo_even_data)
  );

  sram_256x128 u_halo_odd (
    .clk        (halo_odd_clk),
    .enable     ((halo_read | halo_write) & out_col[0]),
    .write      (halo_write),
    .address    (halo_address),
    .write_data (head_data),
    .read_data  (halo_odd_data)
  );

  // Capture halo read data
  // The beat may leave stage 0 in the cycle after the read, so the fresh
  // memory output is used then and the held copy later.
  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      halo_pending <= 1'b0;
    end else begin
      halo_pending <= halo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (halo_read) begin
      halo_pending_odd <= out_col[0];
    end
  end

  always_ff @(posedge clk) begin
    if (halo_pending) begin
      halo_hold <= halo_pending_odd ? halo_odd_data : halo_even_data;
    end
  end

  always_comb begin
    if (!halo_pending) begin
      halo_now = halo_hold;
    end else if (halo_pending_odd) begin
      halo_now = halo_odd_data;
    end else begin
      halo_now = halo_even_data;
    end
  end

  // Load stage 0
  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      s0_valid <= 1'b0;
    end else if (window_advance) begin
      s0_valid <= head_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_load) begin
      s0_data <= head_data;
      s0_row_first <= head_row_first;
      s0_col_first <= (out_beat[2:0] == 3'd0);
      s0_col_last <= (out_beat[2:0] == 3'd7);
      s0_sc <= {1'b0, out_col, out_beat[2:0], 3'b000} - {7'd0, tp_ax};
      s0_sr <= {1'b0, out_row, out_beat[8:3]} - {7'd0, tp_ay};
      s0_beat <= out_beat;
      s0_block <= out_block;
      s0_tile_last <= out_tile_last;
    end
  end

  // Select the neighbors of the beat's first pixel
  assign next_u = s0_row_first ? halo_now : row_history[0];
  assign next_b0 = s0_col_first ? left_history[0] : previous_a;

  always_comb begin
    if (!s0_col_first) begin
      next_d0 = previous_u;
    end else if (s0_row_first) begin
      next_d0 = corner;
    end else begin
      next_d0 = left_previous;
    end
  end

  // Update the neighbor histories
  // The corner pixel is taken from the halo of window k before window k
  // overwrites it, and serves window k+1.
  always_ff @(posedge gclk) begin
    if (stage_load & s0_valid) begin
      previous_a <= s0_data[127:112];
      previous_u <= next_u[127:112];
      for (int i = 0; i < 7; i++) begin
        row_history[i] <= row_history[i + 1];
      end
      row_history[7] <= s0_data;
      if (s0_col_first) begin
        left_previous <= left_history[0];
      end
      if (s0_col_last) begin
        for (int i = 0; i < 63; i++) begin
          left_history[i] <= left_history[i + 1];
        end
        left_history[63] <= s0_data[127:112];
      end
      if (s0_col_last & s0_row_first) begin
        corner <= next_u[127:112];
      end
    end
  end

  // Load stage 1
  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      s1_valid <= 1'b0;
    end else if (window_advance) begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_load) begin
      s1_a <= s0_data;
      s1_b <= {s0_data[111:0], next_b0};
      s1_u <= next_u;
      s1_d <= {next_u[111:0], next_d0};
      s1_sc <= s0_sc;
      s1_sr <= s0_sr;
      s1_beat <= s0_beat;
      s1_block <= s0_block;
      s1_tile_last <= s0_tile_last;
    end
  end

  // Drive the lane beat
  assign lb_valid = s1_valid;
  assign lb_sr = s1_sr;

  generate
    if (LANES == 8) begin : g_beat_8
      assign window_advance = lane_advance;
      assign lb_a = s1_a;
      assign lb_b = s1_b;
      assign lb_u = s1_u;
      assign lb_d = s1_d;
      assign lb_sc = s1_sc;
      assign lb_tag = {s1_tile_last, (s1_beat == 9'd511), s1_block, 1'b0, s1_beat};
    end else begin : g_beat_4
      logic        phase;
      logic        phase_position;
      logic [12:0] s1_sc_upper;

      // Issue the lower then the upper half of each window beat
      // A second copy of the phase selects the source column alone, because
      // the lanes' edge checks follow it and the pixel selects load the first.
      always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
          phase <= 1'b0;
          phase_position <= 1'b0;
        end else if (lane_advance & s1_valid) begin
          phase <= ~phase;
          phase_position <= ~phase_position;
        end
      end

      assign window_advance = lane_advance & (~s1_valid | phase);

      always_ff @(posedge gclk) begin
        if (stage_load) begin
          s1_sc_upper <= s0_sc + 13'd4;
        end
      end

      assign lb_a = phase ? s1_a[127:64] : s1_a[63:0];
      assign lb_b = phase ? s1_b[127:64] : s1_b[63:0];
      assign lb_u = phase ? s1_u[127:64] : s1_u[63:0];
      assign lb_d = phase ? s1_d[127:64] : s1_d[63:0];
      assign lb_sc = phase_position ? s1_sc_upper : s1_sc;
      assign lb_tag = {s1_tile_last, (s1_beat == 9'd511) & phase, s1_block, s1_beat, phase};
    end
  endgenerate

endmodule
