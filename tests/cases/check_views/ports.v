module tigress_ste (core_clk, tile_tvalid, drain_tdata, axil_rdata);
  input core_clk;
  input tile_tvalid;
  output [1:0] drain_tdata;
  output axil_rdata;

endmodule
