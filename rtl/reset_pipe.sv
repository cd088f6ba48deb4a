// Reset tree stages
module reset_pipe #(
  parameter bit DISTRIBUTE = 1'b1
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic first_n,
  output logic dist_rst_n,
  output logic port_rst_n,
  output logic cg_force
);

  logic leaf_copy_n;

  // Register the port
  always_ff @(posedge clk) begin
    first_n <= reset_in_n;
  end

  // Add the distribution stage of a three-stage tree
  // A two-stage tree passes the port register straight to the leaf stages.
  if (DISTRIBUTE) begin : g_distribute
    always_ff @(posedge clk) begin
      dist_rst_n <= first_n;
    end
  end else begin : g_direct
    assign dist_rst_n = first_n;
  end

  // Copy the leaf stage
  always_ff @(posedge clk) begin
    leaf_copy_n <= dist_rst_n;
  end

  // Hold ports from the first stage until the leaf stage releases
  always_ff @(posedge clk) begin
    port_rst_n <= first_n & dist_rst_n & leaf_copy_n & reset_in_n;
  end

  assign cg_force = ~port_rst_n;

endmodule
