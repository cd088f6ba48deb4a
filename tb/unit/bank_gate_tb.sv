// Bank unit directed testbench

// Compare the edges of a clock gate with its enable
module gate_watch #(
  parameter string NAME = "gate"
) (
  input logic clk,
  input logic active,
  input logic forced,
  input logic group_open,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  int   open_cycles = 0;
  int   closed_cycles = 0;
  int   errors = 0;
  logic edge_due = 1'b0;
  logic edge_seen = 1'b0;
  logic armed = 1'b0;

  always @(posedge gated_clk) begin
    edge_seen = 1'b1;
  end

  // Latch the enable while the clock is low, as the cell does
  always @(negedge clk) begin
    if (armed && edge_seen !== edge_due) begin
      errors++;
      if (errors < 5 && edge_due) begin
        $display("bank_gate_tb: ERROR %s gate passed no edge while enabled", NAME);
      end
      if (errors < 5 && !edge_due) begin
        $display("bank_gate_tb: ERROR %s gate passed an edge while disabled", NAME);
      end
    end
    armed = active;
    edge_due = enable | test_enable;
    edge_seen = 1'b0;
    if (armed && forced && !edge_due) begin
      errors++;
      if (errors < 5) begin
        $display("bank_gate_tb: ERROR %s gate closed while cg_force was high", NAME);
      end
    end
    if (armed && !group_open && !test_enable && edge_due) begin
      errors++;
      if (errors < 5) begin
        $display("bank_gate_tb: ERROR %s gate open while the group gate is closed", NAME);
      end
    end
    if (armed && edge_due) open_cycles++;
    if (armed && !edge_due) closed_cycles++;
  end

endmodule

module bank_gate_tb;

  typedef struct packed {
    logic [7:0]  addr;
    logic [63:0] word;
  } operation_t;

  localparam longint CASE_CYCLES = 64;
  localparam longint START = 40;

  logic clk = 1'b0;
  logic rst_n;
  logic cg_force;
  logic scan_en;
  logic group_enable;
  logic group_clk;

  always #1 clk = ~clk;

  // Bank ports
  logic        lane_valid;
  logic        lane_soon;
  logic [7:0]  lane_addr;
  logic [63:0] lane_word;
  logic        refill_valid;
  logic [7:0]  refill_addr;
  logic [63:0] refill_word;
  logic        drain_valid;
  logic [7:0]  drain_addr;
  logic        drain_take;
  logic        drain_full;
  logic [63:0] drain_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sum_sat_evt;
  logic        weight_sat_evt;

  // Gate the bank's group clock as the crossbar does, so that it stops whenever it may
  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  bank_unit u_dut (
    .clk            (group_clk),
    .core_clk       (clk),
    .group_enable   (group_enable),
    .rst_n          (rst_n),
    .cg_force       (cg_force),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid),
    .lane_soon      (lane_soon),
    .lane_addr      (lane_addr),
    .lane_word      (lane_word),
    .refill_valid   (refill_valid),
    .refill_addr    (refill_addr),
    .refill_word    (refill_word),
    .drain_valid    (drain_valid),
    .drain_addr     (drain_addr),
    .drain_take     (drain_take),
    .drain_full     (drain_full),
    .drain_data     (drain_data),
    .busy           (busy),
    .sum_sat_evt    (sum_sat_evt),
    .weight_sat_evt (weight_sat_evt)
  );

  // Watch every gate of the bank
  // Each enable flop sees cg_force a cycle late, so the watch is given the forced cycles that way.
  logic watch_active;
  logic force_before;

  gate_watch #(.NAME("memory")) u_watch_memory (
    .clk (clk), .active (watch_active), .forced (force_before),
    .group_open (group_enable), .enable (u_dut.mem_gate_on),
    .test_enable (scan_en), .gated_clk (u_dut.mem_clk)
  );

  gate_watch #(.NAME("arbitrate")) u_watch_arbitrate (
    .clk (clk), .active (watch_active), .forced (force_before),
    .group_open (group_enable), .enable (u_dut.arb_gate_on),
    .test_enable (scan_en), .gated_clk (u_dut.arb_clk)
  );

  gate_watch #(.NAME("accumulate")) u_watch_accumulate (
    .clk (clk), .active (watch_active), .forced (force_before),
    .group_open (group_enable), .enable (u_dut.acc_gate_on),
    .test_enable (scan_en), .gated_clk (u_dut.acc_clk)
  );

  gate_watch #(.NAME("write-back")) u_watch_writeback (
    .clk (clk), .active (watch_active), .forced (force_before),
    .group_open (group_enable), .enable (u_dut.wb_gate_on),
    .test_enable (scan_en), .gated_clk (u_dut.wb_clk)
  );

  gate_watch #(.NAME("drain")) u_watch_drain (
    .clk (clk), .active (watch_active), .forced (force_before),
    .group_open (group_enable), .enable (u_dut.drain_gate_on),
    .test_enable (scan_en), .gated_clk (u_dut.drain_clk)
  );

  // Schedule by cycle of port valid, refill grant and lane arbitration
  operation_t lane_at [longint];
  operation_t refill_at [longint];
  operation_t grant_at [longint];
  logic [7:0] drain_at [longint];
  bit         lane_arbitrates [longint];

  // Reference memory and the drains in order
  logic [63:0] model [256];
  logic [63:0] drain_expected [$];
  int          drain_hold [$];

  int unsigned seed;
  int          repeats;
  longint cycle = 0;
  longint fill_end;
  longint scan_start;
  longint cases_start;
  longint cases_end;
  longint final_end;
  int     errors = 0;
  int     drain_errors = 0;
  int     grant_errors = 0;
  int     stage_errors = 0;
  int     gate_errors = 0;
  int     cases_after_lane = 0;
  int     cases_forwarded = 0;
  int     sum_events_expected = 0;
  int     weight_events_expected = 0;
  int     sum_events_seen = 0;
  int     weight_events_seen = 0;
  int     grants_seen = 0;
  int     grants_after_lane = 0;
  int     forwards_seen = 0;
  int     drains_scheduled = 0;
  int     drains_checked = 0;
  int     drain_wait_cycles = 0;
  int     drain_wait_max = 0;
  int     group_stopped = 0;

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

  // Draw a word whose fields are now and then near full
  function automatic logic [63:0] random_word();
    logic [63:0] word;
    word = {$urandom, $urandom};
    if ($urandom % 4 != 0) begin
      word &= 64'h3f3fffff_3f3fffff;
    end
    return word;
  endfunction

  function automatic logic [7:0] other_address(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] c;
    do begin
      c = 8'($urandom);
    end while (c == a || c == b);
    return c;
  endfunction

  // Schedule a lane update that arbitrates in cycle arb
  task automatic add_lane(input longint arb, input logic [7:0] addr, input logic [63:0] word);
    logic sum_hit;
    logic weight_hit;
    for (longint c = arb - 7; c <= arb + 7; c++) begin
      if (lane_arbitrates.exists(c)) $fatal(1, "bank_gate_tb: schedule puts lane updates %0d cycles apart", arb - c);
    end
    lane_at[arb - 1] = '{addr, word};
    lane_arbitrates[arb] = 1'b1;
    model[addr] = accumulate(model[addr], word, sum_hit, weight_hit);
    sum_events_expected += int'(sum_hit);
    weight_events_expected += int'(weight_hit);
  endtask

  task automatic add_refill(input longint valid, input logic [7:0] addr, input logic [63:0] word);
    for (longint c = valid - 7; c <= valid + 7; c++) begin
      if (refill_at.exists(c)) $fatal(1, "bank_gate_tb: schedule puts refill words %0d cycles apart", valid - c);
    end
    refill_at[valid] = '{addr, word};
    model[addr] = word;
  endtask

  task automatic add_drain(input longint valid, input logic [7:0] addr, input int hold);
    drain_at[valid] = addr;
    drain_expected.push_back(model[addr]);
    drain_hold.push_back(hold);
    drains_scheduled++;
  endtask

  // Grant each refill where the bank must, once every lane update is placed
  task automatic place_grants();
    foreach (refill_at[valid]) begin
      longint grant;
      grant = valid + 1;
      while (lane_arbitrates.exists(grant) || lane_arbitrates.exists(grant + 2)) begin
        grant++;
      end
      grant_at[grant] = refill_at[valid];
    end
  endtask

  // Build the whole run
  task automatic build_schedule();
    longint base;
    longint offsets [$];

    // Fill every word
    for (int a = 0; a < 256; a++) begin
      add_refill(START + 8 * a, 8'(a), random_word());
    end
    fill_end = START + 8 * 256 + 8;
    scan_start = fill_end + 8;
    cases_start = scan_start + 16;

    // Draw the refill offsets in a random order
    for (int r = 0; r < repeats; r++) begin
      for (longint d = -4; d <= 4; d++) begin
        offsets.push_back(d);
      end
    end
    offsets.shuffle();

    // Lane update of A at t, refill of B at t + d, a drain of E that may wait on both,
    // and a drain of B held over a read of C
    base = cases_start;
    foreach (offsets[i]) begin
      longint     t;
      longint     d;
      logic [7:0] a;
      logic [7:0] b;
      logic [7:0] c;
      logic [7:0] e;
      t = base + 8;
      d = offsets[i];
      a = 8'($urandom);
      b = other_address(a, a);
      if (d <= -2 && $urandom % 2 == 0) begin
        b = a;
      end
      c = other_address(a, b);
      e = other_address(a, b);
      if (b == a) begin
        add_refill(t + d, b, random_word());
        add_lane(t, a, random_word());
        cases_forwarded += int'(d == -3 || d == -2);
      end else begin
        add_lane(t, a, random_word());
        add_refill(t + d, b, random_word());
      end
      cases_after_lane += int'(d == 1);
      add_drain(t - 3 + longint'(int'($urandom % 8)), e, int'($urandom % 4));
      add_drain(base + 24, a, int'($urandom % 4));
      add_drain(base + 40, b, 12);
      add_lane(base + 50, c, random_word());
      base += CASE_CYCLES;
    end
    cases_end = base;

    // Drain every word
    for (int a = 0; a < 256; a++) begin
      add_drain(cases_end + 16 * a, 8'(a), int'($urandom % 4));
    end
    final_end = cases_end + 16 * 256 + 16;

    place_grants();
    $display("bank_gate_tb: seed %0d, %0d cases, %0d with the refill granted two cycles after the lane update, %0d forwarded",
             seed, offsets.size(), cases_after_lane, cases_forwarded);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("repeats=%d", repeats)) repeats = 16;
    void'($urandom(seed));
    build_schedule();
  end

  // Reset with the gates forced open, then drive the schedule
  assign watch_active = cycle > 4;

  always @(posedge clk) begin
    longint next;
    next = cycle + 1;
    cycle <= next;
    force_before <= cg_force;
    rst_n <= next >= 20;
    cg_force <= next < 24;
    scan_en <= next >= scan_start && next < scan_start + 4;

    // Open the group clock for inputs now and next, and for a busy bank
    group_enable <= cg_force || u_dut.busy || lane_soon || lane_valid || refill_valid || drain_valid
                    || lane_at.exists(next + 1) || lane_at.exists(next) || refill_at.exists(next)
                    || drain_at.exists(next);

    lane_soon <= lane_at.exists(next + 1);
    lane_valid <= lane_at.exists(next);
    if (lane_at.exists(next)) begin
      lane_addr <= lane_at[next].addr;
      lane_word <= lane_at[next].word;
    end else begin
      lane_addr <= 8'($urandom);
      lane_word <= {$urandom, $urandom};
    end

    // Hold the refill word until the next one, as the crossbar does
    refill_valid <= refill_at.exists(next);
    if (refill_at.exists(next)) begin
      refill_addr <= refill_at[next].addr;
      refill_word <= refill_at[next].word;
    end

    drain_valid <= drain_at.exists(next);
    if (drain_at.exists(next)) begin
      drain_addr <= drain_at[next];
    end else begin
      drain_addr <= 8'($urandom);
    end
  end

  // Set every stage enable flop while the group gate is closed, as a scan load can
  // The gates must stay closed until the group gate opens again.
  always @(posedge clk) begin
    if (cycle == scan_start + 8) begin
      if (group_enable) begin
        errors++;
        $display("bank_gate_tb: ERROR group gate open at cycle %0d, where the enables are set", cycle);
      end
      force u_dut.mem_gate_enable = 1'b1;
      force u_dut.arb_gate_enable = 1'b1;
      force u_dut.acc_gate_enable = 1'b1;
      force u_dut.wb_gate_enable = 1'b1;
      force u_dut.drain_gate_enable = 1'b1;
    end
    if (cycle == scan_start + 9) begin
      release u_dut.mem_gate_enable;
      release u_dut.arb_gate_enable;
      release u_dut.acc_gate_enable;
      release u_dut.wb_gate_enable;
      release u_dut.drain_gate_enable;
    end
  end

  // Take drain data after its hold and compare it with the model
  int full_cycles = 0;
  int take_hold = 0;

  assign drain_take = cycle >= START && drain_full && full_cycles >= take_hold;

  always @(posedge clk) begin
    if (drain_take) begin
      if (drain_expected.size() == 0) begin
        errors++;
        $display("bank_gate_tb: ERROR unscheduled drain data %016x at cycle %0d", drain_data, cycle);
      end else begin
        logic [63:0] expected;
        expected = drain_expected.pop_front();
        void'(drain_hold.pop_front());
        drains_checked++;
        if (drain_data !== expected) begin
          errors++;
          drain_errors++;
          if (drain_errors < 5) begin
            $display("bank_gate_tb: ERROR drain data %0d at cycle %0d: got %016x expected %016x",
                     drains_checked, cycle, drain_data, expected);
          end
        end
      end
      full_cycles <= 0;
      take_hold <= drain_hold.size() > 0 ? drain_hold[0] : 0;
    end else if (drain_full) begin
      full_cycles <= full_cycles + 1;
    end else begin
      take_hold <= drain_hold.size() > 0 ? drain_hold[0] : 0;
    end
  end

  // Check every refill grant and the accumulate stage that follows it
  logic        granted_before = 1'b0;
  logic        granted_after_lane = 1'b0;
  operation_t  granted;
  logic [1:0]  arb_history = 2'b00;

  always @(posedge clk) begin
    // Read the schedule only where it holds an entry, because a read of a missing key adds one
    if (cycle >= START) begin
      logic       grant_due;
      logic [7:0] grant_addr;
      grant_due = grant_at.exists(cycle);
      grant_addr = u_dut.refill_addr;
      if (grant_due) begin
        grant_addr = grant_at[cycle].addr;
      end
      if (u_dut.refill_go !== grant_due || u_dut.refill_addr !== grant_addr) begin
        errors++;
        grant_errors++;
        if (grant_errors < 5) begin
          $display("bank_gate_tb: ERROR refill grant %0b of %02x at cycle %0d, expected %0b of %02x",
                   u_dut.refill_go, u_dut.refill_addr, cycle, grant_due, grant_addr);
        end
      end
    end

    // A refill adds its word to zero, whatever the memory's read port holds
    if (granted_before) begin
      if (!(u_dut.acc_valid === 1'b1 && u_dut.acc_read === 4'b0000 && u_dut.acc_forward === 4'b0000
            && u_dut.acc_addr === granted.addr && u_dut.acc_word === granted.word)) begin
        errors++;
        stage_errors++;
        if (stage_errors < 5) begin
          $display("bank_gate_tb: ERROR refill of %02x in the accumulate stage at cycle %0d with read %04b forward %04b address %02x",
                   granted.addr, cycle, u_dut.acc_read, u_dut.acc_forward, u_dut.acc_addr);
        end
      end
      grants_seen++;
      grants_after_lane += int'(granted_after_lane);
    end
    granted_before <= cycle >= START && u_dut.refill_go;
    granted_after_lane <= u_dut.refill_go && !u_dut.arb_valid && arb_history[1];
    granted <= '{u_dut.refill_addr, u_dut.refill_word};
    arb_history <= {arb_history[0], u_dut.arb_valid};

    // Count the cycles in which the port schedule holds a drain read back
    if (u_dut.drain_wait && !u_dut.drain_go && !u_dut.drain_pending) begin
      drain_wait_cycles <= drain_wait_cycles + 1;
      if (drain_wait_cycles + 1 > drain_wait_max) drain_wait_max <= drain_wait_cycles + 1;
    end else begin
      drain_wait_cycles <= 0;
    end

    if (cycle >= START) begin
      group_stopped += int'(!group_enable);
      forwards_seen += int'(u_dut.acc_valid && u_dut.acc_forward != 4'b0000);
      sum_events_seen += int'(sum_sat_evt);
      weight_events_seen += int'(weight_sat_evt);
    end
  end

  // Report each phase and finish
  always @(posedge clk) begin
    if (cycle == fill_end) begin
      $display("bank_gate_tb: memory filled at cycle %0d, %0d refill grants checked", cycle, grants_seen);
    end
    if (cycle == cases_end) begin
      $display("bank_gate_tb: cases done at cycle %0d, %0d refill grants checked, %0d of them two cycles after a lane update, %0d forwards",
               cycle, grants_seen, grants_after_lane, forwards_seen);
      $display("bank_gate_tb: longest drain wait %0d cycles", drain_wait_max);
    end
    if (cycle == final_end) begin
      $display("bank_gate_tb: memory drained at cycle %0d, %0d drains checked, group clock stopped %0d cycles",
               cycle, drains_checked, group_stopped);
      if (drains_checked != drains_scheduled) begin
        errors++;
        $display("bank_gate_tb: ERROR %0d of %0d drains taken", drains_checked, drains_scheduled);
      end
      if (grants_after_lane != cases_after_lane || forwards_seen != cases_forwarded) begin
        errors++;
        $display("bank_gate_tb: ERROR %0d grants two cycles after a lane update for %0d cases, %0d forwards for %0d",
                 grants_after_lane, cases_after_lane, forwards_seen, cases_forwarded);
      end
      if (sum_events_seen != sum_events_expected || weight_events_seen != weight_events_expected) begin
        errors++;
        $display("bank_gate_tb: ERROR saturation events sum %0d/%0d weight %0d/%0d",
                 sum_events_seen, sum_events_expected, weight_events_seen, weight_events_expected);
      end
      check_watch("memory", u_watch_memory.open_cycles, u_watch_memory.closed_cycles, u_watch_memory.errors);
      check_watch("arbitrate", u_watch_arbitrate.open_cycles, u_watch_arbitrate.closed_cycles, u_watch_arbitrate.errors);
      check_watch("accumulate", u_watch_accumulate.open_cycles, u_watch_accumulate.closed_cycles, u_watch_accumulate.errors);
      check_watch("write-back", u_watch_writeback.open_cycles, u_watch_writeback.closed_cycles, u_watch_writeback.errors);
      check_watch("drain", u_watch_drain.open_cycles, u_watch_drain.closed_cycles, u_watch_drain.errors);
      if (errors == 0) begin
        $display("bank_gate_tb: PASS");
        $finish;
      end else begin
        $display("bank_gate_tb: FAIL %0d errors, %0d in drain data, %0d in refill grants, %0d in the accumulate stage, %0d in the gates",
                 errors, drain_errors, grant_errors, stage_errors, gate_errors);
        $fatal(1);
      end
    end
  end

  // Require each gate to have both opened and closed, with its edges as enabled
  task automatic check_watch(input string name, input int open_cycles, input int closed_cycles,
                             input int watch_errors);
    $display("bank_gate_tb: %s gate open %0d and closed %0d cycles, %0d edge errors",
             name, open_cycles, closed_cycles, watch_errors);
    if (open_cycles == 0 || closed_cycles == 0 || watch_errors != 0) begin
      errors++;
      gate_errors++;
      $display("bank_gate_tb: ERROR %s gate did not follow its enable", name);
    end
  endtask

endmodule
