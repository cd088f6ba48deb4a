// Bank unit
module bank_unit (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        group_enable,
  input  logic        rst_n,
  input  logic        cg_force,
  input  logic        scan_en,

  // Crossbar stage 2 and the lookahead from stage 1
  input  logic        lane_valid,
  input  logic        lane_soon,
  input  logic [7:0]  lane_addr,
  input  logic [63:0] lane_word,
  input  logic        refill_valid,
  input  logic [7:0]  refill_addr,
  input  logic [63:0] refill_word,
  input  logic        drain_valid,
  input  logic [7:0]  drain_addr,

  // Drain data to the collection
  input  logic        drain_take,
  output logic        drain_full,
  output logic [63:0] drain_data,

  // Group clock enable and saturation events
  output logic        busy,
  output logic        sum_sat_evt,
  output logic        weight_sat_evt
);

  logic        leaf_rst_n;

  // Arbitrate stage
  logic        arb_valid;
  logic [7:0]  arb_addr;
  logic [63:0] arb_word;
  logic        refill_wait;
  logic        drain_wait;
  logic [7:0]  drain_wait_addr;
  logic        refill_go;
  logic        drain_go;

  // Accumulate stage
  logic        acc_valid;
  logic [3:0]  acc_read;
  logic [3:0]  acc_forward;
  logic [7:0]  acc_addr;
  logic [63:0] acc_word;
  logic [63:0] acc_base;
  logic [24:0] sum_even;
  logic [24:0] sum_odd;
  logic [8:0]  weight_even;
  logic [8:0]  weight_odd;
  logic [63:0] acc_sum;
  logic [3:0]  acc_carry;

  // Write-back stage
  logic        wb_valid;
  logic [7:0]  wb_addr;
  logic [63:0] wb_sum;
  logic [7:0]  wb_carry;
  logic [63:0] wb_word;

  // Drain read tracking
  logic        drain_pending;
  logic        drain_read;

  // Stage and memory clock gates
  logic        arb_gate_enable;
  logic        acc_gate_enable;
  logic        wb_gate_enable;
  logic        drain_gate_enable;
  logic        mem_gate_enable;
  logic        arb_gate_on;
  logic        acc_gate_on;
  logic        wb_gate_on;
  logic        drain_gate_on;
  logic        mem_gate_on;
  logic        arb_clk;
  logic        acc_clk;
  logic        wb_clk;
  logic        drain_clk;
  logic        mem_clk;

  // Memory port
  logic        mem_enable;
  logic [7:0]  mem_addr;
  logic [63:0] mem_read_data;

  // Register the leaf reset
  always_ff @(posedge clk) begin
    leaf_rst_n <= rst_n;
  end

  // Load the input register and the refill and drain flags
  // The refill word and its address stay in the quad's crossbar stage until the
  // grant, because the next refill word of the quad comes eight beats later.
  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      arb_valid <= 1'b0;
      refill_wait <= 1'b0;
      drain_wait <= 1'b0;
    end else begin
      arb_valid <= lane_valid;
      refill_wait <= refill_valid | (refill_wait & ~refill_go);
      drain_wait <= drain_valid | (drain_wait & ~drain_go);
    end
  end

  always_ff @(posedge arb_clk) begin
    arb_addr <= lane_addr;
    arb_word <= lane_word;
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      drain_wait_addr <= drain_addr;
    end
  end

  // Grant lane, then refill, then drain
  // A refill writes two cycles after its grant, so it must not be granted
  // when a lane update will arbitrate in that cycle.
  assign refill_go = refill_wait & ~arb_valid & ~lane_soon;
  assign drain_go = drain_wait & ~arb_valid & ~refill_go & ~wb_valid & ~drain_pending;

  // Drive the memory port
  assign mem_enable = wb_valid | arb_valid | drain_go;
  assign mem_addr = wb_valid ? wb_addr : (arb_valid ? arb_addr : drain_wait_addr);

  sram_256x64 u_sram (
    .clk        (mem_clk),
    .enable     (mem_enable),
    .write      (wb_valid),
    .address    (mem_addr),
    .write_data (wb_word),
    .read_data  (mem_read_data)
  );

  // Move the granted operation to the accumulate stage
  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= arb_valid | refill_go;
    end
  end

  // Decide the base of the next accumulate
  // The write-back lands after this read, so an equal address takes its result.
  // A refill adds its word to zero in place of a separate bypass, which keeps a
  // multiplexer off the path from the read data. Each select has four copies,
  // one for every 16 bits of the word, to keep its load small.
  always_ff @(posedge acc_clk) begin
    acc_forward <= {4{arb_valid & acc_valid & (acc_addr == arb_addr)}};
    acc_read <= {4{arb_valid & ~(acc_valid & (acc_addr == arb_addr))}};
    acc_addr <= arb_valid ? arb_addr : refill_addr;
    acc_word <= arb_valid ? arb_word : refill_word;
  end

  // Add both pixels, keeping the carries
  for (genvar i = 0; i < 4; i++) begin : g_base
    assign acc_base[16*i +: 16] = ({16{acc_forward[i]}} & wb_word[16*i +: 16])
                                | ({16{acc_read[i]}} & mem_read_data[16*i +: 16]);
  end

  assign sum_even = {1'b0, acc_base[23:0]} + {1'b0, acc_word[23:0]};
  assign weight_even = {1'b0, acc_base[31:24]} + {1'b0, acc_word[31:24]};
  assign sum_odd = {1'b0, acc_base[55:32]} + {1'b0, acc_word[55:32]};
  assign weight_odd = {1'b0, acc_base[63:56]} + {1'b0, acc_word[63:56]};

  assign acc_sum = {weight_odd[7:0], sum_odd[23:0], weight_even[7:0], sum_even[23:0]};
  assign acc_carry = {weight_odd[8], sum_odd[24], weight_even[8], sum_even[24]};

  // Register the sum and its carries for write-back
  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= acc_valid;
    end
  end

  always_ff @(posedge wb_clk) begin
    wb_addr <= acc_addr;
    wb_sum <= acc_sum;
    wb_carry <= {acc_carry[3], {3{acc_carry[2]}}, acc_carry[1], {3{acc_carry[0]}}};
  end

  // Saturate in the write-back stage, off the path from the read data
  // Every byte has its own copy of its field's carry, because the saturated
  // word also feeds the forwarding path.
  for (genvar i = 0; i < 8; i++) begin : g_saturate
    assign wb_word[8*i +: 8] = wb_sum[8*i +: 8] | {8{wb_carry[i]}};
  end

  // Signal saturation in the write-back cycle
  // Register the saturation events for the long run to the sequencer
  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      sum_sat_evt <= 1'b0;
      weight_sat_evt <= 1'b0;
    end else begin
      sum_sat_evt <= wb_valid & (wb_carry[0] | wb_carry[4]);
      weight_sat_evt <= wb_valid & (wb_carry[3] | wb_carry[7]);
    end
  end

  // Capture drain data in the cycle after the read and hold it until taken
  always_ff @(posedge clk) begin
    if (!leaf_rst_n) begin
      drain_pending <= 1'b0;
      drain_read <= 1'b0;
      drain_full <= 1'b0;
    end else begin
      drain_pending <= drain_go | (drain_pending & ~drain_take);
      drain_read <= drain_go;
      drain_full <= drain_read | (drain_full & ~drain_take);
    end
  end

  always_ff @(posedge drain_clk) begin
    drain_data <= mem_read_data;
  end

  // Enable each stage and memory gate a cycle ahead
  // A stage's gate opens for every operation that the stage takes next; the
  // accumulate gate also opens for a refill word that is not yet granted, and
  // the stage's valid flop stays low after such an edge. The gates take the
  // free clock beside the group gate, so that the bank's registers sit one gate
  // below the root, and each also waits for the group gate's enable.
  always_ff @(posedge clk) begin
    arb_gate_enable <= cg_force | lane_soon;
    acc_gate_enable <= cg_force | lane_valid | refill_valid | (refill_wait & ~refill_go);
    wb_gate_enable <= cg_force | arb_valid | refill_go;
    drain_gate_enable <= cg_force | drain_go;
    mem_gate_enable <= cg_force | lane_valid | acc_valid | drain_valid | (drain_wait & ~drain_go);
  end

  assign arb_gate_on = arb_gate_enable & group_enable;
  assign acc_gate_on = acc_gate_enable & group_enable;
  assign wb_gate_on = wb_gate_enable & group_enable;
  assign drain_gate_on = drain_gate_enable & group_enable;
  assign mem_gate_on = mem_gate_enable & group_enable;

  clock_gate u_arb_gate (
    .clk         (core_clk),
    .enable      (arb_gate_on),
    .test_enable (scan_en),
    .gated_clk   (arb_clk)
  );

  clock_gate u_acc_gate (
    .clk         (core_clk),
    .enable      (acc_gate_on),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  clock_gate u_wb_gate (
    .clk         (core_clk),
    .enable      (wb_gate_on),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  clock_gate u_drain_gate (
    .clk         (core_clk),
    .enable      (drain_gate_on),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  clock_gate u_mem_gate (
    .clk         (core_clk),
    .enable      (mem_gate_on),
    .test_enable (scan_en),
    .gated_clk   (mem_clk)
  );

  // Keep the group clock running while any operation is here
  // The event flops need one more edge to fall, or the gated clock would hold them high
  assign busy = arb_valid | refill_wait | drain_wait | acc_valid | wb_valid | drain_pending | sum_sat_evt | weight_sat_evt;

  // Note the first reset of eight leaf cycles, before which the start state is not judged
  // A random start can hold the leaf low for a few cycles before the tree has
  // passed the reset on. Only assertions read these flops, so synthesis drops them.
  logic [7:0] reset_history = 8'hFF;
  bit reset_seen = 1'b0;

  // Check the schedule
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], leaf_rst_n !== 1'b0};
    if (reset_history == 8'd0) begin
      reset_seen <= 1'b1;
    end
    if (leaf_rst_n === 1'b1 && reset_seen) begin
      port_collision: assert (!(wb_valid && arb_valid));
      refill_overrun: assert (!(refill_valid && refill_wait && !refill_go));
      drain_overrun: assert (!(drain_valid && drain_wait && !drain_go));
      early_take: assert (!(drain_take && !drain_full));
      memory_gate_open: assert (!mem_enable || mem_gate_on);
      arb_gate_open: assert (!lane_valid || arb_gate_on);
      acc_gate_open: assert (!(arb_valid || refill_go) || acc_gate_on);
      wb_gate_open: assert (!acc_valid || wb_gate_on);
      drain_gate_open: assert (!drain_read || drain_gate_on);
    end
  end

  // Check that a lane update seen in crossbar stage 1 writes back in cycle 5
  lane_arrives: assert property (@(posedge clk) disable iff (leaf_rst_n !== 1'b1 || !reset_seen)
    lane_soon |=> lane_valid);
  lane_writeback: assert property (@(posedge clk) disable iff (leaf_rst_n !== 1'b1 || !reset_seen)
    $past(lane_valid, 3) |-> (wb_valid && wb_addr == $past(arb_addr, 2)));

endmodule
