// Phase correlator
module phase_correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_force,
  input  logic         scan_en,
  input  logic         pb_soon,
  input  logic         pb_valid,
  input  logic [127:0] pb_data,
  input  logic         pb_last,
  output logic         pb_ready,
  output logic         cr_soon,
  output logic         cr_valid,
  output logic [12:0]  cr_dx,
  output logic [12:0]  cr_dy,
  output logic [7:0]   cr_conf,
  input  logic         cr_ready,
  output logic         patch_free
);

  // Sample n of line l enters the FFT input register in schedule cycle 64 l + n, and
  // each counter runs at a fixed distance from that cycle.
  localparam logic signed [15:0] TICK_START = -16'sd7;
  localparam logic signed [15:0] LEAD_PATCH = 16'sd7;
  localparam logic signed [15:0] LEAD_CONVERT = 16'sd4;
  localparam logic signed [15:0] LEAD_SPECTRUM = 16'sd8;
  localparam logic signed [15:0] LEAD_CROSS = 16'sd18;
  localparam logic signed [15:0] LAG_MODIFY = 16'sd74;
  localparam logic signed [15:0] LAG_OUTPUT = 16'sd77;

  // Line slots of the passes
  localparam logic [8:0] ROW_END = 9'd128;
  localparam logic [8:0] COLUMN_END = 9'd256;
  localparam logic [8:0] INVERSE_ROW_START = 9'd258;
  localparam logic [8:0] INVERSE_ROW_END = 9'd322;
  localparam logic [8:0] INVERSE_COLUMN_START = 9'd324;
  localparam logic [8:0] INVERSE_COLUMN_END = 9'd388;
  localparam logic signed [15:0] RELEASE_COUNT = 16'sd8192;
  localparam logic signed [15:0] OUTPUT_END = 16'sd24832;

  typedef enum logic [1:0] {
    SPECTRUM_A,
    SPECTRUM_B,
    INVERSE
  } shift_select_t;

  logic               gated_clk;
  logic               leaf_rst_n;
  logic               clock_enable;
  logic               running;
  logic               start;
  logic               fit_start;
  logic               fit_busy;
  logic               pair_ready;
  logic               release_pair;

  logic               intake_write;
  logic [1:0]         intake_memory;
  logic [7:0]         intake_address;
  logic [127:0]       intake_data;
  logic [4:0]         exponent_tile;
  logic [4:0]         exponent_neighbor;

  logic signed [15:0] feed_patch;
  logic signed [15:0] convert_count;
  logic signed [15:0] feed_spectrum;
  logic signed [15:0] feed_cross;
  logic signed [15:0] modify_count;
  logic signed [15:0] output_count;
  logic [5:0]         engine_index;

  logic [8:0]         patch_line;
  logic [8:0]         convert_line;
  logic [8:0]         spectrum_line;
  logic [8:0]         cross_line;
  logic [8:0]         modify_line;
  logic [8:0]         output_line;
  logic [5:0]         spectrum_column;
  logic [5:0]         spectrum_reversed;
  logic [5:0]         cross_row;
  logic [5:0]         cross_reversed;
  logic [5:0]         output_row;
  logic [5:0]         output_column;

  logic               patch_read;
  logic [1:0]         patch_read_memory;
  logic [7:0]         patch_read_address;
  logic               patch_request;
  logic               patch_capture;
  logic [1:0]         patch_capture_memory [2];
  logic [2:0]         patch_capture_lane [2];
  logic               patch_enable [4];
  logic               patch_write [4];
  logic [7:0]         patch_address [4];
  logic [127:0]       patch_write_data;
  logic [127:0]       patch_read_data [4];
  logic [15:0]        patch_pixel;
  logic [2:0]         convert_valid;
  logic signed [15:0] convert_sample;

  logic               column_feed;
  logic               inverse_column_feed;
  logic               cross_feed;
  logic               modify_read;
  logic               read0_valid;
  logic [2:0]         read0_memory;
  logic [7:0]         read0_address;
  logic               read1_valid;
  logic [2:0]         read1_memory;
  logic [7:0]         read1_address;
  logic               write_valid;
  logic [2:0]         write_memory;
  logic [7:0]         write_address;
  logic [127:0]       write_word;
  logic               spectrum_enable [8];
  logic               spectrum_write [8];
  logic [7:0]         spectrum_address [8];
  logic [127:0]       spectrum_read_data [8];
  logic [1:0]         read0_lane;
  logic               read0_request;
  logic               read1_request;
  logic               capture0;
  logic [2:0]         capture0_memory [2];
  logic [1:0]         capture0_lane [2];
  logic               capture1;
  logic [2:0]         capture1_memory [2];
  logic [31:0]        lane0;
  logic [127:0]       word1;

  logic [6:0]         spectrum_valid;
  shift_select_t      spectrum_shift [2];
  logic [5:0]         spectrum_row [4];
  logic [6:0]         spectrum_forward;
  logic signed [15:0] previous_re;
  logic signed [15:0] previous_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;
  logic signed [15:0] tapered_re;
  logic signed [15:0] tapered_im;
  logic [3:0]         row_weight;
  logic signed [19:0] weighted_re;
  logic signed [19:0] weighted_im;
  logic signed [19:0] rounded_re;
  logic signed [19:0] rounded_im;
  logic signed [4:0]  active_shift;
  logic signed [15:0] shifted_re;
  logic signed [15:0] shifted_im;
  logic               engine_forward;

  logic [16:0]        cross_valid;
  logic [1:0]         cross_lane [3];
  logic signed [15:0] neighbor_re;
  logic signed [15:0] neighbor_im;
  logic signed [11:0] tile_mantissa_re;
  logic signed [11:0] tile_mantissa_im;
  logic signed [11:0] neighbor_mantissa_re;
  logic signed [11:0] neighbor_mantissa_im;
  logic signed [11:0] tile_scaled_re;
  logic signed [11:0] tile_scaled_im;
  logic signed [11:0] neighbor_scaled_re;
  logic signed [11:0] neighbor_scaled_im;
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;
  logic signed [15:0] unit_re;
  logic signed [15:0] unit_im;

  logic signed [15:0] engine_in_re;
  logic signed [15:0] engine_in_im;
  logic signed [15:0] engine_out_re;
  logic signed [15:0] engine_out_im;
  logic [5:0]         engine_out_index;

  logic               row_output;
  logic               column_output;
  logic               inverse_row_output;
  logic               inverse_column_output;
  logic [127:0]       merged;
  logic [14:0]        sample_fold;
  logic [14:0]        fold_a;
  logic [14:0]        fold_b;
  logic [14:0]        fold_inverse;
  logic signed [4:0]  shift_a;
  logic signed [4:0]  shift_b;
  logic signed [4:0]  shift_inverse;

  logic               fit_read;
  logic               fit_read_memory;
  logic [7:0]         fit_read_address;
  logic [2:0]         fit_read_lane;

  // Reverse six bits
  function automatic logic [5:0] reverse(input logic [5:0] value);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reverse[bit_index] = value[5 - bit_index];
    end
  endfunction

  // Block shift 14 - bitlen(fold)
  function automatic logic signed [4:0] block_shift(input logic [14:0] fold);
    block_shift = 5'sd14;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (fold[bit_index]) begin
        block_shift = 5'(5'sd13 - 5'(bit_index));
      end
    end
  endfunction

  // Fold a sample's components to their magnitude bits
  function automatic logic [14:0] magnitude_bits(input logic signed [15:0] value);
    return value[14:0] ^ {15{value[15]}};
  endfunction

  // Register the leaf reset
  always_ff @(posedge clk) begin
    leaf_rst_n <= rst_n;
  end

  // Enable the gate a cycle ahead, while idle off
  // The ingress flags a patch beat a cycle before it offers it, a taken beat
  // or a full pair leads to the run, and the run to the fit.
  always_ff @(posedge clk) begin
    clock_enable <= cg_force | pb_soon | pair_ready | running | fit_busy;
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

  // Check that no work waits on a closed gate
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], leaf_rst_n !== 1'b0};
    if (reset_history == 8'd0) begin
      reset_seen <= 1'b1;
    end
    if (leaf_rst_n === 1'b1 && reset_seen) begin
      gate_covers_work: assert (clock_enable | ~(pb_valid | pair_ready | running | fit_busy));
    end
  end

  // Tell the solver that a record may come
  // The fit runs before and while a record is offered.
  assign cr_soon = fit_busy;

  // Take patch pairs
  corr_intake u_intake (
    .clk               (gated_clk),
    .rst_n             (leaf_rst_n),
    .pb_valid          (pb_valid),
    .pb_data           (pb_data),
    .pb_last           (pb_last),
    .pb_ready          (pb_ready),
    .release_pair      (release_pair),
    .pair_ready        (pair_ready),
    .patch_free        (patch_free),
    .write_enable      (intake_write),
    .write_memory      (intake_memory),
    .write_address     (intake_address),
    .write_data        (intake_data),
    .exponent_tile     (exponent_tile),
    .exponent_neighbor (exponent_neighbor)
  );

  // Start a pair once the last record is taken
  assign start = ~running & pair_ready & ~fit_busy;
  assign fit_start = running & (output_count == OUTPUT_END);

  always_ff @(posedge gated_clk) begin
    if (!leaf_rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (fit_start) begin
      running <= 1'b0;
    end
  end

  // Step the schedule counters
  always_ff @(posedge gated_clk) begin
    if (!leaf_rst_n) begin
      feed_patch <= 16'sd0;
      convert_count <= 16'sd0;
      feed_spectrum <= 16'sd0;
      feed_cross <= 16'sd0;
      modify_count <= 16'sd0;
      output_count <= 16'sd0;
      engine_index <= 6'd0;
    end else if (start) begin
      feed_patch <= TICK_START + LEAD_PATCH;
      convert_count <= TICK_START + LEAD_CONVERT;
      feed_spectrum <= TICK_START + LEAD_SPECTRUM;
      feed_cross <= TICK_START + LEAD_CROSS;
      modify_count <= TICK_START - LAG_MODIFY;
      output_count <= TICK_START - LAG_OUTPUT;
      engine_index <= 6'(TICK_START + 16'sd1);
    end else if (running) begin
      feed_patch <= feed_patch + 16'sd1;
      convert_count <= convert_count + 16'sd1;
      feed_spectrum <= feed_spectrum + 16'sd1;
      feed_cross <= feed_cross + 16'sd1;
      modify_count <= modify_count + 16'sd1;
      output_count <= output_count + 16'sd1;
      engine_index <= engine_index + 6'd1;
    end
  end

  assign patch_line = feed_patch[14:6];
  assign convert_line = convert_count[14:6];
  assign spectrum_line = feed_spectrum[14:6];
  assign cross_line = feed_cross[14:6];
  assign modify_line = modify_count[14:6];
  assign output_line = output_count[14:6];

  // Read the patch word of every row-pass sample
  assign patch_read = running & ~feed_patch[15] & (patch_line < ROW_END);
  assign patch_read_memory = patch_line[6:5];
  assign patch_read_address = {patch_line[4:0], feed_patch[5:3]};

  for (genvar memory = 0; memory < 4; memory++) begin : g_patch
    logic intake_hit;
    logic read_hit;

    assign intake_hit = intake_write & (intake_memory == 2'(memory));
    assign read_hit = patch_read & (patch_read_memory == 2'(memory));

    // Register the memory inputs
    always_ff @(posedge gated_clk) begin
      if (!leaf_rst_n) begin
        patch_enable[memory] <= 1'b0;
        patch_write[memory] <= 1'b0;
      end else begin
        patch_enable[memory] <= intake_hit | read_hit;
        patch_write[memory] <= intake_hit;
      end
    end

    always_ff @(posedge gated_clk) begin
      patch_address[memory] <= intake_hit ? intake_address : patch_read_address;
    end

    sram_256x128 u_patch (
      .clk        (gated_clk),
      .enable     (patch_enable[memory]),
      .write      (patch_write[memory]),
      .address    (patch_address[memory]),
      .write_data (patch_write_data),
      .read_data  (patch_read_data[memory])
    );

    // Intake never writes while the row pass reads the pair
    assert property (@(posedge gated_clk) disable iff (leaf_rst_n !== 1'b1 || cg_force !== 1'b0 || !reset_seen) !(intake_hit && read_hit));
  end

  always_ff @(posedge gated_clk) begin
    patch_write_data <= intake_data;
  end

  // Capture the pixel two cycles after the read is decoded
  always_ff @(posedge gated_clk) begin
    if (!leaf_rst_n) begin
      patch_request <= 1'b0;
      patch_capture <= 1'b0;
    end else begin
      patch_request <= patch_read;
      patch_capture <= patch_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    patch_capture_memory[0] <= patch_read_memory;
    patch_capture_memory[1] <= patch_capture_memory[0];
    patch_capture_lane[0] <= feed_patch[2:0];
    patch_capture_lane[1] <= patch_capture_lane[0];
    if (patch_capture) begin
      patch_pixel <= patch_read_data[patch_capture_memory[1]][16*patch_capture_lane[1] +: 16];
    end
  end

  // Convert pixels for the row pass
  corr_convert u_convert (
    .clk               (gated_clk),
    .pixel             (patch_pixel),
    .column            (convert_count[5:0]),
    .neighbor          (convert_line[6]),
    .exponent_tile     (exponent_tile),
    .exponent_neighbor (exponent_neighbor),
    .sample            (convert_sample)
  );

  always_ff @(posedge gated_clk) begin
    if (!leaf_rst_n) begin
      convert_valid <= 3'd0;
    end else begin
      convert_valid <= {convert_valid[1:0], running & ~convert_count[15] & (convert_line < ROW_END)};
    end
  end

  // Free the patch buffer once the last conversion has read its pixel and exponent
  assign release_pair = running & (convert_count == RELEASE_COUNT);

  // Decode the spectrum reads
  assign spectrum_column = spectrum_line[5:0] - 6'd4;
  assign spectrum_reversed = reverse(feed_spectrum[5:0]);
  assign column_feed = running & ~feed_spectrum[15] & (spectrum_line >= ROW_END) & (spectrum_line < COLUMN_END);
  assign inverse_column_feed = running & ~feed_spectrum[15] & (spectrum_line >= INVERSE_COLUMN_START) & (spectrum_line < INVERSE_COLUMN_END);
  assign cross_row = cross_line[5:0] - 6'd2;
  assign cross_reversed = reverse(feed_cross[5:0]);
  assign cross_feed = running & ~feed_cross[15] & (cross_line >= INVERSE_ROW_START) & (cross_line < INVERSE_ROW_END);
  assign modify_read = running & ~modify_count[15] & (modify_line >= ROW_END) & (modify_line < COLUMN_END);

  // Read port 0: column input, inverse row input from A, inverse column input, peak fit
  always_comb begin
    read0_valid = 1'b1;
    read0_memory = 3'd0;
    read0_address = 8'd0;
    read0_lane = 2'd0;
    if (column_feed) begin
      read0_memory = {spectrum_line[6], feed_spectrum[1:0]};
      read0_address = {feed_spectrum[5:2], spectrum_line[5:2]};
      read0_lane = spectrum_line[1:0];
    end else if (inverse_column_feed) begin
      read0_memory = {1'b0, spectrum_reversed[1:0]};
      read0_address = {spectrum_reversed[5:2], spectrum_column[5:2]};
      read0_lane = spectrum_column[1:0];
    end else if (cross_feed) begin
      read0_memory = {1'b0, cross_row[1:0]};
      read0_address = {cross_row[5:2], cross_reversed[5:2]};
      read0_lane = cross_reversed[1:0];
    end else if (fit_read) begin
      read0_memory = {2'b10, fit_read_memory};
      read0_address = fit_read_address;
      read0_lane = fit_read_lane[2:1];
    end else begin
      read0_valid = 1'b0;
    end
  end

  // Read port 1: read-modify-write of the column pass, inverse row input from B
  always_comb begin
    read1_valid = 1'b1;
    read1_memory = 3'd0;
    read1_address = 8'd0;
    if (modify_read) begin
      read1_memory = {modify_line[6], modify_count[1:0]};
      read1_address = {modify_count[5:2], modify_line[5:2]};
    end else if (cross_feed) begin
      read1_memory = {1'b1, cross_row[1:0]};
      read1_address = {cross_row[5:2], cross_reversed[5:2]};
    end else begin
      read1_valid = 1'b0;
    end
  end

  // Decode the engine output
  assign output_row = output_line[5:0] - 6'd2;
  assign output_column = output_line[5:0] - 6'd4;
  assign row_output = running & ~output_count[15] & (output_line < ROW_END);
  assign column_output = running & ~output_count[15] & (output_line >= ROW_END) & (output_line < COLUMN_END);
  assign inverse_row_output = running & ~output_count[15] & (output_line >= INVERSE_ROW_START) & (output_line < INVERSE_ROW_END);
  assign inverse_column_output = running & ~output_count[15] & (output_line >= INVERSE_COLUMN_START) & (output_line < INVERSE_COLUMN_END);

  // Write port: row and inverse row words, column read-modify-write, surface words
  always_comb begin
    merged = word1;
    // Select the lane with constant offsets. A variable offset here is
    // lowered to a select with a negative base, which the simulator misreads.
    for (int lane = 0; lane < 4; lane++) begin
      if (output_line[1:0] == lane) begin
        merged[32*lane +: 32] = {engine_out_im, engine_out_re};
      end
    end
  end

  always_comb begin
    write_valid = 1'b0;
    write_memory = 3'd0;
    write_address = 8'd0;
    if (row_output) begin
      write_valid = engine_out_index[1:0] == 2'd3;
      write_memory = {output_line[6], output_line[1:0]};
      write_address = {output_line[5:2], engine_out_index[5:2]};
    end else if (column_output) begin
      write_valid = 1'b1;
      write_memory = {output_line[6], engine_out_index[1:0]};
      write_address = {engine_out_index[5:2], output_line[5:2]};
    end else if (inverse_row_output) begin
      write_valid = engine_out_index[1:0] == 2'd3;
      write_memory = {1'b0, output_row[1:0]};
      write_address = {output_row[5:2], engine_out_index[5:2]};
    end else if (inverse_column_output) begin
      write_valid = engine_out_index[2:0] == 3'd7;
      write_memory = {2'b10, output_column[5]};
      write_address = {output_column[4:0], engine_out_index[5:3]};
    end
  end

  // Collect output samples into the write word, which is complete when its write is issued
  always_ff @(posedge gated_clk) begin
    if (column_output) begin
      write_word <= merged;
    end else if (inverse_column_output) begin
      write_word <= {engine_out_re, write_word[127:16]};
    end else begin
      write_word <= {engine_out_im, engine_out_re, write_word[127:32]};
    end
  end

  // Spectrum memories A0 to A3 and B0 to B3
  for (genvar memory = 0; memory < 8; memory++) begin : g_spectrum
    logic write_hit;
    logic read0_hit;
    logic read1_hit;

    assign write_hit = write_valid & (write_memory == 3'(memory));
    assign read0_hit = read0_valid & (read0_memory == 3'(memory));
    assign read1_hit = read1_valid & (read1_memory == 3'(memory));

    // Register the memory inputs
    always_ff @(posedge gated_clk) begin
      if (!leaf_rst_n) begin
        spectrum_enable[memory] <= 1'b0;
        spectrum_write[memory] <= 1'b0;
      end else begin
        spectrum_enable[memory] <= write_hit | read0_hit | read1_hit;
        spectrum_write[memory] <= write_hit;
      end
    end

    always_ff @(posedge gated_clk) begin
      spectrum_address[memory] <= write_hit ? write_address : (read0_hit ? read0_address : read1_address);
    end

    sram_256x128 u_spectrum (
      .clk        (gated_clk),
      .enable     (spectrum_enable[memory]),
      .write      (spectrum_write[memory]),
      .address    (spectrum_address[memory]),
      .write_data (write_word),
      .read_data  (spectrum_read_data[memory])
    );

    // The schedule gives each memory at most one access a cycle
    assert property (@(posedge gated_clk) disable iff (leaf_rst_n !== 1'b1 || cg_force !== 1'b0 || !reset_seen) $onehot0({write_hit, read0_hit, read1_hit}));
  end

  // Capture read data two cycles after each read is decoded
  always_ff @(posedge gated_clk) begin
    if (!leaf_rst_n) begin
      read0_request <= 1'b0;
      read1_request <= 1'b0;
      capture0 <= 1'b0;
      capture1 <= 1'b0;
    end else begin
      read0_request <= read0_valid;
      read1_request <= read1_valid;
      capture0 <= read0_request;
      capture1 <= read1_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    capture0_memory[0] <= read0_memory;
    capture0_memory[1] <= capture0_memory[0];
    capture0_lane[0] <= read0_lane;
    capture0_lane[1] <= capture0_lane[0];
    capture1_memory[0] <= read1_memory;
    capture1_memory[1] <= capture1_memory[0];
    if (capture0) begin
      lane0 <= spectrum_read_data[capture0_memory[1]][32*capture0_lane[1] +: 32];
    end
    if (capture1) begin
      word1 <= spectrum_read_data[capture1_memory[1]];
    end
  end

  // Pre-shift column-pass and inverse-column samples by the block exponent
  always_ff @(posedge gated_clk) begin
    if (!leaf_rst_n) begin
      spectrum_valid <= 7'd0;
    end else begin
      spectrum_valid <= {spectrum_valid[5:0], column_feed | inverse_column_feed};
    end
  end

  always_ff @(posedge gated_clk) begin
    spectrum_shift[0] <= column_feed ? (spectrum_line[6] ? SPECTRUM_B : SPECTRUM_A) : INVERSE;
    spectrum_shift[1] <= spectrum_shift[0];
    spectrum_row[0] <= feed_spectrum[5:0];
    spectrum_forward[0] <= column_feed;
    for (int stage = 1; stage < 4; stage++) begin
      spectrum_row[stage] <= spectrum_row[stage-1];
    end
    for (int stage = 1; stage < 7; stage++) begin
      spectrum_forward[stage] <= spectrum_forward[stage-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    case (spectrum_shift[1])
      SPECTRUM_A: active_shift <= shift_a;
      SPECTRUM_B: active_shift <= shift_b;
      default: active_shift <= shift_inverse;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (active_shift[4]) begin
      shifted_re <= $signed(lane0[15:0]) >>> 2'(-active_shift);
      shifted_im <= $signed(lane0[31:16]) >>> 2'(-active_shift);
    end else begin
      shifted_re <= $signed(lane0[15:0]) <<< active_shift[3:0];
      shifted_im <= $signed(lane0[31:16]) <<< active_shift[3:0];
    end
  end

  // Difference down the column in the forward column pass
  always_ff @(posedge gated_clk) begin
    previous_re <= shifted_re;
    previous_im <= shifted_im;
    if (spectrum_forward[3] && spectrum_row[3] == 6'd0) begin
      difference_re <= 16'sd0;
      difference_im <= 16'sd0;
    end else if (spectrum_forward[3]) begin
      difference_re <= shifted_re - previous_re;
      difference_im <= shifted_im - previous_im;
    end else begin
      difference_re <= shifted_re;
      difference_im <= shifted_im;
    end
  end

  // Apply the row taper, weight 8 in the inverse pass
  always_ff @(posedge gated_clk) begin
    if (!spectrum_forward[3] || (spectrum_row[3] >= 6'd7 && spectrum_row[3] <= 6'd56)) begin
      row_weight <= 4'd8;
    end else if (spectrum_row[3] < 6'd7) begin
      row_weight <= 4'(spectrum_row[3]) + 4'd1;
    end else begin
      row_weight <= 4'(7'd64 - 7'(spectrum_row[3]));
    end
  end

  always_ff @(posedge gated_clk) begin
    weighted_re <= difference_re * $signed({1'b0, row_weight});
    weighted_im <= difference_im * $signed({1'b0, row_weight});
  end

  assign rounded_re = weighted_re + 20'sd4;
  assign rounded_im = weighted_im + 20'sd4;

  always_ff @(posedge gated_clk) begin
    tapered_re <= rounded_re[18:3];
    tapered_im <= rounded_im[18:3];
  end

  // Select the cross-power lanes
  always_ff @(posedge gated_clk) begin
    if (!leaf_rst_n) begin
      cross_valid <= 17'd0;
    end else begin
      cross_valid <= {cross_valid[15:0], cross_feed};
    end
  end

  always_ff @(posedge gated_clk) begin
    cross_lane[0] <= cross_reversed[1:0];
    cross_lane[1] <= cross_lane[0];
    cross_lane[2] <= cross_lane[1];
  end

  assign {neighbor_im, neighbor_re} = word1[32*cross_lane[2] +: 32];

  // Cut both samples to twelve-bit mantissas
  corr_prescale u_prescale_tile (
    .sample_re   (lane0[15:0]),
    .sample_im   (lane0[31:16]),
    .mantissa_re (tile_mantissa_re),
    .mantissa_im (tile_mantissa_im)
  );

  corr_prescale u_prescale_neighbor (
    .sample_re   (neighbor_re),
    .sample_im   (neighbor_im),
    .mantissa_re (neighbor_mantissa_re),
    .mantissa_im (neighbor_mantissa_im)
  );

  always_ff @(posedge gated_clk) begin
    tile_scaled_re <= tile_mantissa_re;
    tile_scaled_im <= tile_mantissa_im;
    neighbor_scaled_re <= neighbor_mantissa_re;
    neighbor_scaled_im <= neighbor_mantissa_im;
  end

  // Form A conj(B) and scale it to unit magnitude
  complex_multiplier #(.DATA_WIDTH(12), .COEF_WIDTH(12), .SHIFT(0), .OUT_WIDTH(25)) u_cross (
    .clk        (gated_clk),
    .data_re    (tile_scaled_re),
    .data_im    (tile_scaled_im),
    .coef_re    (neighbor_scaled_re),
    .coef_im    (neighbor_scaled_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  corr_normalize u_normalize (
    .clk        (gated_clk),
    .product_re (product_re),
    .product_im (product_im),
    .unit_re    (unit_re),
    .unit_im    (unit_im)
  );

  // Choose the engine input
  always_comb begin
    engine_in_re = 16'sd0;
    engine_in_im = 16'sd0;
    if (convert_valid[2]) begin
      engine_in_re = convert_sample;
    end else if (spectrum_valid[6]) begin
      engine_in_re = tapered_re;
      engine_in_im = tapered_im;
    end else if (cross_valid[16]) begin
      engine_in_re = unit_re;
      engine_in_im = unit_im;
    end
  end

  // Run the forward scaling for the row and column passes
  assign engine_forward = convert_valid[2] | (spectrum_valid[6] & spectrum_forward[6]);

  fft_engine u_engine (
    .clk        (gated_clk),
    .in_re      (engine_in_re),
    .in_im      (engine_in_im),
    .in_index   (engine_index),
    .in_forward (engine_forward),
    .out_re    (engine_out_re),
    .out_im    (engine_out_im),
    .out_index (engine_out_index)
  );

  // The output position follows the schedule
  assert property (@(posedge gated_clk) disable iff (leaf_rst_n !== 1'b1 || cg_force !== 1'b0 || !reset_seen)
    running && !output_count[15] |-> engine_out_index == output_count[5:0]);

  // Collect the block exponents
  assign sample_fold = magnitude_bits(engine_out_re) | magnitude_bits(engine_out_im);

  always_ff @(posedge gated_clk) begin
    if (start) begin
      fold_a <= 15'd0;
      fold_b <= 15'd0;
      fold_inverse <= 15'd0;
    end else begin
      if (row_output && !output_line[6]) begin
        fold_a <= fold_a | sample_fold;
      end
      if (row_output && output_line[6]) begin
        fold_b <= fold_b | sample_fold;
      end
      if (inverse_row_output) begin
        fold_inverse <= fold_inverse | sample_fold;
      end
    end
    shift_a <= block_shift(fold_a) - 5'sd1;
    shift_b <= block_shift(fold_b) - 5'sd1;
    shift_inverse <= block_shift(fold_inverse);
  end

  // Find and fit the peak
  corr_peak_fit u_peak_fit (
    .clk           (gated_clk),
    .rst_n         (leaf_rst_n),
    .sample_valid  (inverse_column_output),
    .sample_first  (output_count[14:0] == 15'(64 * INVERSE_COLUMN_START)),
    .sample_value  (engine_out_re),
    .sample_column (output_column),
    .sample_row    (engine_out_index),
    .start         (fit_start),
    .inverse_shift (shift_inverse),
    .busy          (fit_busy),
    .read_valid    (fit_read),
    .read_memory   (fit_read_memory),
    .read_address  (fit_read_address),
    .read_lane     (fit_read_lane),
    .read_data     (lane0),
    .cr_valid      (cr_valid),
    .cr_dx         (cr_dx),
    .cr_dy         (cr_dy),
    .cr_conf       (cr_conf),
    .cr_ready      (cr_ready)
  );

endmodule
