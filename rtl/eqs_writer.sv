// Ingress pipeline from the west pins to the buffer write and the enqueue.
module eqs_writer #(
  parameter int NUM_QUEUES = 32
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,

  // INGRESS PORTS
  input  logic                    in_valid,
  input  logic [511:0]            in_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             in_sb,              // bits 63:30 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    in_ready,
  output logic [7:0]              in_stop,

  // CONFIGURATION
  input  logic [NUM_QUEUES-1:0]   cfg_en,
  input  logic [3*NUM_QUEUES-1:0] cfg_prio,
  input  logic [87:0]             cfg_prio_limit,     // 8 x 11
  input  logic [47:0]             cfg_pcp_class,      // 8 x 6
  input  logic [63:0]             cfg_sl_vl,          // 16 x 4
  input  logic [383:0]            cfg_dscp_class,     // 64 x 6

  // STATUS
  output logic [31:0]             st_drop_count,
  output logic [31:0]             st_mismatch_count,
  output logic [10:0]             st_free_cells,

  // BUFFER WRITE, STAGE A
  output logic                    buf_wr_valid,
  output logic [9:0]              buf_wr_addr,
  output logic [511:0]            buf_wr_data,

  // READER
  input  logic                    read_valid,
  input  logic [1:0]              read_bank,
  input  logic                    free_valid,
  input  logic [9:0]              free_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]              free_queue,         // checked against the cell register only
  /* verilator lint_on UNUSEDSIGNAL */

  // HUB, STAGE W
  output logic                    enq_valid,
  output logic [5:0]              enq_queue,
  output logic [9:0]              enq_addr,
  output logic [19:0]             enq_meta,
  input  logic                    lwb_stall,
  input  logic [NUM_QUEUES-1:0]   hub_occupied,       // cells enqueued and not yet popped

  // HUB CELL REGISTER, STAGE H
  input  logic                    cell_valid,
  input  logic [5:0]              cell_queue
);

  localparam int BANKS = 4;
  localparam int PRIOS = 8;
  localparam logic [13:0] MAX_LENGTH = 14'd9216;
  localparam logic [10:0] BUFFER_CELLS = 11'd1024;
  localparam logic [7:0] MAX_PACKET_CELLS = 8'd144;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_STORE,
    MODE_DROP,
    MODE_PAD
  } mode_t;

  localparam int QUEUE_BITS = $clog2(NUM_QUEUES);

  // Index of the lowest set bit of 4, 16 and 256 bits
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] lowest4(input logic [3:0] x);
    logic [1:0] index;
    index[1] = !x[0] && !x[1];
    index[0] = !x[0] && (x[1] || !x[2]);
    return index;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [3:0] lowest16(input logic [15:0] x);
    logic [3:0] group_any;
    logic [1:0] group_index;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |x[4*g +: 4];
    end
    group_index = lowest4(group_any);
    return {group_index, lowest4(x[4*group_index +: 4])};
  endfunction

  function automatic logic [7:0] lowest256(input logic [255:0] x);
    logic [15:0] group_any;
    logic [3:0]  group_index;
    logic [3:0]  inner_index [16];
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |x[16*g +: 16];
      inner_index[g] = lowest16(x[16*g +: 16]);
    end
    group_index = lowest16(group_any);
    return {group_index, inner_index[group_index]};
  endfunction

  // STAGE I, INPUT REGISTER
  logic         ready_q;
  logic         take;
  logic         i_valid;
  logic         i_moves;
  logic         i_valid_next;
  logic         i_gclk;
  logic [511:0] i_data;
  logic [29:0]  i_sb;

  assign in_ready = ready_q && !rst;
  assign take = in_valid && in_ready;
  assign i_valid_next = take || (i_valid && !i_moves);

  eqs_clock_gate u_input_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (i_gclk)
  );

  always_ff @(posedge i_gclk) begin
    i_data <= in_data;
    i_sb <= in_sb[29:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      i_valid <= 1'b0;
    end else begin
      i_valid <= i_valid_next;
    end
  end

  // STAGE M, CLASS LOOKUP
  logic [13:0] i_length;
  logic [5:0]  map_queue;
  logic [3:0]  map_vl;
  logic        map_queue_ok;
  logic [QUEUE_BITS-1:0] map_index;
  logic        map_en;
  logic [2:0]  map_prio;
  logic        map_length_bad;
  logic [7:0]  map_cells;
  logic        map_drop;
  logic [3*NUM_QUEUES-1:0] count_prio;  // priority that each queue's cells are counted under
  logic [10:0] occupancy [PRIOS];
  logic [11:0] room [PRIOS];           // signed, limit less occupancy
  logic [PRIOS-1:0] prio_over;

  assign i_length = i_sb[13:0];

  eqs_mapper u_mapper (
    .sl             (i_sb[17:14]),
    .pcp            (i_sb[20:18]),
    .dscp           (i_sb[26:21]),
    .use_dscp       (i_sb[27]),
    .cfg_pcp_class  (cfg_pcp_class),
    .cfg_sl_vl      (cfg_sl_vl),
    .cfg_dscp_class (cfg_dscp_class),
    .queue_id       (map_queue),
    .vl             (map_vl)
  );

  // A class without a queue is treated as a disabled queue.
  assign map_queue_ok = map_queue < 6'(NUM_QUEUES);
  assign map_index = map_queue_ok ? map_queue[QUEUE_BITS-1:0] : '0;
  assign map_en = map_queue_ok && cfg_en[map_index];
  assign map_prio = count_prio[3*map_index +: 3];
  assign map_length_bad = (i_length == 14'd0) || (i_length > MAX_LENGTH);
  assign map_cells = i_length[13:6] + {7'd0, |i_length[5:0]};

  // STAGE M, LIMIT CHECK
  // The discard is decided, and a stored packet counted, as the sop leaves I,
  // so occupancy covers every sop behind I. The room left under each limit is
  // kept in a register, so the check is one compare against the cell count.
  // The room is formed from the limit of the cycle before, so a new
  // PRIO_LIMIT applies one cycle after the core writes it, many cycles before
  // the APB transfer completes.
  for (genvar p = 0; p < PRIOS; p++) begin : g_room
    assign prio_over[p] = room[p][11] || ((room[p][10:8] == 3'd0) && (room[p][7:0] < map_cells));
  end

  assign map_drop = map_length_bad || !map_en || prio_over[map_prio];

  // STAGE M, SKID BUFFER
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [13:0] length;
    logic [3:0]  vl;
    logic [5:0]  queue_id;
    logic        drop;
    logic [7:0]  cells;
  } cell_info_t;

  cell_info_t   i_info;
  cell_info_t   main_info;
  cell_info_t   spare_info;
  logic [511:0] main_data;
  logic [511:0] spare_data;
  logic         main_valid;
  logic         spare_valid;
  logic         pop;
  logic         main_take_spare;
  logic         main_take_input;
  logic         main_load;
  logic         spare_take_input;
  logic         main_valid_next;
  logic         spare_valid_next;
  logic         main_gclk;
  logic         spare_gclk;

  assign i_info.sop = i_sb[28];
  assign i_info.eop = i_sb[29];
  assign i_info.length = i_length;
  assign i_info.vl = map_vl;
  assign i_info.queue_id = map_queue;
  assign i_info.drop = map_drop;
  assign i_info.cells = map_cells;

  assign main_take_spare = main_valid && pop && spare_valid;
  assign main_take_input = i_valid && (!main_valid || (pop && !spare_valid));
  assign main_load = main_take_spare || main_take_input;
  assign spare_take_input = i_valid && main_valid && (spare_valid ? pop : !pop);
  assign i_moves = main_take_input || spare_take_input;

  assign main_valid_next = main_load || (main_valid && !pop);
  assign spare_valid_next = spare_take_input || (spare_valid && !pop);

  eqs_clock_gate u_main_gate (
    .clk     (clk),
    .en      (main_load),
    .test_en (test_en),
    .gclk    (main_gclk)
  );

  eqs_clock_gate u_spare_gate (
    .clk     (clk),
    .en      (spare_take_input),
    .test_en (test_en),
    .gclk    (spare_gclk)
  );

  always_ff @(posedge main_gclk) begin
    main_data <= main_take_spare ? spare_data : i_data;
    main_info <= main_take_spare ? spare_info : i_info;
  end

  always_ff @(posedge spare_gclk) begin
    spare_data <= i_data;
    spare_info <= i_info;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // STAGE A, BANK CHOICE
  logic             lwb_stall_q;
  logic [BANKS-1:0] cand_valid;
  logic [7:0]       cand_row [BANKS];
  logic [BANKS-1:0] bank_usable;
  logic [BANKS-1:0] bank_rotated;
  logic [1:0]       bank_first;
  logic [1:0]       bank_pointer;
  logic [1:0]       alloc_bank;
  logic             alloc_ok;
  logic             go;
  logic             alloc_fire;
  logic [9:0]       alloc_addr;

  for (genvar b = 0; b < BANKS; b++) begin : g_usable
    assign bank_usable[b] = cand_valid[b] && !(read_valid && (read_bank == 2'(b)));
    assign bank_rotated[b] = bank_usable[2'(b) + bank_pointer];
  end

  assign bank_first = lowest4(bank_rotated);
  assign alloc_ok = |bank_usable;
  assign alloc_bank = bank_first + bank_pointer;
  assign alloc_addr = {alloc_bank, cand_row[alloc_bank]};

  // A waits for a usable cell even when it only drops, which keeps the
  // length check out of the skid enables. The registered lwb_stall holds A
  // as well, so at most one enqueue follows the first cycle it is seen.
  assign go = alloc_ok && !lwb_stall_q;

  // STAGE A, LENGTH REPAIR AND DISCARD
  mode_t       mode;
  mode_t       mode_next;
  logic [7:0]  remain;
  logic [7:0]  remain_next;
  logic [5:0]  packet_queue;
  logic [3:0]  packet_vl;
  logic [13:0] packet_length;
  logic        act_write;
  logic        write_try;
  logic        act_pad;
  logic        act_pop;
  logic        act_new;
  logic        act_drop;
  logic        act_mismatch;
  logic        write_sop;
  logic        write_eop;
  logic        remain_last;
  logic        main_last;

  assign remain_last = remain == 8'd1;
  assign main_last = main_info.cells == 8'd1;

  always_comb begin
    mode_next = mode;
    remain_next = remain;
    act_write = 1'b0;
    act_pad = 1'b0;
    act_pop = 1'b0;
    act_new = 1'b0;
    act_drop = 1'b0;
    act_mismatch = 1'b0;
    write_sop = 1'b0;
    write_eop = 1'b0;
    case (mode)
      MODE_PAD: begin
        act_write = 1'b1;
        act_pad = 1'b1;
        write_eop = remain_last;
        remain_next = remain - 8'd1;
        mode_next = remain_last ? MODE_IDLE : MODE_PAD;
      end
      MODE_STORE: begin
        if (main_valid && main_info.sop) begin
          // A sop cuts the open packet short: its first pad cell goes now
          // and the sop waits in the skid.
          act_write = 1'b1;
          act_pad = 1'b1;
          act_mismatch = 1'b1;
          write_eop = remain_last;
          remain_next = remain - 8'd1;
          mode_next = remain_last ? MODE_IDLE : MODE_PAD;
        end else if (main_valid) begin
          act_write = 1'b1;
          act_pop = 1'b1;
          write_eop = remain_last;
          remain_next = remain - 8'd1;
          if (remain_last) begin
            act_mismatch = !main_info.eop;
            mode_next = main_info.eop ? MODE_IDLE : MODE_DROP;
          end else begin
            act_mismatch = main_info.eop;
            mode_next = main_info.eop ? MODE_PAD : MODE_STORE;
          end
        end
      end
      default: begin
        if (main_valid && main_info.sop) begin
          // The count is loaded for a discarded packet too, where it is never
          // read, which keeps the discard off this register.
          act_pop = 1'b1;
          remain_next = main_info.cells - 8'd1;
          if (main_info.drop) begin
            act_drop = 1'b1;
            mode_next = main_info.eop ? MODE_IDLE : MODE_DROP;
          end else begin
            act_write = 1'b1;
            act_new = 1'b1;
            write_sop = 1'b1;
            write_eop = main_last;
            if (main_last) begin
              act_mismatch = !main_info.eop;
              mode_next = main_info.eop ? MODE_IDLE : MODE_DROP;
            end else begin
              act_mismatch = main_info.eop;
              mode_next = main_info.eop ? MODE_PAD : MODE_STORE;
            end
          end
        end else if (main_valid) begin
          // Stray cell outside a packet, or the tail of a dropped packet
          act_pop = 1'b1;
          act_mismatch = mode == MODE_IDLE;
          if (mode == MODE_DROP) begin
            mode_next = main_info.eop ? MODE_IDLE : MODE_DROP;
          end
        end
      end
    endcase
  end

  // The buffer is written for every sop, discarded or not, which keeps the
  // discard off the long wires to the slice channels. A discarded sop leaves
  // its data in the bank's candidate row, which stays free.
  assign write_try = (mode == MODE_PAD) || (main_valid && ((mode == MODE_STORE) || main_info.sop));

  assign pop = go && act_pop;
  assign alloc_fire = go && act_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      remain <= 8'd0;
    end else if (go) begin
      mode <= mode_next;
      remain <= remain_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_queue <= 6'd0;
      packet_vl <= 4'd0;
      packet_length <= 14'd0;
    end else if (go && act_new) begin
      packet_queue <= main_info.queue_id;
      packet_vl <= main_info.vl;
      packet_length <= main_info.length;
    end
  end

  // STAGE A, BUFFER WRITE
  assign buf_wr_valid = go && write_try;
  assign buf_wr_addr = alloc_addr;
  assign buf_wr_data = act_pad ? 512'd0 : main_data;

  // STAGE W, ENQUEUE
  logic [5:0]  write_queue;
  logic [3:0]  write_vl;
  logic [13:0] write_length;

  assign write_queue = act_new ? main_info.queue_id : packet_queue;
  assign write_vl = act_new ? main_info.vl : packet_vl;
  assign write_length = act_new ? main_info.length : packet_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid <= 1'b0;
      enq_queue <= 6'd0;
      enq_addr <= 10'd0;
      enq_meta <= 20'd0;
    end else begin
      enq_valid <= alloc_fire;
      if (alloc_fire) begin
        enq_queue <= write_queue;
        enq_addr <= alloc_addr;
        enq_meta <= {write_length, write_vl, write_eop, write_sop};
      end
    end
  end

  // READY
  // Three cells fit in I and the skid, and a cell taken in the next cycle
  // needs one of them with no pop assumed.
  logic pad_next;
  logic ready_next;

  assign pad_next = go ? (mode_next == MODE_PAD) : (mode == MODE_PAD);
  assign ready_next = !(main_valid_next && spare_valid_next && i_valid_next) && !pad_next && !lwb_stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      lwb_stall_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      lwb_stall_q <= lwb_stall;
    end
  end

  // FREE BITMAPS AND CANDIDATES
  // Each bank keeps one free row taken out of its bitmap, so the bank choice
  // never waits for the 256-bit search.
  logic             free_q_valid;
  logic [9:0]       free_q_addr;
  logic [255:0]     free_map [BANKS];
  logic [255:0]     free_row_select;
  logic [10:0]      free_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q_valid <= 1'b0;
      free_q_addr <= 10'd0;
    end else begin
      free_q_valid <= free_valid;
      if (free_valid) begin
        free_q_addr <= free_addr;
      end
    end
  end

  always_comb begin
    free_row_select = '0;
    free_row_select[free_q_addr[7:0]] = 1'b1;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_free
    logic         any_free;
    logic [7:0]   lowest;
    logic         consumed;
    logic         refill;
    logic         set_free;
    logic [255:0] take_select;

    assign any_free = |free_map[b];
    assign lowest = lowest256(free_map[b]);
    assign consumed = alloc_fire && (alloc_bank == 2'(b));
    assign refill = consumed || !cand_valid[b];
    assign set_free = free_q_valid && (free_q_addr[9:8] == 2'(b));

    always_comb begin
      take_select = '0;
      take_select[lowest] = refill && any_free;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        free_map[b] <= '1;
        cand_valid[b] <= 1'b0;
        cand_row[b] <= 8'd0;
      end else begin
        free_map[b] <= (free_map[b] & ~take_select) | (set_free ? free_row_select : 256'd0);
        if (refill) begin
          cand_valid[b] <= any_free;
          cand_row[b] <= lowest;
        end
      end
    end

    a_free_once : assert property (@(posedge clk) disable iff (rst) !(set_free && free_map[b][free_q_addr[7:0]]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_pointer <= 2'd0;
      free_count <= BUFFER_CELLS;
    end else begin
      if (alloc_fire) begin
        bank_pointer <= alloc_bank + 2'd1;
      end
      if (free_q_valid && !alloc_fire) begin
        free_count <= free_count + 11'd1;
      end else if (alloc_fire && !free_q_valid) begin
        free_count <= free_count - 11'd1;
      end
    end
  end

  assign st_free_cells = free_count;

  // COUNTED PRIORITY
  // A queue's packets are counted under count_prio, which follows PRIO only
  // while the queue has no sop in I, the skid or W and no cell in the hub.
  // The hub keeps a packet's sop at least until its eop is enqueued, because
  // only whole packets are granted, and popped cells carry their priority to
  // the free, so every cell is released from the priority it was added to.
  logic [NUM_QUEUES-1:0] queue_busy;
  logic                  sop_written;      // the sop in W is of packet_queue

  always_ff @(posedge clk) begin
    if (rst) begin
      sop_written <= 1'b0;
    end else begin
      sop_written <= go && act_new;
    end
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_count_prio
    assign queue_busy[q] = hub_occupied[q]
                           || (i_valid && i_info.sop && (map_queue == 6'(q)))
                           || (main_valid && main_info.sop && (main_info.queue_id == 6'(q)))
                           || (spare_valid && spare_info.sop && (spare_info.queue_id == 6'(q)))
                           || (sop_written && (packet_queue == 6'(q)));

    always_ff @(posedge clk) begin
      if (rst || !queue_busy[q]) begin
        count_prio[3*q +: 3] <= cfg_prio[3*q +: 3];
      end
    end
  end

  // RELEASE PRIORITY
  // A popped cell takes its queue's counted priority at the cell register,
  // in the cycle after the pop, before that priority can change. The priority
  // then follows the reader's stages A, C and D to the free register. The
  // release waits one more cycle, so a cell leaves the occupancy in the cycle
  // after it leaves on eg_*.
  logic       release_valid;
  logic [2:0] release_prio [5];

  always_ff @(posedge clk) begin
    release_prio[0] <= count_prio[3*cell_queue[QUEUE_BITS-1:0] +: 3];
    for (int stage = 1; stage < 5; stage++) begin
      release_prio[stage] <= release_prio[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= free_q_valid;
    end
  end

  // PRIORITY OCCUPANCY
  // A sop taken in this cycle, or one that stays in I, is not counted in the
  // next cycle, so in_stop then counts its cells under every priority.
  logic sop_counted;
  logic take_sop;
  logic hold_sop;
  logic take_remainder;

  assign sop_counted = i_moves && i_info.sop && map_en && !map_length_bad;
  assign take_sop = take && in_sb[28];
  assign hold_sop = i_valid && !i_moves && i_info.sop;
  assign take_remainder = |in_sb[5:0];

  // The cells of a length exceed a margin of 0 to 255 when its 64-byte count
  // exceeds the margin, or equals it with a remainder. The compare is a tree
  // against a margin formed early from registers, and the remainder enters
  // last, so the length from the pins passes a few gates only.
  function automatic logic cells_over(input logic [11:0] margin, input logic [7:0] blocks, input logic remainder);
    logic [7:0] greater;
    logic [7:0] equal;
    logic [3:0] greater_pair;
    logic [3:0] equal_pair;
    logic [1:0] greater_quad;
    logic [1:0] equal_quad;
    logic       blocks_greater;
    logic       blocks_equal;
    for (int i = 0; i < 8; i++) begin
      greater[i] = blocks[i] && !margin[i];
      equal[i] = blocks[i] == margin[i];
    end
    for (int i = 0; i < 4; i++) begin
      greater_pair[i] = greater[2*i+1] || (equal[2*i+1] && greater[2*i]);
      equal_pair[i] = equal[2*i+1] && equal[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      greater_quad[i] = greater_pair[2*i+1] || (equal_pair[2*i+1] && greater_pair[2*i]);
      equal_quad[i] = equal_pair[2*i+1] && equal_pair[2*i];
    end
    blocks_greater = greater_quad[1] || (equal_quad[1] && greater_quad[0]);
    blocks_equal = equal_quad[1] && equal_quad[0];
    return (margin[11:8] == 4'd0) && (blocks_greater || (blocks_equal && remainder));
  endfunction

  // Both outcomes of an add are formed from registers, and the late add only
  // selects between them.
  for (genvar p = 0; p < PRIOS; p++) begin : g_prio
    logic [11:0] limit;
    logic        add;
    logic        sub;
    logic [10:0] keep_value;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] add_sum;                // bit 11 is 0 whenever add is set
    /* verilator lint_on UNUSEDSIGNAL */
    logic [10:0] add_value;
    logic [11:0] keep_room;
    logic [11:0] add_room;
    logic [11:0] keep_margin;            // signed, room beyond one largest packet
    logic [11:0] add_margin;
    logic        keep_stop;
    logic        add_stop;

    assign limit = {1'b0, cfg_prio_limit[11*p +: 11]};
    assign add = sop_counted && (map_prio == 3'(p)) && !prio_over[p];
    assign sub = release_valid && (release_prio[4] == 3'(p));
    // An add passed the room check and every release finds its own count,
    // so the occupancy needs no saturation either way.
    assign keep_value = occupancy[p] - (sub ? 11'd1 : 11'd0);
    assign add_sum = {1'b0, occupancy[p]} + {4'd0, map_cells} - (sub ? 12'd1 : 12'd0);
    assign add_value = add_sum[10:0];
    assign keep_room = limit - {1'b0, keep_value};
    assign add_room = limit - {1'b0, occupancy[p]} - {4'd0, map_cells} + (sub ? 12'd1 : 12'd0);
    assign keep_margin = keep_room - {4'd0, MAX_PACKET_CELLS};
    assign add_margin = add_room - {4'd0, MAX_PACKET_CELLS};
    // For a sop that stays in I the add outcome is the keep outcome less its
    // cells, because nothing is added in that cycle.
    assign keep_stop = keep_margin[11] || (hold_sop && add_margin[11]) || (take_sop && cells_over(keep_margin, in_sb[13:6], take_remainder));
    assign add_stop = add_margin[11] || (take_sop && cells_over(add_margin, in_sb[13:6], take_remainder));

    always_ff @(posedge clk) begin
      if (rst) begin
        occupancy[p] <= 11'd0;
        room[p] <= limit;
        in_stop[p] <= 1'b0;
      end else begin
        occupancy[p] <= add ? add_value : keep_value;
        room[p] <= add ? add_room : keep_room;
        in_stop[p] <= add ? add_stop : keep_stop;
      end
    end

    a_add_in_limit : assert property (@(posedge clk) disable iff (rst) !(add && (add_sum > {1'b0, BUFFER_CELLS})));
    a_release_counted : assert property (@(posedge clk) disable iff (rst) !(sub && (occupancy[p] == 11'd0)));
  end

  // DROP AND MISMATCH COUNTS
  logic        drop_event;
  logic        mismatch_event;
  logic [31:0] drop_count;
  logic [31:0] mismatch_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event <= 1'b0;
      mismatch_event <= 1'b0;
      drop_count <= 32'd0;
      mismatch_count <= 32'd0;
    end else begin
      drop_event <= go && act_drop;
      mismatch_event <= go && act_mismatch;
      if (drop_event) begin
        drop_count <= drop_count + 32'd1;
      end
      if (mismatch_event) begin
        mismatch_count <= mismatch_count + 32'd1;
      end
    end
  end

  assign st_drop_count = drop_count;
  assign st_mismatch_count = mismatch_count;

  // ASSERTIONS
  a_input_room : assert property (@(posedge clk) disable iff (rst) !(take && i_valid && !i_moves));
  a_pop_valid : assert property (@(posedge clk) disable iff (rst) !(pop && !main_valid));
  a_write_tried : assert property (@(posedge clk) disable iff (rst) !(alloc_fire && !write_try));
  a_free_delay : assert property (@(posedge clk) disable iff (rst) free_valid == $past(cell_valid, 3));
  a_free_queue : assert property (@(posedge clk) disable iff (rst) free_valid |-> (free_queue == $past(cell_queue, 3)));

endmodule
