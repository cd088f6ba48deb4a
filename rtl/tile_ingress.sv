// Tile stream ingress
module tile_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         cg_force,
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [127:0] tile_tdata,
  input  logic         tile_tvalid,
  input  logic         tile_tlast,
  input  logic         tile_tdest,
  output logic         tile_tready,

  output logic         win_valid,
  output logic [127:0] win_data,
  output logic         win_last,
  input  logic         win_ready,

  output logic         pb_soon,
  output logic         pb_valid,
  output logic [127:0] pb_data,
  output logic         pb_last,
  input  logic         pb_ready
);

  // The ingress has no clock gate, so cg_force and scan_en go unused here.
  localparam int DEPTH = 4;

  logic         rst_leaf_n;
  logic [127:0] rx_data;
  logic         rx_tvalid;
  logic         rx_last;
  logic         rx_dest;
  logic         rx_taken;
  logic         rx_valid;
  logic [127:0] skid_data [DEPTH];
  logic         skid_last [DEPTH];
  logic         skid_dest [DEPTH];
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic         head_valid;
  logic         out_taken;
  logic         pop;

  // Register the leaf reset
  always_ff @(posedge clk) begin
    rst_leaf_n <= rst_n;
  end

  // Register the port inputs
  always_ff @(posedge clk) begin
    rx_data <= tile_tdata;
    rx_tvalid <= tile_tvalid;
    rx_last <= tile_tlast;
    rx_dest <= tile_tdest;
  end

  // Remember whether the port was ready
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rx_taken <= 1'b0;
    end else begin
      rx_taken <= tile_tready;
    end
  end

  assign rx_valid = rx_tvalid & rx_taken;

  // Load the output register from the queue head
  // The outputs come straight from flops, so a consumer sees no queue select.
  // The head moves up when the register is empty or taken in this cycle.
  assign head_valid = (count != 3'd0);
  assign out_taken = (win_valid & win_ready) | (pb_valid & pb_ready);
  assign pop = head_valid & (~(win_valid | pb_valid) | out_taken);

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      win_valid <= 1'b0;
      pb_valid <= 1'b0;
    end else if (pop) begin
      win_valid <= ~skid_dest[read_ptr];
      pb_valid <= skid_dest[read_ptr];
    end else if (out_taken) begin
      win_valid <= 1'b0;
      pb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      win_data <= skid_data[read_ptr];
      win_last <= skid_last[read_ptr];
    end
  end

  // Flag a patch beat a cycle ahead for the correlator's clock gate
  assign pb_soon = pb_valid | (head_valid & skid_dest[read_ptr]);

  assign pb_data = win_data;
  assign pb_last = win_last;

  // Write the skid buffer
  always_ff @(posedge clk) begin
    if (rx_valid) begin
      skid_data[write_ptr] <= rx_data;
      skid_last[write_ptr] <= rx_last;
      skid_dest[write_ptr] <= rx_dest;
    end
  end

  // Step the pointers and the count
  assign count_next = count + {2'b00, rx_valid} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (rx_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count_next;
    end
  end

  // Offer ready while a beat in flight still fits
  // A beat may be in the input register and another taken this cycle, so
  // ready counts the current ready as one more beat on its way. The beat that
  // leaves in this cycle is not counted, which keeps the consumers' ready
  // signals off this path and costs one cycle of ready after a stall.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tile_tready <= 1'b0;
    end else begin
      tile_tready <= ({1'b0, count} + {3'b000, rx_valid} + {3'b000, tile_tready}) < 4'(DEPTH);
    end
  end

endmodule
