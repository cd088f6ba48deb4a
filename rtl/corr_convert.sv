// Pixel to FFT sample conversion
module corr_convert (
  input  logic               clk,
  input  logic [15:0]        pixel,
  input  logic [5:0]         column,
  input  logic               neighbor,
  input  logic [4:0]         exponent_tile,
  input  logic [4:0]         exponent_neighbor,
  output logic signed [15:0] sample
);

  logic [15:0]        previous;
  logic signed [16:0] deviation;
  logic [4:0]         exponent;
  logic [5:0]         column_1;
  logic [3:0]         weight;
  logic signed [30:0] rescaled;
  logic signed [15:0] scaled;
  logic signed [19:0] tapered;

  // Edge taper weight min(i + 1, 64 - i, 8)
  function automatic logic [3:0] taper(input logic [5:0] position);
    if (position < 6'd7) begin
      return 4'(position) + 4'd1;
    end else if (position > 6'd56) begin
      return 4'(7'd64 - 7'(position));
    end else begin
      return 4'd8;
    end
  endfunction

  // Take the difference to the previous pixel of the row
  always_ff @(posedge clk) begin
    previous <= pixel;
    if (column == 6'd0) begin
      deviation <= 17'sd0;
    end else begin
      deviation <= $signed({1'b0, pixel}) - $signed({1'b0, previous});
    end
    exponent <= neighbor ? exponent_neighbor : exponent_tile;
    column_1 <= column;
  end

  // Scale by 2^(14 - b0)
  assign rescaled = (31'(deviation) <<< 14) >>> exponent;

  always_ff @(posedge clk) begin
    scaled <= rescaled[15:0];
    weight <= taper(column_1);
  end

  // Apply the column taper
  assign tapered = scaled * $signed({1'b0, weight}) + 20'sd4;

  always_ff @(posedge clk) begin
    sample <= tapered[18:3];
  end

endmodule
