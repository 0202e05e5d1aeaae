R10: memory views and pin stubs for the DRC deck, first whole run with the audit
===============================================================================

R10 is the flow of commit ``52a22d5`` (``make final gds``, 8 threads, about
14 minutes from the floorplan), with the whole ``signoff run`` recorded on its
layout (``-j 6 --record``, started from commit ``709faa8``, whose views were
rebuilt from this layout). The run ended with SIGNOFF PASS after 16,171 s:
29 checks passed, and ``frozen``, ``antenna``, ``levels``, ``faults`` and
``record`` (its first figures, written to ``runs/signoff.csv``) do not apply.
With ``patience = 6`` the audit finished in about four and a half hours.

Cause and fix
-------------

- M4 spacing (M4.S.2, 350 markers in R08 and R09). Each marker pair was a
  memory pin against the memory's own M4 supply bar on the same track. In the
  kit's views of both memories, each such bar starts 48 nm from the macro
  edge and each pin ends at 24 nm, so they stand 24 nm apart where the deck
  asks 40 nm between line ends. A lone macro of each kind, with no wire, shows
  the same edges. The flow now writes its own copies of the two views at the
  floorplan stage, with those bars starting at 72 nm (219 bars of
  ``fakeram_256x128``, 110 of ``fakeram7_256x32``), and makes the layout and
  the GDS from them. Pins, size and obstructions are the kit's. Sign-off's
  ``[[macro]]`` entries name the copies, so ``macros`` and ``lvs`` read the
  views that the layout was made with.
- M4 width (M4.W.5, 4 markers). The outputs ``rd_out[31:30]`` of the link
  macros drive nothing, and their bare 24 nm pins got no wire. Before
  detailed routing, each unused macro output now gets a 72 nm M4 stub along
  its track, out of the macro (8 stubs). The stubs are still in the final DEF
  after the ECO stage's reroute.
- GDS stream. The first stream with the copied views drew both memories
  empty. KLayout takes a relative LEF path from the DEF's folder, found no
  macro and made dummy cells with a warning only. ``flow/gds.py`` now gives the
  views by absolute path and fails when a placed macro is drawn empty or its
  view defines another macro. The new case ``tests/cases/checks/gds_views``
  shows that failure in ``make check-scripts-selftest``.

Layout figures
--------------

The placement moved with the new views, since the grid's connections to the
memories' bars moved.

.. list-table::
   :header-rows: 1

   * - figure (flow's own extraction)
     - R09
     - R10
   * - setup WNS at SS
     - +13.9 ps
     - +16.7 ps
   * - hold WNS at SS, FF
     - +26.5, +10.1 ps
     - +24.1, +10.0 ps
   * - overflow at global route (after the first pass)
     - 53 (33)
     - 45 (48)
   * - router markers
     - 0
     - 0
   * - grant loop, chase loop, data read, link read
     - +35.5, +228.4, +461.6, +263.3 ps
     - +46.3, +236.4, +457.9, +275.4 ps
   * - worst clock slew at SS, port registers from the mean
     - 56.6 ps, 21.7 ps
     - 65.4 ps, 18.5 ps
   * - SLVT share of the final cells
     - 14.0%
     - 19.2% (20,752 of 108,347)
   * - cells changed by the ECO stage
     - 2
     - 14
   * - instances: cells and macros, taps, decap cells, fillers
     - 108,268, 12,104, 109,200, 44,272
     - 108,367, 12,104, 109,220, 43,222

The worst clock slew is at the clock pin of
``u_buffer.g_chan[2].u_read_gate.u_icg``, whose leaf net also feeds a tree
buffer and another clock gate over 100 um apart (31 fF of wire). At TT, which
``clocks`` judges against 60 ps, a session of the flow with the TT libraries
read 58.2 ps there, and no clock pin over 60 ps. A trial that buffered clock
wires over 70 um after the tree (in a scratch copy of the clock tree stage)
lowered the SS figure only to 62.4 ps and moved the port registers to 87 ps
from the mean arrival, against 30 ps allowed, so it was not taken. A second
trial that let the tree builder place buffers at most 60 um apart
(``-distance_between_buffers 60``) added about 100 ps of latency and raised
the worst clock slew at SS to 75.6 ps on 47 pins over 60 ps (clock gates of
the configuration registers), with 65 tracks of overflow at global route, so
it was not taken either.

.. image:: r10_final.png

Sign-off summary
----------------

.. list-table::
   :header-rows: 1

   * - check
     - R09
     - R10
   * - slack, ``func`` setup at SS, TT, FF
     - +28.5, +225.1, +282.3 ps
     - +32.2, +207.1, +264.4 ps
   * - slack, hold at SS, TT, FF (both modes)
     - +26.2, +15.3, +4.7 ps
     - +23.8, +14.7, +8.0 ps
   * - slack, ``shift`` setup at SS
     - +6.37 ns
     - +6.45 ns
   * - electrical
     - pass, worst slew 0.253 ns at SS
     - pass (13 of 13), worst slew 0.252 ns at SS (``hold27393/Y``)
   * - ir
     - VDD 0.543%, VSS 0.746%
     - VDD 0.49% (3.45 mV), VSS 0.54% (3.81 mV)
   * - drc
     - M4.S.2 350, M4.W.5 4
     - pass, 3 of 3, on the 154 of 770 windows that the deck draws
   * - mutants
     - pass, survivor at entry 7 of bank 2's link write buffer
     - pass, survivor 97 at the same entry (row address)
   * - lvs, routing, parasitics, corners, macros, grid, gatesim, equiv
     - pass
     - pass
   * - sdc, exceptions, constrained, clocks
     - time-out at 180 minutes
     - pass (21, 3, 19 and 16 items); clock slew 32.6 ps, port registers
       within 21.3 ps of the mean, clock skew 35.9 ps
   * - power
     - 137.7 mW
     - 138.0 mW (103.8 mW of it the macros' estimate)

From ``build/signoff/eqs`` (report lines):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1556 s
   PASS  slack        36 of 36 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 2800 s
   PASS  drc          3 of 3 items passed, 5603 s
           note: the deck ran on 154 of the die's 770 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5761 s
   PASS  exceptions   3 of 3 items passed, 16166 s
   PASS  clocks       16 of 16 items passed, 16167 s
   PASS  constrained  19 of 19 items passed, 16167 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          21 of 21 items passed, 16171 s
   SIGNOFF PASS eqs: 29 passed; not applicable: frozen, antenna, levels, faults, record
           note: survivor 97 (control): rtl/eqs_qmgr.sv:407: bit 0 of a constant
           inverted in 'if (read_here) begin', in the logic of u_qmgr.lwb_row

Hold at FF reads +8.0 ps at sign-off against +10.0 ps in the flow, so the gap
between the two extractions is now 2.0 ps (5.4 ps in R09). The closing notes
of the sign-off command say that a flow which reads one SPEF for several
corners left fast-corner hold off by 6 ps. Here a session on R09's layout that
read the SPEF once for each corner gave the same slack at every corner as one
read for all, so that is not the cause of the gap.

Mutant 97 forces, in a read cycle of link bank 2, the load of a row address
in that bank's link write buffer. Reading the mutated netlist showed that it
is entry 7, whose row is loaded from entry 0 on a drain. A bench probe (a
bound module outside the repository) counted, over all 12 tests, at most 6
entries in the buffer of every bank, as the plan derives (section Link write
buffer), so entry 7 is never valid and the change cannot reach an output. The
same probe found that the ``buffer`` test holds entries in every bank across
up to 23 consecutive reads of that bank, with new writes arriving in read
cycles, and a copy of the RTL with the same change at entry 0 of bank 2 fails
that test. A thirteenth bench run is not possible, since the sign-off command
accepts at most 12.

Not checked or failed
---------------------

- ``drc`` judged 154 of the die's 770 windows, the sign-off command's draw.
  A second draw (``--only drc --seed 2``, 3,112 s) on the same GDS passed
  too. The other windows were not checked.
- ``clocks`` reads 32.6 ps of clock slew, where the flow's own session at TT
  reads 58.2 ps at a clock gate's clock pin; the flow's figure takes every
  clock pin, gates included.
- The run was made on the working tree of commit ``709faa8`` with the layout
  built by ``make``, not from a clean clone, so it is not the release run.
- Own scripts on this layout, each run alone with ``make``: four-state run,
  scan shift through all 16 chains of the final netlist (16,397 flip-flops),
  no 256x256 macro, floorplan, SLVT (19.2%), pin order (2,438 pins) and the
  view checks all passed.
