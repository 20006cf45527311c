// Registered reset distribution with the same depth to every unit.
module reset_tree #(
  parameter int UNITS = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic [UNITS-1:0] unit_rst_n,        // third stage, acts three edges after the port
  output logic [UNITS-1:0] unit_rst_early_n   // second stage, one cycle ahead of unit_rst_n
);

  logic port_rst_n;
  logic [UNITS-1:0] branch_rst_n;

  // STAGE 1, AT THE WEST EDGE
  always_ff @(posedge clk)
    port_rst_n <= rst_n;

  // STAGES 2 AND 3, ONE CHAIN PER UNIT
  always_ff @(posedge clk) begin
    branch_rst_n <= {UNITS{port_rst_n}};
    unit_rst_n <= branch_rst_n;
  end

  assign unit_rst_early_n = branch_rst_n;

endmodule
