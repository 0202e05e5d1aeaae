R08: first whole sign-off run
=============================

R08 is R07's flow with a buffer on every port, rebuilt from commit
``7d4976e`` (``make final gds``, 8 threads, about 10 minutes), and the first
whole ``signoff run`` on the routed and filled layout, in both modes and at
every corner (``-j 4``, 9,621 s; verdict SIGNOFF FAIL, with every failed check in ``signoff/pending``; power 137.75 mW). The project's own scripts ran on the same
layout.

Cause and fix
-------------

A whole run on R07's layout, stopped before its DRC had ended, failed two
checks that R08 was made for.

- ``structure`` found 50 unread inputs: APB write data bits 31:16 and ingress
  sideband bits 63:30. The interface note ignores both (no register has a
  field above bit 15, and the sideband format leaves bits 63:30 unused), so
  they are listed under ``[[allow]]`` with that reason. The RTL is unchanged.
- ``electrical`` found 87 ports that met logic with no buffer between, the
  APB inputs among them. Placement now buffers every port before its first
  repair. Routed setup slack at SS fell from +17.0 to +4.8 ps by the flow's
  own extraction, and hold stayed met.

Sign-off summary
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, bench, coverage, equiv, rtl, crossings
     - pass (structure with 53 listed unread inputs)
   * - gatesim
     - pass, 24 of 24, synthesized and final netlist
   * - placement, macros, grid, parasitics, corners
     - pass
   * - power, ir
     - pass; estimates, since the macros' power is the specification's figure
   * - slack
     - pass, 36 of 36: ``func`` setup +23.6 ps at SS, +208.0 at TT, +266.7 at FF;
       hold +16.9, +8.6 and +1.5 ps; ``shift`` setup +6.5 ns, hold as in ``func``
   * - lvs
     - pass, metal and vias traced to every pin; the macros are black boxes
   * - electrical
     - fail, 10 of 13: two pins over the slew limit at SS in both modes, two
       ports without a buffer
   * - drc
     - fail, 3 of 5: M4.S.2 (350 markers) and M4.W.5 (4), in 154 of the
       die's 770 windows; 181,218 markers in 14 rules that stock blocks break
       too are not judged
   * - antenna, frozen, rebuilt
     - not applicable (no antenna rules in the kit, nothing frozen or listed)
   * - mutants
     - pass, 30 of 30 and 19 of 20 in control (survivor 97 as before)
   * - sdc, exceptions, constrained, clocks
     - error: the audit of ``func`` at SS did not finish within the 60 minute
       time-out (8,442 s into the run); ``patience = 3`` is set for the next
       run
   * - routing, goals
     - pass (routing 5 of 5, no opens, shorts or markers; goals 5 of 5)
   * - faults, levels
     - not applicable (no fault listed, no hardened block)
   * - record
     - error: ``runs/signoff.csv`` has no row yet

From ``build/signoff/eqs`` (report lines):

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 4143 s
           fail slew/func/SS: 2 pins over; worst rebuffer257/A 0.3748 ns (at most 0.32), rebuffer17033/A 0.3458 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: fc_credit_blocks[0], fc_credit_blocks[4]
   PASS  slack        36 of 36 items passed, 4148 s
   PASS  ir           2 of 2 items passed, 4852 s
   FAIL  drc          3 of 5 items passed, 6467 s
           fail rule/M4.S.2: 350 of 'Min. horizontal spacing between M4 : 40nm' at (189.10, 87.08) in eqs_top, (189.13, 87.08) in eqs_top, (205.41, 98.17) in eqs_top and 347 more; stock blocks have none
           fail rule/M4.W.5: 4 of 'Min. horizontal width of M4 : 44nm' at (205.36, 103.45) in eqs_top, (205.39, 103.45) in eqs_top, (205.39, 102.92) in eqs_top and 1 more; stock blocks have none

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - four-state reset run, three seeds
     - pass, no unknown control output in 398 ``clk`` and 42 ``pclk`` cycles
   * - scan shift through every chain of the final netlist
     - pass, 16 chains, 16,397 flip-flops, 256 bits through each
   * - no 256x256 macro, synthesized netlist and final DEF
     - pass
   * - floorplan and scan targets on the placed DEF
     - pass, 52.01% at first placement, 1.597:1, 16 chains
   * - SLVT share of the final DEF
     - pass, 9.8% of 108,720 cells

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - R07
     - R08
   * - setup WNS at SS, flow's extraction
     - +17.0 ps
     - +4.8 ps
   * - hold WNS at SS, FF, flow's extraction
     - +22.8, +5.2 ps
     - +20.2, +3.1 ps
   * - overflow at global route
     - 58
     - 74
   * - router markers
     - 0
     - 0
   * - grant loop, chase loop, data read, link read (routed)
     - +29.1, +238.2, +459.7, +272.0 ps
     - +14.3, +242.9, +469.6, +260.2 ps
   * - hub cells and area after routing
     - 67,535, 9,188 um2
     - 67,021, 9,269 um2
   * - wire on M2 to M7, vias
     - 1,375 mm, 1.27 M
     - 1,397 mm, 1.30 M

The die is 345.006 x 216.000 um (74,521 um2, 1.597:1) around a core of
340.686 x 211.680 um, from the 52% starting utilization at 1.6:1.

Not checked or failed
---------------------

- The ``electrical`` and ``drc`` misses stand in ``signoff/pending``. The
  slew and port buffer items need an ECO stage on the routed database, which
  does not exist yet. The DRC markers sit where router wires end at the link
  macros' M4 pins, and need the deck's M4 spacing and width at those pins.
- DRC ran on a fifth of the die's windows, as the command draws them.
- The audit behind ``sdc``, ``exceptions``, ``constrained`` and ``clocks`` ran
  out of time on the routed layout, whose 1.15 million instances are mostly
  one-site fillers. Those four checks were not judged on this layout. The
  ``sdc`` check passed on the placed DEF in CI's early run.
- The macros' timing views are typical only, so paths through them are
  estimates, and power and IR drop count the macros at the specification's
  figures.
- The scan shift ran on the final netlist in the simulator without delays.
