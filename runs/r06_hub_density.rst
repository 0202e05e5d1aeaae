R06: hub density and the hub entry
==================================

R05 left 7,063 tracks of overflow at global route, in the west part of the
corridor between the two fences. We took the current netlist through
floorplan, placement, clock tree and global route (4 threads) with the
committed flow as a baseline, and then with changes to the hub region, the
placement density and the global route's layer adjustment. Every run started
from the same netlist, and every figure below is at global route with
propagated clocks unless the row says otherwise.

Cause
-----

The four link macros are 42 um tall and fill the central band of the
corridor from y = 87.0 to 129.0 um. They block M1 to M4, so a horizontal route
from the slice channels or the west band to the east must leave the band
before link macro 0 and pass above or below it, or climb to M6. Its way into
the corridor is the 14 um between the slice 1 macros and link macro 0
(x = 133.9 to 147.8 um). The placer fills that strip with hub cells at the
region's full density, and the scheduler's registers sit there (median at
x = 153, y = 125 um). In the baseline 2,996 of the 5,785 tracks of overflow
lie between the two fences from the corridor's west edge to link macro 1, and
M6 over the link macros (3,094) and M4 (951) carry most of the total.

Fix
---

During timing-driven placement a partial blockage holds the cells to half
density from the corridor's west edge to link macro 1, between the two
fences (x = 133.9 to 172.4 um, y = 75.1 to 140.9 um). The blockage is removed
again before detailed placement, because the detailed placer flags the taps
that lie under it. The box is derived in ``flow/place.tcl`` from the hub and
fence regions and the link macro of bank 1, so it follows the floorplan. The
hub region, its 0.7 fill and the placement density of 0.75 are unchanged.
The committed flow in ``build/pnr_hd_final`` gives the same placement DEF as
the trial and the same figures, and the floorplan, macro and threshold checks
pass on it (utilization at the first placement 52.01%, outline 1.597:1, SLVT
17.8%).

With it the overflow falls to a quarter, only 244 tracks of it in the box,
and the worst setup path at SS is no worse:

.. code-block:: text

   M4   1312000   480658   36.64%   2 / 0 / 338
   M6   1160608   428459   36.92%   2 / 0 / 622
   Total 8388250 2547761   30.37%   7 / 3 / 1449
   Tightest area (160.7, 165.3) (163.0, 167.6) um: 114% of what detailed routing can fill; 3.3% of the die is above 100%

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R05
     - baseline
     - hub entry at 50%
   * - WNS at SS after placement, ideal clocks
     - +69.7 ps
     - +44.7 ps
     - +38.1 ps
   * - overflow at global route (25% held back)
     - 7,063
     - 5,785
     - 1,449
   * - setup WNS at SS
     - -156.2 ps
     - -115.6 ps
     - -115.1 ps
   * - setup TNS at SS
     - -38.1 ns
     - -28.4 ns
     - -56.2 ns
   * - setup WNS at FF
     - +219.4 ps
     - +238.4 ps
     - +237.0 ps
   * - hold WNS at SS
     - -53.2 ps
     - +1.3 ps
     - -36.9 ps
   * - hold WNS at FF
     - -72.6 ps
     - -56.4 ps
     - -67.2 ps
   * - register clock latency at SS
     - 316 to 545 ps
     - 305 to 549 ps
     - 308 to 514 ps
   * - worst clock slew, tree stage
     - 114.5 ps
     - 102.0 ps
     - 103.4 ps
   * - clock pins over 60 ps, tree stage
     - 5,371
     - 4,343
     - 4,951
   * - standard cells after the tree, area without taps
     - 15,179 um2
     - 15,312 um2
     - 14,991 um2

R05 was made from an earlier placement and netlist, so the baseline column is
the one to compare with.

Other settings
--------------

.. list-table::
   :header-rows: 1

   * - setting
     - placed WNS ps
     - overflow
     - setup SS ps
     - hold SS / FF ps
   * - hub fill 0.6, density 0.65
     - +44.3
     - 2,315
     - -286.1
     - -18.4 / -53.1
   * - hub fill 0.65, density 0.7
     - +12.5
     - 2,348
     - -311.1
     - -37.3 / -75.4
   * - hub fill 0.55, density 0.6
     - +2.4
     - 7,074
     - -724.1
     - -73.0 / -139.0
   * - hub fill 0.6, density 0.65, no hub cells in the central band
     - +48.6
     - 13,784
     - -298.2
     - -36.2 / -40.1
   * - routability-driven placement
     - +41.9
     - 3,608
     - -124.7
     - -48.4 / -83.3
   * - routability-driven placement and hub entry at 50%
     - +56.8
     - 1,118
     - -162.6
     - -56.4 / -114.3
   * - baseline, M5 to M7 held back 15%
     - 
     - 1,261
     - -141.6
     - +1.0 / -56.2
   * - routability-driven, M5 to M7 held back 15%
     - 
     - 582
     - -105.1
     - -2.5 / -40.0
   * - hub entry at 50%, M5 to M7 held back 15%
     - 
     - 340
     - -115.5
     - -38.9 / -71.2

A lower hub density halves the overflow but spreads the hub, and its nets
and clock leaves grow longer. The worst paths then carry nets of 20 to 50 fF
on small drivers, from the configuration registers into the queue manager and
within the scheduler (with 180 ps of skew there), and setup at global route is
170 to 200 ps worse. At 0.55 the hub region spans 6% to 96% of the core
height and the overflow moves to the corridor's east side. Keeping hub cells
out of the central band took the queue manager away from the link macros'
pins, and the link address nets then missed by 298 ps. Routability-driven placement swells cells across the
whole hub and cost hold after the tree. Holding back less of M5 to M7 cuts
the reported overflow further, but it only measures against a looser
margin, so the global route keeps 25% on every layer.

Failed or not checked
---------------------

- Setup at SS at global route still misses by 115 ps. In the baseline and
  with the hub entry the worst path is clock skew, a launch clock of 505 and
  458 ps against a capture of 320 ps. With the hub entry that path runs from
  ``u_reader.a_valid`` to an address register of slice 0, no longer within the
  hub. The latest register clock moves from 443 ps (baseline) and 399 ps (hub
  entry) at the tree stage to 549 and 514 ps on the global routes. That gap of
  100 to 115 ps was about the same in every run, so it needs the clock tree
  or the clock routes to change rather than the placement.
- Setup TNS at SS is -56.2 ns against -28.4 ns in the baseline, although the
  WNS is the same.
- Hold at global route is not repaired. With the hub entry the hold WNS at SS
  is -36.9 ps against +1.3 ps in the baseline.
- The setup figures at global route moved by about 25 ps between runs that
  differed only in the global route's layer margins, so differences of that
  size are noise.
- Detailed routing was not run, so the DRC effect of the remaining overflow
  is not known.

CI's own flow at commit ``b24d115`` placed the design with this setting at
+38.1 ps (TNS 0) at SS with ideal clocks: grant loop +64.9 ps, link chase loop
+271.1 ps, data macro read +507.7 ps, SLVT 17.8% of 107,954 cells, and the
early sign-off check passed its sdc, constrained, exceptions and placement
checks. ``r06_place.png`` beside this record is that placement, reduced by
``make picture RUN_PICTURE=runs/r06_place.png``.
