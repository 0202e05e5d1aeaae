Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary traffic, limits, errors, resets and mode changes, and the
timing, area and power budgets. Each fault that could be shown is a row below,
with its failing case, its severity, the fix in the plan or the reason for
none, and the test or run that covers it. Rows DR-11 to DR-16 come from a
second reading of the plan against the requirements, DR-17 from the
four-state reset simulation, and DR-18 to DR-23 from a reading of the plan for
the level ``eqs32`` at 32 queues.

Test names refer to the testbench's runs (``+test=NAME``) and to the models of
the queue manager (Queue manager models, in the same folder).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A locked queue sends a three-cell packet. The grant loop would need the
       second cell's eop from the link RAM in the cycle that the RAM gives it,
       so multi-cell packets ran at about two thirds of line rate.
     - The sop cell carries the packet length. Credits, shaper and deficits
       are charged for the whole packet at sop, and the lock counts cells down
       from the length. The grant loop reads no macro output.
     - Bench run ``dr1``, with one queue sending 2 to 144-cell packets among
       backlogged queues, ``out_rate_pct`` 100. Pipeline model.
   * - DR-2
     - high
     - A register in front of the link RAMs inside the chase loop made one
       hop take two cycles and hid a cycle of grant to first beat.
     - The link RAM address pins are driven from the chase select, so the
       macro's input register is the loop register. Grant to first beat is 5
       cycles at the ports.
     - ``grant_to_beat_cycles`` and ``out_rate_pct`` in bench run
       ``workload``. Routed slack at SS in run R10: chase loop +236.4 ps,
       data read +457.9 ps, grant loop +46.3 ps.
   * - DR-3
     - high
     - Two queues on a VL with one packet's credit. Counters at the east edge
       saw the grant a cycle late, so a second packet left without credit.
     - Per-VL counters in the hub, charged for the whole packet in the grant
       cycle. Returns are added late, which can only delay a grant.
     - Bench run ``credit``, with one packet's credit on a VL shared by two
       queues, and a bench check that no cell leaves without credit.
   * - DR-4
     - high
     - A shaped queue with 4 KB packets among 31 backlogged queues, checked per
       cell under the lock, idled the port for about 280 cycles. A disable of
       a locked queue did the same.
     - Enable, shaper, pause and credits are judged at sop only. The token
       count is signed and falls at most one packet below zero.
     - Bench run ``shaper``, with a shaped queue and 4 KB packets at 100% out
       rate. Bench run ``registers``, with an APB disable of a locked queue in
       mid-packet.
   * - DR-5
     - high
     - Configuration registers behind clock gates enabled only by their write
       strobe got no edge in reset and never took their reset values.
     - Every gate in front of registers with a reset value is also enabled by
       the synchronized reset.
     - Four-state simulation in which no control output is unknown after
       reset. The sign-off command's gate-level simulation check
       (``gatesim``), from random and all-ones starts.
   * - DR-6
     - medium
     - A queue holds one single-cell packet X, which is granted in cycle 0,
       and the next packet's first cell Y is enqueued in cycle 1 or 2. The
       stale link of X overwrote the head set by the enqueue, and Y's packet
       was lost.
     - The lookahead takes an enqueued cell directly when every cell of the
       queue is already in it, and a link read is issued only for a cell that
       exists beyond the lookahead. Enqueue and dequeue of one queue in one
       cycle are both defined.
     - Pipeline model with enqueues at g+1 and g+2 onto a one-cell queue. The
       same cases as directed tests in bench run ``buffer``.
   * - DR-7
     - medium
     - The synchronized reset rises while the registered ``in_ready`` is 1
       and ``in_valid`` is high. The transfer completes while the input
       register is being cleared, and the cell is lost.
     - ``in_ready`` is forced low by the synchronized reset with no register
       in between.
     - Bench run ``core_reset``, with the core reset alone in mid-traffic and
       ``in_valid`` held high across the reset edge.
   * - DR-8
     - medium
     - An ETS group with quanta of 512 bytes and 4 KB packets idled seven
       cycles at each round boundary.
     - Every quantum is at least 9,216 bytes, enforced by the registers, so
       one raise lifts every member above zero.
     - Bench run ``scheduling``, with the smallest legal quanta and the
       largest packets, no bubble at round boundaries.
   * - DR-9
     - medium
     - The hub was placed where the corridor crosses the central band, about
       1,600 um2 for 4,300 um2 of cells, so it spread along the band and added
       100 to 200 um to the grant and chase loops.
     - The hub fills the corridor from about 13% to 87% of the core height,
       straddling the two pass-through fences, with the link RAMs at its
       centre.
     - Run R10: the hub's region (y = 29.16 to 186.84 um), its cells (64,628
       of 8,931.7 um2 placed, 67,351 of 9,236.9 um2 at the final layout) and
       the routed slack at SS of the grant loop (+46.3 ps) and the chase loop
       (+236.4 ps).
   * - DR-10
     - medium
     - ``cells = 100000`` in the limits lets synthesis reach 150,000 cells.
     - None. ``cells`` is a ceiling for the synthesis check. The planned size
       is held by the first synthesis count and ``NUM_QUEUES``.
     - Runs R01 and R02: the first synthesis count at 32 and 24 queues, and
       the ``NUM_QUEUES`` choice.
   * - DR-11
     - high
     - Queues A (strict, 9,216-byte packet, 144 blocks) and B (low, 64-byte
       packets) share a VL whose credits trickle back one block at a time. B
       is eligible at every return and A never reaches 144, so A starves.
     - VL claims: the highest-ranked queue that lacks only credit claims its
       VL, and other queues on that VL wait until it is granted or stops being
       a candidate.
     - Bench run ``credit``, with credits returned one block at a time: A
       leaves first.
   * - DR-12
     - high
     - A strict queue of one-cell packets was ineligible for two cycles after
       each grant while its next head came from the link RAM, so a lower queue
       of 144-cell packets took the link in between. The strict queue got one
       cell in 145.
     - A lookahead ring of four cells per queue in flip-flops, refilled by
       enqueues and the chase, so the next head is ready at the next
       arbitration. Three cells would do if the link word reached the ring in
       the cycle it is read; the word is registered first for timing, and the
       fourth slot covers that cycle.
       Shaper conformance includes the previous cycle's grant.
     - Bench run ``scheduling``, with a strict queue of one-cell packets
       against a lower queue of 144-cell packets: the strict queue gets every
       cycle.
   * - DR-13
     - high
     - The queue is chosen from the class, but the VL came from the queue. Two
       packets of one class with SLs on different VLs left on one VL and were
       charged to the wrong credits.
     - The packet's VL is stored in the link word's metadata in place of the
       valid-byte count, which follows from the length. Credits and ``eg_sb``
       use the head packet's VL.
     - Bench run ``credit``, with one class and two SLs mapped to different
       VLs.
   * - DR-14
     - high
     - A core reset alone either lost credits that were free or overran the
       link layer with credits for blocks still occupied, because the credit
       port had no ready and no initial count.
     - ``eg_credit_ready``, low in reset. Counters reset to zero, and the link
       layer advertises all its free blocks when the signal rises.
     - Bench run ``core_reset``, with a core reset alone in mid-traffic and a
       link-layer model that re-advertises.
   * - DR-15
     - medium
     - A paused priority kept receiving packets, filled the shared buffer and
       stopped every other priority through ``in_ready``. A disabled queue did
       the same.
     - Per-priority cell limits with an ``in_stop`` output each. A packet
       that would pass its limit is discarded and counted, as is a packet for
       a disabled queue.
     - Bench run ``buffer``, with a paused priority under traffic: others
       keep their rate, the paused one stops at its limit.
   * - DR-16
     - medium
     - A class hashed over several queues, each with its own bucket, could not
       be held to one class rate.
     - The queue is selected from the class alone, one queue per class, so a
       bucket covers a whole class.
     - Bench run ``scheduling``, checking that each class lands in its own
       queue.
   * - DR-17
     - medium
     - Both resets fall together at power-up, each at its minimum length. The
       core leaves reset about 9 ns later, while the APB side takes its reset
       only at its second ``pclk`` edge, up to 20 ns later. The core samples
       the APB request level, still at its power-up value, and performs a
       write with a random address and data.
     - When both resets are applied, ``rst_n`` stays low until 4 ``pclk``
       cycles after ``presetn`` falls. A core reset alone keeps its minimum of
       8 ``clk`` cycles, because the APB side's levels are then valid.
     - Four-state reset simulation (``make fourstate``), which fails with the
       core reset at 8 to 20 ``clk`` cycles and passes at the stated length.
   * - DR-18
     - high
     - The plan called ``cells`` a ceiling at twice the estimate, while the
       synthesis check allows 1.5 times the setting. At 32 queues synthesis
       gives more than 100,000 instances (111,180 in run R01, 104,492 for the
       frozen RTL), so ``eqs32`` fails under the first reading, and under the
       second the setting looks relaxed for no reason.
     - One rule for both levels. ``cells`` stays at 100,000, twice the
       estimate of about 50,000 at 32 queues, and the sign-off size check
       holds synthesized cells to 1.5 times the setting (150,000). No limit
       changes.
     - Sign-off ``size`` check of ``eqs32`` on the first synthesis of the
       frozen RTL: 103,862 cells without buffers and ties, at most 150,000,
       pass. The count by unit of both levels in the plan (section Size).
   * - DR-19
     - medium
     - The hub of about 4,800 um2 net from y = 40 to 155 um was an estimate
       made before synthesis. At 24 queues the hub holds 8,406 um2 of cells
       in 93.1 x 157.7 um, and at 32 it needs about 18,700 um2 of region, so
       a region drawn from the estimate would crowd the grant loop.
     - The plan gives the hub as built at 24 queues and the region that 32
       queues need (about 109 x 171 um). Where the floorplan's density check
       fails, the hub takes room in the central band beside the corridor
       before the outline changes.
     - Run R12: the floorplan report of ``eqs32`` gives a region of 105.4 x
       169.0 um within the corridor, with 75,080 cells of 10,622.8 um2 at a
       density of 0.70, and the grant loop has +10.3 ps at placement, +4.8 ps
       at global route and +27.1 ps routed at SS (flow's figures). Run R13:
       sign-off's worst setup path, the grant from the queue manager's
       ``head_ready`` into the scheduler among 32 queues, has +27.6 ps at SS.
   * - DR-20
     - medium
     - The bench reads the queue count from ``ID``. A selection of 32 queues
       that missed the simulation or the synthesis would read 0x45515318, and
       the bench would set up 24 queues and pass. Coverage, mutants and gate
       runs of ``eqs32`` would then judge a 24-queue design, and the grant
       among 32 queues would never be tested.
     - Each level's bench description gives the expected count in the define
       ``EQS_TB_QUEUES``, and the bench fails at the first ``ID`` read that
       differs, on the RTL and on netlists. The synthesis summary and the
       floorplan report print the queue count, and each fails the build when
       it differs from the level's selection.
     - ``make bench-level-selftest``, in which the bench fails on the RTL and
       on the synthesized netlist when the expected count differs (``ID
       reads 0x45515320: 32 queues, the level expects 24``). ``queues
       (netlist) 32`` in the synthesis summary and ``queues 32`` in the
       floorplan report of ``eqs32``.
   * - DR-21
     - low
     - The central band at 32 queues was given as about 59 um, from the die
       height less the macro rows.
     - The band is the core height less two macro rows of 84 um. The die
       estimate of 227 um gave about 55 um, and the outline of the first
       placement gives 50.16 um (core height 218.16 um).
     - Floorplan report of ``eqs32`` in run R12, ``central_band_um 50.16``.
   * - DR-22
     - low
     - The plan and the release documents called the 103.8 mW of macro power
       in run R11 the macros' estimate. Sign-off adds the specified 52 mW for
       the 20 macros to the macros' own Liberty power, so 103.8 mW is both
       together, and a logic share read from it is wrong.
     - The plan and the integration notes give the parts apart. In run R11
       the 138.0 mW are 34.2 mW of logic, 51.8 mW of the macros' Liberty
       power and the 52.0 mW estimate. The drop analysis carries both macro
       figures, which errs high.
     - Power report of run R11, in the plan (section Power grid) and the
       integration notes (sections Power and Estimates). Run R13 gives
       ``eqs32`` apart in the same way: 140.9 mW, of which 37.3 mW logic,
       51.6 mW the macros' Liberty power and 52.0 mW the estimate, with a
       drop of 0.49% (VDD) and 0.57% (VSS).
   * - DR-23
     - low
     - Every pending row of ``eqs32`` was keyed ``eqs32:...``, but misses of
       the project's own scripts stand under keys without a colon.
     - Sign-off checks use ``eqs32:CHECK``, and the project's own scripts
       use keys such as ``eqs32_global_route_overflow``.
     - The pending list (``signoff/pending``) at each commit of ``eqs32``.
       It holds one row of the level, ``eqs32_global_route_overflow``, an own
       item, and no sign-off row, since run R13 passed every check.
