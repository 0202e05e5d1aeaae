`timescale 1ns / 1ps

module eqs_tb;
  import eqs_ref_pkg::*;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         in_valid;
  logic [511:0] in_data;
  logic [63:0]  in_sb;
  logic         in_ready;
  logic [7:0]   in_stop;
  logic         eg_valid;
  logic [511:0] eg_data;
  logic [31:0]  eg_sb;
  logic         eg_grant_valid;
  logic [5:0]   eg_grant_queue;
  logic         eg_credit_ready;
  logic         fc_credit_valid;
  logic [3:0]   fc_credit_vl;
  logic [7:0]   fc_credit_blocks;
  logic [7:0]   fc_pause;
  logic [575:0] thru_in;
  logic [575:0] thru_out;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  eqs_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_sb            (in_sb),
    .in_ready         (in_ready),
    .in_stop          (in_stop),
    .eg_valid         (eg_valid),
    .eg_data          (eg_data),
    .eg_sb            (eg_sb),
    .eg_grant_valid   (eg_grant_valid),
    .eg_grant_queue   (eg_grant_queue),
    .eg_credit_ready  (eg_credit_ready),
    .fc_credit_valid  (fc_credit_valid),
    .fc_credit_vl     (fc_credit_vl),
    .fc_credit_blocks (fc_credit_blocks),
    .fc_pause         (fc_pause),
    .thru_in          (thru_in),
    .thru_out         (thru_out),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_DROP = 12'h008;
  localparam logic [11:0] REG_MISMATCH = 12'h00C;
  localparam logic [11:0] REG_FREE = 12'h010;

  function automatic logic [11:0] pcp_addr(int p);
    /* verilator no_inline_task */
    return 12'h040 + 12'(4 * p);
  endfunction
  function automatic logic [11:0] sl_addr(int s);
    /* verilator no_inline_task */
    return 12'h080 + 12'(4 * s);
  endfunction
  function automatic logic [11:0] group_addr(int g);
    /* verilator no_inline_task */
    return 12'h0C0 + 12'(4 * g);
  endfunction
  function automatic logic [11:0] limit_addr(int p);
    /* verilator no_inline_task */
    return 12'h0E0 + 12'(4 * p);
  endfunction
  function automatic logic [11:0] credit_addr(int v);
    /* verilator no_inline_task */
    return 12'h100 + 12'(4 * v);
  endfunction
  function automatic logic [11:0] dscp_addr(int d);
    /* verilator no_inline_task */
    return 12'h200 + 12'(4 * d);
  endfunction
  function automatic logic [11:0] queue_addr(int q, int offset);
    /* verilator no_inline_task */
    return 12'h400 + 12'(32 * q + offset);
  endfunction
  localparam int QCFG = 0;
  localparam int QUANTUM = 4;
  localparam int RATE = 8;
  localparam int BURST = 12;
  localparam int CELLS = 16;
  localparam int PACKETS = 20;
  localparam int TOKENS = 24;
  localparam int DEFICIT = 28;

  // RUN CONTROL
  string test_name;
  int seed;
  int errors;
  int max_errors;
  longint trace_from;             // cycles printed for debugging
  longint trace_to;
  int core_resets;
  int apb_resets;
  longint cycle;                  // clk rising edges so far, counted at the falling edge
  longint pcycle;
  int num_queues;
  // The queue count that the level's bench description expects (define
  // EQS_TB_QUEUES). The bench stops with a failure at the first ID read that
  // gives another count, so that a level whose selection missed an
  // elaboration cannot pass with the queue count of another level.
`ifdef EQS_TB_QUEUES
  localparam int EXPECTED_QUEUES = `EQS_TB_QUEUES;
`else
  localparam int EXPECTED_QUEUES = 0;
`endif
  eqs_ref model;
  bit started;                    // first reset done, outputs judged from here

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors)
      $display("ERROR cycle %0d (%0t ps): %s", cycle, $time, message);
  endfunction

  task automatic finish_bench();
    $display("%0d cycles, %0d core resets, %0d APB resets", cycle, core_resets, apb_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("eqs_tb: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // CLOCKS
  real period_ns;
  real clk_high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk = 0;
    forever begin
      #(period_ns - clk_high_ns);
      clk = 1;
      #(clk_high_ns);
      clk = 0;
    end
  end

  localparam real PCLK_PERIOD_NS = 10.0;

  initial begin
    pclk = 0;
    #2.345;
    forever begin
      #(PCLK_PERIOD_NS / 2);
      pclk = 1;
      #(PCLK_PERIOD_NS / 2);
      pclk = 0;
    end
  end

  // Watchdog. Runs are short, so a hang is caught well within the budget.
  longint watchdog_ns;
  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = 2000000;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog expired after %0d ns in test %s", watchdog_ns, test_name));
    finish_bench();
  end

  // CORE DOMAIN STATE

  // reset tracking, in falling-edge cycles
  bit rst_low_seen;
  longint rst_fall;               // first falling edge that saw rst_n low
  longint rst_rise;               // first falling edge that saw it high again
  realtime clk_rise_ns;           // last rising edge of clk
  realtime rst_change_ns;         // last change of rst_n
  bit rst_fall_late;              // rst_n fell at or after the rising edge before rst_fall
  bit rst_rise_late;
  bit core_resetting;             // outputs must hold their reset values
  bit strict_ready_check;

  // ingress source
  typedef struct {
    logic [511:0] data;
    logic [63:0]  sb;
    int           queue;
  } source_cell_t;
  source_cell_t source[$];
  localparam int SOURCE_GAP = -2; // queue of a source entry that stands for one idle cycle
  bit src_presenting;
  int src_offer_pct;              // chance of offering a cell in an idle cycle
  bit src_honor_stop;             // a sop waits while in_stop of its priority is 1
  int watch_uid;                  // packet whose sop take cycle is recorded
  longint watch_take;             // falling edge before the take, or -1
  logic [7:0] stop_hist[64];
  logic ready_hist[64];
  int release_queue;              // queue whose egress cycles are recorded, or -1
  longint release_cycles[$];
  longint in_takes;
  longint in_ready_low_cycles;

  // generator
  bit gen_on;
  int gen_queues[$];
  int gen_min_len[64];
  int gen_max_len[64];
  int gen_sl[64];                 // -1 for random
  bit gen_honor_stop;
  logic [7:0] gen_honor_mask;     // priorities whose in_stop the source honours
  bit gen_fill_lowest;            // feed the queue that holds the fewest cells
  bit gen_rotate;                 // take the queues in turn, so that every one is fed
  int gen_special_queue;
  int gen_special_lengths[$];
  int gen_special_every;
  int gen_count;
  int next_uid;

  // egress
  typedef struct {
    longint     cycle;
    int         queue;
    eqs_packet  packet;
  } grant_t;
  grant_t grants[$];
  int grants_open[64];
  longint last_grant_cycle;
  int last_grant_cells;
  bit eg_active;
  eqs_packet eg_packet;
  int eg_index;
  int eg_queue;
  int eg_length;
  int eg_vl;
  longint out_cells;
  longint out_packets;
  int g2b_max;
  longint first_sop_cycle;
  bit grant_trace_on;
  int grant_trace_queue[$];
  longint grant_trace_cycle[$];

  // checks switched on by tests
  bit sched_exact;
  bit sched_exact_failed;
  bit claim_check;
  int claim_vl;
  int claim_queue;
  int idle_mask_queue;            // queue that must not be granted, or -1
  int dr6_queue;                  // queue whose enqueue-to-grant distance is printed, or -1
  longint dr6_grant;

  // exact token count of one shaped queue that sends alone, 8 fraction bits
  int shape_queue;                // queue followed, or -1
  longint shape_tokens;           // T in the cycle before the current one
  longint shape_rate;
  longint shape_burst;
  longint shape_charge;           // bytes times 256 granted in that cycle
  longint shape_next;             // earliest cycle of the next grant, or -1 before the first
  int shape_grants;

  // bubble tracking for preloaded drains
  bit bubble_on;
  longint bubble_first;
  longint bubble_end;
  bit eg_history[$];

  // measurement window
  bit win_on;
  longint win_cycles;
  longint win_in;
  longint win_out;
  longint win_bytes[64];
  longint win_packets[64];
  longint win_empty[64];          // window cycles in which the queue had no packet to grant
  int win_g2b;
  longint total_bytes[64];
  longint total_packets[64];
  longint grant_count[64];

  // pause
  logic [7:0] pause_drive;
  logic [7:0] pause_hist[16];

  // link layer and credits
  int link_cap[16];
  int link_occ[16];
  int link_owed[16];
  bit link_auto;
  int link_chunk;
  int link_delay;
  int link_drain_per_cycle;
  int link_rr;
  longint link_hold_until;
  int link_hold_after_reset;      // cycles before the link layer advertises after a core reset
  bit link_was_ready;
  typedef struct {
    longint due;
    int     vl;
  } drain_t;
  drain_t link_drain[$];
  typedef struct {
    int vl;
    int blocks;
  } return_t;
  return_t manual_returns[$];
  longint last_return_edge;
  int dut_acc[16];
  int dut_charged[16];
  int acc_hist[16][8];

  // pass-through
  logic [575:0] thru_hist[4];

  // APB state seen by the core side
  bit apb_busy;
  bit apb_busy_write;
  logic [11:0] apb_busy_addr;
  realtime pclk_rise_ns;          // last rising edge of pclk
  realtime apb_setup_ns;          // setup phase of the last transfer
  realtime apb_done_ns;           // pclk edge that completed it

  // HELPERS

  function automatic logic [511:0] random_cell(int uid, int index);
    /* verilator no_inline_task */
    logic [511:0] data;
    for (int w = 0; w < 16; w++)
      data[32 * w +: 32] = $urandom;
    data[31:0] = uid;
    data[47:32] = index;
    return data;
  endfunction

  function automatic logic [511:0] byte_mask(int valid_bytes);
    /* verilator no_inline_task */
    logic [511:0] mask;
    mask = '0;
    for (int b = 0; b < 64; b++)
      if (valid_bytes == 0 || b < valid_bytes)
        mask[8 * b +: 8] = 8'hff;
    return mask;
  endfunction

  // QCFG of the queue is being written, so its enable may change any time
  function automatic bit qcfg_busy(int queue);
    return apb_busy && apb_busy_write && apb_busy_addr == queue_addr(queue, QCFG);
  endfunction

  function automatic int ungranted(int queue);
    return model.store[queue].size() - grants_open[queue];
  endfunction

  function automatic int backlogged_queues();
    int count;
    count = 0;
    for (int q = 0; q < num_queues; q++)
      if (model.q_en[q] && ungranted(q) > 0)
        count++;
    return count;
  endfunction

  // Sideband for a sop cell that reaches queue through the DSCP table, else
  // through the PCP table.
  function automatic logic [63:0] sop_sideband(int queue, int length, int sl);
    logic [63:0] sb;
    sb = model.sop_sideband(queue, length, sl, $urandom);
    if (!sb[28])
      fail($sformatf("bench: no table entry maps to queue %0d", queue));
    return sb;
  endfunction

  // Packet shapes at ingress
  localparam int SHAPE_GOOD = 0;
  localparam int SHAPE_EOP_EARLY = 1;   // eop on cell `cut`
  localparam int SHAPE_SOP_EARLY = 2;   // `cut` cells, then the next packet's sop
  localparam int SHAPE_EXTRA = 3;       // `cut` extra cells after the length
  localparam int SHAPE_NO_EOP = 4;      // eop missing on the last cell, then extra cells

  function automatic int push_packet(int queue, int length, int sl = -1, int shape = SHAPE_GOOD, int cut = 0);
    source_cell_t entry;
    int cells;
    int sent;
    int uid;
    if (sl < 0)
      sl = $urandom_range(15, 0);
    uid = next_uid++;
    cells = (length + 63) / 64;
    if (length == 0 || length > MAX_LENGTH)
      cells = length == 0 ? 1 : cells;
    sent = cells;
    if (shape == SHAPE_EOP_EARLY || shape == SHAPE_SOP_EARLY)
      sent = cut;
    for (int i = 0; i < sent; i++) begin
      entry.data = random_cell(uid, i);
      entry.sb = i == 0 ? sop_sideband(queue, length, sl) : {$urandom, $urandom} & ~64'h3000_0000;
      entry.sb[28] = i == 0;
      entry.sb[29] = (i == sent - 1) && shape != SHAPE_SOP_EARLY && shape != SHAPE_NO_EOP && shape != SHAPE_EXTRA;
      entry.queue = queue;
      source.push_back(entry);
    end
    if (shape == SHAPE_EXTRA || shape == SHAPE_NO_EOP) begin
      int extra;
      extra = shape == SHAPE_EXTRA ? cut : 1;
      for (int i = 0; i < extra; i++) begin
        entry.data = random_cell(uid, sent + i);
        entry.sb = {$urandom, $urandom} & ~64'h3000_0000;
        entry.sb[29] = i == extra - 1;
        entry.queue = queue;
        source.push_back(entry);
      end
    end
    return uid;
  endfunction

  function automatic void push_stray();
    source_cell_t entry;
    entry.data = random_cell(0, 0);
    entry.sb = {$urandom, $urandom} & ~64'h3000_0000;
    entry.sb[29] = 1;
    entry.queue = -1;
    source.push_back(entry);
  endfunction

  function automatic void push_gap(int cycles);
    source_cell_t entry;
    entry.data = '0;
    entry.sb = '0;
    entry.queue = SOURCE_GAP;
    repeat (cycles)
      source.push_back(entry);
  endfunction

  function automatic int random_length(int lo, int hi);
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 35)
      return $urandom_range(lo < 64 ? 64 : lo, lo);
    if (hi <= 64)
      return $urandom_range(hi, lo);
    if (pick < 80)
      return $urandom_range(hi < 1024 ? hi : 1024, lo);
    return $urandom_range(hi, lo);
  endfunction

  function automatic void generate_packet();
    int choices[$];
    int queue;
    int length;
    if (gen_special_queue >= 0 && gen_special_lengths.size() > 0 && gen_count % gen_special_every == 0) begin
      queue = gen_special_queue;
      length = gen_special_lengths.pop_front();
      void'(push_packet(queue, length, gen_sl[queue]));
      gen_count++;
      return;
    end
    foreach (gen_queues[i]) begin
      int q;
      q = gen_queues[i];
      if ((!gen_honor_stop || !gen_honor_mask[model.q_prio[q]] || !in_stop[model.q_prio[q]]) && model.sop_sideband(q, 1, 0, 0) [28])
        choices.push_back(q);
    end
    if (choices.size() == 0)
      return;
    queue = choices[$urandom_range(choices.size() - 1, 0)];
    if (gen_rotate)
      queue = choices[gen_count % choices.size()];
    if (gen_fill_lowest)
      foreach (choices[i])
        if (model.cells_held(choices[i]) < model.cells_held(queue))
          queue = choices[i];
    length = random_length(gen_min_len[queue], gen_max_len[queue]);
    void'(push_packet(queue, length, gen_sl[queue]));
    gen_count++;
  endfunction

  function automatic void generator_defaults();
    gen_on = 0;
    gen_queues.delete();
    for (int q = 0; q < 64; q++) begin
      gen_min_len[q] = 1;
      gen_max_len[q] = MAX_LENGTH;
      gen_sl[q] = -1;
    end
    gen_honor_stop = 0;
    gen_honor_mask = 8'hff;
    gen_fill_lowest = 0;
    gen_rotate = 0;
    gen_special_queue = -1;
    gen_special_lengths.delete();
    gen_special_every = 2;
    gen_count = 0;
  endfunction

  // CORE DOMAIN

  function automatic void flush_core_model();
    model.reset_core();
    grants.delete();
    for (int q = 0; q < 64; q++)
      grants_open[q] = 0;
    eg_active = 0;
    eg_packet = null;
    last_grant_cycle = -1;
    last_grant_cells = 0;
    sched_exact = 0;
    shape_queue = -1;
    // Start the source again at a packet boundary.
    while (source.size() > 0 && !source[0].sb[28])
      void'(source.pop_front());
  endfunction

  function automatic void check_reset_outputs();
    if (in_ready !== 1'b0)
      fail("in_ready not 0 during core reset");
    if (eg_valid !== 1'b0)
      fail("eg_valid not 0 during core reset");
    if (eg_grant_valid !== 1'b0)
      fail("eg_grant_valid not 0 during core reset");
    if (eg_credit_ready !== 1'b0)
      fail("eg_credit_ready not 0 during core reset");
    if (in_stop !== 8'h00)
      fail("in_stop not 0 during core reset");
  endfunction

  function automatic void check_known_outputs();
    if ($isunknown(in_ready) || $isunknown(in_stop) || $isunknown(eg_valid) || $isunknown(eg_grant_valid) || $isunknown(eg_credit_ready))
      fail("control output unknown after reset");
    if (eg_valid === 1'b1 && $isunknown(eg_sb))
      fail("eg_sb unknown with eg_valid");
    if (eg_grant_valid === 1'b1 && $isunknown(eg_grant_queue))
      fail("eg_grant_queue unknown with eg_grant_valid");
  endfunction

  function automatic void link_receive(int vl);
    link_occ[vl]++;
    if (link_occ[vl] > link_cap[vl])
      fail($sformatf("link layer overrun on VL %0d: %0d cells held, %0d blocks of room", vl, link_occ[vl], link_cap[vl]));
    link_drain.push_back('{cycle + link_delay, vl});
  endfunction

  function automatic void link_step();
    int drained;
    drained = 0;
    while (link_drain.size() > 0 && link_drain[0].due <= cycle && drained < link_drain_per_cycle) begin
      link_occ[link_drain[0].vl]--;
      link_owed[link_drain[0].vl]++;
      void'(link_drain.pop_front());
      drained++;
    end
  endfunction

  // A grant of the followed queue needs T >= 0 in its grant cycle, and the
  // lock of its packet sets the earliest cycle of the next one.
  function automatic void shape_grant(eqs_packet packet);
    if (shape_tokens < 0)
      fail($sformatf("queue %0d granted with %0d/256 tokens (RATE %0d, BURST %0d)", shape_queue, shape_tokens, shape_rate, shape_burst));
    shape_charge = longint'(packet.length) * 256;
    shape_next = cycle - 1 + packet.cells;
    shape_grants++;
  endfunction

  // Called at each falling edge after the grant monitor, with shape_tokens
  // holding T of the previous cycle. A queue that holds a packet and
  // conforms in a cycle after its lock must be granted in that cycle.
  function automatic void shape_step(bit granted);
    if (shape_queue < 0)
      return;
    if (!granted && shape_next >= 0 && cycle - 1 >= shape_next && shape_tokens >= 0 && ungranted(shape_queue) > 0)
      fail($sformatf("queue %0d conforms with %0d/256 tokens at cycle %0d but is not granted (RATE %0d, BURST %0d)",
                     shape_queue, shape_tokens, cycle - 1, shape_rate, shape_burst));
    shape_tokens += shape_rate;
    if (shape_tokens > shape_burst * 256)
      shape_tokens = shape_burst * 256;
    shape_tokens -= shape_charge;
    shape_charge = 0;
  endfunction

  function automatic void monitor_grant();
    int queue;
    eqs_packet packet;
    bit ambiguous;
    grant_t grant;
    queue = eg_grant_queue;
    packet = null;
    ambiguous = 0;
    if (queue >= num_queues) begin
      fail($sformatf("grant to queue %0d, beyond NUM_QUEUES", queue));
      return;
    end
    for (int i = 0; i <= grants_open[queue] && i < model.store[queue].size(); i++)
      if (model.store[queue][i].maybe_dropped)
        ambiguous = 1;
    if (model.store[queue].size() > grants_open[queue])
      packet = model.store[queue][grants_open[queue]];
    // Nested on purpose: a handle compared with null inside && is evaluated
    // wrongly by the simulator.
    if (!ambiguous)
      if (packet == null)
        fail($sformatf("grant to queue %0d, which holds no packet (%0d stored, %0d granted, %0d held in all)", queue,
                       model.store[queue].size(), grants_open[queue], model.total_held()));
    if (ambiguous)
      packet = null;
    grant_count[queue]++;
    if (grant_trace_on) begin
      grant_trace_queue.push_back(queue);
      grant_trace_cycle.push_back(cycle);
    end

    // packet lock
    if (last_grant_cycle >= 0 && cycle - last_grant_cycle < last_grant_cells)
      fail($sformatf("grant to queue %0d %0d cycles after a grant of a %0d-cell packet", queue, cycle - last_grant_cycle, last_grant_cells));
    last_grant_cycle = cycle;
    last_grant_cells = packet != null ? packet.cells : 1;

    // enable, judged at the grant
    if (!model.q_en[queue] && !qcfg_busy(queue))
      fail($sformatf("grant to disabled queue %0d", queue));

    // pause, registered, in effect within 3 cycles of the grant cycle
    begin
      int prio;
      bit held;
      prio = model.q_prio[queue];
      held = 1;
      for (int k = 1; k <= 5; k++)
        if (!pause_hist[(cycle - k) % 16][prio])
          held = 0;
      if (held && !qcfg_busy(queue))
        fail($sformatf("grant to queue %0d of paused priority %0d", queue, prio));
    end

    if (queue == idle_mask_queue)
      fail($sformatf("grant to queue %0d, which must wait", queue));

    if (packet != null) begin
      int vl;
      int avail;
      packet.grant_cycle = cycle - 1;
      vl = packet.vl;
      // returns taken up to the edge that opened the grant cycle
      avail = acc_hist[vl][(cycle - 1) % 8] - dut_charged[vl];
      if (packet.cells > avail)
        fail($sformatf("grant to queue %0d for %0d cells on VL %0d with %0d credits returned", queue, packet.cells, vl, avail));
      dut_charged[vl] += packet.cells;

      // shaper, exact only while RATE is 0
      if (model.q_shape_en[queue] && !qcfg_busy(queue)) begin
        if (model.tokens[queue] < -longint'(model.q_rate[queue]) * 4 - 1)
          fail($sformatf("grant to queue %0d with %0d tokens", queue, model.tokens[queue] / 256));
        model.charge_tokens(queue, packet.length);
      end

      if (queue == shape_queue)
        shape_grant(packet);

      // VL claim
      if (claim_check && vl == claim_vl && claim_queue >= 0 && queue != claim_queue)
        fail($sformatf("queue %0d granted on VL %0d held by the claim of queue %0d", queue, vl, claim_queue));
      if (claim_check && claim_queue == queue && vl == claim_vl)
        claim_queue = -1;

      if (sched_exact) begin
        bit eligible[MAX_QUEUES];
        string why;
        for (int q = 0; q < MAX_QUEUES; q++)
          eligible[q] = q < num_queues && model.q_en[q] && ungranted(q) > 0;
        if (!model.apply_grant(eligible, queue, packet.length, why)) begin
          fail($sformatf("scheduling: %s", why));
          sched_exact = 0;
          sched_exact_failed = 1;
        end
      end

      if (bubble_on && backlogged_queues() >= 2)
        packet.backlogged_grant = 1;
    end

    grant.cycle = cycle;
    grant.queue = queue;
    grant.packet = packet;
    grants.push_back(grant);
    grants_open[queue]++;
  endfunction

  function automatic void monitor_egress();
    logic [31:0] sb;
    sb = eg_sb;
    if (bubble_on && first_sop_cycle >= 0)
      eg_history.push_back(eg_valid);

    if (!eg_valid) begin
      if (eg_active)
        fail($sformatf("gap inside the packet of queue %0d after cell %0d", eg_queue, eg_index));
      return;
    end

    out_cells++;
    if (win_on)
      win_out++;

    if (sb[0]) begin
      grant_t grant;
      int queue;
      int uid;
      if (eg_active)
        fail($sformatf("sop of queue %0d inside the packet of queue %0d (interleave)", sb[13:8], eg_queue));
      queue = sb[13:8];
      uid = eg_data[31:0];
      eg_active = 1;
      eg_index = 0;
      eg_queue = queue;
      eg_length = sb[31:18];
      eg_vl = sb[17:14];
      eg_packet = null;
      if (bubble_on && first_sop_cycle < 0) begin
        first_sop_cycle = cycle;
        eg_history.push_back(1);
      end

      if (grants.size() == 0) begin
        fail($sformatf("sop of queue %0d without a grant", queue));
      end else begin
        grant = grants.pop_front();
        if (grant.queue != queue)
          fail($sformatf("sop of queue %0d, oldest open grant is to queue %0d", queue, grant.queue));
        else
          grants_open[queue]--;
        if (cycle - grant.cycle > g2b_max)
          g2b_max = cycle - grant.cycle;
        if (win_on && cycle - grant.cycle > win_g2b)
          win_g2b = cycle - grant.cycle;
        if (cycle - grant.cycle > 6)
          fail($sformatf("sop of queue %0d %0d cycles after its grant", queue, cycle - grant.cycle));
      end

      if (queue >= num_queues) begin
        fail($sformatf("egress queue %0d beyond NUM_QUEUES", queue));
      end else begin
        while (model.store[queue].size() > 0 && model.store[queue][0].uid != uid && model.store[queue][0].maybe_dropped) begin
          model.packet_gone(model.store[queue][0], 1);
          void'(model.store[queue].pop_front());
        end
        if (model.store[queue].size() == 0) begin
          fail($sformatf("packet uid %0d on queue %0d was not expected (duplicate or wrong queue)", uid, queue));
        end else if (model.store[queue][0].uid != uid) begin
          fail($sformatf("queue %0d sent packet uid %0d, expected uid %0d (lost or out of order)", queue, uid, model.store[queue][0].uid));
        end else begin
          eg_packet = model.store[queue].pop_front();
          model.packet_gone(eg_packet, 0);
          if (queue == dr6_queue) begin
            if (eg_packet.first_take - dr6_grant >= -4 && eg_packet.first_take - dr6_grant <= 2)
              $display("dr6: first cell of packet uid %0d taken at edge %0d of the grant cycle of the packet before it",
                       eg_packet.uid, eg_packet.first_take - dr6_grant);
            dr6_grant = eg_packet.grant_cycle;
          end
        end
      end
    end else if (!eg_active) begin
      fail("eg_valid without sop outside a packet");
      return;
    end

    // cell fields
    if (eg_packet != null) begin
      int valid_bytes;
      logic [511:0] mask;
      valid_bytes = eg_packet.valid_bytes(eg_index);
      mask = byte_mask(valid_bytes);
      if (sb[13:8] != eg_packet.queue)
        fail($sformatf("eg_sb queue %0d, packet is on queue %0d", sb[13:8], eg_packet.queue));
      if (sb[17:14] != eg_packet.vl)
        fail($sformatf("eg_sb VL %0d, packet uid %0d is on VL %0d", sb[17:14], eg_packet.uid, eg_packet.vl));
      if (sb[31:18] != eg_packet.length)
        fail($sformatf("eg_sb length %0d, packet uid %0d has %0d", sb[31:18], eg_packet.uid, eg_packet.length));
      if (sb[0] != (eg_index == 0))
        fail($sformatf("eg_sb sop %0d on cell %0d", sb[0], eg_index));
      if (sb[1] != (eg_index == eg_packet.cells - 1))
        fail($sformatf("eg_sb eop %0d on cell %0d of %0d (uid %0d)", sb[1], eg_index, eg_packet.cells, eg_packet.uid));
      if (sb[7:2] != valid_bytes)
        fail($sformatf("eg_sb valid bytes %0d on cell %0d, expected %0d (length %0d)", sb[7:2], eg_index, valid_bytes, eg_packet.length));
      if (eg_index < eg_packet.data.size() && ((eg_data ^ eg_packet.data[eg_index]) & mask) != '0)
        fail($sformatf("data of cell %0d of packet uid %0d on queue %0d differs", eg_index, eg_packet.uid, eg_packet.queue));
      model.cell_gone(eg_packet);
      if (win_on)
        win_bytes[eg_packet.queue] += valid_bytes == 0 ? 64 : valid_bytes;
      total_bytes[eg_packet.queue] += valid_bytes == 0 ? 64 : valid_bytes;
    end else begin
      if (sb[31:18] != eg_length || sb[13:8] != eg_queue)
        fail("eg_sb fields change inside a packet");
    end

    eg_index++;
    if (sb[1]) begin
      eg_active = 0;
      out_packets++;
      if (eg_packet != null) begin
        total_packets[eg_packet.queue]++;
        if (win_on)
          win_packets[eg_packet.queue]++;
        if (bubble_on && eg_packet.backlogged_grant)
          bubble_end = cycle;
        if (eg_index != eg_packet.cells)
          fail($sformatf("packet uid %0d ended after %0d of %0d cells", eg_packet.uid, eg_index, eg_packet.cells));
      end
      eg_packet = null;
    end else if (eg_packet != null && eg_index >= eg_packet.cells) begin
      fail($sformatf("packet uid %0d runs past its %0d cells without eop", eg_packet.uid, eg_packet.cells));
      eg_active = 0;
    end
  endfunction

  function automatic void drive_source();
    bit offer;
    if (gen_on && source.size() < 2)
      generate_packet();
    offer = 0;
    if (source.size() > 0 && source[0].queue == SOURCE_GAP) begin
      void'(source.pop_front());
    end else if (source.size() > 0) begin
      if (src_presenting)
        offer = 1;
      else
        offer = $urandom_range(99, 0) < src_offer_pct;
      if (src_honor_stop && source[0].sb[28] && in_stop[model.q_prio[model.class_of(source[0].sb)]] === 1'b1) begin
        offer = 0;
        src_presenting = 0;
      end
    end
    if (offer) begin
      in_valid = 1;
      in_data = source[0].data;
      in_sb = source[0].sb;
      src_presenting = 1;
      if (in_ready === 1'b1) begin
        int queue;
        queue = source[0].sb[28] ? model.class_of(source[0].sb) : 0;
        if (!core_resetting)
          model.ingress_take(source[0].data, source[0].sb, cycle + 1, !qcfg_busy(queue));
        if (source[0].sb[28] && source[0].data[31:0] == watch_uid)
          watch_take = cycle;
        void'(source.pop_front());
        src_presenting = 0;
        in_takes++;
        if (win_on)
          win_in++;
      end
    end else begin
      in_valid = 0;
      in_data = {16{$urandom}};
      in_sb = {$urandom, $urandom};
    end
    if (in_ready !== 1'b1)
      in_ready_low_cycles++;
  endfunction

  function automatic void drive_credits();
    bit ready;
    ready = eg_credit_ready === 1'b1;
    fc_credit_valid = 0;
    fc_credit_vl = $urandom;
    fc_credit_blocks = $urandom;
    if (!ready) begin
      // The link layer owes all its free room to the next incarnation.
      for (int v = 0; v < 16; v++) begin
        link_owed[v] = link_cap[v] - link_occ[v];
        dut_acc[v] = 0;
        dut_charged[v] = 0;
        for (int k = 0; k < 8; k++)
          acc_hist[v][k] = 0;
      end
      if (link_was_ready)
        link_hold_until = cycle + link_hold_after_reset;
      link_was_ready = 0;
      // returns offered during reset must be ignored
      fc_credit_valid = $urandom_range(1, 0);
    end else begin
      link_was_ready = 1;
      if (link_auto) begin
        if (cycle >= link_hold_until) begin
          for (int k = 0; k < 16; k++) begin
            int v;
            v = (link_rr + k) % 16;
            if (!fc_credit_valid && link_owed[v] > 0) begin
              fc_credit_valid = 1;
              fc_credit_vl = v;
              fc_credit_blocks = link_owed[v] > link_chunk ? link_chunk : link_owed[v];
              link_rr = v + 1;
            end
          end
        end
      end else if (manual_returns.size() > 0) begin
        fc_credit_valid = 1;
        fc_credit_vl = manual_returns[0].vl;
        fc_credit_blocks = manual_returns[0].blocks;
        void'(manual_returns.pop_front());
      end
      if (fc_credit_valid) begin
        if (link_auto)
          link_owed[fc_credit_vl] -= fc_credit_blocks;
        dut_acc[fc_credit_vl] += fc_credit_blocks;
        last_return_edge = cycle + 1;
      end
    end
    for (int v = 0; v < 16; v++)
      acc_hist[v][(cycle + 1) % 8] = dut_acc[v];
  endfunction

  always @(posedge clk)
    clk_rise_ns = $realtime;

  // The simulator does not wake a process on rst_n written from a class
  // task, so every write goes through here.
  function automatic void drive_rst_n(logic value);
    rst_n = value;
    rst_change_ns = $realtime;
  endfunction

  always @(negedge clk) begin
    cycle++;

    // core reset windows
    // A change of rst_n at or after the rising edge of this cycle meets its
    // first edge one cycle later, so its windows start one cycle later.
    if (rst_n !== 1'b1) begin
      if (!rst_low_seen) begin
        rst_low_seen = 1;
        rst_fall = cycle;
        rst_fall_late = rst_change_ns >= clk_rise_ns;
        core_resets++;
      end
    end else if (rst_low_seen) begin
      rst_low_seen = 0;
      rst_rise = cycle;
      rst_rise_late = rst_change_ns >= clk_rise_ns;
    end
    core_resetting = rst_low_seen ? cycle >= rst_fall + 2 + rst_fall_late : cycle == rst_rise;
    stop_hist[cycle % 64] = in_stop;
    ready_hist[cycle % 64] = in_ready;
    if (release_queue >= 0 && eg_valid === 1'b1 && eg_sb[13:8] == 6'(release_queue))
      release_cycles.push_back(cycle);

    if (started && core_resetting)
      check_reset_outputs();
    if (started && !core_resetting)
      check_known_outputs();
    if (started && strict_ready_check && rst_rise > 0 && cycle == rst_rise + 2 + rst_rise_late && !rst_low_seen && in_ready !== 1'b1)
      fail("in_ready not 1 by the fourth edge after rst_n rises");

    // link layer sees every cell that appears
    if (eg_valid === 1'b1)
      link_receive(eg_sb[17:14]);
    link_step();

    if (core_resetting) begin
      flush_core_model();
    end else if (started) begin
      if (eg_grant_valid === 1'b1)
        monitor_grant();
      shape_step(eg_grant_valid === 1'b1 && eg_grant_queue == shape_queue);
      monitor_egress();
      if (grants.size() > 0 && cycle - grants[0].cycle > 6) begin
        fail($sformatf("grant to queue %0d at cycle %0d has no sop after 6 cycles", grants[0].queue, grants[0].cycle));
        void'(grants.pop_front());
      end
    end
    model.add_tokens(1);

    // pass-through, two stages with no reset
    if (started && thru_out !== thru_hist[(cycle - 2) % 4])
      fail("thru_out is not thru_in of two cycles before");

    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d rst_n %b in_v %b rdy %b sb %h stop %h | eg_v %b sb %h uid %0d | gnt %b q %0d | cr_rdy %b fc %b vl %0d n %0d pause %h",
               cycle, rst_n, in_valid, in_ready, in_sb[31:0], in_stop, eg_valid, eg_sb, eg_data[31:0], eg_grant_valid, eg_grant_queue,
               eg_credit_ready, fc_credit_valid, fc_credit_vl, fc_credit_blocks, fc_pause);

    // drive the next edge
    drive_source();
    drive_credits();
    fc_pause = pause_drive;
    pause_hist[cycle % 16] = pause_drive;
    thru_in = {18{$urandom}};
    thru_hist[cycle % 4] = thru_in;

    if (win_on) begin
      win_cycles++;
      for (int q = 0; q < num_queues; q++)
        if (ungranted(q) == 0)
          win_empty[q]++;
    end
  end

  // APB DOMAIN

  bit prst_low_seen;
  longint prst_fall;
  longint prst_rise;
  bit apb_resetting;

  always @(posedge pclk)
    pclk_rise_ns = $realtime;

  always @(negedge pclk) begin
    pcycle++;
    if (presetn !== 1'b1) begin
      if (!prst_low_seen) begin
        prst_low_seen = 1;
        prst_fall = pcycle;
        apb_resets++;
      end
    end else if (prst_low_seen) begin
      prst_low_seen = 0;
      prst_rise = pcycle;
    end
    apb_resetting = prst_low_seen ? pcycle >= prst_fall + 1 : pcycle == prst_rise;
    if (started && apb_resetting) begin
      if (apb_pready !== 1'b0 || apb_prdata !== 32'h0 || apb_pslverr !== 1'b0)
        fail("APB outputs not 0 during presetn");
    end
    if (started && !apb_resetting && ($isunknown(apb_pready) || (apb_psel && apb_pready && $isunknown(apb_pslverr))))
      fail("APB control output unknown");
  end

  function automatic bit core_running();
    return rst_n === 1'b1 && !rst_low_seen && cycle > rst_rise + 2;
  endfunction

  // One transfer. done is 0 when presetn cut it off. A transfer that meets a
  // core reset must end within 8 pclk cycles of the core reset's end.
  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
                              output logic [31:0] rdata, output bit error, output bit done);
    int latency;
    done = 0;
    rdata = 0;
    error = 0;
    @(negedge pclk);
    if (presetn !== 1'b1)
      return;
    apb_busy = 1;
    apb_busy_write = write;
    apb_busy_addr = addr;
    apb_setup_ns = $realtime;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = $urandom;
    @(negedge pclk);
    if (presetn !== 1'b1) begin
      apb_psel = 0;
      apb_busy = 0;
      return;
    end
    apb_penable = 1;
    latency = 1;
    forever begin
      #1;
      if (presetn !== 1'b1) begin
        apb_psel = 0;
        apb_penable = 0;
        apb_busy = 0;
        return;
      end
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
      latency++;
      if (!core_running())
        latency = 1;
      if (latency > 8) begin
        fail($sformatf("APB %s of 0x%03x not done within 8 pclk cycles", write ? "write" : "read", addr));
        latency = -1000;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_done_ns = pclk_rise_ns;
    @(posedge pclk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
    apb_busy = 0;
    done = 1;
  endtask

  bit apb_check_model;

  // APB requests. One process serves them, so that every call site stays
  // small after the simulator inlines it.
  localparam int APB_WRITE = 0;
  localparam int APB_READ = 1;
  localparam int APB_EXPECT = 2;
  localparam int APB_RAW_WRITE = 3;
  localparam int APB_RAW_READ = 4;
  localparam int APB_RESYNC = 5;
  int apb_req_kind;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_data;
  logic [3:0] apb_req_strb;
  string apb_req_what;
  bit apb_req_pending;
  logic [31:0] apb_rsp_data;
  bit apb_rsp_error;
  bit apb_rsp_done;

  initial begin
    apb_req_pending = 0;
    forever begin
      bit write;
      bit expected_error;
      logic [31:0] expected;
      bit known;
      wait (apb_req_pending);
      write = apb_req_kind == APB_WRITE || apb_req_kind == APB_RAW_WRITE;
      apb_transfer(write, apb_req_addr, apb_req_data, write ? apb_req_strb : 4'h0, apb_rsp_data, apb_rsp_error, apb_rsp_done);
      if (apb_rsp_done) begin
        case (apb_req_kind)
          APB_WRITE: begin
            model.apb_access(1, apb_req_addr, apb_req_data, apb_req_strb, expected_error, expected, known);
            if (apb_check_model && apb_rsp_error !== expected_error)
              fail($sformatf("APB write 0x%08x to 0x%03x strobes %b: pslverr %b, expected %b", apb_req_data, apb_req_addr, apb_req_strb, apb_rsp_error, expected_error));
          end
          APB_READ, APB_EXPECT: begin
            model.apb_access(0, apb_req_addr, 0, 0, expected_error, expected, known);
            if (apb_check_model && apb_rsp_error !== expected_error)
              fail($sformatf("APB read of 0x%03x: pslverr %b, expected %b", apb_req_addr, apb_rsp_error, expected_error));
            if (apb_check_model && known && apb_req_kind == APB_READ && apb_rsp_data !== expected)
              fail($sformatf("APB read of 0x%03x: 0x%08x, expected 0x%08x", apb_req_addr, apb_rsp_data, expected));
            if (apb_req_kind == APB_EXPECT && apb_rsp_data !== apb_req_data)
              fail($sformatf("%s (0x%03x) reads 0x%08x (%0d), expected 0x%08x (%0d)", apb_req_what, apb_req_addr, apb_rsp_data,
                             $signed(apb_rsp_data), apb_req_data, $signed(apb_req_data)));
          end
          APB_RESYNC: begin
            // take a value that the specification leaves open into the model
            model.apb_access(1, apb_req_addr, apb_rsp_data, 4'hf, expected_error, expected, known);
          end
          default: begin
          end
        endcase
      end
      apb_req_pending = 0;
    end
  end

  // Test sequences live in a class, so that the simulator compiles each
  // method once instead of inlining every call.
  class bench;

    task apb_request(int kind, logic [11:0] addr, logic [31:0] data, logic [3:0] strb, string what);
      wait (!apb_req_pending);
      apb_req_kind = kind;
      apb_req_addr = addr;
      apb_req_data = data;
      apb_req_strb = strb;
      apb_req_what = what;
      apb_req_pending = 1;
      wait (!apb_req_pending);
    endtask

    task apb_write_strb(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      apb_request(APB_WRITE, addr, data, strb, "");
    endtask

    task apb_write(logic [11:0] addr, logic [31:0] data);
      apb_request(APB_WRITE, addr, data, 4'hf, "");
    endtask

    task apb_read(logic [11:0] addr, output logic [31:0] rdata);
      apb_request(APB_READ, addr, 0, 0, "");
      rdata = apb_rsp_data;
    endtask

    task apb_expect(logic [11:0] addr, logic [31:0] expected, string what);
      apb_request(APB_EXPECT, addr, expected, 0, what);
    endtask

    task apb_resync(logic [11:0] addr, output logic [31:0] value);
      apb_request(APB_RESYNC, addr, 0, 0, "");
      value = apb_rsp_data;
    endtask

    // A transfer whose outcome the caller judges.
    task apb_raw(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata, output bit error, output bit done);
      apb_request(write ? APB_RAW_WRITE : APB_RAW_READ, addr, data, 4'hf, "");
      rdata = apb_rsp_data;
      error = apb_rsp_error;
      done = apb_rsp_done;
    endtask

    // TEST HELPERS

    task wait_cycles(int n);
      repeat (n) @(posedge clk);
    endtask

    task core_reset(int length);
      @(negedge clk);
      #0.1;
      drive_rst_n(0);
      repeat (length) @(negedge clk);
      #0.1;
      drive_rst_n(1);
      @(negedge clk);
      @(negedge clk);
    endtask

    task apb_reset(int length);
      @(negedge pclk);
      #0.1;
      presetn = 0;
      apb_psel = 0;
      apb_penable = 0;
      repeat (length) @(negedge pclk);
      #0.1;
      presetn = 1;
      @(negedge pclk);
    endtask

    function bit pending_packets(bit count_blocked);
      for (int q = 0; q < num_queues; q++)
        for (int i = 0; i < model.store[q].size(); i++)
          if (!model.store[q][i].maybe_dropped && (count_blocked || (model.q_en[q] && !pause_drive[model.q_prio[q]])))
            return 1;
      return 0;
    endfunction

    // Waits until every expected packet has left, then settles packets that may
    // have been dropped.
    task wait_drained(int limit, bit count_blocked = 1);
      int waited;
      waited = 0;
      while (source.size() > 0 || src_presenting || pending_packets(count_blocked) || grants.size() > 0 || eg_active || model.in_state == INGRESS_PACKET) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          string pending;
          pending = "";
          for (int q = 0; q < num_queues; q++)
            if (model.store[q].size() > 0)
              pending = {pending, $sformatf(" q%0d:%0d", q, model.store[q].size())};
          fail($sformatf("drain timed out after %0d cycles: source %0d cells, grants %0d, packets%s", limit, source.size(), grants.size(), pending));
          break;
        end
      end
      wait_cycles(20);
      for (int q = 0; q < num_queues; q++)
        while (model.store[q].size() > 0 && model.store[q][0].maybe_dropped && grants_open[q] == 0) begin
          model.packet_gone(model.store[q][0], 1);
          void'(model.store[q].pop_front());
        end
    endtask

    task wait_source_empty(int limit);
      int waited;
      waited = 0;
      while (source.size() > 0 || src_presenting) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("source did not empty in %0d cycles, in_ready low", limit));
          break;
        end
      end
    endtask

    task wait_link_quiet();
      int waited;
      waited = 0;
      while (1) begin
        bit quiet;
        quiet = link_drain.size() == 0;
        for (int v = 0; v < 16; v++)
          if (link_auto && link_owed[v] != 0)
            quiet = 0;
        if (!link_auto && manual_returns.size() > 0)
          quiet = 0;
        if (quiet || waited > 2000)
          break;
        @(posedge clk);
        waited++;
      end
      wait_cycles(8);
    endtask

    task check_credit_registers();
      wait_link_quiet();
      for (int v = 0; v < 16; v++) begin
        int expected;
        expected = dut_acc[v] - dut_charged[v];
        if (expected > CREDIT_MAX)
          expected = CREDIT_MAX;
        apb_expect(credit_addr(v), expected, $sformatf("CREDIT[%0d]", v));
      end
    endtask

    task check_status_registers();
      apb_expect(REG_DROP, model.drop_count, "DROP_COUNT");
      apb_expect(REG_MISMATCH, model.mismatch_count, "MISMATCH_COUNT");
      apb_expect(REG_FREE, BUFFER_CELLS - model.total_held(), "FREE_CELLS");
    endtask

    task check_queue_registers();
      for (int q = 0; q < num_queues; q++) begin
        apb_expect(queue_addr(q, CELLS), model.cells_held(q), $sformatf("CELLS[%0d]", q));
        apb_expect(queue_addr(q, PACKETS), model.store[q].size(), $sformatf("PACKETS[%0d]", q));
      end
    endtask

    task check_deficits();
      if (sched_exact_failed)
        return;
      for (int q = 0; q < num_queues; q++)
        if (!model.q_strict[q])
          apb_expect(queue_addr(q, DEFICIT), 32'(model.queue_deficit[q]), $sformatf("DEFICIT[%0d]", q));
    endtask

    task set_qcfg(int queue, bit en, bit strict, int level, int prio, bit shape);
      apb_write(queue_addr(queue, QCFG), {23'd0, shape, 3'(prio), 3'(level), strict, en});
    endtask

    // Every queue reachable through DSCP_CLASS[q] = q.
    task map_all_queues();
      for (int d = 1; d < num_queues && d < 64; d++)
        apb_write(dscp_addr(d), d);
    endtask

    task link_defaults(int capacity);
      link_auto = 1;
      link_chunk = 64;
      link_delay = 6;
      link_drain_per_cycle = 1;
      for (int v = 0; v < 16; v++)
        link_cap[v] = capacity;
    endtask

    task start_window();
      win_on = 1;
      win_cycles = 0;
      win_in = 0;
      win_out = 0;
      win_g2b = 0;
      for (int q = 0; q < 64; q++) begin
        win_bytes[q] = 0;
        win_packets[q] = 0;
        win_empty[q] = 0;
      end
    endtask

    function int percent(longint part, longint whole);
      /* verilator no_inline_task */
      if (whole == 0)
        return 0;
      return int'((part * 100) / whole);
    endfunction

    // Bring the block up from both resets and learn NUM_QUEUES from ID.
    task bring_up();
      logic [31:0] id;
      drive_rst_n(0);
      presetn = 0;
      repeat (12) @(negedge pclk);
      #0.1;
      presetn = 1;
      @(negedge clk);
      #0.1;
      drive_rst_n(1);
      repeat (4) @(negedge pclk);
      started = 1;
      apb_check_model = 0;
      apb_read(REG_ID, id);
      apb_check_model = 1;
      if (id[31:8] != ID_BASE[31:8] || id[7:0] < 24 || id[7:0] > 40) begin
        fail($sformatf("ID reads 0x%08x", id));
        num_queues = 32;
      end else begin
        num_queues = id[7:0];
      end
      model.num_queues = num_queues;
      $display("NUM_QUEUES %0d", num_queues);
      if (EXPECTED_QUEUES == 0) begin
        fail("the bench description gives no expected queue count (EQS_TB_QUEUES)");
        finish_bench();
      end else if (id[7:0] != 8'(EXPECTED_QUEUES)) begin
        fail($sformatf("ID reads 0x%08x: %0d queues, the level expects %0d", id, id[7:0], EXPECTED_QUEUES));
        finish_bench();
      end
    endtask

    // Core reset, then the configuration that every test starts from.
    task fresh_core(int capacity = 1024, bit manual_credits = 0);
      pause_drive = 8'h00;
      link_defaults(capacity);
      link_auto = !manual_credits;
      core_reset(8);
      wait_cycles(4);
      map_all_queues();
    endtask

    // Holds every queue with pause, loads the packets that the caller pushed,
    // and checks the counts that are exact while nothing leaves.
    task preload();
      pause_drive = 8'hff;
      wait_cycles(4);
      wait_source_empty(20000);
      wait_cycles(16);
      check_queue_registers();
      check_status_registers();
    endtask

    // Releases a preloaded set at once and checks every grant against the
    // scheduling rules, no idle egress cycle while two queues are backlogged,
    // and the deficits afterwards.
    task release_exact(string what, int limit);
      int idle;
      sched_exact = 1;
      sched_exact_failed = 0;
      bubble_on = 1;
      first_sop_cycle = -1;
      bubble_end = -1;
      eg_history.delete();
      pause_drive = 8'h00;
      wait_drained(limit);
      bubble_on = 0;
      sched_exact = 0;
      idle = 0;
      for (int i = 0; i < eg_history.size() && first_sop_cycle + i <= bubble_end; i++)
        if (!eg_history[i])
          idle++;
      if (idle > 0)
        fail($sformatf("%s: %0d idle egress cycles while two or more queues were backlogged", what, idle));
      $display("%s: %0d cycles from first sop to last backlogged eop, %0d idle", what, bubble_end - first_sop_cycle + 1, idle);
      check_deficits();
    endtask

    // TESTS

    // Sustained traffic on every queue. Prints the throughput figures.
    task test_workload();
      int in_pct;
      int out_pct;
      fresh_core(1024);
      for (int q = 0; q < num_queues; q++) begin
        set_qcfg(q, 1, 0, q % 8, q % 8, 0);
        if (q % 3 != 0)
          apb_write(queue_addr(q, QUANTUM), MIN_QUANTUM + 4096 * (q % 3));
      end
      apb_write(group_addr(1), 2 * MIN_QUANTUM);
      apb_write(group_addr(5), 3 * MIN_QUANTUM);

      generator_defaults();
      for (int q = 0; q < num_queues; q++)
        gen_queues.push_back(q);
      gen_rotate = 1;
      src_offer_pct = 100;

      // Build a backlog behind pause, then measure in steady state.
      pause_drive = 8'hff;
      gen_on = 1;
      wait_cycles(500);
      pause_drive = 8'h00;
      wait_cycles(300);
      start_window();
      wait_cycles(2500);
      win_on = 0;
      gen_on = 0;

      in_pct = percent(win_in, win_cycles);
      out_pct = percent(win_out, win_cycles);
      $display("FIGURE in_rate_pct %0d", in_pct);
      $display("FIGURE out_rate_pct %0d", out_pct);
      $display("FIGURE grant_to_beat_cycles %0d", g2b_max);
      $display("FIGURE cycles %0d", win_cycles);
      if (in_pct < 100)
        fail($sformatf("in rate %0d%% over %0d cycles (%0d cells)", in_pct, win_cycles, win_in));
      if (out_pct < 100)
        fail($sformatf("out rate %0d%% over %0d cycles (%0d cells)", out_pct, win_cycles, win_out));

      wait_drained(20000);
      begin
        string counts;
        counts = "";
        for (int q = 0; q < num_queues; q++) begin
          counts = {counts, $sformatf(" %0d", total_packets[q])};
          if (total_packets[q] == 0)
            fail($sformatf("queue %0d sent nothing in the workload", q));
        end
        $display("workload: packets per queue%s", counts);
      end
      check_status_registers();
      check_credit_registers();
    endtask

    // Strict priority, DWRR and ETS shares, DR-8, DR-12 and the class tables (DR-16).
    task test_scheduling();
      int total;

      // strict levels above ETS groups
      fresh_core(2048);
      set_qcfg(0, 1, 1, 3, 0, 0);
      set_qcfg(1, 1, 1, 3, 1, 0);
      set_qcfg(2, 1, 1, 5, 2, 0);
      set_qcfg(3, 1, 1, 5, 3, 0);
      set_qcfg(4, 1, 1, 5, 4, 0);
      set_qcfg(5, 1, 1, 1, 5, 0);
      set_qcfg(6, 1, 0, 0, 6, 0);
      set_qcfg(7, 1, 0, 1, 7, 0);
      set_qcfg(8, 1, 0, 0, 0, 0);
      set_qcfg(9, 1, 0, 1, 1, 0);
      total = 0;
      for (int k = 0; k < 6; k++)
        for (int q = 0; q < 10; q++) begin
          int length;
          length = $urandom_range(1, 600);
          if (total + (length + 63) / 64 < 900) begin
            void'(push_packet(q, length));
            total += (length + 63) / 64;
          end
        end
      preload();
      release_exact("strict", 20000);

      // DWRR within groups and between groups
      fresh_core(2048);
      apb_write(group_addr(0), 9216);
      apb_write(group_addr(1), 18432);
      apb_write(group_addr(2), 27648);
      set_qcfg(10, 1, 0, 0, 0, 0);
      set_qcfg(11, 1, 0, 0, 1, 0);
      set_qcfg(12, 1, 0, 1, 2, 0);
      set_qcfg(13, 1, 0, 1, 3, 0);
      set_qcfg(14, 1, 0, 2, 4, 0);
      apb_write(queue_addr(11, QUANTUM), 20000);
      apb_write(queue_addr(13, QUANTUM), 12000);
      total = 0;
      for (int k = 0; k < 40; k++)
        for (int q = 10; q < 15; q++) begin
          int length;
          length = $urandom_range(1, 2000);
          if (total + (length + 63) / 64 < 1000) begin
            void'(push_packet(q, length));
            total += (length + 63) / 64;
          end
        end
      preload();
      release_exact("dwrr", 20000);

      // ETS shares under sustained load. Queues keep their backlog through
      // in_stop, with limits that add up to the buffer.
      fresh_core(2048);
      apb_write(group_addr(0), 9216);
      apb_write(group_addr(1), 18432);
      apb_write(group_addr(2), 36864);
      for (int p = 0; p < 8; p++)
        apb_write(limit_addr(p), p < 4 ? 250 : 0);
      set_qcfg(16, 1, 0, 0, 0, 0);
      set_qcfg(17, 1, 0, 1, 1, 0);
      set_qcfg(18, 1, 0, 2, 2, 0);
      set_qcfg(19, 1, 0, 2, 3, 0);
      apb_write(queue_addr(19, QUANTUM), 2 * 9216);
      generator_defaults();
      for (int q = 16; q < 20; q++) begin
        gen_queues.push_back(q);
        gen_max_len[q] = 1500;
      end
      gen_honor_stop = 1;
      gen_fill_lowest = 1;
      src_offer_pct = 100;
      pause_drive = 8'hff;
      gen_on = 1;
      wait_cycles(1000);
      pause_drive = 8'h00;
      wait_cycles(500);
      start_window();
      wait_cycles(3000);
      win_on = 0;
      gen_on = 0;
      begin
        longint group_bytes[3];
        longint all;
        group_bytes[0] = win_bytes[16];
        group_bytes[1] = win_bytes[17];
        group_bytes[2] = win_bytes[18] + win_bytes[19];
        all = group_bytes[0] + group_bytes[1] + group_bytes[2];
        $display("ets shares: group 0 %0d, group 1 %0d, group 2 %0d bytes (queue 18 %0d, queue 19 %0d), out %0d%%",
                 group_bytes[0], group_bytes[1], group_bytes[2], win_bytes[18], win_bytes[19], percent(win_out, win_cycles));
        $display("ets shares: cycles without a packet to grant: %0d %0d %0d %0d", win_empty[16], win_empty[17], win_empty[18], win_empty[19]);
        // Expected 1:2:4 between groups and 1:2 inside group 2. A window of
        // a few rounds may be off by up to one quantum and one packet.
        for (int g = 0; g < 3; g++) begin
          longint expected;
          longint slack;
          expected = all * (1 << g) / 7;
          slack = 9216 * (1 << g) + 1500;
          if (group_bytes[g] > expected + slack || group_bytes[g] < expected - slack)
            fail($sformatf("ETS group %0d sent %0d bytes of %0d, expected %0d +- %0d", g, group_bytes[g], all, expected, slack));
        end
        if (win_bytes[19] * 3 > (win_bytes[18] + win_bytes[19]) * 2 + 3 * (18432 + 1500) ||
            win_bytes[19] * 3 < (win_bytes[18] + win_bytes[19]) * 2 - 3 * (18432 + 1500))
          fail("DWRR shares inside group 2 not 1:2 within a quantum");
        if (percent(win_out, win_cycles) < 100)
          fail($sformatf("out rate %0d%% with four backlogged ETS queues", percent(win_out, win_cycles)));
      end
      wait_drained(20000);
      check_status_registers();

      // DR-8: smallest quanta with the largest packets, no bubble at round ends
      fresh_core(2048);
      set_qcfg(20, 1, 0, 0, 0, 0);
      set_qcfg(21, 1, 0, 0, 1, 0);
      set_qcfg(22, 1, 0, 3, 2, 0);
      set_qcfg(23, 1, 0, 3, 3, 0);
      void'(push_packet(20, 9216));
      void'(push_packet(21, 8000));
      void'(push_packet(22, 9216));
      void'(push_packet(23, 4100));
      void'(push_packet(20, 9216));
      void'(push_packet(22, 9000));
      void'(push_packet(23, 9216));
      preload();
      release_exact("dr8 preloaded", 20000);
      generator_defaults();
      for (int q = 20; q < 24; q++) begin
        gen_queues.push_back(q);
        gen_min_len[q] = 8000;
        gen_max_len[q] = 9216;
      end
      src_offer_pct = 100;
      pause_drive = 8'hff;
      gen_on = 1;
      wait_cycles(700);
      pause_drive = 8'h00;
      wait_cycles(200);
      start_window();
      wait_cycles(2000);
      win_on = 0;
      gen_on = 0;
      $display("dr8 streaming: out %0d%% over %0d cycles", percent(win_out, win_cycles), win_cycles);
      if (percent(win_out, win_cycles) < 100)
        fail($sformatf("DR-8: out rate %0d%% with 9216-byte quanta and packets", percent(win_out, win_cycles)));
      wait_drained(20000);

      // DR-12: a strict queue of one-cell packets takes the whole link
      fresh_core(2048);
      set_qcfg(2, 1, 1, 7, 2, 0);
      set_qcfg(3, 1, 0, 0, 3, 0);
      for (int k = 0; k < 4; k++)
        void'(push_packet(3, 9216));
      for (int k = 0; k < 300; k++)
        void'(push_packet(2, $urandom_range(64, 1)));
      preload();
      release_exact("dr12", 20000);

      // DR-16: class is queue through both tables
      fresh_core(2048);
      for (int p = 0; p < 8; p++)
        apb_write(pcp_addr(p), (num_queues - 1 - 3 * p) % num_queues);
      for (int d = 0; d < 64; d++)
        apb_write(dscp_addr(d), (d * 7 + 5) % num_queues);
      for (int k = 0; k < 60; k++) begin
        int q;
        q = $urandom_range(num_queues - 1, 0);
        void'(push_packet(q, $urandom_range(300, 1)));
      end
      preload();
      pause_drive = 8'h00;
      wait_drained(20000);
      check_queue_registers();
      check_status_registers();

      test_next_vl();
    endtask

    // Releases packets loaded behind pause and checks that the first
    // `count` grants to `queue` fall in consecutive cycles.
    task release_consecutive(string what, int queue, int count, bit exact);
      int seen;
      int others;
      longint first;
      longint last;
      grant_trace_queue.delete();
      grant_trace_cycle.delete();
      grant_trace_on = 1;
      if (exact) begin
        release_exact(what, 2000);
      end else begin
        pause_drive = 8'h00;
        wait_drained(2000);
      end
      grant_trace_on = 0;
      seen = 0;
      others = 0;
      first = -1;
      last = -1;
      foreach (grant_trace_queue[i]) begin
        if (seen < count && grant_trace_queue[i] == queue) begin
          if (seen == 0)
            first = grant_trace_cycle[i];
          last = grant_trace_cycle[i];
          seen++;
        end else if (seen > 0 && seen < count) begin
          others++;
        end
      end
      if (seen < count || last - first != count - 1)
        fail($sformatf("%s: queue %0d's %0d one-cell packets granted over %0d cycles with %0d other grants between, expected %0d consecutive cycles",
                       what, queue, seen, last - first + 1, others, count));
    endtask

    // A queue's next packet on another VL is eligible in the cycle after
    // its grant, with fewer than 288 credits on that VL.
    task test_next_vl();
      fresh_core(100000, 1);
      src_offer_pct = 100;
      set_qcfg(3, 1, 1, 7, 3, 0);
      set_qcfg(4, 1, 1, 0, 4, 0);
      manual_returns.push_back('{7, 200});
      manual_returns.push_back('{13, 200});
      for (int k = 0; k < 8; k++)
        manual_returns.push_back('{2, 255});
      wait_link_quiet();
      for (int k = 0; k < 8; k++)
        void'(push_packet(3, $urandom_range(64, 1), k % 2 ? 13 : 7));
      for (int k = 0; k < 4; k++)
        void'(push_packet(4, 640 - $urandom_range(63, 0), 2));
      preload();
      release_consecutive("next packet on another VL, strict level 7 over level 0", 3, 8, 1);

      // a lone queue alternating between two VLs
      for (int k = 0; k < 16; k++)
        void'(push_packet(3, $urandom_range(64, 1), k % 2 ? 7 : 13));
      preload();
      release_consecutive("next packet on another VL, lone queue", 3, 16, 0);
      check_status_registers();
      check_credit_registers();
    endtask

    // DR-1: one queue sends every length from 2 to 144 cells among backlogged
    // queues at full line rate.
    task test_dr1();
      int step;
      int sweep;
      longint sent_before;
      if (!$value$plusargs("dr1_step=%d", step))
        step = 1;
      fresh_core(2048);
      set_qcfg(0, 1, 1, 7, 0, 0);
      for (int q = 1; q < 5; q++)
        set_qcfg(q, 1, 0, q % 2, q, 0);
      generator_defaults();
      for (int q = 1; q < 5; q++) begin
        gen_queues.push_back(q);
        gen_max_len[q] = 2048;
      end
      gen_special_queue = 0;
      gen_special_every = 2;
      src_offer_pct = 100;
      pause_drive = 8'hff;
      gen_on = 1;
      wait_cycles(600);
      pause_drive = 8'h00;
      wait_cycles(100);
      for (int cells = 2; cells <= MAX_CELLS; cells += step)
        gen_special_lengths.push_back(cells * 64 - $urandom_range(63, 0));
      sweep = gen_special_lengths.size();
      sent_before = total_packets[0];
      start_window();
      while (total_packets[0] - sent_before < sweep && win_cycles < 40000)
        wait_cycles(1);
      win_on = 0;
      gen_on = 0;
      $display("dr1: out %0d%% in %0d%% over %0d cycles, queue 0 sent %0d of its %0d packets in the window", percent(win_out, win_cycles),
               percent(win_in, win_cycles), win_cycles, win_packets[0], sweep);
      if (percent(win_out, win_cycles) < 100)
        fail($sformatf("DR-1: out rate %0d%% with 2..144-cell packets", percent(win_out, win_cycles)));
      wait_drained(20000);
      check_status_registers();
    endtask

    // Shapers: exact tokens at RATE 0, long-run rate, and DR-4.
    task test_shaper();
      logic [31:0] value;
      longint expected;
      longint slack;

      // exact: two 600-byte packets fit a 1000-byte bucket, the third waits
      fresh_core(2048);
      apb_write(queue_addr(4, BURST), 1000);
      set_qcfg(4, 1, 0, 0, 4, 1);
      apb_expect(queue_addr(4, TOKENS), 1000, "TOKENS[4] after SHAPE_EN");
      void'(push_packet(4, 600));
      void'(push_packet(4, 600));
      void'(push_packet(4, 600));
      wait_cycles(300);
      if (total_packets[4] != 2)
        fail($sformatf("shaper with RATE 0 and BURST 1000 sent %0d of three 600-byte packets, expected 2", total_packets[4]));
      apb_expect(queue_addr(4, TOKENS), -200, "TOKENS[4] after two packets");
      apb_expect(queue_addr(4, PACKETS), 1, "PACKETS[4] behind the shaper");
      set_qcfg(4, 1, 0, 0, 4, 0);
      wait_drained(2000);
      apb_expect(queue_addr(4, TOKENS), 1000, "TOKENS[4] with SHAPE_EN 0");

      // rate: strict queue at 25% of the link under a full backlog
      fresh_core(2048);
      apb_write(queue_addr(5, RATE), 4096);
      apb_write(queue_addr(5, BURST), 4096);
      set_qcfg(5, 1, 1, 7, 5, 1);
      for (int q = 8; q < 13; q++)
        set_qcfg(q, 1, 0, 0, q - 8, 0);
      generator_defaults();
      gen_queues.push_back(5);
      gen_queues.push_back(5);
      gen_min_len[5] = 512;
      gen_max_len[5] = 512;
      for (int q = 8; q < 13; q++) begin
        gen_queues.push_back(q);
        gen_max_len[q] = 2000;
      end
      src_offer_pct = 100;
      gen_on = 1;
      wait_cycles(1500);
      start_window();
      wait_cycles(4000);
      win_on = 0;
      gen_on = 0;
      expected = 16 * win_cycles;
      slack = 4096 + 9216;
      $display("shaper: queue 5 sent %0d bytes in %0d cycles, expected %0d, out %0d%%", win_bytes[5], win_cycles, expected, percent(win_out, win_cycles));
      if (win_bytes[5] > expected + slack || win_bytes[5] < expected - slack)
        fail($sformatf("shaper at RATE 4096: %0d bytes in %0d cycles, expected %0d +- %0d", win_bytes[5], win_cycles, expected, slack));
      wait_drained(30000);

      // DR-4: a shaped queue with 4 KB packets among backlogged queues
      // The shaped queue has a priority of its own, whose in_stop the source
      // honours, so that its backlog stays below 300 cells.
      fresh_core(2048);
      apb_write(queue_addr(0, RATE), 1638);
      apb_write(queue_addr(0, BURST), 2048);
      apb_write(limit_addr(7), 300);
      set_qcfg(0, 1, 0, 0, 7, 1);
      for (int q = 1; q < num_queues; q++)
        if (q % 8 == 7)
          set_qcfg(q, 1, 0, 0, q % 7, 0);
      generator_defaults();
      for (int q = 0; q < num_queues; q++)
        gen_queues.push_back(q);
      for (int k = 0; k < 3; k++)
        gen_queues.push_back(0);
      gen_min_len[0] = 4096;
      gen_max_len[0] = 4096;
      gen_honor_stop = 1;
      gen_honor_mask = 8'h80;
      src_offer_pct = 100;
      pause_drive = 8'hff;
      gen_on = 1;
      wait_cycles(600);
      pause_drive = 8'h00;
      wait_cycles(200);
      start_window();
      wait_cycles(3000);
      win_on = 0;
      gen_on = 0;
      expected = (longint'(1638) * win_cycles) / 256;
      $display("dr4 shaper: out %0d%%, queue 0 sent %0d bytes, shaped allowance %0d", percent(win_out, win_cycles), win_bytes[0], expected);
      if (percent(win_out, win_cycles) < 100)
        fail($sformatf("DR-4: out rate %0d%% with a shaped queue of 4 KB packets", percent(win_out, win_cycles)));
      if (win_bytes[0] > expected + 2048 + 9216 + 4096)
        fail($sformatf("DR-4: shaped queue sent %0d bytes, allowance %0d", win_bytes[0], expected));
      apb_write(queue_addr(0, QCFG), 1);
      wait_drained(30000);
      check_status_registers();
    endtask

    // Credits, VL claims and pause: DR-3, DR-11, DR-13, overflow, return timing,
    // then the count of every VL.
    task test_credit();
      logic [31:0] value;
      longint packets_before[3];
      longint sent_before;

      // DR-3: one packet's credit on a VL shared by two queues
      fresh_core(100000, 1);
      set_qcfg(0, 1, 0, 0, 0, 0);
      set_qcfg(1, 1, 0, 0, 1, 0);
      for (int k = 0; k < 2; k++) begin
        void'(push_packet(0, 256, 3));
        void'(push_packet(1, 256, 3));
      end
      wait_source_empty(1000);
      wait_cycles(20);
      sent_before = out_packets;
      manual_returns.push_back('{3, 4});
      wait_cycles(60);
      if (out_packets - sent_before != 1)
        fail($sformatf("DR-3: %0d packets left on one packet's credit", out_packets - sent_before));
      apb_expect(credit_addr(3), 0, "CREDIT[3] after one packet");
      manual_returns.push_back('{3, 3});
      wait_cycles(60);
      if (out_packets - sent_before != 1)
        fail("DR-3: a packet left without its whole credit");
      manual_returns.push_back('{3, 1});
      wait_cycles(60);
      if (out_packets - sent_before != 2)
        fail("DR-3: second packet did not leave on its credit");
      manual_returns.push_back('{3, 8});
      wait_drained(2000);
      apb_expect(credit_addr(3), 0, "CREDIT[3] after four packets");

      // return to grant latency
      void'(push_packet(2, 64, 4));
      wait_source_empty(1000);
      wait_cycles(20);
      manual_returns.push_back('{4, 1});
      begin
        longint start;
        start = cycle;
        while (grant_count[2] == 0 && cycle - start < 100)
          wait_cycles(1);
        $display("credit return at edge %0d, grant pulse at cycle %0d", last_return_edge, last_grant_cycle);
        if (last_grant_cycle - last_return_edge > 5)
          fail($sformatf("grant %0d cycles after the only credit it needed was returned", last_grant_cycle - last_return_edge));
      end
      wait_drained(1000);

      // DR-11: the claim keeps small packets off a VL until a large strict one has its credit
      fresh_core(100000, 1);
      set_qcfg(0, 1, 1, 7, 0, 0);
      set_qcfg(1, 1, 0, 0, 1, 0);
      set_qcfg(2, 1, 0, 0, 2, 0);
      for (int k = 0; k < 10; k++) begin
        void'(push_packet(1, 64, 2));
        void'(push_packet(2, 40, 2));
      end
      void'(push_packet(0, 9216, 2));
      preload();
      packets_before[0] = total_packets[0];
      packets_before[1] = total_packets[1];
      packets_before[2] = total_packets[2];
      pause_drive = 8'h00;
      wait_cycles(10);
      claim_check = 1;
      claim_vl = 2;
      claim_queue = 0;
      for (int k = 0; k < 144; k++) begin
        manual_returns.push_back('{2, 1});
        manual_returns.push_back('{9, 1});
      end
      wait_cycles(600);
      if (total_packets[0] - packets_before[0] != 1 || total_packets[1] != packets_before[1] || total_packets[2] != packets_before[2])
        fail("DR-11: the strict 144-cell packet did not leave first on VL 2");
      claim_check = 0;
      for (int k = 0; k < 20; k++)
        manual_returns.push_back('{2, 1});
      wait_drained(2000);

      // claim released when the claimant is paused
      void'(push_packet(0, 9216, 2));
      void'(push_packet(1, 64, 2));
      void'(push_packet(2, 64, 2));
      packets_before[1] = total_packets[1];
      packets_before[2] = total_packets[2];
      wait_source_empty(1000);
      wait_cycles(30);
      pause_drive = 8'h01;
      wait_cycles(10);
      manual_returns.push_back('{2, 2});
      wait_cycles(60);
      if (total_packets[1] - packets_before[1] != 1 || total_packets[2] - packets_before[2] != 1)
        fail("claim of a paused queue was not released");
      pause_drive = 8'h00;
      manual_returns.push_back('{2, 144});
      wait_drained(2000);

      // DR-13: one class, two VLs, each packet charged to its own VL
      fresh_core(100000, 1);
      apb_write(sl_addr(1), 1);
      apb_write(sl_addr(2), 5);
      set_qcfg(6, 1, 0, 0, 6, 0);
      void'(push_packet(6, 190, 1));
      void'(push_packet(6, 100, 2));
      wait_source_empty(1000);
      manual_returns.push_back('{5, 5});
      wait_cycles(60);
      if (total_packets[6] != 0)
        fail("DR-13: a packet left without credit on its VL");
      apb_expect(credit_addr(5), 5, "CREDIT[5] with the head packet on VL 1");
      manual_returns.push_back('{1, 3});
      wait_drained(1000);
      apb_expect(credit_addr(1), 0, "CREDIT[1] after the VL 1 packet");
      apb_expect(credit_addr(5), 3, "CREDIT[5] after the VL 5 packet");

      // overflow saturates and is sticky until reset
      for (int k = 0; k < 33; k++)
        manual_returns.push_back('{9, 255});
      wait_cycles(60);
      apb_expect(credit_addr(9), CREDIT_MAX, "CREDIT[9] after overflow");
      apb_expect(REG_STATUS, 1, "STATUS after credit overflow");
      void'(push_packet(6, 640, 9));
      wait_drained(1000);
      apb_expect(credit_addr(9), CREDIT_MAX - 10, "CREDIT[9] after a packet");
      apb_expect(REG_STATUS, 1, "STATUS sticky");
      fresh_core(1024);
      apb_expect(REG_STATUS, 0, "STATUS after core reset");

      // pause under load: a paused priority stops within 3 cycles, others flow
      for (int q = 0; q < 8; q++)
        set_qcfg(q, 1, 0, q % 2, q, 0);
      generator_defaults();
      for (int q = 0; q < 8; q++) begin
        gen_queues.push_back(q);
        gen_max_len[q] = 3000;
      end
      src_offer_pct = 100;
      gen_on = 1;
      wait_cycles(500);
      // A queue with a complete packet waiting when the pause starts must be
      // granted within the window, which is longer than a DWRR round here.
      for (int k = 0; k < 4; k++) begin
        longint grants_before[8];
        bit waiting[8];
        logic [7:0] mask;
        mask = 8'(1 << $urandom_range(7, 0)) | 8'(1 << $urandom_range(7, 0));
        pause_drive = mask;
        wait_cycles(5);
        for (int q = 0; q < 8; q++) begin
          grants_before[q] = grant_count[q];
          waiting[q] = ungranted(q) > 0 && model.store[q][grants_open[q]].last_take < cycle - 8;
        end
        wait_cycles(1500);
        for (int q = 0; q < 8; q++)
          if (!mask[q] && waiting[q] && grant_count[q] == grants_before[q])
            fail($sformatf("queue %0d of an unpaused priority stalled while 0x%02x was paused", q, mask));
        pause_drive = 8'h00;
        wait_cycles(100);
      end
      gen_on = 0;
      wait_drained(30000);
      check_status_registers();
      check_credit_registers();

      for (int variant = 0; variant < 3; variant++)
        test_claim_per_vl(variant);
      test_claim_blocks();
      test_vl_credit();
    endtask

    // Each VL without a claim takes its own claimant. A queue holds VL 1's
    // claim for good, and queue 21 then waits for 8 blocks on VL 0 while
    // queue 22 receives a one-cell packet and VL 0 one block, ten times.
    // Queue 21 must claim VL 0 and leave after the eighth block. The owner
    // of VL 1 is queue 0, ranked above queue 21 (variant 0), queue 23,
    // ranked below it (variant 1), or queue 0 made credit-blocked in the
    // same cycle as queue 21 by the end of a pause (variant 2).
    task test_claim_per_vl(int variant);
      int owner;
      longint grants_21;
      longint grants_22;
      string what;
      owner = variant == 1 ? 23 : 0;
      what = $sformatf("VL claims, owner of VL 1 queue %0d", owner);
      if (variant == 2)
        what = {what, ", both blocked in one cycle"};
      fresh_core(100000, 1);
      src_offer_pct = 100;
      if (variant == 2)
        pause_drive = 8'hff;
      void'(push_packet(owner, 5 * 64, 1));
      wait_source_empty(1000);
      wait_cycles(20);
      void'(push_packet(21, 8 * 64 - $urandom_range(63, 0), 0));
      wait_source_empty(1000);
      wait_cycles(20);
      pause_drive = 8'h00;
      wait_cycles(20);
      grants_21 = grant_count[21];
      grants_22 = grant_count[22];
      claim_check = 1;
      claim_vl = 0;
      claim_queue = 21;
      for (int k = 1; k <= 10; k++) begin
        void'(push_packet(22, $urandom_range(64, 1), 0));
        wait_source_empty(100);
        manual_returns.push_back('{0, 1});
        wait_cycles(40);
        if (k == 7 && grant_count[21] != grants_21)
          fail($sformatf("%s: queue 21 granted its 8-cell packet after 7 blocks on VL 0", what));
        if (k == 8 && grant_count[21] == grants_21)
          fail($sformatf("%s: queue 21 not granted its 8-cell packet after 8 blocks on VL 0 (queue 22 sent %0d one-cell packets on VL 0)",
                         what, grant_count[22] - grants_22));
      end
      if (grant_count[22] - grants_22 != 2)
        fail($sformatf("%s: queue 22 sent %0d of its one-cell packets on the 10 blocks of VL 0, expected 2 after queue 21's packet",
                       what, grant_count[22] - grants_22));
      claim_check = 0;
      for (int k = 0; k < 16; k++)
        manual_returns.push_back('{0, 1});
      manual_returns.push_back('{1, 5});
      wait_drained(2000);
      check_status_registers();
    endtask

    // Claims between blocks of eight queues. Competitors in different blocks
    // become credit-blocked on four VLs in one cycle, at the end of a pause,
    // with no credit anywhere. Rank is decided by class across blocks on VL 2,
    // by queue id at a class tie across blocks on VLs 6 and 11, and inside the
    // top block on VL 1, where no lower block has a competitor. Each VL then
    // gets one block every 32 cycles. Its packets must leave in the order of
    // rank, each as soon as the blocks returned cover it, because the claim
    // passes to the next in rank once the claimant is granted. Packets shrink
    // down the rank, so a missing claim lets a lower queue leave first. The
    // step leaves room for the claimant's grant, behind up to three packets
    // of other VLs, and for the claim to move on before the next block.
    task test_claim_blocks();
      int top;
      int vls[4];
      int rank[4][4];                 // queues on each VL, highest rank first, -1 for none
      int cells[4][4];
      int row_of[64];
      int returned[4];
      int total[4];
      bit failed[4];

      top = num_queues - 8;
      vls = '{2, 6, 11, 1};
      rank[0] = '{top + 2, 3, 10, 5};                 // strict 1, ETS 5, ETS 5, ETS 2
      rank[1] = '{9, num_queues - 12, top + 5, -1};   // ETS 0
      rank[2] = '{14, top + 7, 6, -1};                // strict 4, strict 4, strict 2
      rank[3] = '{top + 3, top + 6, -1, -1};          // ETS 0
      fresh_core(100000, 1);
      src_offer_pct = 100;
      pause_drive = 8'hff;

      // classes
      set_qcfg(top + 2, 1, 1, 1, (top + 2) % 8, 0);
      set_qcfg(3, 1, 0, 5, 3, 0);
      set_qcfg(10, 1, 0, 5, 2, 0);
      set_qcfg(5, 1, 0, 2, 5, 0);
      set_qcfg(14, 1, 1, 4, 6, 0);
      set_qcfg(top + 7, 1, 1, 4, 7, 0);
      set_qcfg(6, 1, 1, 2, 6, 0);

      // one packet per competitor
      for (int q = 0; q < 64; q++)
        row_of[q] = -1;
      for (int row = 0; row < 4; row++) begin
        total[row] = 0;
        returned[row] = 0;
        failed[row] = 0;
        for (int p = 0; p < 4; p++) begin
          cells[row][p] = p < 2 ? 3 - p : 1;
          if (rank[row][p] >= 0) begin
            row_of[rank[row][p]] = row;
            total[row] += cells[row][p];
            void'(push_packet(rank[row][p], cells[row][p] * 64 - $urandom_range(63, 0), vls[row]));
          end
        end
      end
      wait_source_empty(1000);
      wait_cycles(20);

      // all blocked at once
      grant_trace_queue.delete();
      grant_trace_cycle.delete();
      grant_trace_on = 1;
      pause_drive = 8'h00;
      wait_cycles(40);

      // one block per VL and step
      for (int step = 0; step < 8; step++) begin
        for (int row = 0; row < 4; row++)
          if (returned[row] < total[row]) begin
            manual_returns.push_back('{vls[row], 1});
            returned[row]++;
          end
        wait_cycles(32);

        for (int row = 0; row < 4; row++) begin
          string sent;
          string expected;
          int covered;
          sent = "";
          expected = "";
          covered = 0;
          for (int p = 0; p < 4 && rank[row][p] >= 0; p++) begin
            covered += cells[row][p];
            if (covered <= returned[row])
              expected = {expected, $sformatf(" %0d", rank[row][p])};
          end
          foreach (grant_trace_queue[i])
            if (row_of[grant_trace_queue[i]] == row)
              sent = {sent, $sformatf(" %0d", grant_trace_queue[i])};
          if (sent != expected && !failed[row]) begin
            fail($sformatf("claims between blocks, VL %0d: after %0d blocks the grants were [%s ], expected [%s ]",
                           vls[row], returned[row], sent, expected));
            failed[row] = 1;
          end
        end
      end
      grant_trace_on = 0;
      foreach (grant_trace_queue[i])
        if (row_of[grant_trace_queue[i]] >= 0)
          $display("claims between blocks: queue %0d granted on VL %0d at cycle %0d", grant_trace_queue[i],
                   vls[row_of[grant_trace_queue[i]]], grant_trace_cycle[i]);

      wait_drained(2000);
      for (int row = 0; row < 4; row++)
        apb_expect(credit_addr(vls[row]), 0, $sformatf("CREDIT[%0d] after the claims between blocks", vls[row]));
      check_status_registers();
    endtask

    // Buffer full, link write buffer pressure, DR-15 and DR-6.
    task test_buffer();
      longint low_before;
      longint packets_before;
      int drops_before;
      logic [31:0] value;

      // buffer full: in_ready drops and recovers, nothing lost
      fresh_core(2048);
      for (int q = 0; q < 8; q++)
        set_qcfg(q, 1, 0, 0, q, 0);
      pause_drive = 8'hff;
      begin
        int cells;
        cells = 0;
        for (int k = 0; cells < 1300; k++) begin
          int length;
          length = $urandom_range(16 * 64, 64);
          void'(push_packet(k % 8, length));
          cells += (length + 63) / 64;
        end
      end
      begin
        int longest;
        int run;
        longest = 0;
        run = 0;
        for (int k = 0; k < 3000; k++) begin
          @(posedge clk);
          if (in_ready !== 1'b1 && (source.size() > 0)) begin
            run++;
            if (run > longest)
              longest = run;
          end else begin
            run = 0;
          end
        end
        apb_read(REG_FREE, value);
        $display("buffer full: in_ready low for %0d cycles, FREE_CELLS %0d, %0d cells still at the source", longest, value, source.size());
        if (longest < 500)
          fail("buffer full: in_ready did not stay low with the buffer full");
        if (value > MAX_CELLS)
          fail($sformatf("buffer full: FREE_CELLS %0d with the source blocked", value));
      end
      pause_drive = 8'h00;
      wait_drained(20000);
      check_status_registers();

      // sustained one-cell and short packets on many queues, which load the
      // link write buffer; in_ready may drop but nothing is lost
      fresh_core(2048);
      generator_defaults();
      for (int q = 0; q < num_queues; q++) begin
        gen_queues.push_back(q);
        gen_max_len[q] = q % 4 == 0 ? 2048 : 128;
      end
      src_offer_pct = 100;
      low_before = in_ready_low_cycles;
      pause_drive = 8'hf0;
      gen_on = 1;
      wait_cycles(400);
      pause_drive = 8'h0f;
      wait_cycles(400);
      pause_drive = 8'h00;
      wait_cycles(1500);
      gen_on = 0;
      $display("link write load, many queues: in_ready low for %0d cycles", in_ready_low_cycles - low_before);
      wait_drained(20000);
      check_status_registers();

      // one and two queues of short packets, enqueued while their own chain is chased
      for (int pattern = 1; pattern <= 2; pattern++) begin
        generator_defaults();
        for (int q = 0; q < pattern; q++) begin
          gen_queues.push_back(q);
          gen_max_len[q] = 64 * pattern;
        end
        low_before = in_ready_low_cycles;
        pause_drive = 8'hff;
        gen_on = 1;
        wait_cycles(300);
        pause_drive = 8'h00;
        wait_cycles(1500);
        gen_on = 0;
        $display("link write load, %0d queues: in_ready low for %0d cycles", pattern, in_ready_low_cycles - low_before);
        wait_drained(20000);
      end
      check_status_registers();

      // Shallow queues, filled and drained at line rate, so that each
      // refill reads a link written a few cycles before, which may still
      // wait in the link write buffer.
      for (int depth = 5; depth <= 10; depth++) begin
        int queues;
        int held;
        queues = 1 + depth % 3;
        generator_defaults();
        for (int q = 0; q < queues; q++) begin
          gen_queues.push_back(q);
          gen_max_len[q] = depth % 2 ? 64 : 128;
        end
        src_offer_pct = 100;
        pause_drive = 8'hff;
        gen_on = 1;
        held = 0;
        while (held < depth) begin
          wait_cycles(1);
          held = 0;
          for (int q = 0; q < queues; q++)
            held += model.cells_held(q);
        end
        pause_drive = 8'h00;
        wait_cycles(400);
        gen_on = 0;
        wait_drained(5000);
      end
      check_status_registers();

      // A full link write buffer in a bank that is being read. One strict
      // queue takes every fourth cell of a run of one-cell packets, and
      // twelve more queues first fill their lookahead and then take one of
      // those slots each as their tail. A writer that takes the banks in
      // turn from reset puts all of these in one bank, and each of the four
      // offsets gives another bank. While the strict queue is chased, each
      // of the twelve receives a cell, so link writes to the bank being
      // read wait in its buffer until it is full and ingress stalls. The
      // strict queue also receives a cell, after the first ahead of the
      // twelve, so that its chase reads a link whose write still waits in
      // entry ahead of that buffer. Every bank gets a read hit in each of
      // the entries 0 to 4, which are all that the stall lets fill.
      for (int run = 0; run < 20; run++) begin
        int offset;
        int ahead;
        int chase;
        int tails[$];
        int others[$];
        int prefill[$];
        offset = run % 4;
        ahead = run / 4;
        chase = 1 + offset;
        tails.delete();
        others.delete();
        prefill.delete();
        for (int q = 0; q < num_queues; q++)
          if (q != chase && tails.size() < 12)
            tails.push_back(q);
          else if (q != chase)
            others.push_back(q);
        foreach (tails[i])
          for (int k = 0; k < 4; k++)
            prefill.push_back(tails[i]);
        fresh_core(2048);
        set_qcfg(chase, 1, 1, 7, chase % 8, 0);
        pause_drive = 8'hff;
        for (int slot = 0; slot < 176; slot++) begin
          int q;
          if (slot % 4 == offset)
            q = slot / 4 >= 32 ? tails[slot / 4 - 32] : chase;
          else if (prefill.size() > 0)
            q = prefill.pop_front();
          else
            q = others[slot % others.size()];
          void'(push_packet(q, $urandom_range(64, 1)));
        end
        wait_source_empty(5000);
        wait_cycles(16);
        pause_drive = 8'h00;
        wait_cycles(4);
        foreach (tails[i]) begin
          if (i == ahead)
            void'(push_packet(chase, $urandom_range(64, 1)));
          void'(push_packet(tails[i], $urandom_range(64, 1)));
        end
        wait_drained(5000);
      end
      check_status_registers();

      // DR-15: a paused priority fills to its limit, the others flow
      fresh_core(2048);
      apb_write(limit_addr(3), 300);
      set_qcfg(3, 1, 0, 0, 3, 0);
      set_qcfg(11, 1, 0, 0, 3, 0);
      set_qcfg(0, 1, 0, 0, 0, 0);
      set_qcfg(5, 1, 0, 0, 5, 0);
      pause_drive = 8'h08;
      model.limit_slack[3] = 0;
      packets_before = total_packets[0];
      for (int k = 0; k < 20; k++) begin
        void'(push_packet(k % 2 ? 3 : 11, $urandom_range(3000, 1000)));
        void'(push_packet(0, $urandom_range(600, 1)));
      end
      wait_drained(20000, 0);
      begin
        int held;
        held = model.cells_held(3) + model.cells_held(11);
        $display("dr15: priority 3 holds %0d cells of its 300, %0d packets dropped", held, model.drop_count);
        if (held > 300)
          fail("bench: model let priority 3 pass its limit");
        if (model.drop_count == 0)
          fail("bench: DR-15 stimulus did not reach the limit");
        apb_expect(queue_addr(3, CELLS), model.cells_held(3), "CELLS[3] at the limit");
        apb_expect(queue_addr(11, CELLS), model.cells_held(11), "CELLS[11] at the limit");
        check_status_registers();
        if (in_stop !== {4'b0, held + 144 > 300, 3'b0})
          fail($sformatf("in_stop 0x%02x with priority 3 holding %0d of 300", in_stop, held));
        if (total_packets[0] - packets_before != 20)
          fail("DR-15: priority 0 did not flow past the paused priority");
      end

      // a disabled queue drops and counts its packets and keeps what it holds
      drops_before = model.drop_count;
      set_qcfg(5, 0, 0, 0, 5, 0);
      for (int k = 0; k < 3; k++)
        void'(push_packet(5, $urandom_range(1000, 1)));
      wait_source_empty(1000);
      wait_cycles(20);
      if (model.drop_count != drops_before + 3)
        fail("bench: disabled queue model");
      check_status_registers();

      // release, drain, then a source that honours in_stop has nothing dropped
      pause_drive = 8'h00;
      wait_drained(20000);
      if (in_stop !== 8'h00)
        fail($sformatf("in_stop 0x%02x with the buffer empty", in_stop));
      pause_drive = 8'h08;
      drops_before = model.drop_count;
      generator_defaults();
      gen_queues.push_back(3);
      gen_queues.push_back(11);
      gen_queues.push_back(0);
      gen_honor_stop = 1;
      src_offer_pct = 100;
      gen_on = 1;
      wait_cycles(1500);
      gen_on = 0;
      wait_drained(20000, 0);
      if (model.drop_count != drops_before)
        fail($sformatf("DR-15: %0d packets dropped although the source honoured in_stop", model.drop_count - drops_before));
      check_status_registers();
      pause_drive = 8'h00;
      model.limit_slack[3] = LIMIT_SLACK;
      wait_drained(20000);

      // DR-6: a one-cell packet granted while the next packet of its queue is enqueued
      fresh_core(2048);
      set_qcfg(7, 1, 0, 0, 7, 0);
      dr6_queue = 7;
      dr6_grant = -100;
      for (int offset = -4; offset <= 10; offset++) begin
        longint release_cycle;
        pause_drive = 8'h80;
        void'(push_packet(7, $urandom_range(64, 1)));
        wait_source_empty(100);
        wait_cycles(16);
        src_offer_pct = 100;
        if (offset < 0) begin
          wait_cycles(-offset);
          void'(push_packet(7, $urandom_range(64, 1)));
          void'(push_packet(7, $urandom_range(300, 1)));
          wait_cycles(-offset);
          pause_drive = 8'h00;
        end else begin
          pause_drive = 8'h00;
          wait_cycles(offset);
          void'(push_packet(7, $urandom_range(64, 1)));
          void'(push_packet(7, $urandom_range(300, 1)));
        end
        wait_drained(1000);
      end
      dr6_queue = -1;
      check_status_registers();

      test_prio_move();
      test_prio_every_queue();
      test_stop_timing();
      test_stop_window();
      test_stop_release();
    endtask

    // Checks in_stop[p] against PRIO_LIMIT[p] on both sides of the expected
    // occupancy, which pins the count exactly.
    task expect_occupancy(int prio, int cells, string what);
      for (int limit = cells + MAX_CELLS - 1; limit <= cells + MAX_CELLS; limit++) begin
        apb_write(limit_addr(prio), limit);
        wait_cycles(4);
        if (in_stop[prio] !== (cells + MAX_CELLS > limit))
          fail($sformatf("%s: in_stop[%0d] %b with PRIO_LIMIT[%0d] %0d, expected %b for %0d cells held by priority %0d",
                         what, prio, in_stop[prio], prio, limit, cells + MAX_CELLS > limit, cells, prio));
      end
    endtask

    // Occupancy after a PRIO change. Queue 10 moves from priority 2 to 6
    // with 44 cells, and queue 14 holds 100 cells of priority 6 behind its
    // disable. Until queue 10 drains, its new packets count against the
    // occupancy, limit and in_stop of priority 2, while its pause bit is
    // already that of priority 6. Once it has drained, both occupancies are
    // exact again and its next packet counts under priority 6.
    task test_prio_move();
      logic [31:0] drops_before;
      logic [31:0] drops;
      logic [31:0] cells;
      int stored;
      fresh_core(2048);
      src_offer_pct = 100;
      pause_drive = 8'hff;
      void'(push_packet(14, 50 * 64));
      void'(push_packet(14, 50 * 64 - 17));
      for (int k = 0; k < 4; k++)
        void'(push_packet(10, 11 * 64 - $urandom_range(63, 0)));
      wait_source_empty(1000);
      wait_cycles(16);
      set_qcfg(14, 0, 0, 0, 6, 0);
      set_qcfg(10, 1, 0, 0, 6, 0);
      expect_occupancy(2, 44, "priority 2 after queue 10 moved to priority 6 with 44 cells");
      expect_occupancy(6, 100, "priority 6 after queue 10 moved to it with 44 cells");

      // new packets of the moved queue count under priority 2
      void'(push_packet(10, 7 * 64 - 30));
      wait_source_empty(1000);
      wait_cycles(16);
      expect_occupancy(2, 51, "priority 2 after a 7-cell packet to queue 10, moved to priority 6 with 44 cells");
      expect_occupancy(6, 100, "priority 6 after a 7-cell packet to queue 10, moved to it with 44 cells");

      // and are checked against the limit of priority 2
      model.limit_slack[2] = 0;
      model.limit_slack[6] = 0;
      apb_write(limit_addr(2), 51 + 6);
      apb_write(limit_addr(6), BUFFER_CELLS);
      apb_read(REG_DROP, drops_before);
      void'(push_packet(10, 7 * 64));
      wait_source_empty(1000);
      wait_cycles(16);
      apb_read(REG_DROP, drops);
      apb_read(queue_addr(10, CELLS), cells);
      if (drops != drops_before + 1 || cells != 51)
        fail($sformatf("PRIO change: a 7-cell packet to queue 10 with 51 cells of priority 2 held and PRIO_LIMIT[2] 57 gives DROP_COUNT +%0d and CELLS[10] %0d, expected +1 and 51",
                       drops - drops_before, cells));
      apb_write(limit_addr(2), BUFFER_CELLS);
      apb_write(limit_addr(6), 100 + 6);
      drops_before = drops;
      void'(push_packet(10, 7 * 64));
      wait_source_empty(1000);
      wait_cycles(16);
      apb_read(REG_DROP, drops);
      apb_read(queue_addr(10, CELLS), cells);
      if (drops != drops_before || cells != 58)
        fail($sformatf("PRIO change: a 7-cell packet to queue 10 with 100 cells of priority 6 held and PRIO_LIMIT[6] 106 gives DROP_COUNT +%0d and CELLS[10] %0d, expected +0 and 58",
                       drops - drops_before, cells));
      apb_write(limit_addr(6), BUFFER_CELLS);
      model.limit_slack[2] = LIMIT_SLACK;
      model.limit_slack[6] = LIMIT_SLACK;
      check_status_registers();

      // the pause bit of priority 6 holds queue 10, that of priority 2 does not
      idle_mask_queue = 10;
      pause_drive = 8'h40;
      wait_cycles(100);
      idle_mask_queue = -1;
      pause_drive = 8'h04;
      wait_drained(2000, 0);
      apb_expect(REG_FREE, BUFFER_CELLS - 100, "FREE_CELLS after queue 10 drained under its new priority");
      apb_expect(queue_addr(10, CELLS), 0, "CELLS[10] after it drained");
      expect_occupancy(2, 0, "priority 2 after queue 10 moved to priority 6 with 44 cells and drained");
      expect_occupancy(6, 100, "priority 6 after queue 10 moved in with 44 cells and drained");

      // drained, queue 10 counts under priority 6
      pause_drive = 8'h44;
      void'(push_packet(10, 5 * 64));
      wait_source_empty(1000);
      wait_cycles(16);
      expect_occupancy(6, 105, "priority 6 after a 5-cell packet to queue 10, drained after its move to priority 6");
      expect_occupancy(2, 0, "priority 2 after a 5-cell packet to queue 10, drained after its move to priority 6");
      pause_drive = 8'h04;
      wait_drained(2000, 0);

      // a full-size packet at the limit of 144 is stored
      apb_write(limit_addr(2), MAX_CELLS);
      apb_write(limit_addr(6), BUFFER_CELLS);
      apb_read(REG_DROP, drops_before);
      void'(push_packet(2, MAX_LENGTH));
      wait_source_empty(1000);
      wait_cycles(16);
      apb_read(REG_DROP, drops);
      apb_read(queue_addr(2, CELLS), cells);
      stored = model.store[2].size();
      if (drops != drops_before || cells != MAX_CELLS) begin
        fail($sformatf("PRIO change: a 144-cell packet to queue 2 with priority 2 empty and PRIO_LIMIT[2] 144 gives DROP_COUNT +%0d and CELLS[2] %0d, expected +0 and 144",
                       drops - drops_before, cells));
        if (drops == drops_before + 1 && cells == 0 && stored == 1) begin
          model.packet_gone(model.store[2][0], 1);
          model.drop_count++;
          void'(model.store[2].pop_front());
        end
      end
      pause_drive = 8'h00;
      wait_drained(2000, 0);
      set_qcfg(14, 1, 0, 0, 6, 0);
      wait_drained(2000);
      check_status_registers();
    endtask

    task expect_stop(logic [7:0] expected, string what);
      if (in_stop !== expected)
        fail($sformatf("%s: in_stop 0x%02x, expected 0x%02x", what, in_stop, expected));
    endtask

    // Counted priority of every queue. With every PRIO_LIMIT at 4 + 143,
    // in_stop[p] is 1 while priority p holds four cells or more. Each queue
    // takes PRIO old while empty and counts its next packet under it at once.
    // It then moves to PRIO new while it holds cells, and a further packet
    // still counts under old while the pause bit of new holds the queue.
    // Once it has drained, neither priority holds a cell, and its next packet
    // counts under new.
    task test_prio_every_queue();
      int cells;
      cells = 4;
      fresh_core(2048);
      src_offer_pct = 100;
      for (int p = 0; p < 8; p++)
        apb_write(limit_addr(p), cells + MAX_CELLS - 1);

      for (int q = 0; q < num_queues; q++) begin
        int old_prio;
        int new_prio;
        old_prio = (q + 1) % 8;
        new_prio = (old_prio + 1 + (q / 8 + 3) % 7) % 8;

        // PRIO changed while empty
        pause_drive = 8'hff;
        set_qcfg(q, 1, 0, 0, old_prio, 0);
        void'(push_packet(q, cells * 64 - $urandom_range(63, 0)));
        wait_source_empty(1000);
        wait_cycles(16);
        expect_stop(8'(1 << old_prio), $sformatf("queue %0d given PRIO %0d while empty, %0d cells", q, old_prio, cells));

        // PRIO changed while holding cells
        set_qcfg(q, 1, 0, 0, new_prio, 0);
        wait_cycles(8);
        expect_stop(8'(1 << old_prio), $sformatf("queue %0d moved from PRIO %0d to %0d with %0d cells", q, old_prio, new_prio, cells));

        // new packet under the former priority
        idle_mask_queue = q;
        pause_drive = 8'(1 << new_prio);
        void'(push_packet(q, cells * 64 - $urandom_range(63, 0)));
        wait_source_empty(1000);
        wait_cycles(16);
        expect_stop(8'(1 << old_prio), $sformatf("queue %0d moved from PRIO %0d to %0d with %0d cells, then given %0d more", q, old_prio, new_prio, cells, cells));
        idle_mask_queue = -1;

        // drained, then counted under the new priority
        pause_drive = 8'h00;
        wait_drained(2000);
        expect_stop(8'h00, $sformatf("queue %0d drained after its move from PRIO %0d to %0d", q, old_prio, new_prio));
        pause_drive = 8'hff;
        void'(push_packet(q, cells * 64 - $urandom_range(63, 0)));
        wait_source_empty(1000);
        wait_cycles(16);
        expect_stop(8'(1 << new_prio), $sformatf("queue %0d drained after its move from PRIO %0d to %0d, then given %0d cells", q, old_prio, new_prio, cells));
        pause_drive = 8'h00;
        wait_drained(2000);
        expect_stop(8'h00, $sformatf("queue %0d drained under PRIO %0d", q, new_prio));
      end
      check_status_registers();
    endtask

    // in_stop counts a sop from the cycle after it is taken. Priority 3
    // holds 250 - 144 cells, and a one-cell sop for it is taken in cycle t.
    // A source that honours in_stop then offers a 144-cell packet for
    // priority 3 in t+1, t+2 or t+3, which must wait.
    task test_stop_timing();
      logic [31:0] drops_before;
      logic [31:0] drops;
      fresh_core(2048);
      src_offer_pct = 100;
      apb_write(limit_addr(3), 250);
      for (int spacing = 1; spacing <= 3; spacing++) begin
        int first;
        pause_drive = 8'hff;
        void'(push_packet(3, 64 * 64));
        void'(push_packet(3, 42 * 64 - $urandom_range(63, 0)));
        wait_source_empty(1000);
        wait_cycles(16);
        if (in_stop[3] !== 1'b0)
          fail($sformatf("in_stop[3] %b with 106 cells held of PRIO_LIMIT[3] 250", in_stop[3]));
        apb_read(REG_DROP, drops_before);
        src_honor_stop = 1;
        watch_take = -1;
        watch_uid = push_packet(11, $urandom_range(64, 1));
        push_gap(spacing - 1);
        void'(push_packet(3, MAX_LENGTH));
        for (int k = 0; k < 40 && (watch_take < 0 || cycle < watch_take + 4); k++)
          wait_cycles(1);
        if (watch_take < 0) begin
          fail("in_stop timing: the one-cell sop for priority 3 was not taken");
        end else begin
          first = 0;
          for (int k = 3; k >= 1; k--)
            if (stop_hist[(watch_take + k) % 64][3] !== 1'b1)
              first = k;
          if (first > 0)
            fail($sformatf("in_stop[3] 0 in cycle t+%0d after a sop took priority 3 to 107 of PRIO_LIMIT[3] 250 in cycle t (history t+1..t+3: %b%b%b)",
                           first, stop_hist[(watch_take + 1) % 64][3], stop_hist[(watch_take + 2) % 64][3], stop_hist[(watch_take + 3) % 64][3]));
        end
        wait_cycles(MAX_CELLS);
        apb_read(REG_DROP, drops);
        if (drops != drops_before)
          fail($sformatf("in_stop timing: a 144-cell packet offered in cycle t+%0d by a source that honours in_stop was discarded (DROP_COUNT %0d, was %0d)",
                         spacing, drops, drops_before));
        pause_drive = 8'h00;
        wait_drained(20000);
        src_honor_stop = 0;
        watch_uid = -1;
        check_status_registers();
      end
    endtask

    // While a sop just taken has no known priority, in_stop counts it
    // against every priority. Priority 5 holds 30 cells under a limit of
    // 30 + 144 + 19, so only a sop of 20 cells or more for priority 3 raises
    // in_stop[5], in the cycle after its take and in each cycle in which it
    // then waits in the input register.
    task test_stop_window();
      int lengths[4];
      longint take;
      longint ready;
      fresh_core(2048);
      src_offer_pct = 100;
      pause_drive = 8'h28;
      void'(push_packet(5, 30 * 64 - 5));
      wait_source_empty(1000);
      wait_cycles(16);
      apb_write(limit_addr(5), 30 + MAX_CELLS + 19);
      wait_cycles(4);
      if (in_stop[5] !== 1'b0)
        fail($sformatf("in_stop[5] %b with 30 cells held of PRIO_LIMIT[5] %0d", in_stop[5], 30 + MAX_CELLS + 19));

      // a sop that moves on at once
      lengths = '{19 * 64, 19 * 64 + 1, 20 * 64, MAX_LENGTH};
      foreach (lengths[i]) begin
        int cells;
        bit expected;
        cells = (lengths[i] + 63) / 64;
        expected = cells >= 20;
        watch_take = -1;
        watch_uid = push_packet(3, lengths[i]);
        for (int k = 0; k < 100 && (watch_take < 0 || cycle < watch_take + 5); k++)
          wait_cycles(1);
        take = watch_take;
        if (take < 0) begin
          fail("in_stop window: the sop for priority 3 was not taken");
        end else begin
          if (ready_hist[(take + 1) % 64] !== 1'b1)
            fail("in_stop window: in_ready low in the cycle after a sop was taken by an idle writer");
          for (int k = 0; k <= 5; k++)
            if (stop_hist[(take + k) % 64][5] !== (k == 1 && expected))
              fail($sformatf("in_stop window: in_stop[5] %b in cycle t+%0d after a %0d-cell sop for priority 3 was taken in cycle t, expected %b",
                             stop_hist[(take + k) % 64][5], k, cells, k == 1 && expected));
        end
        wait_source_empty(1000);
        wait_cycles(8);
      end

      // A sop that waits in the input register. The first packet is cut
      // short by the next sop after one cell, and the sop of the third is
      // taken while the writer pads the first.
      watch_uid = -1;
      void'(push_packet(3, 10 * 64, -1, SHAPE_SOP_EARLY, 1));
      void'(push_packet(3, 2 * 64));
      watch_take = -1;
      watch_uid = push_packet(3, 20 * 64 - 3);
      ready = -1;
      for (int k = 0; k < 100 && ready < 0; k++) begin
        wait_cycles(1);
        if (watch_take >= 0 && cycle > watch_take + 1 && ready_hist[cycle % 64] === 1'b1)
          ready = cycle;
      end
      take = watch_take;
      if (take < 0 || ready < 0) begin
        fail("in_stop window: the sop for priority 3 was not taken, or in_ready did not rise after it");
      end else begin
        wait_cycles(4);
        $display("in_stop window: sop taken in cycle t waits until in_ready rises in t+%0d; in_stop[5] from t to t+%0d: %s",
                 ready - take, ready - take + 2, stop_string(5, take, ready + 2));
        if (ready - take < 3)
          fail($sformatf("bench: the sop waited %0d cycles, the stimulus is meant to hold it in the input register", ready - take - 1));
        for (longint c = take; c <= ready + 2; c++)
          if (stop_hist[c % 64][5] !== (c > take && c < ready))
            fail($sformatf("in_stop window: in_stop[5] %b in cycle t+%0d, a 20-cell sop for priority 3 was taken in cycle t and in_ready rose in t+%0d",
                           stop_hist[c % 64][5], c - take, ready - take));
      end
      watch_uid = -1;

      pause_drive = 8'h00;
      wait_drained(5000);
      check_status_registers();
    endtask

    function string stop_string(int prio, longint first, longint last);
      string text;
      text = "";
      for (longint c = first; c <= last; c++)
        text = {text, stop_hist[c % 64][prio] === 1'b1 ? "1" : stop_hist[c % 64][prio] === 1'b0 ? "0" : "x"};
      return text;
    endfunction

    // A cell leaves the occupancy in the cycle after it leaves on eg_*, so
    // in_stop falls one cycle after the cell that takes the occupancy back
    // to the threshold. Queue 2 holds 65 cells of priority 2, and
    // PRIO_LIMIT[2] makes its first, a middle, the last and a cell of its
    // third packet that cell in turn.
    task test_stop_release();
      int lengths[3];
      int picks[4];
      int held;
      fresh_core(2048);
      src_offer_pct = 100;
      lengths = '{20 * 64, 15 * 64 - 9, 30 * 64 - 40};
      held = 65;
      picks = '{0, 9, 19, 47};
      foreach (picks[i]) begin
        int limit;
        longint leave;
        pause_drive = 8'h04;
        foreach (lengths[j])
          void'(push_packet(2, lengths[j]));
        wait_source_empty(1000);
        wait_cycles(16);
        limit = held + MAX_CELLS - 1 - picks[i];
        apb_write(limit_addr(2), limit);
        wait_cycles(4);
        if (in_stop[2] !== 1'b1)
          fail($sformatf("in_stop[2] %b with %0d cells held of PRIO_LIMIT[2] %0d", in_stop[2], held, limit));
        release_cycles.delete();
        release_queue = 2;
        pause_drive = 8'h00;
        for (int k = 0; k < 500 && (release_cycles.size() <= picks[i] || cycle < release_cycles[picks[i]] + 3); k++)
          wait_cycles(1);
        release_queue = -1;
        if (release_cycles.size() <= picks[i]) begin
          fail($sformatf("in_stop release: only %0d cells of queue 2 left", release_cycles.size()));
        end else begin
          leave = release_cycles[picks[i]];
          $display("in_stop release: cell %0d of priority 2 leaves on eg_* in cycle e; in_stop[2] from e-2 to e+2: %s",
                   picks[i], stop_string(2, leave - 2, leave + 2));
          for (longint c = leave - 2; c <= leave + 2; c++)
            if (stop_hist[c % 64][2] !== (c <= leave))
              fail($sformatf("in_stop release: in_stop[2] %b in cycle e%s%0d, where cell %0d of %0d held by priority 2 leaves on eg_* in cycle e and PRIO_LIMIT[2] is %0d",
                             stop_hist[c % 64][2], c < leave ? "-" : "+", c < leave ? leave - c : c - leave, picks[i], held, limit));
        end
        wait_drained(2000);
        apb_write(limit_addr(2), BUFFER_CELLS);
      end
      check_status_registers();
    endtask

    // Register map, ingress repair, configuration during traffic and DR-4 disable.
    task test_registers();
      logic [31:0] value;
      longint packets_before;
      int q;

      fresh_core(1024);
      link_hold_after_reset = 0;

      // reset values
      begin
        eqs_ref fresh;
        fresh = new(num_queues);
        apb_expect(REG_ID, ID_BASE + num_queues, "ID");
        apb_expect(REG_STATUS, 0, "STATUS");
        apb_expect(REG_DROP, 0, "DROP_COUNT");
        apb_expect(REG_MISMATCH, 0, "MISMATCH_COUNT");
        apb_expect(REG_FREE, 1024, "FREE_CELLS");
        for (int p = 0; p < 8; p++) begin
          apb_expect(pcp_addr(p), p, "PCP_CLASS reset");
          apb_expect(limit_addr(p), 1024, "PRIO_LIMIT reset");
          apb_expect(group_addr(p), 9216, "GROUP_QUANTUM reset");
        end
        for (int s = 0; s < 16; s++)
          apb_expect(sl_addr(s), s, "SL_VL reset");
        for (int d = num_queues; d < 64; d++)
          apb_expect(dscp_addr(d), d / 8, "DSCP_CLASS reset");
        for (int i = 0; i < num_queues; i++) begin
          apb_expect(queue_addr(i, QCFG), 1 + ((i % 8) << 5), "QCFG reset");
          apb_expect(queue_addr(i, QUANTUM), 9216, "QUANTUM reset");
          apb_expect(queue_addr(i, RATE), 0, "RATE reset");
          apb_expect(queue_addr(i, BURST), 9216, "BURST reset");
          apb_expect(queue_addr(i, CELLS), 0, "CELLS reset");
          apb_expect(queue_addr(i, PACKETS), 0, "PACKETS reset");
          apb_expect(queue_addr(i, TOKENS), 9216, "TOKENS reset");
          apb_expect(queue_addr(i, DEFICIT), 0, "DEFICIT reset");
        end
      end

      // unmapped addresses read 0 with pslverr; writes there do nothing
      begin
        logic [11:0] holes[$];
        holes = '{12'h014, 12'h03C, 12'h060, 12'h07C, 12'h140, 12'h1FC, 12'h300, 12'h3FC,
                  12'h002, 12'h041, 12'h403, 12'hFFC, 12'hFFF};
        holes.push_back(queue_addr(num_queues, 0));
        holes.push_back(queue_addr(num_queues, 28));
        holes.push_back(12'h400 + 12'(32 * num_queues) + 12'h104);
        foreach (holes[i]) begin
          apb_read(holes[i], value);
          apb_write(holes[i], 32'hffff_ffff);
        end
        for (int k = 0; k < 24; k++) begin
          logic [11:0] addr;
          addr = 12'($urandom_range(4095, 12'h400 + 32 * num_queues)) & 12'hffc;
          apb_read(addr, value);
        end
      end

      // read-only registers refuse writes
      apb_write(REG_ID, 0);
      apb_write(REG_STATUS, 1);
      apb_write(REG_DROP, 5);
      apb_write(REG_MISMATCH, 5);
      apb_write(REG_FREE, 5);
      apb_write(credit_addr(3), 100);
      for (int off = CELLS; off <= DEFICIT; off += 4)
        apb_write(queue_addr(num_queues - 1, off), 7);
      apb_expect(REG_ID, ID_BASE + num_queues, "ID after write");
      apb_expect(REG_FREE, 1024, "FREE_CELLS after write");

      // writable registers: values in range, out of range, partial strobes
      for (int k = 0; k < 8; k++) begin
        apb_write(pcp_addr(k), $urandom_range(num_queues - 1, 0));
        apb_write(pcp_addr(k), num_queues + k);
        apb_write_strb(pcp_addr(k), 1, 4'b0001);
        apb_write(limit_addr(k), $urandom_range(1024, 0));
        apb_write(limit_addr(k), 1025 + k);
        apb_write(group_addr(k), $urandom_range(65535, 9216));
        apb_write(group_addr(k), $urandom_range(9215, 0));
        apb_write_strb(group_addr(k), 20000, 4'b0011);
      end
      for (int s = 0; s < 16; s++) begin
        apb_write(sl_addr(s), $urandom_range(15, 0));
        apb_write_strb(sl_addr(s), 1, 4'b1110);
      end
      for (int d = 0; d < 64; d++)
        apb_write(dscp_addr(d), $urandom_range(num_queues - 1, 0));
      apb_write(dscp_addr(9), num_queues);
      apb_write(dscp_addr(10), 63);
      for (int i = 0; i < num_queues; i++) begin
        apb_write(queue_addr(i, QCFG), $urandom_range(511, 0));
        apb_write_strb(queue_addr(i, QCFG), 0, 4'b0111);
        apb_write(queue_addr(i, QUANTUM), $urandom_range(65535, 9216));
        apb_write(queue_addr(i, QUANTUM), 9215);
        apb_write(queue_addr(i, RATE), $urandom_range(65535, 0));
        apb_write(queue_addr(i, BURST), $urandom_range(65535, 0));
        apb_write_strb(queue_addr(i, BURST), 0, 4'b0000);
      end
      for (int p = 0; p < 8; p++) begin
        apb_read(pcp_addr(p), value);
        apb_read(limit_addr(p), value);
        apb_read(group_addr(p), value);
      end
      for (int s = 0; s < 16; s++)
        apb_read(sl_addr(s), value);
      for (int d = 0; d < 64; d++)
        apb_read(dscp_addr(d), value);
      for (int i = 0; i < num_queues; i++)
        for (int off = QCFG; off <= BURST; off += 4)
          apb_read(queue_addr(i, off), value);

      // ingress repairs and discards
      fresh_core(1024);
      set_qcfg(1, 1, 0, 0, 1, 0);
      void'(push_packet(1, 300, -1, SHAPE_EOP_EARLY, 2));
      void'(push_packet(1, 640, -1, SHAPE_SOP_EARLY, 4));
      void'(push_packet(1, 200, -1, SHAPE_GOOD));
      void'(push_packet(1, 130, -1, SHAPE_EXTRA, 3));
      void'(push_packet(1, 64, -1, SHAPE_NO_EOP));
      push_stray();
      void'(push_packet(1, 9216, -1, SHAPE_EOP_EARLY, 1));
      void'(push_packet(1, 0));
      void'(push_packet(1, 9217));
      void'(push_packet(1, 9216));
      void'(push_packet(1, 1));
      void'(push_packet(1, 65, -1, SHAPE_EOP_EARLY, 1));
      wait_drained(5000);
      $display("repairs: MISMATCH_COUNT %0d, DROP_COUNT %0d expected", model.mismatch_count, model.drop_count);
      check_status_registers();

      // configuration changes and reads during traffic
      fresh_core(1024);
      generator_defaults();
      for (int i = 0; i < num_queues; i++)
        gen_queues.push_back(i);
      src_offer_pct = 90;
      gen_on = 1;
      wait_cycles(300);
      for (int k = 0; k < 40; k++) begin
        q = $urandom_range(num_queues - 1, 0);
        case ($urandom_range(6, 0))
          0: apb_write(queue_addr(q, QUANTUM), $urandom_range(65535, 9216));
          1: apb_write(group_addr($urandom_range(7, 0)), $urandom_range(65535, 9216));
          2: apb_write(queue_addr(q, QCFG), {23'd0, 1'b0, 3'(model.q_prio[q]), 3'($urandom_range(7, 0)), 1'($urandom_range(1, 0)), 1'b1});
          3: apb_write(queue_addr(q, RATE), $urandom);
          4: apb_read(queue_addr(q, CELLS), value);
          5: apb_read(REG_FREE, value);
          default: apb_read(credit_addr($urandom_range(15, 0)), value);
        endcase
      end
      for (int i = 0; i < num_queues; i++)
        apb_read(queue_addr(i, QCFG), value);
      gen_on = 0;
      wait_drained(30000);
      check_status_registers();

      // DR-4: disable of a locked queue mid-packet
      fresh_core(2048);
      set_qcfg(2, 1, 0, 0, 2, 0);
      set_qcfg(3, 1, 0, 0, 3, 0);
      void'(push_packet(2, 9216));
      void'(push_packet(2, 5000));
      void'(push_packet(2, 64));
      for (int k = 0; k < 6; k++)
        void'(push_packet(3, 2000));
      packets_before = total_packets[3];
      preload();
      pause_drive = 8'h00;
      while (grant_count[2] == 0)
        wait_cycles(1);
      fork
        set_qcfg(2, 0, 0, 0, 2, 0);
        begin
          wait_cycles(20);
          if (!eg_active)
            fail("DR-4: queue 2's packet is not being sent when its disable is written");
        end
      join
      idle_mask_queue = 2;
      wait_drained(5000, 0);
      idle_mask_queue = -1;
      if (total_packets[3] - packets_before != 6)
        fail("DR-4: other queue did not flow after the disable");
      if (model.store[2].size() != 2)
        fail($sformatf("DR-4: disabled queue 2 holds %0d packets, expected 2", model.store[2].size()));
      apb_expect(queue_addr(2, PACKETS), 2, "PACKETS[2] while disabled");
      set_qcfg(2, 1, 0, 0, 2, 0);
      wait_drained(5000);
      check_status_registers();
    endtask

    // Length of a packet whose charge, refilled by an odd RATE from a BURST
    // of 0, passes through -residue/256 bytes on its last step below zero.
    function int landing_length(int rate, int residue);
      int inverse;
      int length;
      inverse = 1;
      while ((256 * inverse) % rate != 1)
        inverse++;
      length = (residue * inverse) % rate;
      if (length == 0)
        length = rate;
      while (256 * length < 2 * rate)
        length += rate;
      return length;
    endfunction

    function void landing_lengths(int rate, ref int lengths[$]);
      int residues[$];
      residues = '{1, rate - 1, 2, rate - 2, 3, rate / 2, 4, rate - 4, 7, 15, 31};
      lengths.delete();
      foreach (residues[i])
        if (residues[i] > 0 && residues[i] < rate)
          lengths.push_back(landing_length(rate, residues[i]));
      // the count left by the last packet is seen only by a grant after it
      lengths.push_back(1);
    endfunction

    // One queue alone with its shaper, its packets loaded behind pause. The
    // token count is followed cycle by cycle from BURST, and every grant is
    // checked against it in both directions.
    task shaper_alone(int queue, int rate, int burst, int lengths[$]);
      shape_queue = -1;
      pause_drive = 8'hff;
      set_qcfg(queue, 1, 0, 0, queue % 8, 0);
      apb_write(queue_addr(queue, RATE), rate);
      apb_write(queue_addr(queue, BURST), burst);
      set_qcfg(queue, 1, 0, 0, queue % 8, 1);
      foreach (lengths[i])
        void'(push_packet(queue, lengths[i]));
      wait_source_empty(5000);
      wait_cycles(16);
      shape_rate = rate;
      shape_burst = burst;
      shape_tokens = longint'(burst) * 256;
      shape_charge = 0;
      shape_next = -1;
      shape_grants = 0;
      shape_queue = queue;
      pause_drive = 8'h00;
    endtask

    // Exact token arithmetic for every queue: a BURST of 0 puts the clamp at
    // the point where the queue starts to conform, and the landing lengths
    // pass that point with every small residue, at a slow and a fast RATE.
    // RATE 0 then checks the count left after the charges.
    task test_tokens();
      int lengths[$];
      int only;
      if (!$value$plusargs("tokens_queue=%d", only))
        only = -1;
      fresh_core(2048);
      for (int q = 0; q < num_queues; q++) begin
        int slow;
        int fast;
        int burst;
        int left;
        if (only >= 0 && q != only)
          continue;
        slow = 33 + 2 * ((q * 91) % 112);
        fast = 2049 + 2 * ((q * 613) % 1024);

        landing_lengths(slow, lengths);
        shaper_alone(q, slow, 0, lengths);
        wait_drained(20000);
        while (shape_tokens < 0)
          wait_cycles(1);
        apb_expect(queue_addr(q, TOKENS), 0, $sformatf("TOKENS[%0d] refilled at RATE %0d", q, slow));
        if (shape_grants != lengths.size())
          fail($sformatf("shaper: %0d of %0d grants followed on queue %0d", shape_grants, lengths.size(), q));

        // a longest packet first, whose refill passes every high bit
        landing_lengths(fast, lengths);
        lengths.push_front(landing_length(fast, 1) + fast * ((MAX_LENGTH - landing_length(fast, 1)) / fast));
        shaper_alone(q, fast, 0, lengths);
        wait_drained(20000);
        while (shape_tokens < 0)
          wait_cycles(1);
        for (int k = 0; k < 2; k++)
          apb_expect(queue_addr(q, TOKENS), 0, $sformatf("TOKENS[%0d] refilled at RATE %0d", q, fast));

        burst = $urandom_range(3000, 0);
        lengths.delete();
        for (int k = 0; k < 5; k++)
          lengths.push_back($urandom_range(1500, 1));
        shaper_alone(q, 0, burst, lengths);
        left = lengths.size();
        begin
          longint tokens;
          tokens = longint'(burst) * 256;
          foreach (lengths[i])
            if (tokens >= 0) begin
              tokens -= longint'(lengths[i]) * 256;
              left--;
            end
        end
        wait_cycles(300);
        apb_expect(queue_addr(q, TOKENS), 32'(shape_tokens / 256), $sformatf("TOKENS[%0d] at RATE 0 after the charges", q));
        apb_expect(queue_addr(q, PACKETS), left, $sformatf("PACKETS[%0d] held by a RATE of 0", q));
        shape_queue = -1;
        set_qcfg(q, 1, 0, 0, q % 8, 0);
        wait_drained(20000);
        apb_expect(queue_addr(q, TOKENS), burst, $sformatf("TOKENS[%0d] with SHAPE_EN 0", q));
      end
      check_status_registers();
    endtask

    // Every queue at every strict level and in every ETS group, with the
    // grant order checked exactly. One block of eight queues is ETS in each
    // set of eight rounds, so both neighbours of every level hold strict
    // queues. BURST is 0 throughout, which an unshaped queue ignores.
    task test_levels();
      int blocks;
      fresh_core(2048);
      blocks = (num_queues + 7) / 8;
      for (int q = 0; q < num_queues; q++)
        apb_write(queue_addr(q, BURST), 0);
      for (int round = 0; round < 8 * blocks; round++) begin
        pause_drive = 8'hff;
        for (int q = 0; q < num_queues; q++)
          set_qcfg(q, 1, q / 8 != round / 8, (q + round) % 8, q % 8, 0);
        // A queue that joins a level keeps its round-robin position from
        // the level it left, so the first grant of each level is learned.
        for (int l = 0; l < 8; l++) begin
          model.strict_last_known[l] = 0;
          model.queue_last_known[l] = 0;
        end
        for (int k = 0; k < 3; k++)
          for (int q = 0; q < num_queues; q++)
            if (k < 2 || (q + round) % 3 == 0)
              void'(push_packet(q, $urandom_range(192, 1)));
        wait_source_empty(5000);
        wait_cycles(16);
        release_exact($sformatf("levels round %0d", round), 5000);
      end
      for (int q = 0; q < num_queues; q++)
        apb_expect(queue_addr(q, TOKENS), 0, $sformatf("TOKENS[%0d] with BURST 0 and SHAPE_EN 0", q));
      check_queue_registers();
      check_status_registers();
    endtask

    // Credits on every VL: the boundary of one packet, then counts with
    // each of the high bits set and a low part below the packet's need,
    // then saturation. Every count is read back exactly.
    task test_vl_credit();
      fresh_core(100000, 1);
      for (int v = 0; v < 16; v++) begin
        int queue;
        int cells;
        int credit;
        int targets[4];
        longint grants_before;
        queue = v % num_queues;

        cells = $urandom_range(MAX_CELLS, 2);
        void'(push_packet(queue, cells * 64 - $urandom_range(63, 0), v));
        wait_source_empty(1000);
        wait_cycles(20);
        grants_before = grant_count[queue];
        manual_returns.push_back('{v, cells - 1});
        wait_cycles(40);
        if (grant_count[queue] != grants_before)
          fail($sformatf("VL %0d: packet of %0d cells granted on %0d credits", v, cells, cells - 1));
        apb_expect(credit_addr(v), cells - 1, $sformatf("CREDIT[%0d] one short of the packet", v));
        manual_returns.push_back('{v, 1});
        wait_cycles(20);
        if (grant_count[queue] == grants_before)
          fail($sformatf("VL %0d: packet of %0d cells not granted on exactly its credit", v, cells));
        wait_drained(2000);
        apb_expect(credit_addr(v), 0, $sformatf("CREDIT[%0d] after the packet", v));

        credit = 0;
        targets = '{1024, 2048, 4096, 7168};
        foreach (targets[i]) begin
          int low;
          cells = $urandom_range(MAX_CELLS, 2);
          low = $urandom_range(cells - 1, 0);
          for (int left = targets[i] + low - credit; left > 0; left -= 255)
            manual_returns.push_back('{v, left > 255 ? 255 : left});
          credit = targets[i] + low;
          wait_link_quiet();
          apb_expect(credit_addr(v), credit, $sformatf("CREDIT[%0d] raised", v));
          grants_before = grant_count[queue];
          void'(push_packet(queue, cells * 64 - $urandom_range(63, 0), v));
          wait_source_empty(1000);
          wait_cycles(20);
          if (grant_count[queue] == grants_before)
            fail($sformatf("VL %0d: packet of %0d cells not granted on %0d credits", v, cells, credit));
          wait_drained(2000);
          credit -= cells;
          apb_expect(credit_addr(v), credit, $sformatf("CREDIT[%0d] after a packet on %0d credits", v, credit + cells));
        end

        // saturation
        for (int k = 0; k < 5; k++)
          manual_returns.push_back('{v, 255});
        wait_link_quiet();
        apb_expect(credit_addr(v), CREDIT_MAX, $sformatf("CREDIT[%0d] saturated", v));
        dut_acc[v] = dut_charged[v] + CREDIT_MAX;
        for (int k = 0; k < 8; k++)
          acc_hist[v][k] = dut_acc[v];
        cells = $urandom_range(MAX_CELLS, 2);
        void'(push_packet(queue, cells * 64, v));
        wait_drained(2000);
        apb_expect(credit_addr(v), CREDIT_MAX - cells, $sformatf("CREDIT[%0d] after a packet from saturation", v));
      end
      apb_expect(REG_STATUS, 1, "STATUS after saturation on every VL");
      check_status_registers();
    endtask

    // Random configuration and traffic, used as the start state of reset tests.
    task random_state(int cycles);
      generator_defaults();
      for (int i = 0; i < num_queues; i++) begin
        if ($urandom_range(3, 0) == 0)
          set_qcfg(i, 1, $urandom_range(1, 0), $urandom_range(7, 0), i % 8, 0);
        gen_queues.push_back(i);
      end
      for (int p = 0; p < 8; p++)
        if ($urandom_range(1, 0))
          apb_write(pcp_addr(p), $urandom_range(num_queues - 1, 0));
      src_offer_pct = $urandom_range(100, 50);
      pause_drive = 8'($urandom) & 8'($urandom);
      gen_on = 1;
      wait_cycles(cycles);
    endtask

    // Core reset alone: mid-traffic, DR-7, DR-14, APB across it, the first
    // access after it, minimum length from random states.
    task test_core_reset();
      logic [31:0] value;
      logic [31:0] reset_qcfg;

      fresh_core(1024);
      strict_ready_check = 1;

      // DR-7 and DR-14: traffic and returns running into a minimum reset, with
      // in_valid held through it and the link layer holding its advertisement
      // back for a while afterwards
      for (int round = 0; round < 6; round++) begin
        random_state(400 + 50 * round);
        link_hold_after_reset = 1000;
        src_offer_pct = 100;
        core_reset(8);
        gen_on = 0;
        pause_drive = 8'h00;
        for (int v = 0; v < 4; v++)
          apb_expect(credit_addr(v), 0, "CREDIT after core reset, before the link layer advertises");
        apb_expect(REG_DROP, 0, "DROP_COUNT after core reset");
        apb_expect(queue_addr(0, QCFG), 1, "QCFG[0] after core reset");
        link_hold_after_reset = 0;
        map_all_queues();
        wait_drained(30000);
        check_status_registers();
        check_credit_registers();
      end

      // an APB transfer that meets a core reset waits and is performed after
      // it, on the reset values, unless the core did it first
      reset_qcfg = 32'h021;
      for (int offset = 0; offset < 90; offset++) begin
        bit error;
        bit done;
        logic [31:0] rdata;
        apb_check_model = 0;
        fork
          apb_raw(1, queue_addr(1, QCFG), 32'h0e3, rdata, error, done);
          begin
            wait_cycles(offset);
            core_reset(8);
          end
        join
        if (!done || error)
          fail($sformatf("APB write meeting a core reset at offset %0d: done %b pslverr %b", offset, done, error));
        apb_raw(0, queue_addr(1, QCFG), 0, rdata, error, done);
        if (rdata !== reset_qcfg && rdata !== 32'h0e3)
          fail($sformatf("QCFG[1] reads 0x%03x after a write met a core reset", rdata));
        apb_write(pcp_addr(2), 7);
        fork
          apb_raw(0, pcp_addr(2), 0, rdata, error, done);
          begin
            wait_cycles(offset);
            core_reset(8);
          end
        join
        if (!done || error || (rdata !== 7 && rdata !== 2))
          fail($sformatf("APB read meeting a core reset at offset %0d: 0x%08x, pslverr %b", offset, rdata, error));
        apb_check_model = 1;
        apb_resync(queue_addr(1, QCFG), value);
        apb_resync(pcp_addr(2), value);
      end

      test_read_across_reset();

      // an APB transfer in the first cycle after the core reset ends
      fork
        core_reset(8);
        begin
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          apb_expect(queue_addr(5, QUANTUM), 9216, "QUANTUM[5] read right after core reset");
        end
      join
      map_all_queues();

      // longer reset in heavy traffic, with a check of everything afterwards
      random_state(1000);
      core_reset(40);
      gen_on = 0;
      pause_drive = 8'h00;
      map_all_queues();
      wait_drained(30000);
      check_status_registers();
      check_queue_registers();
      strict_ready_check = 0;
    endtask

    // A read that meets a core reset returns the value of before the reset,
    // or waits and returns the reset value. The reset starts from about 4 ns
    // before the pclk edge that can first take the core's acknowledge (E1) to
    // 6 ns after it, in quarters of a clk period, and in halves from 10 ns
    // before it, where the core has not yet performed the read. It lasts 8 to
    // 12 cycles. E1 is two pclk edges before the edge that completes the same
    // read without a reset, which is measured before each start.
    task test_read_across_reset();
      real step;
      apb_check_model = 0;
      step = period_ns / 4;
      for (int length = 8; length <= 12; length++) begin
        int points;
        int kept;
        int waited;
        int early;
        real first_early;
        real last_early;
        points = 0;
        kept = 0;
        waited = 0;
        early = 0;
        first_early = 0;
        last_early = 0;
        for (int k = -36; k <= 21; k += k < -14 ? 2 : 1) begin
          logic [31:0] rdata;
          bit error;
          bit done;
          realtime plain;
          realtime taken;
          realtime delay;
          real offset;
          offset = k * step;
          apb_raw(1, pcp_addr(0), 5, rdata, error, done);
          if (!done || error)
            fail($sformatf("write of PCP_CLASS[0] before a read across a core reset: done %b pslverr %b", done, error));
          apb_raw(0, pcp_addr(0), 0, rdata, error, done);
          plain = apb_done_ns - apb_setup_ns;
          if (!done || error || rdata !== 32'd5)
            fail($sformatf("PCP_CLASS[0] reads 0x%08x (pslverr %b) after a write of 5", rdata, error));
          delay = plain - 2 * PCLK_PERIOD_NS + offset;
          if (delay < 0)
            delay = 0;
          fork
            apb_raw(0, pcp_addr(0), 0, rdata, error, done);
            begin
              wait (apb_psel === 1'b1);
              #(delay);
              drive_rst_n(0);
              #(length * period_ns);
              drive_rst_n(1);
            end
          join
          taken = apb_done_ns - apb_setup_ns;
          points++;
          if (!done || error) begin
            fail($sformatf("APB read across a core reset of %0d cycles from E1 %s %.2f ns: done %b pslverr %b",
                           length, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, done, error));
          end else if (rdata === 32'd5) begin
            kept++;
          end else if (rdata === 32'd0 && taken > plain) begin
            waited++;
          end else if (rdata === 32'd0) begin
            if (early == 0)
              first_early = offset;
            last_early = offset;
            early++;
          end else begin
            fail($sformatf("APB read across a core reset of %0d cycles from E1 %s %.2f ns returns 0x%08x, neither the value of before the reset (5) nor the reset value (0)",
                           length, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, rdata));
          end
          while (!core_running())
            wait_cycles(1);
          wait_cycles(4);
        end
        $display("read across a core reset of %0d cycles: %0d starts, %0d read the value of before the reset, %0d waited for the reset value, %0d read the reset value without waiting",
                 length, points, kept, waited, early);
        if (early > 0)
          fail($sformatf("APB read across a core reset of %0d cycles: %0d of %0d starts, from E1 %s %.2f ns to E1 %s %.2f ns, return the reset value 0 at the pclk edge where the read completes without the reset; expected the value of before the reset (5), or 0 only after a longer wait",
                         length, early, points, first_early < 0 ? "-" : "+", first_early < 0 ? -first_early : first_early,
                         last_early < 0 ? "-" : "+", last_early < 0 ? -last_early : last_early));
      end
      apb_check_model = 1;
      begin
        logic [31:0] value;
        apb_resync(pcp_addr(0), value);
      end
    endtask

    // APB reset alone: traffic unaffected, minimum length at every cycle of a
    // transfer, and a transfer in the first cycle after.
    task test_apb_reset();
      logic [31:0] value;
      longint cells_before;
      fresh_core(1024);

      // in traffic
      generator_defaults();
      for (int i = 0; i < num_queues; i++)
        gen_queues.push_back(i);
      src_offer_pct = 100;
      gen_on = 1;
      wait_cycles(500);
      cells_before = out_cells;
      for (int k = 0; k < 3; k++) begin
        apb_reset(4);
        apb_expect(REG_ID, ID_BASE + num_queues, "ID in the first transfer after presetn");
        wait_cycles(50);
      end
      if (out_cells - cells_before < 100)
        fail("traffic stalled during APB resets");
      gen_on = 0;
      wait_drained(30000);

      // at each cycle of a write and of a read
      for (int offset = 0; offset < 10; offset++) begin
        bit error;
        bit done;
        logic [31:0] rdata;
        fork
          apb_raw(1, queue_addr(3, RATE), 32'(1000 + offset), rdata, error, done);
          begin
            repeat (offset) @(negedge pclk);
            apb_reset(4);
          end
        join
        apb_raw(0, queue_addr(3, RATE), 0, rdata, error, done);
        if (!done || error)
          fail($sformatf("first transfer after presetn at offset %0d: done %b pslverr %b", offset, done, error));
        if (rdata !== 32'(1000 + offset) && rdata !== model.q_rate[3])
          fail($sformatf("RATE[3] 0x%08x after a write cut by presetn at offset %0d", rdata, offset));
        model.q_rate[3] = rdata;
        fork
          apb_raw(0, REG_ID, 0, rdata, error, done);
          begin
            repeat (offset) @(negedge pclk);
            apb_reset(4);
          end
        join
        apb_expect(REG_ID, ID_BASE + num_queues, "ID after presetn");
        apb_write(queue_addr(3, BURST), 32'(2000 + offset));
        apb_expect(queue_addr(3, BURST), 32'(2000 + offset), "BURST[3] after presetn");
      end
      check_status_registers();
    endtask

    // Both resets at minimum length from random states, together and apart.
    task test_both_resets();
      logic [31:0] value;
      fresh_core(1024);
      strict_ready_check = 1;
      for (int round = 0; round < 8; round++) begin
        random_state(300 + 40 * round);
        src_offer_pct = 100;
        fork
          begin
            wait_cycles($urandom_range(30, 0));
            core_reset(8);
          end
          begin
            repeat ($urandom_range(3, 0)) @(negedge pclk);
            apb_reset(4);
          end
        join
        gen_on = 0;
        pause_drive = 8'h00;
        apb_expect(REG_ID, ID_BASE + num_queues, "ID after both resets");
        apb_expect(queue_addr(round, QCFG), 1 + ((round % 8) << 5), "QCFG after both resets");
        map_all_queues();
        void'(push_packet(round, 1000));
        wait_drained(30000);
        check_status_registers();
        check_credit_registers();
      end
      strict_ready_check = 0;
    endtask

  endclass

  // MAIN

  bench tests;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 40;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    void'($urandom(seed));
    model = new(40);
    errors = 0;
    cycle = 0;
    pcycle = 0;
    next_uid = 1;
    started = 0;
    rst_rise = 0;
    src_offer_pct = 100;
    pause_drive = 8'hff;
    link_hold_after_reset = 0;
    idle_mask_queue = -1;
    shape_queue = -1;
    dr6_queue = -1;
    claim_queue = -1;
    watch_uid = -1;
    watch_take = -1;
    release_queue = -1;
    src_honor_stop = 0;
    grant_trace_on = 0;
    apb_check_model = 1;
    last_grant_cycle = -1;
    generator_defaults();
    tests = new();
    tests.link_defaults(1024);
    in_valid = 0;
    in_data = '0;
    in_sb = '0;
    fc_credit_valid = 0;
    fc_credit_vl = 0;
    fc_credit_blocks = 0;
    fc_pause = 8'hff;
    thru_in = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    apb_pprot = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    tests.bring_up();
    case (test_name)
      "workload": tests.test_workload();
      "scheduling": tests.test_scheduling();
      "dr1": tests.test_dr1();
      "shaper": tests.test_shaper();
      "credit": tests.test_credit();
      "buffer": tests.test_buffer();
      "registers": tests.test_registers();
      "core_reset": tests.test_core_reset();
      "apb_reset": tests.test_apb_reset();
      "both_resets": tests.test_both_resets();
      "tokens": tests.test_tokens();
      "levels": tests.test_levels();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tests.wait_cycles(10);
    finish_bench();
  end

endmodule
