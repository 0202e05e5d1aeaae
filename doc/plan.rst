Ooty-EQS plan
=============

Ooty-EQS is implemented flat on ASAP7 at 900 MHz as the level ``eqs``, with
the top module ``eqs_top``. The derivative level ``eqs32`` builds the same RTL
at 32 queues on its own outline (section Level eqs32). What the ports and
registers do is given in the interface note. This note gives the units,
pipelines, memories, clocks, floorplan and budgets that build it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
     - job
   * - class mapper
     - ``eqs_mapper``
     - ``u_mapper``
     - PCP, DSCP and SL tables looked up for the sop cell
   * - writer
     - ``eqs_writer``
     - ``u_writer``
     - ingress register, skid buffer, length repair and discard, free bitmaps,
       bank choice, buffer write, enqueue request, priority occupancy
   * - queue manager
     - ``eqs_qmgr``
     - ``u_qmgr``
     - per-queue head lookahead, tail, cell and packet counts, link writes,
       link write buffer, link chase
   * - shapers
     - ``eqs_shaper``
     - ``u_shaper``
     - one token bucket per queue
   * - scheduler
     - ``eqs_sched``
     - ``u_sched``
     - eligibility, VL claims, strict priority, ETS and DWRR, packet lock,
       credit counters
   * - reader
     - ``eqs_reader``
     - ``u_reader``
     - data read issue, egress pipeline and output registers, credit and pause
       input registers, cell free
   * - buffer
     - ``eqs_buffer``
     - ``u_buffer``
     - 16 data macros and 4 link macros with their slice channel registers
   * - pass-through
     - ``eqs_thru_stage``
     - ``u_thru_lo``, ``u_thru_hi``
     - one 576-bit register stage each
   * - configuration
     - ``eqs_apb``, ``eqs_regs``
     - ``u_apb``, ``u_regs``
     - APB4 slave in the ``pclk`` domain, four-phase handshake into the core,
       core-side registers and status
   * - wrappers
     - ``eqs_sram_256x128``, ``eqs_sram_256x32``, ``eqs_clock_gate``,
       ``eqs_sync``, ``eqs_reset_sync``
     - 
     - the only modules that name kit cells or macros

The link chase sits in the queue manager, next to the lookahead that it
refills, and not in the reader, where Ooty-EQS architecture (section Units)
first placed it. The queue manager, shapers and scheduler form the hub.

Buffer and memories
-------------------

The buffer holds 1,024 cells of 512 bits in four banks of 256. A cell address
is ``{bank[1:0], row[7:0]}``. Bank ``b`` is four ``fakeram_256x128``, one for
each 128-bit slice, with shared address, chip enable and write enable, and one
``fakeram7_256x32`` for links. The macros sit in ``eqs_buffer`` under generate
blocks named ``g_bank[b].g_slice[s].u_data.u_macro`` and
``g_bank[b].u_link.u_macro``, so floorplan scripts find them by those names.

A link word at cell ``X`` holds the address of the next cell of ``X``'s queue
(bits 9:0) and that cell's metadata (bits 29:10): ``sop``, ``eop``, the
packet's VL (4 bits) and the packet length (14 bits). Bits 31:30 are 0. The VL
replaces the valid-byte count of Ooty-EQS architecture (section Buffer and
memories), which follows from the length.

Every macro is single ported. A bank's data macros are read or written in a
cycle, never both, because the writer never allocates into the bank read at
the same capture edge.

Hub
---

Everything that the grant loop reads is in flip-flops:

- per queue, a lookahead ring of four cells (address and metadata), the
  length and VL of the head packet, the tail address, the count of cells
  beyond the ring and the complete packet count;
- per queue, the token count, the deficit and the configuration;
- per group, the deficit, and per level and group the round-robin pointers;
- per VL, the credit count and the claim;
- the registered pause mask.

The lookahead lets a queue that was granted in cycle ``t`` be granted again in
cycle ``t + 1`` with its next packet, so single-cell packets of one strict
queue leave at line rate (review row DR-12). A grant or a locked cell pops the
head slot of the ring at the end of its cycle, which only moves the head
pointer and the valid bits. A slot is reserved when a link read issues for it,
or when a cell is enqueued straight into it because the queue has no cells
beyond the ring. The queue's count of cells is the reserved slots plus the
cells beyond.

A refill read issues in the cycle after a pop and reads the link of the
newest reserved cell. The read word is registered before it is written into
its slot, so it reaches the ring two cycles after the read. With three slots
that delay broke DR-12, and the fourth slot covers it. Link reads of one queue
in consecutive cycles chase the chain: the link RAM output drives the link RAM
address pins again through the write buffer's hit mux, so the macro's own
input register is the loop register. The four link macros therefore sit
together at the centre of the hub.

The head packet's length and VL, which the scheduler reads, are kept in a
small per-queue register beside the ring. The scheduler's credit margins of
each queue are registered for both outcomes of the pop, and a registered pop
bit picks one in the next cycle, so no subtraction sits behind the grant.

An enqueue writes ``link[old tail]`` in the old tail's bank. When that bank's
link macro is read in the same cycle, the write waits in the link write
buffer, which drains into the next idle cycle of that macro. A link read takes
the newest word of its row from the buffer on a hit, including a write made in
the read cycle.

Pipelines
---------

A register in front of a macro costs a cycle, because the macro captures
address, enable and write data at the clock edge and drives read data about
218 ps after it.

Egress, from the cycle in which the grant register loads (cycle 0):

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - G
     - eligibility and arbitration; the grant register and the copy for
       ``eg_grant_*`` load, and the granted queue's lookahead pops
   * - 1
     - H
     - the hub's cell register holds the cell's address and metadata; the
       refill link read issues
   * - 2
     - A
     - slice channel address registers load
   * - 3
     - C
     - the bank's four data macros capture the read address
   * - 4
     - D
     - read data, 4:1 bank select in each slice channel, slice read register
   * - 5
     - E
     - egress output register at the east edge
   * - 6
     - 
     - cell on ``eg_*``

Grant to first beat, seen at the ports from ``eg_grant_valid`` to ``eg_valid``
with sop, is 5 cycles against the budget of 6.

Ingress: I (input register at the west pins), M (class lookup, cell limit
check and discard decision as the sop leaves I, skid buffer of two cells,
registered ``in_ready``), A (length repair and discard, bank choice and
allocation, slice write registers, enqueue request), W (data macro write,
enqueue into the hub, link write).

Internal interfaces
-------------------

The core reset inside the block is ``rst``, active high and synchronous, from
``eqs_reset_sync``; the APB domain has ``prst``. Vectors per queue are flat,
queue ``q`` in bits ``[W*q +: W]``.

Writer to hub (stage W):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``enq_valid``
     - 1
     - a cell is enqueued
   * - ``enq_queue``
     - 6
     - its queue
   * - ``enq_addr``
     - 10
     - its cell address
   * - ``enq_meta``
     - 20
     - ``{length[13:0], vl[3:0], eop, sop}``, bit 0 ``sop``
   * - ``lwb_stall``
     - 1
     - from the hub, registered: the writer takes no new cell at I

Hub to reader (cell register, stage H):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cell_valid``
     - 1
     - a cell is to be read and sent
   * - ``cell_addr``
     - 10
     - its address
   * - ``cell_meta``
     - 20
     - as ``enq_meta``, with ``eop`` set on the packet's last cell
   * - ``cell_queue``
     - 6
     - its queue

The reader frees a cell to the writer (``free_valid``, ``free_addr``,
``free_queue``) after its data read. The hub's link read of that cell comes
earlier, so a freed cell's link word is never read again. The reader tells the
writer the bank that the data macros read at each capture edge one cycle
ahead. The writer counts a queue's cells under the priority that the queue
had when it last held none, so it takes the hub's per-queue ``occupied`` flags
and the queue of the hub's cell register. The priority of each popped cell is
looked up there and follows the reader's three stages to its free.

Reader to hub: ``credit_valid``, ``credit_vl[3:0]``, ``credit_blocks[7:0]``
(east-edge input register, gated by ``eg_credit_ready``) and
``pause[7:0]`` (east-edge input register).

Registers to units: per queue ``cfg_en``, ``cfg_strict``, ``cfg_level[2:0]``,
``cfg_prio[2:0]``, ``cfg_shape_en``, ``cfg_quantum[15:0]``,
``cfg_rate[15:0]``, ``cfg_burst[15:0]``; per group
``cfg_group_quantum[15:0]``; per priority ``cfg_prio_limit[10:0]``; the tables
``cfg_pcp_class[8 x 6]``, ``cfg_sl_vl[16 x 4]``, ``cfg_dscp_class[64 x 6]``.

Units to registers: per queue ``st_cells[10:0]``, ``st_packets[10:0]``,
``st_tokens[16:0]`` (whole bytes, signed), ``st_deficit[16:0]`` (signed); per
VL ``st_credit[12:0]``; ``st_credit_overflow``, ``st_drop_count[31:0]``,
``st_mismatch_count[31:0]``, ``st_free_cells[10:0]``.

Clocks, resets and modes
------------------------

- ``clk`` is the core clock at 1.111 ns, and ``pclk`` the APB clock at 10 ns,
  asynchronous to it. In ``shift`` both run at 10 ns.
- APB transfers cross by a four-phase request and acknowledge handshake. The
  APB side holds address, data and direction while the request is high, and
  the core side holds read data and error while the acknowledge is high. Both
  levels cross through ``eqs_sync``. An APB reset drops the request, so the
  core side finishes its phase. A core reset leaves the acknowledge and the
  read word alone, because the APB side may already have synchronized the
  acknowledge and be about to sample the word; only the falling request drops
  it. A transfer that the core performed before a core reset therefore
  completes with its result, and the handshake recovers without a shared
  reset.
- ``rst_n`` and ``presetn`` are synchronized in their own domains by
  ``eqs_reset_sync`` and used as synchronous resets, because no ASAP7 scan
  flip-flop has an asynchronous reset.
- Clock gates (``eqs_clock_gate``, ICG with test enable) gate the wide pipeline
  registers by their valid and the configuration registers by their write
  enable. A gate in front of registers with a reset value is also enabled by
  the reset (review row DR-5). The pass-through stages and the per-cycle hub
  state are not gated.
- Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
  ``test_mode`` are 1. Scan flip-flops are swapped in after the floorplan and
  stitched by location after the first global placement into 16 chains, each
  within one clock domain. The scan ports exist in the RTL, with ``scan_out``
  tied low.

Link write buffer
-----------------

Each link macro has its own write buffer of 8 entries (row and 30-bit word),
kept oldest first. An enqueue's write of ``link[old tail]`` goes straight to
the macro when the macro is idle and its buffer is empty. It joins the buffer
when the same macro is read in that cycle, or when older writes still wait, so
writes to one row reach the macro in order. The oldest entry drains in every
cycle in which its macro is not read. A write to a row that is already waiting
replaces that entry's word, so rows in a buffer are unique.

A link read compares its row with the 8 entries of its bank in the cycle after
the read, while the macro drives its word, and a hit replaces the macro word.
Only the registered read address feeds the compare, so the hit select is the
one multiplexer between the macro output and the next chase address. The
buffer still holds the newest word of the row at that time, because a bank
never drains in its read cycle and a write to it in that cycle joins the
buffer.

We size the buffer from the cases that fill it:

- An entry is added only in a cycle in which one bank's link macro is both read
  and written. There is at most one link read (the refill of the queue popped
  in the previous cycle) and one link write (the enqueue) per cycle, so a
  buffer grows by at most one entry per cycle.
- Without back pressure the count has no useful bound. A 144-cell packet stored
  in one bank keeps that macro read for 144 cycles, and every queue whose tail
  lies in that bank can add an entry meanwhile, which is ``NUM_QUEUES`` entries
  and a few more for cells allocated before the writer turns away from the
  bank. The buffer therefore stalls ingress rather than holding that case.
- ``lwb_stall`` is a register. It is 1 in the cycle after any buffer holds 4 or
  more entries. The writer takes no new cell from then on, and the cells
  already in I, M and A, with the one in W, are at most 4 further enqueues,
  all of which may land in the same bank with no drain.
- A stall threshold of 4 and 4 entries of slack give a depth of 8. The writer
  holds its stage A on the registered stall, so in practice only 2 further
  enqueues follow and at most 6 entries are used. Entries 6 and 7 are margin.
  The testbench's buffer run (``+test=buffer``) fills the buffer of each bank
  in turn while that bank is read.

The threshold keeps stalls out of normal traffic. With cells spread over the
banks, an entry is added with a probability of about 1/16 per bank and cycle
and drains with a probability of about 3/4 in each later cycle, so 4 entries
are reached only while one bank is read for many cycles in a row. The worst
placement, every cell in one bank, stalls ingress often but loses no write, and
an assertion in the queue manager checks that no write arrives at a full
buffer.

Size
----

The block is built at ``NUM_QUEUES`` = 24, and its planned size is about
90,700 instances, of which about 16,600 are registers. Ooty-EQS architecture
(section Budgets) estimated about 50,000 instances with about 13,000
flip-flops at 32 queues. The first synthesis at 32 queues (run R01) was far
above that, so we took 24, the nearest setting that the requirements accept.
The planned size is the count of the synthesized netlist below, and no
function was cut or added to move it towards the estimate.

.. list-table::
   :header-rows: 1

   * - item
     - estimate (architecture, Budgets)
     - planned size, ``eqs``
     - planned size, ``eqs32``
   * - ``NUM_QUEUES``
     - 32
     - 24
     - 32
   * - instances
     - about 50,000
     - about 90,700 (90,718 at synthesis)
     - about 114,800 (114,783 at synthesis)
   * - registers
     - about 13,000
     - 16,565
     - 19,109
   * - clock gates
     - 
     - 214
     - 246
   * - macros
     - 20
     - 20
     - 20

The figures of ``eqs`` come from ``make synth`` at commit ``508a717``, the last
change to ``rtl/``, ``flow/synth.mk`` and ``tools/synth.tcl``, and are counted
in ``build/synth/eqs_top.v`` by ``scripts/size_by_unit.py``. Those of
``eqs32`` come from ``make LEVEL=eqs32 synth`` at the same commit, counted by
the same script in ``build/eqs32/synth/eqs_top.v``.

One size rule holds for both levels (review row DR-18). The ``cells`` setting
of the sign-off limits is 100,000, twice the estimate of about 50,000 at 32
queues, and the sign-off size check holds the synthesized cells to 1.5 times
the setting, 150,000. Both planned sizes lie below that, so no limit changes
for ``eqs32``. The check passes on the netlist of ``eqs32`` with 113,753
cells, buffers and ties aside.

Count by unit
~~~~~~~~~~~~~

Synthesis keeps the hierarchical names of registers, clock gates and macros
(``u_qmgr.g_queue[3].tail[5]``, for example), but the 73,919 gates get
generated names. The script therefore gives every gate to the unit whose
registers, clock gates or macros it feeds. A gate that feeds several units
goes to the one among them that also drives it, and a gate that feeds only
output ports goes to the unit that drives it. Gates that feed registers of
more than one hub unit and are driven by more than one of them have a row of
their own. The script fails on a register outside the units, a gate that
reaches nothing and on a netlist that it cannot read. QN inverters are the
inverters driven by a register, which the table counts among the instances.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - registers
     - clock gates
     - macros
     - QN inverters
     - share
   * - writer and class mapper
     - 12,945
     - 3,143
     - 3
     - 0
     - 1,884
     - 14.3%
   * - buffer
     - 3,871
     - 1,208
     - 8
     - 20
     - 667
     - 4.3%
   * - queue manager
     - 28,707
     - 5,725
     - 0
     - 0
     - 2,433
     - 31.6%
   * - scheduler
     - 24,171
     - 1,588
     - 0
     - 0
     - 1,104
     - 26.6%
   * - shapers
     - 6,020
     - 624
     - 0
     - 0
     - 713
     - 6.6%
   * - hub, shared
     - 4,466
     - 0
     - 0
     - 0
     - 0
     - 4.9%
   * - reader
     - 1,996
     - 705
     - 1
     - 0
     - 1,214
     - 2.2%
   * - configuration
     - 6,105
     - 2,416
     - 202
     - 0
     - 309
     - 6.7%
   * - pass-through
     - 2,304
     - 1,152
     - 0
     - 0
     - 1,152
     - 2.5%
   * - reset synchronizers
     - 28
     - 4
     - 0
     - 0
     - 3
     - 0.0%
   * - buffer and queue manager, shared
     - 88
     - 0
     - 0
     - 0
     - 0
     - 0.1%
   * - top level
     - 17
     - 0
     - 0
     - 0
     - 0
     - 0.0%
   * - hub in all
     - 63,364
     - 7,937
     - 0
     - 0
     - 4,250
     - 69.8%
   * - total
     - 90,718
     - 16,565
     - 214
     - 20
     - 9,479
     - 100%

A gate between two units can sit in the RTL of either, and the rule above
does not always pick the file that holds it. The largest cases are the 512
gates that zero the writer's pad cells, which feed only the slice write
registers and count in the buffer, and the adders of the queue manager's
cell count status, which count in configuration. These move a row by a few
hundred instances and leave the hub's total nearly unchanged.

``scripts/size_by_unit.py --groups`` lists every register group (a register
name without its indices) with its registers and the gates that feed it, a
gate that feeds several groups being split evenly between them. The gate
figures below come from that list.

Departures from the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hub holds about 63,400 instances, more than the whole block was estimated
at. Every value that the grant changes is formed from registers for both
outcomes, so the grant loop only selects, and the review added state to the
queue manager and scheduler that Ooty-EQS architecture (section Units) did not
give them.

- Queue manager. The lookahead ring of four 30-bit slots per queue (review
  row DR-12) is 2,880 registers, with 96 valid bits, 48 head pointers and 72
  slot counts, and about 6,100 gates load its slots from the enqueue or the
  arrival register. The head metadata copy (432 registers) and ``head_ready``
  are loaded from the next head for a pop or for no pop, both formed every
  cycle, which takes about 3,100 gates. The link write buffer of 8 entries
  per bank is 1,248 registers and about 4,900 gates of compare, shift and
  hit select. The per-queue tail and complete packet counts add 504 registers
  and about 2,300 gates. The cell register, a 30-bit select from 24 heads
  with the queue and valid bit beside it, takes about 2,300 gates.
- Scheduler. The credit margins of every queue are registered for both
  outcomes of the pop (480 registers). The 16-way credit selects and the
  subtractions behind them, with the 8-bit select and compare for a next
  packet on another VL, take about 10,400 gates, the largest single item in the
  block. Each queue deficit forms its charged, raised and raised-and-charged
  values every cycle, about 3,800 gates for 408 registers, and the group
  deficits add about 900. The VL claims of review row DR-11 (claim flags,
  owners, blocked bits and the registered head VLs that their ranking reads,
  160 registers) take about 5,000 gates. The packet lock takes about 1,800
  and the pending charges of the last grant about 1,700.
- Shapers. Each bucket forms the refilled, clamped and charged token counts
  side by side in 26 bits, so the grant picks one of two finished values.
  That is four adders per queue, about 6,000 gates for 624 registers.
- Hub, shared. These 4,466 gates are the arbitration itself: eligibility,
  the strict levels, the ETS groups and the first-queue prefix networks,
  whose grant drives the pops of the queue manager, the charge of the shapers
  and the scheduler's own state.
- Writer and class mapper. The skid buffer of two cells and the input
  register are 1,636 registers, as planned. The free bitmaps are 1,024
  registers, and the 256-bit lowest-free search of each bank with its
  candidate row takes about 4,800 gates. The per-priority cell limits of
  review row DR-15 (occupancy, room and ``in_stop``, 192 registers) take
  about 2,100 gates, because both outcomes of an add are formed from
  registers there too. The priority that each queue's cells are counted
  under (72 registers) and the priorities of popped cells on their way to
  the free (16 registers) add about 450.
- Buffer and reader. The slice write, read and address registers (1,208) and
  the egress registers (545) are as planned. The 4:1 bank select is about
  1,050 gates.
- Configuration. The per-queue registers are 1,368 bits at 24 queues and the
  class tables 496 bits. Each configuration register has its own clock gate
  (200), and the read path has two more. The status read, a 113-bit select
  from 24 queues and the other status words, takes about 2,700 gates.
- Pass-through. The two stages are 1,152 registers, as planned, and 1,152
  inverters.

Across all units, 9,479 instances (10%) are inverters on register outputs.
Synthesis may use only flip-flops with an inverted output (``DFFHQNx1`` to
``DFFHQNx3``, since the scan flip-flops that replace them after the
floorplan have no other kind), and it keeps every register at its RTL
polarity for the equivalence checks, so most register outputs need an
inverter. The 17 top-level cells are the tie cell and the buffers of the 16
scan outputs, which scan stitching reconnects.

Count by unit at 32 queues
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same script on the netlist of ``eqs32`` gives the counts below, beside
those of ``eqs``. The queue manager, scheduler, shapers and configuration
hold per-queue state and grow by 28% to 43%, and the hub's shared
arbitration by 56%. The writer grows by 301 instances with its per-queue
counted priority, and the other units stay within ten instances.

.. list-table::
   :header-rows: 1

   * - unit
     - instances, ``eqs``
     - instances, ``eqs32``
     - registers, ``eqs``
     - registers, ``eqs32``
   * - writer and class mapper
     - 12,945
     - 13,246
     - 3,143
     - 3,167
   * - buffer
     - 3,871
     - 3,863
     - 1,208
     - 1,208
   * - queue manager
     - 28,707
     - 36,761
     - 5,725
     - 7,189
   * - scheduler
     - 24,171
     - 32,749
     - 1,588
     - 1,972
   * - shapers
     - 6,020
     - 8,585
     - 624
     - 832
   * - hub, shared
     - 4,466
     - 6,978
     - 0
     - 0
   * - reader
     - 1,996
     - 1,998
     - 705
     - 705
   * - configuration
     - 6,105
     - 8,160
     - 2,416
     - 2,880
   * - pass-through
     - 2,304
     - 2,304
     - 1,152
     - 1,152
   * - reset synchronizers
     - 28
     - 32
     - 4
     - 4
   * - buffer and queue manager, shared
     - 88
     - 90
     - 0
     - 0
   * - top level
     - 17
     - 17
     - 0
     - 0
   * - hub in all
     - 63,364
     - 85,073
     - 7,937
     - 9,993
   * - total
     - 90,718
     - 114,783
     - 16,565
     - 19,109

The hub takes 74.1% of the instances of ``eqs32`` against 69.8% at 24 queues.
The clock gates grow from 214 to 246 with the per-queue configuration
registers, and the QN inverters from 9,479 to 10,930.

Floorplan
---------

The floorplan follows the data flow. Ingress enters on the west edge, the
buffer's four slice groups sit in two pairs with the pass-through corridor
between them, the hub fills the corridor around the link macros, and egress
leaves on the east edge. The flow derives every size below from the netlist
when it runs. The figures of ``eqs`` in this section come from the synthesis
of commit ``508a717`` at ``NUM_QUEUES`` = 24 (90,718 instances) and from its
floorplan and layout in run R18. Those of ``eqs32`` come from the same commit
at 32 queues and its layout in run R19 (section Level eqs32). A figure of
sign-off names the run that gave it. Coordinates are in um from the die's
lower left corner, and the core starts at 2.16 um in x and y.

Outline and core
~~~~~~~~~~~~~~~~

Starting utilization is counted as standard cells, with every register at the
area of its scan flip-flop, taps and macros over the core area:

.. math::

   A_{core} = \frac{A_{cells} + A_{scan} + A_{taps} + A_{macros}}{0.52}

``A_scan`` is the area that the scan swap adds (SDFHx1 is 1.350 um wide against
1.080 um for DFFHQNx1, 0.073 um2 for each register). ``A_taps`` comes from a
first pass that places the taps in a core sized without them. The die is the
core plus a margin of 2.16 um on each side and is 1.6 times as wide as it is
tall. The core height is rounded to 2.16 um, which is 8 rows and 45 M4 tracks,
so the top macros' pins land on M4 tracks.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - instances, registers (synthesis)
     - 90,718, 16,565
   * - cells with scan flip-flops
     - 13,824.6 um2
   * - taps
     - 355.9 um2
   * - macros
     - 23,876.2 um2
   * - core
     - 342.198 x 213.840 um (73,176 um2)
   * - die
     - 346.518 x 218.160 um (75,596 um2, 1.588:1)
   * - utilization at the first placement
     - 52.01%

The cell area is about 1.8 times the 7,700 um2 that Ooty-EQS architecture
(section Floorplan) estimated, so the core is larger than the 312 x 195 um
planned there. The outline of this first placement is kept from then on, and
the locked limits hold its die area (75,576 to 75,617 um2) as a goal beside
the aspect ratio of 1.55 to 1.65.

Macros and bands
~~~~~~~~~~~~~~~~

Each slice group is two columns of data macros, banks 0 and 1 on the core's
bottom edge and banks 2 and 3 on its top edge. The macros have their pins on
the left edge, so the left column is mirrored (MY) and both columns face the
slice channel between them. A channel is 16.2 um wide, a 14 um row between two
1 um keep-outs with room for rounding to the site grid. Neighbouring groups
stand back to back with no row between them, at least two sites (0.108 um)
apart, because macros snapped to the site grid alone came 10 to 20 nm apart
and broke the spacing of wide M4. The bottom and top rows of macros leave a
central band of 45.84 um across the core.

The corridor between slices 1 and 2 holds the four link macros in a row at the
centre of the core height, as two mirrored pairs whose pins face a 16.2 um
channel each (banks 0 and 1, banks 2 and 3). That row is 65.98 um wide
(x = 148.50 to 214.48 um), which is the narrowest corridor. The corridor is
made wider until the hub fits in it from 20% to 80% of the height, with at
least one channel width left for the east band and two for the west band.
Whatever width remains goes two thirds west, where the ingress registers,
mapper, writer and APB sit, and one third east, for the egress and ``fc_*``
registers.

.. list-table::
   :header-rows: 1

   * - band, west to east
     - x
     - width
   * - west band
     - 2.160 to 34.560 um
     - 32.400 um
   * - slices 0 and 1
     - 34.560 to 134.136 um
     - 2 x 49.788 um
   * - corridor
     - 134.136 to 228.744 um
     - 94.608 um
   * - slices 2 and 3
     - 228.744 to 328.320 um
     - 2 x 49.788 um
   * - east band
     - 328.320 to 344.358 um
     - 16.038 um
   * - core
     - 2.160 to 344.358 um
     - 342.198 um

A slice is counted from the west edge of its left macro to that of the next
group, so it holds two macros of 16.72 um, the channel and the gap between
groups. The corridor is at its largest width, so the west and east bands are
at their minimum of two channel widths and one (less 0.16 um of rounding to
the site grid).

Every macro has a 1 um keep-out in which rows are cut. Row pieces under 14 um
are dropped rather than blocked, because the tap placer leaves them without
taps. Taps stand every 25 um along each row and at both ends of each piece.

The flow reads its own copies of the two memory views and makes the layout
and the GDS from them. In the kit's views the M4 supply bars start 48 nm from
the pin edge, so every pin on a bar's track (67 of the 256x128's, 19 of the
256x32's) ends 24 nm short of the bar, where the DRC deck asks 40 nm between
M4 line ends. In the copies those bars start 72 nm from the edge (219 bars of
``fakeram_256x128`` and 110 of ``fakeram7_256x32``), and pins, size and
obstructions are the kit's.

The link macros' outputs for word bits 31:30 drive nothing, so the router
gives their pins no wire, and a bare pin is narrower than the M4 minimum
width. Before detailed routing each unused macro output gets an M4 stub of
72 nm out of the macro along its track (8 stubs in run R18).

Hub
~~~

Synthesis names only registers by their module. The flow therefore takes as
the hub the registers of ``u_qmgr``, ``u_sched`` and ``u_shaper`` and every gate
whose outputs reach only those registers or the link macros' inputs. Gates that
also feed other units stay free. The hub region holds these cells and is an
inclusive region, so other cells may also use its rows.

The region is sized for a cell density of 0.65 around the link macros and
the two fences (``hub_fill`` in ``flow/levels/eqs.tcl``). The per-VL claim
ranking adds many wires for its few cells, so the hub needs more room than its
cell area alone would ask. Sized for 0.70, the same netlist left 118 tracks of
global route overflow spread over the hub, and sized for 0.65 it leaves 40 at
the same setup slack (run R18). The hub of run R18 is about twice the
4,300 um2 of cells assumed in the design review (row DR-9):

.. list-table::
   :header-rows: 1

   * - stage (run R18)
     - hub cells
     - cell area
   * - floorplan, from the netlist
     - 63,001
     - 8,876.0 um2
   * - placed
     - 69,862
     - 9,522.3 um2
   * - final, cells in the region's boxes
     - 72,810
     - 9,865.5 um2

A corridor that held it from 20% to 80% of the height would leave the west and
east bands less than their minimum, so the corridor stops at 94.61 um and the
region grows taller instead. It runs from y = 22.95 to 195.21 um, 10% to 90% of
the core height, and does not spread into the central band beside the
corridor, which carries the read data from the slice channels to the east
band. Its density at the floorplan is 0.65. The queue count is already at 24,
the lowest that the requirements accept, so the taller region stays.

The corridor's traffic from the slices enters west of link macro 0, where
the link macros block M1 to M4 and a gap of only 14.4 um is left (run R18).
During timing-driven placement the cells between the two fences, from the
corridor's west edge to link macro 1, are held to half density by a soft
blockage, which cut global-route overflow from 5,785 to 1,449 tracks (run
R06). A strip of 4 um along the pin edge of each link macro is held to half
density as well, and the placement is also routability-driven, because the
cells packed against those edges and the hub's north-west corner still
overflowed. In the trials of run R07 routability-driven placement took the
overflow from 141 to 61 tracks, and the strips to 50 to 58. All these
blockages are removed before detailed placement.

Placement buffers every port that switches with a ``BUFx2_ASAP7_75t_L`` and
marks the buffers and their port nets dont_touch (2,382 buffers in run R18).
Without that, a setup repair rebuilt the logic behind two input ports in run
R08 and took their buffers away.

Pass-through
~~~~~~~~~~~~

``u_thru_lo`` and ``u_thru_hi`` are fenced in bands across the corridor, one
keep-out in from its sides, centred at one and two thirds of the core height.
Each band is sized for its 576 registers at a density of 0.5, which gives
92.60 x 4.59 um in run R18, at y = 71.01 to 75.60 um and 142.56 to 147.15 um,
from x = 135.14 to 227.74 um.

``thru_in[i]`` is on the south edge and ``thru_out[i]`` on the north edge at the
same x, so stacked copies of the block abut. The pins use every second M5 track
(0.096 um) and skip the tracks within one pitch of the grid's M5 straps. The
576 pins take the middle of the corridor, x = 149.580 to 213.948 um in run
R18, at a mean pitch of 0.112 um.

Pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``in_*``, ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``,
       ``scan_*``, ``test_mode``
     - M4, M6
   * - east
     - ``eg_*``, ``fc_*``
     - M4, M6
   * - south
     - ``thru_in``
     - M5
   * - north
     - ``thru_out``
     - M5

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
the power grid.

Power grid
~~~~~~~~~~

The grid runs up to M9, where its straps are the block's supply pins. The M4
supply bars of each macro are joined by M5 straps over the macro to the core
grid's M6.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch of a VDD and VSS pair
   * - M1, M2
     - 0.018 um rails
     - one row
   * - M5
     - 0.12 um
     - 5.4 um (2.16 um over macros)
   * - M6
     - 0.288 um
     - 5.4 um
   * - M7
     - 0.288 um
     - 5.4 um
   * - M8, M9
     - 1.6 um
     - 5.4 um

Vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um and from M8 to M9 a cut
pitch of 0.114 um, because the default arrays break the spacing rules. The kit
gives M8 and M9 no resistance, so the flow sets 8.4e-3 and 8.9e-3 ohm per
square from the extraction rules.

M7 to M9 run at the 5.4 um pitch of M6. Dense M7 straps add M6 to M7 vias
near every cell, and narrow ones take about half the M7 tracks that wide ones
would.

Sign-off's static drop analysis of the routed layout gives the figures below.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, run R20)
     - value
     - limit
   * - VDD drop
     - 0.59% (4.16 mV)
     - 2.5%
   * - VSS drop
     - 0.56% (3.95 mV)
     - 2.5%
   * - power
     - 138.5 mW
     - 

Sign-off's power adds the figure that the specification assumes for the
macros (3 mW per 256x128 and 1 mW per 256x32, 52 mW for the 20 macros) to
the macros' own Liberty power. The drop analysis carries both, so the drop
errs high. The 138.5 mW of run R20 at TT on the ``workload`` test split as
follows (release 1.1's layout, run R11, gave 138.0 mW: 34.2 mW logic,
51.8 mW macros' Liberty power and the 52.0 mW estimate):

.. list-table::
   :header-rows: 1

   * - part (run R20)
     - internal
     - switching
     - leakage
     - total
   * - logic
     - 21.0 mW
     - 13.3 mW
     - 0.5 mW
     - 34.8 mW
   * - macros, Liberty power
     - 48.5 mW
     - 0.6 mW
     - 2.6 mW
     - 51.7 mW
   * - macros, specified estimate
     - 
     - 
     - 
     - 52.0 mW
   * - block
     - 69.5 mW
     - 13.9 mW
     - 3.0 mW
     - 138.5 mW

The Liberty power of the macros is 41.4 mW for the 16 ``fakeram_256x128`` and
10.2 mW for the 4 ``fakeram7_256x32``, summed over the macro instances of the
power check's per-instance table. The logic is the clock network (7.6 mW),
the registers (16.6 mW) and the combinational cells (10.6 mW). The sign-off
report's macro figure of 103.7 mW is both macro parts together, and its
internal, switching and leakage figures are Liberty power alone.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The hub region and the two pass-through fences hold their cells during
placement only. Before the clock tree they are removed, because the router
places every cell that the tree builder or a repair adds outside any region.
With them in place the leaf buffers of the hub and the fences stood up to
45 um from their registers, and the tree of ``clk`` had 96 ps of skew. Without
them it had 26 ps (run R07).

- ``clk`` and ``pclk`` each get one tree of BUFx4 to BUFx16f, with no skew
  spent on timing, so that the registers on port paths stay near the mean
  arrival that the port budgets count from. Leaf clusters take at most 24
  sinks within 30 um, and the slew aim at SS is 40 ps, so that the clock pins
  stay within 60 ps at TT.
- The macros' clock pins stay on the register tree and are balanced with the
  registers around them.
- The clock gates may be sized from ICGx2 to ICGx5 in this stage alone.
- The constraints are read again once the tree is built, so that port delays
  count from the registers' mean arrival at each corner.
- Setup is repaired at SS and hold at SS and FF, after the tree on placement
  wires and again on the global routes, and once more on extracted wires
  after detailed routing. Setup keeps 10 ps in hand after the tree, 5 ps on
  the global routes and none on extracted wires.
- Every hold repair keeps 10 ps in hand, because sign-off read hold up to
  5.4 ps worse than the flow's own extraction at FF in run R09.
- Every electrical repair keeps 20% of the slew and load limits in hand, for
  what routed and extracted wires add. It frees ``scan_en`` and
  ``test_mode`` for the call, because the constraints hold them at their
  functional values and the timer would otherwise give their trees no slew.
- Wire estimates at every stage use the kit's extraction rules. With the
  kit's per-layer values alone, global routing raised the long branches of the
  tree by up to 55 ps over what the tree builder had balanced (run R07).

Global routing holds back 25% of M2 and M3, where the cells' pins are, and 15%
of M4 to M7. Detailed routing may start from a global route with up to 100
tracks of overflow. What remains is one track over on single gcell edges, at
the link macros' edges and in the hub north of them (y = 155 to 168 um), which
neither a taller hub region nor more rounds of congestion repair removed, and
which the detailed router clears. In run R18 global routing ended with 40
tracks (51 after its first pass), and detailed routing with no marker. The
kit's technology LEF has no antenna rules, so no diodes are inserted.

ECO stage
~~~~~~~~~

A last stage repairs the routed layout on its extracted wires and fills the
rows:

- slew and load are repaired with ``scan_en`` and ``test_mode`` freed and 20%
  of the limits in hand, then setup at SS with no margin;
- hold is not repaired again, because the routed repair's 10 ps covers these
  few changes, and a hold repair in this stage padded 2,407 endpoints that
  already met the margin (run R09);
- legalization moves only the new and resized cells (18 in run R18);
- the rows are filled with decap cells, the widest that fits first, and with
  fillers for the odd gaps that the decap widths leave;
- a last detailed route draws around the decap cells' M1.

The final stage gives any gap still left a filler of its neighbours'
threshold voltage.

.. list-table::
   :header-rows: 1

   * - instances of the final layout (run R18)
     - count
   * - cells and macros
     - 114,097
   * - taps
     - 12,204
   * - decap cells
     - 113,547
   * - fillers
     - 48,695
   * - all
     - 288,543

Scan
~~~~

Every register is swapped to its scan twin right after the floorplan
(DFFHQNx1 to x3 to SDFHx1 to x3). SDFH has only a QN output, so each chain
inverts between its flip-flops. After the first global placement the chains are
stitched by location: the registers of each clock are ordered along a Hilbert
curve over the die and cut into pieces of equal length. Chains 0 to 14 hold the
``clk`` registers and chain 15 the ``pclk`` registers, and each runs from
``scan_in[i]`` to ``scan_out[i]``, which a buffer drives from the last
flip-flop. No chain ends on the first stage of a synchronizer, that is on a
register whose D comes from ``rst_n``, ``presetn`` or a register of the other
clock. In run R18 the ``clk`` chains hold 1,099 or 1,100 flip-flops and the
``pclk`` chain 72. At 32 queues (run R19) they hold 1,269 or 1,270, and the
``pclk`` chain 72.

Level ``eqs32``
---------------

``eqs32`` is the same RTL at ``NUM_QUEUES`` = 32, selected by its design
description (``designs/eqs32.json``) and built by ``make LEVEL=eqs32`` into
``build/eqs32``. The floorplan script sizes it from its own netlist by the
rules of section Floorplan, and its settings are in ``flow/levels/eqs32.tcl``.
Its figures come from run R19, the layout of the synthesis of commit
``508a717`` at 32 queues (114,783 instances), beside those of ``eqs`` from
run R18.

.. list-table::
   :header-rows: 1

   * - item
     - ``eqs`` (run R18)
     - ``eqs32`` (run R19)
   * - die
     - 346.518 x 218.160 um (75,596 um2, 1.588:1)
     - 360.990 x 226.800 um (81,873 um2, 1.592:1)
   * - core
     - 342.198 x 213.840 um
     - 356.670 x 222.480 um
   * - utilization at the first placement
     - 52.01%
     - 52.00%
   * - west band, east band
     - 32.40 um, 16.04 um
     - 32.40 um, 16.04 um
   * - corridor
     - x = 134.136 to 228.744 um (94.6 um)
     - x = 134.136 to 243.216 um (109.1 um)
   * - central band
     - 45.84 um
     - 54.48 um
   * - hub region
     - x = 134.14 to 228.74, y = 22.95 to 195.21 um
     - x = 134.14 to 243.22, y = 24.30 to 202.50 um
   * - hub at the floorplan
     - 63,001 cells, 8,876.0 um2, density 0.65
     - 84,969 cells, 11,731.5 um2, density 0.70
   * - hub after placement
     - 69,862 cells, 9,522.3 um2
     - 93,432 cells, 12,466.3 um2
   * - pass-through fences
     - y = 71.01 to 75.60 and 142.56 to 147.15 um
     - y = 74.25 to 78.30 and 148.50 to 152.55 um
   * - pass-through pins
     - x = 149.580 to 213.948 um, pitch 0.112 um
     - x = 156.348 to 221.244 um, pitch 0.113 um
   * - placements
     - one
     - two
   * - global route overflow (first pass)
     - 40 tracks (51)
     - 166 tracks (168)
   * - overflow that detailed routing may start from
     - 100 tracks
     - 200 tracks

The hub fits in the corridor at a density of 0.70 and takes no room in the
central band (review row DR-19). The central band is the core height less two
macro rows of 84 um (review row DR-21). The outline of the first placement is
kept from then on, and the locked limits hold its die area (81,852 to 81,893
um2) as a goal beside the aspect ratio of 1.55 to 1.65.

At 32 queues the setup repair after the first placement adds its cells where
the grant paths stand, in the scheduler's part of the hub, so that part ends
well above the density that placement held. The level therefore places the
repaired netlist a second time, with the same half-density boxes, and repairs
setup once more (``spread_after_repair`` in the level's settings, step SECOND
SPREAD of ``flow/place.tcl``). In the trials of run R19 one placement left
placed setup at SS 44.1 ps short with the hub sized for 0.70 and 23.3 ps short
with 0.65. Two placements met it at +16.2 ps and +8.4 ps, and the fill of 0.70
gave the smaller global route overflow, 166 tracks against 231. The level
keeps the hub at 0.70 for that reason, while ``eqs`` uses 0.65.

The 166 tracks are one or two tracks over on single gcell edges, about half of
them in the hub's north-west (x = 140 to 200 um, y = 160 to 180 um). Detailed
routing from that global route ends with no router marker (run R19), so the
level's settings let detailed routing start from up to 200 tracks. The row
``eqs32_global_route_overflow`` of ``signoff/pending`` carries the figure.

Placed timing at SS, after the last placement of each level:

.. list-table::
   :header-rows: 1

   * - path
     - ``eqs`` (run R18)
     - ``eqs32`` (run R19)
   * - worst setup slack
     - +7.4 ps
     - +16.2 ps
   * - grant loop
     - +20.6 ps
     - +21.0 ps
   * - link chase loop
     - +279.7 ps
     - +319.7 ps
   * - data macro read
     - +494.2 ps
     - +447.8 ps
   * - link macro read
     - +327.5 ps
     - +328.6 ps

At placement the grant loop of ``eqs32`` has as much slack as that of
``eqs``. The worst placed path of ``eqs32`` runs from ``in_sb[3]`` to the
writer's ``in_stop[6]``, and that of ``eqs`` from a queue's rate register to
its shaper's token count. After routing and the ECO stage the flow reads
setup at SS of +24.5 ps and hold at FF of +10.0 ps for ``eqs32`` (run R19),
and +24.3 ps and +6.2 ps for ``eqs`` (run R18).

RTL changes
-----------

The RTL was frozen at commit ``df0aea5`` and no longer is. A change to it
needs a reason from a report, a review or a failing test, named in its commit
message. These commits have changed it since:

- ``6f54e9f`` lets each level's design description select the queue count
  (the define ``EQS_NUM_QUEUES``, 24 where none is given), because the
  sign-off command and the bench elaborate the top without a parameter
  override.
- ``8eeff95`` keeps the APB acknowledge and read word through a core reset
  until the request falls, because the APB side may already have synchronized
  the acknowledge and be about to sample the word.
- ``809b93a`` counts a queue's cells under the priority that it had when it
  last held none and releases them from that priority, because freed cells
  were released from the current priority, so a ``PRIO`` change while a queue
  held cells left both occupancies wrong after it had drained (buffer run).
- ``809b93a`` and ``bb4260f`` count a just-taken sop against every priority
  from the cycle after the take and release a freed cell from the occupancy
  in the cycle after it leaves on ``eg_*``, because ``in_stop`` rose later
  after a take and fell earlier after a departure than the interface note
  states in section Priorities and cell limits (buffer run).
- ``508a717`` gives every VL without a claim its highest-ranked
  credit-blocked queue in the same cycle, because the scheduler took one
  claim per cycle, where the interface note (section VL claims) gives one to
  every VL without a claim (credit run).
- ``508a717`` makes a popped queue whose next packet is on another VL
  eligible in the next cycle whenever that VL holds the packet's cell count in
  credits, because the scheduler asked for credits to spare for any packet
  there, where the interface note (section Scheduling) asks for the packet's
  own cell count (scheduling run).

The bench runs named in parentheses hold the directed tests, added in commit
``8eeff95``, that failed on the RTL before these changes at both levels.
