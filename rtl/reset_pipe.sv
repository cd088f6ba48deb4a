// Reset tree stages
module reset_pipe (
  input  logic clk,
  input  logic reset_in_n,
  output logic first_n,
  output logic dist_rst_n,
  output logic port_rst_n,
  output logic cg_force
);

  logic leaf_copy_n;

  // Register the port, then the distribution stage
  always_ff @(posedge clk) begin
    first_n <= reset_in_n;
    dist_rst_n <= first_n;
    leaf_copy_n <= dist_rst_n;
  end

  // Hold ports from the first stage until the leaf stage releases
  always_ff @(posedge clk) begin
    port_rst_n <= first_n & dist_rst_n & leaf_copy_n & reset_in_n;
  end

  assign cg_force = ~port_rst_n;

endmodule
