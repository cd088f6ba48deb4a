// Register block
module cfg_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // Address bits 1:0 and the unused top byte of the write data are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        irq,

  output logic [15:0] feather_gain,
  output logic [7:0]  grid_cols,
  output logic [11:0] step_x,
  output logic [11:0] step_y,
  output logic [23:0] origin_x,
  output logic [23:0] origin_y,
  output logic [7:0]  conf_threshold,

  input  logic [15:0] tile_count,
  input  logic [15:0] place_count,
  input  logic        sum_sat,
  input  logic        weight_sat,
  input  logic        sum_sat_event,
  input  logic        weight_sat_event,
  input  logic        blend_busy,
  input  logic        patch_free,
  output logic [1:0]  sat_clear_toggle
);

  localparam logic [9:0] A_CAPABILITY = 10'h000;
  localparam logic [9:0] A_STATUS = 10'h001;
  localparam logic [9:0] A_IRQ_STATUS = 10'h002;
  localparam logic [9:0] A_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] A_FEATHER_GAIN = 10'h004;
  localparam logic [9:0] A_GRID_COLS = 10'h005;
  localparam logic [9:0] A_STEP_X = 10'h006;
  localparam logic [9:0] A_STEP_Y = 10'h007;
  localparam logic [9:0] A_ORIGIN_X = 10'h008;
  localparam logic [9:0] A_ORIGIN_Y = 10'h009;
  localparam logic [9:0] A_CONF_THRESHOLD = 10'h00A;
  localparam logic [9:0] A_TILE_COUNT = 10'h00B;
  localparam logic [9:0] A_PLACE_COUNT = 10'h00C;

  localparam logic [7:0] LANES_FIELD = LANES[7:0];

  logic rst_leaf_n;

  // Write channel state
  logic        aw_take;
  logic        w_take;
  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        write_fire;
  logic [9:0]  write_address;
  logic [23:0] write_data;
  logic [2:0]  write_strobe;
  logic [23:0] byte_mask;

  // Read channel state
  logic        ar_take;
  logic        ar_held;
  logic        ar_held_next;
  logic        read_fire;
  logic [9:0]  read_address;
  logic [31:0] read_value;

  // Registers and events
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_status_next;
  logic [3:0]  clear_mask;
  logic [3:0]  events;
  logic [15:0] tile_seen;
  logic [15:0] place_seen;

  // Register the leaf reset
  always_ff @(posedge clk) begin
    rst_leaf_n <= rst_n;
  end

  // Take the write address and data
  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign write_fire = aw_held & w_held & ~axil_bvalid;
  assign aw_held_next = (aw_held & ~write_fire) | aw_take;
  assign w_held_next = (w_held & ~write_fire) | w_take;

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_address <= axil_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= axil_wdata[23:0];
      write_strobe <= axil_wstrb[2:0];
    end
  end

  // Drive the write handshake flops
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      axil_awready <= ~aw_held_next;
      axil_wready <= ~w_held_next;
      if (write_fire) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  assign axil_bresp = 2'b00;

  // Expand the strobes
  assign byte_mask = {{8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Write the settings
  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      irq_enable <= 4'd0;
      feather_gain <= 16'h00FF;
      grid_cols <= 8'd1;
      step_x <= 12'd1792;
      step_y <= 12'd1792;
      origin_x <= 24'd0;
      origin_y <= 24'd0;
      conf_threshold <= 8'd16;
    end else if (write_fire) begin
      case (write_address)
        A_IRQ_ENABLE: begin
          irq_enable <= (irq_enable & ~byte_mask[3:0]) | (write_data[3:0] & byte_mask[3:0]);
        end
        A_FEATHER_GAIN: begin
          feather_gain <= (feather_gain & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
        end
        A_GRID_COLS: begin
          grid_cols <= (grid_cols & ~byte_mask[7:0]) | (write_data[7:0] & byte_mask[7:0]);
        end
        A_STEP_X: begin
          step_x <= (step_x & ~byte_mask[11:0]) | (write_data[11:0] & byte_mask[11:0]);
        end
        A_STEP_Y: begin
          step_y <= (step_y & ~byte_mask[11:0]) | (write_data[11:0] & byte_mask[11:0]);
        end
        A_ORIGIN_X: begin
          origin_x <= (origin_x & ~byte_mask[23:0]) | (write_data[23:0] & byte_mask[23:0]);
        end
        A_ORIGIN_Y: begin
          origin_y <= (origin_y & ~byte_mask[23:0]) | (write_data[23:0] & byte_mask[23:0]);
        end
        A_CONF_THRESHOLD: begin
          conf_threshold <= (conf_threshold & ~byte_mask[7:0]) | (write_data[7:0] & byte_mask[7:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // Detect the engine's events
  // The counters and events are core_clk flops sampled here on the aligned
  // edges as timed paths. A counter step is seen however short, and the
  // engine holds a saturation event for two core_clk cycles, which exactly one
  // edge of this clock samples.
  assign events[0] = tile_count != tile_seen;
  assign events[1] = place_count != place_seen;
  assign events[2] = sum_sat_event;
  assign events[3] = weight_sat_event;

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      tile_seen <= 16'd0;
      place_seen <= 16'd0;
    end else begin
      tile_seen <= tile_count;
      place_seen <= place_count;
    end
  end

  // Clear status bits, letting a new event win
  assign clear_mask = (write_fire && write_address == A_IRQ_STATUS) ? (write_data[3:0] & byte_mask[3:0]) : 4'd0;
  assign irq_status_next = (irq_status & ~clear_mask) | events;

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      irq_status <= 4'd0;
      sat_clear_toggle <= 2'b00;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      sat_clear_toggle <= sat_clear_toggle ^ clear_mask[3:2];
      irq <= |(irq_status & irq_enable);
    end
  end

  // Take the read address
  assign ar_take = axil_arvalid & axil_arready;
  assign read_fire = ar_held & ~axil_rvalid;
  assign ar_held_next = (ar_held & ~read_fire) | ar_take;

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      ar_held <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      read_address <= axil_araddr[11:2];
    end
  end

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    case (read_address)
      A_CAPABILITY: read_value = {8'd1, 8'd4, 8'd32, LANES_FIELD};
      A_STATUS: read_value = {28'd0, weight_sat, sum_sat, patch_free, blend_busy};
      A_IRQ_STATUS: read_value = {28'd0, irq_status};
      A_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      A_FEATHER_GAIN: read_value = {16'd0, feather_gain};
      A_GRID_COLS: read_value = {24'd0, grid_cols};
      A_STEP_X: read_value = {20'd0, step_x};
      A_STEP_Y: read_value = {20'd0, step_y};
      A_ORIGIN_X: read_value = {8'd0, origin_x};
      A_ORIGIN_Y: read_value = {8'd0, origin_y};
      A_CONF_THRESHOLD: read_value = {24'd0, conf_threshold};
      A_TILE_COUNT: read_value = {16'd0, tile_count};
      A_PLACE_COUNT: read_value = {16'd0, place_count};
      default: read_value = 32'd0;
    endcase
  end

  // Return the read data
  always_ff @(posedge clk) begin
    if (read_fire) begin
      axil_rdata <= read_value;
    end
  end

  // Drive the read handshake flops
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      axil_arready <= ~ar_held_next;
      if (read_fire) begin
        axil_rvalid <= 1'b1;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  assign axil_rresp = 2'b00;

endmodule
