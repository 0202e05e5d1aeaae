// Queue manager with the per-queue lookahead, counts, link chase and link write buffer.
module eqs_qmgr #(
  parameter int NUM_QUEUES = 32
) (
  input  logic                      clk,
  input  logic                      rst,

  // WRITER, STAGE W
  input  logic                      enq_valid,
  input  logic [5:0]                enq_queue,
  input  logic [9:0]                enq_addr,
  input  logic [19:0]               enq_meta,
  output logic                      lwb_stall,
  output logic [NUM_QUEUES-1:0]     occupied,         // cells enqueued and not yet popped

  // SCHEDULER
  input  logic [NUM_QUEUES-1:0]     grant_onehot,     // packet grant, late in the cycle
  input  logic [NUM_QUEUES-1:0]     lock_onehot,      // locked cell of a granted packet, from flops
  output logic [NUM_QUEUES-1:0]     head_ready,       // complete packet at the head
  output logic [NUM_QUEUES*14-1:0]  head_length,
  output logic [NUM_QUEUES*4-1:0]   head_vl,
  output logic [NUM_QUEUES*14-1:0]  next_pop_length,  // head for the next cycle if the queue pops now
  output logic [NUM_QUEUES*4-1:0]   next_pop_vl,
  output logic [NUM_QUEUES*14-1:0]  next_keep_length, // head for the next cycle if it does not pop
  output logic [NUM_QUEUES*4-1:0]   next_keep_vl,

  // READER, STAGE H
  output logic                      cell_valid,
  output logic [9:0]                cell_addr,
  output logic [19:0]               cell_meta,
  output logic [5:0]                cell_queue,

  // LINK MACROS, BANK b IN [8*b +: 8] AND [32*b +: 32]
  output logic [3:0]                link_ce,
  output logic [3:0]                link_we,
  output logic [31:0]               link_addr,
  output logic [127:0]              link_wdata,
  input  logic [127:0]              link_rdata,

  // STATUS
  output logic [NUM_QUEUES*11-1:0]  st_cells,
  output logic [NUM_QUEUES*11-1:0]  st_packets
);

  localparam int N = NUM_QUEUES;
  localparam int LOOK = 4;
  localparam int BANKS = 4;
  localparam int LWB_DEPTH = 8;
  localparam int LWB_STALL = 4;

  // A lookahead entry and a link word carry {meta[19:0], addr[9:0]}.
  localparam int EW = 30;

  function automatic logic [5:0] queue_index(input logic [N-1:0] onehot);
    logic [5:0] index;
    index = 6'd0;
    for (int q = 0; q < N; q++) begin
      index = index | (onehot[q] ? 6'(q) : 6'd0);
    end
    return index;
  endfunction

  // ENQUEUE
  logic [N-1:0]  enq_onehot;
  logic          enq_eop;
  logic [EW-1:0] enq_entry;

  for (genvar q = 0; q < N; q++) begin : g_enq
    assign enq_onehot[q] = enq_valid && (enq_queue == 6'(q));
  end

  assign enq_eop = enq_meta[1];
  assign enq_entry = {enq_meta, enq_addr};

  // POPS
  logic [N-1:0] pop;
  logic         lock_pop;

  assign pop = grant_onehot | lock_onehot;
  assign lock_pop = |lock_onehot;

  // LINK READ PIPELINE
  // A refill read issues in cycle k, the link macro answers in k+1 and the
  // word sits in the arrival register in k+2, from where it is written into
  // the slot that the read reserved. Only the chase takes the raw macro
  // output, as the next read address.
  logic           refill_valid;
  logic [N-1:0]   refill_owner;             // popped in the previous cycle
  logic           read_busy;                // a link read was issued in the previous cycle
  logic [N-1:0]   read_owner;
  logic [1:0]     read_slot_q;
  logic [9:0]     read_addr_q;
  logic           hit_valid;
  logic [EW-1:0]  hit_word;
  logic [EW-1:0]  macro_word;
  logic           arrival_valid;
  logic [N-1:0]   arrival_owner;
  logic [1:0]     arrival_slot;
  logic [EW-1:0]  arrival_word;

  assign macro_word = hit_valid ? hit_word : link_rdata[32*read_addr_q[9:8] +: EW];

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
      arrival_owner <= '0;
    end else begin
      arrival_valid <= read_busy;
      arrival_owner <= read_busy ? read_owner : '0;
    end
  end

  always_ff @(posedge clk) begin
    arrival_slot <= read_slot_q;
    arrival_word <= macro_word;
  end

  // PER-QUEUE STATE
  // The lookahead is a ring of four slots. A slot is reserved when a read
  // issues for it or a cell is enqueued straight into it, and holds its word
  // from the arrival register or the enqueue. Cells beyond the reserved slots
  // are counted in rest and reached by link reads.
  logic [N-1:0]     rest_any;
  logic [N-1:0]     ring_full;
  logic [N-1:0]     direct_queue;           // enqueue straight into a slot
  logic [N-1:0]     read_here_queue;
  logic [N*10-1:0]  tail_flat;
  logic [N*10-1:0]  last_flat;              // address of the newest reserved cell
  logic [N*2-1:0]   free_slot_flat;         // first slot after the reserved ones
  logic [N*EW-1:0]  head_flat;

  logic           need;
  logic [1:0]     read_slot;

  for (genvar q = 0; q < N; q++) begin : g_queue
    logic [EW-1:0]   slot_word [LOOK];
    logic [LOOK-1:0] slot_valid;
    logic [1:0]      head_ptr;
    logic [2:0]      used;                   // reserved slots
    logic [10:0]     rest;                   // cells beyond the reserved slots
    logic [10:0]     packets;                // complete packets not yet granted
    logic [9:0]      tail;
    logic [17:0]     head_meta;              // {length, vl} of the head, for the scheduler

    logic            direct;
    logic            reserve;
    logic [1:0]      free_slot;
    logic [1:0]      next_slot;
    logic [1:0]      last_slot;
    logic            at_arrival;
    logic [EW-1:0]   keep_word;
    logic [EW-1:0]   pop_word;
    logic            keep_here;
    logic            pop_here;
    logic            keep_packet;
    logic            pop_packet;
    logic            keep_ready;
    logic            pop_ready;
    logic [10:0]     packets_enq;

    assign free_slot = head_ptr + used[1:0];
    assign next_slot = head_ptr + 2'd1;
    assign last_slot = free_slot - 2'd1;
    assign direct = enq_onehot[q] && (rest == 11'd0) && !used[2];
    assign reserve = direct || read_here_queue[q];
    assign at_arrival = arrival_valid && arrival_owner[q];

    // HEAD FOR THE NEXT CYCLE
    // Both candidates come from flops: a slot, the arrival register or the
    // enqueue register. The grant only picks one of them.
    always_comb begin
      if (slot_valid[head_ptr]) begin
        keep_word = slot_word[head_ptr];
        keep_here = 1'b1;
      end else if (at_arrival && (arrival_slot == head_ptr)) begin
        keep_word = arrival_word;
        keep_here = 1'b1;
      end else begin
        keep_word = enq_entry;
        keep_here = direct && (free_slot == head_ptr);
      end
      if (slot_valid[next_slot]) begin
        pop_word = slot_word[next_slot];
        pop_here = 1'b1;
      end else if (at_arrival && (arrival_slot == next_slot)) begin
        pop_word = arrival_word;
        pop_here = 1'b1;
      end else begin
        pop_word = enq_entry;
        pop_here = direct && (free_slot == next_slot);
      end
    end

    // A grant takes its packet out of the complete count, a locked cell does not.
    assign keep_packet = (packets != 11'd0) || (enq_onehot[q] && enq_eop);
    assign pop_packet = (lock_pop ? (packets != 11'd0) : (packets > 11'd1)) || (enq_onehot[q] && enq_eop);
    assign keep_ready = keep_here && keep_word[10] && keep_packet;
    assign pop_ready = pop_here && pop_word[10] && pop_packet;
    assign packets_enq = packets + {10'd0, enq_onehot[q] && enq_eop};

    assign next_keep_length[14*q +: 14] = keep_word[29:16];
    assign next_keep_vl[4*q +: 4] = keep_word[15:12];
    assign next_pop_length[14*q +: 14] = pop_word[29:16];
    assign next_pop_vl[4*q +: 4] = pop_word[15:12];

    assign head_flat[EW*q +: EW] = slot_word[head_ptr];
    assign head_length[14*q +: 14] = head_meta[17:4];
    assign head_vl[4*q +: 4] = head_meta[3:0];

    // UPDATE
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid <= '0;
        head_ptr <= 2'd0;
        used <= 3'd0;
        rest <= 11'd0;
        packets <= 11'd0;
        tail <= 10'd0;
        head_ready[q] <= 1'b0;
      end else begin
        for (int i = 0; i < LOOK; i++) begin
          if ((direct && (free_slot == 2'(i))) || (at_arrival && (arrival_slot == 2'(i)))) begin
            slot_valid[i] <= 1'b1;
          end else if (pop[q] && (head_ptr == 2'(i))) begin
            slot_valid[i] <= 1'b0;
          end
        end
        head_ptr <= head_ptr + {1'b0, pop[q]};
        used <= used + {2'd0, reserve} - {2'd0, pop[q]};
        rest <= rest + {10'd0, enq_onehot[q] && !direct} - {10'd0, read_here_queue[q]};
        packets <= grant_onehot[q] ? packets_enq - 11'd1 : packets_enq;
        head_ready[q] <= pop[q] ? pop_ready : keep_ready;
        if (enq_onehot[q]) begin
          tail <= enq_addr;
        end
      end
    end

    // Slots and the head copy carry no reset, their valid bits do.
    always_ff @(posedge clk) begin
      head_meta <= pop[q] ? pop_word[29:12] : keep_word[29:12];
      for (int i = 0; i < LOOK; i++) begin
        if (direct && (free_slot == 2'(i))) begin
          slot_word[i] <= enq_entry;
        end else if (at_arrival && (arrival_slot == 2'(i))) begin
          slot_word[i] <= arrival_word;
        end
      end
    end

    // The newest reserved cell is in its slot, in the arrival register, or
    // at the macro output, which the chase takes instead.
    assign last_flat[10*q +: 10] = (at_arrival && (arrival_slot == last_slot)) ? arrival_word[9:0] : slot_word[last_slot][9:0];
    assign free_slot_flat[2*q +: 2] = free_slot;
    assign tail_flat[10*q +: 10] = tail;
    assign direct_queue[q] = direct;
    assign rest_any[q] = rest != 11'd0;
    assign ring_full[q] = used[2];
    assign occupied[q] = (used != 3'd0) || (rest != 11'd0);

    assign st_cells[11*q +: 11] = rest + 11'(used);
    assign st_packets[11*q +: 11] = packets;

    a_pop_head : assert property (@(posedge clk) disable iff (rst) pop[q] |-> slot_valid[head_ptr]);
    a_ring_room : assert property (@(posedge clk) disable iff (rst) reserve |-> !used[2]);
    a_ring_full : assert property (@(posedge clk) disable iff (rst) (rest != 11'd0) |-> (used[2] || refill_owner[q]));
    a_head_meta : assert property (@(posedge clk) disable iff (rst) head_ready[q] |-> (head_meta == slot_word[head_ptr][29:12]));
    a_arrival_slot : assert property (@(posedge clk) disable iff (rst) at_arrival |-> !slot_valid[arrival_slot]);
  end

  // REFILL READ
  // The queue popped in the previous cycle reads the link of its newest
  // reserved cell when cells lie beyond. When that cell is at the macro
  // output now, its address comes straight from there, so the macro's input
  // register is the only register in the chase loop.
  logic           chase;
  logic [9:0]     look_last;
  logic [9:0]     read_addr;
  logic [1:0]     read_bank;

  assign read_here_queue = (refill_valid && need) ? refill_owner : '0;

  always_comb begin
    need = 1'b0;
    chase = 1'b0;
    look_last = '0;
    read_slot = '0;
    for (int q = 0; q < N; q++) begin
      need = need | (refill_owner[q] && rest_any[q] && !ring_full[q]);
      chase = chase | (refill_owner[q] && read_busy && read_owner[q]);
      look_last = look_last | (refill_owner[q] ? last_flat[10*q +: 10] : 10'd0);
      read_slot = read_slot | (refill_owner[q] ? free_slot_flat[2*q +: 2] : 2'd0);
    end
    need = need && refill_valid;
  end

  assign read_addr = chase ? macro_word[9:0] : look_last;
  assign read_bank = read_addr[9:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_valid <= 1'b0;
      refill_owner <= '0;
      read_busy <= 1'b0;
      read_owner <= '0;
    end else begin
      refill_valid <= |pop;
      refill_owner <= pop;
      read_busy <= need;
      read_owner <= refill_owner;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= read_addr;
    read_slot_q <= read_slot;
  end

  // LINK WRITE
  // An enqueue writes link[old tail], except into an empty queue and when
  // the cell goes straight into a slot.
  logic          write_valid;
  logic [9:0]    write_addr;
  logic [EW-1:0] write_word;

  always_comb begin
    write_valid = 1'b0;
    write_addr = '0;
    for (int q = 0; q < N; q++) begin
      write_valid = write_valid | (enq_onehot[q] && occupied[q] && !direct_queue[q]);
      write_addr = write_addr | (enq_onehot[q] ? tail_flat[10*q +: 10] : 10'd0);
    end
  end

  assign write_word = enq_entry;

  // LINK WRITE BUFFER
  // Each bank keeps its waiting writes oldest first with unique rows. A read
  // of the bank always wins the macro, a waiting write drains in the next
  // cycle without a read, and a new write joins the queue whenever one waits.
  // Both next states are formed before the read bank is known, which then
  // only picks one.
  logic [LWB_DEPTH-1:0] lwb_valid [BANKS];
  logic [7:0]           lwb_row [BANKS][LWB_DEPTH];
  logic [EW-1:0]        lwb_word [BANKS][LWB_DEPTH];
  logic [BANKS-1:0]     lwb_full_next;
  logic [BANKS-1:0]     lwb_hit;
  logic [EW-1:0]        lwb_hit_word [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                 read_here;
    logic                 write_here;
    logic                 drain;
    logic                 direct_write;
    logic [LWB_DEPTH-1:0] match;             // against the buffer as it stands
    logic                 match_any;
    logic                 match_any_shift;
    logic [LWB_DEPTH-1:0] append_read;       // the bank is read: no drain, the write joins
    logic [LWB_DEPTH-1:0] append_drain;      // the oldest entry drains, the write joins
    logic [LWB_DEPTH-1:0] valid_read;
    logic [LWB_DEPTH-1:0] valid_drain;
    logic [LWB_DEPTH-1:0] valid_next;

    assign read_here = need && (read_bank == 2'(b));
    assign write_here = write_valid && (write_addr[9:8] == 2'(b));
    assign drain = !read_here && lwb_valid[b][0];
    assign direct_write = !read_here && !lwb_valid[b][0] && write_here;

    // MACRO PINS
    assign link_ce[b] = !rst && (read_here || drain || direct_write);
    assign link_we[b] = !read_here && (drain || direct_write);
    assign link_addr[8*b +: 8] = read_here ? read_addr[7:0] : (drain ? lwb_row[b][0] : write_addr[7:0]);
    assign link_wdata[32*b +: 32] = {2'b00, drain ? lwb_word[b][0] : write_word};

    // QUEUE UPDATE
    always_comb begin
      for (int i = 0; i < LWB_DEPTH; i++) begin
        match[i] = lwb_valid[b][i] && (lwb_row[b][i] == write_addr[7:0]);
      end
      match_any = |match;
      match_any_shift = |match[LWB_DEPTH-1:1];
      for (int i = 0; i < LWB_DEPTH; i++) begin
        append_read[i] = write_here && !match_any && !lwb_valid[b][i] && ((i == 0) || lwb_valid[b][(i + LWB_DEPTH - 1) % LWB_DEPTH]);
        append_drain[i] = write_here && !match_any_shift && ((i == LWB_DEPTH - 1) || !lwb_valid[b][(i + 1) % LWB_DEPTH]) && lwb_valid[b][i];
      end
      valid_read = lwb_valid[b] | append_read;
      valid_drain = ({1'b0, lwb_valid[b][LWB_DEPTH-1:1]} | append_drain);
      if (read_here) begin
        valid_next = valid_read;
      end else if (lwb_valid[b][0]) begin
        valid_next = valid_drain;
      end else begin
        valid_next = lwb_valid[b];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lwb_valid[b] <= '0;
      end else begin
        lwb_valid[b] <= valid_next;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < LWB_DEPTH; i++) begin
        if (read_here) begin
          lwb_row[b][i] <= append_read[i] ? write_addr[7:0] : lwb_row[b][i];
          lwb_word[b][i] <= ((write_here && match[i]) || append_read[i]) ? write_word : lwb_word[b][i];
        end else if (lwb_valid[b][0]) begin
          lwb_row[b][i] <= append_drain[i] ? write_addr[7:0] : lwb_row[b][(i + 1) % LWB_DEPTH];
          lwb_word[b][i] <= ((write_here && match[(i + 1) % LWB_DEPTH] && (i < LWB_DEPTH - 1)) || append_drain[i]) ? write_word : lwb_word[b][(i + 1) % LWB_DEPTH];
        end
      end
    end

    assign lwb_full_next[b] = valid_next[LWB_STALL-1];

    // READ HIT
    // The buffer is compared in the cycle after the read, off the macro
    // output. A bank never drains in its read cycle, and a write to it in
    // that cycle joins the buffer, so the buffer then holds the newest word
    // of every row it held at the read. Rows are unique, so at most one
    // entry matches.
    always_comb begin
      lwb_hit[b] = 1'b0;
      lwb_hit_word[b] = '0;
      for (int i = 0; i < LWB_DEPTH; i++) begin
        lwb_hit[b] = lwb_hit[b] | (lwb_valid[b][i] && (lwb_row[b][i] == read_addr_q[7:0]));
        lwb_hit_word[b] = lwb_hit_word[b] | ((lwb_valid[b][i] && (lwb_row[b][i] == read_addr_q[7:0])) ? lwb_word[b][i] : '0);
      end
    end

    a_lwb_room : assert property (@(posedge clk) disable iff (rst) !(read_here && write_here && !match_any && lwb_valid[b][LWB_DEPTH-1]));
    a_lwb_unique : assert property (@(posedge clk) disable iff (rst) $onehot0(match));
    a_lwb_single : assert property (@(posedge clk) disable iff (rst) !(read_here && (drain || direct_write)));
  end

  assign hit_valid = read_busy && lwb_hit[read_addr_q[9:8]];
  assign hit_word = lwb_hit_word[read_addr_q[9:8]];

  always_ff @(posedge clk) begin
    if (rst) begin
      lwb_stall <= 1'b0;
    end else begin
      lwb_stall <= |lwb_full_next;
    end
  end

  // CELL REGISTER
  logic [EW-1:0] pop_head;

  always_comb begin
    pop_head = '0;
    for (int q = 0; q < N; q++) begin
      pop_head = pop_head | (pop[q] ? head_flat[EW*q +: EW] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_valid <= 1'b0;
      cell_addr <= 10'd0;
      cell_meta <= 20'd0;
      cell_queue <= 6'd0;
    end else begin
      cell_valid <= |pop;
      cell_addr <= pop_head[9:0];
      cell_meta <= pop_head[29:10];
      cell_queue <= queue_index(pop);
    end
  end

  // ASSERTIONS
  a_pop_onehot : assert property (@(posedge clk) disable iff (rst) $onehot0(pop));
  a_enq_queue : assert property (@(posedge clk) disable iff (rst) enq_valid |-> (enq_queue < 6'(N)));

endmodule
