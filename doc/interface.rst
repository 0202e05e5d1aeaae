Ooty-EQS interface
==================

Ooty-EQS (level ``eqs``, top module ``eqs_top``) is the egress scheduler of one
gateway port. It takes one 512-bit cell per cycle from the west, stores it in a
1,024-cell buffer, and sends one cell per cycle to the link layer on the east,
in an order set by strict priority, ETS groups and deficit-weighted round robin
(DWRR) under one token-bucket shaper per queue. This note gives what is seen at
the ports and registers. The plan gives how it is built.

``NUM_QUEUES`` sets the number of queues and of classes. The block is built
with ``NUM_QUEUES`` = 24 (24 to 40 are accepted), so ``ID`` reads 0x45515318.
Queue and class ids are 6 bits wide at every setting.

Ports
-----

All signals are active high unless named ``_n``. Every input is sampled and
every output is driven on the rising edge of the clock in its row.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, low active
   * - ``in_valid``
     - in
     - 1
     - clk
     - ingress cell valid
   * - ``in_data``
     - in
     - 512
     - clk
     - ingress cell, byte 0 in bits 7:0
   * - ``in_sb``
     - in
     - 64
     - clk
     - ingress sideband (below)
   * - ``in_ready``
     - out
     - 1
     - clk
     - ingress ready; a cell is taken in a cycle with ``in_valid`` and ``in_ready``
   * - ``in_stop``
     - out
     - 8
     - clk
     - per-priority stop request to the ingress source (advisory)
   * - ``eg_valid``
     - out
     - 1
     - clk
     - egress cell valid
   * - ``eg_data``
     - out
     - 512
     - clk
     - egress cell
   * - ``eg_sb``
     - out
     - 32
     - clk
     - egress sideband (below)
   * - ``eg_grant_valid``
     - out
     - 1
     - clk
     - one pulse for each packet, in the cycle after its grant
   * - ``eg_grant_queue``
     - out
     - 6
     - clk
     - queue of that grant
   * - ``eg_credit_ready``
     - out
     - 1
     - clk
     - credit returns are taken; low while the core is in reset
   * - ``fc_credit_valid``
     - in
     - 1
     - clk
     - credit return valid
   * - ``fc_credit_vl``
     - in
     - 4
     - clk
     - VL of the return
   * - ``fc_credit_blocks``
     - in
     - 8
     - clk
     - 64-byte blocks returned
   * - ``fc_pause``
     - in
     - 8
     - clk
     - pause request for each priority, level sensitive
   * - ``thru_in``
     - in
     - 576
     - clk
     - neighbour's cut-through bus, south edge
   * - ``thru_out``
     - out
     - 576
     - clk
     - ``thru_in`` delayed by exactly two cycles, north edge
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - APB4 byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - write strobes
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer error
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - clk, pclk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk, pclk
     - scan chain outputs

``in_stop`` and ``eg_credit_ready`` were added to the port list of Ooty-EQS
architecture (section Ports) by the design review (rows DR-15 and DR-14 of
the review table).

Ingress
-------

Cells of one packet arrive back to back in order, one per transfer, and packets
follow each other. ``in_sb`` is read as follows. Fields other than ``sop`` and
``eop`` are read on the sop cell only.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 13:0
     - ``length``
     - packet length in bytes, 1 to 9,216
   * - 17:14
     - ``sl``
     - InfiniBand service level
   * - 20:18
     - ``pcp``
     - Ethernet priority code point
   * - 26:21
     - ``dscp``
     - IP DSCP
   * - 27
     - ``use_dscp``
     - class from ``dscp`` when 1, from ``pcp`` when 0
   * - 28
     - ``sop``
     - first cell of a packet
   * - 29
     - ``eop``
     - last cell of a packet
   * - 63:30
     - 
     - ignored

The packet's class is ``DSCP_CLASS[dscp]`` when ``use_dscp`` is 1, else
``PCP_CLASS[pcp]``. The class is the queue: class ``c`` is stored in queue
``c``. The packet's VL is ``SL_VL[sl]``, and it is stored with the packet, so
two packets of one queue can go to different VLs. The tables and ``QCFG.EN``
are read, and the cell limit is checked, each in some cycle between the take of
the sop cell and its write into the buffer. That cycle is at most 3 cycles
after the take unless the writer pads a packet or waits for a free cell or for
the link write buffer. A table, ``QCFG.EN`` or ``PRIO_LIMIT`` written in that
window may or may not apply to the packet.

A packet needs ``ceil(length / 64)`` cells. The length is authoritative:

- A cell whose ``eop`` comes before the length is complete ends the packet
  early. The packet is stored at its full length with zero-filled cells, which
  the writer adds while ``in_ready`` is low.
- A sop cell that arrives before the previous packet's length is complete also
  ends it early, with the same padding, and then starts its own packet.
- Cells after the length is complete, up to and including the next cell with
  ``eop``, are taken and dropped. A sop cell among them starts its own packet.
  The last stored cell carries ``eop``.
- A cell that is neither sop nor inside a packet is taken and dropped.

Each such repair adds one to ``MISMATCH_COUNT``.

A packet is discarded whole, its cells taken and dropped, when its length is 0
or over 9,216, when its queue is disabled (``QCFG.EN`` is 0 in the cycle in
which it is read for the packet), or when its priority would exceed its cell
limit (below). A discarded packet ends at its eop cell or at the next sop cell,
and its length mismatches are not counted in ``MISMATCH_COUNT``. Each
discarded packet adds one to ``DROP_COUNT``.

``in_ready`` is low while the core is in reset, while the writer pads a packet,
when three cells already wait in the writer for a free cell, and when the link
write buffer is near full. It is a register output, except that the core reset
forces it low with no register in between, so no cell is taken in the first
cycle of a reset.

Priorities and cell limits
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each queue has a priority ``QCFG.PRIO`` (0 to 7). The priority selects the
queue's bit of ``fc_pause`` and its cell limit. The cells held by the queues of
priority ``p`` (stored or being written) are its occupancy. A sop counts
towards the occupancy from the cycle after it is taken, and a cell leaves the
occupancy in the cycle after it leaves on ``eg_*``. A packet is discarded when,
in the cycle in which its cell limit is checked (see Ingress), occupancy plus
its cell count would exceed ``PRIO_LIMIT[p]``. ``in_stop[p]`` is 1 while
occupancy plus 144 exceeds ``PRIO_LIMIT[p]``, so a source that honours it never
has a packet discarded for that reason. In the cycle after a sop is taken, and
in any further cycle in which it waits in the writer's input register
(``in_ready`` is then low), its priority is not yet known, and ``in_stop``
counts its cells against every priority. With limits that add up to at most
1,024, one priority can never take another's room.

A queue's cells are counted, and its packets checked against a cell limit,
under the priority that the queue had in the last cycle in which it held no
cells (``CELLS[q]`` was 0 and no packet of the queue was being written). After
a change of ``PRIO`` while the queue holds cells, its stored and new packets
therefore count against the former priority's occupancy, limit and
``in_stop`` until the queue has drained, and a source must honour the
former priority's ``in_stop`` for the queue meanwhile. The pause bit follows
the new ``PRIO`` at once. Every cell is released from the priority it was
counted under, so both occupancies are exact again once the queue has
drained. Occupancy counters never go below 0 or above 1,024.

Egress
------

A granted packet leaves as consecutive cells, one per cycle, with ``eg_valid``
high. ``eg_sb`` is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``sop``
     - first cell
   * - 1
     - ``eop``
     - last cell
   * - 7:2
     - ``valid_bytes``
     - bytes in this cell, 0 meaning 64; below 64 only on the last cell
   * - 13:8
     - ``queue``
     - queue of the packet
   * - 17:14
     - ``vl``
     - VL of the packet
   * - 31:18
     - ``length``
     - packet length in bytes, on every cell

``eg_grant_valid`` pulses once for each packet, in the cycle after the grant,
with ``eg_grant_queue``. The packet's sop cell follows on ``eg_valid`` at most
6 cycles after the ``eg_grant_valid`` pulse (5 in this design). Packets never
interleave, and egress has no ready signal: credits are the flow control.

Credits
~~~~~~~

The block counts credits for each of the 16 VLs in 64-byte blocks. Counters
reset to 0. A packet of ``n`` cells needs ``n`` blocks on its VL, and all are
charged in its grant cycle, so no cell leaves without credit. A return of
``fc_credit_blocks`` on ``fc_credit_vl`` in a cycle with ``fc_credit_valid``
and ``eg_credit_ready`` is added to the counter two or three cycles later. A
return that would carry a counter past 8,191 saturates it and sets
``STATUS.CREDIT_OVERFLOW``. Where a charge and a return reach a counter in one
cycle, the charge is applied first, then the return, which saturates at 8,191.

``eg_credit_ready`` is low while the core is in reset and returns are ignored
then. When it rises, the link layer must advertise all its free blocks by
returns, and afterwards return blocks as they free. Because the counters start
at zero, a core reset alone can lose no credit and can never overrun the link
layer: blocks that were in flight before the reset are returned only as they
free.

Pause
~~~~~

``fc_pause[p]`` high makes every queue of priority ``p`` ineligible at its next
sop. A packet already granted runs to its end. The input is registered, so a
pause takes effect within 3 cycles.

Pass-through
------------

``thru_out`` equals ``thru_in`` of two cycles before. The two stages have no
reset and pass data during either reset.

Scheduling
----------

A queue is eligible in a cycle when all of these hold:

- ``QCFG.EN`` is 1;
- it holds a complete packet at its head;
- its shaper conforms (``QCFG.SHAPE_EN`` is 0, or its token count is not
  negative);
- the head packet's VL has at least the packet's cell count in credits;
- ``fc_pause`` of the queue's priority is low;
- no other queue holds the claim of the head packet's VL (below).

When no packet is being sent, one eligible queue is granted in each cycle, as
follows.

1. Strict queues (``QCFG.STRICT`` = 1) go first. The highest ``QCFG.LEVEL``
   wins. Among eligible queues of that level, the grant goes to the first
   eligible queue after the one last granted at that level, in rising queue id
   order, wrapping round. After ``QCFG`` moves a queue between levels or
   groups, the order of the first grant at each level it left or joined is
   free.
2. Otherwise an ETS queue (``QCFG.STRICT`` = 0) is granted. ``QCFG.LEVEL`` is
   then its ETS group (0 to 7). Groups share by DWRR on ``GROUP_QUANTUM``, and
   queues within a group by DWRR on their ``QUANTUM``, as given below.

After reset, round robin starts at queue 0 and group 0.

A granted packet runs to its end: its cells leave in the following cycles with
no other grant in between. Enable, pause, shaper and credits are judged only at
the grant, so a change of any of them takes effect at the next packet boundary.
While a queue's packet is being sent, its next packet is not at its head. For a
packet of ``n`` cells granted in cycle ``g``, the next packet reaches the head
in cycle ``g + n``.

DWRR
~~~~

Each group ``g`` has a signed deficit ``D[g]`` and each queue ``q`` a signed
deficit ``d[q]``, in bytes, all 0 after reset. A group is active when one of
its queues is eligible.

- When no active group has ``D > 0``, the grant is made as if every active
  group's deficit had been raised by its quantum, and that raise is stored. The
  same holds for the eligible queues of the chosen group and their ``d``.
- The group granted is the first active group with ``D > 0`` at or after the
  group last granted, in rising order, wrapping round. So a group keeps the
  link while its deficit is positive.
- Within it, the queue is chosen the same way from its eligible queues with
  ``d > 0``, starting at the queue last granted in that group.
- The packet's length is subtracted from ``D[g]`` and ``d[q]`` in the grant
  cycle. Deficits may go negative.
- Deficits of groups and queues that are not active do not change.

Every quantum is at least the largest packet (9,216 bytes), and registers
refuse smaller values. A deficit is at least ``1 - 9216`` after a charge, so
one raise always makes every active member positive and a round boundary never
costs a cycle.

Shapers
~~~~~~~

Each queue has a token count ``T`` in bytes with 8 fraction bits, ``BURST`` at
reset and while ``QCFG.SHAPE_EN`` is 0. Each cycle ``RATE / 256`` bytes are
added, up to ``BURST``. The granted packet's length is subtracted in its grant
cycle, so ``T`` can fall to one largest packet below zero. In a grant cycle the
addition, capped at ``BURST``, comes before the charge. A count above
``BURST`` is cut to ``BURST`` in the next cycle. The queue conforms while ``T``
is not negative, and the grant is seen by the next cycle's eligibility. The
long-run rate of a backlogged queue is ``RATE / 256`` bytes per cycle when
``BURST`` is at least twice ``RATE / 256``, so a queue at 10% of 460.8 Gb/s
has ``RATE`` 1,638.

VL claims
~~~~~~~~~

A queue is credit-blocked when it meets every eligibility term but credit. At
the end of each cycle, for each VL without a claim, the highest-ranked
credit-blocked queue whose head packet is on that VL takes the claim. Strict
queues rank above ETS queues, a higher level above a lower one, and a lower
queue id above a higher one at equal level. While queue ``c`` holds the claim
of VL ``v``, every other queue whose head packet is on ``v`` is ineligible. A
claim taken at the end of cycle ``t`` makes the others ineligible from cycle
``t + 2``. The claim is released at the end of the cycle in which ``c`` is
granted, or in which ``c`` is neither eligible nor credit-blocked (it was
disabled, paused or ran out of tokens). Returned credits therefore go to the
claimant, and a large packet cannot starve behind small ones on its VL.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - enqueue and dequeue of one queue in one cycle
     - both take effect; a cell enqueued into a queue that the same dequeue
       empties becomes its head; order within a queue is arrival order
   * - link write and link read of one address in one cycle
     - the read returns the word being written
   * - read and write of one bank
     - never in one cycle: the writer allocates outside the bank read at that
       edge, with no effect at the ports
   * - APB write during traffic
     - takes effect within two cycles after the core performs it, long
       before the transfer completes at the APB; a packet already granted is
       not affected
   * - credit return in a grant cycle
     - the grant is judged on the count before the return; both are applied
   * - two queues of one VL in one cycle
     - at most one grant per cycle, charged before the next cycle's check
   * - packet-length mismatch
     - repaired as given under Ingress

A complete packet becomes eligible at most 8 cycles after its last cell is
taken at ``in_*``, if nothing else holds it back. Each cycle in which the
writer pads an earlier packet or waits for a free cell or for the link write
buffer adds one. ``DROP_COUNT`` and ``MISMATCH_COUNT`` count an event within
the same bound after the cell that decides it.

Clocks and resets
-----------------

``clk`` runs the core and ``pclk`` the APB slave. They are asynchronous.
``rst_n`` and ``presetn`` are asynchronous inputs, each synchronized in its own
domain by two flip-flops and used as a synchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - ports during it
   * - ``rst_n``
     - 8 cycles of ``clk`` alone; with ``presetn``, until 4 cycles of
       ``pclk`` after ``presetn`` falls
     - every core register: stored packets, queues, free lists, credits,
       deficits, tokens, claims, statistics and every configuration register
       (configuration lives in the core domain)
     - ``in_ready``, ``eg_valid``, ``eg_grant_valid`` and ``eg_credit_ready``
       0; ``in_stop`` 0; ``fc_*`` ignored
   * - ``presetn``
     - 4 cycles of ``pclk``
     - the APB slave and its side of the handshake
     - ``apb_pready`` 0, ``apb_prdata`` 0, ``apb_pslverr`` 0

When both resets are applied together, as at power-up, ``rst_n`` must stay
low until the APB side has taken its reset. Until then the APB side's
request level is unknown, and a core that left reset earlier could perform an
access that no master made.

Each reset works alone. A core reset alone leaves the APB slave running. An
APB transfer that the core performed before the core reset completes with that
result, and any other waits, with ``apb_pready`` low, and is performed after
the core reset ends, on the reset values. An APB reset alone leaves
traffic running. An APB write cut off by ``presetn`` may or may not take effect.
Outputs take their reset values by the third edge of their clock after the
reset input falls (two synchronizer stages and the output register), except
``in_ready``, which the synchronized reset forces low directly. The block takes
transfers again at most four edges after the reset input rises. A cell offered
at the fourth ``clk`` edge after ``rst_n`` rises is taken, and an APB transfer
whose setup phase is sampled at the fourth ``pclk`` edge after ``presetn``
rises completes normally. The pass-through stages have no reset.

Register map
------------

Registers are 32 bits wide, at word addresses. An address that is not a
multiple of 4 has no register. Every register is in the core domain. An
access completes within 8 ``pclk`` cycles of its setup phase while the core
runs. ``apb_pslverr`` is 1, and a write has no effect, for an address
with no register, a write to a read-only register, a write whose
``apb_pstrb`` is not ``4'b1111``, and a value out of range (shown below). A
read of an address with no register returns 0. Bits outside a register's
fields read 0 and are ignored on write.

Global registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45515300 + ``NUM_QUEUES``
     - block id and queue count
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``CREDIT_OVERFLOW`` (sticky until reset)
   * - 0x008
     - ``DROP_COUNT``
     - RO
     - 0
     - packets discarded, wraps
   * - 0x00C
     - ``MISMATCH_COUNT``
     - RO
     - 0
     - length repairs, wraps
   * - 0x010
     - ``FREE_CELLS``
     - RO
     - 1024
     - free buffer cells, bits 10:0
   * - 0x040 + 4p
     - ``PCP_CLASS[p]``, p = 0..7
     - RW
     - p
     - bits 5:0 class, below ``NUM_QUEUES``
   * - 0x080 + 4s
     - ``SL_VL[s]``, s = 0..15
     - RW
     - s
     - bits 3:0 VL
   * - 0x0C0 + 4g
     - ``GROUP_QUANTUM[g]``, g = 0..7
     - RW
     - 9216
     - bits 15:0, at least 9,216
   * - 0x0E0 + 4p
     - ``PRIO_LIMIT[p]``, p = 0..7
     - RW
     - 1024
     - bits 10:0, at most 1,024
   * - 0x100 + 4v
     - ``CREDIT[v]``, v = 0..15
     - RO
     - 0
     - bits 12:0, credits of VL v
   * - 0x200 + 4d
     - ``DSCP_CLASS[d]``, d = 0..63
     - RW
     - d / 8
     - bits 5:0 class, below ``NUM_QUEUES``

Per-queue registers, at ``0x400 + 0x20 q`` for q below ``NUM_QUEUES``:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``QCFG``
     - RW
     - 0x001 + (q mod 8) << 5
     - bit 0 ``EN``, bit 1 ``STRICT``, bits 4:2 ``LEVEL``, bits 7:5 ``PRIO``,
       bit 8 ``SHAPE_EN``
   * - 0x04
     - ``QUANTUM``
     - RW
     - 9216
     - bits 15:0, at least 9,216
   * - 0x08
     - ``RATE``
     - RW
     - 0
     - bits 15:0, bytes per cycle times 256
   * - 0x0C
     - ``BURST``
     - RW
     - 9216
     - bits 15:0, bytes
   * - 0x10
     - ``CELLS``
     - RO
     - 0
     - bits 10:0, cells held
   * - 0x14
     - ``PACKETS``
     - RO
     - 0
     - bits 10:0, complete packets held
   * - 0x18
     - ``TOKENS``
     - RO
     - 9216
     - signed token count in whole bytes, rounded down, sign extended
   * - 0x1C
     - ``DEFICIT``
     - RO
     - 0
     - signed ``d[q]``, sign extended

A disabled queue keeps the packets it holds, which wait until it is enabled
again, and packets that arrive for it are discarded. Read-only values are
sampled when the core performs the access.
