// Phase correlator unit testbench
module phase_correlator_tb;

  localparam int MAX_PAIRS = 16;
  localparam int TIMEOUT_CYCLES_PER_PAIR = 80000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cg_force = 1'b1;
  logic         pb_valid = 1'b0;
  logic [127:0] pb_data = '0;
  logic         pb_last = 1'b0;
  logic         pb_ready;
  logic         cr_valid;
  logic [12:0]  cr_dx;
  logic [12:0]  cr_dy;
  logic [7:0]   cr_conf;
  logic         cr_ready = 1'b0;
  logic         patch_free;

  logic [127:0] beats [MAX_PAIRS * 1024];
  logic [39:0]  expected [MAX_PAIRS];
  logic [31:0]  pair_count [1];
  int           pairs;
  string        pairs_file = "tests/cases/corr_pairs.hex";
  string        expect_file = "tests/cases/corr_expect.hex";
  string        count_file = "tests/cases/corr_count.hex";
  int           cycle = 0;
  int           sent = 0;
  int           received = 0;
  int           failures = 0;
  int           start_cycle [MAX_PAIRS];
  int           free_cycles = 0;
  logic [15:0]  lfsr = 16'hACE1;

  phase_correlator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_force   (cg_force),
    .scan_en    (1'b0),
    .pb_soon    (pb_valid || sent < pairs * 1024),
    .pb_valid   (pb_valid),
    .pb_data    (pb_data),
    .pb_last    (pb_last),
    .pb_ready   (pb_ready),
    .cr_soon    (),
    .cr_valid   (cr_valid),
    .cr_dx      (cr_dx),
    .cr_dy      (cr_dy),
    .cr_conf    (cr_conf),
    .cr_ready   (cr_ready),
    .patch_free (patch_free)
  );

  always #1 clk = ~clk;

  // Stop on a missing vector file, since $readmemh only warns about one
  function automatic void require_file(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $fatal(1, "phase_correlator_tb: cannot open %s", name);
    end
    $fclose(handle);
  endfunction

  // Load the vectors, the released set unless plusargs name others
  initial begin
    void'($value$plusargs("pairs=%s", pairs_file));
    void'($value$plusargs("expect=%s", expect_file));
    void'($value$plusargs("count=%s", count_file));
    require_file(pairs_file);
    require_file(expect_file);
    require_file(count_file);
    pair_count[0] = '0;
    $readmemh(pairs_file, beats);
    $readmemh(expect_file, expected);
    $readmemh(count_file, pair_count);
    pairs = int'(pair_count[0]);
    if (pairs < 1 || pairs > MAX_PAIRS) begin
      $fatal(1, "phase_correlator_tb: bad pair count %0d in %s", pairs, count_file);
    end
    $display("phase_correlator_tb: %0d pairs from %s", pairs, pairs_file);
  end

  // Hold reset, then release the clock-gate force a cycle later
  initial begin
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    cg_force <= 1'b0;
  end

  // Offer beats with occasional gaps, and take records with occasional stalls
  always @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (!pb_valid || pb_ready) begin
      if (rst_n && !cg_force && sent < pairs * 1024 && lfsr[3:0] != 4'd0) begin
        pb_valid <= 1'b1;
        pb_data <= beats[sent];
        pb_last <= (sent % 1024) == 1023;
        if (sent % 1024 == 0) begin
          start_cycle[sent / 1024] <= cycle;
        end
        sent <= sent + 1;
      end else begin
        pb_valid <= 1'b0;
        pb_last <= 1'b0;
      end
    end
    cr_ready <= lfsr[7:5] != 3'd0;
    if (patch_free) begin
      free_cycles <= free_cycles + 1;
    end
  end

  // Check each record against the model
  always @(posedge clk) begin
    if (cr_valid && cr_ready) begin
      if ({cr_conf, 3'd0, cr_dy, 3'd0, cr_dx} == expected[received]) begin
        $display("phase_correlator_tb: pair %0d dx %0d dy %0d conf %0d ok, first beat at cycle %0d, record at %0d",
                 received, $signed(cr_dx), $signed(cr_dy), cr_conf, start_cycle[received], cycle);
      end else begin
        failures <= failures + 1;
        $display("phase_correlator_tb: pair %0d MISMATCH dx %0d dy %0d conf %0d, expected dx %0d dy %0d conf %0d",
                 received, $signed(cr_dx), $signed(cr_dy), cr_conf, $signed(expected[received][12:0]),
                 $signed(expected[received][28:16]), expected[received][39:32]);
      end
      received <= received + 1;
    end
  end

  // Finish after the last record
  always @(posedge clk) begin
    if (received == pairs) begin
      $display("phase_correlator_tb: %0d cycles in total, patch_free high for %0d", cycle, free_cycles);
      $display("%0d passed, %0d failed", pairs - failures, failures);
      if (failures == 0) begin
        $display("phase_correlator_tb: PASS");
        $finish;
      end else begin
        $fatal(1, "phase_correlator_tb: FAIL");
      end
    end
    if (cycle > TIMEOUT_CYCLES_PER_PAIR * pairs) begin
      $fatal(1, "phase_correlator_tb: FAIL, timeout with %0d of %0d records", received, pairs);
    end
  end

endmodule
