// Twiddle factor table
module corr_twiddle_rom (
  input  logic [5:0]         exponent,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  // Hold round(2047 cos(2 pi m / 64)) and round(2047 sin(2 pi m / 64)) for the exponents in use
  always_comb begin
    case (exponent)
      6'd0: begin
        cosine = 12'sd2047;
        sine = 12'sd0;
      end
      6'd1: begin
        cosine = 12'sd2037;
        sine = 12'sd201;
      end
      6'd2: begin
        cosine = 12'sd2008;
        sine = 12'sd399;
      end
      6'd3: begin
        cosine = 12'sd1959;
        sine = 12'sd594;
      end
      6'd4: begin
        cosine = 12'sd1891;
        sine = 12'sd783;
      end
      6'd5: begin
        cosine = 12'sd1805;
        sine = 12'sd965;
      end
      6'd6: begin
        cosine = 12'sd1702;
        sine = 12'sd1137;
      end
      6'd7: begin
        cosine = 12'sd1582;
        sine = 12'sd1299;
      end
      6'd8: begin
        cosine = 12'sd1447;
        sine = 12'sd1447;
      end
      6'd9: begin
        cosine = 12'sd1299;
        sine = 12'sd1582;
      end
      6'd10: begin
        cosine = 12'sd1137;
        sine = 12'sd1702;
      end
      6'd11: begin
        cosine = 12'sd965;
        sine = 12'sd1805;
      end
      6'd12: begin
        cosine = 12'sd783;
        sine = 12'sd1891;
      end
      6'd13: begin
        cosine = 12'sd594;
        sine = 12'sd1959;
      end
      6'd14: begin
        cosine = 12'sd399;
        sine = 12'sd2008;
      end
      6'd15: begin
        cosine = 12'sd201;
        sine = 12'sd2037;
      end
      6'd16: begin
        cosine = 12'sd0;
        sine = 12'sd2047;
      end
      6'd18: begin
        cosine = -12'sd399;
        sine = 12'sd2008;
      end
      6'd20: begin
        cosine = -12'sd783;
        sine = 12'sd1891;
      end
      6'd21: begin
        cosine = -12'sd965;
        sine = 12'sd1805;
      end
      6'd22: begin
        cosine = -12'sd1137;
        sine = 12'sd1702;
      end
      6'd24: begin
        cosine = -12'sd1447;
        sine = 12'sd1447;
      end
      6'd26: begin
        cosine = -12'sd1702;
        sine = 12'sd1137;
      end
      6'd27: begin
        cosine = -12'sd1805;
        sine = 12'sd965;
      end
      6'd28: begin
        cosine = -12'sd1891;
        sine = 12'sd783;
      end
      6'd30: begin
        cosine = -12'sd2008;
        sine = 12'sd399;
      end
      6'd33: begin
        cosine = -12'sd2037;
        sine = -12'sd201;
      end
      6'd36: begin
        cosine = -12'sd1891;
        sine = -12'sd783;
      end
      6'd39: begin
        cosine = -12'sd1582;
        sine = -12'sd1299;
      end
      6'd42: begin
        cosine = -12'sd1137;
        sine = -12'sd1702;
      end
      6'd45: begin
        cosine = -12'sd594;
        sine = -12'sd1959;
      end
      default: begin
        cosine = 12'sd0;
        sine = 12'sd0;
      end
    endcase
  end

endmodule
