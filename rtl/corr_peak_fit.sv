// Correlation peak search and sub-pixel fit
module corr_peak_fit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic signed [15:0] sample_value,
  input  logic [5:0]         sample_column,
  input  logic [5:0]         sample_row,
  input  logic               start,
  input  logic signed [4:0]  inverse_shift,
  output logic               busy,
  output logic               read_valid,
  output logic               read_memory,
  output logic [7:0]         read_address,
  output logic [2:0]         read_lane,
  input  logic [31:0]        read_data,
  output logic               cr_valid,
  output logic [12:0]        cr_dx,
  output logic [12:0]        cr_dy,
  output logic [7:0]         cr_conf,
  input  logic               cr_ready
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    PREPARE,
    SETUP,
    DIVIDE,
    STORE,
    RECORD
  } state_t;

  state_t             state;
  logic [2:0]         step;
  logic               axis;
  logic signed [15:0] peak;
  logic [5:0]         peak_column;
  logic [5:0]         peak_row;
  logic [5:0]         peak_x;
  logic [5:0]         peak_y;
  logic [5:0]         near_x;
  logic [5:0]         near_y;
  logic [5:0]         near_column;
  logic [5:0]         near_row;
  logic [8:0]         near_word;
  logic [2:0]         fetch_valid;
  logic [1:0]         fetch_step [3];
  logic               fetch_half [3];
  logic signed [15:0] neighbor [4];
  logic [16:0]        rise_low;
  logic [16:0]        rise_high;
  logic [17:0]        rise_sum;
  logic [16:0]        rise_gap;
  logic [22:0]        remainder;
  logic [22:0]        divisor;
  logic [5:0]         quotient;
  logic               negative;
  logic [2:0]         bits_left;
  logic [22:0]        remainder_next;
  logic               quotient_bit;
  logic signed [12:0] offset;
  logic [4:0]         conf_shift;
  logic [15:0]        conf_full;

  // Reverse six bits
  function automatic logic [5:0] reverse(input logic [5:0] value);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reverse[bit_index] = value[5 - bit_index];
    end
  endfunction

  // Track the first largest sample
  always_ff @(posedge clk) begin
    if (sample_valid && (sample_first || sample_value > peak)) begin
      peak <= sample_value;
      peak_column <= sample_column;
      peak_row <= sample_row;
    end
  end

  assign peak_x = reverse(peak_column);
  assign peak_y = reverse(peak_row);

  // Address the neighbors (x - 1, y), (x + 1, y), (x, y - 1), (x, y + 1)
  always_comb begin
    near_x = peak_x;
    near_y = peak_y;
    case (step[1:0])
      2'd0: near_x = peak_x - 6'd1;
      2'd1: near_x = peak_x + 6'd1;
      2'd2: near_y = peak_y - 6'd1;
      default: near_y = peak_y + 6'd1;
    endcase
  end

  assign near_column = reverse(near_x);
  assign near_row = reverse(near_y);
  assign near_word = {near_column, near_row[5:3]};

  assign read_valid = state == READ;
  assign read_memory = near_word[8];
  assign read_address = near_word[7:0];
  assign read_lane = near_row[2:0];

  // Catch the read data three cycles after each request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 3'b000;
    end else begin
      fetch_valid <= {fetch_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    fetch_step[0] <= step[1:0];
    fetch_half[0] <= near_row[0];
    for (int stage = 1; stage < 3; stage++) begin
      fetch_step[stage] <= fetch_step[stage-1];
      fetch_half[stage] <= fetch_half[stage-1];
    end
    if (fetch_valid[2]) begin
      neighbor[fetch_step[2]] <= fetch_half[2] ? read_data[31:16] : read_data[15:0];
    end
  end

  // Form the parabola terms of one axis
  always_ff @(posedge clk) begin
    rise_low <= 17'(peak) - 17'(axis ? neighbor[2] : neighbor[0]);
    rise_high <= 17'(peak) - 17'(axis ? neighbor[3] : neighbor[1]);
  end

  assign rise_sum = 18'(rise_low) + 18'(rise_high);
  assign rise_gap = (rise_low >= rise_high) ? rise_low - rise_high : rise_high - rise_low;

  // Restoring division step
  assign quotient_bit = remainder >= divisor;
  assign remainder_next = quotient_bit ? remainder - divisor : remainder;

  // Offset in 1/64 pixel and confidence
  always_comb begin
    offset = 13'(signed'(axis ? peak_y : peak_x)) <<< 6;
    if (negative) begin
      offset = offset - 13'(quotient);
    end else begin
      offset = offset + 13'(quotient);
    end
  end

  assign conf_shift = 5'(inverse_shift + 5'sd6);
  assign conf_full = peak[15] ? 16'd0 : 16'(peak) >> conf_shift;

  // Sequence the fit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 3'd0;
      axis <= 1'b0;
      bits_left <= 3'd0;
      cr_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            step <= 3'd0;
          end
        end
        READ: begin
          step <= step + 3'd1;
          if (step == 3'd3) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (fetch_valid == 3'b000) begin
            state <= PREPARE;
            axis <= 1'b0;
          end
        end
        PREPARE: begin
          state <= SETUP;
        end
        SETUP: begin
          state <= DIVIDE;
          bits_left <= 3'd6;
        end
        DIVIDE: begin
          bits_left <= bits_left - 3'd1;
          if (bits_left == 3'd1) begin
            state <= STORE;
          end
        end
        STORE: begin
          axis <= ~axis;
          if (axis) begin
            state <= RECORD;
            cr_valid <= 1'b1;
          end else begin
            state <= PREPARE;
          end
        end
        RECORD: begin
          if (cr_ready) begin
            state <= IDLE;
            cr_valid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // Divide 32 |a - b| by a + b, one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      remainder <= 23'(rise_gap) << 5;
      negative <= rise_low < rise_high;
      quotient <= 6'd0;
      // A flat top has no fit: an all-ones divisor keeps the quotient at 0
      if (rise_sum == 18'd0) begin
        divisor <= '1;
      end else begin
        divisor <= 23'(rise_sum) << 5;
      end
    end else if (state == DIVIDE) begin
      remainder <= remainder_next;
      divisor <= divisor >> 1;
      quotient <= {quotient[4:0], quotient_bit};
    end
  end

  // Load the record
  always_ff @(posedge clk) begin
    if (state == STORE) begin
      if (axis) begin
        cr_dy <= offset;
        cr_conf <= (conf_full[15:8] != 8'd0) ? 8'd255 : conf_full[7:0];
      end else begin
        cr_dx <= offset;
      end
    end
  end

endmodule
