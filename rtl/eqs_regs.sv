// Core-side register map, performing the transfers that the APB slave hands over.
module eqs_regs #(
  parameter int NUM_QUEUES = 32
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_en,

  // HANDSHAKE FROM THE APB SLAVE
  input  logic                     req,                  // pclk domain
  input  logic [11:0]              req_addr,             // held while req is high
  input  logic                     req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              req_wdata,            // no field is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]               req_strb,
  output logic                     ack,                  // held until req falls
  output logic [31:0]              ack_rdata,            // held while ack is high
  output logic                     ack_err,

  // CONFIGURATION, QUEUE q IN [W*q +: W]
  output logic [NUM_QUEUES-1:0]    cfg_en,
  output logic [NUM_QUEUES-1:0]    cfg_strict,
  output logic [3*NUM_QUEUES-1:0]  cfg_level,
  output logic [3*NUM_QUEUES-1:0]  cfg_prio,
  output logic [NUM_QUEUES-1:0]    cfg_shape_en,
  output logic [16*NUM_QUEUES-1:0] cfg_quantum,
  output logic [16*NUM_QUEUES-1:0] cfg_rate,
  output logic [16*NUM_QUEUES-1:0] cfg_burst,
  output logic [127:0]             cfg_group_quantum,    // 8 x 16
  output logic [87:0]              cfg_prio_limit,       // 8 x 11
  output logic [47:0]              cfg_pcp_class,        // 8 x 6
  output logic [63:0]              cfg_sl_vl,            // 16 x 4
  output logic [383:0]             cfg_dscp_class,       // 64 x 6

  // STATUS
  input  logic [11*NUM_QUEUES-1:0] st_cells,
  input  logic [11*NUM_QUEUES-1:0] st_packets,
  input  logic [17*NUM_QUEUES-1:0] st_tokens,            // signed
  input  logic [17*NUM_QUEUES-1:0] st_deficit,           // signed
  input  logic [207:0]             st_credit,            // 16 x 13
  input  logic                     st_credit_overflow,
  input  logic [31:0]              st_drop_count,
  input  logic [31:0]              st_mismatch_count,
  input  logic [10:0]              st_free_cells
);

  localparam logic [31:0] ID_VALUE = 32'h4551_5300 + 32'(NUM_QUEUES);
  localparam int          QUEUE_BLOCK = 32;              // 0x400 in 32-byte blocks
  localparam logic [15:0] MIN_QUANTUM = 16'd9216;
  localparam logic [10:0] MAX_LIMIT = 11'd1024;

  logic        req_seen;
  logic        start;
  logic        decode_valid;
  logic        access_valid;
  logic        collect_valid;

  logic [11:0] addr_q;
  logic        write_q;
  logic [15:0] wdata_q;
  logic [3:0]  strb_q;

  logic [6:0]  block;
  logic [5:0]  queue_index;
  logic [2:0]  offset;
  logic        aligned;
  logic        hit_global;
  logic        hit_pcp;
  logic        hit_sl_vl;
  logic        hit_group_quantum;
  logic        hit_prio_limit;
  logic        hit_credit;
  logic        hit_dscp;
  logic        hit_queue;
  logic        mapped;
  logic        writable;
  logic        class_ok;
  logic        quantum_ok;
  logic        limit_ok;
  logic        range_ok;
  logic        error;

  logic        sel_global;
  logic        sel_pcp;
  logic        sel_sl_vl;
  logic        sel_group_quantum;
  logic        sel_prio_limit;
  logic        sel_dscp;
  logic        sel_queue;
  logic        error_q;
  logic        write_go_q;
  logic        write_strobe;

  logic [NUM_QUEUES-1:0] read_queue;   // one-hot, zero for writes and other regions
  logic [15:0] read_credit;            // one-hot, zero for writes and other regions

  typedef struct packed {
    logic [8:0]  qcfg;
    logic [15:0] quantum;
    logic [15:0] rate;
    logic [15:0] burst;
    logic [10:0] cells;
    logic [10:0] packets;
    logic [16:0] tokens;
    logic [16:0] deficit;
  } queue_record_t;

  logic          read_gclk;
  logic          ack_gclk;
  logic [31:0]   global_value;
  logic [31:0]   other_value;
  logic [31:0]   other_q;
  queue_record_t queue_record;
  queue_record_t queue_q;
  logic [31:0]   queue_value;

  logic [5:0]  pcp_class [8];
  logic [3:0]  sl_vl [16];
  logic [15:0] group_quantum [8];
  logic [10:0] prio_limit [8];
  logic [5:0]  dscp_class [64];
  logic [8:0]  qcfg [NUM_QUEUES];
  logic [15:0] quantum [NUM_QUEUES];
  logic [15:0] rate [NUM_QUEUES];
  logic [15:0] burst [NUM_QUEUES];

  // REQUEST SYNCHRONIZER
  eqs_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // HANDSHAKE
  // A transfer takes four cycles: capture, decode, access and collect. The
  // acknowledge stays high until the request falls, and a new transfer needs
  // it low again.
  assign start = req_seen & ~ack & ~decode_valid & ~access_valid & ~collect_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid  <= 1'b0;
      access_valid  <= 1'b0;
      collect_valid <= 1'b0;
    end else begin
      decode_valid  <= start;
      access_valid  <= decode_valid;
      collect_valid <= access_valid;
    end
  end

  // The core reset leaves the acknowledge alone. The APB side may already
  // have synchronized it and be about to sample the read word, so only the
  // falling request drops it. At power-up the request is low before rst_n
  // rises, which clears it.
  always_ff @(posedge clk) begin
    ack <= req_seen & (ack | collect_valid);
  end

  // The APB side holds these while its request is high, and the synchronized
  // request has seen it high for two edges, so they are stable here.
  always_ff @(posedge clk) begin
    if (start) begin
      addr_q  <= req_addr;
      write_q <= req_write;
      wdata_q <= req_wdata[15:0];
      strb_q  <= req_strb;
    end
  end

  // ADDRESS DECODE
  assign block = addr_q[11:5];
  assign queue_index = 6'(block - 7'(QUEUE_BLOCK));
  assign offset = addr_q[4:2];
  assign aligned = addr_q[1:0] == 2'b00;

  assign hit_global = aligned & (block == 7'h00) & (offset <= 3'd4);
  assign hit_pcp = aligned & (block == 7'h02);
  assign hit_sl_vl = aligned & (addr_q[11:6] == 6'h02);
  assign hit_group_quantum = aligned & (block == 7'h06);
  assign hit_prio_limit = aligned & (block == 7'h07);
  assign hit_credit = aligned & (addr_q[11:6] == 6'h04);
  assign hit_dscp = aligned & (addr_q[11:8] == 4'h2);
  assign hit_queue = aligned & (block >= 7'(QUEUE_BLOCK)) & (block < 7'(QUEUE_BLOCK + NUM_QUEUES));

  assign mapped = hit_global | hit_pcp | hit_sl_vl | hit_group_quantum | hit_prio_limit | hit_credit | hit_dscp | hit_queue;
  assign writable = hit_pcp | hit_sl_vl | hit_group_quantum | hit_prio_limit | hit_dscp | (hit_queue & ~offset[2]);

  // RANGE CHECKS
  // Only the field's bits are checked and stored. Bits above the field are
  // ignored, so they never cause an error by themselves.
  assign class_ok = wdata_q[5:0] < 6'(NUM_QUEUES);
  assign quantum_ok = wdata_q[15:0] >= MIN_QUANTUM;
  assign limit_ok = wdata_q[10:0] <= MAX_LIMIT;

  always_comb begin
    range_ok = 1'b1;
    if (hit_pcp | hit_dscp) begin
      range_ok = class_ok;
    end
    if (hit_group_quantum | (hit_queue & (offset == 3'd1))) begin
      range_ok = quantum_ok;
    end
    if (hit_prio_limit) begin
      range_ok = limit_ok;
    end
  end

  assign error = ~mapped | (write_q & (~writable | (strb_q != 4'hF) | ~range_ok));

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      sel_global        <= hit_global;
      sel_pcp           <= hit_pcp;
      sel_sl_vl         <= hit_sl_vl;
      sel_group_quantum <= hit_group_quantum;
      sel_prio_limit    <= hit_prio_limit;
      sel_dscp          <= hit_dscp;
      sel_queue         <= hit_queue;
      error_q           <= error;
      write_go_q        <= write_q & ~error;
    end
  end

  // Read selects are one-hot, so the access cycle is an AND-OR with no
  // address decode in front of it.
  always_ff @(posedge clk) begin
    if (decode_valid) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        read_queue[q] <= ~write_q & hit_queue & (queue_index == 6'(q));
      end
      for (int v = 0; v < 16; v++) begin
        read_credit[v] <= ~write_q & hit_credit & (addr_q[5:2] == 4'(v));
      end
    end
  end

  // WRITE
  assign write_strobe = access_valid & write_go_q;

  for (genvar p = 0; p < 8; p++) begin : g_pcp
    eqs_cfg_reg #(
      .WIDTH (6),
      .RESET (6'(p))
    ) u_reg (
      .clk     (clk),
      .rst     (rst),
      .test_en (test_en),
      .write   (write_strobe & sel_pcp & (addr_q[4:2] == 3'(p))),
      .wdata   (wdata_q[5:0]),
      .q       (pcp_class[p])
    );

    assign cfg_pcp_class[6*p +: 6] = pcp_class[p];
  end

  for (genvar s = 0; s < 16; s++) begin : g_sl_vl
    eqs_cfg_reg #(
      .WIDTH (4),
      .RESET (4'(s))
    ) u_reg (
      .clk     (clk),
      .rst     (rst),
      .test_en (test_en),
      .write   (write_strobe & sel_sl_vl & (addr_q[5:2] == 4'(s))),
      .wdata   (wdata_q[3:0]),
      .q       (sl_vl[s])
    );

    assign cfg_sl_vl[4*s +: 4] = sl_vl[s];
  end

  for (genvar g = 0; g < 8; g++) begin : g_group
    eqs_cfg_reg #(
      .WIDTH (16),
      .RESET (MIN_QUANTUM)
    ) u_quantum (
      .clk     (clk),
      .rst     (rst),
      .test_en (test_en),
      .write   (write_strobe & sel_group_quantum & (addr_q[4:2] == 3'(g))),
      .wdata   (wdata_q[15:0]),
      .q       (group_quantum[g])
    );

    assign cfg_group_quantum[16*g +: 16] = group_quantum[g];
  end

  for (genvar p = 0; p < 8; p++) begin : g_prio
    eqs_cfg_reg #(
      .WIDTH (11),
      .RESET (MAX_LIMIT)
    ) u_limit (
      .clk     (clk),
      .rst     (rst),
      .test_en (test_en),
      .write   (write_strobe & sel_prio_limit & (addr_q[4:2] == 3'(p))),
      .wdata   (wdata_q[10:0]),
      .q       (prio_limit[p])
    );

    assign cfg_prio_limit[11*p +: 11] = prio_limit[p];
  end

  for (genvar d = 0; d < 64; d++) begin : g_dscp
    eqs_cfg_reg #(
      .WIDTH (6),
      .RESET (6'(d / 8))
    ) u_reg (
      .clk     (clk),
      .rst     (rst),
      .test_en (test_en),
      .write   (write_strobe & sel_dscp & (addr_q[7:2] == 6'(d))),
      .wdata   (wdata_q[5:0]),
      .q       (dscp_class[d])
    );

    assign cfg_dscp_class[6*d +: 6] = dscp_class[d];
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic write_queue;

    assign write_queue = write_strobe & sel_queue & (queue_index == 6'(q));

    // EN set, PRIO of q mod 8
    eqs_cfg_reg #(
      .WIDTH (9),
      .RESET (9'h001 | (9'(q % 8) << 5))
    ) u_qcfg (
      .clk     (clk),
      .rst     (rst),
      .test_en (test_en),
      .write   (write_queue & (offset == 3'd0)),
      .wdata   (wdata_q[8:0]),
      .q       (qcfg[q])
    );

    eqs_cfg_reg #(
      .WIDTH (16),
      .RESET (MIN_QUANTUM)
    ) u_quantum (
      .clk     (clk),
      .rst     (rst),
      .test_en (test_en),
      .write   (write_queue & (offset == 3'd1)),
      .wdata   (wdata_q[15:0]),
      .q       (quantum[q])
    );

    eqs_cfg_reg #(
      .WIDTH (16),
      .RESET (16'd0)
    ) u_rate (
      .clk     (clk),
      .rst     (rst),
      .test_en (test_en),
      .write   (write_queue & (offset == 3'd2)),
      .wdata   (wdata_q[15:0]),
      .q       (rate[q])
    );

    eqs_cfg_reg #(
      .WIDTH (16),
      .RESET (16'd9216)
    ) u_burst (
      .clk     (clk),
      .rst     (rst),
      .test_en (test_en),
      .write   (write_queue & (offset == 3'd3)),
      .wdata   (wdata_q[15:0]),
      .q       (burst[q])
    );

    assign cfg_en[q] = qcfg[q][0];
    assign cfg_strict[q] = qcfg[q][1];
    assign cfg_level[3*q +: 3] = qcfg[q][4:2];
    assign cfg_prio[3*q +: 3] = qcfg[q][7:5];
    assign cfg_shape_en[q] = qcfg[q][8];
    assign cfg_quantum[16*q +: 16] = quantum[q];
    assign cfg_rate[16*q +: 16] = rate[q];
    assign cfg_burst[16*q +: 16] = burst[q];
  end

  // READ, ACCESS CYCLE
  // The read multiplexer is split over two cycles, because the status comes
  // from the hub over long wires. This cycle registers every field of the
  // selected queue and the value of the other regions.
  always_comb begin
    global_value = '0;
    case (offset)
      3'd0: global_value = ID_VALUE;
      3'd1: global_value = {31'd0, st_credit_overflow};
      3'd2: global_value = st_drop_count;
      3'd3: global_value = st_mismatch_count;
      3'd4: global_value = {21'd0, st_free_cells};
      default: global_value = '0;
    endcase
  end

  always_comb begin
    queue_record = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (read_queue[q]) begin
        queue_record = queue_record | {qcfg[q], quantum[q], rate[q], burst[q], st_cells[11*q +: 11],
                                       st_packets[11*q +: 11], st_tokens[17*q +: 17], st_deficit[17*q +: 17]};
      end
    end
  end

  // Regions are one-hot, so their values are ORed. Writes and unmapped
  // addresses read 0.
  always_comb begin
    other_value = '0;
    if (!write_q) begin
      if (sel_global) begin
        other_value = other_value | global_value;
      end
      if (sel_pcp) begin
        other_value = other_value | {26'd0, pcp_class[addr_q[4:2]]};
      end
      if (sel_sl_vl) begin
        other_value = other_value | {28'd0, sl_vl[addr_q[5:2]]};
      end
      if (sel_group_quantum) begin
        other_value = other_value | {16'd0, group_quantum[addr_q[4:2]]};
      end
      if (sel_prio_limit) begin
        other_value = other_value | {21'd0, prio_limit[addr_q[4:2]]};
      end
      if (sel_dscp) begin
        other_value = other_value | {26'd0, dscp_class[addr_q[7:2]]};
      end
    end
    for (int v = 0; v < 16; v++) begin
      if (read_credit[v]) begin
        other_value = other_value | {19'd0, st_credit[13*v +: 13]};
      end
    end
  end

  eqs_clock_gate u_read_gate (
    .clk     (clk),
    .en      (access_valid),
    .test_en (test_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    queue_q <= queue_record;
    other_q <= other_value;
  end

  // READ, COLLECT CYCLE
  always_comb begin
    case (offset)
      3'd0: queue_value = {23'd0, queue_q.qcfg};
      3'd1: queue_value = {16'd0, queue_q.quantum};
      3'd2: queue_value = {16'd0, queue_q.rate};
      3'd3: queue_value = {16'd0, queue_q.burst};
      3'd4: queue_value = {21'd0, queue_q.cells};
      3'd5: queue_value = {21'd0, queue_q.packets};
      3'd6: queue_value = {{15{queue_q.tokens[16]}}, queue_q.tokens};
      default: queue_value = {{15{queue_q.deficit[16]}}, queue_q.deficit};
    endcase
  end

  eqs_clock_gate u_ack_gate (
    .clk     (clk),
    .en      (collect_valid),
    .test_en (test_en),
    .gclk    (ack_gclk)
  );

  always_ff @(posedge ack_gclk) begin
    ack_rdata <= other_q | queue_value;
    ack_err   <= error_q;
  end

endmodule
