R09: routed ECO stage, decap fill, second whole sign-off run
===========================================================

R09 is the flow of commit ``a621323`` (``make final gds``, 8 threads, about 12
minutes from the floorplan), with the whole ``signoff run`` recorded on its
layout (``-j 6 --record``, 13,888 s, verdict SIGNOFF FAIL). ``electrical``
and ``record`` failed only on pending rows that this run made stale, and
those rows are removed. ``runs/signoff.csv`` holds its figures. The views of
commit ``b838730`` were built from the same layout.

The flow run again from the floorplan at the next commit, whose only flow
change moves the router marker count into a shared procedure, gave the same
final DEF byte for byte.

Cause and fix
-------------

- Slew. Sign-off read 0.375 ns at ``rebuffer257/A`` where the flow read
  186 ps. The pin lies on the scan enable tree, and the constraints hold
  ``scan_en`` at 0 by case analysis, so the timer gave the whole tree no slew
  and no repair saw it. Sign-off checks slew on it in both modes. Every
  electrical repair now frees ``scan_en`` and ``test_mode`` for the call and
  keeps 20% of the slew and load limits in hand. Worst slew at sign-off is now
  0.253 ns (``hold26437/Y``, SS).
- Port buffers. The setup repair at placement rebuilt the logic behind
  ``fc_credit_blocks[0]`` and ``[4]`` and took their buffers away. Placement
  now marks all 2,383 port buffers and their port nets dont_touch. Sign-off
  finds no port without a buffer.
- Hold margin. The routed repair ran with a hold margin of 0 and sign-off read
  +1.5 ps at FF. The margin is now 10 ps at global route and in the routed
  repair. Sign-off reads +4.7 ps at FF, on the input path from ``in_data[439]``,
  where the flow reads +10.1 ps. The gap between the two extractions is 5.4 ps
  on that path, more than the 1.6 ps of R08.
- Instance count. Fill used only one- and two-site fillers, 1.04 million of
  them. The new stage ``5_3_eco`` repairs on the extracted routed layout,
  legalizes only new and resized cells, fills the rows with decap cells
  (widest first, up to 22 sites) and fillers for the odd gaps, and routes once
  more, so the router draws around the decap cells' M1. The router ended with
  no marker. The layout has 273,844 instances, against 1.15 million in R08.
  The ECO itself resized 2 cells. A hold repair in the same stage padded 2,407
  endpoints that already met the margin, so it was taken out.

Instances
---------

.. list-table::
   :header-rows: 1

   * - kind
     - R08
     - R09
   * - logic, clock tree, repair buffers, macros
     - 108,720
     - 108,268
   * - taps
     - 12,104
     - 12,104
   * - decap cells
     - 0
     - 109,200
   * - fillers
     - about 1,030,000
     - 44,272
   * - all
     - 1.15 million
     - 273,844

Sign-off summary
----------------

.. list-table::
   :header-rows: 1

   * - check
     - R08
     - R09
   * - slack, ``func`` setup at SS, TT, FF
     - +23.6, +208.0, +266.7 ps
     - +28.5, +225.1, +282.3 ps
   * - slack, hold at SS, TT, FF
     - +16.9, +8.6, +1.5 ps
     - +26.2, +15.3, +4.7 ps
   * - electrical
     - fail: 2 slew pins, 2 ports without buffer
     - pass (all 13 items), worst slew 0.253 ns at SS
   * - ir
     - pass, VDD 0.436%
     - pass, VDD 0.543% (3.8 mV), VSS 0.746% (5.22 mV)
   * - power
     - 137.75 mW
     - 137.71 mW
   * - drc
     - M4.S.2 350, M4.W.5 4
     - unchanged, M4.S.2 350, M4.W.5 4 (open)
   * - sdc, exceptions, constrained, clocks
     - time-out at 60 minutes
     - time-out at 180 minutes (open)
   * - lvs, routing, parasitics, corners, goals (7 of 7, die area among them)
     - pass
     - pass
   * - all other checks
     - pass or not applicable
     - pass or not applicable

The DRC ended 5,723 s into the run (6,467 s in R08), and the parasitics were
ready at 1,906 s (4,143 s in R08).

From ``build/signoff/eqs`` (report lines):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1912 s
   PASS  ir           2 of 2 items passed, 2935 s
   OPEN  drc          3 of 5 items passed, 5723 s
           fail rule/M4.S.2: 350 of 'Min. horizontal spacing between M4 : 40nm' at (189.10, 87.08) in eqs_top, ...
   OPEN  sdc          0 of 1 items passed, 13888 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out)
   figures: ... setup_slack_ns=0.028489 hold_slack_ns=0.004734

The audit
---------

The audit behind ``sdc``, ``exceptions``, ``constrained`` and ``clocks`` searches
paths from every port bit, once before the exceptions are applied and once
after. At about 3.5 s a search on this netlist, its first pass had covered
2,381 bits in 138 minutes when the time-out ended it. Fill is not in the
timing netlist, so fewer fillers did not shorten it. The whole audit needs
about five hours, so ``patience`` is now 6 (six hours for each tool), and
these four checks stay open until a run gives it that time.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - figure (flow's own extraction)
     - R08
     - R09
   * - setup WNS at SS
     - +4.8 ps
     - +13.9 ps
   * - hold WNS at SS, FF
     - +20.2, +3.1 ps
     - +26.5, +10.1 ps
   * - overflow at global route
     - 74
     - 53
   * - router markers
     - 0
     - 0
   * - grant loop, chase loop, data read, link read
     - +14.3, +242.9, +469.6, +260.2 ps
     - +35.5, +228.4, +461.6, +263.3 ps
   * - worst clock slew at SS, port registers from the mean
     - 57.7 ps, 26.4 ps
     - 56.6 ps, 21.7 ps
   * - SLVT share of the final cells
     - 9.8%
     - 14.0% (15,138 of 108,248)

.. image:: r09_final.png

Not checked or failed
---------------------

- ``drc``: M4.S.2 and M4.W.5 are unchanged, since nothing in R09 touched
  them. Reading every marker against the DEF and the macro views after the
  run showed their cause. Each M4.S.2 pair is a memory pin against the
  memory's own M4 supply bar on the same track, 24 nm apart where the deck
  asks 40 nm. They are at the data macros too (141 of 175 pairs), not only at
  the link macros. 67 pins of the 256x128 and 19 of the 256x32 are so placed,
  and a DEF with one lone macro of each and no wire gives 172 such edges in
  the kit's own deck. No routing change can remove them. M4.W.5 is at
  ``rd_out[30]`` and ``rd_out[31]`` of link macro 3, unused outputs whose bare
  24 nm pins get no wire. In a trial route, an outward M4 stub of 72 nm on
  each unused macro output cleared it, but that is not yet in the flow.
- A trial change of ``flow/gds.py`` that left the macro views out of the list
  of LEF files streamed empty macros with only a KLayout warning, and the
  script passed. It does not yet fail on that warning.
- ``sdc``, ``exceptions``, ``constrained`` and ``clocks`` were not judged.
  The clock slew and port register figures above are the flow's own.
- The own scripts of ``make signoff`` were not run on this layout as one
  ``make signoff``. Each was run on it alone and passed: the scan shift
  through all 16 chains of the final netlist, no 256x256 macro, the SLVT
  check (14.0%), the pin order check and the view checks. The four-state run
  is on the RTL and passed in CI.
