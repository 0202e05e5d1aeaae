-- SIZES
const
  QUEUES: 2;
  BANKS: 2;
  ROWS: 3;                      -- cells per bank
  SLOTS: 4;                     -- lookahead ring per queue
  MAX_LENGTH: 1;                -- cells per packet
  LWB_DEPTH: 3;                 -- link write buffer entries per bank

type
  queue_t: scalarset(QUEUES);
  bank_t: scalarset(BANKS);
  row_t: scalarset(ROWS);
  length_t: 1..MAX_LENGTH;
  count_t: 0..BANKS * ROWS;
  order_index_t: 0..BANKS * ROWS - 1;
  slot_t: 0..SLOTS - 1;

  cell_t: record
    bank: bank_t;
    row: row_t;
  end;

  meta_t: record
    sop: boolean;
    eop: boolean;
    length: length_t;
  end;

  -- a lookahead slot and a link word hold the same fields
  entry_t: record
    cell: cell_t;
    meta: meta_t;
  end;

  cell_state_t: record
    free: boolean;              -- writer's free bitmap
    link: entry_t;              -- link RAM word
    queued: boolean;            -- reference
    queue: queue_t;             -- reference, while queued
    meta: meta_t;               -- reference, as written
  end;

  queue_state_t: record
    slot_word: array[slot_t] of entry_t;
    slot_valid: array[slot_t] of boolean;
    head_ptr: slot_t;
    used: 0..SLOTS;             -- reserved slots
    rest: count_t;              -- cells beyond the reserved slots
    packets: count_t;           -- complete packets not yet granted
    tail: cell_t;
    head_ready: boolean;
    head_length: length_t;      -- scheduler's copy, while head_ready
    count: count_t;             -- reference
    order: array[order_index_t] of cell_t;  -- reference, arrival order
  end;

  lwb_entry_t: record
    row: row_t;
    word: entry_t;
  end;

  lwb_t: record
    used: 0..LWB_DEPTH;
    entries: array[0..LWB_DEPTH - 1] of lwb_entry_t;
  end;

var
  -- BUFFER AND LINK RAMS
  cells: array[bank_t] of array[row_t] of cell_state_t;
  lwb: array[bank_t] of lwb_t;

  -- QUEUE MANAGER
  queues: array[queue_t] of queue_state_t;

  -- LINK READ PIPELINE
  refill_valid: boolean;        -- a queue popped in the previous cycle
  refill_owner: queue_t;
  read_busy: boolean;           -- a link read issued in the previous cycle
  read_owner: queue_t;
  read_slot: slot_t;
  read_addr: cell_t;
  read_ram: entry_t;            -- macro output, before the buffer compare
  arrival_valid: boolean;
  arrival_owner: queue_t;
  arrival_slot: slot_t;
  arrival_word: entry_t;
  earlier_valid: boolean;       -- reference: refill_owner a cycle later
  earlier_owner: queue_t;

  -- WRITER, STAGE W
  writer_active: boolean;
  writer_queue: queue_t;
  writer_length: length_t;
  writer_written: 0..MAX_LENGTH;

  -- PACKET LOCK
  lock_active: boolean;
  lock_queue: queue_t;
  lock_left: 0..MAX_LENGTH;

  -- INPUTS OF THE CYCLE (cleared at its end)
  in_enq: boolean;
  in_cell: cell_t;
  in_queue: queue_t;
  in_meta: meta_t;
  in_grant: boolean;
  in_grant_queue: queue_t;

-- REFERENCE

function owns(q: queue_t; c: cell_t): boolean;
begin
  return cells[c.bank][c.row].queued & cells[c.bank][c.row].queue = q;
end;

function stored_eops(q: queue_t): count_t;
var
  n: count_t;
  c: cell_t;
begin
  n := 0;
  for i: order_index_t do
    if i < queues[q].count then
      c := queues[q].order[i];
      if cells[c.bank][c.row].meta.eop then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- ONE CLOCK CYCLE

-- Every value below the registers is formed first from the registered state
-- and the inputs, then all registers load together, as at a clock edge.
procedure cycle();
var
  pop_valid: boolean;
  pop_queue: queue_t;
  lock_pop: boolean;
  popped: entry_t;
  macro_word: entry_t;
  hit: boolean;
  need: boolean;
  chase: boolean;
  last: slot_t;
  read_from: queue_t;
  read_address: cell_t;
  read_slot_now: slot_t;
  read_here: array[bank_t] of boolean;
  direct: boolean;
  write_valid: boolean;
  write_cell: cell_t;
  write_word: entry_t;
  enq_entry: entry_t;
  matched: boolean;
  at_arrival: array[queue_t] of boolean;
  keep_here: boolean;
  keep_word: entry_t;
  pop_here: boolean;
  pop_word: entry_t;
  next_ready: array[queue_t] of boolean;
  next_length: array[queue_t] of length_t;
  free_slot: slot_t;
  next_slot: slot_t;
  head: slot_t;
  reserve: boolean;
  ready: boolean;
  entry: lwb_entry_t;
  turned: queue_state_t;
begin
  -- POPS
  pop_valid := lock_active | in_grant;
  lock_pop := lock_active;
  if lock_active then
    pop_queue := lock_queue;
  elsif in_grant then
    pop_queue := in_grant_queue;
  end;

  -- LINK MACRO OUTPUT, COMPARED WITH THE BUFFER A CYCLE AFTER THE READ
  hit := false;
  if read_busy then
    for i := LWB_DEPTH - 1 to 0 by -1 do
      if !hit & i < lwb[read_addr.bank].used then
        if lwb[read_addr.bank].entries[i].row = read_addr.row then
          macro_word := lwb[read_addr.bank].entries[i].word;
          hit := true;
          cover "link read answered from the write buffer" true;
        end;
      end;
    end;
    if !hit then
      macro_word := read_ram;
    end;
    assert !isundefined(macro_word.cell.bank) "link read of an unwritten word";
  end;

  -- REFILL READ
  need := false;
  if refill_valid then
    need := queues[refill_owner].rest > 0 & queues[refill_owner].used < SLOTS;
  end;
  if need then
    read_from := refill_owner;
    chase := false;
    if read_busy then
      chase := read_owner = read_from;
    end;
    if chase then
      read_address := macro_word.cell;
      cover "chase" true;
      cover "chase answered from the write buffer" hit;
    else
      last := (queues[read_from].head_ptr + queues[read_from].used + SLOTS - 1) % SLOTS;
      assert queues[read_from].used > 0 "cells beyond an empty lookahead";
      if arrival_valid & arrival_owner = read_from & arrival_slot = last then
        read_address := arrival_word.cell;
      else
        assert queues[read_from].slot_valid[last] "refill read from a slot still on its way";
        read_address := queues[read_from].slot_word[last].cell;
      end;
    end;
    read_slot_now := (queues[read_from].head_ptr + queues[read_from].used) % SLOTS;
    assert owns(read_from, read_address) "link read of a cell the queue does not own";
  end;
  for b: bank_t do
    read_here[b] := need & read_address.bank = b;
  end;

  -- ENQUEUE AND LINK WRITE
  direct := false;
  write_valid := false;
  if in_enq then
    enq_entry.cell := in_cell;
    enq_entry.meta := in_meta;
    direct := queues[in_queue].rest = 0 & queues[in_queue].used < SLOTS;
    if (queues[in_queue].used > 0 | queues[in_queue].rest > 0) & !direct then
      write_valid := true;
      write_cell := queues[in_queue].tail;
      write_word := enq_entry;
      assert owns(in_queue, write_cell) "link write to a cell the queue does not own";
      cover "link write" true;
    end;

    if queues[in_queue].count = 0 & in_meta.sop then
      if refill_valid then
        if refill_owner = in_queue then
          cover "enqueue one cycle after a pop emptied the queue" true;
        end;
      end;
      if earlier_valid & !(refill_valid & refill_owner = in_queue) then
        if earlier_owner = in_queue then
          cover "enqueue two cycles after a pop emptied the queue" true;
        end;
      end;
    end;
    if pop_valid then
      if pop_queue = in_queue & queues[in_queue].count = 1 then
        cover "enqueue in the cycle a pop empties the queue" in_meta.sop;
      end;
      if pop_queue = in_queue & queues[in_queue].used = SLOTS then
        cover "enqueue into a full ring that pops" true;
      end;
    end;
  end;

  -- HEAD FOR THE NEXT CYCLE
  -- The candidate is the slot, the arrival register or the enqueue, the
  -- candidate after a pop the same one place further on.
  for q: queue_t do
    at_arrival[q] := arrival_valid & arrival_owner = q;
    head := queues[q].head_ptr;
    free_slot := (head + queues[q].used) % SLOTS;
    next_slot := (head + 1) % SLOTS;

    keep_here := true;
    if queues[q].slot_valid[head] then
      keep_word := queues[q].slot_word[head];
    elsif at_arrival[q] & arrival_slot = head then
      keep_word := arrival_word;
    elsif in_enq & in_queue = q & direct & free_slot = head then
      keep_word := enq_entry;
    else
      keep_here := false;
    end;

    pop_here := true;
    if queues[q].slot_valid[next_slot] then
      pop_word := queues[q].slot_word[next_slot];
    elsif at_arrival[q] & arrival_slot = next_slot then
      pop_word := arrival_word;
    elsif in_enq & in_queue = q & direct & free_slot = next_slot then
      pop_word := enq_entry;
    else
      pop_here := false;
    end;

    if pop_valid & pop_queue = q then
      ready := pop_here;
      if ready then
        ready := pop_word.meta.sop
               & ((lock_pop ? queues[q].packets > 0 : queues[q].packets > 1)
                  | (in_enq & in_queue = q & in_meta.eop));
      end;
      if ready then
        next_length[q] := pop_word.meta.length;
      end;
    else
      ready := keep_here;
      if ready then
        ready := keep_word.meta.sop
               & (queues[q].packets > 0 | (in_enq & in_queue = q & in_meta.eop));
      end;
      if ready then
        next_length[q] := keep_word.meta.length;
      end;
    end;
    next_ready[q] := ready;
  end;

  -- POP CHECKS
  if pop_valid then
    head := queues[pop_queue].head_ptr;
    if lock_pop then
      assert queues[pop_queue].slot_valid[head] "bubble inside a locked packet";
    else
      assert queues[pop_queue].head_ready "grant of a queue whose head is not ready";
      assert queues[pop_queue].slot_valid[head] "grant of a queue whose head is not in flops";
    end;
    popped := queues[pop_queue].slot_word[head];
    assert popped.cell = queues[pop_queue].order[0] "cell out of order";
    assert popped.meta = cells[popped.cell.bank][popped.cell.row].meta "metadata differs from the enqueue";
    if lock_pop then
      assert !popped.meta.sop "sop inside a locked packet";
      assert popped.meta.eop = (lock_left = 1) "eop disagrees with the packet length";
    else
      assert popped.meta.sop "grant of a queue whose head is not a sop";
      assert queues[pop_queue].head_length = popped.meta.length "scheduler's head length differs";
    end;
  end;

  -- LINK WRITE BUFFER AND LINK RAMS
  -- A read of the bank wins the macro, a waiting word drains in a cycle
  -- without a read, and a new write joins the buffer whenever a word waits.
  -- A write to a waiting row replaces its word, except in the entry that
  -- drains in this cycle.
  for b: bank_t do
    if read_here[b] then
      if write_valid & write_cell.bank = b then
        matched := false;
        for i := 0 to LWB_DEPTH - 1 do
          if i < lwb[b].used then
            if lwb[b].entries[i].row = write_cell.row then
              lwb[b].entries[i].word := write_word;
              matched := true;
            end;
          end;
        end;
        if !matched then
          assert lwb[b].used < LWB_DEPTH "link write buffer overflow";
          lwb[b].entries[lwb[b].used].row := write_cell.row;
          lwb[b].entries[lwb[b].used].word := write_word;
          lwb[b].used := lwb[b].used + 1;
        end;
      end;
    elsif lwb[b].used > 0 then
      entry := lwb[b].entries[0];
      for i := 1 to LWB_DEPTH - 1 do
        lwb[b].entries[i - 1] := lwb[b].entries[i];
      end;
      undefine lwb[b].entries[LWB_DEPTH - 1];
      lwb[b].used := lwb[b].used - 1;
      -- a word for a cell that has left its queue is never read again
      if cells[b][entry.row].queued then
        cells[b][entry.row].link := entry.word;
      end;
      if write_valid & write_cell.bank = b then
        matched := false;
        for i := 0 to LWB_DEPTH - 1 do
          if i < lwb[b].used then
            if lwb[b].entries[i].row = write_cell.row then
              lwb[b].entries[i].word := write_word;
              matched := true;
            end;
          end;
        end;
        if !matched then
          lwb[b].entries[lwb[b].used].row := write_cell.row;
          lwb[b].entries[lwb[b].used].word := write_word;
          lwb[b].used := lwb[b].used + 1;
        end;
      end;
    elsif write_valid & write_cell.bank = b then
      cells[b][write_cell.row].link := write_word;
    end;
  end;

  -- LOOKAHEAD RING
  for q: queue_t do
    head := queues[q].head_ptr;
    free_slot := (head + queues[q].used) % SLOTS;
    reserve := (in_enq & in_queue = q & direct) | (need & read_from = q);
    assert !reserve | queues[q].used < SLOTS "lookahead overflow";

    if at_arrival[q] then
      assert !queues[q].slot_valid[arrival_slot] "link word arrives in a filled slot";
      queues[q].slot_word[arrival_slot] := arrival_word;
      queues[q].slot_valid[arrival_slot] := true;
    end;
    if in_enq & in_queue = q & direct then
      assert !queues[q].slot_valid[free_slot] "enqueue into a filled slot";
      assert !(at_arrival[q] & arrival_slot = free_slot) "enqueue and link word into one slot";
      queues[q].slot_word[free_slot] := enq_entry;
      queues[q].slot_valid[free_slot] := true;
    end;
    if pop_valid & pop_queue = q then
      if !(at_arrival[q] & arrival_slot = head) & !(in_enq & in_queue = q & direct & free_slot = head) then
        queues[q].slot_valid[head] := false;
        undefine queues[q].slot_word[head];
      end;
    end;

    if pop_valid & pop_queue = q then
      queues[q].head_ptr := (head + 1) % SLOTS;
    end;
    queues[q].used := queues[q].used + (reserve ? 1 : 0) - ((pop_valid & pop_queue = q) ? 1 : 0);
    queues[q].rest := queues[q].rest + ((in_enq & in_queue = q & !direct) ? 1 : 0) - ((need & read_from = q) ? 1 : 0);
    if in_enq & in_queue = q & in_meta.eop then
      queues[q].packets := queues[q].packets + 1;
    end;
    if in_grant & in_grant_queue = q then
      queues[q].packets := queues[q].packets - 1;
    end;
    queues[q].head_ready := next_ready[q];
    if next_ready[q] then
      queues[q].head_length := next_length[q];
    else
      undefine queues[q].head_length;
    end;
    if in_enq & in_queue = q then
      queues[q].tail := in_cell;
    end;
  end;

  -- PACKET LOCK
  if in_grant then
    if popped.meta.length > 1 then
      lock_active := true;
      lock_queue := in_grant_queue;
      lock_left := popped.meta.length - 1;
    end;
  elsif lock_active then
    if lock_left = 1 then
      lock_active := false;
      undefine lock_queue;
      undefine lock_left;
    else
      lock_left := lock_left - 1;
    end;
  end;

  -- LINK READ PIPELINE
  arrival_valid := read_busy;
  if read_busy then
    arrival_owner := read_owner;
    arrival_slot := read_slot;
    arrival_word := macro_word;
  else
    undefine arrival_owner;
    undefine arrival_slot;
    undefine arrival_word;
  end;
  read_busy := need;
  if need then
    read_owner := read_from;
    read_slot := read_slot_now;
    read_addr := read_address;
    read_ram := cells[read_address.bank][read_address.row].link;
  else
    undefine read_owner;
    undefine read_slot;
    undefine read_addr;
    undefine read_ram;
  end;
  earlier_valid := refill_valid;
  if refill_valid then
    earlier_owner := refill_owner;
  else
    undefine earlier_owner;
  end;
  refill_valid := pop_valid;
  if pop_valid then
    refill_owner := pop_queue;
  else
    undefine refill_owner;
  end;

  -- REFERENCE
  if pop_valid then
    for i := 0 to BANKS * ROWS - 2 do
      queues[pop_queue].order[i] := queues[pop_queue].order[i + 1];
    end;
    undefine queues[pop_queue].order[BANKS * ROWS - 1];
    queues[pop_queue].count := queues[pop_queue].count - 1;

    -- the cell returns to the free list at once
    cells[popped.cell.bank][popped.cell.row].free := true;
    cells[popped.cell.bank][popped.cell.row].queued := false;
    undefine cells[popped.cell.bank][popped.cell.row].queue;
    undefine cells[popped.cell.bank][popped.cell.row].meta;
    undefine cells[popped.cell.bank][popped.cell.row].link;
  end;

  if in_enq then
    queues[in_queue].order[queues[in_queue].count] := in_cell;
    queues[in_queue].count := queues[in_queue].count + 1;
    cells[in_cell.bank][in_cell.row].free := false;
    cells[in_cell.bank][in_cell.row].queued := true;
    cells[in_cell.bank][in_cell.row].queue := in_queue;
    cells[in_cell.bank][in_cell.row].meta := in_meta;

    if in_meta.sop & !in_meta.eop then
      writer_active := true;
      writer_queue := in_queue;
      writer_length := in_meta.length;
      writer_written := 1;
    elsif writer_active then
      writer_written := writer_written + 1;
      if writer_written = writer_length then
        writer_active := false;
        undefine writer_queue;
        undefine writer_length;
        undefine writer_written;
      end;
    end;
  end;

  -- the tail of an empty queue is never used
  for q: queue_t do
    if queues[q].count = 0 then
      undefine queues[q].tail;
    end;
  end;

  -- Every slot number is taken modulo the ring from head_ptr, so turning a
  -- ring to slot 0, with the slot numbers in flight, gives a state with the
  -- same future. Doing so after each cycle keeps rotated copies of one state
  -- out of the search.
  for q: queue_t do
    head := queues[q].head_ptr;
    if head != 0 then
      turned := queues[q];
      for i: slot_t do
        turned.slot_word[i] := queues[q].slot_word[(head + i) % SLOTS];
        turned.slot_valid[i] := queues[q].slot_valid[(head + i) % SLOTS];
      end;
      turned.head_ptr := 0;
      queues[q] := turned;
      if arrival_valid then
        if arrival_owner = q then
          arrival_slot := (arrival_slot + SLOTS - head) % SLOTS;
        end;
      end;
      if read_busy then
        if read_owner = q then
          read_slot := (read_slot + SLOTS - head) % SLOTS;
        end;
      end;
    end;
  end;

  in_enq := false;
  undefine in_cell;
  undefine in_queue;
  undefine in_meta;
  in_grant := false;
  undefine in_grant_queue;
end;

function eligible(q: queue_t): boolean;
begin
  return !lock_active & queues[q].head_ready;
end;

-- START

startstate
begin
  undefine cells;
  for b: bank_t do
    for r: row_t do
      cells[b][r].free := true;
      cells[b][r].queued := false;
    end;
  end;
  undefine lwb;
  for b: bank_t do
    lwb[b].used := 0;
  end;
  undefine queues;
  for q: queue_t do
    for i: slot_t do
      queues[q].slot_valid[i] := false;
    end;
    queues[q].head_ptr := 0;
    queues[q].used := 0;
    queues[q].rest := 0;
    queues[q].packets := 0;
    queues[q].head_ready := false;
    queues[q].count := 0;
  end;
  refill_valid := false;
  undefine refill_owner;
  read_busy := false;
  undefine read_owner;
  undefine read_slot;
  undefine read_addr;
  undefine read_ram;
  arrival_valid := false;
  undefine arrival_owner;
  undefine arrival_slot;
  undefine arrival_word;
  earlier_valid := false;
  undefine earlier_owner;
  writer_active := false;
  undefine writer_queue;
  undefine writer_length;
  undefine writer_written;
  lock_active := false;
  undefine lock_queue;
  undefine lock_left;
  in_enq := false;
  undefine in_cell;
  undefine in_queue;
  undefine in_meta;
  in_grant := false;
  undefine in_grant_queue;
end;

-- CYCLES

-- The writer may leave any cycle empty and may take any free cell, which
-- covers every bank choice. The grant may go to any eligible queue or to none.

ruleset grant: boolean; gq: queue_t do

  rule "cycle without enqueue"
    !grant | eligible(gq)
  ==>
  begin
    in_grant := grant;
    if grant then
      in_grant_queue := gq;
    end;
    cycle();
  end;

  ruleset b: bank_t; r: row_t do

    ruleset q: queue_t; l: length_t do
      rule "cycle with a sop enqueue"
        (!grant | eligible(gq)) & !writer_active & cells[b][r].free
      ==>
      begin
        in_grant := grant;
        if grant then
          in_grant_queue := gq;
        end;
        in_enq := true;
        in_cell.bank := b;
        in_cell.row := r;
        in_queue := q;
        in_meta.sop := true;
        in_meta.eop := (l = 1);
        in_meta.length := l;
        cycle();
      end;
    end;

    rule "cycle with a further enqueue"
      (!grant | eligible(gq)) & writer_active & cells[b][r].free
    ==>
    begin
      in_grant := grant;
      if grant then
        in_grant_queue := gq;
      end;
      in_enq := true;
      in_cell.bank := b;
      in_cell.row := r;
      in_queue := writer_queue;
      in_meta.sop := false;
      in_meta.eop := (writer_written + 1 = writer_length);
      in_meta.length := writer_length;
      cycle();
    end;

  end;
end;

-- INVARIANTS

invariant "every cell is free or in exactly one queue"
  forall b: bank_t do forall r: row_t do
    (cells[b][r].free ? 1 : 0)
    + ((exists q: queue_t do exists i: order_index_t do
         i < queues[q].count & queues[q].order[i].bank = b & queues[q].order[i].row = r
       endexists endexists) ? 1 : 0)
    = 1
    & (cells[b][r].queued = !cells[b][r].free)
  endforall endforall;

invariant "counts agree with the queue"
  forall q: queue_t do
    queues[q].used + queues[q].rest = queues[q].count
    & queues[q].packets + ((lock_active & lock_queue = q) ? 1 : 0) = stored_eops(q)
    & (queues[q].count > 0 -> queues[q].tail = queues[q].order[queues[q].count - 1])
  endforall;

-- A reserved slot holds its cell, or the cell is in the arrival register or
-- at the link macro output. Slots past the reserved ones are empty.
invariant "ring holds the first cells in order"
  forall q: queue_t do forall i: slot_t do
    (i < queues[q].used
      -> (queues[q].slot_valid[(queues[q].head_ptr + i) % SLOTS]
            ? (queues[q].slot_word[(queues[q].head_ptr + i) % SLOTS].cell = queues[q].order[i]
               & queues[q].slot_word[(queues[q].head_ptr + i) % SLOTS].meta
                 = cells[queues[q].order[i].bank][queues[q].order[i].row].meta)
            : ((arrival_valid & arrival_owner = q & arrival_slot = (queues[q].head_ptr + i) % SLOTS
                & arrival_word.cell = queues[q].order[i]
                & arrival_word.meta = cells[queues[q].order[i].bank][queues[q].order[i].row].meta)
               | (read_busy & read_owner = q & read_slot = (queues[q].head_ptr + i) % SLOTS))))
    & (i >= queues[q].used -> !queues[q].slot_valid[(queues[q].head_ptr + i) % SLOTS])
  endforall endforall;

invariant "scheduler's head copy matches the head slot"
  forall q: queue_t do
    queues[q].head_ready
      -> (queues[q].slot_valid[queues[q].head_ptr]
          & queues[q].slot_word[queues[q].head_ptr].meta.sop
          & queues[q].slot_word[queues[q].head_ptr].meta.length = queues[q].head_length
          & queues[q].packets > 0)
  endforall;

-- Cells lie beyond the ring only while it is full or its refill read is due.
invariant "cells beyond the ring are being fetched"
  forall q: queue_t do
    queues[q].rest > 0 -> (queues[q].used = SLOTS | (refill_valid & refill_owner = q))
  endforall;

-- A complete packet at the head can be granted now, so a queue can be granted
-- in the cycle after its last grant (review row DR-12), and a locked packet
-- finds its next cell in flops.
invariant "complete packet at the head is ready"
  forall q: queue_t do
    (queues[q].count > 0 & queues[q].packets > 0
     & cells[queues[q].order[0].bank][queues[q].order[0].row].meta.sop)
      -> queues[q].head_ready
  endforall;

invariant "locked packet has its next cell in flops"
  lock_active -> queues[lock_queue].slot_valid[queues[lock_queue].head_ptr];

