// 64-point radix-2^2 delay-feedback FFT
module fft_engine (
  input  logic               clk,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [5:0]         in_index,
  input  logic               in_forward,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [5:0]         out_index
);

  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic [5:0]         x_index;
  logic               x_forward;
  logic               s1_forward;
  logic               s2_forward;
  logic               m1_forward [4];
  logic               s3_forward;
  logic               s4_forward;
  logic               m2_forward [4];
  logic               s5_forward;
  logic signed [15:0] s1_re;
  logic signed [15:0] s1_im;
  logic [5:0]         s1_index;
  logic signed [15:0] s2_re;
  logic signed [15:0] s2_im;
  logic [5:0]         s2_index;
  logic signed [15:0] m1_re;
  logic signed [15:0] m1_im;
  logic [5:0]         m1_index [4];
  logic signed [15:0] s3_re;
  logic signed [15:0] s3_im;
  logic [5:0]         s3_index;
  logic signed [15:0] s4_re;
  logic signed [15:0] s4_im;
  logic [5:0]         s4_index;
  logic signed [15:0] m2_re;
  logic signed [15:0] m2_im;
  logic [5:0]         m2_index [4];
  logic signed [15:0] s5_re;
  logic signed [15:0] s5_im;
  logic [5:0]         s5_index;
  logic [5:0]         next1_index;
  logic [5:0]         next2_index;
  logic [5:0]         exponent1;
  logic [5:0]         exponent2;
  logic signed [11:0] rom1_cos;
  logic signed [11:0] rom1_sin;
  logic signed [11:0] rom2_cos;
  logic signed [11:0] rom2_sin;
  logic signed [11:0] twiddle1_cos;
  logic signed [11:0] twiddle1_sin;
  logic signed [11:0] twiddle2_cos;
  logic signed [11:0] twiddle2_sin;

  // Register the input sample
  always_ff @(posedge clk) begin
    x_re <= in_re;
    x_im <= in_im;
    x_index <= in_index;
    x_forward <= in_forward;
  end

  // First group, span 32 and 16
  corr_sdf_stage #(.DEPTH(32), .ROTATE(1'b0)) u_stage1 (
    .clk         (clk),
    .in_re       (x_re),
    .in_im       (x_im),
    .in_index    (x_index),
    .in_forward  (x_forward),
    .out_re      (s1_re),
    .out_im      (s1_im),
    .out_index   (s1_index),
    .out_forward (s1_forward)
  );

  corr_sdf_stage #(.DEPTH(16), .ROTATE(1'b1)) u_stage2 (
    .clk         (clk),
    .in_re       (s1_re),
    .in_im       (s1_im),
    .in_index    (s1_index),
    .in_forward  (s1_forward),
    .out_re      (s2_re),
    .out_im      (s2_im),
    .out_index   (s2_index),
    .out_forward (s2_forward)
  );

  // Look up W64^(n (k1 + 2 k2)) one cycle ahead of the multiplier
  assign next1_index = s1_index - 6'd16;
  assign exponent1 = 6'({2'b00, next1_index[3:0]} * {next1_index[4], next1_index[5]});

  corr_twiddle_rom u_rom1 (
    .exponent    (exponent1),
    .cosine      (rom1_cos),
    .sine        (rom1_sin)
  );

  always_ff @(posedge clk) begin
    twiddle1_cos <= rom1_cos;
    twiddle1_sin <= rom1_sin;
  end

  complex_multiplier #(.DATA_WIDTH(16), .COEF_WIDTH(12), .SHIFT(11), .OUT_WIDTH(16), .SATURATE(1'b1)) u_twiddle1 (
    .clk         (clk),
    .data_re     (s2_re),
    .data_im     (s2_im),
    .coef_re     (twiddle1_cos),
    .coef_im     (twiddle1_sin),
    .product_re  (m1_re),
    .product_im  (m1_im)
  );

  // Carry the index past the multiplier
  always_ff @(posedge clk) begin
    m1_index[0] <= s2_index;
    m1_forward[0] <= s2_forward;
    for (int stage = 1; stage < 4; stage++) begin
      m1_index[stage] <= m1_index[stage-1];
      m1_forward[stage] <= m1_forward[stage-1];
    end
  end

  // Second group, span 8 and 4
  corr_sdf_stage #(.DEPTH(8), .ROTATE(1'b0)) u_stage3 (
    .clk         (clk),
    .in_re       (m1_re),
    .in_im       (m1_im),
    .in_index    (m1_index[3]),
    .in_forward  (m1_forward[3]),
    .out_re      (s3_re),
    .out_im      (s3_im),
    .out_index   (s3_index),
    .out_forward (s3_forward)
  );

  corr_sdf_stage #(.DEPTH(4), .ROTATE(1'b1)) u_stage4 (
    .clk         (clk),
    .in_re       (s3_re),
    .in_im       (s3_im),
    .in_index    (s3_index),
    .in_forward  (s3_forward),
    .out_re      (s4_re),
    .out_im      (s4_im),
    .out_index   (s4_index),
    .out_forward (s4_forward)
  );

  // Look up W16^(n (k1 + 2 k2)) one cycle ahead of the multiplier
  assign next2_index = s3_index - 6'd4;
  assign exponent2 = 6'({2'b00, next2_index[1:0], 2'b00} * {next2_index[2], next2_index[3]});

  corr_twiddle_rom u_rom2 (
    .exponent    (exponent2),
    .cosine      (rom2_cos),
    .sine        (rom2_sin)
  );

  always_ff @(posedge clk) begin
    twiddle2_cos <= rom2_cos;
    twiddle2_sin <= rom2_sin;
  end

  complex_multiplier #(.DATA_WIDTH(16), .COEF_WIDTH(12), .SHIFT(11), .OUT_WIDTH(16), .SATURATE(1'b1)) u_twiddle2 (
    .clk         (clk),
    .data_re     (s4_re),
    .data_im     (s4_im),
    .coef_re     (twiddle2_cos),
    .coef_im     (twiddle2_sin),
    .product_re  (m2_re),
    .product_im  (m2_im)
  );

  always_ff @(posedge clk) begin
    m2_index[0] <= s4_index;
    m2_forward[0] <= s4_forward;
    for (int stage = 1; stage < 4; stage++) begin
      m2_index[stage] <= m2_index[stage-1];
      m2_forward[stage] <= m2_forward[stage-1];
    end
  end

  // Third group, span 2 and 1
  corr_sdf_stage #(.DEPTH(2), .ROTATE(1'b0)) u_stage5 (
    .clk         (clk),
    .in_re       (m2_re),
    .in_im       (m2_im),
    .in_index    (m2_index[3]),
    .in_forward  (m2_forward[3]),
    .out_re      (s5_re),
    .out_im      (s5_im),
    .out_index   (s5_index),
    .out_forward (s5_forward)
  );

  corr_sdf_stage #(.DEPTH(1), .ROTATE(1'b1)) u_stage6 (
    .clk         (clk),
    .in_re       (s5_re),
    .in_im       (s5_im),
    .in_index    (s5_index),
    .in_forward  (s5_forward),
    .out_re      (out_re),
    .out_im      (out_im),
    .out_index   (out_index),
    .out_forward ()
  );

endmodule
