Queue manager models
====================

The queue manager keeps every queue as a linked list of cells. The first
cells of each queue, up to four, sit in a lookahead ring in flip-flops, the
links sit in one single-ported link RAM per bank, and a link write that meets
a read of its bank waits in that bank's link write buffer. We checked this
protocol with two Murphi models at the smallest sizes at which link reads and
writes collide. Both run with
``make -C model/murphi`` (or ``make model`` at the top), which fails when a
model finds an error, misses a cover point, crashes, gives no verdict or runs
past five minutes. They are not part of CI.

- ``model/murphi/qmgr_msg.m`` is the message model. Writer, queue manager,
  link RAMs, scheduler, reader and link partner act one at a time in any
  order, so every delay between them is explored.
- ``model/murphi/qmgr_pipe.m`` is the pipeline model. One rule is one clock
  cycle of the queue manager, with the timing of the plan (Hub, Pipelines and
  Link write buffer).

Both keep a reference copy of each queue's cells in arrival order and of the
metadata written with each cell, and check the design against it.

Message model
-------------

The writer sends one packet at a time, cell by cell, each in a free cell of
its choice, through a one-entry enqueue channel. The queue manager takes an
enqueue and puts the cell straight into the lookahead when every cell of the
queue is already there and there is room. Otherwise the cell lies beyond the
lookahead, and ``link[old tail]`` is written either to the RAM or into the
write buffer of that bank. A refill read issues as soon as a cell lies beyond
the lookahead, the lookahead has room and its last address is known. The read
word is fixed when the read issues, from the newest buffered write of the
address or else the RAM, and the response reaches the queue manager some time
later. The buffer drains its oldest entry at any time.

The scheduler grants a queue whose head is a ready sop of a complete packet
when its VL holds credits for the whole packet, charges them all at the grant
and then pops the rest of the packet one cell at a time. The reader passes
each cell to the link partner and returns it to the free list. The partner
frees a block at any time and returns its credit.

The lookahead of this model has three entries, one fewer than the ring. With
four cells in the model, the fourth cell of a queue then lies beyond the
lookahead, so links are written and read. A fourth entry would need a fifth
cell to reach the same cases.

Any step that meets something it does not expect stops the run: an enqueue of
a cell the writer does not hold, a link read or write of a cell its queue does
not own, a read of a link word never written, a response whose cell or
metadata differ from the reference, a pop out of order, a sop inside a locked
packet, an eop that disagrees with the length, interleaved packets or a cell
without a free block at the partner, and a credit counter past the partner's
buffer. Invariants check that every cell has exactly one owner (free list,
writer, one queue or reader), that counts, tails and packet counts agree with
the reference, that the lookahead holds the first cells of its queue, and that
credits are conserved per VL. For progress, Murphi's deadlock check runs, and
two invariants hold: a queue with a complete packet has its head in the
lookahead (ready or on its way), and a cell beyond a lookahead with room
always has its link read under way.

Pipeline model
--------------

Each cycle the environment chooses an enqueue in stage W (any free cell, with
a queue, or none) and a grant (any queue whose head is ready, or none). In the
cycle:

- the granted queue pops its head slot, which moves the head pointer;
- the word of the previous cycle's read leaves the link macro, is compared
  with the write buffer and loads the arrival register;
- the refill read of the queue popped in the previous cycle issues when that
  queue has cells beyond its ring and a free slot, and reserves the slot;
- the read address is that macro word when the same queue read in the
  previous cycle (the chase), else the arrival register when it holds the
  newest reserved cell, else the newest reserved slot;
- the word in the arrival register is written into the slot that its read
  reserved;
- an enqueue goes into the next free slot when the queue has no cells beyond
  its ring and fewer than four slots reserved, and otherwise writes
  ``link[old tail]``;
- the link write goes to the RAM, or into the buffer when its bank is read in
  this cycle or the buffer is not empty, and a bank that is not read drains
  its oldest buffered word.

Besides the ownership, order and metadata checks of the message model, the
pipeline model stops on a lookahead or write buffer overflow, a word or an
enqueue written into a filled slot, a refill read from a slot still on its
way, and a grant of a queue whose head is not in flip-flops or whose head
length differs from the scheduler's copy. Invariants state that the reserved
slots hold the first cells of the queue (in the slot, in the arrival register
or at the macro output), that cells beyond the ring exist only while the ring
is full or its refill read is due, and that a queue with a complete packet at
its head is ready, so a queue can be granted again in the cycle after its
grant (review row DR-12).

A state from which every rule leads back to itself is a deadlock in both
models. In the pipeline model an idle cycle is always possible, so the check
fires only when every cell is queued and no queue can be granted.

Cover points must be reached, or the run fails. They show that the model
reaches a link write, the chase, a link read answered from the write buffer,
a chase whose address came from the buffer, an enqueue into a full ring in
the cycle it pops, and the case of review row DR-6: a one-cell queue granted
in cycle 0 and its next sop enqueued in cycle 0, 1 or 2.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - parameter
     - message model
     - pipeline model
   * - queues, banks, cells per bank
     - 2, 2, 2
     - 2, 2, 3
   * - lookahead entries
     - 3
     - 4
   * - cells per packet
     - 1 to 2
     - 1
   * - VLs, partner blocks per VL
     - 1, 2
     - not modelled
   * - write buffer entries per bank
     - 1
     - 3
   * - reader entries
     - 1
     - not modelled

The pipeline model was first run at two banks of two cells. There a queue can
hold at most four cells, which the ring takes in full, so every enqueue goes
straight into the ring and no link is ever written or read. That run ended
after 61,578 states and 19 s with five covers missed: the link write, the
chase, both buffer hits and the enqueue into a full ring. At two banks of
three cells a queue can hold two cells beyond its ring, enough for a chase
whose address is still in the buffer.

A buffer of three entries per bank cannot overflow at this size, because its
rows are unique and a bank has three rows. The depth of 8 at full size rests
on the stall latency of the writer and is derived in the plan (Link write
buffer).

Results
-------

Runs with 4 threads, compiled with ``-O2 -mcx16``:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - check time
     - result
   * - message
     - 14,047,000
     - 60,244,911
     - 277 s
     - no error
   * - pipeline
     - 1,078,989
     - 12,059,360
     - 141 s
     - no error, every cover reached

Generating and compiling the two models adds about three minutes, so
``make -C model/murphi`` takes about ten minutes in all. Neither model found an
error in the protocol as the decisions below give it.

The message model is within 25 s of the time limit. Before a direct enqueue
stopped writing a link, it had 6,739,188 states. That version also held a
direct enqueue back while the write buffer of the tail's bank was full, which
the present one does not. A slower or busier machine can push the message
model past five minutes, and it must then be cut down further.

Decisions
---------

The plan (Hub, Link write buffer) gives these rules, and the RTL follows
them. The pipeline model checks all of them, the message model those that do
not depend on the cycle.

- The lookahead is a ring of four slots per queue. A word read from the link
  RAM reaches the ring two cycles after its read, three after the pop that
  started it, and with three slots a queue of one-cell packets could not be
  granted in consecutive cycles (review row DR-12).
- A slot is reserved when a refill read issues for it or a cell is enqueued
  straight into it. The queue holds its reserved slots plus the cells beyond
  them, and a pop frees the head slot by moving the head pointer.
- The refill read issues in the cycle after a pop, for the popped queue, when
  cells lie beyond its ring. It reads the link of the newest reserved cell.
  With one pop per cycle there is at most one link read per cycle.
- When the same queue read in the previous cycle, the address is the raw
  macro output after the buffer hit select (the chase), so one hop takes one
  cycle.
- The read word, after the hit select, is registered in an arrival register
  and written into its reserved slot from there. The head candidates and the
  next read address look at the arrival register as well as the slots.
- A read compares its row with its bank's buffer in the cycle after the read,
  from the registered read address, and a hit replaces the macro word. The
  buffer still holds the newest word then, because a bank does not drain in
  its read cycle and a write in that cycle joins the buffer.
- An enqueue goes straight into the ring when no cells lie beyond it and the
  ring is not full. The decision uses the registered counts, so an enqueue
  into a full ring that pops in the same cycle lands beyond the ring.
- An enqueue that goes straight into the ring writes no link. A link is read
  only for a cell whose successor lies beyond the ring, and that successor's
  enqueue wrote it.
- The write buffer is a FIFO per bank. A new write joins it when its bank is
  read or the buffer is not empty, so writes to one row land in order. The
  oldest entry drains in any cycle in which the bank is not read. A write to
  a row that is already waiting replaces that entry's word, so the rows in a
  buffer are unique. The entry that drains in the same cycle does not count,
  and such a write joins the buffer as a new entry.
- Metadata (sop, eop, length, and in the message model the VL) is stored with
  every cell, as in the link word.

These choices belong to the models only:

- The pipeline model returns a popped cell to the free list at the end of its
  pop cycle, earlier than the reader does after its data read. Earlier reuse
  only adds behaviour. The writer may take any free cell, which covers the
  writer's bank rule.
- The scheduler of the pipeline model may grant any queue whose head is ready,
  or none, which covers arbitration, credits, shapers and pause.
- In the message model a link write may go to the buffer at any time, which
  covers every timing of a read of its bank. An enqueue that would need a full
  buffer waits in the enqueue channel, which stands for the ingress stall.
- The message model fixes a read's word when the read issues, as the macro
  captures its address at that edge.
- Link words and metadata of cells that have left their queue are cleared in
  both models (the RTL keeps the stale word). A read of a cleared word is an
  error, which is stricter than the RTL.

What the models leave out
-------------------------

The pipeline model leaves out the packet lock, multi-cell packets and the
liveness property. Its packets are one cell long, so the lock never engages
and the model does not check that a locked packet streams from the ring.
Bounded runs at the same size with packets of one or two cells explored more
than 2.4 million states without an error but did not finish within five
minutes. The earlier pipeline model stated that from every reachable state the
buffer can drain back to the free list. With 2 threads at the present size, the
search with that property ends in about four minutes, and its proof still had
about 850,000 of 1.08 million states open two minutes later, so it was
dropped. The invariants on the ring and the deadlock check stand in.

The message model leaves out the fourth slot of the ring (see above), a second
VL, a deeper write buffer and reader, and separate messages for cell frees and
credit returns. A first version with all of these had explored more than 90
million states after 30 minutes. Its liveness property was dropped too,
because the prover needs hours at this size.

Neither model contains:

- the data macros and their one-access-per-bank rule, and the reader pipeline
  past stage H;
- the writer's stages I, M and A, so the latency of ``lwb_stall`` and the
  buffer depth at full size are not checked here;
- the scheduler's registered credit margins and pop bit;
- length repair and discard, priority cell limits, VL claims, DWRR, shapers,
  pause, resets and configuration.

Planted faults and tests
------------------------

To show that the models catch faults, we ran each with one fault put in. In
the pipeline model, link reads skip the write buffer. The run stopped after
9,056 states and 3 s with "link read of an unwritten word" after 8 cycles.
Its trace, on one queue with one-cell packets:

.. list-table::
   :header-rows: 1

   * - cycle
     - enqueue (bank)
     - grant
     - link RAMs
   * - 1 to 4
     - A (1), B (1), C (1), D (0)
     - none
     - A to D go straight into the ring, no link write
   * - 5
     - E (0)
     - A
     - the ring is full, so ``link[D]`` := E is written to the RAM
   * - 6
     - F (any)
     - B
     - the refill read of ``link[D]`` holds bank 0, so ``link[E]`` := F waits
       in the buffer
   * - 7
     - none
     - none
     - the chase reads ``link[E]``
   * - 8
     - none
     - none
     - the word of ``link[E]`` must come from the buffer

Each error trace becomes a testbench test. The tests below give the cells
that the queue manager sees. In the testbench they are packets sent at
``in_*`` with ``in_valid`` held high. The bench times the grants by holding
back the credits of the queue's VL, and sweeps each grant over a few cycles
around the one given. Every test expects the packets of each queue to leave
on ``eg_*`` in arrival order and whole, each cell with the data and sideband
it came in with.

.. list-table::
   :header-rows: 1

   * - test
     - fault put in
     - error trace
     - stimulus
   * - ``qmgr_chase_buffer_hit``
     - pipeline model, reads skip the write buffer
     - 8 cycles, "link read of an unwritten word"
     - One queue receives one-cell packets A, B, C (bank 1) and D (bank 0) in
       consecutive cycles. E (bank 0) is enqueued while A is granted, so the
       queue holds five cells and E lies beyond the ring. F is enqueued in
       the next cycle while B is granted, and ``link[E]`` waits in the buffer
       because the refill read of ``link[D]`` holds bank 0. The chase then
       reads ``link[E]`` and must take F from the buffer. Repeat with the
       banks swapped.
   * - ``qmgr_single_cell_requeue``
     - pipeline model, a refill read after every pop that leaves a reserved
       slot, whether or not a cell lies beyond the ring
     - 3 cycles, count of cells beyond the ring below zero (X enqueued, then
       X granted with Y enqueued, then the read)
     - Review row DR-6. A queue holds one one-cell packet X. X is granted in
       cycle 0 and the first cell Y of a two-cell packet is enqueued in
       cycle 0, then again with Y in cycle 1 and in cycle 2. Y's packet must
       follow X, whole, and the queue's ``CELLS`` and ``PACKETS`` must read 0
       afterwards.
   * - ``qmgr_deferred_link_read``
     - message model, reads skip the write buffer
     - 9 steps, "link read of an unwritten word"
     - In the model one queue receives one-cell packets A, B (bank 1), C and
       D (bank 0), so D lies beyond the three-entry lookahead and
       ``link[C]`` waits in the buffer until A is granted. With the ring of
       four the bench sends a further one-cell packet E, so the queue holds
       five cells and ``link[D]`` is written. Another queue's refill reads
       hold D's bank in that cycle and the next, so the write waits in the
       buffer. A is granted in the next cycle, and the refill read of
       ``link[D]`` must return E from the buffer.
