// Blend lane
module blend_lane #(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_force,
  input  logic               scan_en,

  input  logic               tile_active,
  input  logic               lane_advance,
  input  logic               lb_valid,
  input  logic [15:0]        lb_a,
  input  logic [15:0]        lb_b,
  input  logic [15:0]        lb_u,
  input  logic [15:0]        lb_d,
  input  logic signed [12:0] lb_sc,
  input  logic signed [12:0] lb_sr,
  input  logic [14:0]        lb_tag,

  input  logic [5:0]         tp_fx,
  input  logic [5:0]         tp_fy,
  input  logic [15:0]        tp_gain,

  output logic               lr_valid,
  output logic [23:0]        lr_p,
  output logic [7:0]         lr_w,
  output logic [14:0]        lr_tag,
  output logic [14:0]        lr_next_tag
);

  localparam int STAGES = 8;

  logic               rst_leaf_n;
  logic               gclk;
  logic               gate_enable;
  logic               stage_load;
  logic [STAGES-1:1]  valid;
  logic [5:0]         fx_top;
  logic [5:0]         fx_bottom;
  logic [5:0]         fy;
  logic [15:0]        gain;

  // Source position of this lane's pixel
  logic signed [12:0] sc;
  logic               col_a_ok;
  logic               col_b_ok;
  logic               row_a_ok;
  logic               row_u_ok;
  logic [10:0]        dx;
  logic [10:0]        dy;

  // Stage 1: masked neighbors and edge distances
  logic [15:0]        a1;
  logic [15:0]        b1;
  logic [15:0]        u1;
  logic [15:0]        d1;
  logic [10:0]        dx1;
  logic [10:0]        dy1;

  // Stage 2: differences and ramp partial products
  logic [15:0]        a2;
  logic [15:0]        u2;
  logic signed [16:0] ba2;
  logic signed [16:0] du2;
  logic [19:0]        wx_part2 [3];
  logic [19:0]        wy_part2 [3];

  // Stage 3: horizontal interpolation and partial ramp sums
  logic [21:0]        h0_3;
  logic [21:0]        h1_3;
  logic [23:0]        wx_low3;
  logic [18:0]        wx_high3;
  logic [23:0]        wy_low3;
  logic [18:0]        wy_high3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] h0_sum;
  logic signed [23:0] h1_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage 4: vertical difference and ramp weights
  logic [21:0]        h0_4;
  logic signed [22:0] dh4;
  logic [7:0]         wx4;
  logic [7:0]         wy4;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0]        wx_sum;
  logic [26:0]        wy_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage 5: interpolated value and weight product
  logic [15:0]        v5;
  logic [15:0]        wxy5;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] v_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage 6: weight
  logic [15:0]        v6;
  logic [7:0]         w6;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]        w_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage 7: contribution halves
  logic [19:0]        p_low7;
  logic [19:0]        p_high7;
  logic [7:0]         w7;

  // Register the leaf reset
  always_ff @(posedge clk) begin
    rst_leaf_n <= rst_n;
  end

  // Enable the gate a cycle ahead
  // A beat reaches the lanes only while a tile is active, so the tile flag and
  // the valid bits of this cycle cover every beat that needs the next edge.
  always_ff @(posedge clk) begin
    gate_enable <= cg_force | tile_active | lb_valid | (|valid) | lr_valid;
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
      gate_covers_beats: assert (gate_enable | ~(lb_valid | (|valid) | lr_valid));
      parameters_settled: assert (!lb_valid || (fy == tp_fy && fx_top == tp_fx && fx_bottom == tp_fx
                                                && gain == tp_gain));
    end
  end

  // Load the stages only on an advance
  // The gate also opens during a stall, which must not move the data. The
  // reset force keeps the loads that the forced gate gave before.
  assign stage_load = lane_advance | cg_force;

  // Step the valid bits
  always_ff @(posedge gclk) begin
    if (!rst_leaf_n) begin
      valid <= '0;
      lr_valid <= 1'b0;
    end else if (lane_advance) begin
      valid <= {valid[STAGES-2:1], lb_valid};
      lr_valid <= valid[STAGES-1];
    end
  end

  // Carry the tag in lane 0 only
  // The tag behind the head goes to the crossbar for its early compare.
  generate
    if (INDEX == 0) begin : g_tag
      logic [14:0] tag [1:STAGES-1];

      always_ff @(posedge gclk) begin
        if (stage_load) begin
          tag[1] <= lb_tag;
          for (int i = 2; i < STAGES; i++) begin
            tag[i] <= tag[i - 1];
          end
          lr_tag <= tag[STAGES-1];
        end
      end

      assign lr_next_tag = tag[STAGES-1];
    end else begin : g_no_tag
      /* verilator lint_off UNUSEDSIGNAL */
      logic [14:0] unused_tag;
      /* verilator lint_on UNUSEDSIGNAL */

      assign unused_tag = lb_tag;
      assign lr_tag = 15'd0;
      assign lr_next_tag = 15'd0;
    end
  endgenerate

  // Copy the tile parameters beside the multipliers
  // They hold for the whole tile and settle long before its first beat, so a
  // local register takes the shared nets off the lane's paths. Each horizontal
  // product has a fraction register of its own to halve the load. The copies
  // run on the lane's gated clock, which is open from the tile's start, so that
  // they share the clock branch of the products that read them.
  always_ff @(posedge gclk) begin
    fx_top <= tp_fx;
    fx_bottom <= tp_fx;
    fy <= tp_fy;
    gain <= tp_gain;
  end

  // Check the neighbors against the tile
  assign sc = lb_sc + 13'(INDEX);
  assign col_a_ok = (sc >= 13'sd0) & (sc <= 13'sd2047);
  assign col_b_ok = (sc >= 13'sd1) & (sc <= 13'sd2048);
  assign row_a_ok = (lb_sr >= 13'sd0) & (lb_sr <= 13'sd2047);
  assign row_u_ok = (lb_sr >= 13'sd1) & (lb_sr <= 13'sd2048);

  // Measure the distance to the nearer edge
  always_comb begin
    if ((sc < 13'sd0) | (sc > 13'sd2048)) begin
      dx = 11'd0;
    end else if (sc <= 13'sd1024) begin
      dx = sc[10:0];
    end else begin
      dx = 11'(13'sd2048 - sc);
    end
    if ((lb_sr < 13'sd0) | (lb_sr > 13'sd2048)) begin
      dy = 11'd0;
    end else if (lb_sr <= 13'sd1024) begin
      dy = lb_sr[10:0];
    end else begin
      dy = 11'(13'sd2048 - lb_sr);
    end
  end

  // Stage 1
  always_ff @(posedge gclk) begin
    if (stage_load) begin
      a1 <= (col_a_ok & row_a_ok) ? lb_a : 16'd0;
      b1 <= (col_b_ok & row_a_ok) ? lb_b : 16'd0;
      u1 <= (col_a_ok & row_u_ok) ? lb_u : 16'd0;
      d1 <= (col_b_ok & row_u_ok) ? lb_d : 16'd0;
      dx1 <= dx;
      dy1 <= dy;
    end
  end

  // Stage 2
  // The products dx * G and dy * G are formed from distance bits 3:0, 7:4
  // and 10:8 and summed over the next two stages.
  always_ff @(posedge gclk) begin
    if (stage_load) begin
      a2 <= a1;
      u2 <= u1;
      ba2 <= $signed({1'b0, b1}) - $signed({1'b0, a1});
      du2 <= $signed({1'b0, d1}) - $signed({1'b0, u1});
      wx_part2[0] <= dx1[3:0] * gain;
      wx_part2[1] <= dx1[7:4] * gain;
      wx_part2[2] <= dx1[10:8] * gain;
      wy_part2[0] <= dy1[3:0] * gain;
      wy_part2[1] <= dy1[7:4] * gain;
      wy_part2[2] <= dy1[10:8] * gain;
    end
  end

  // Interpolate horizontally
  // (64 - fx) * a + fx * b is formed as 64 * a + fx * (b - a).
  assign h0_sum = $signed({2'b00, a2, 6'd0}) + $signed({1'b0, fx_top}) * ba2;
  assign h1_sum = $signed({2'b00, u2, 6'd0}) + $signed({1'b0, fx_bottom}) * du2;

  // Stage 3
  always_ff @(posedge gclk) begin
    if (stage_load) begin
      h0_3 <= h0_sum[21:0];
      h1_3 <= h1_sum[21:0];
      wx_low3 <= {4'd0, wx_part2[0]} + {wx_part2[1], 4'd0};
      wx_high3 <= wx_part2[2][18:0];
      wy_low3 <= {4'd0, wy_part2[0]} + {wy_part2[1], 4'd0};
      wy_high3 <= wy_part2[2][18:0];
    end
  end

  // Saturate the ramps
  assign wx_sum = {3'd0, wx_low3} + {wx_high3, 8'd0};
  assign wy_sum = {3'd0, wy_low3} + {wy_high3, 8'd0};

  // Stage 4
  always_ff @(posedge gclk) begin
    if (stage_load) begin
      h0_4 <= h0_3;
      dh4 <= $signed({1'b0, h1_3}) - $signed({1'b0, h0_3});
      wx4 <= (wx_sum[26:16] != 11'd0) ? 8'd255 : wx_sum[15:8];
      wy4 <= (wy_sum[26:16] != 11'd0) ? 8'd255 : wy_sum[15:8];
    end
  end

  // Interpolate vertically
  // (64 - fy) * h0 + fy * h1 is formed as 64 * h0 + fy * (h1 - h0).
  assign v_sum = $signed({2'b00, h0_4, 6'd0}) + $signed({1'b0, fy}) * dh4;

  // Stage 5
  always_ff @(posedge gclk) begin
    if (stage_load) begin
      v5 <= v_sum[27:12];
      wxy5 <= wx4 * wy4;
    end
  end

  // Divide the weight product by 255
  assign w_sum = {1'b0, wxy5} + 17'd1 + {9'd0, wxy5[15:8]};

  // Stage 6
  always_ff @(posedge gclk) begin
    if (stage_load) begin
      v6 <= v5;
      w6 <= w_sum[15:8];
    end
  end

  // Stage 7
  always_ff @(posedge gclk) begin
    if (stage_load) begin
      p_low7 <= v6 * w6[3:0];
      p_high7 <= v6 * w6[7:4];
      w7 <= w6;
    end
  end

  // Form the contribution in the head registers
  always_ff @(posedge gclk) begin
    if (stage_load) begin
      lr_p <= {4'd0, p_low7} + {p_high7, 4'd0};
      lr_w <= w7;
    end
  end

endmodule
