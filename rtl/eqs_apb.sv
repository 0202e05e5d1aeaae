// APB4 slave that hands each transfer to the core registers by a four-phase handshake.
module eqs_apb (
  input  logic        pclk,
  input  logic        prst,

  // APB4 PORTS
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // HANDSHAKE TO THE CORE
  output logic        req,         // held until ack is seen
  output logic [11:0] req_addr,    // held while req is high
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,         // clk domain
  input  logic [31:0] ack_rdata,   // held while ack is high
  input  logic        ack_err
);

  logic        ack_seen;
  logic        start;
  logic        finish;
  logic        done_q;
  logic        error_q;
  logic [31:0] rdata_q;

  // ACKNOWLEDGE SYNCHRONIZER
  eqs_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  // REQUEST
  // A request starts in the setup phase, or in the access phase when the
  // acknowledge of the previous transfer was still high. It never starts before
  // that acknowledge has fallen.
  assign start = psel & ~req & ~ack_seen & ~done_q;
  assign finish = req & ack_seen & psel & penable;

  always_ff @(posedge pclk) begin
    if (prst) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (finish) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      req_addr  <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
      req_strb  <= pstrb;
    end
  end

  // COMPLETION
  // Read data and error are taken in the cycle that completes the transfer and
  // are zero otherwise.
  always_ff @(posedge pclk) begin
    if (prst) begin
      done_q  <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      done_q  <= finish;
      error_q <= finish & ack_err;
      rdata_q <= finish ? ack_rdata : '0;
    end
  end

  // The synchronized reset clears the outputs at once, so they take their reset
  // values from the second pclk edge after presetn falls.
  assign pready = done_q & ~prst;
  assign pslverr = error_q & ~prst;
  assign prdata = rdata_q & {32{~prst}};

endmodule
