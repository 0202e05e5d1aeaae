// Configuration register clocked only when written or in reset.
module eqs_cfg_reg #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  // The reset opens the gate too, or the register would never see an edge in
  // reset and would keep its power-up value.
  eqs_clock_gate u_gate (
    .clk     (clk),
    .en      (write | rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      q <= RESET;
    end else begin
      q <= wdata;
    end
  end

endmodule
