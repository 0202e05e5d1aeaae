// Simulation model of the 256x128 single-port data macro.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // An unknown enable, write enable or address may have written any word, so
  // the whole array goes unknown. Read data is unknown after an idle cycle.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && $isunknown({ce_in, we_in, addr_in})) begin
      for (int word = 0; word < 256; word++)
        mem[word] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
