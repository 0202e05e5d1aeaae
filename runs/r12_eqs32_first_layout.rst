R12: first layout of eqs32, 32 queues
=====================================

R12 is the first build of the level ``eqs32``: the frozen RTL at 32 queues,
selected by ``designs/eqs32.json`` (``EQS_NUM_QUEUES=32``), through the flow
of ``eqs`` with the settings of ``flow/levels/eqs32.tcl``
(``make LEVEL=eqs32 final gds views``, 8 threads, commit ``dc1e127``). The
flow ran from synthesis to GDS in about six minutes. The same commit rebuilt
``eqs`` to release 1.0's synthesized netlist, final DEF, final netlist, GDS
and views, byte for byte (section Release 1.0 unchanged).

Synthesis and size
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``eqs`` (24 queues)
     - ``eqs32``
   * - instances
     - 86,848
     - 104,492
   * - registers
     - 16,397
     - 18,885
   * - clock gates
     - 214
     - 246
   * - cell area (um2)
     - 12,081.9
     - 14,421.6
   * - WNS at SS, synthesis estimate (ps)
     - -154.4
     - -80.1
   * - queue count in the netlist
     - 24
     - 32

The sign-off ``size`` check passes on this netlist (103,862 cells, buffers
and ties aside, against the ceiling of 150,000). The count by unit is in the
plan (section Size).

Outline and floorplan
---------------------

The floorplan script sized the core from the netlist at 52% and 1.6:1, and
this outline is kept from here on (a goal on the die area in
``signoff/eqs32.toml``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``eqs``
     - ``eqs32``
   * - die (um)
     - 345.006 x 216.000
     - 357.318 x 222.480
   * - die area (um2), aspect
     - 74,521, 1.597:1
     - 79,496, 1.606:1
   * - utilization at first placement
     - 52.01%
     - 52.00%
   * - corridor (um)
     - 93.1
     - 105.4
   * - hub region (um), cells, density
     - 93.1 x 157.7, 59,453, 0.70
     - 105.4 x 169.0, 75,080, 0.70
   * - central band (um)
     - 43.68
     - 50.16
   * - pass-through pin pitch (um)
     - 0.114
     - 0.112
   * - scan chains, longest
     - 16, 1,089
     - 16, 1,255

The corridor stands at its widest (the free width less three channels), so
the hub grew in height, from 157.7 to 169.0 um of the core's 218.2 um. The
floorplan's density check did not fail, so the hub took no room in the
central band.

Timing by stage
---------------

Slack at SS in ``func`` (flow's own estimates and extraction; propagated
clocks from the tree on). The path groups at global route were read in a
scratch session from each level's ``5_1_grt.odb`` (global route run again,
wires estimated from it), since the stage itself does not write them.

.. list-table::
   :header-rows: 1

   * - path (ps)
     - placement ``eqs``
     - placement ``eqs32``
     - global route ``eqs``
     - global route ``eqs32``
     - routed ``eqs`` (R10)
     - routed ``eqs32``
   * - worst setup
     - +42.5
     - +2.0
     - 
     - +6.1
     - +16.7
     - +20.2
   * - grant loop
     - +47.0
     - +10.3
     - +18.7
     - +4.8
     - +46.3
     - +27.1
   * - link chase loop
     - +274.3
     - +309.7
     - +247.8
     - +271.6
     - +236.4
     - +275.2
   * - data macro read
     - +495.5
     - +449.7
     - +460.5
     - +417.3
     - +457.9
     - +416.3
   * - link macro read
     - +281.1
     - +270.3
     - +275.2
     - +297.9
     - +275.4
     - +292.5

The grant loop among 32 queues closes without a change to the RTL or the hub:
its trees keep five levels, and it loses about 20 ps to fanout and wire
against 24 queues. The worst path at placement runs from the queue manager's
``head_ready`` into the scheduler's ``owns`` registers, inside the grant loop.

Routed layout
-------------

.. list-table::
   :header-rows: 1

   * - figure (flow's own extraction)
     - R12
   * - setup WNS at SS
     - +20.2 ps (FF +260.5 ps)
   * - hold WNS at SS, FF
     - +25.8, +10.0 ps (repair margin 10 ps)
   * - overflow at global route (after the first pass)
     - 134 (116)
   * - router markers
     - 0
   * - worst clock slew at SS, port registers from the mean
     - 55.8 ps, 22.1 ps
   * - SLVT share of the final cells
     - 23.5% (30,333 of 129,222)
   * - cells changed by the ECO stage
     - 71
   * - instances: cells and macros, taps, decap cells, fillers
     - 129,242, 12,768, 118,971, 50,567 (311,548)
   * - hub cells and area, routed
     - 86,462, 11,710.7 um2

.. image:: r12_final.png
   :width: 100%

Global route overflow
---------------------

Global route ends with 134 tracks of overflow (116 after its first pass),
against 45 for ``eqs``. Each is one track over the adjusted capacity on a
single gcell edge, and every such edge still has free tracks (the layer
adjustments hold back a quarter of M2 and M3 and 15% above). They lie at both
edges of link macro 3 and in the hub's south-west, below the lower
pass-through fence. A trial detailed route from this global route, with the
flow's limit raised, ended with no router marker, so ``flow/levels/eqs32.tcl``
lets detailed routing start from up to 150 tracks, and the overflow stands in
``signoff/pending`` as ``eqs32_global_route_overflow``.

One attempt at the cause was made, with a hub region sized for 0.65 instead of
0.70 (180.4 um tall instead of 169.0):

.. list-table::
   :header-rows: 1

   * - figure
     - hub fill 0.70 (taken)
     - hub fill 0.65
   * - WNS at placement, SS
     - +2.0 ps
     - -100.5 ps (queue tails of the queue manager)
   * - overflow at global route (first pass)
     - 134 (116)
     - 95 (86)
   * - clock pins over 60 ps at global route
     - 0
     - 11 (worst 62.3 ps)
   * - hold at FF after the global route repair
     - +2.8 ps
     - -3.0 ps

The taller region spread the queue manager's tails away from the scheduler,
so it was not taken.

Release 1.0 unchanged
---------------------

With the level selection in place, ``make synth final gds views`` for ``eqs``
reproduced release 1.0 (R11):

.. list-table::
   :header-rows: 1

   * - file
     - MD5 (R11 and this commit)
   * - ``build/synth/eqs_top.v``
     - ``d59127a8e41101fde8fc816db367855f``
   * - ``build/pnr/6_final.def``
     - ``8a70258506b49fde0f1413ec3ceda88c``
   * - ``build/pnr/6_final.v``
     - ``91d6cf3c51792452c4cdd4f512935b62``
   * - ``build/pnr/6_final.gds``
     - ``3a3577ee0af943cd44b623e519d46a26``

The rebuilt views of ``eqs`` (LEF, Liberty at SS and FF, pin order) equal the
committed ones, and the view and pin-order checks pass.

Queue count checks
------------------

``make LEVEL=eqs32 bench-level-selftest`` runs the bench with the expectation
of 24 queues on the RTL and on the synthesized netlist of ``eqs32``. Both runs
stop at the first ``ID`` read with ``ID reads 0x45515320: 32 queues, the
level expects 24`` and ``BENCH FAIL``; for ``eqs`` the same target fails both
runs against an expectation of 32. The synthesis summary gives
``queues (netlist) 32`` and the floorplan report ``queues 32``, and either
stage fails when the count is not the level's.

Not checked here
----------------

The sign-off command was not run on this layout in R12. Its whole run on the
same commit, from a clean clone, is R13.
