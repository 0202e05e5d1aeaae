-- SIZES
const
  QUEUES: 2;
  BANKS: 2;
  ROWS: 2;                      -- cells per bank
  LOOKAHEAD: 3;
  MAX_LENGTH: 2;                -- cells per packet
  VLS: 1;
  PARTNER_BLOCKS: 2;            -- link partner buffer per VL, in cells
  LWB_DEPTH: 1;                 -- link write buffer entries per bank
  EGRESS_DEPTH: 1;

type
  queue_t: scalarset(QUEUES);
  bank_t: scalarset(BANKS);
  row_t: scalarset(ROWS);
  vl_t: scalarset(VLS);
  length_t: 1..MAX_LENGTH;
  count_t: 0..BANKS * ROWS;
  order_index_t: 0..BANKS * ROWS - 1;
  slot_index_t: 0..LOOKAHEAD - 1;
  blocks_t: 0..PARTNER_BLOCKS;

  cell_t: record
    bank: bank_t;
    row: row_t;
  end;

  meta_t: record
    sop: boolean;
    eop: boolean;
    length: length_t;
    vl: vl_t;
  end;

  word_t: record
    next: cell_t;
    meta: meta_t;
  end;

  owner_t: enum { FREE, WRITER, QUEUED, READER };

  cell_state_t: record
    free: boolean;              -- writer's free bitmap
    link: word_t;               -- link RAM word
    owner: owner_t;             -- reference
    queue: queue_t;             -- reference, while QUEUED
    meta: meta_t;               -- reference, as written
  end;

  -- A pending slot holds a link read whose response has not reached the
  -- queue manager yet. The word is fixed when the read is issued, as the
  -- macro captures its address then.
  slot_state_t: enum { EMPTY, PENDING, READY };

  slot_t: record
    state: slot_state_t;
    cell: cell_t;
    meta: meta_t;
  end;

  queue_state_t: record
    count: count_t;
    packets: count_t;           -- complete packets not yet granted
    tail: cell_t;
    used: 0..LOOKAHEAD;
    slots: array[slot_index_t] of slot_t;
    order: array[order_index_t] of cell_t;  -- reference, arrival order
  end;

  lwb_entry_t: record
    row: row_t;
    word: word_t;
  end;

  lwb_t: record
    used: 0..LWB_DEPTH;
    entries: array[0..LWB_DEPTH - 1] of lwb_entry_t;
  end;

  egress_entry_t: record
    cell: cell_t;
    queue: queue_t;
    meta: meta_t;
  end;

var
  -- BUFFER AND LINK RAMS
  cells: array[bank_t] of array[row_t] of cell_state_t;
  lwb: array[bank_t] of lwb_t;

  -- WRITER
  writer_active: boolean;
  writer_queue: queue_t;
  writer_length: length_t;
  writer_written: 0..MAX_LENGTH;
  writer_vl: vl_t;

  -- ENQUEUE CHANNEL
  enq_valid: boolean;
  enq_queue: queue_t;
  enq_cell: cell_t;
  enq_meta: meta_t;

  -- QUEUE MANAGER
  queues: array[queue_t] of queue_state_t;

  -- SCHEDULER
  locked: boolean;
  lock_queue: queue_t;
  lock_remain: 0..MAX_LENGTH;
  credit: array[vl_t] of blocks_t;
  charged: array[vl_t] of blocks_t;     -- reference: granted, not yet at the partner

  -- READER
  egress_used: 0..EGRESS_DEPTH;
  egress: array[0..EGRESS_DEPTH - 1] of egress_entry_t;

  -- LINK PARTNER
  occupied: array[vl_t] of blocks_t;
  partner_active: boolean;
  partner_queue: queue_t;
  partner_remain: 0..MAX_LENGTH;
  partner_vl: vl_t;

-- LINK RAM ACCESS

-- Reads take the newest buffered write of the address, else the RAM word.
function link_read(c: cell_t): word_t;
var
  word: word_t;
  found: boolean;
begin
  word := cells[c.bank][c.row].link;
  found := false;
  for i := LWB_DEPTH - 1 to 0 by -1 do
    if !found & i < lwb[c.bank].used then
      if lwb[c.bank].entries[i].row = c.row then
        word := lwb[c.bank].entries[i].word;
        found := true;
      end;
    end;
  end;
  return word;
end;

-- QUEUE MANAGER

-- The refill read issues as soon as a cell lies beyond the lookahead, there is
-- room, and the last slot's address is known.
procedure refill(q: queue_t);
var
  last: cell_t;
  word: word_t;
begin
  if queues[q].count > queues[q].used & queues[q].used < LOOKAHEAD then
    assert queues[q].used > 0 "cells beyond an empty lookahead";
    if queues[q].slots[queues[q].used - 1].state = READY then
      last := queues[q].slots[queues[q].used - 1].cell;
      assert cells[last.bank][last.row].owner = QUEUED & cells[last.bank][last.row].queue = q "link read of a cell the queue does not own";
      word := link_read(last);
      assert !isundefined(word.next.bank) "link read of an unwritten word";
      queues[q].slots[queues[q].used].state := PENDING;
      queues[q].slots[queues[q].used].cell := word.next;
      queues[q].slots[queues[q].used].meta := word.meta;
      queues[q].used := queues[q].used + 1;
    end;
  end;
end;

-- Pops the head slot and checks it against the reference order.
procedure pop(q: queue_t);
var
  head: slot_t;
begin
  head := queues[q].slots[0];
  assert head.state = READY "pop of a slot that is not ready";
  assert head.cell = queues[q].order[0] "cell out of order";
  assert head.meta = cells[head.cell.bank][head.cell.row].meta "metadata differs from the enqueue";
  assert egress_used < EGRESS_DEPTH "egress overrun";

  egress[egress_used].cell := head.cell;
  egress[egress_used].queue := q;
  egress[egress_used].meta := head.meta;
  egress_used := egress_used + 1;
  -- the link word and metadata have been used, so they are cleared
  cells[head.cell.bank][head.cell.row].owner := READER;
  undefine cells[head.cell.bank][head.cell.row].queue;
  undefine cells[head.cell.bank][head.cell.row].meta;
  undefine cells[head.cell.bank][head.cell.row].link;

  for i := 0 to LOOKAHEAD - 2 do
    queues[q].slots[i] := queues[q].slots[i + 1];
  end;
  undefine queues[q].slots[LOOKAHEAD - 1];
  queues[q].slots[LOOKAHEAD - 1].state := EMPTY;
  queues[q].used := queues[q].used - 1;

  for i := 0 to BANKS * ROWS - 2 do
    queues[q].order[i] := queues[q].order[i + 1];
  end;
  undefine queues[q].order[BANKS * ROWS - 1];
  queues[q].count := queues[q].count - 1;
  if queues[q].count = 0 then
    undefine queues[q].tail;
  end;

  refill(q);
end;

-- START

startstate
begin
  undefine cells;
  for b: bank_t do
    for r: row_t do
      cells[b][r].free := true;
      cells[b][r].owner := FREE;
    end;
  end;
  undefine lwb;
  for b: bank_t do
    lwb[b].used := 0;
  end;

  writer_active := false;
  undefine writer_queue;
  undefine writer_length;
  undefine writer_written;
  undefine writer_vl;

  enq_valid := false;
  undefine enq_queue;
  undefine enq_cell;
  undefine enq_meta;

  undefine queues;
  for q: queue_t do
    queues[q].count := 0;
    queues[q].packets := 0;
    queues[q].used := 0;
    for i: slot_index_t do
      queues[q].slots[i].state := EMPTY;
    end;
  end;

  locked := false;
  undefine lock_queue;
  undefine lock_remain;
  undefine egress;
  egress_used := 0;

  -- the partner has advertised its whole buffer
  for v: vl_t do
    credit[v] := PARTNER_BLOCKS;
    charged[v] := 0;
    occupied[v] := 0;
  end;
  partner_active := false;
  undefine partner_queue;
  undefine partner_remain;
  undefine partner_vl;
end;

-- WRITER

ruleset b: bank_t; r: row_t do

  ruleset q: queue_t; l: length_t; v: vl_t do
    rule "writer sends a sop cell"
      !writer_active & !enq_valid & cells[b][r].free
    ==>
    begin
      cells[b][r].free := false;
      cells[b][r].owner := WRITER;
      cells[b][r].meta.sop := true;
      cells[b][r].meta.eop := (l = 1);
      cells[b][r].meta.length := l;
      cells[b][r].meta.vl := v;

      enq_valid := true;
      enq_queue := q;
      enq_cell.bank := b;
      enq_cell.row := r;
      enq_meta := cells[b][r].meta;

      if l > 1 then
        writer_active := true;
        writer_queue := q;
        writer_length := l;
        writer_written := 1;
        writer_vl := v;
      end;
    end;
  end;

  rule "writer sends a further cell"
    writer_active & !enq_valid & cells[b][r].free
  ==>
  begin
    cells[b][r].free := false;
    cells[b][r].owner := WRITER;
    cells[b][r].meta.sop := false;
    cells[b][r].meta.eop := (writer_written + 1 = writer_length);
    cells[b][r].meta.length := writer_length;
    cells[b][r].meta.vl := writer_vl;

    enq_valid := true;
    enq_queue := writer_queue;
    enq_cell.bank := b;
    enq_cell.row := r;
    enq_meta := cells[b][r].meta;

    writer_written := writer_written + 1;
    if writer_written = writer_length then
      writer_active := false;
      undefine writer_queue;
      undefine writer_length;
      undefine writer_written;
      undefine writer_vl;
    end;
  end;

end;

-- ENQUEUE

-- A cell goes straight into the lookahead when every cell of its queue is
-- already there and there is room. Only a cell that lands beyond the
-- lookahead writes link[old tail], because only such a link is ever read.
function direct(q: queue_t): boolean;
begin
  return queues[q].count = queues[q].used & queues[q].used < LOOKAHEAD;
end;

-- A link write either goes to the RAM or, when it meets a read of its bank,
-- waits in the bank's write buffer. Writes queue behind a non-empty buffer so
-- that one address is never written out of order. A write that finds the
-- buffer full waits in the channel, which the ingress stall stands for.
ruleset defer: boolean do
  rule "queue manager takes an enqueue"
    enq_valid
    & (direct(enq_queue)
       | (defer & lwb[queues[enq_queue].tail.bank].used < LWB_DEPTH)
       | (!defer & lwb[queues[enq_queue].tail.bank].used = 0))
  ==>
  var
    q: queue_t;
    c: cell_t;
    tail: cell_t;
  begin
    q := enq_queue;
    c := enq_cell;
    assert cells[c.bank][c.row].owner = WRITER "enqueue of a cell the writer does not hold";
    assert cells[c.bank][c.row].meta = enq_meta "enqueue metadata differs";

    -- link write
    if !direct(q) then
      tail := queues[q].tail;
      assert cells[tail.bank][tail.row].owner = QUEUED & cells[tail.bank][tail.row].queue = q "link write to a cell the queue does not own";
      if defer then
        lwb[tail.bank].entries[lwb[tail.bank].used].row := tail.row;
        lwb[tail.bank].entries[lwb[tail.bank].used].word.next := c;
        lwb[tail.bank].entries[lwb[tail.bank].used].word.meta := enq_meta;
        lwb[tail.bank].used := lwb[tail.bank].used + 1;
      else
        cells[tail.bank][tail.row].link.next := c;
        cells[tail.bank][tail.row].link.meta := enq_meta;
      end;
    end;

    if direct(q) then
      queues[q].slots[queues[q].used].state := READY;
      queues[q].slots[queues[q].used].cell := c;
      queues[q].slots[queues[q].used].meta := enq_meta;
      queues[q].used := queues[q].used + 1;
    end;

    queues[q].order[queues[q].count] := c;
    queues[q].count := queues[q].count + 1;
    queues[q].tail := c;
    if enq_meta.eop then
      queues[q].packets := queues[q].packets + 1;
    end;
    cells[c.bank][c.row].owner := QUEUED;
    cells[c.bank][c.row].queue := q;

    enq_valid := false;
    undefine enq_queue;
    undefine enq_cell;
    undefine enq_meta;

    refill(q);
  end;
end;

-- LINK RAMS

ruleset b: bank_t do
  rule "write buffer drains"
    lwb[b].used > 0
  ==>
  var
    entry: lwb_entry_t;
  begin
    entry := lwb[b].entries[0];
    -- only a queued cell's word can still be read
    if cells[b][entry.row].owner = QUEUED then
      cells[b][entry.row].link := entry.word;
    end;
    for i: 0..LWB_DEPTH - 1 do
      if i > 0 then
        lwb[b].entries[i - 1] := lwb[b].entries[i];
      end;
    end;
    undefine lwb[b].entries[LWB_DEPTH - 1];
    lwb[b].used := lwb[b].used - 1;
  end;
end;

ruleset q: queue_t do
  rule "link read response reaches the queue manager"
    exists i: slot_index_t do queues[q].slots[i].state = PENDING endexists
  ==>
  var
    first: slot_index_t;
    found: boolean;
    next: cell_t;
  begin
    found := false;
    for i: slot_index_t do
      if !found & queues[q].slots[i].state = PENDING then
        first := i;
        found := true;
      end;
    end;
    next := queues[q].slots[first].cell;
    assert cells[next.bank][next.row].owner = QUEUED & cells[next.bank][next.row].queue = q "link points outside the queue";
    assert queues[q].slots[first].meta = cells[next.bank][next.row].meta "link metadata differs from the enqueue";
    queues[q].slots[first].state := READY;
    refill(q);
  end;
end;

-- SCHEDULER

ruleset q: queue_t do
  rule "grant"
    !locked
    & queues[q].packets > 0
    & queues[q].slots[0].state = READY
    & egress_used < EGRESS_DEPTH
    & credit[queues[q].slots[0].meta.vl] >= queues[q].slots[0].meta.length
  ==>
  var
    head: meta_t;
  begin
    head := queues[q].slots[0].meta;
    assert head.sop "grant of a queue whose head is not a sop";
    credit[head.vl] := credit[head.vl] - head.length;
    charged[head.vl] := charged[head.vl] + head.length;
    queues[q].packets := queues[q].packets - 1;
    if head.length > 1 then
      locked := true;
      lock_queue := q;
      lock_remain := head.length - 1;
    end;
    pop(q);
  end;
end;

rule "locked queue sends its next cell"
  locked
  & queues[lock_queue].slots[0].state = READY
  & egress_used < EGRESS_DEPTH
==>
var
  q: queue_t;
  meta: meta_t;
begin
  q := lock_queue;
  meta := queues[q].slots[0].meta;
  assert !meta.sop "sop inside a locked packet";
  assert meta.eop = (lock_remain = 1) "eop disagrees with the packet length";
  lock_remain := lock_remain - 1;
  if lock_remain = 0 then
    locked := false;
    undefine lock_queue;
    undefine lock_remain;
  end;
  pop(q);
end;

-- READER AND LINK PARTNER

rule "reader sends a cell"
  egress_used > 0
==>
var
  entry: egress_entry_t;
begin
  entry := egress[0];
  for i: 0..EGRESS_DEPTH - 1 do
    if i > 0 then
      egress[i - 1] := egress[i];
    end;
  end;
  undefine egress[EGRESS_DEPTH - 1];
  egress_used := egress_used - 1;

  -- partner checks packet framing and its own buffer space
  if partner_active then
    assert !entry.meta.sop & entry.queue = partner_queue "packets interleave on egress";
    partner_remain := partner_remain - 1;
  else
    assert entry.meta.sop "egress packet without sop";
    partner_active := true;
    partner_queue := entry.queue;
    partner_remain := entry.meta.length - 1;
    partner_vl := entry.meta.vl;
  end;
  assert entry.meta.eop = (partner_remain = 0) "eop disagrees on egress";
  assert occupied[partner_vl] < PARTNER_BLOCKS "cell sent without credit";
  occupied[partner_vl] := occupied[partner_vl] + 1;
  charged[partner_vl] := charged[partner_vl] - 1;
  if partner_remain = 0 then
    partner_active := false;
    undefine partner_queue;
    undefine partner_remain;
    undefine partner_vl;
  end;

  -- cell back to the free list
  assert cells[entry.cell.bank][entry.cell.row].owner = READER "free of a cell the reader does not hold";
  cells[entry.cell.bank][entry.cell.row].free := true;
  cells[entry.cell.bank][entry.cell.row].owner := FREE;
end;

ruleset v: vl_t do
  rule "partner frees a block and returns its credit"
    occupied[v] > 0
  ==>
  begin
    assert credit[v] < PARTNER_BLOCKS "credit counter overflow";
    occupied[v] := occupied[v] - 1;
    credit[v] := credit[v] + 1;
  end;
end;

-- INVARIANTS

function owned_cells(q: queue_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for b: bank_t do
    for r: row_t do
      if cells[b][r].owner = QUEUED then
        if cells[b][r].queue = q then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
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

invariant "every cell has exactly one owner"
  forall b: bank_t do forall r: row_t do
    (cells[b][r].free ? 1 : 0)
    + ((enq_valid & enq_cell.bank = b & enq_cell.row = r) ? 1 : 0)
    + ((exists i: 0..EGRESS_DEPTH - 1 do i < egress_used & egress[i].cell.bank = b & egress[i].cell.row = r endexists) ? 1 : 0)
    + ((exists q: queue_t do exists i: order_index_t do
         i < queues[q].count & queues[q].order[i].bank = b & queues[q].order[i].row = r
       endexists endexists) ? 1 : 0)
    = 1
  endforall endforall;

invariant "queue count matches its cells"
  forall q: queue_t do queues[q].count = owned_cells(q) endforall;

invariant "lookahead holds the first cells in order"
  forall q: queue_t do forall i: slot_index_t do
    i < queues[q].used
      -> (queues[q].slots[i].state != EMPTY
          & queues[q].slots[i].cell = queues[q].order[i]
          & queues[q].slots[i].meta = cells[queues[q].order[i].bank][queues[q].order[i].row].meta)
  endforall endforall;

invariant "tail is the last cell"
  forall q: queue_t do
    queues[q].count > 0 -> queues[q].tail = queues[q].order[queues[q].count - 1]
  endforall;

invariant "packet count matches the stored eops"
  forall q: queue_t do
    queues[q].packets + ((locked & lock_queue = q) ? 1 : 0) = stored_eops(q)
  endforall;

invariant "credits are conserved"
  forall v: vl_t do
    credit[v] + occupied[v] + charged[v] = PARTNER_BLOCKS
  endforall;

-- Progress: a complete packet always has its head ready or on its way, and
-- a cell beyond the lookahead always has its link read under way when there
-- is room for it.
invariant "a complete packet can always be granted"
  forall q: queue_t do
    queues[q].packets > 0 -> queues[q].used > 0
  endforall;

invariant "refill read never waits"
  forall q: queue_t do
    (queues[q].count > queues[q].used & queues[q].used < LOOKAHEAD)
      -> queues[q].slots[queues[q].used - 1].state = PENDING
  endforall;
