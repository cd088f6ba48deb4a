// Patch pair intake
module corr_intake (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pb_valid,
  input  logic [127:0]  pb_data,
  input  logic          pb_last,
  output logic          pb_ready,
  input  logic          release_pair,
  output logic          pair_ready,
  output logic          patch_free,
  output logic          write_enable,
  output logic [1:0]    write_memory,
  output logic [7:0]    write_address,
  output logic [127:0]  write_data,
  output logic [4:0]    exponent_tile,
  output logic [4:0]    exponent_neighbor
);

  logic         accept;
  logic         pair_end;
  logic         full;
  logic         full_next;
  logic [9:0]   beat_count;
  logic         first_beat;
  logic [15:0]  reference;
  logic [15:0]  reference_now;
  logic [15:0]  beat_spread;
  logic [15:0]  spread [2];
  logic [4:0]   spread_length [2];

  // Accept beats while no complete pair waits
  assign accept = pb_valid & pb_ready;
  assign pair_end = pb_last | (beat_count == 10'd1023);
  assign full_next = (full & ~release_pair) | (accept & pair_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      pb_ready <= 1'b0;
      beat_count <= 10'd0;
    end else begin
      full <= full_next;
      pb_ready <= ~full_next;
      if (accept) begin
        beat_count <= pair_end ? 10'd0 : beat_count + 10'd1;
      end
    end
  end

  assign pair_ready = full;
  assign patch_free = pb_ready;

  // Write each beat as it is taken
  assign write_enable = accept;
  assign write_memory = beat_count[9:8];
  assign write_address = beat_count[7:0];
  assign write_data = pb_data;

  // Collect the bits that vary against the patch's first pixel
  assign first_beat = beat_count[8:0] == 9'd0;
  assign reference_now = first_beat ? pb_data[15:0] : reference;

  always_comb begin
    beat_spread = 16'd0;
    for (int pixel = 0; pixel < 8; pixel++) begin
      beat_spread = beat_spread | (pb_data[16*pixel +: 16] ^ reference_now);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      reference <= reference_now;
      if (first_beat) begin
        spread[beat_count[9]] <= beat_spread;
      end else begin
        spread[beat_count[9]] <= spread[beat_count[9]] | beat_spread;
      end
    end
  end

  // Take the bit length of each spread
  for (genvar patch = 0; patch < 2; patch++) begin : g_length
    always_comb begin
      spread_length[patch] = 5'd0;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (spread[patch][bit_index]) begin
          spread_length[patch] = 5'(bit_index + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    exponent_tile <= spread_length[0];
    exponent_neighbor <= spread_length[1];
  end

endmodule
