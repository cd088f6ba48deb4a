// Position solver
module position_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        cg_force,
  input  logic        scan_en,

  input  logic        cr_soon,
  input  logic        cr_valid,
  input  logic [12:0] cr_dx,
  input  logic [12:0] cr_dy,
  input  logic [7:0]  cr_conf,
  output logic        cr_ready,

  input  logic [7:0]  grid_cols,
  input  logic [11:0] step_x,
  input  logic [11:0] step_y,
  input  logic [23:0] origin_x,
  input  logic [23:0] origin_y,
  input  logic [7:0]  conf_threshold,

  output logic [63:0] pos_data,
  output logic        pos_valid,
  input  logic        pos_ready,

  output logic        place_soon,
  output logic        place_valid,
  output logic [23:0] place_x,
  output logic [23:0] place_y,
  input  logic        place_ready,

  output logic [15:0] place_count
);

  typedef enum logic [3:0] {
    S_LEFT,
    S_ABOVE,
    S_TOP,
    S_BASE,
    S_OFFSET,
    S_START,
    S_MUL_LEFT,
    S_MUL_TOP,
    S_DIVIDE,
    S_NOMINAL,
    S_WRITE,
    S_EMIT
  } state_t;

  state_t state;
  logic rst_leaf_n;
  logic gated_clk;
  logic clock_enable;
  logic waiting;
  logic emit_done;
  logic pos_taken;
  logic count_rst_n;
  logic take_left;
  logic take_top;

  // Settings of the tile
  logic [7:0]  grid_cols_tile;
  logic [11:0] step_x_tile;
  logic [11:0] step_y_tile;
  logic [23:0] origin_x_tile;
  logic [23:0] origin_y_tile;
  logic [7:0]  threshold_tile;

  // Tile position and offsets
  logic [6:0]  col;
  logic [17:0] row;
  logic        row_nonzero;
  logic [12:0] dx_left;
  logic [12:0] dy_left;
  logic [7:0]  conf_left;
  logic [12:0] dx_top;
  logic [12:0] dy_top;
  logic [7:0]  conf_top;
  logic [8:0]  conf_sum;
  logic [23:0] above_x;
  logic [23:0] above_y;

  // Candidates
  logic [23:0] left_x;
  logic [23:0] left_y;
  logic [23:0] top_x;
  logic [23:0] top_y;
  logic        valid_left;
  logic        valid_top;

  // Serial multiplier and divider
  logic        coord;
  logic [5:0]  count;
  logic [32:0] acc;
  logic [31:0] mcand;
  logic [17:1] mplier;
  logic [32:0] term;
  logic [8:0]  rem;
  logic [32:0] mac_sum;
  logic [9:0]  rem_shift;
  logic [8:0]  rem_diff;
  logic        quotient_bit;
  logic [32:0] quotient;

  // Per-coordinate selections
  logic        use_mean;
  logic        use_nominal;
  logic [23:0] cand_left;
  logic [23:0] cand_top;
  logic [23:0] single_cand;
  logic [23:0] origin_coord;
  logic [11:0] step_coord;
  logic [17:0] nominal_mplier;

  // Record fields
  logic [7:0]  record_conf;
  logic        last_col;

  // Row memory
  logic        memory_enable;
  logic        memory_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] memory_read;
  // verilator lint_on UNUSEDSIGNAL

  // Register the leaf reset
  always_ff @(posedge clk) begin
    rst_leaf_n <= rst_n;
  end

  // Gate the clock while waiting on a stream
  // The enable is registered, so it predicts the next cycle. An offset comes
  // only while the correlator's fit runs, and the record leaves the emit state
  // once both valid flops are clear or taken in this cycle. The port's ready
  // only reaches flops, so a record taken on the port is seen one cycle later.
  assign waiting = (state == S_LEFT) | (state == S_TOP) | ((state == S_EMIT) & (pos_valid | place_valid | pos_taken));
  assign emit_done = (state == S_EMIT) & ~pos_valid & (~place_valid | place_ready);

  always_ff @(posedge clk) begin
    clock_enable <= cg_force
                  | cr_soon
                  | emit_done
                  | ~((state == S_LEFT) | (state == S_TOP) | (state == S_EMIT));
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Note the first reset of eight leaf cycles, before which the start state is not judged
  // A random start can hold the leaf low for a few cycles before the tree has
  // passed the reset on. Only assertions read these flops, so synthesis drops them.
  logic [7:0] reset_history = 8'hFF;
  bit reset_seen = 1'b0;

  // Check that no step waits on a closed gate
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst_leaf_n !== 1'b0};
    if (reset_history == 8'd0) begin
      reset_seen <= 1'b1;
    end
    if (rst_leaf_n === 1'b1 && reset_seen) begin
      gate_covers_steps: assert (clock_enable | (waiting & ~cr_valid));
    end
  end

  // Flag the placement a cycle ahead for the block sequencer
  assign place_soon = (state == S_WRITE);

  // Decode the offset handshakes
  assign cr_ready = (state == S_LEFT) | (state == S_TOP);
  assign take_left = cr_valid & (state == S_LEFT);
  assign take_top = cr_valid & (state == S_TOP);

  // Keep the placement of the previous row
  assign memory_enable = take_left | (state == S_WRITE);
  assign memory_write = (state == S_WRITE);

  sram_128x64 u_row_memory (
    .clk        (gated_clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (col),
    .write_data ({16'd0, pos_data[47:0]}),
    .read_data  (memory_read)
  );

  // Multiply-accumulate step
  assign mac_sum = acc + term;

  // Restoring division step
  assign rem_shift = {rem, acc[32]};
  // The difference is kept only when it is below the divisor, so 9 bits suffice
  assign quotient_bit = rem_shift >= {1'b0, conf_sum};
  assign rem_diff = rem_shift[8:0] - conf_sum;
  assign quotient = {acc[31:0], quotient_bit};

  // Select the coordinate
  assign cand_left = coord ? left_y : left_x;
  assign cand_top = coord ? top_y : top_x;
  assign single_cand = valid_left ? cand_left : cand_top;
  assign origin_coord = coord ? origin_y_tile : origin_x_tile;
  assign step_coord = coord ? step_y_tile : step_x_tile;
  assign nominal_mplier = coord ? row : {11'd0, col};

  // Choose the rule
  // Both confidences at 0 (possible only with a threshold of 0) leave no
  // weights, so the left candidate is taken in place of the mean.
  assign use_mean = valid_left & valid_top & (conf_sum != 9'd0);
  assign use_nominal = ~valid_left & ~valid_top;

  // Take the larger valid confidence
  always_comb begin
    record_conf = 8'd0;
    if (valid_left & valid_top) begin
      record_conf = (conf_left > conf_top) ? conf_left : conf_top;
    end else if (valid_left) begin
      record_conf = conf_left;
    end else if (valid_top) begin
      record_conf = conf_top;
    end
  end

  assign last_col = ({1'b0, col} + 8'd1) >= grid_cols_tile;

  // Step the solve
  always_ff @(posedge gated_clk) begin
    if (!rst_leaf_n) begin
      state <= S_LEFT;
      col <= 7'd0;
      row <= 18'd0;
      row_nonzero <= 1'b0;
      coord <= 1'b0;
      count <= 6'd0;
      valid_left <= 1'b0;
      valid_top <= 1'b0;
    end else begin
      case (state)
        S_LEFT: begin
          if (take_left) begin
            state <= S_ABOVE;
          end
        end

        S_ABOVE: begin
          state <= S_TOP;
        end

        S_TOP: begin
          if (take_top) begin
            state <= S_BASE;
          end
        end

        S_BASE: begin
          valid_left <= (col != 7'd0) & (conf_left >= threshold_tile);
          valid_top <= row_nonzero & (conf_top >= threshold_tile);
          state <= S_OFFSET;
        end

        S_OFFSET: begin
          coord <= 1'b0;
          state <= S_START;
        end

        S_START: begin
          count <= 6'd17;
          if (use_mean) begin
            state <= S_MUL_LEFT;
          end else if (use_nominal) begin
            state <= S_NOMINAL;
          end else if (coord) begin
            state <= S_WRITE;
          end else begin
            coord <= 1'b1;
          end
        end

        S_MUL_LEFT: begin
          count <= count - 6'd1;
          if (count == 6'd0) begin
            count <= 6'd17;
            state <= S_MUL_TOP;
          end
        end

        S_MUL_TOP: begin
          count <= count - 6'd1;
          if (count == 6'd0) begin
            count <= 6'd32;
            state <= S_DIVIDE;
          end
        end

        S_DIVIDE: begin
          count <= count - 6'd1;
          if (count == 6'd0) begin
            state <= coord ? S_WRITE : S_START;
            coord <= 1'b1;
          end
        end

        S_NOMINAL: begin
          count <= count - 6'd1;
          if (count == 6'd0) begin
            state <= coord ? S_WRITE : S_START;
            coord <= 1'b1;
          end
        end

        S_WRITE: begin
          state <= S_EMIT;
        end

        S_EMIT: begin
          if (!pos_valid && !place_valid) begin
            state <= S_LEFT;
            if (last_col) begin
              col <= 7'd0;
              row <= row + 18'd1;
              row_nonzero <= 1'b1;
            end else begin
              col <= col + 7'd1;
            end
          end
        end

        default: begin
          state <= S_LEFT;
        end
      endcase
    end
  end

  // Capture the left offset and the settings
  always_ff @(posedge gated_clk) begin
    if (take_left) begin
      dx_left <= cr_dx;
      dy_left <= cr_dy;
      conf_left <= cr_conf;
      grid_cols_tile <= grid_cols;
      step_x_tile <= step_x;
      step_y_tile <= step_y;
      origin_x_tile <= origin_x;
      origin_y_tile <= origin_y;
      threshold_tile <= conf_threshold;
    end
  end

  // Capture the placement above
  always_ff @(posedge gated_clk) begin
    if (state == S_ABOVE) begin
      above_x <= memory_read[23:0];
      above_y <= memory_read[47:24];
    end
  end

  // Capture the top offset
  always_ff @(posedge gated_clk) begin
    if (take_top) begin
      dx_top <= cr_dx;
      dy_top <= cr_dy;
      conf_top <= cr_conf;
    end
  end

  // Form the candidates in two adds
  // The previous placement of this row is the record still held on the port.
  always_ff @(posedge gated_clk) begin
    if (state == S_BASE) begin
      left_x <= pos_data[23:0] + {6'd0, step_x_tile, 6'd0};
      left_y <= pos_data[47:24] + {{11{dy_left[12]}}, dy_left};
      top_x <= above_x + {{11{dx_top[12]}}, dx_top};
      top_y <= above_y + {6'd0, step_y_tile, 6'd0};
      conf_sum <= {1'b0, conf_left} + {1'b0, conf_top};
    end
    if (state == S_OFFSET) begin
      left_x <= left_x + {{11{dx_left[12]}}, dx_left};
      top_y <= top_y + {{11{dy_top[12]}}, dy_top};
    end
  end

  // Run the multiplier and divider
  // The mean multiplies each candidate by its confidence into one sum, then
  // divides by the confidence sum. The nominal position starts from the origin
  // and adds col (or row) times the pitch, so only the low 24 bits matter.
  always_ff @(posedge gated_clk) begin
    case (state)
      S_START: begin
        rem <= 9'd0;
        if (use_mean) begin
          acc <= 33'd0;
          mcand <= {8'd0, cand_left};
          mplier <= {10'd0, conf_left[7:1]};
        end else begin
          acc <= {9'd0, origin_coord};
          mcand <= {14'd0, step_coord, 6'd0};
          mplier <= nominal_mplier[17:1];
        end
      end

      S_MUL_LEFT: begin
        acc <= mac_sum;
        mcand <= {mcand[30:0], 1'b0};
        mplier <= {1'b0, mplier[17:2]};
        if (count == 6'd0) begin
          mcand <= {8'd0, cand_top};
          mplier <= {10'd0, conf_top[7:1]};
        end
      end

      S_MUL_TOP: begin
        acc <= mac_sum;
        mcand <= {mcand[30:0], 1'b0};
        mplier <= {1'b0, mplier[17:2]};
      end

      S_NOMINAL: begin
        acc <= mac_sum;
        mcand <= {mcand[30:0], 1'b0};
        mplier <= {1'b0, mplier[17:2]};
      end

      S_DIVIDE: begin
        acc <= quotient;
        rem <= quotient_bit ? rem_diff : rem_shift[8:0];
      end

      default: begin
      end
    endcase
  end

  // Form the next addend beside the shift registers
  // The multiplier bit gates the multiplicand a cycle ahead, so the accumulate
  // is a plain add from registers.
  always_ff @(posedge gated_clk) begin
    case (state)
      S_START: begin
        if (use_mean) begin
          term <= {33{conf_left[0]}} & {9'd0, cand_left};
        end else begin
          term <= {33{nominal_mplier[0]}} & {15'd0, step_coord, 6'd0};
        end
      end

      S_MUL_LEFT: begin
        if (count == 6'd0) begin
          term <= {33{conf_top[0]}} & {9'd0, cand_top};
        end else begin
          term <= {33{mplier[1]}} & {mcand, 1'b0};
        end
      end

      S_MUL_TOP, S_NOMINAL: begin
        term <= {33{mplier[1]}} & {mcand, 1'b0};
      end

      default: begin
      end
    endcase
  end

  // Write the placement into the record
  always_ff @(posedge gated_clk) begin
    if (state == S_START && !use_mean && !use_nominal) begin
      if (coord) begin
        pos_data[47:24] <= single_cand;
      end else begin
        pos_data[23:0] <= single_cand;
      end
    end
    if ((state == S_DIVIDE || state == S_NOMINAL) && count == 6'd0) begin
      if (coord) begin
        pos_data[47:24] <= (state == S_DIVIDE) ? quotient[23:0] : mac_sum[23:0];
      end else begin
        pos_data[23:0] <= (state == S_DIVIDE) ? quotient[23:0] : mac_sum[23:0];
      end
    end
    if (state == S_WRITE) begin
      pos_data[55:48] <= record_conf;
      pos_data[62:56] <= col;
      pos_data[63] <= use_nominal;
    end
  end

  assign place_x = pos_data[23:0];
  assign place_y = pos_data[47:24];

  // Offer the record on the port
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pos_valid <= 1'b0;
    end else if (state == S_WRITE) begin
      pos_valid <= 1'b1;
    end else if (pos_ready) begin
      pos_valid <= 1'b0;
    end
  end

  // Offer the placement to the blend
  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      place_valid <= 1'b0;
    end else if (state == S_WRITE) begin
      place_valid <= 1'b1;
    end else if (place_ready) begin
      place_valid <= 1'b0;
    end
  end

  // Count the emitted placements a cycle after the port takes them
  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      pos_taken <= 1'b0;
    end else begin
      pos_taken <= pos_valid & pos_ready;
    end
  end

  // Clear the count a stage after the leaf reset, so that a record taken as
  // the port closes stays counted for two cycles, which a cfg_clk edge samples
  always_ff @(posedge clk) begin
    count_rst_n <= rst_leaf_n;
  end

  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      place_count <= 16'd0;
    end else if (pos_taken) begin
      place_count <= place_count + 16'd1;
    end
  end

endmodule
