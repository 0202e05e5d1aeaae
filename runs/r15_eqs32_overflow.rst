R15: eqs32, attempts at the global route overflow
=================================================

R12 left ``eqs32`` with 134 tracks of overflow at global route (116 after the
first pass), and one attempt at its cause, a hub region sized for 0.65 fill,
was not taken. R15 made two more attempts and seven side trials, each from the
synthesized netlist of ``67da24b`` through global route on 8 threads in a
separate clone and build folder. The flow at ``67da24b`` reproduced R12 there
exactly: 134 (116) tracks, placed WNS +2.0 ps, grant loop +10.3 ps placed and
+4.8 ps at global route. None of the changes was taken, and the layout of
release 1.1 is R12's. Each change is kept as a patch against ``67da24b`` in
``runs/r15_overflow/``, so that its figures can be rebuilt.

Causes
------

The overflow stands in two places, read from the congestion report of the
global route and the placement.

- Link macro 3, 62 tracks in three clusters: its east (back) edge, its pin
  edge and the channel it shares with link macro 2. The link macros obstruct
  M1 to M4, so M6 is the only horizontal layer across them, about 7 tracks a
  gcell row at the edge. The strip between link macro 3 and the corridor's
  east edge holds 829 queue manager and reader registers at 82 to 95%
  density, while its west twin under the half-density hub entry holds 35 at
  35 to 50%. Nets with both ends in the central band cross link macro 3 341
  times, link macro 0 286 times, links 1 and 2 151 times. Pass-through nets
  are 63 of the 2,723 net uses in overflowing gcells, so the bus is not the
  cause.
- The hub's south-west, 44 tracks below the lower fence and 13 on the hub's
  south edge, where the scheduler stands. In the box x 142 to 178 um, y 40 to
  72 um the cell area is 76% after the first placement, 91% after the setup
  repair and 93% after the clock tree. The repair's new cells (remapped and
  buffered grant paths) take 248 of the box's 1,152 um2.

Both places are a symptom of the same load: the hub is packed to 85 to 100%
where the grant loop is repaired, and relief in one place moved the overflow
to the next.

Attempts
--------

Figures at SS. Overflow is the global route stage's, final (first pass).
Worst setup is the stage's report; the grant loop at global route is read in
a scratch session from ``5_1_grt.odb`` as in R12; clock pins over 60 ps and
hold at FF are the flow's own figures after the global route repair.
``make LEVEL=eqs32 check-floorplan`` passed for every run.

.. list-table::
   :header-rows: 1

   * - change
     - overflow
     - placed WNS ps
     - grant loop placed, at global route ps
     - worst setup at global route ps
     - clock pins over 60 ps (worst)
     - hold FF ps
   * - none (R12, taken)
     - 134 (116)
     - +2.0
     - +10.3, +4.8
     - +6.1
     - 0 (57.7)
     - +2.8
   * - 1: hub region sized for 0.65 (R12)
     - 95 (86)
     - -100.5
     - 
     - 
     - 11 (62.3)
     - -3.0
   * - 2: strip east of link macro 3 at half density during placement (``attempt2_east_strip.patch``)
     - 157 (161)
     - -5.3
     - +5.0, +6.3
     - -6.3
     - 0 (53.9)
     - +2.9
   * - 3: placement and setup repair again after the first repair (``attempt3_second_spread.patch``)
     - 147 (130)
     - +19.8
     - +35.5, +8.3
     - -0.0
     - 0 (51.6)
     - +7.7
   * - trial: hub entry box ending at link macro 0, with 2 (``trial_entry_to_link0.patch``)
     - 231 (275)
     - -40.2
     - -22.9, +12.2
     - +12.0
     - 0
     - +5.8
   * - trial: hub region's west half 10.8 um further south (``trial_hub_south_west.patch``)
     - 947 (591)
     - -70.6
     - -51.2, -93.3
     - -232.3
     - 1 (64.3)
     - +6.3
   * - trial: south-west box at 60% density (``trial_scheduler_box.patch``)
     - 225 (186)
     - -2.2
     - +12.7, +9.7
     - +3.3
     - 42 (79.0)
     - +4.9
   * - trial: hub entry at 65% instead of 50% (``trial_entry65.patch``)
     - 250 (231)
     - -37.3
     - -15.0, +18.1
     - -2.9
     - 37 (67.5)
     - +2.5
   * - trial: south-west cells legalized again with one site of padding (``trial_scheduler_padding.patch``)
     - 157 (162)
     - -19.6
     - +1.6, +22.7
     - +16.0
     - 0 (53.4)
     - +9.7
   * - trial: 1 and 3 together (``trial_respread_fill065.patch``)
     - 90 (92)
     - +17.5
     - +51.5, +24.2
     - +6.7
     - 50 (68.6)
     - +2.3
   * - trial: 1 grown north only, and 3 (``trial_respread_fill065_north.patch``)
     - 509 (448)
     - +37.0
     - +40.3, +13.0
     - -190.9
     - 50 (79.3)
     - +2.3

Attempt 2 cut the nets across link macro 3 from 341 to 235 and the overflow
at its east edge from 17 tracks to 3, but the cells it moved went into the
hub's south-west (44 to 68 tracks there). Attempt 3 gained 18 ps at placement
and halved the clusters at link macro 3 (62 to 32 tracks), but the second
repair packed the south-west again to 92% (77 tracks there).

The one lead is the trial that joins attempts 1 and 3: 90 tracks, the
south-west down to 17, and setup held. It puts 50 clock pins over the flow's
60 ps bar at SS (60.1 to 68.6 ps), at clock gates of the configuration
registers on four leaf nets in the west of the central band, whose gates
stand where they do in R12. That is a clock tree result to settle before the
change can be taken, and it needs a new layout and sign-off of ``eqs32``, so
it was not pursued for release 1.1.

Placement timing moved by -70 to +37 ps with every change to a blockage or
the hub region, so part of each loss or gain may be the placer's spread rather
than the change. A routing adjustment local to the two places was not tried
as an attempt: the router's region adjustments only lower capacity, and two
M6 regions split at x 178 um gave 396 tracks of M6 overflow.

Not run
-------

No detailed route, no sign-off run and no stage of ``eqs`` after placement
were run for these changes. Each patch sets its change in
``flow/levels/eqs32.tcl`` and adds the steps that read the setting to the
placement or floorplan script, where ``eqs``, which sets none of them,
skips them. With attempts 2 and 3 applied, ``make LEVEL=eqs place`` gave
``eqs`` the placement of release 1.0 (``3_place.def`` and ``3_place.odb``
unchanged). The patches of two trials (hub entry ending at link macro 0, west
half further south) were written out again after their runs and differ from
what ran only in comments. The overflow row ``eqs32_global_route_overflow``
stays in ``signoff/pending``.
