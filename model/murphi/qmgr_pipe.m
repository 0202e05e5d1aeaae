-- SIZES
const
  QUEUES: 2;
  BANKS: 2;
  ROWS: 2;                      -- cells per bank
  LOOKAHEAD: 3;
  MAX_LENGTH: 4;                -- cells per packet
  LWB_DEPTH: 2;                 -- link write buffer entries per bank

type
  queue_t: scalarset(QUEUES);
  bank_t: scalarset(BANKS);
  row_t: scalarset(ROWS);
  length_t: 1..MAX_LENGTH;
  count_t: 0..BANKS * ROWS;
  order_index_t: 0..BANKS * ROWS - 1;
  slot_index_t: 0..LOOKAHEAD - 1;

  cell_t: record
    bank: bank_t;
    row: row_t;
  end;

  meta_t: record
    sop: boolean;
    eop: boolean;
    length: length_t;
  end;

  word_t: record
    next: cell_t;
    meta: meta_t;
  end;

  slot_t: record
    cell: cell_t;
    meta: meta_t;
  end;

  cell_state_t: record
    free: boolean;              -- writer's free bitmap
    link: word_t;               -- link RAM word
    queued: boolean;            -- reference
    queue: queue_t;             -- reference, while queued
    meta: meta_t;               -- reference, as written
  end;

  queue_state_t: record
    count: count_t;
    packets: count_t;           -- complete packets not yet granted
    tail: cell_t;
    used: 0..LOOKAHEAD;
    slots: array[slot_index_t] of slot_t;
    order: array[order_index_t] of cell_t;  -- reference, arrival order
    emptied: 1..2;              -- reference, cycles since a pop emptied it
  end;

  lwb_entry_t: record
    row: row_t;
    word: word_t;
  end;

  lwb_t: record
    used: 0..LWB_DEPTH;
    entries: array[0..LWB_DEPTH - 1] of lwb_entry_t;
  end;

var
  -- BUFFER AND LINK RAMS
  cells: array[bank_t] of array[row_t] of cell_state_t;
  lwb: array[bank_t] of lwb_t;

  -- LINK RAM OUTPUT (read issued in the previous cycle)
  read_valid: boolean;
  read_queue: queue_t;
  read_word: word_t;

  -- QUEUE MANAGER
  queues: array[queue_t] of queue_state_t;

  -- WRITER, STAGE W
  writer_active: boolean;
  writer_queue: queue_t;
  writer_length: length_t;
  writer_written: 0..MAX_LENGTH;

  -- PACKET LOCK
  locked: boolean;
  lock_queue: queue_t;
  lock_remain: 0..MAX_LENGTH;

  -- INPUTS OF THE CYCLE (cleared at its end)
  in_enq: boolean;
  in_cell: cell_t;
  in_queue: queue_t;
  in_meta: meta_t;
  in_grant: boolean;
  in_grant_queue: queue_t;

-- LINK RAM ACCESS

-- Newest first: the write of the same cycle, the write buffer, the RAM.
function link_read(c: cell_t): word_t;
var
  word: word_t;
  found: boolean;
begin
  found := false;
  if in_enq then
    if queues[in_queue].count > 0 then
      if queues[in_queue].tail = c then
        word.next := in_cell;
        word.meta := in_meta;
        found := true;
      end;
    end;
  end;
  for i := LWB_DEPTH - 1 to 0 by -1 do
    if !found & i < lwb[c.bank].used then
      if lwb[c.bank].entries[i].row = c.row then
        word := lwb[c.bank].entries[i].word;
        found := true;
        cover "read forwarded from the write buffer" true;
      end;
    end;
  end;
  if !found then
    word := cells[c.bank][c.row].link;
  end;
  return word;
end;

-- ONE CLOCK CYCLE

procedure cycle();
var
  arriving: array[queue_t] of boolean;
  reading: boolean;
  read_from: queue_t;
  read_address: cell_t;
  new_word: word_t;
  read_bank_busy: array[bank_t] of boolean;
  popping: boolean;
  pop_queue: queue_t;
  popped: slot_t;
  direct: boolean;
  target: cell_t;
  entry: lwb_entry_t;
  drained: array[bank_t] of boolean;
begin
  -- refill read (stage H of the previous pop)
  reading := false;
  for b: bank_t do
    read_bank_busy[b] := false;
    drained[b] := false;
  end;
  for q: queue_t do
    arriving[q] := read_valid & read_queue = q;
    if queues[q].count > queues[q].used + (arriving[q] ? 1 : 0)
       & queues[q].used + (arriving[q] ? 1 : 0) < LOOKAHEAD then
      assert !reading "two refill reads in one cycle";
      reading := true;
      read_from := q;
      if arriving[q] then
        read_address := read_word.next;
        cover "chase" true;
      else
        assert queues[q].used > 0 "cells beyond an empty lookahead";
        read_address := queues[q].slots[queues[q].used - 1].cell;
      end;
    end;
  end;
  if reading then
    assert cells[read_address.bank][read_address.row].queued
         & cells[read_address.bank][read_address.row].queue = read_from "link read of a cell the queue does not own";
    new_word := link_read(read_address);
    assert !isundefined(new_word.next.bank) "link read of an unwritten word";
    read_bank_busy[read_address.bank] := true;
  end;

  -- pop by the grant or the lock (stage G)
  popping := false;
  if locked then
    assert queues[lock_queue].used > 0 "bubble inside a locked packet";
    popping := true;
    pop_queue := lock_queue;
    popped := queues[lock_queue].slots[0];
    assert !popped.meta.sop "sop inside a locked packet";
    assert popped.meta.eop = (lock_remain = 1) "eop disagrees with the packet length";
    lock_remain := lock_remain - 1;
    if lock_remain = 0 then
      locked := false;
      undefine lock_queue;
      undefine lock_remain;
    end;
  elsif in_grant then
    popping := true;
    pop_queue := in_grant_queue;
    popped := queues[pop_queue].slots[0];
    assert popped.meta.sop "grant of a queue whose head is not a sop";
    queues[pop_queue].packets := queues[pop_queue].packets - 1;
    if popped.meta.length > 1 then
      locked := true;
      lock_queue := pop_queue;
      lock_remain := popped.meta.length - 1;
    end;
  end;
  if popping then
    assert popped.cell = queues[pop_queue].order[0] "cell out of order";
    assert popped.meta = cells[popped.cell.bank][popped.cell.row].meta "metadata differs from the enqueue";
  end;

  -- enqueue and link write (stage W)
  direct := false;
  if in_enq then
    if !isundefined(queues[in_queue].emptied) then
      if queues[in_queue].emptied = 1 then
        cover "enqueue one cycle after a pop emptied the queue" in_meta.sop;
      else
        cover "enqueue two cycles after a pop emptied the queue" in_meta.sop;
      end;
    end;
    if popping then
      if pop_queue = in_queue & queues[in_queue].count = 1 then
        cover "enqueue in the cycle a pop empties the queue" in_meta.sop;
      end;
    end;

    if queues[in_queue].count > 0 then
      target := queues[in_queue].tail;
      assert cells[target.bank][target.row].queued
           & cells[target.bank][target.row].queue = in_queue "link write to a cell the queue does not own";
      if read_bank_busy[target.bank] | lwb[target.bank].used > 0 then
        -- the write waits; the buffer head drains below if the bank is idle
        if !read_bank_busy[target.bank] then
          entry := lwb[target.bank].entries[0];
          for i: 0..LWB_DEPTH - 1 do
            if i > 0 then
              lwb[target.bank].entries[i - 1] := lwb[target.bank].entries[i];
            end;
          end;
          undefine lwb[target.bank].entries[LWB_DEPTH - 1];
          lwb[target.bank].used := lwb[target.bank].used - 1;
          drained[target.bank] := true;
          if cells[target.bank][entry.row].queued then
            cells[target.bank][entry.row].link := entry.word;
          end;
        end;
        assert lwb[target.bank].used < LWB_DEPTH "link write buffer overflow";
        lwb[target.bank].entries[lwb[target.bank].used].row := target.row;
        lwb[target.bank].entries[lwb[target.bank].used].word.next := in_cell;
        lwb[target.bank].entries[lwb[target.bank].used].word.meta := in_meta;
        lwb[target.bank].used := lwb[target.bank].used + 1;
      else
        cells[target.bank][target.row].link.next := in_cell;
        cells[target.bank][target.row].link.meta := in_meta;
      end;
    end;

    direct := queues[in_queue].count = queues[in_queue].used + (arriving[in_queue] ? 1 : 0)
            & queues[in_queue].used + (arriving[in_queue] ? 1 : 0) < LOOKAHEAD;
  end;

  -- write buffer drains into an idle link RAM
  for b: bank_t do
    if !read_bank_busy[b] & !drained[b] & lwb[b].used > 0 then
      if !(in_enq & queues[in_queue].count > 0 & queues[in_queue].tail.bank = b) then
        entry := lwb[b].entries[0];
        for i: 0..LWB_DEPTH - 1 do
          if i > 0 then
            lwb[b].entries[i - 1] := lwb[b].entries[i];
          end;
        end;
        undefine lwb[b].entries[LWB_DEPTH - 1];
        lwb[b].used := lwb[b].used - 1;
        if cells[b][entry.row].queued then
          cells[b][entry.row].link := entry.word;
        end;
      end;
    end;
  end;

  -- emptied age, reference only
  for q: queue_t do
    if !isundefined(queues[q].emptied) then
      if queues[q].emptied = 2 then
        undefine queues[q].emptied;
      else
        queues[q].emptied := 2;
      end;
    end;
  end;

  -- lookahead update: pop, then the arriving word, then a direct enqueue
  if popping then
    for i := 0 to LOOKAHEAD - 2 do
      queues[pop_queue].slots[i] := queues[pop_queue].slots[i + 1];
    end;
    undefine queues[pop_queue].slots[LOOKAHEAD - 1];
    queues[pop_queue].used := queues[pop_queue].used - 1;
    for i := 0 to BANKS * ROWS - 2 do
      queues[pop_queue].order[i] := queues[pop_queue].order[i + 1];
    end;
    undefine queues[pop_queue].order[BANKS * ROWS - 1];
    queues[pop_queue].count := queues[pop_queue].count - 1;
    if queues[pop_queue].count = 0 then
      undefine queues[pop_queue].tail;
      queues[pop_queue].emptied := 1;
    end;

    -- the cell returns to the free list at once
    cells[popped.cell.bank][popped.cell.row].free := true;
    cells[popped.cell.bank][popped.cell.row].queued := false;
    undefine cells[popped.cell.bank][popped.cell.row].queue;
    undefine cells[popped.cell.bank][popped.cell.row].meta;
    undefine cells[popped.cell.bank][popped.cell.row].link;
  end;

  for q: queue_t do
    if arriving[q] then
      assert queues[q].used < LOOKAHEAD "lookahead overflow";
      queues[q].slots[queues[q].used].cell := read_word.next;
      queues[q].slots[queues[q].used].meta := read_word.meta;
      queues[q].used := queues[q].used + 1;
    end;
  end;

  if in_enq then
    if direct then
      assert queues[in_queue].used < LOOKAHEAD "lookahead overflow";
      queues[in_queue].slots[queues[in_queue].used].cell := in_cell;
      queues[in_queue].slots[queues[in_queue].used].meta := in_meta;
      queues[in_queue].used := queues[in_queue].used + 1;
    end;
    queues[in_queue].order[queues[in_queue].count] := in_cell;
    queues[in_queue].count := queues[in_queue].count + 1;
    queues[in_queue].tail := in_cell;
    if in_meta.eop then
      queues[in_queue].packets := queues[in_queue].packets + 1;
    end;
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

  -- link RAM output for the next cycle
  read_valid := reading;
  if reading then
    read_queue := read_from;
    read_word := new_word;
  else
    undefine read_queue;
    undefine read_word;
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
  return !locked & queues[q].packets > 0 & queues[q].used > 0;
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
  read_valid := false;
  undefine read_queue;
  undefine read_word;
  undefine queues;
  for q: queue_t do
    queues[q].count := 0;
    queues[q].packets := 0;
    queues[q].used := 0;
  end;
  writer_active := false;
  undefine writer_queue;
  undefine writer_length;
  undefine writer_written;
  locked := false;
  undefine lock_queue;
  undefine lock_remain;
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

invariant "lookahead holds the first cells in order"
  forall q: queue_t do forall i: slot_index_t do
    i < queues[q].used
      -> (queues[q].slots[i].cell = queues[q].order[i]
          & queues[q].slots[i].meta = cells[queues[q].order[i].bank][queues[q].order[i].row].meta)
  endforall endforall;

invariant "link RAM output is the next cell"
  read_valid
    -> (queues[read_queue].count > queues[read_queue].used
        & read_word.next = queues[read_queue].order[queues[read_queue].used]
        & read_word.meta = cells[read_word.next.bank][read_word.next.row].meta);

invariant "tail is the last cell"
  forall q: queue_t do
    queues[q].count > 0 -> queues[q].tail = queues[q].order[queues[q].count - 1]
  endforall;

-- The next head is always in flops, so a queue can be granted in the cycle
-- after its last grant and a locked packet never waits.
invariant "head is ready whenever the queue holds a cell"
  forall q: queue_t do
    queues[q].count > 0 -> queues[q].used > 0
  endforall;

liveness "every cell can return to the free list"
  !writer_active & !locked & !read_valid
  & forall b: bank_t do lwb[b].used = 0 & forall r: row_t do cells[b][r].free endforall endforall;
