package eqs_ref_pkg;

  localparam int MAX_QUEUES = 64;
  localparam int NUM_VLS = 16;
  localparam int NUM_PRIOS = 8;
  localparam int NUM_GROUPS = 8;
  localparam int CELL_BYTES = 64;
  localparam int MAX_LENGTH = 9216;
  localparam int MAX_CELLS = 144;
  localparam int BUFFER_CELLS = 1024;
  localparam int CREDIT_MAX = 8191;
  localparam int MIN_QUANTUM = 9216;
  localparam logic [31:0] ID_BASE = 32'h4551_5300;

  // Cells that may be freed between the sop take at the port and the limit
  // decision inside the writer. A packet that falls inside this margin of its
  // priority limit may go either way.
  localparam int LIMIT_SLACK = 12;

  typedef enum int {INGRESS_IDLE, INGRESS_PACKET, INGRESS_DISCARD, INGRESS_TRAIL} ingress_state_e;

  class eqs_packet;
    int uid;
    int queue;
    int vl;
    int length;
    int cells;
    int prio;
    bit maybe_dropped;
    bit backlogged_grant;         // granted while two or more queues were backlogged
    longint first_take;
    longint grant_cycle;
    longint last_take;
    logic [511:0] data[$];

    function int valid_bytes(int index);
      if (index != cells - 1)
        return 0;
      return length % CELL_BYTES;
    endfunction
  endclass

  class eqs_ref;
    int num_queues;

    // CONFIGURATION
    int pcp_class[NUM_PRIOS];
    int sl_vl[NUM_VLS];
    int group_quantum[NUM_GROUPS];
    int prio_limit[NUM_PRIOS];
    int dscp_class[64];
    bit q_en[MAX_QUEUES];
    bit q_strict[MAX_QUEUES];
    int q_level[MAX_QUEUES];
    int q_prio[MAX_QUEUES];
    bit q_shape_en[MAX_QUEUES];
    int q_quantum[MAX_QUEUES];
    int q_rate[MAX_QUEUES];
    int q_burst[MAX_QUEUES];

    // STATISTICS
    int drop_count;
    int drop_unresolved;
    int mismatch_count;

    // STORED PACKETS
    eqs_packet store[MAX_QUEUES][$];
    int held[NUM_PRIOS];            // upper bound of occupancy
    int held_maybe[NUM_PRIOS];      // part of held in packets that may be dropped
    int limit_slack[NUM_PRIOS];
    int next_uid;

    // A queue's cells count under the priority that it had when it last held
    // none. The hub lets go of a queue a few cycles before its last cell
    // leaves on eg_*, so a sop taken then after a PRIO change may count under
    // either priority. No test changes PRIO in that window.
    int count_prio[MAX_QUEUES];
    int queue_cells[MAX_QUEUES];    // taken and not yet left on eg_*

    // INGRESS STATE
    ingress_state_e in_state;
    eqs_packet in_packet;
    int in_remaining;

    // SCHEDULER STATE
    longint group_deficit[NUM_GROUPS];
    longint queue_deficit[MAX_QUEUES];
    int strict_last[8];
    bit strict_last_known[8];
    int group_last;
    bit group_last_known;
    int queue_last[NUM_GROUPS];
    bit queue_last_known[NUM_GROUPS];

    // SHAPER STATE, 8 fraction bits
    longint tokens[MAX_QUEUES];

    function new(int queues);
      num_queues = queues;
      next_uid = 1;
      reset_core();
    endfunction

    function void reset_core();
      for (int p = 0; p < NUM_PRIOS; p++) begin
        pcp_class[p] = p;
        prio_limit[p] = BUFFER_CELLS;
        held[p] = 0;
        held_maybe[p] = 0;
        limit_slack[p] = LIMIT_SLACK;
      end
      for (int s = 0; s < NUM_VLS; s++)
        sl_vl[s] = s;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_quantum[g] = MIN_QUANTUM;
        group_deficit[g] = 0;
        queue_last_known[g] = 0;
        queue_last[g] = 0;
      end
      for (int d = 0; d < 64; d++)
        dscp_class[d] = d / 8;
      for (int q = 0; q < MAX_QUEUES; q++) begin
        q_en[q] = 1;
        q_strict[q] = 0;
        q_level[q] = 0;
        q_prio[q] = q % 8;
        q_shape_en[q] = 0;
        q_quantum[q] = MIN_QUANTUM;
        q_rate[q] = 0;
        q_burst[q] = MIN_QUANTUM;
        queue_deficit[q] = 0;
        tokens[q] = longint'(MIN_QUANTUM) * 256;
        count_prio[q] = q % 8;
        queue_cells[q] = 0;
        store[q].delete();
      end
      for (int l = 0; l < 8; l++) begin
        strict_last[l] = 0;
        strict_last_known[l] = 0;
      end
      group_last = 0;
      group_last_known = 0;
      drop_count = 0;
      drop_unresolved = 0;
      mismatch_count = 0;
      in_state = INGRESS_IDLE;
      in_packet = null;
      in_remaining = 0;
    endfunction

    // REGISTER MAP

    // Decodes one access. known is 0 for read-only values that depend on
    // timing; the bench checks those itself.
    function void apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
                             output bit error, output logic [31:0] rdata, output bit known);
      int index;
      bit exists;
      bit read_only;
      bit range_ok;
      int field;
      error = 0;
      rdata = 0;
      known = 1;
      exists = 0;
      read_only = 0;
      range_ok = 1;
      index = 0;
      field = 0;

      if (addr[1:0] != 0) begin
        exists = 0;
      end else if (addr == 12'h000) begin
        exists = 1;
        read_only = 1;
        rdata = ID_BASE + num_queues;
      end else if (addr >= 12'h004 && addr <= 12'h010) begin
        exists = 1;
        read_only = 1;
        known = 0;
      end else if (addr >= 12'h040 && addr < 12'h060) begin
        exists = 1;
        index = (addr - 12'h040) / 4;
        field = wdata[5:0];
        range_ok = field < num_queues;
        rdata = pcp_class[index];
        if (write && !error && range_ok && strb == 4'hf)
          pcp_class[index] = field;
      end else if (addr >= 12'h080 && addr < 12'h0C0) begin
        exists = 1;
        index = (addr - 12'h080) / 4;
        rdata = sl_vl[index];
        if (write && strb == 4'hf)
          sl_vl[index] = wdata[3:0];
      end else if (addr >= 12'h0C0 && addr < 12'h0E0) begin
        exists = 1;
        index = (addr - 12'h0C0) / 4;
        field = wdata[15:0];
        range_ok = field >= MIN_QUANTUM;
        rdata = group_quantum[index];
        if (write && range_ok && strb == 4'hf)
          group_quantum[index] = field;
      end else if (addr >= 12'h0E0 && addr < 12'h100) begin
        exists = 1;
        index = (addr - 12'h0E0) / 4;
        field = wdata[10:0];
        range_ok = field <= BUFFER_CELLS;
        rdata = prio_limit[index];
        if (write && range_ok && strb == 4'hf)
          prio_limit[index] = field;
      end else if (addr >= 12'h100 && addr < 12'h140) begin
        exists = 1;
        read_only = 1;
        known = 0;
      end else if (addr >= 12'h200 && addr < 12'h300) begin
        exists = 1;
        index = (addr - 12'h200) / 4;
        field = wdata[5:0];
        range_ok = field < num_queues;
        rdata = dscp_class[index];
        if (write && range_ok && strb == 4'hf)
          dscp_class[index] = field;
      end else if (addr >= 12'h400 && addr < 12'h400 + 12'(num_queues * 32)) begin
        int queue;
        int offset;
        exists = 1;
        queue = (addr - 12'h400) / 32;
        offset = (addr - 12'h400) % 32;
        case (offset)
          0: begin
            rdata = {23'd0, q_shape_en[queue], 3'(q_prio[queue]), 3'(q_level[queue]), q_strict[queue], q_en[queue]};
            if (write && strb == 4'hf) begin
              q_en[queue] = wdata[0];
              q_strict[queue] = wdata[1];
              q_level[queue] = wdata[4:2];
              q_prio[queue] = wdata[7:5];
              if (wdata[8] && !q_shape_en[queue])
                tokens[queue] = longint'(q_burst[queue]) * 256;
              q_shape_en[queue] = wdata[8];
            end
          end
          4: begin
            field = wdata[15:0];
            range_ok = field >= MIN_QUANTUM;
            rdata = q_quantum[queue];
            if (write && range_ok && strb == 4'hf)
              q_quantum[queue] = field;
          end
          8: begin
            rdata = q_rate[queue];
            if (write && strb == 4'hf)
              q_rate[queue] = wdata[15:0];
          end
          12: begin
            rdata = q_burst[queue];
            if (write && strb == 4'hf)
              q_burst[queue] = wdata[15:0];
          end
          default: begin
            read_only = 1;
            known = 0;
          end
        endcase
      end

      if (!exists) begin
        error = 1;
        rdata = 0;
        known = 1;
      end else if (write) begin
        error = read_only || !range_ok || strb != 4'hf;
        known = 1;
        rdata = 0;
      end
    endfunction

    // INGRESS

    function int class_of(logic [63:0] sb);
      if (sb[27])
        return dscp_class[sb[26:21]];
      return pcp_class[sb[20:18]];
    endfunction

    function int vl_of(logic [63:0] sb);
      return sl_vl[sb[17:14]];
    endfunction

    // Sideband of a sop cell that reaches queue through the DSCP table, else
    // through the PCP table. sop is 0 when no entry maps to the queue.
    function logic [63:0] sop_sideband(int queue, int length, int sl, int unsigned noise);
      logic [63:0] sb;
      int dscp;
      int pcp;
      dscp = -1;
      pcp = -1;
      for (int d = 0; d < 64; d++)
        if (dscp < 0 && dscp_class[d] == queue)
          dscp = d;
      for (int p = 0; p < NUM_PRIOS; p++)
        if (pcp < 0 && pcp_class[p] == queue)
          pcp = p;
      sb = '0;
      sb[13:0] = length;
      sb[17:14] = sl;
      sb[63:30] = {noise, 2'b10};
      if (dscp >= 0 && (pcp < 0 || noise[31])) begin
        sb[26:21] = dscp;
        sb[27] = 1;
        sb[20:18] = noise[2:0];
        sb[28] = 1;
      end else if (pcp >= 0) begin
        sb[20:18] = pcp;
        sb[26:21] = noise[8:3];
        sb[27] = 0;
        sb[28] = 1;
      end
      return sb;
    endfunction

    local function void pad_and_close(longint cycle);
      while (in_packet.data.size() < in_packet.cells)
        in_packet.data.push_back('0);
      close_packet(cycle);
    endfunction

    local function void close_packet(longint cycle);
      in_packet.last_take = cycle;
      store[in_packet.queue].push_back(in_packet);
      in_packet = null;
      in_state = INGRESS_IDLE;
    endfunction

    // One cell taken at in_*. enable_known is 0 while a QCFG write to the
    // packet's queue is in flight, which makes a discard possible either way.
    function void ingress_take(logic [511:0] data, logic [63:0] sb, longint cycle, bit enable_known);
      bit sop;
      bit eop;
      sop = sb[28];
      eop = sb[29];

      if (sop) begin
        int length;
        int queue;
        int cells;
        int prio;
        if (in_state == INGRESS_PACKET) begin
          mismatch_count++;
          pad_and_close(cycle);
        end
        in_state = INGRESS_IDLE;
        length = sb[13:0];
        queue = class_of(sb);
        cells = (length + CELL_BYTES - 1) / CELL_BYTES;
        if (queue_cells[queue] == 0)
          count_prio[queue] = q_prio[queue];
        prio = count_prio[queue];

        if (length == 0 || length > MAX_LENGTH || (enable_known && !q_en[queue])) begin
          drop_count++;
          in_remaining = cells - 1;
          if (in_remaining > 0 && !eop)
            in_state = INGRESS_DISCARD;
          return;
        end

        if (held[prio] - held_maybe[prio] - limit_slack[prio] + cells > prio_limit[prio]) begin
          drop_count++;
          in_remaining = cells - 1;
          if (in_remaining > 0 && !eop)
            in_state = INGRESS_DISCARD;
          return;
        end

        in_packet = new();
        in_packet.uid = data[31:0];
        in_packet.queue = queue;
        in_packet.vl = vl_of(sb);
        in_packet.length = length;
        in_packet.cells = cells;
        in_packet.prio = prio;
        in_packet.maybe_dropped = !enable_known || held[prio] + cells > prio_limit[prio];
        in_packet.first_take = cycle;
        in_packet.data.push_back(data);
        held[prio] += cells;
        queue_cells[queue] += cells;
        if (in_packet.maybe_dropped) begin
          held_maybe[prio] += cells;
          drop_unresolved++;
        end
        in_remaining = cells - 1;
        in_state = INGRESS_PACKET;
        if (in_remaining == 0) begin
          if (!eop) begin
            mismatch_count++;
            in_state = INGRESS_TRAIL;
            in_packet.last_take = cycle;
            store[in_packet.queue].push_back(in_packet);
            in_packet = null;
          end else begin
            close_packet(cycle);
          end
        end else if (eop) begin
          mismatch_count++;
          pad_and_close(cycle);
        end
        return;
      end

      case (in_state)
        INGRESS_PACKET: begin
          in_packet.data.push_back(data);
          in_remaining--;
          if (in_remaining == 0) begin
            if (!eop) begin
              mismatch_count++;
              in_packet.last_take = cycle;
              store[in_packet.queue].push_back(in_packet);
              in_packet = null;
              in_state = INGRESS_TRAIL;
            end else begin
              close_packet(cycle);
            end
          end else if (eop) begin
            mismatch_count++;
            pad_and_close(cycle);
          end
        end
        INGRESS_DISCARD: begin
          in_remaining--;
          if (in_remaining <= 0 || eop)
            in_state = INGRESS_IDLE;
        end
        INGRESS_TRAIL: begin
          if (eop)
            in_state = INGRESS_IDLE;
        end
        default: begin
          mismatch_count++;
        end
      endcase
    endfunction

    // Packet leaves the store, either at its sop on eg_* or as a resolved drop.
    function void packet_gone(eqs_packet packet, bit dropped);
      held[packet.prio] -= dropped ? packet.cells : 0;
      queue_cells[packet.queue] -= dropped ? packet.cells : 0;
      if (packet.maybe_dropped) begin
        held_maybe[packet.prio] -= packet.cells;
        drop_unresolved--;
        if (dropped)
          drop_count++;
      end
    endfunction

    // One cell of the packet left on eg_*.
    function void cell_gone(eqs_packet packet);
      if (held[packet.prio] > 0)
        held[packet.prio]--;
      if (queue_cells[packet.queue] > 0)
        queue_cells[packet.queue]--;
    endfunction

    function int cells_held(int queue);
      int total;
      total = 0;
      for (int i = 0; i < store[queue].size(); i++)
        total += store[queue][i].cells;
      return total;
    endfunction

    function int total_held();
      int total;
      total = 0;
      for (int q = 0; q < num_queues; q++)
        total += cells_held(q);
      return total;
    endfunction

    // SCHEDULER

    // Checks one grant against strict priority and DWRR, given the exact set
    // of eligible queues, and applies it. A round-robin pointer that no grant
    // has set since reset accepts any candidate and is learned from it.
    function bit apply_grant(bit eligible[MAX_QUEUES], int queue, int length, output string why);
      int top_level;
      bit any_strict;
      bit active[NUM_GROUPS];
      bit any_positive;
      int group;
      int pick;
      why = "";
      any_strict = 0;
      top_level = -1;

      if (!eligible[queue]) begin
        why = $sformatf("queue %0d granted but not eligible", queue);
        return 0;
      end

      for (int q = 0; q < num_queues; q++)
        if (eligible[q] && q_strict[q]) begin
          any_strict = 1;
          if (q_level[q] > top_level)
            top_level = q_level[q];
        end

      if (any_strict) begin
        if (!q_strict[queue] || q_level[queue] != top_level) begin
          why = $sformatf("queue %0d granted while strict level %0d is eligible", queue, top_level);
          return 0;
        end
        if (strict_last_known[top_level]) begin
          pick = -1;
          for (int k = 1; k <= num_queues; k++) begin
            int q;
            q = (strict_last[top_level] + k) % num_queues;
            if (pick < 0 && eligible[q] && q_strict[q] && q_level[q] == top_level)
              pick = q;
          end
          if (pick != queue) begin
            why = $sformatf("strict level %0d: queue %0d granted, round robin gives %0d", top_level, queue, pick);
            return 0;
          end
        end
        strict_last[top_level] = queue;
        strict_last_known[top_level] = 1;
        return 1;
      end

      if (q_strict[queue]) begin
        why = $sformatf("queue %0d is strict but no strict queue was eligible", queue);
        return 0;
      end

      // groups
      any_positive = 0;
      for (int g = 0; g < NUM_GROUPS; g++)
        active[g] = 0;
      for (int q = 0; q < num_queues; q++)
        if (eligible[q])
          active[q_level[q]] = 1;
      for (int g = 0; g < NUM_GROUPS; g++)
        if (active[g] && group_deficit[g] > 0)
          any_positive = 1;
      if (!any_positive)
        for (int g = 0; g < NUM_GROUPS; g++)
          if (active[g])
            group_deficit[g] += group_quantum[g];
      group = q_level[queue];
      if (group_deficit[group] <= 0) begin
        why = $sformatf("queue %0d granted in group %0d with deficit %0d", queue, group, group_deficit[group]);
        return 0;
      end
      if (group_last_known) begin
        pick = -1;
        for (int k = 0; k < NUM_GROUPS; k++) begin
          int g;
          g = (group_last + k) % NUM_GROUPS;
          if (pick < 0 && active[g] && group_deficit[g] > 0)
            pick = g;
        end
        if (pick != group) begin
          why = $sformatf("group %0d granted (queue %0d), DWRR gives group %0d", group, queue, pick);
          return 0;
        end
      end

      // queues of the group
      any_positive = 0;
      for (int q = 0; q < num_queues; q++)
        if (eligible[q] && !q_strict[q] && q_level[q] == group && queue_deficit[q] > 0)
          any_positive = 1;
      if (!any_positive)
        for (int q = 0; q < num_queues; q++)
          if (eligible[q] && !q_strict[q] && q_level[q] == group)
            queue_deficit[q] += q_quantum[q];
      if (queue_deficit[queue] <= 0) begin
        why = $sformatf("queue %0d granted with deficit %0d", queue, queue_deficit[queue]);
        return 0;
      end
      if (queue_last_known[group]) begin
        pick = -1;
        for (int k = 0; k < num_queues; k++) begin
          int q;
          q = (queue_last[group] + k) % num_queues;
          if (pick < 0 && eligible[q] && !q_strict[q] && q_level[q] == group && queue_deficit[q] > 0)
            pick = q;
        end
        if (pick != queue) begin
          why = $sformatf("group %0d: queue %0d granted, DWRR gives %0d", group, queue, pick);
          return 0;
        end
      end

      group_deficit[group] -= length;
      queue_deficit[queue] -= length;
      group_last = group;
      group_last_known = 1;
      queue_last[group] = queue;
      queue_last_known[group] = 1;
      return 1;
    endfunction

    // Token buckets for queues with RATE 0, where the count is exact.
    function void charge_tokens(int queue, int length);
      if (q_shape_en[queue])
        tokens[queue] -= longint'(length) * 256;
    endfunction

    function void add_tokens(int cycles);
      for (int q = 0; q < num_queues; q++) begin
        if (!q_shape_en[q]) begin
          tokens[q] = longint'(q_burst[q]) * 256;
        end else begin
          tokens[q] += longint'(q_rate[q]) * cycles;
          if (tokens[q] > longint'(q_burst[q]) * 256)
            tokens[q] = longint'(q_burst[q]) * 256;
        end
      end
    endfunction

  endclass

endpackage
