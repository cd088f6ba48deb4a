// Cross-power normalization
module corr_normalize (
  input  logic               clk,
  input  logic signed [24:0] product_re,
  input  logic signed [24:0] product_im,
  output logic signed [15:0] unit_re,
  output logic signed [15:0] unit_im
);

  logic [23:0]        fold;
  logic [4:0]         fold_length;
  logic signed [24:0] wide_re;
  logic signed [24:0] wide_im;
  logic [4:0]         exponent;
  logic signed [35:0] aligned_re;
  logic signed [35:0] aligned_im;
  logic signed [11:0] narrow_re [5];
  logic signed [11:0] narrow_im [5];
  logic [11:0]        magnitude_re;
  logic [11:0]        magnitude_im;
  logic [11:0]        larger;
  logic [11:0]        smaller;
  logic [12:0]        blended;
  logic [6:0]         blended_index;
  logic [6:0]         larger_index;
  logic               use_blended;
  logic [6:0]         table_index;
  logic [12:0]        reciprocal;
  logic [12:0]        reciprocal_rom;
  logic signed [15:0] low_re;
  logic signed [15:0] low_im;
  logic signed [15:0] middle_re;
  logic signed [15:0] middle_im;
  logic signed [16:0] high_re;
  logic signed [16:0] high_im;
  logic signed [20:0] lower_re;
  logic signed [20:0] lower_im;
  logic signed [16:0] upper_re;
  logic signed [16:0] upper_im;
  logic signed [25:0] scaled_re;
  logic signed [25:0] scaled_im;

  // Find the exponent of the larger component
  assign fold = product_re[23:0] ^ {24{product_re[24]}} | product_im[23:0] ^ {24{product_im[24]}};

  always_comb begin
    fold_length = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (fold[bit_index]) begin
        fold_length = 5'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    wide_re <= product_re;
    wide_im <= product_im;
    exponent <= fold_length;
  end

  // Align to twelve bits, shifting by exponent - 11
  assign aligned_re = (36'(wide_re) <<< 11) >>> exponent;
  assign aligned_im = (36'(wide_im) <<< 11) >>> exponent;

  always_ff @(posedge clk) begin
    narrow_re[0] <= aligned_re[11:0];
    narrow_im[0] <= aligned_im[11:0];
  end

  // Take magnitudes
  always_ff @(posedge clk) begin
    magnitude_re <= narrow_re[0][11] ? 12'(-narrow_re[0]) : 12'(narrow_re[0]);
    magnitude_im <= narrow_im[0][11] ? 12'(-narrow_im[0]) : 12'(narrow_im[0]);
    narrow_re[1] <= narrow_re[0];
    narrow_im[1] <= narrow_im[0];
  end

  // Order the magnitudes
  always_ff @(posedge clk) begin
    if (magnitude_re >= magnitude_im) begin
      larger <= magnitude_re;
      smaller <= magnitude_im;
    end else begin
      larger <= magnitude_im;
      smaller <= magnitude_re;
    end
    narrow_re[2] <= narrow_re[1];
    narrow_im[2] <= narrow_im[1];
  end

  // Estimate the magnitude as max(hi, hi - hi/8 + lo/2)
  assign blended = 13'(larger) - 13'(larger >> 3) + 13'(smaller >> 1);

  always_ff @(posedge clk) begin
    blended_index <= blended[11:5];
    larger_index <= larger[11:5];
    use_blended <= (smaller >> 1) >= (larger >> 3);
    narrow_re[3] <= narrow_re[2];
    narrow_im[3] <= narrow_im[2];
  end

  assign table_index = use_blended ? blended_index : larger_index;

  // Look up the reciprocal, T[i] = round(7864320 / (32 i + 16))
  always_comb begin
    case (table_index)
      7'd32: reciprocal_rom = 13'd7562;
      7'd33: reciprocal_rom = 13'd7336;
      7'd34: reciprocal_rom = 13'd7123;
      7'd35: reciprocal_rom = 13'd6923;
      7'd36: reciprocal_rom = 13'd6733;
      7'd37: reciprocal_rom = 13'd6554;
      7'd38: reciprocal_rom = 13'd6383;
      7'd39: reciprocal_rom = 13'd6222;
      7'd40: reciprocal_rom = 13'd6068;
      7'd41: reciprocal_rom = 13'd5922;
      7'd42: reciprocal_rom = 13'd5783;
      7'd43: reciprocal_rom = 13'd5650;
      7'd44: reciprocal_rom = 13'd5523;
      7'd45: reciprocal_rom = 13'd5401;
      7'd46: reciprocal_rom = 13'd5285;
      7'd47: reciprocal_rom = 13'd5174;
      7'd48: reciprocal_rom = 13'd5067;
      7'd49: reciprocal_rom = 13'd4965;
      7'd50: reciprocal_rom = 13'd4867;
      7'd51: reciprocal_rom = 13'd4772;
      7'd52: reciprocal_rom = 13'd4681;
      7'd53: reciprocal_rom = 13'd4594;
      7'd54: reciprocal_rom = 13'd4509;
      7'd55: reciprocal_rom = 13'd4428;
      7'd56: reciprocal_rom = 13'd4350;
      7'd57: reciprocal_rom = 13'd4274;
      7'd58: reciprocal_rom = 13'd4201;
      7'd59: reciprocal_rom = 13'd4130;
      7'd60: reciprocal_rom = 13'd4062;
      7'd61: reciprocal_rom = 13'd3996;
      7'd62: reciprocal_rom = 13'd3932;
      7'd63: reciprocal_rom = 13'd3870;
      7'd64: reciprocal_rom = 13'd3810;
      7'd65: reciprocal_rom = 13'd3752;
      7'd66: reciprocal_rom = 13'd3696;
      7'd67: reciprocal_rom = 13'd3641;
      7'd68: reciprocal_rom = 13'd3588;
      7'd69: reciprocal_rom = 13'd3536;
      7'd70: reciprocal_rom = 13'd3486;
      7'd71: reciprocal_rom = 13'd3437;
      7'd72: reciprocal_rom = 13'd3390;
      7'd73: reciprocal_rom = 13'd3344;
      7'd74: reciprocal_rom = 13'd3299;
      7'd75: reciprocal_rom = 13'd3255;
      7'd76: reciprocal_rom = 13'd3213;
      7'd77: reciprocal_rom = 13'd3171;
      7'd78: reciprocal_rom = 13'd3131;
      7'd79: reciprocal_rom = 13'd3091;
      7'd80: reciprocal_rom = 13'd3053;
      7'd81: reciprocal_rom = 13'd3015;
      7'd82: reciprocal_rom = 13'd2979;
      7'd83: reciprocal_rom = 13'd2943;
      7'd84: reciprocal_rom = 13'd2908;
      7'd85: reciprocal_rom = 13'd2874;
      7'd86: reciprocal_rom = 13'd2841;
      7'd87: reciprocal_rom = 13'd2809;
      7'd88: reciprocal_rom = 13'd2777;
      default: reciprocal_rom = 13'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    reciprocal <= reciprocal_rom;
    narrow_re[4] <= narrow_re[3];
    narrow_im[4] <= narrow_im[3];
  end

  // Multiply by the reciprocal in three slices
  always_ff @(posedge clk) begin
    low_re <= narrow_re[4] * $signed({1'b0, reciprocal[3:0]});
    low_im <= narrow_im[4] * $signed({1'b0, reciprocal[3:0]});
    middle_re <= narrow_re[4] * $signed({1'b0, reciprocal[7:4]});
    middle_im <= narrow_im[4] * $signed({1'b0, reciprocal[7:4]});
    high_re <= narrow_re[4] * $signed({1'b0, reciprocal[12:8]});
    high_im <= narrow_im[4] * $signed({1'b0, reciprocal[12:8]});
  end

  // Join the lower slices with the rounding term
  always_ff @(posedge clk) begin
    lower_re <= (21'(middle_re) <<< 4) + 21'(low_re) + 21'sd256;
    lower_im <= (21'(middle_im) <<< 4) + 21'(low_im) + 21'sd256;
    upper_re <= high_re;
    upper_im <= high_im;
  end

  // Add the upper slice
  assign scaled_re = (26'(upper_re) <<< 8) + 26'(lower_re);
  assign scaled_im = (26'(upper_im) <<< 8) + 26'(lower_im);

  always_ff @(posedge clk) begin
    unit_re <= scaled_re[24:9];
    unit_im <= scaled_im[24:9];
  end

endmodule
