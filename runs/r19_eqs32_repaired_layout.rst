R19: eqs32, layout of the repaired RTL
======================================

R19 is the layout of ``eqs32`` after the five RTL repairs (occupancy after a
``PRIO`` change, ``in_stop`` timing, one VL claim per VL, the next packet on
another VL, the APB read word across a core reset), from the synthesis of
commit ``508a717``, the last change to ``rtl/``. It ran
``make LEVEL=eqs32 final gds`` with 8 threads. Three trials of the settings
ran first on 4 threads; the flow gives the same layout on 4 and on 8 threads
(the final DEF of the chosen trial and of the 8-thread run have one MD5 sum).
The level's whole sign-off was not run in this session, because the sign-off
of ``eqs`` (R18) held the machine; it is open.

Synthesis and outline
---------------------

Synthesis gives 114,783 instances (19,109 registers), against 104,492 before
the repairs. Most of the growth is the scheduler (32,749 instances, +5,300 for
the per-VL claim ranking and +2,800 for the next packet's credit compare).
The count by unit is in the plan (section Size).

The floorplan sizes the core at 52% starting utilization: die 360.990 x
226.800 um (81,873 um2, 1.592:1), against 357.318 x 222.480 um before. The
hub region holds 84,969 cells at the floorplan and 93,432 after placement.
``signoff/eqs32.toml`` carries the new die area as its goal, and the locked
aspect-ratio goal (1.55 to 1.65) holds.

Placement
---------

The level's settings of release 1.1 (one placement, hub region sized for
0.70) left the placement 44.1 ps short at SS, on the grant into the queue
manager's cell register (``u_sched.pend_cells`` to ``u_qmgr.refill_valid``),
with 235 tracks of overflow at global route. The setup repair adds its cells
where the grant paths stand, in the scheduler's part of the hub, which grew
by about 10,000 cells. The second placement after the repair, tried on the
old RTL in R15 (``runs/r15_overflow/attempt3_second_spread.patch``), places
the repaired netlist again with the same half-density boxes and repairs once
more. It is now part of ``flow/place.tcl``, switched on by the level's
``spread_after_repair``.

.. list-table::
   :header-rows: 1

   * - hub fill, placements
     - placed WNS (ps)
     - global route WNS (ps)
     - overflow (first pass)
     - taken
   * - 0.70, one (settings of release 1.1)
     - -44.1
     - -23.1
     - 235 (220)
     - no
   * - 0.65, one
     - -23.3
     - -22.9
     - 205 (206)
     - no
   * - 0.65, two
     - +8.4
     - +2.7
     - 231 (261)
     - no
   * - 0.70, two
     - +16.2
     - +8.9
     - 166 (168)
     - yes

Global route ends with 166 tracks of overflow, 159 gcell edges one or two
tracks over, most in the hub's north-west (x 140 to 200 um, y 160 to
180 um). Detailed routing from it ended with no router marker, so the
level's settings let it start from up to 200 tracks, and the row
``eqs32_global_route_overflow`` in ``signoff/pending`` gives the new figure.

Routed layout
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - clock tree
     - +5.9
     - +16.3
     - +10.0
   * - detailed route
     - +24.7
     - +24.0
     - +10.0
   * - routed ECO and final
     - +24.5
     - +23.9
     - +10.0

The flow's routed loops at SS: grant +42.1 ps, link chase +282.4 ps, data
macro read +373.0 ps, link macro read +295.9 ps. The ECO stage's last
detailed route ends with 0 violations. The final layout has 331,765
instances. The flow's own clock session at TT reads 65.0 ps of slew at worst,
with 3 clock pins over 60 ps; sign-off's ``clocks`` check was not run on this
layout.

Not done
--------

The whole sign-off of this layout (``make LEVEL=eqs32 signoff
SIGNOFF_FLAGS=--record`` from a clean clone) was not run, so timing, IR
drop, power, DRC and the clock checks of sign-off are open for ``eqs32``.
The bench, coverage and mutants at 32 queues passed on the repaired RTL
(``signoff run signoff/eqs32.toml --only design,bench,coverage,mutants``,
SIGNOFF PARTIAL as it leaves checks out): 12 of 12 runs, 99.6% of lines and
99.1% of branches, mutants 30 of 30 and 19 of 20 in control (survivor 97,
the unreachable entry 7 of a link write buffer).
