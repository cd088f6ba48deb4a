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
  localparam int LOW = COEF_WIDTH / 2;
  localparam int WIDE = DATA_WIDTH + COEF_WIDTH + 2;
  localparam logic signed [WIDE-1:0] ROUND = (SHIFT > 0) ? (WIDE'(1) <<< (SHIFT - 1)) : WIDE'(0);

  logic signed [DATA_WIDTH:0]   data_sum;
  logic signed [DATA_WIDTH-1:0] data_re_1;
  logic signed [DATA_WIDTH-1:0] data_im_1;
  logic signed [COEF_WIDTH-1:0] coef_1;
  logic signed [COEF_WIDTH:0]   coef_difference;
  logic signed [COEF_WIDTH:0]   coef_sum;
  logic signed [WIDE-LOW-1:0]   common_high;
  logic signed [WIDE-LOW-1:0]   re_high;
  logic signed [WIDE-LOW-1:0]   im_high;
  logic signed [DATA_WIDTH+LOW+1:0] common_low;
  logic signed [DATA_WIDTH+LOW+1:0] re_low;
  logic signed [DATA_WIDTH+LOW+1:0] im_low;
  logic signed [WIDE-1:0]       common;
  logic signed [WIDE-1:0]       sum_re;
  logic signed [WIDE-1:0]       sum_im;
  logic signed [WIDE-1:0]       scaled_re;
  logic signed [WIDE-1:0]       scaled_im;

  // Form the sums
  always_ff @(posedge clk) begin
    data_sum <= (DATA_WIDTH+1)'(data_re) + (DATA_WIDTH+1)'(data_im);
    data_re_1 <= data_re;
    data_im_1 <= data_im;
    coef_1 <= coef_re;
    coef_difference <= (COEF_WIDTH+1)'(coef_re) - (COEF_WIDTH+1)'(coef_im);
    coef_sum <= (COEF_WIDTH+1)'(coef_re) + (COEF_WIDTH+1)'(coef_im);
  end

  // Multiply in slices, a signed high part and an unsigned low part
  always_ff @(posedge clk) begin
    common_high <= data_sum * $signed(coef_1[COEF_WIDTH-1:LOW]);
    re_high <= data_im_1 * $signed(coef_difference[COEF_WIDTH:LOW]);
    im_high <= data_re_1 * $signed(coef_sum[COEF_WIDTH:LOW]);
    common_low <= data_sum * $signed({1'b0, coef_1[LOW-1:0]});
    re_low <= data_im_1 * $signed({1'b0, coef_difference[LOW-1:0]});
    im_low <= data_re_1 * $signed({1'b0, coef_sum[LOW-1:0]});
  end

  // Join the slices, subtract and round
  assign common = (WIDE'(common_high) <<< LOW) + WIDE'(common_low);
  assign sum_re = common - (WIDE'(re_high) <<< LOW) - WIDE'(re_low) + ROUND;
  assign sum_im = common - (WIDE'(im_high) <<< LOW) - WIDE'(im_low) + ROUND;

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
