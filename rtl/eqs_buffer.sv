// Cell buffer with its data and link macros and the slice channel registers.
module eqs_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // WRITE, WRITER STAGE A
  input  logic         wr_valid,
  input  logic [9:0]   wr_addr,
  input  logic [511:0] wr_data,

  // READ, READER STAGE A
  input  logic         rd_valid,
  input  logic [9:0]   rd_addr,
  output logic [511:0] rd_data,          // slice read registers, stage E

  // LINK MACROS, bank b in [32*b +: 32] and [8*b +: 8]
  input  logic [3:0]   link_ce,
  input  logic [3:0]   link_we,
  input  logic [31:0]  link_addr,
  input  logic [127:0] link_wdata,
  output logic [127:0] link_rdata
);

  localparam int BANKS = 4;
  localparam int SLICES = 4;

  logic [127:0] write_data [SLICES];
  logic [127:0] macro_rdata [BANKS][SLICES];

  // SLICE CHANNELS
  for (genvar s = 0; s < SLICES; s++) begin : g_chan
    logic         write_gclk;
    logic         read_gclk;
    logic [127:0] write_q;       // slice write register
    logic         read_valid_c;
    logic [1:0]   read_bank_c;
    logic         read_valid_d;
    logic [1:0]   read_bank_d;
    logic [127:0] read_select;
    logic [127:0] read_q;        // slice read register

    eqs_clock_gate u_write_gate (
      .clk     (clk),
      .en      (wr_valid),
      .test_en (test_en),
      .gclk    (write_gclk)
    );

    always_ff @(posedge write_gclk) begin
      write_q <= wr_data[128*s +: 128];
    end

    assign write_data[s] = write_q;

    // Bank of the read, one copy per channel
    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid_c <= 1'b0;
        read_bank_c <= 2'd0;
        read_valid_d <= 1'b0;
        read_bank_d <= 2'd0;
      end else begin
        read_valid_c <= rd_valid;
        read_bank_c <= rd_addr[9:8];
        read_valid_d <= read_valid_c;
        read_bank_d <= read_bank_c;
      end
    end

    // 4:1 bank select
    always_comb begin
      read_select = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (read_bank_d == 2'(b)) begin
          read_select = read_select | macro_rdata[b][s];
        end
      end
    end

    eqs_clock_gate u_read_gate (
      .clk     (clk),
      .en      (read_valid_d),
      .test_en (test_en),
      .gclk    (read_gclk)
    );

    always_ff @(posedge read_gclk) begin
      read_q <= read_select;
    end

    assign rd_data[128*s +: 128] = read_q;
  end

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic read_hit;
    logic write_hit;

    assign read_hit = rd_valid && (rd_addr[9:8] == 2'(b));
    assign write_hit = wr_valid && (wr_addr[9:8] == 2'(b));

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic       ce_q;
      logic       we_q;
      logic [7:0] addr_q;

      // Address registers in the slice channel
      always_ff @(posedge clk) begin
        if (rst) begin
          ce_q <= 1'b0;
          we_q <= 1'b0;
          addr_q <= 8'd0;
        end else begin
          ce_q <= read_hit || write_hit;
          we_q <= write_hit;
          if (write_hit) begin
            addr_q <= wr_addr[7:0];
          end else if (read_hit) begin
            addr_q <= rd_addr[7:0];
          end
        end
      end

      // Chip enable is held low through reset so the macro sees no access then.
      eqs_sram_256x128 u_data (
        .clk   (clk),
        .ce    (ce_q && !rst),
        .we    (we_q),
        .addr  (addr_q),
        .wdata (write_data[s]),
        .rdata (macro_rdata[b][s])
      );
    end

    eqs_sram_256x32 u_link (
      .clk   (clk),
      .ce    (link_ce[b]),
      .we    (link_we[b]),
      .addr  (link_addr[8*b +: 8]),
      .wdata (link_wdata[32*b +: 32]),
      .rdata (link_rdata[32*b +: 32])
    );

    // The writer never allocates into the bank read at the same edge.
    a_bank_single_access : assert property (@(posedge clk) disable iff (rst) !(read_hit && write_hit));
  end

endmodule
