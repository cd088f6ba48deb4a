// Saturation flags against IRQ_STATUS clears
`timescale 1ns/1ps

module sat_clear_tb;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Streams held idle
  logic [127:0] tile_tdata = '0;
  logic tile_tvalid = 1'b0;
  logic tile_tlast = 1'b0;
  logic tile_tdest = 1'b0;
  wire tile_tready;
  logic [255:0] refill_tdata = '0;
  logic refill_tvalid = 1'b0;
  logic refill_tlast = 1'b0;
  wire refill_tready;
  wire [255:0] drain_tdata;
  wire drain_tvalid;
  wire drain_tlast;
  logic drain_tready = 1'b1;
  wire [63:0] pos_data;
  wire pos_valid;
  logic pos_ready = 1'b1;

  // Register port
  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = 4'hF;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  logic axil_bready = 1'b1;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  logic axil_rready = 1'b1;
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
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;

  // Start states before the write
  localparam int SETUP_CLEAR = 0;
  localparam int SETUP_LEFTOVER = 1;
  localparam int SETUP_SET = 2;

  // Trace window around c0, in core_clk edges
  localparam int TRACE_LOW = -16;
  localparam int TRACE_HIGH = 32;
  localparam int TRACE_SIZE = TRACE_HIGH - TRACE_LOW + 1;

  // Reads fired inside the window, as offsets from c0
  localparam int READS = 7;
  localparam int READ_FIRE [READS] = '{-2, 2, 6, 10, 14, 18, 22};
  localparam bit READ_IS_STATUS [READS] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};

  // Run state
  int errors = 0;
  int runs = 0;
  int failed_runs = 0;
  longint core_edge = 0;

  // c0 is the cfg_clk edge that samples the register block's write_fire high
  // for the W1C write of IRQ_STATUS. At c0 the bit clears, the clear-request
  // toggle changes and bvalid rises. Offsets count core_clk edges from c0, so
  // even offsets are cfg_clk edges.
  longint c0 = 0;
  bit tracing = 1'b0;
  bit trace_irq [TRACE_SIZE];
  bit trace_bvalid [TRACE_SIZE];
  bit trace_cfg [TRACE_SIZE];
  logic [31:0] read_data [READS];
  bit read_done [READS];
  string notes;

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

  // Count core_clk edges
  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
  end

  // Trace the port outputs after every edge of the window
  // Outputs change only on rising edges, so the falling edge sees the value
  // that the edge just launched. cfg_clk is high there after a shared edge.
  always @(negedge core_clk) begin
    longint position;
    position = core_edge - c0;
    if (tracing && position >= TRACE_LOW && position <= TRACE_HIGH) begin
      trace_irq[position - TRACE_LOW] = irq;
      trace_bvalid[position - TRACE_LOW] = axil_bvalid;
      trace_cfg[position - TRACE_LOW] = cfg_clk;
    end
  end

  // Bound the run
  initial begin
    longint limit_ns;
    limit_ns = 2000000;
    #(limit_ns * 1ns);
    $display("FAIL: time-out after %0d ns", limit_ns);
    $fatal(1, "time-out");
  end

  // Name an edge relative to c0
  function automatic string at(input int position);
    if (position == 0) return "c0";
    return (position > 0) ? $sformatf("c0+%0d", position) : $sformatf("c0-%0d", -position);
  endfunction

  // Name the register of a window read
  function automatic string read_name(input int index);
    if (READ_IS_STATUS[index]) return "STATUS";
    return "IRQ_STATUS";
  endfunction

  // Append to a list of findings
  function automatic string join_notes(input string list, input string item);
    if (list.len() == 0) return item;
    return {list, "; ", item};
  endfunction

  // Record a failure of the current run
  function automatic void note(input string message);
    errors++;
    notes = join_notes(notes, message);
  endfunction

  // Step to the falling edge just before core_clk edge number
  task automatic before_edge(input longint number);
    while (core_edge < number - 1) @(negedge core_clk);
    if (core_edge != number - 1) begin
      note($sformatf("schedule missed edge %0d", number));
    end
  endtask

  // Step to a falling edge whose next rising edge is shared with cfg_clk
  task automatic before_cfg_edge();
    @(negedge core_clk);
    while (cfg_clk !== 1'b0) @(negedge core_clk);
  endtask

  // Write a register with the handshakes at cfg_clk pace
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    before_cfg_edge();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    waited = 0;
    while (axil_awvalid || axil_wvalid) begin
      bit aw_taken;
      bit w_taken;
      aw_taken = axil_awvalid && axil_awready;
      w_taken = axil_wvalid && axil_wready;
      @(negedge core_clk);
      if (aw_taken) axil_awvalid = 1'b0;
      if (w_taken) axil_wvalid = 1'b0;
      before_cfg_edge();
      if (++waited > 64) begin
        $display("FAIL: write of %03h not accepted", address);
        $fatal(1, "register port stuck");
      end
    end
    while (axil_bvalid !== 1'b1) begin
      before_cfg_edge();
      if (++waited > 64) begin
        $display("FAIL: no response to the write of %03h", address);
        $fatal(1, "register port stuck");
      end
    end
    if (axil_bresp != 2'b00) note($sformatf("write response %0d", axil_bresp));
    @(negedge core_clk);
  endtask

  // Read a register with the handshakes at cfg_clk pace
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    before_cfg_edge();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    waited = 0;
    while (axil_arvalid) begin
      bit taken;
      taken = axil_arready;
      @(negedge core_clk);
      if (taken) axil_arvalid = 1'b0;
      before_cfg_edge();
      if (++waited > 64) begin
        $display("FAIL: read of %03h not accepted", address);
        $fatal(1, "register port stuck");
      end
    end
    while (axil_rvalid !== 1'b1) begin
      before_cfg_edge();
      if (++waited > 64) begin
        $display("FAIL: no data for the read of %03h", address);
        $fatal(1, "register port stuck");
      end
    end
    data = axil_rdata;
    @(negedge core_clk);
  endtask

  // Apply both resets, then let the trees and the ready flops release
  task automatic reset_block();
    before_cfg_edge();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (24) @(negedge core_clk);
    before_cfg_edge();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (16) @(negedge core_clk);
  endtask

  // Hold the engine alone in reset for the minimum length
  task automatic reset_engine();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (16) @(negedge core_clk);
  endtask

  // Pulse one flag's saturation event so that the flag flop captures it at edge number
  // The event inputs are bank flops on gated clocks, and a released variable
  // keeps its forced value until its next assignment. Force them back to 0,
  // the value of idle banks, before the release.
  task automatic saturate(input bit weight, input longint number);
    before_edge(number);
    if (weight) force dut.u_block_sequencer.weight_sat_evt = 32'h0000_0100;
    else force dut.u_block_sequencer.sum_sat_evt = 32'h0000_0100;
    before_edge(number + 1);
    if (weight) begin
      force dut.u_block_sequencer.weight_sat_evt = 32'h0;
      release dut.u_block_sequencer.weight_sat_evt;
    end else begin
      force dut.u_block_sequencer.sum_sat_evt = 32'h0;
      release dut.u_block_sequencer.sum_sat_evt;
    end
  endtask

  // Launch the W1C write so that the register block performs it at c0
  // Address and data are taken together at c0 - 2, and the write fires on the
  // next cfg_clk edge, where bvalid rises.
  task automatic scheduled_write(input logic [31:0] data);
    before_edge(c0 - 2);
    if (axil_awready !== 1'b1 || axil_wready !== 1'b1) begin
      note("write channels not ready at c0 - 2");
    end
    axil_awaddr = REG_IRQ_STATUS;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    before_edge(c0 - 1);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
  endtask

  // Fire the window's reads at their planned cfg_clk edges
  task automatic scheduled_reads();
    for (int index = 0; index < READS; index++) begin
      before_edge(c0 + READ_FIRE[index] - 2);
      if (axil_arready !== 1'b1) begin
        note($sformatf("read channel not ready at %s", at(READ_FIRE[index] - 2)));
      end
      axil_araddr = READ_IS_STATUS[index] ? REG_STATUS : REG_IRQ_STATUS;
      axil_arvalid = 1'b1;
      before_edge(c0 + READ_FIRE[index] - 1);
      axil_arvalid = 1'b0;
      before_edge(c0 + READ_FIRE[index] + 1);
      read_done[index] = axil_rvalid === 1'b1;
      read_data[index] = axil_rdata;
    end
  endtask

  // Flag after core_clk edge c0 + position, per the clear mechanism
  function automatic bit model_flag(input int position, input int offset, input bit flag_before);
    if (position <= 0) return flag_before || offset <= position;
    return offset >= 0 && offset <= position;
  endfunction

  // IRQ_STATUS bit after cfg_clk edge c0 + position (position even)
  // The event is sampled at the first shared edge after the saturation, and
  // an event sampled at c0 wins over the clear.
  function automatic bit model_bit(input int position, input int offset, input bit bit_before);
    int sampled;
    sampled = (offset & 1) ? offset + 1 : offset + 2;
    if (position < 0) return bit_before || sampled <= position;
    return sampled >= 0 && sampled <= position;
  endfunction

  // Run one offset of one flag from one start state
  task automatic run_offset(input bit weight, input int setup, input int offset, output string outcome);
    logic [3:0] mask;
    int flag_index;
    bit flag_before;
    bit bit_before;
    logic [31:0] status;
    logic [31:0] irq_status;
    string rule_notes;
    string mechanism_notes;
    int rule_errors;
    int mechanism_errors;
    bit end_flag;
    bit end_bit;
    bit end_irq;
    bit flag_seen;
    int flag_seen_at;
    bit later_flag;
    bit later_bit;
    bit later_irq;
    string observed;

    mask = weight ? 4'h8 : 4'h4;
    flag_index = weight ? 3 : 2;
    flag_before = setup == SETUP_SET;
    bit_before = setup != SETUP_CLEAR;
    notes = "";
    errors = 0;

    // Prepare the start state
    reset_block();
    reg_write(REG_IRQ_ENABLE, {28'd0, mask});
    if (setup != SETUP_CLEAR) begin
      saturate(weight, core_edge + 4);
      repeat (8) @(negedge core_clk);
    end
    if (setup == SETUP_LEFTOVER) reset_engine();
    reg_read(REG_STATUS, status);
    reg_read(REG_IRQ_STATUS, irq_status);
    repeat (4) @(negedge core_clk);
    if (status[3:2] !== (flag_before ? mask[3:2] : 2'b00)) begin
      note($sformatf("start STATUS[3:2] %02b", status[3:2]));
    end
    if (irq_status[3:0] !== (bit_before ? mask : 4'h0)) begin
      note($sformatf("start IRQ_STATUS %01h", irq_status[3:0]));
    end
    if (irq !== bit_before) note($sformatf("start irq %0b", irq));
    if (errors != 0) begin
      outcome = $sformatf("start state wrong: %s", notes);
      return;
    end

    // Place c0 on a shared edge well ahead
    before_cfg_edge();
    c0 = core_edge + 1 + 16;
    read_done = '{default: 1'b0};
    tracing = 1'b1;
    fork
      scheduled_write({28'd0, mask});
      scheduled_reads();
      saturate(weight, c0 + offset);
    join
    before_edge(c0 + TRACE_HIGH + 2);
    tracing = 1'b0;

    // Confirm c0 from bvalid
    if (trace_bvalid[-1 - TRACE_LOW] !== 1'b0 || trace_bvalid[0 - TRACE_LOW] !== 1'b1) begin
      note("bvalid did not rise at c0");
    end
    if (trace_cfg[0 - TRACE_LOW] !== 1'b1 || trace_cfg[1 - TRACE_LOW] !== 1'b0) begin
      note("c0 is not a shared edge");
    end
    for (int index = 0; index < READS; index++) begin
      if (!read_done[index]) note($sformatf("read at %s returned no data", at(READ_FIRE[index])));
    end
    rule_notes = notes;
    mechanism_notes = "";
    rule_errors = errors;
    mechanism_errors = 0;

    // Rule: a saturation at or after the clear is reported
    end_irq = trace_irq[TRACE_SIZE - 1];
    end_flag = read_data[READS - 2][flag_index];
    end_bit = read_data[READS - 1][flag_index];
    if (offset >= 0 && !(end_bit && end_irq)) begin
      rule_errors++;
      rule_notes = join_notes(rule_notes, $sformatf("saturation at %s not reported (IRQ_STATUS bit %0b, irq %0b)", at(offset), end_bit, end_irq));
    end

    // Rule: after the clear the flag is never set with its bit clear
    flag_seen = 1'b0;
    flag_seen_at = 0;
    for (int index = 0; index < READS; index++) begin
      if (READ_FIRE[index] < 2) continue;
      if (READ_IS_STATUS[index] && read_data[index][flag_index] && !flag_seen) begin
        flag_seen = 1'b1;
        flag_seen_at = READ_FIRE[index];
      end
      if (!READ_IS_STATUS[index] && flag_seen && !read_data[index][flag_index]) begin
        rule_errors++;
        rule_notes = join_notes(rule_notes, $sformatf("flag set at %s, IRQ_STATUS bit clear at %s", at(flag_seen_at), at(READ_FIRE[index])));
      end
    end
    if (flag_seen) begin
      for (int position = flag_seen_at + 2; position <= TRACE_HIGH; position++) begin
        if (!trace_irq[position - TRACE_LOW]) begin
          rule_errors++;
          rule_notes = join_notes(rule_notes, $sformatf("flag set at %s, irq low after %s", at(flag_seen_at), at(position)));
          break;
        end
      end
    end

    // Mechanism: every read and every irq level of the window
    for (int index = 0; index < READS; index++) begin
      bit expected;
      bit got;
      got = read_data[index][flag_index];
      if (READ_IS_STATUS[index]) begin
        expected = model_flag(READ_FIRE[index] - 1, offset, flag_before);
      end else begin
        expected = model_bit(READ_FIRE[index] - 2, offset, bit_before);
      end
      if (got !== expected) begin
        mechanism_errors++;
        mechanism_notes = join_notes(mechanism_notes, $sformatf("%s at %s %0b, expected %0b", read_name(index), at(READ_FIRE[index]), got, expected));
      end
      if ((read_data[index][3:0] & ~mask) !== (READ_IS_STATUS[index] ? 4'h2 : 4'h0)) begin
        mechanism_errors++;
        mechanism_notes = join_notes(mechanism_notes, $sformatf("other bits of the read at %s: %01h", at(READ_FIRE[index]), read_data[index][3:0]));
      end
    end
    for (int position = TRACE_LOW + 4; position <= TRACE_HIGH; position++) begin
      int shared;
      bit expected;
      shared = position - (position & 1);
      expected = model_bit(shared - 2, offset, bit_before);
      if (trace_irq[position - TRACE_LOW] !== expected) begin
        mechanism_errors++;
        mechanism_notes = join_notes(mechanism_notes, $sformatf("irq after %s %0b, expected %0b", at(position), trace_irq[position - TRACE_LOW], expected));
        break;
      end
    end

    // Rule: a later saturation sets the bit and irq
    saturate(weight, core_edge + 4);
    repeat (8) @(negedge core_clk);
    reg_read(REG_STATUS, status);
    reg_read(REG_IRQ_STATUS, irq_status);
    repeat (4) @(negedge core_clk);
    later_flag = status[flag_index];
    later_bit = irq_status[flag_index];
    later_irq = irq;
    if (!(later_flag && later_bit && later_irq)) begin
      rule_errors++;
      rule_notes = join_notes(rule_notes, $sformatf("later saturation: STATUS bit %0b, IRQ_STATUS bit %0b, irq %0b", later_flag, later_bit, later_irq));
    end

    observed = $sformatf("STATUS@c0+2 %0b end %0b, IRQ_STATUS end %0b, irq end %0b, later %0b%0b%0b",
                         read_data[1][flag_index], end_flag, end_bit, end_irq, later_flag, later_bit, later_irq);
    outcome = $sformatf("%s | rule %s | mechanism %s", observed,
                        (rule_errors == 0) ? "ok" : {"FAIL: ", rule_notes},
                        (mechanism_errors == 0) ? "ok" : {"FAIL: ", mechanism_notes});
    errors = rule_errors + mechanism_errors;
  endtask

  // Sweep the offsets for both flags and every start state
  initial begin
    int offset_low;
    int offset_high;
    string setup_names [3];
    string outcome;
    string summary [2][3];
    setup_names = '{"clear   ", "leftover", "set     "};
    offset_low = -5;
    offset_high = 5;
    void'($value$plusargs("offset_low=%d", offset_low));
    void'($value$plusargs("offset_high=%d", offset_high));
    $display("sat_clear: c0 is the cfg_clk edge at which the register block performs the W1C write (write_fire high, bvalid rises)");
    $display("sat_clear: offsets %0d to %0d core_clk edges from c0; saturation = flag flop captures the event at that edge",
             offset_low, offset_high);
    for (int weight = 0; weight < 2; weight++) begin
      for (int setup = 0; setup < 3; setup++) begin
        for (int offset = offset_low; offset <= offset_high; offset++) begin
          run_offset(weight[0], setup, offset, outcome);
          runs++;
          if (errors != 0) failed_runs++;
          $display("sat_clear: %s %s %s: %s %s", weight ? "weight_sat" : "sum_sat   ", setup_names[setup],
                   at(offset), (errors == 0) ? "ok  " : "FAIL", outcome);
          summary[weight][setup] = {summary[weight][setup], $sformatf(" %0d:", offset), (errors == 0) ? "ok" : "FAIL"};
        end
      end
    end

    // List the outcome of every offset
    for (int weight = 0; weight < 2; weight++) begin
      for (int setup = 0; setup < 3; setup++) begin
        $display("sat_clear: summary %s %s%s", weight ? "weight_sat" : "sum_sat   ", setup_names[setup],
                 summary[weight][setup]);
      end
    end
    if (failed_runs == 0 && runs > 0) begin
      $display("PASS: %0d runs", runs);
      $finish;
    end else begin
      $display("FAIL: %0d of %0d runs", failed_runs, runs);
      $fatal(1, "saturation clear checks failed");
    end
  end

endmodule
