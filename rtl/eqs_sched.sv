// Scheduler with eligibility, VL claims, strict priority, ETS and DWRR, packet lock and credits.
module eqs_sched #(
  parameter int NUM_QUEUES = 32
) (
  input  logic                      clk,
  input  logic                      rst,

  // CONFIGURATION
  input  logic [NUM_QUEUES-1:0]     cfg_en,
  input  logic [NUM_QUEUES-1:0]     cfg_strict,
  input  logic [NUM_QUEUES*3-1:0]   cfg_level,
  input  logic [NUM_QUEUES*3-1:0]   cfg_prio,
  input  logic [NUM_QUEUES*16-1:0]  cfg_quantum,
  input  logic [8*16-1:0]           cfg_group_quantum,

  // READER, EAST EDGE REGISTERS
  input  logic                      credit_valid,
  input  logic [3:0]                credit_vl,
  input  logic [7:0]                credit_blocks,
  input  logic [7:0]                pause,

  // QUEUE MANAGER
  input  logic [NUM_QUEUES-1:0]     head_ready,
  input  logic [NUM_QUEUES*14-1:0]  head_length,
  input  logic [NUM_QUEUES*4-1:0]   head_vl,
  input  logic [NUM_QUEUES*14-1:0]  next_pop_length,
  input  logic [NUM_QUEUES*4-1:0]   next_pop_vl,
  input  logic [NUM_QUEUES*14-1:0]  next_keep_length,
  input  logic [NUM_QUEUES*4-1:0]   next_keep_vl,
  output logic [NUM_QUEUES-1:0]     grant_onehot,
  output logic [NUM_QUEUES-1:0]     lock_onehot,

  // SHAPERS
  input  logic [NUM_QUEUES-1:0]     conform,

  // EGRESS PORTS
  output logic                      eg_grant_valid,
  output logic [5:0]                eg_grant_queue,

  // STATUS
  output logic [16*13-1:0]          st_credit,
  output logic                      st_credit_overflow,
  output logic [NUM_QUEUES*17-1:0]  st_deficit
);

  localparam int N = NUM_QUEUES;
  localparam int VLS = 16;
  localparam int LEVELS = 8;
  localparam logic [12:0] CREDIT_MAX = 13'd8191;

  // FUNCTIONS
  // Each bit of the result is the OR of the request bits below it.
  function automatic logic [N-1:0] below_queue(input logic [N-1:0] request);
    logic [N-1:0] below;
    below = request << 1;
    for (int shift = 1; shift < N; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return below;
  endfunction

  function automatic logic [N-1:0] first_queue(input logic [N-1:0] request);
    return request & ~below_queue(request);
  endfunction

  function automatic logic [LEVELS-1:0] below_group(input logic [LEVELS-1:0] request);
    logic [LEVELS-1:0] below;
    below = request << 1;
    for (int shift = 1; shift < LEVELS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return below;
  endfunction

  function automatic logic [LEVELS-1:0] first_group(input logic [LEVELS-1:0] request);
    return request & ~below_group(request);
  endfunction

  function automatic logic [LEVELS-1:0] top_level(input logic [LEVELS-1:0] request);
    logic [LEVELS-1:0] above;
    above = request >> 1;
    for (int shift = 1; shift < LEVELS; shift = shift * 2) begin
      above = above | (above >> shift);
    end
    return request & ~above;
  endfunction

  function automatic logic [5:0] queue_index(input logic [N-1:0] onehot);
    logic [5:0] index;
    index = 6'd0;
    for (int q = 0; q < N; q++) begin
      index = index | (onehot[q] ? 6'(q) : 6'd0);
    end
    return index;
  endfunction

  function automatic logic [7:0] cells_of(input logic [13:0] length);
    return length[13:6] + {7'd0, |length[5:0]};
  endfunction

  // PER-QUEUE FIELDS
  logic [13:0]   length [N];
  logic [3:0]    vl [N];
  logic [15:0]   vl_onehot [N];
  logic [7:0]    cells [N];
  logic [7:0]    cells_after [N];            // cells left to the lock after the grant
  logic [2:0]    level [N];
  logic [3:0]    class_id [N];
  logic [16:0]   quantum [N];
  logic [16:0]   group_quantum [LEVELS];
  logic [N-1:0]  strict_member [LEVELS];
  logic [N-1:0]  group_member [LEVELS];
  logic [N-1:0]  multi_cell;

  for (genvar q = 0; q < N; q++) begin : g_field
    assign length[q] = head_length[14*q +: 14];
    assign vl[q] = head_vl[4*q +: 4];
    assign vl_onehot[q] = 16'd1 << vl[q];
    assign cells[q] = cells_of(length[q]);
    assign cells_after[q] = cells[q] - 8'd1;
    assign multi_cell[q] = cells[q] > 8'd1;
    assign level[q] = cfg_level[3*q +: 3];
    assign class_id[q] = {cfg_strict[q], level[q]};
    assign quantum[q] = {1'b0, cfg_quantum[16*q +: 16]};
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_member
    assign group_quantum[l] = {1'b0, cfg_group_quantum[16*l +: 16]};
    for (genvar q = 0; q < N; q++) begin : g_queue
      assign strict_member[l][q] = cfg_strict[q] && (level[q] == 3'(l));
      assign group_member[l][q] = !cfg_strict[q] && (level[q] == 3'(l));
    end
  end

  // STATE
  logic [N-1:0]         paused;
  logic [9:0]           margin [N];          // credits of the head's VL minus its cells, before the last charge
  logic [9:0]           margin_keep [N];     // margin if the queue did not pop in the previous cycle
  logic [9:0]           margin_pop [N];      // margin if it did
  logic [N-1:0]         popped;
  logic [N-1:0]         credit_blocked;
  logic [N-1:0]         owns;
  logic [VLS-1:0]       claim_valid;
  logic [N-1:0]         high;                // after the last grant of the queue's class
  logic                 last_valid;
  logic [N-1:0]         last_onehot;
  logic [3:0]           last_class;
  logic [LEVELS-1:0]    group_high;
  logic                 lock_active;
  logic [7:0]           lock_left;
  logic [N-1:0]         lock_queue;
  logic signed [16:0]   deficit [N];
  logic signed [16:0]   group_deficit [LEVELS];
  logic [LEVELS-1:0]    pend_group;
  logic [13:0]          pend_length;
  logic [12:0]          credit [VLS];
  logic [VLS-1:0]       pend_vl;
  logic [7:0]           pend_cells;

  // ELIGIBILITY
  // The charge of the previous grant is still pending in the credit
  // counters. It is applied here to the queues on that VL by a compare
  // against the stored margin, which keeps the subtraction out of the loop.
  logic [N-1:0] charged;
  logic [N-1:0] claimed;
  logic [N-1:0] claim_block;
  logic [N-1:0] credit_ok;
  logic [N-1:0] candidate;
  logic [N-1:0] eligible;

  for (genvar q = 0; q < N; q++) begin : g_eligible
    assign charged[q] = |(pend_vl & vl_onehot[q]);
    assign claimed[q] = |(claim_valid & vl_onehot[q]);
    assign claim_block[q] = claimed[q] && !owns[q];
    assign credit_ok[q] = !margin[q][9] && (!charged[q] || (margin[q][8:0] >= {1'b0, pend_cells}));
    assign candidate[q] = head_ready[q] && conform[q] && cfg_en[q] && !paused[q];
    assign eligible[q] = candidate[q] && credit_ok[q] && !claim_block[q] && !lock_active;
  end

  // ROUND-ROBIN POSITION
  // The previous grant moves its class's position here rather than in its
  // own cycle, so the prefix network stays off the grant loop.
  logic [N-1:0] last_below;
  logic [N-1:0] high_now;

  assign last_below = below_queue(last_onehot);

  for (genvar q = 0; q < N; q++) begin : g_high
    logic moved;
    assign moved = last_valid && (class_id[q] == last_class);
    assign high_now[q] = moved ? (last_below[q] || (!last_class[3] && last_onehot[q])) : high[q];
  end

  // STRICT LEVELS
  logic [N-1:0]      strict_winner [LEVELS];
  logic [LEVELS-1:0] strict_any;
  logic [LEVELS-1:0] level_onehot;
  logic              any_strict;

  for (genvar l = 0; l < LEVELS; l++) begin : g_strict
    logic [N-1:0] request;
    logic [N-1:0] request_high;
    assign request = eligible & strict_member[l];
    assign request_high = request & high_now;
    assign strict_any[l] = |request;
    assign strict_winner[l] = (|request_high) ? first_queue(request_high) : first_queue(request);
  end

  assign level_onehot = top_level(strict_any);
  assign any_strict = |strict_any;

  // ETS GROUPS
  logic [N-1:0]      deficit_positive;
  logic [N-1:0]      ets_winner [LEVELS];
  logic [LEVELS-1:0] group_active;
  logic [LEVELS-1:0] group_has_positive;
  logic [LEVELS-1:0] group_positive;
  logic [LEVELS-1:0] group_pool;
  logic [LEVELS-1:0] group_pool_high;
  logic [LEVELS-1:0] group_onehot;
  logic              any_group_positive;
  logic              ets_valid;
  logic signed [16:0] group_true [LEVELS];

  for (genvar q = 0; q < N; q++) begin : g_positive
    assign deficit_positive[q] = !deficit[q][16] && (|deficit[q][15:0]);
  end

  for (genvar g = 0; g < LEVELS; g++) begin : g_group
    logic [N-1:0] request;
    logic [N-1:0] request_positive;
    logic [N-1:0] pool;
    logic [N-1:0] pool_high;
    assign request = eligible & group_member[g];
    assign request_positive = request & deficit_positive;
    assign group_active[g] = |request;
    assign group_has_positive[g] = |request_positive;
    assign pool = group_has_positive[g] ? request_positive : request;
    assign pool_high = pool & high_now;
    assign ets_winner[g] = (|pool_high) ? first_queue(pool_high) : first_queue(pool);

    assign group_true[g] = group_deficit[g] - (pend_group[g] ? 17'(pend_length) : 17'd0);
    assign group_positive[g] = group_active[g] && !group_true[g][16] && (|group_true[g][15:0]);
  end

  assign any_group_positive = |group_positive;
  assign group_pool = any_group_positive ? group_positive : group_active;
  assign group_pool_high = group_pool & group_high;
  assign group_onehot = (|group_pool_high) ? first_group(group_pool_high) : first_group(group_pool);
  assign ets_valid = !any_strict && (|group_active);

  // GRANT
  logic [N-1:0] strict_grant;
  logic [N-1:0] ets_grant;
  logic         grant_valid;

  always_comb begin
    strict_grant = '0;
    ets_grant = '0;
    for (int l = 0; l < LEVELS; l++) begin
      strict_grant = strict_grant | (level_onehot[l] ? strict_winner[l] : '0);
      ets_grant = ets_grant | (group_onehot[l] ? ets_winner[l] : '0);
    end
  end

  assign grant_onehot = any_strict ? strict_grant : (ets_valid ? ets_grant : '0);
  assign grant_valid = any_strict || ets_valid;

  // GRANTED PACKET
  logic [7:0]     grant_cells;
  logic [7:0]     grant_left;
  logic           grant_multi;
  logic [15:0]    grant_vl;
  logic [13:0]    ets_length;
  logic [3:0]     grant_class;

  always_comb begin
    grant_cells = '0;
    grant_left = '0;
    grant_multi = 1'b0;
    grant_vl = '0;
    ets_length = '0;
    grant_class = '0;
    for (int q = 0; q < N; q++) begin
      grant_cells = grant_cells | (grant_onehot[q] ? cells[q] : 8'd0);
      grant_left = grant_left | (grant_onehot[q] ? cells_after[q] : 8'd0);
      grant_multi = grant_multi | (grant_onehot[q] && multi_cell[q]);
      grant_vl = grant_vl | (grant_onehot[q] ? vl_onehot[q] : 16'd0);
      ets_length = ets_length | (ets_grant[q] ? length[q] : 14'd0);
      grant_class = grant_class | (grant_onehot[q] ? class_id[q] : 4'd0);
    end
  end

  // PACKET LOCK
  assign lock_onehot = lock_active ? lock_queue : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_active <= 1'b0;
      lock_left <= 8'd0;
      lock_queue <= '0;
    end else if (grant_valid) begin
      lock_active <= grant_multi;
      lock_left <= grant_left;
      lock_queue <= grant_onehot;
    end else if (lock_active) begin
      lock_active <= lock_left != 8'd1;
      lock_left <= lock_left - 8'd1;
    end
  end

  // ROUND-ROBIN STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      high <= '1;
      last_valid <= 1'b0;
      last_onehot <= '0;
      last_class <= 4'd0;
      group_high <= '1;
    end else begin
      high <= high_now;
      last_valid <= grant_valid;
      last_onehot <= grant_onehot;
      last_class <= grant_class;
      if (ets_valid) begin
        group_high <= group_onehot | below_group(group_onehot);
      end
    end
  end

  // QUEUE DEFICITS
  logic [LEVELS-1:0] raise_group;
  logic [N-1:0]      raise;

  for (genvar g = 0; g < LEVELS; g++) begin : g_raise
    assign raise_group[g] = ets_valid && group_onehot[g] && !group_has_positive[g];
  end

  for (genvar q = 0; q < N; q++) begin : g_deficit
    logic signed [16:0] charged_deficit;
    logic signed [16:0] raised_deficit;
    logic signed [16:0] raised_charged_deficit;
    logic signed [16:0] deficit_next;

    assign raise[q] = eligible[q] && !cfg_strict[q] && raise_group[level[q]];
    assign charged_deficit = deficit[q] - 17'(length[q]);
    assign raised_deficit = deficit[q] + quantum[q];
    assign raised_charged_deficit = deficit[q] + quantum[q] - 17'(length[q]);

    always_comb begin
      if (ets_grant[q] && ets_valid) begin
        deficit_next = raise[q] ? raised_charged_deficit : charged_deficit;
      end else begin
        deficit_next = raise[q] ? raised_deficit : deficit[q];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        deficit[q] <= 17'sd0;
      end else begin
        deficit[q] <= deficit_next;
      end
    end

    assign st_deficit[17*q +: 17] = deficit[q];
  end

  // GROUP DEFICITS
  // The granted packet's length is subtracted in the next cycle from a
  // pending register, for the same reason as the credit charge.
  for (genvar g = 0; g < LEVELS; g++) begin : g_group_deficit
    logic raise_this;
    assign raise_this = ets_valid && !any_group_positive && group_active[g];

    always_ff @(posedge clk) begin
      if (rst) begin
        group_deficit[g] <= 17'sd0;
      end else begin
        group_deficit[g] <= raise_this ? group_true[g] + group_quantum[g] : group_true[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_group <= '0;
      pend_length <= 14'd0;
    end else begin
      pend_group <= ets_valid ? group_onehot : '0;
      pend_length <= ets_length;
    end
  end

  // CREDITS
  logic [8:0]  credit_near [VLS];           // credits clipped at 511 after the pending charge and the return
  logic [7:0]  credit_small [VLS];          // the same clipped at 255, enough to judge one packet
  logic [VLS-1:0] credit_over;

  for (genvar v = 0; v < VLS; v++) begin : g_credit
    logic [7:0]  charge;
    logic [7:0]  returned;
    logic [12:0] credit_true;
    logic [13:0] credit_sum;
    logic [9:0]  credit_low;
    logic [10:0] near_sum;

    assign charge = pend_vl[v] ? pend_cells : 8'd0;
    assign returned = (credit_valid && (credit_vl == 4'(v))) ? credit_blocks : 8'd0;
    assign credit_true = credit[v] - 13'(charge);
    assign credit_sum = {1'b0, credit_true} + 14'(returned);
    assign credit_over[v] = credit_sum > 14'(CREDIT_MAX);

    // Only the low range matters to the margins, because a packet needs at
    // most 144 blocks.
    assign credit_low = (|credit[v][12:10]) ? 10'd1023 : credit[v][9:0];
    assign near_sum = 11'(credit_low) - 11'(charge) + 11'(returned);
    assign credit_near[v] = (near_sum > 11'd511) ? 9'd511 : near_sum[8:0];
    assign credit_small[v] = (near_sum > 11'd255) ? 8'd255 : near_sum[7:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[v] <= 13'd0;
      end else begin
        credit[v] <= credit_over[v] ? CREDIT_MAX : credit_sum[12:0];
      end
    end

    assign st_credit[13*v +: 13] = credit_true;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_vl <= '0;
      pend_cells <= 8'd0;
      st_credit_overflow <= 1'b0;
    end else begin
      pend_vl <= grant_vl;
      pend_cells <= grant_cells;
      st_credit_overflow <= st_credit_overflow || (|credit_over);
    end
  end

  // MARGINS FOR THE NEXT CYCLE
  // One credit multiplexer per queue serves both outcomes of the grant when
  // the next packet stays on the head's VL. A next packet on another VL meets
  // no pending charge in the cycle after the pop, since that charge, if any,
  // is the popped packet's on the head's VL. Only the sign of its margin
  // matters then, and a narrower multiplexer with a compare gives it.
  for (genvar q = 0; q < N; q++) begin : g_margin
    logic [3:0] keep_vl;
    logic [3:0] pop_vl;
    logic [8:0] keep_near;
    logic [7:0] pop_cells;
    logic [9:0] pop_margin;
    logic [9:0] keep_margin;

    assign keep_vl = next_keep_vl[4*q +: 4];
    assign pop_vl = next_pop_vl[4*q +: 4];
    assign keep_near = credit_near[keep_vl];
    assign pop_cells = cells_of(next_pop_length[14*q +: 14]);
    assign keep_margin = 10'(keep_near) - 10'(cells_of(next_keep_length[14*q +: 14]));

    always_comb begin
      if (pop_vl == keep_vl) begin
        pop_margin = 10'(keep_near) - 10'(pop_cells);
      end else if (credit_small[pop_vl] >= pop_cells) begin
        pop_margin = 10'd255;
      end else begin
        pop_margin = 10'h200;
      end
    end

    // Both margins are registered and the pop of this cycle picks one in
    // the next, so neither subtraction sits behind the grant.
    always_ff @(posedge clk) begin
      if (rst) begin
        margin_keep[q] <= 10'h200;
        margin_pop[q] <= 10'h200;
      end else begin
        margin_keep[q] <= keep_margin;
        margin_pop[q] <= pop_margin;
      end
    end

    assign margin[q] = popped[q] ? margin_pop[q] : margin_keep[q];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= '0;
    end else begin
      popped <= grant_onehot | lock_onehot;
    end
  end

  // VL CLAIMS
  // A queue that was credit-blocked in the previous cycle competes for the
  // claim of its VL, and every VL without a claim is taken by its
  // highest-ranked competitor in the same cycle. Queues on a claimed VL, its
  // owner among them, do not compete. A winner that is granted in this cycle
  // takes nothing, which keeps the grant out of the ranking.
  localparam int BLOCK = 8;
  localparam int BLOCKS = (N + BLOCK - 1) / BLOCK;

  logic [N-1:0]       take_request;
  logic [3:0]         blocked_vl [N];            // head VL of the previous cycle
  logic [15:0]        blocked_onehot [N];
  logic [N-1:0]       rival [N];                 // rival[q][r]: r ranks above q on its VL, in its block
  logic [N-1:0]       block_win;
  logic [VLS-1:0]     lead_valid [BLOCKS];       // the block has a winner on the VL
  logic [3:0]         lead_class [BLOCKS][VLS];
  logic [BLOCKS-1:0]  lead_rival [VLS][BLOCKS];  // lead_rival[v][k][j]: block j's winner ranks above block k's
  logic [N-1:0]       take_win;
  logic [N-1:0]       take;
  logic [15:0]        take_vl;
  logic [N-1:0]       release_claim;
  logic [15:0]        release_vl;

  assign take_request = credit_blocked & candidate & ~claimed;

  // A competitor was not eligible in the previous cycle, so its head is
  // unchanged. The ranking reads a registered copy of the head VL, which keeps
  // the compares below off the head VL in the grant loop.
  always_ff @(posedge clk) begin
    blocked_vl <= vl;
  end

  // RANKING WITHIN A BLOCK
  // Each pair of a block of eight queues is compared once. The order of the
  // pair follows from the configuration alone, and only the VL match follows
  // the heads.
  for (genvar q = 0; q < N; q++) begin : g_rank
    assign blocked_onehot[q] = 16'd1 << blocked_vl[q];

    for (genvar r = 0; r < N; r++) begin : g_pair
      if ((r / BLOCK == q / BLOCK) && (r < q)) begin : g_lower
        logic same_vl;
        logic lower_first;
        assign same_vl = blocked_vl[r] == blocked_vl[q];
        assign lower_first = class_id[r] >= class_id[q];
        assign rival[q][r] = same_vl && lower_first;
        assign rival[r][q] = same_vl && !lower_first;
      end else if ((r / BLOCK != q / BLOCK) || (r == q)) begin : g_apart
        assign rival[q][r] = 1'b0;
      end
    end

    assign block_win[q] = take_request[q] && !(|(take_request & rival[q]));
  end

  // RANKING BETWEEN BLOCKS
  // Each block offers at most one winner per VL. A lower block holds the
  // lower queue ids, so it wins a tie of class.
  for (genvar k = 0; k < BLOCKS; k++) begin : g_lead
    always_comb begin
      lead_valid[k] = '0;
      for (int v = 0; v < VLS; v++) begin
        lead_class[k][v] = 4'd0;
      end
      for (int q = k * BLOCK; q < N && q < (k + 1) * BLOCK; q++) begin
        lead_valid[k] = lead_valid[k] | (block_win[q] ? blocked_onehot[q] : 16'd0);
        for (int v = 0; v < VLS; v++) begin
          lead_class[k][v] = lead_class[k][v] | ((block_win[q] && blocked_onehot[q][v]) ? class_id[q] : 4'd0);
        end
      end
    end
  end

  for (genvar v = 0; v < VLS; v++) begin : g_lead_rank
    for (genvar k = 0; k < BLOCKS; k++) begin : g_block
      assign lead_rival[v][k][k] = 1'b0;

      for (genvar j = 0; j < k; j++) begin : g_lower
        logic lower_first;
        assign lower_first = lead_class[j][v] >= lead_class[k][v];
        assign lead_rival[v][k][j] = lead_valid[j][v] && lower_first;
        assign lead_rival[v][j][k] = lead_valid[k][v] && !lower_first;
      end
    end
  end

  for (genvar q = 0; q < N; q++) begin : g_take
    logic [VLS-1:0] beaten;
    for (genvar v = 0; v < VLS; v++) begin : g_vl
      assign beaten[v] = |lead_rival[v][q / BLOCK];
    end
    assign take_win[q] = block_win[q] && !(|(beaten & blocked_onehot[q]));
  end

  assign take = take_win & ~grant_onehot;

  always_comb begin
    take_vl = '0;
    for (int q = 0; q < N; q++) begin
      take_vl = take_vl | (take[q] ? blocked_onehot[q] : 16'd0);
    end
  end

  // The owner of each claim is masked out before the grant is known, so the
  // grant only passes one AND and an OR tree on its way to the claim flags.
  for (genvar v = 0; v < VLS; v++) begin : g_release
    logic [N-1:0] owner_mask;
    for (genvar q = 0; q < N; q++) begin : g_queue
      assign owner_mask[q] = owns[q] && vl_onehot[q][v];
    end
    assign release_vl[v] = |(owner_mask & (grant_onehot | ~candidate));
  end

  assign release_claim = owns & (grant_onehot | ~candidate);

  always_ff @(posedge clk) begin
    if (rst) begin
      owns <= '0;
      claim_valid <= '0;
      credit_blocked <= '0;
      paused <= '0;
    end else begin
      owns <= (owns & ~release_claim) | take;
      claim_valid <= (claim_valid & ~release_vl) | take_vl;
      credit_blocked <= candidate & ~claim_block & ~credit_ok;
      for (int q = 0; q < N; q++) begin
        paused[q] <= pause[cfg_prio[3*q +: 3]];
      end
    end
  end

  // EGRESS GRANT COPY
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_grant_valid <= 1'b0;
      eg_grant_queue <= 6'd0;
    end else begin
      eg_grant_valid <= grant_valid;
      eg_grant_queue <= queue_index(grant_onehot);
    end
  end

  // ASSERTIONS
  logic [12:0] grant_credit;

  always_comb begin
    grant_credit = '0;
    for (int v = 0; v < VLS; v++) begin
      grant_credit = grant_credit | (grant_vl[v] ? 13'(st_credit[13*v +: 13]) : 13'd0);
    end
  end

  a_onehot : assert property (@(posedge clk) disable iff (rst) $onehot0(grant_onehot));
  a_grant_valid : assert property (@(posedge clk) disable iff (rst) grant_valid == (|grant_onehot));
  a_credit : assert property (@(posedge clk) disable iff (rst) grant_valid |-> grant_credit >= 13'(grant_cells));
  a_lock : assert property (@(posedge clk) disable iff (rst) lock_active |-> !grant_valid);
  a_ready : assert property (@(posedge clk) disable iff (rst) (|(grant_onehot & ~head_ready)) == 1'b0);
  for (genvar v = 0; v < VLS; v++) begin : g_claim_check
    logic [N-1:0] owner_on_vl;
    for (genvar q = 0; q < N; q++) begin : g_queue
      assign owner_on_vl[q] = owns[q] && vl_onehot[q][v];
    end
    a_claim_owner : assert property (@(posedge clk) disable iff (rst) $onehot0(owner_on_vl));
  end
  a_claim_mark : assert property (@(posedge clk) disable iff (rst) (|(owns & ~claimed)) == 1'b0);
  for (genvar q = 0; q < N; q++) begin : g_take_check
    a_claim_taken : assert property (@(posedge clk) disable iff (rst) (take_request[q] && !(|(grant_vl & vl_onehot[q]))) |=> claimed[q]);
  end

endmodule
