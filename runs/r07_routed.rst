R07: clock tree, routing and fill
=================================

R06 left setup at -115 ps at SS on the global routes, all of it clock skew,
with hold misses at both corners and 1,449 tracks of overflow. R07 is the
first run to GDS. The committed flow at commit ``e6de83d`` plus the route and
fill fixes of the next commit was run from the synthesized netlist on 8
threads (``make final gds``); a second run in a clean folder gave the same
DEF byte for byte. Floorplan to GDS took about 9 minutes.

Causes
------

Two faults in the flow made the tree's skew.

- The wire estimates used the kit's per-layer values, not its extraction
  rules. The tree builder balanced the tree on those estimates, and the global
  routes then priced the long branches up to 55 ps higher (the egress clock
  gate's input wire went from 48 to 103 ps). Register arrivals at SS spread
  from 370 to 476 ps (5th to 95th percentile). With the rules loaded, the
  estimates of every stage foretell extraction, and the same tree spread from
  315 to 374 ps.
- The router places every cell that the tree builder or a repair adds outside
  any region. The hub region and the two pass-through fences cover the whole
  corridor, so the leaf buffers of the hub and of the fences stood at the
  corridor's edges, up to 45 um from their registers: the latest register of
  ``u_thru_hi`` was 100 ps after the mean, and hold repair found no room near
  its endpoints. Counting in ``4_cts.odb`` found no free cell inside a region.
  The regions are now released before the tree, and placement's own repair
  buffers join the group of the region in which they stand. The tree of
  ``clk`` then has 26 ps of skew, against 96 ps before.

From the tree builder (``4_cts.log``), before and after:

.. code-block:: text

   Latency 314.1 - 410.4 ps, skew 96.3 ps, largest slew at a register 62.6 ps, wire 34363 um
   Latency 305.9 - 331.4 ps, skew 25.5 ps, largest slew at a register 40.4 ps, wire 27646 um

Overflow
--------

With the skew gone, the global route overflowed by 992 tracks at a 25%
reserve on every layer, in the hub's north-west above the upper fence and at
the link macros. We tried, each time through global route:

.. list-table::
   :header-rows: 1

   * - change
     - overflow
   * - 25% reserve on M2 to M7
     - 992
   * - 25% on M2 and M3, 15% on M4 to M7 (kept)
     - 141
   * - and routability-driven placement (kept)
     - 61
   * - and a half-density strip at each link macro's pin edge (kept)
     - 50 to 58
   * - and a half-density box north of the upper fence
     - 159
   * - and the hub region sized for 60% density, not 70%
     - 52
   * - 10% on M4 to M7
     - 23
   * - 100 rounds of congestion repair
     - 50

The last 50 to 60 tracks lie one track over on single gcell edges, and
neither a taller hub nor more rounds removed them. A trial detailed route
from the 23-track route closed every signal net in 84 s, so the route stage
now starts from up to 100 tracks of overflow. That is a departure from a
clean global route, listed as open in the README.

The trial route left 8 spacing markers between macros that stood back to
back 10 to 20 nm apart, and the checker found 1,977 more between one macro's
M4 supply bars and its neighbour's obstruction. Such macros now keep two
sites apart.

Figures
-------

At SS in ``func`` unless stated; propagated clocks from the tree on.

.. list-table::
   :header-rows: 1

   * - figure
     - R06, global route
     - R07, placement
     - R07, tree
     - R07, global route
     - R07, routed and filled
   * - setup WNS
     - -115.1 ps
     - +48.0 ps (ideal)
     - +23.0 ps
     - +0.2 ps
     - +17.0 ps
   * - setup TNS
     - -56.2 ns
     - 0
     - 0
     - 0
     - 0
   * - hold WNS at SS, FF
     - -36.9, -67.2 ps
     - 
     - +22.2, +10.0 ps
     - +24.0, +7.2 ps
     - +22.8, +5.2 ps
   * - latest port register from the mean
     - about +70 ps
     - 
     - +19.4 ps
     - +19.9 ps
     - +20.3 ps
   * - worst clock slew (SS)
     - 103.4 ps
     - 
     - 58.8 ps
     - 59.1 ps
     - 60.4 ps
   * - overflow
     - 1,449
     - 
     - 
     - 58
     - 0 router markers
   * - instances without taps and fill
     - 
     - 95,850
     - 
     - 
     - 106,437

The routed figures come from the router's extraction written to SPEF and read
back. SLVT is 19.1% of the cells. Wire is 1,375 mm on M2 to M7, with 1.27
million vias. The hub holds 67,535 cells of 9,188 um2 in its former region
after routing, against 64,727 cells of 8,971 um2 after placement.

Paths that the floorplan was planned around, worst at SS:

.. list-table::
   :header-rows: 1

   * - path
     - placed (ideal clocks)
     - routed
   * - grant loop (scheduler to scheduler)
     - +49.2 ps
     - +29.1 ps
   * - link chase loop (link macro to link macro)
     - +299.3 ps
     - +238.2 ps
   * - data macro read
     - +514.5 ps
     - +459.7 ps
   * - link macro read into the hub
     - +281.3 ps
     - +272.0 ps

Not checked here
----------------

- A fresh session's extraction gave the timer no wire load (0 fF on every
  net) until the SPEF was read back; the first final report showed 27 ps of
  hold misses from that alone. The stages now read the SPEF.
- Clock slew was measured at SS only; the limit of 60 ps is at TT.
- The sign-off command's own timing and the whole run are in R08.
