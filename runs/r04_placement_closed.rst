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
     - 108,321
   * - WNS at SS, func, ideal clocks
     - -219.3 ps
     - +44.7 ps
   * - TNS
     - -76.2 ns
     - 0
   * - SLVT share of instances
     - 13.7%
     - 17.3%
   * - utilization at first placement
     - 52.0%
     - 52.0%
   * - hub region
     - x 133.9 to 223.0, y 29.7 to 184.1 um
     - x 133.9 to 227.4, y 29.4 to 186.6 um
   * - hub cells, area after placement
     - 62,460, 8,013 um2
     - 64,529, 8,897 um2

R04 is the placement that CI made at commit ``04b2577``. An earlier run of the
same RTL, before the scan ports got their functional budget, placed at
+69.7 ps; the difference is the spread between placements of one netlist.
Paths reported by the placement step (``build/pnr/3_place_timing.rpt``):

.. code-block:: text

   worst endpoint   u_shaper.g_queue[..].tokens         +44.7 ps
   GRANT LOOP       u_sched -> u_sched registers         +62.8 ps
   LINK CHASE LOOP  link macro -> link macro address     +310.9 ps
   DATA MACRO READ  data macro -> u_buffer.g_chan read   +511.8 ps
   LINK MACRO READ  link macro -> hub registers          +326.2 ps

The core is 340.7 x 211.7 um and the die 345.0 x 216.0 um (1.597:1). The hub
region runs from 14% to 88% of the core height across the 93.5 um corridor,
straddling the two pass-through fences at y = 70.5 and 140.9 um. The
placement picture is ``r04_place.png`` beside this record, drawn by
``flow/image.tcl`` from the placed DEF and reduced for the README by
``make picture``.

Not checked in this run: hold, clock tree, routing and the static drop, which
come with the first full pass. Slack is with ideal clocks and estimated wires.

The sign-off command's early check on the placed DEF of this run (CI step
``early``) passed its constraint and tap checks:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 26 s
   PASS  exceptions   3 of 3 items passed, 440 s
   PASS  constrained  19 of 19 items passed, 440 s
         note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          21 of 21 items passed, 443 s
   figures: timed_endpoints=73124 exceptions=18 excepted_endpoints=280 max_delays_ns=11.111
   SIGNOFF PARTIAL eqs (not signed off): 5 passed

The equivalence check proved the RTL equal to the synthesized netlist (mode
replace, from the resets) and that netlist equal to the placed netlist with
scan, register by register, with ``scan_en`` held at 0.
