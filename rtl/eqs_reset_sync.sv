// Two-flop synchronizer from an asynchronous low-active reset to a synchronous high-active one.
module eqs_reset_sync (
  input  logic clk,
  input  logic rst_n,  // asynchronous
  output logic rst
);

  // Plain flip-flops in both stages, because no scan flip-flop of the kit has an
  // asynchronous reset. The reset therefore needs two edges to assert as well.
  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    held <= meta;
  end

  assign rst = ~held;

endmodule
