// Delay-feedback butterfly stage
module corr_sdf_stage #(
  parameter int DEPTH = 32,
  parameter bit ROTATE = 1'b0
) (
  input  logic               clk,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [5:0]         in_index,
  input  logic               in_forward,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [5:0]         out_index,
  output logic               out_forward
);

  localparam int LOG_DEPTH = $clog2(DEPTH);

  logic signed [15:0] delay_re [DEPTH];
  logic signed [15:0] delay_im [DEPTH];
  logic               delay_forward [DEPTH];
  logic signed [15:0] head_re;
  logic signed [15:0] head_im;
  logic               second_half;
  logic               rotate;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic               halve;
  logic signed [15:0] sum_out_re;
  logic signed [15:0] sum_out_im;
  logic signed [15:0] diff_out_re;
  logic signed [15:0] diff_out_im;

  assign head_re = delay_re[DEPTH-1];
  assign head_im = delay_im[DEPTH-1];

  // Decode the block position
  assign second_half = in_index[LOG_DEPTH];

  if (ROTATE) begin : g_rotate
    assign rotate = in_index[LOG_DEPTH+1] & in_index[LOG_DEPTH];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // Butterfly, with the input multiplied by -j where rotated
  always_comb begin
    if (rotate) begin
      sum_re = 17'(head_re) + 17'(in_im);
      diff_re = 17'(head_re) - 17'(in_im);
      sum_im = 17'(head_im) - 17'(in_re);
      diff_im = 17'(head_im) + 17'(in_re);
    end else begin
      sum_re = 17'(head_re) + 17'(in_re);
      diff_re = 17'(head_re) - 17'(in_re);
      sum_im = 17'(head_im) + 17'(in_im);
      diff_im = 17'(head_im) - 17'(in_im);
    end
  end

  // Halve the results, or saturate them in the forward second butterfly
  function automatic logic signed [15:0] clamp(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end else if (value < -17'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  assign halve = ~ROTATE | ~in_forward;

  always_comb begin
    if (halve) begin
      sum_out_re = sum_re[16:1];
      sum_out_im = sum_im[16:1];
      diff_out_re = diff_re[16:1];
      diff_out_im = diff_im[16:1];
    end else begin
      sum_out_re = clamp(sum_re);
      sum_out_im = clamp(sum_im);
      diff_out_re = clamp(diff_re);
      diff_out_im = clamp(diff_im);
    end
  end

  // Feed the delay line
  // The forward flag travels with its samples, because the head output in the
  // first half of a block belongs to the block before.
  always_ff @(posedge clk) begin
    delay_forward[0] <= in_forward;
    if (second_half) begin
      delay_re[0] <= diff_out_re;
      delay_im[0] <= diff_out_im;
    end else begin
      delay_re[0] <= in_re;
      delay_im[0] <= in_im;
    end
  end

  for (genvar tap = 1; tap < DEPTH; tap++) begin : g_delay
    always_ff @(posedge clk) begin
      delay_re[tap] <= delay_re[tap-1];
      delay_im[tap] <= delay_im[tap-1];
      delay_forward[tap] <= delay_forward[tap-1];
    end
  end

  // Register the stage output
  always_ff @(posedge clk) begin
    if (second_half) begin
      out_re <= sum_out_re;
      out_im <= sum_out_im;
      out_forward <= in_forward;
    end else begin
      out_re <= head_re;
      out_im <= head_im;
      out_forward <= delay_forward[DEPTH-1];
    end
    out_index <= in_index - 6'(DEPTH);
  end

endmodule
