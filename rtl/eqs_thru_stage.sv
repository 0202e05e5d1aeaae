// One register stage of the neighbor port's cut-through bus.
module eqs_thru_stage #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset and no enable, so the bus keeps moving through either reset.
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
