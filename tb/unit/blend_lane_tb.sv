// Blend lane unit testbench
module blend_lane_tb;

  localparam int INDEX = 5;
  localparam int RANDOM_BEATS = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cg_force = 1'b1;
  logic        lane_advance = 1'b0;
  logic        lb_valid = 1'b0;
  logic [15:0] lb_a = '0;
  logic [15:0] lb_b = '0;
  logic [15:0] lb_u = '0;
  logic [15:0] lb_d = '0;
  logic [12:0] lb_sc = '0;
  logic [12:0] lb_sr = '0;
  logic [14:0] lb_tag = '0;
  logic [5:0]  tp_fx = '0;
  logic [5:0]  tp_fy = '0;
  logic [15:0] tp_gain = '0;
  logic        lr_valid [2];
  logic [23:0] lr_p [2];
  logic [7:0]  lr_w [2];
  logic [14:0] lr_tag [2];

  int          expected_p [$];
  int          expected_w [$];
  int          expected_tag [$];
  int          expected_p0 [$];
  int          expected_w0 [$];
  int          checked = 0;
  int          errors = 0;

  always #5 clk = ~clk;

  blend_lane #(.INDEX(0)) u_lane0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .cg_force     (cg_force),
    .scan_en      (1'b0),
    .tile_active  (1'b1),
    .lane_advance (lane_advance),
    .lb_valid     (lb_valid),
    .lb_a         (lb_a),
    .lb_b         (lb_b),
    .lb_u         (lb_u),
    .lb_d         (lb_d),
    .lb_sc        (lb_sc),
    .lb_sr        (lb_sr),
    .lb_tag       (lb_tag),
    .tp_fx        (tp_fx),
    .tp_fy        (tp_fy),
    .tp_gain      (tp_gain),
    .lr_valid     (lr_valid[0]),
    .lr_p         (lr_p[0]),
    .lr_w         (lr_w[0]),
    .lr_tag       (lr_tag[0])
  );

  blend_lane #(.INDEX(INDEX)) u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .cg_force     (cg_force),
    .scan_en      (1'b0),
    .tile_active  (1'b1),
    .lane_advance (lane_advance),
    .lb_valid     (lb_valid),
    .lb_a         (lb_a),
    .lb_b         (lb_b),
    .lb_u         (lb_u),
    .lb_d         (lb_d),
    .lb_sc        (lb_sc),
    .lb_sr        (lb_sr),
    .lb_tag       (lb_tag),
    .tp_fx        (tp_fx),
    .tp_fy        (tp_fy),
    .tp_gain      (tp_gain),
    .lr_valid     (lr_valid[1]),
    .lr_p         (lr_p[1]),
    .lr_w         (lr_w[1]),
    .lr_tag       (lr_tag[1])
  );

  // Reference model of one output pixel, written from the formulas
  function automatic longint ramp(longint position, longint gain);
    longint distance;
    longint weight;
    distance = (position < 2048 - position) ? position : 2048 - position;
    if (distance < 0) begin
      distance = 0;
    end
    weight = (distance * gain) >> 8;
    return (weight > 255) ? 255 : weight;
  endfunction

  function automatic longint neighbor(longint value, longint sc, longint sr);
    return (sc >= 0 && sc <= 2047 && sr >= 0 && sr <= 2047) ? value : 0;
  endfunction

  function automatic void reference(input longint a, input longint b, input longint u,
                                    input longint d, input longint sc, input longint sr,
                                    input longint fx, input longint fy, input longint gain,
                                    output longint p, output longint w);
    longint h0;
    longint h1;
    longint v;
    longint wx;
    longint wy;
    h0 = (64 - fx) * neighbor(a, sc, sr) + fx * neighbor(b, sc - 1, sr);
    h1 = (64 - fx) * neighbor(u, sc, sr - 1) + fx * neighbor(d, sc - 1, sr - 1);
    v = ((64 - fy) * h0 + fy * h1) >> 12;
    wx = ramp(sc, gain);
    wy = ramp(sr, gain);
    w = (wx * wy + 1 + ((wx * wy) >> 8)) >> 8;
    if (w != (wx * wy) / 255) begin
      $display("ERROR: weight formula differs from floor(wx*wy/255) at wx=%0d wy=%0d", wx, wy);
      errors++;
    end
    p = v * w;
  endfunction

  // Pick a coordinate, mostly near the tile edges
  function automatic int pick_position();
    int choice;
    choice = $urandom_range(0, 5);
    case (choice)
      0: return $urandom_range(0, 15) - 8;
      1: return 2040 + $urandom_range(0, 16);
      2: return 1016 + $urandom_range(0, 16);
      3: return -70 + $urandom_range(0, 10);
      default: return $urandom_range(0, 2100) - 30;
    endcase
  endfunction

  // Offer one lane beat and hold it until taken
  task automatic offer(input int a, input int b, input int u, input int d, input int sc, input int sr);
    longint p;
    longint w;
    a &= 16'hFFFF;
    b &= 16'hFFFF;
    u &= 16'hFFFF;
    d &= 16'hFFFF;
    lb_valid = 1'b1;
    lb_a = 16'(a);
    lb_b = 16'(b);
    lb_u = 16'(u);
    lb_d = 16'(d);
    lb_sc = 13'(sc);
    lb_sr = 13'(sr);
    lb_tag = 15'($urandom);
    reference(a, b, u, d, sc + INDEX, sr, tp_fx, tp_fy, tp_gain, p, w);
    expected_p.push_back(int'(p));
    expected_w.push_back(int'(w));
    expected_tag.push_back(int'(lb_tag));
    reference(a, b, u, d, sc, sr, tp_fx, tp_fy, tp_gain, p, w);
    expected_p0.push_back(int'(p));
    expected_w0.push_back(int'(w));
    do begin
      @(posedge clk);
    end while (!lane_advance);
    #1;
    lb_valid = 1'b0;
  endtask

  // Check a hand-computed figure, then offer the beat
  task automatic hand(input int a, input int b, input int u, input int d, input int sc, input int sr,
                      input int p_hand, input int w_hand);
    longint p;
    longint w;
    reference(a, b, u, d, sc, sr, tp_fx, tp_fy, tp_gain, p, w);
    if (p != p_hand || w != w_hand) begin
      $display("ERROR: reference gives p %0d w %0d, hand figure p %0d w %0d", p, w, p_hand, w_hand);
      errors++;
    end
    offer(a, b, u, d, sc - INDEX, sr);
  endtask

  // Stall the lanes at random
  always @(negedge clk) begin
    lane_advance <= ($urandom_range(0, 3) != 0);
  end

  // Check each result as the head is taken
  always @(posedge clk) begin
    if (rst_n && lane_advance && lr_valid[0]) begin
      if (!lr_valid[1]) begin
        $display("ERROR: lane valid bits differ");
        errors++;
      end
      if (expected_p.size() == 0) begin
        $display("ERROR: result without a beat");
        errors++;
      end else begin
        if (lr_p[1] != 24'(expected_p[0]) || lr_w[1] != 8'(expected_w[0]) || lr_tag[0] != 15'(expected_tag[0])
            || lr_p[0] != 24'(expected_p0[0]) || lr_w[0] != 8'(expected_w0[0])) begin
          $display("ERROR: beat %0d: p %0d/%0d w %0d/%0d lane0 p %0d/%0d w %0d/%0d tag %h/%h", checked,
                 lr_p[1], expected_p[0], lr_w[1], expected_w[0],
                 lr_p[0], expected_p0[0], lr_w[0], expected_w0[0], lr_tag[0], expected_tag[0]);
          errors++;
        end
        void'(expected_p.pop_front());
        void'(expected_w.pop_front());
        void'(expected_tag.pop_front());
        void'(expected_p0.pop_front());
        void'(expected_w0.pop_front());
        checked++;
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    cg_force = 1'b0;

    // Hand-computed cases at fx = fy = 32
    tp_fx = 6'd32;
    tp_fy = 6'd32;
    $display("blend_lane_tb: hand-computed cases");
    tp_gain = 16'd255;
    hand(1000, 1000, 1000, 1000, 1024, 1024, 255000, 255);
    hand(65535, 65535, 65535, 65535, 600, 700, 16711425, 255);
    hand(4000, 9999, 9999, 9999, 0, 0, 0, 0);
    tp_gain = 16'd4080;
    hand(100, 200, 300, 400, 10, 20, 39750, 159);

    $display("blend_lane_tb: %0d random beats", RANDOM_BEATS);
    for (int n = 0; n < RANDOM_BEATS; n++) begin
      if (n % 500 == 0) begin
        // Let the pipeline empty before the settings change
        while (expected_p.size() != 0) begin
          @(posedge clk);
        end
        #1;
        tp_fx = ($urandom_range(0, 3) == 0) ? 6'd32 : 6'($urandom);
        tp_fy = ($urandom_range(0, 3) == 0) ? 6'd32 : 6'($urandom);
        case ($urandom_range(0, 3))
          0: tp_gain = 16'd255;
          1: tp_gain = 16'hFFFF;
          2: tp_gain = 16'(65280 / $urandom_range(1, 600));
          default: tp_gain = 16'($urandom);
        endcase
      end
      offer($urandom, $urandom, $urandom, $urandom, pick_position() - INDEX, pick_position());
      if ($urandom_range(0, 7) == 0) begin
        @(posedge clk);
        #1;
      end
    end
    repeat (40) @(posedge clk);

    if (expected_p.size() != 0) begin
      $display("ERROR: %0d beats never came out", expected_p.size());
      errors++;
    end
    if (errors == 0) begin
      $display("blend_lane_tb: PASS, %0d beats checked", checked);
    end else begin
      $fatal(1, "blend_lane_tb: FAIL, %0d errors, %0d beats checked", errors, checked);
    end
    $finish;
  end

endmodule

