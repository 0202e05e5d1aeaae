R04: placement at 24 queues with setup repair
=============================================

After R03 the hub was reworked for timing: the shapers compute the refill,
the burst clamp and the charge side by side so that the grant only selects,
the lookahead became a ring of four slots per queue whose pop only moves a
pointer, the link word is registered before it reaches the ring or the
scheduler, and the link write buffer's hit compare moved to the cycle after
the read. The register read multiplexer was split over two core cycles and the
writer's cell-limit check was registered a cycle earlier. A second round that
moved the cell register one cycle later reached the same placed slack and made
grant to first beat 6 cycles, the whole budget, so it was not kept.

The placement step now repairs setup at the slow corner after the first
detailed placement (sizing, buffering, threshold swaps and logic rebuilt from
the netlist). Without it the same netlist placed at -174 ps in the hub.

.. list-table::
   :header-rows: 1

   * - figure
     - R03
     - R04
   * - instances after synthesis
     - 84,730
     - 86,848
   * - standard cells after placement (with taps)
     - not counted
     - 107,642
   * - WNS at SS, func, ideal clocks
     - -219.3 ps
     - +69.7 ps
   * - TNS
     - -76.2 ns
     - 0
   * - SLVT share of instances
     - 13.7%
     - 17.4%
   * - utilization at first placement
     - 52.0%
     - 52.0%
   * - hub region
     - x 133.9 to 223.0, y 29.7 to 184.1 um
     - x 133.9 to 227.4, y 29.4 to 186.6 um
   * - hub cells, area after placement
     - 62,460, 8,013 um2
     - 63,949, 8,875 um2

Paths reported by the placement step (``build/pnr/3_place_timing.rpt``):

.. code-block:: text

   worst endpoint   u_shaper.g_queue[..].tokens        +69.7 ps
   GRANT LOOP       u_sched -> u_sched.deficit[2][15]   +76.7 ps
   LINK CHASE LOOP  link macro -> link macro address    +301.6 ps
   DATA MACRO READ  data macro -> u_buffer.g_chan read  +512.7 ps
   LINK MACRO READ  link macro -> hub registers         +319.0 ps

The core is 340.7 x 211.7 um and the die 345.0 x 216.0 um (1.597:1). The hub
region runs from 14% to 88% of the core height across the 93.5 um corridor,
straddling the two pass-through fences at y = 70.5 and 140.9 um. The
placement picture is ``r04_place.png`` beside this record, drawn by
``flow/image.tcl`` from the placed DEF and reduced for the README.

Not checked in this run: hold, clock tree, routing and the static drop, which
come with the first full pass. Slack is with ideal clocks and estimated wires.
