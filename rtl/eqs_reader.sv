// Egress pipeline from the hub cell register to the east pins.
module eqs_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // HUB CELL REGISTER, STAGE H
  input  logic         cell_valid,
  input  logic [9:0]   cell_addr,
  input  logic [19:0]  cell_meta,
  input  logic [5:0]   cell_queue,

  // BUFFER
  output logic         buf_rd_valid,
  output logic [9:0]   buf_rd_addr,
  input  logic [511:0] buf_rd_data,

  // WRITER
  output logic         read_valid,       // a data read is captured at the end of the next cycle
  output logic [1:0]   read_bank,
  output logic         free_valid,
  output logic [9:0]   free_addr,
  output logic [5:0]   free_queue,

  // EGRESS PORTS
  output logic         eg_valid,
  output logic [511:0] eg_data,
  output logic [31:0]  eg_sb,
  output logic         eg_credit_ready,
  input  logic         fc_credit_valid,
  input  logic [3:0]   fc_credit_vl,
  input  logic [7:0]   fc_credit_blocks,
  input  logic [7:0]   fc_pause,

  // HUB
  output logic         credit_valid,
  output logic [3:0]   credit_vl,
  output logic [7:0]   credit_blocks,
  output logic [7:0]   pause
);

  // Cell by stage
  logic        a_valid;         // slice channel address registers load at its end
  logic [9:0]  a_addr;
  logic [19:0] a_meta;
  logic [5:0]  a_queue;
  logic        c_valid;
  logic [9:0]  c_addr;
  logic [19:0] c_meta;
  logic [5:0]  c_queue;
  logic        d_valid;         // read data and bank select
  logic [9:0]  d_addr;
  logic [19:0] d_meta;
  logic [5:0]  d_queue;
  logic        e_valid;         // slice read registers hold the data
  logic [19:0] e_meta;
  logic [5:0]  e_queue;

  logic        e_sop;
  logic        e_eop;
  logic [3:0]  e_vl;
  logic [13:0] e_length;
  logic [5:0]  e_valid_bytes;
  logic [31:0] e_sb;

  logic         egress_gclk;
  logic         egress_valid_q;
  logic [511:0] egress_data_q;
  logic [31:0]  egress_sb_q;

  logic        credit_ready_q;
  logic        credit_valid_q;
  logic [3:0]  credit_vl_q;
  logic [7:0]  credit_blocks_q;
  logic [7:0]  pause_q;

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_addr <= 10'd0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      a_valid <= cell_valid;
      if (cell_valid) begin
        a_addr <= cell_addr;
      end
      c_valid <= a_valid;
      d_valid <= c_valid;
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_meta <= cell_meta;
    a_queue <= cell_queue;
    c_addr <= a_addr;
    c_meta <= a_meta;
    c_queue <= a_queue;
    d_addr <= c_addr;
    d_meta <= c_meta;
    d_queue <= c_queue;
    e_meta <= d_meta;
    e_queue <= d_queue;
  end

  assign buf_rd_valid = a_valid;
  assign buf_rd_addr = a_addr;
  assign read_valid = a_valid;
  assign read_bank = a_addr[9:8];

  // CELL FREE
  // The macros captured the read at the end of C, so the row may be written again.
  assign free_valid = d_valid;
  assign free_addr = d_addr;
  assign free_queue = d_queue;

  // EGRESS SIDEBAND
  assign e_sop = e_meta[0];
  assign e_eop = e_meta[1];
  assign e_vl = e_meta[5:2];
  assign e_length = e_meta[19:6];
  assign e_valid_bytes = e_eop ? e_length[5:0] : 6'd0;
  assign e_sb = {e_length, e_vl, e_queue, e_valid_bytes, e_eop, e_sop};

  // EGRESS OUTPUT REGISTERS
  eqs_clock_gate u_egress_gate (
    .clk     (clk),
    .en      (e_valid),
    .test_en (test_en),
    .gclk    (egress_gclk)
  );

  always_ff @(posedge egress_gclk) begin
    egress_data_q <= buf_rd_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_valid_q <= 1'b0;
      egress_sb_q <= 32'd0;
    end else begin
      egress_valid_q <= e_valid;
      if (e_valid) begin
        egress_sb_q <= e_sb;
      end
    end
  end

  assign eg_valid = egress_valid_q;
  assign eg_data = egress_data_q;
  assign eg_sb = egress_sb_q;

  // CREDIT AND PAUSE INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_ready_q <= 1'b0;
      credit_valid_q <= 1'b0;
      credit_vl_q <= 4'd0;
      credit_blocks_q <= 8'd0;
      pause_q <= 8'd0;
    end else begin
      credit_ready_q <= 1'b1;
      credit_valid_q <= fc_credit_valid && credit_ready_q;
      credit_vl_q <= fc_credit_vl;
      credit_blocks_q <= fc_credit_blocks;
      pause_q <= fc_pause;
    end
  end

  assign eg_credit_ready = credit_ready_q;
  assign credit_valid = credit_valid_q;
  assign credit_vl = credit_vl_q;
  assign credit_blocks = credit_blocks_q;
  assign pause = pause_q;

endmodule
