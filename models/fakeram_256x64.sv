// Simulation model of fakeram_256x64
// A write replaces the addressed word. Read data is registered and returns the
// old word on a write. It is unknown after a cycle without access, as in the
// kit's own models, so the design must take it in the cycle after the read.
module fakeram_256x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
