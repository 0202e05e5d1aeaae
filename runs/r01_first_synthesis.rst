R01, R02: first synthesis and the queue count
=============================================

The first synthesis of the whole RTL, at the slow corner with LVT and SLVT
cells and estimated wires, gave far more cells than the plan expected.

.. list-table::
   :header-rows: 1

   * - run
     - NUM_QUEUES
     - instances
     - registers
     - clock gates
     - cell area um2
     - WNS ps
   * - R01
     - 32
     - 111,180
     - 16,856
     - 244
     - 14,564
     - -126.7
   * - R02
     - 24
     - 84,730
     - 14,808
     - 212
     - 11,326
     - -182.1

The plan expected about 50,000 instances and 7,700 um2 of cells at 32 queues.
Register names show where the size goes: the hub (queue manager, scheduler and
shapers) holds 8,088 of the registers at 32 queues, and synthesis of the hub
alone gave about 70,000 cells. The hub computes the next state of every queue
for both outcomes of the grant, so that the single-cycle grant loop only
selects, and that doubles its arithmetic. The queue manager's three-cell
lookahead (review row DR-12) adds about 2,900 registers at 32 queues.

We set ``NUM_QUEUES`` to 24, the setting within 24 to 40 that comes nearest
50,000 instances. The count is still about 1.7 times the plan, so the size
target stays open until the hub is made smaller. The RTL of these runs was the
first complete version and was not committed as such.

R02 was synthesized after a later edit of the hub, which explains its worse
slack at fewer queues. Its worst synthesized path runs from the lookahead's
valid flags through the link write buffer's entry select (27 levels,
-182 ps).
