Queue manager models
====================

The queue manager keeps every queue as a linked list of cells. Head cells sit
in a three-entry lookahead in flip-flops, the links sit in one single-ported
link RAM per bank, and a link write that meets a read of its bank waits in a
link write buffer. We checked this protocol with two Murphi models before the
RTL was written, at the smallest size at which requests collide: two queues
and two banks of two cells, four cells in all. Both run with
``make -C model/murphi``, which fails when a model finds an error, crashes or
runs past five minutes. They are not part of CI. The top-level ``make model``
runs the same.

- ``model/murphi/qmgr_msg.m`` is the message model. Writer, queue manager,
  link RAMs, scheduler, reader and link partner act one at a time in any
  order, so every delay between them is explored.
- ``model/murphi/qmgr_pipe.m`` is the pipeline model. One rule is one clock
  cycle of the queue manager, with the timing of the plan (Hub, Pipelines).

Both keep a reference copy of each queue's cells in arrival order and of the
metadata written with each cell, and check the design against it.

Message model
-------------

The writer sends one packet at a time, cell by cell, each in a free cell of
its choice, through a one-entry enqueue channel. The queue manager takes an
enqueue, writes ``link[old tail]`` either to the RAM or into the write buffer
of that bank, and puts the cell straight into the lookahead when every cell of
the queue is already there. A refill read issues as soon as a cell lies beyond
the lookahead, the lookahead has room and its last address is known. The read
word is fixed when the read issues, from the newest buffered write of the
address or else the RAM, and the response reaches the queue manager some time
later. The buffer drains its oldest entry at any time.

The scheduler grants a queue whose head is a ready sop of a complete packet
when its VL holds credits for the whole packet, charges them all at the grant
and then pops the rest of the packet one cell at a time. The reader passes
each cell to the link partner and returns it to the free list. The partner
frees a block at any time and returns its credit.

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

Each cycle the environment chooses an enqueue in stage W (any free cell, sop
with a queue and length or the next cell of the current packet, or none) and a
grant (any eligible queue, or none). In the cycle:

- the refill read issues from the registered state, so it follows a pop by
  one cycle (stage H); its address is the link RAM output when the same
  queue's previous read returns in this cycle (the chase), else the last
  lookahead entry;
- the read takes the newest word of the same cycle's write, the write buffer
  and the RAM, and its data is available in the next cycle;
- a locked queue pops its next cell, or else the grant pops the head;
- the link write goes to the RAM, or into the buffer when its bank is read in
  this cycle or the buffer is not empty;
- a bank that is not read drains its oldest buffered word, and the new write
  of that cycle, if any, joins the buffer behind it;
- the lookahead shifts out the popped cell, then takes the arriving read word,
  then a direct enqueue.

Beyond the checks of the message model, the pipeline model stops on two
refill reads in one cycle, a bank accessed twice in one cycle, a lookahead or
write buffer overflow, and a locked packet that finds its next cell missing.
An invariant states that a queue holding a cell always has its head in
flip-flops, so a queue can be granted again in the cycle after its grant
(review row DR-12). A liveness property states that from every reachable
state the buffer can drain back to the free list.

Cover points must be reached, or the run fails. They show that the model
reaches the chase, a chase read served from the write buffer, and the case of
review row DR-6: a one-cell queue granted in cycle 0 and its next sop enqueued
in cycle 0, 1 or 2.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - parameter
     - message model
     - pipeline model
   * - queues, banks, cells per bank
     - 2, 2, 2
     - 2, 2, 2
   * - lookahead entries
     - 3
     - 3
   * - cells per packet
     - 1 to 2
     - 1 to 4
   * - VLs, partner blocks per VL
     - 1, 2
     - not modelled
   * - write buffer entries per bank
     - 1
     - 2
   * - reader entries
     - 1
     - not modelled

Runs with 4 threads, compiled with ``-O2 -mcx16``:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - check time
     - result
   * - message
     - 6,739,188
     - 30,769,445
     - 142 s
     - no error
   * - pipeline
     - 4,610
     - 41,980
     - 1 s
     - no error, every cover reached

Generating and compiling the message model adds about two minutes, so
``make -C model/murphi`` takes about five minutes in all.

Decisions
---------

The plan leaves these points open. We chose the simplest form, and the RTL
must follow it.

- An enqueue goes straight into the lookahead when the queue's registered
  count equals its lookahead entries plus the read word arriving in that
  cycle, and that sum is below three. A pop in the same cycle shifts the
  lookahead first, so a cell enqueued into a queue that the same pop empties
  becomes its head.
- A refill read issues only when the registered count shows a cell beyond the
  lookahead and the arriving word, and there is room. This is the fix of
  review row DR-6. With it, at most one queue reads in a cycle, because room
  only opens by a pop and there is one pop per cycle.
- An enqueue into a queue whose registered count is 0 writes no link, because
  the stale tail may already belong to another queue. When the count is 1 and
  the same cycle pops that cell, the link write to it still happens and is
  harmless, because its link is never read again.
- The write buffer is a FIFO per bank. A new write joins it when its bank is
  read or the buffer is not empty, so two writes of one address never land out
  of order. The oldest entry drains in any cycle in which the bank is not
  read.
- A read compares its address with the same cycle's write, then the buffer
  from newest to oldest, then takes the RAM word.
- Metadata (sop, eop, length, and in the message model the VL) is stored with
  every cell, as in the link word.
- The pipeline model returns a popped cell to the free list at the end of its
  pop cycle, earlier than the reader does after its data read. Earlier reuse
  only adds behaviour, and at four cells the chase cannot be reached without
  it. The writer may take any free cell, which covers the writer's bank rule.
- The scheduler of the pipeline model may grant any eligible queue or none,
  which covers arbitration, credits, shapers and pause.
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

- the data macros and their one-access-per-bank rule, and the reader pipeline
  past stage H;
- the writer's stages I, M and A, so the latency of ``lwb_stall`` and the
  buffer depth at full size are not checked here;
- length repair and discard, priority cell limits, VL claims, DWRR, shapers,
  pause, resets and configuration;
- in the message model: a second VL, a deeper write buffer and reader, and
  separate messages for cell frees and credit returns. A first version with
  all of these had explored more than 90 million states after 30 minutes, so
  it was cut to the sizes above. Its liveness property (the buffer can always
  drain) was dropped too, because the prover needs hours at 6.7 million
  states, and the two progress invariants and the deadlock check stand in.

Findings
--------

Neither model found an error in the protocol as the plan and the decisions
above give it. Two results bear on the RTL:

- At this size the write buffer never holds more than one word per bank (a
  cover of two words is never reached). The depth at full size still has to be
  derived with the stall latency of the writer.
- A read never needs the word written in the same cycle, because a read
  issues only for a cell whose successor was enqueued in an earlier cycle. The
  bypass is kept as the plan states it.

To show that the models catch faults, we ran each once with a fault put in.
Each error trace becomes a testbench test. The tests below give the cells
that the queue manager sees. In the testbench they are packets sent on one
queue at ``in_*`` with ``in_valid`` held high, and the grants are forced by
giving only that queue traffic. Every test expects the packets to leave on
``eg_*`` in arrival order, each cell with the data and sideband it came in
with, and no cell of another queue.

.. list-table::
   :header-rows: 1

   * - test
     - fault put in
     - error trace
     - stimulus
   * - ``qmgr_chase_buffer_hit``
     - pipeline model, reads skip the write buffer
     - 6 cycles, "link read of an unwritten word"
     - One queue: a three-cell packet A, B, C in cells of banks 1, 1, 0, then
       one-cell packets D (bank 0) and E. A is granted in the cycle D is
       enqueued, and E is enqueued one cycle later, while the refill read of
       ``link[C]`` holds bank 0, so ``link[D]`` waits in the buffer. The next
       cycle the chase reads ``link[D]`` and must take E from the buffer.
       Repeat with the banks swapped.
   * - ``qmgr_single_cell_requeue``
     - pipeline model, refill read after every pop without a cell beyond
     - 2 cycles, "link read of an unwritten word"
     - Review row DR-6. A queue holds one one-cell packet X. X is granted in
       cycle 0 and the first cell Y of a two-cell packet is enqueued in
       cycle 0, then again with Y in cycle 1 and in cycle 2. Y's packet must
       follow X, whole, and the queue's ``CELLS`` and ``PACKETS`` must read 0
       afterwards.
   * - ``qmgr_deferred_link_read``
     - message model, reads skip the write buffer
     - 9 steps, "link read of an unwritten word"
     - One queue receives a one-cell packet A, a two-cell packet B, C and a
       one-cell packet D, four cells that fill both banks, so D lies beyond
       the lookahead. ``link[C]`` is written while another queue's chase
       reads C's bank, so it waits in the buffer. A is granted in the next
       cycle, and the refill read of ``link[C]`` must return D from the
       buffer.
