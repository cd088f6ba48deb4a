// Pipelined complex multiplier
module complex_multiplier #(
  parameter int DATA_WIDTH = 16,
  parameter int COEF_WIDTH = 16,
  parameter int SHIFT = 15,
  parameter int OUT_WIDTH = 16,
  parameter bit SATURATE = 1'b0
) (
  input  logic                        clk,
  input  logic signed [DATA_WIDTH-1:0] data_re,
  input  logic signed [DATA_WIDTH-1:0] data_im,
  input  logic signed [COEF_WIDTH-1:0] coef_re,
  input  logic signed [COEF_WIDTH-1:0] coef_im,
  output logic signed [OUT_WIDTH-1:0] product_re,
  output logic signed [OUT_WIDTH-1:0] product_im
);

  // Forms data times conj(coef) with three products:
  //   re = c (x + y) - y (c - s),   im = c (x + y) - x (c + s)
  // for data x + jy and coef c + js, rounded half up and shifted right by SHIFT.
  // Each product is taken in three slices of the coefficient: bits 3:0 and 7:4 unsigned,
  // the bits above signed.
  localparam int WIDE = DATA_WIDTH + COEF_WIDTH + 2;
  localparam int TOP = COEF_WIDTH - 8;
  localparam logic signed [WIDE-1:0] ROUND = (SHIFT > 0) ? (WIDE'(1) <<< (SHIFT - 1)) : WIDE'(0);

  logic signed [DATA_WIDTH:0]         data_sum;
  logic signed [DATA_WIDTH-1:0]       data_re_1;
  logic signed [DATA_WIDTH-1:0]       data_im_1;
  logic signed [COEF_WIDTH-1:0]       coef_1;
  logic signed [COEF_WIDTH:0]         coef_difference;
  logic signed [COEF_WIDTH:0]         coef_sum;
  logic signed [DATA_WIDTH+5:0]       common_slice [2];
  logic signed [DATA_WIDTH+4:0]       re_slice [2];
  logic signed [DATA_WIDTH+4:0]       im_slice [2];
  logic signed [DATA_WIDTH+TOP:0]     common_top;
  logic signed [DATA_WIDTH+TOP:0]     re_top;
  logic signed [DATA_WIDTH+TOP:0]     im_top;
  logic signed [WIDE-1:0]             common;
  logic signed [WIDE-1:0]             re_part;
  logic signed [WIDE-1:0]             im_part;
  logic signed [WIDE-1:0]             sum_re;
  logic signed [WIDE-1:0]             sum_im;
  logic signed [WIDE-1:0]             scaled_re;
  logic signed [WIDE-1:0]             scaled_im;

  // Form the sums
  always_ff @(posedge clk) begin
    data_sum <= (DATA_WIDTH+1)'(data_re) + (DATA_WIDTH+1)'(data_im);
    data_re_1 <= data_re;
    data_im_1 <= data_im;
    coef_1 <= coef_re;
    coef_difference <= (COEF_WIDTH+1)'(coef_re) - (COEF_WIDTH+1)'(coef_im);
    coef_sum <= (COEF_WIDTH+1)'(coef_re) + (COEF_WIDTH+1)'(coef_im);
  end

  // Multiply by the coefficient slices
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 2; slice++) begin
      common_slice[slice] <= data_sum * $signed({1'b0, coef_1[4*slice +: 4]});
      re_slice[slice] <= data_im_1 * $signed({1'b0, coef_difference[4*slice +: 4]});
      im_slice[slice] <= data_re_1 * $signed({1'b0, coef_sum[4*slice +: 4]});
    end
    common_top <= data_sum * $signed(coef_1[COEF_WIDTH-1:8]);
    re_top <= data_im_1 * $signed(coef_difference[COEF_WIDTH:8]);
    im_top <= data_re_1 * $signed(coef_sum[COEF_WIDTH:8]);
  end

  // Join the slices
  always_ff @(posedge clk) begin
    common <= (WIDE'(common_top) <<< 8) + (WIDE'(common_slice[1]) <<< 4) + WIDE'(common_slice[0]);
    re_part <= (WIDE'(re_top) <<< 8) + (WIDE'(re_slice[1]) <<< 4) + WIDE'(re_slice[0]);
    im_part <= (WIDE'(im_top) <<< 8) + (WIDE'(im_slice[1]) <<< 4) + WIDE'(im_slice[0]);
  end

  // Subtract and round
  assign sum_re = common - re_part + ROUND;
  assign sum_im = common - im_part + ROUND;

  assign scaled_re = sum_re >>> SHIFT;
  assign scaled_im = sum_im >>> SHIFT;

  // Saturate to the output width where asked
  function automatic logic signed [OUT_WIDTH-1:0] limit(input logic signed [WIDE-1:0] value);
    if (SATURATE && value > WIDE'((1 <<< (OUT_WIDTH - 1)) - 1)) begin
      return OUT_WIDTH'((1 <<< (OUT_WIDTH - 1)) - 1);
    end else if (SATURATE && value < -WIDE'(1 <<< (OUT_WIDTH - 1))) begin
      return OUT_WIDTH'(-(1 <<< (OUT_WIDTH - 1)));
    end else begin
      return value[OUT_WIDTH-1:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    product_re <= limit(scaled_re);
    product_im <= limit(scaled_im);
  end

endmodule
