// Twelve-bit mantissa of a spectrum sample
module corr_prescale (
  input  logic signed [15:0] sample_re,
  input  logic signed [15:0] sample_im,
  output logic signed [11:0] mantissa_re,
  output logic signed [11:0] mantissa_im
);

  logic [14:0]        fold;
  logic [2:0]         shift;
  logic signed [15:0] shifted_re;
  logic signed [15:0] shifted_im;

  // Shift right by max(0, bitlen - 11)
  assign fold = (sample_re[14:0] ^ {15{sample_re[15]}}) | (sample_im[14:0] ^ {15{sample_im[15]}});

  always_comb begin
    if (fold[14]) begin
      shift = 3'd4;
    end else if (fold[13]) begin
      shift = 3'd3;
    end else if (fold[12]) begin
      shift = 3'd2;
    end else if (fold[11]) begin
      shift = 3'd1;
    end else begin
      shift = 3'd0;
    end
  end

  assign shifted_re = sample_re >>> shift;
  assign shifted_im = sample_im >>> shift;
  assign mantissa_re = shifted_re[11:0];
  assign mantissa_im = shifted_im[11:0];

endmodule
