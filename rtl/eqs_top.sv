// Egress scheduler of one gateway port.

// The queue count of a level is selected by the level's design description,
// which defines EQS_NUM_QUEUES for every tool that reads the RTL; without it
// the count is that of the level eqs.
`ifndef EQS_NUM_QUEUES
`define EQS_NUM_QUEUES 24
`endif

module eqs_top #(
  parameter int NUM_QUEUES = `EQS_NUM_QUEUES
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // INGRESS
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_sb,
  output logic         in_ready,
  output logic [7:0]   in_stop,

  // EGRESS
  output logic         eg_valid,
  output logic [511:0] eg_data,
  output logic [31:0]  eg_sb,
  output logic         eg_grant_valid,
  output logic [5:0]   eg_grant_queue,
  output logic         eg_credit_ready,

  // CREDITS AND PAUSE
  input  logic         fc_credit_valid,
  input  logic [3:0]   fc_credit_vl,
  input  logic [7:0]   fc_credit_blocks,
  input  logic [7:0]   fc_pause,

  // PASS-THROUGH
  input  logic [575:0] thru_in,
  output logic [575:0] thru_out,

  // APB4
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   apb_pprot,        // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,          // read by the scan flip-flops once they are swapped in
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst;
  logic prst;

  // CONFIGURATION HANDSHAKE
  logic        apb_req;
  logic [11:0] apb_req_addr;
  logic        apb_req_write;
  logic [31:0] apb_req_wdata;
  logic [3:0]  apb_req_strb;
  logic        apb_ack;
  logic [31:0] apb_ack_rdata;
  logic        apb_ack_err;

  // CONFIGURATION
  logic [NUM_QUEUES-1:0]    cfg_en;
  logic [NUM_QUEUES-1:0]    cfg_strict;
  logic [3*NUM_QUEUES-1:0]  cfg_level;
  logic [3*NUM_QUEUES-1:0]  cfg_prio;
  logic [NUM_QUEUES-1:0]    cfg_shape_en;
  logic [16*NUM_QUEUES-1:0] cfg_quantum;
  logic [16*NUM_QUEUES-1:0] cfg_rate;
  logic [16*NUM_QUEUES-1:0] cfg_burst;
  logic [127:0]             cfg_group_quantum;
  logic [87:0]              cfg_prio_limit;
  logic [47:0]              cfg_pcp_class;
  logic [63:0]              cfg_sl_vl;
  logic [383:0]             cfg_dscp_class;

  // STATUS
  logic [11*NUM_QUEUES-1:0] st_cells;
  logic [11*NUM_QUEUES-1:0] st_packets;
  logic [17*NUM_QUEUES-1:0] st_tokens;
  logic [17*NUM_QUEUES-1:0] st_deficit;
  logic [207:0]             st_credit;
  logic                     st_credit_overflow;
  logic [31:0]              st_drop_count;
  logic [31:0]              st_mismatch_count;
  logic [10:0]              st_free_cells;

  // WRITER AND BUFFER
  logic         buf_wr_valid;
  logic [9:0]   buf_wr_addr;
  logic [511:0] buf_wr_data;
  logic         enq_valid;
  logic [5:0]   enq_queue;
  logic [9:0]   enq_addr;
  logic [19:0]  enq_meta;
  logic         lwb_stall;

  // READER AND BUFFER
  logic         buf_rd_valid;
  logic [9:0]   buf_rd_addr;
  logic [511:0] buf_rd_data;
  logic         read_valid;
  logic [1:0]   read_bank;
  logic         free_valid;
  logic [9:0]   free_addr;
  logic [5:0]   free_queue;

  // HUB AND READER
  logic         cell_valid;
  logic [9:0]   cell_addr;
  logic [19:0]  cell_meta;
  logic [5:0]   cell_queue;
  logic         credit_valid;
  logic [3:0]   credit_vl;
  logic [7:0]   credit_blocks;
  logic [7:0]   pause;

  // LINK MACROS
  logic [3:0]   link_ce;
  logic [3:0]   link_we;
  logic [31:0]  link_addr;
  logic [127:0] link_wdata;
  logic [127:0] link_rdata;

  // HUB
  logic [NUM_QUEUES-1:0]    head_ready;
  logic [14*NUM_QUEUES-1:0] head_length;
  logic [4*NUM_QUEUES-1:0]  head_vl;
  logic [14*NUM_QUEUES-1:0] next_pop_length;
  logic [4*NUM_QUEUES-1:0]  next_pop_vl;
  logic [14*NUM_QUEUES-1:0] next_keep_length;
  logic [4*NUM_QUEUES-1:0]  next_keep_vl;
  logic [NUM_QUEUES-1:0]    grant_onehot;
  logic [NUM_QUEUES-1:0]    lock_onehot;
  logic [NUM_QUEUES-1:0]    conform;
  logic [NUM_QUEUES-1:0]    occupied;

  // PASS-THROUGH
  logic [575:0] thru_mid;

  // RESET SYNCHRONIZERS
  eqs_reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  eqs_reset_sync u_prst_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (prst)
  );

  // CONFIGURATION
  eqs_apb u_apb (
    .pclk      (pclk),
    .prst      (prst),
    .paddr     (apb_paddr),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .pwdata    (apb_pwdata),
    .pstrb     (apb_pstrb),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .req       (apb_req),
    .req_addr  (apb_req_addr),
    .req_write (apb_req_write),
    .req_wdata (apb_req_wdata),
    .req_strb  (apb_req_strb),
    .ack       (apb_ack),
    .ack_rdata (apb_ack_rdata),
    .ack_err   (apb_ack_err)
  );

  eqs_regs #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_regs (
    .clk                (clk),
    .rst                (rst),
    .test_en            (test_mode),
    .req                (apb_req),
    .req_addr           (apb_req_addr),
    .req_write          (apb_req_write),
    .req_wdata          (apb_req_wdata),
    .req_strb           (apb_req_strb),
    .ack                (apb_ack),
    .ack_rdata          (apb_ack_rdata),
    .ack_err            (apb_ack_err),
    .cfg_en             (cfg_en),
    .cfg_strict         (cfg_strict),
    .cfg_level          (cfg_level),
    .cfg_prio           (cfg_prio),
    .cfg_shape_en       (cfg_shape_en),
    .cfg_quantum        (cfg_quantum),
    .cfg_rate           (cfg_rate),
    .cfg_burst          (cfg_burst),
    .cfg_group_quantum  (cfg_group_quantum),
    .cfg_prio_limit     (cfg_prio_limit),
    .cfg_pcp_class      (cfg_pcp_class),
    .cfg_sl_vl          (cfg_sl_vl),
    .cfg_dscp_class     (cfg_dscp_class),
    .st_cells           (st_cells),
    .st_packets         (st_packets),
    .st_tokens          (st_tokens),
    .st_deficit         (st_deficit),
    .st_credit          (st_credit),
    .st_credit_overflow (st_credit_overflow),
    .st_drop_count      (st_drop_count),
    .st_mismatch_count  (st_mismatch_count),
    .st_free_cells      (st_free_cells)
  );

  // INGRESS
  eqs_writer #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_writer (
    .clk               (clk),
    .rst               (rst),
    .test_en           (test_mode),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_sb             (in_sb),
    .in_ready          (in_ready),
    .in_stop           (in_stop),
    .cfg_en            (cfg_en),
    .cfg_prio          (cfg_prio),
    .cfg_prio_limit    (cfg_prio_limit),
    .cfg_pcp_class     (cfg_pcp_class),
    .cfg_sl_vl         (cfg_sl_vl),
    .cfg_dscp_class    (cfg_dscp_class),
    .st_drop_count     (st_drop_count),
    .st_mismatch_count (st_mismatch_count),
    .st_free_cells     (st_free_cells),
    .buf_wr_valid      (buf_wr_valid),
    .buf_wr_addr       (buf_wr_addr),
    .buf_wr_data       (buf_wr_data),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .free_valid        (free_valid),
    .free_addr         (free_addr),
    .free_queue        (free_queue),
    .enq_valid         (enq_valid),
    .enq_queue         (enq_queue),
    .enq_addr          (enq_addr),
    .enq_meta          (enq_meta),
    .lwb_stall         (lwb_stall),
    .hub_occupied      (occupied),
    .cell_valid        (cell_valid),
    .cell_queue        (cell_queue)
  );

  // BUFFER
  eqs_buffer u_buffer (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_mode),
    .wr_valid   (buf_wr_valid),
    .wr_addr    (buf_wr_addr),
    .wr_data    (buf_wr_data),
    .rd_valid   (buf_rd_valid),
    .rd_addr    (buf_rd_addr),
    .rd_data    (buf_rd_data),
    .link_ce    (link_ce),
    .link_we    (link_we),
    .link_addr  (link_addr),
    .link_wdata (link_wdata),
    .link_rdata (link_rdata)
  );

  // HUB
  eqs_qmgr #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_qmgr (
    .clk              (clk),
    .rst              (rst),
    .enq_valid        (enq_valid),
    .enq_queue        (enq_queue),
    .enq_addr         (enq_addr),
    .enq_meta         (enq_meta),
    .lwb_stall        (lwb_stall),
    .occupied         (occupied),
    .grant_onehot     (grant_onehot),
    .lock_onehot      (lock_onehot),
    .head_ready       (head_ready),
    .head_length      (head_length),
    .head_vl          (head_vl),
    .next_pop_length  (next_pop_length),
    .next_pop_vl      (next_pop_vl),
    .next_keep_length (next_keep_length),
    .next_keep_vl     (next_keep_vl),
    .cell_valid       (cell_valid),
    .cell_addr        (cell_addr),
    .cell_meta        (cell_meta),
    .cell_queue       (cell_queue),
    .link_ce          (link_ce),
    .link_we          (link_we),
    .link_addr        (link_addr),
    .link_wdata       (link_wdata),
    .link_rdata       (link_rdata),
    .st_cells         (st_cells),
    .st_packets       (st_packets)
  );

  eqs_sched #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_sched (
    .clk                (clk),
    .rst                (rst),
    .cfg_en             (cfg_en),
    .cfg_strict         (cfg_strict),
    .cfg_level          (cfg_level),
    .cfg_prio           (cfg_prio),
    .cfg_quantum        (cfg_quantum),
    .cfg_group_quantum  (cfg_group_quantum),
    .credit_valid       (credit_valid),
    .credit_vl          (credit_vl),
    .credit_blocks      (credit_blocks),
    .pause              (pause),
    .head_ready         (head_ready),
    .head_length        (head_length),
    .head_vl            (head_vl),
    .next_pop_length    (next_pop_length),
    .next_pop_vl        (next_pop_vl),
    .next_keep_length   (next_keep_length),
    .next_keep_vl       (next_keep_vl),
    .grant_onehot       (grant_onehot),
    .lock_onehot        (lock_onehot),
    .conform            (conform),
    .eg_grant_valid     (eg_grant_valid),
    .eg_grant_queue     (eg_grant_queue),
    .st_credit          (st_credit),
    .st_credit_overflow (st_credit_overflow),
    .st_deficit         (st_deficit)
  );

  eqs_shaper #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_shaper (
    .clk          (clk),
    .rst          (rst),
    .cfg_shape_en (cfg_shape_en),
    .cfg_rate     (cfg_rate),
    .cfg_burst    (cfg_burst),
    .grant_onehot (grant_onehot),
    .head_length  (head_length),
    .conform      (conform),
    .st_tokens    (st_tokens)
  );

  // EGRESS
  eqs_reader u_reader (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_mode),
    .cell_valid       (cell_valid),
    .cell_addr        (cell_addr),
    .cell_meta        (cell_meta),
    .cell_queue       (cell_queue),
    .buf_rd_valid     (buf_rd_valid),
    .buf_rd_addr      (buf_rd_addr),
    .buf_rd_data      (buf_rd_data),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .free_valid       (free_valid),
    .free_addr        (free_addr),
    .free_queue       (free_queue),
    .eg_valid         (eg_valid),
    .eg_data          (eg_data),
    .eg_sb            (eg_sb),
    .eg_credit_ready  (eg_credit_ready),
    .fc_credit_valid  (fc_credit_valid),
    .fc_credit_vl     (fc_credit_vl),
    .fc_credit_blocks (fc_credit_blocks),
    .fc_pause         (fc_pause),
    .credit_valid     (credit_valid),
    .credit_vl        (credit_vl),
    .credit_blocks    (credit_blocks),
    .pause            (pause)
  );

  // PASS-THROUGH
  // The two stages sit at about one and two thirds of the height with nothing
  // between them.
  eqs_thru_stage #(
    .WIDTH (576)
  ) u_thru_lo (
    .clk (clk),
    .d   (thru_in),
    .q   (thru_mid)
  );

  eqs_thru_stage #(
    .WIDTH (576)
  ) u_thru_hi (
    .clk (clk),
    .d   (thru_mid),
    .q   (thru_out)
  );

  // SCAN
  // The chains are stitched after placement, which reconnects these outputs.
  assign scan_out = '0;

endmodule
