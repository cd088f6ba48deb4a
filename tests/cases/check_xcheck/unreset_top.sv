// Stand-in top whose tile_tready flop has no reset
module tigress_ste #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic [127:0] tile_tdata,
  input  logic         tile_tvalid,
  input  logic         tile_tlast,
  input  logic         tile_tdest,
  output logic         tile_tready,
  input  logic [255:0] refill_tdata,
  input  logic         refill_tvalid,
  input  logic         refill_tlast,
  output logic         refill_tready,
  output logic [255:0] drain_tdata,
  output logic         drain_tvalid,
  output logic         drain_tlast,
  input  logic         drain_tready,
  output logic [63:0]  pos_data,
  output logic         pos_valid,
  input  logic         pos_ready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic         irq,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // Hold the ready without a reset, so it stays unknown
  always_ff @(posedge core_clk) begin
    tile_tready <= tile_tready | tile_tvalid;
  end

  // Tie the rest
  assign refill_tready = 1'b0;
  assign drain_tdata = '0;
  assign drain_tvalid = 1'b0;
  assign drain_tlast = 1'b0;
  assign pos_data = '0;
  assign pos_valid = 1'b0;
  assign axil_awready = 1'b0;
  assign axil_wready = 1'b0;
  assign axil_bresp = '0;
  assign axil_bvalid = 1'b0;
  assign axil_arready = 1'b0;
  assign axil_rdata = '0;
  assign axil_rresp = '0;
  assign axil_rvalid = 1'b0;
  assign irq = 1'b0;
  assign scan_out = '0;

endmodule
