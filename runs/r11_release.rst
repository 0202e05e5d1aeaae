R11: release 1.0, ``make signoff`` from a clean clone
=====================================================

R11 is the release run of 1.0: ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh ``git clone`` of main at commit ``0e54d53``, with an empty ``build/``.
It synthesized the RTL, ran the flow from the floorplan to GDS (8 threads,
about 5 minutes on this machine, after under a minute of synthesis), built the hand-off views (SS and FF, one
corner a session), ran the project's own steps on the final layout and then
the whole ``signoff run signoff/eqs.toml -j 4 --record``. It started at
22:05 UTC and ended at 00:35 UTC; the sign-off run took 8,535 s, against 16,171 s for
R10's on the machine of that time.

It ended with **SIGNOFF PASS**: 28 checks passed, and ``lock``, ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` do not apply (``record``
wrote its 17 figures to ``runs/signoff.csv``). All eight steps of
``make signoff`` passed. The figures that it recorded are those of R10 to the
last digit, so the committed ``runs/signoff.csv`` did not change.

The same layout as R10
----------------------

The clean clone rebuilt R10's layout bit for bit: the final DEF, the final
netlist and the GDS have the same MD5 sums as those of R10's build.

.. list-table::
   :header-rows: 1

   * - file
     - MD5 (R10 and R11)
   * - ``build/pnr/6_final.def``
     - ``8a70258506b49fde0f1413ec3ceda88c``
   * - ``build/pnr/6_final.v``
     - ``91d6cf3c51792452c4cdd4f512935b62``
   * - ``build/pnr/6_final.gds``
     - ``3a3577ee0af943cd44b623e519d46a26``

So the layout figures of R10 (its record, section Layout figures) and its
picture (``r10_final.png``, and ``r10_final_small.png`` in the README) are
those of the release, and the extra DRC draws below, run on a copy of the
clone's GDS, judge the released layout.

.. image:: r10_final.png

Own steps
---------

All seven steps before the sign-off run passed (``make signoff`` prints
``8 passed, 0 failed``, the sign-off run being the eighth):

- ``fourstate``: seeds 1 to 3, no unknown control output in 398 ``clk`` and
  42 ``pclk`` cycles after the resets took effect.
- ``scan-sim-final``: 16 chains, 16,397 flip-flops, 256 bits through each
  chain of the final netlist in 1,345 shifts.
- ``check-no-256x256-final``: no ``fakeram7_256x256`` in the synthesized
  netlist or the final DEF.
- ``check-floorplan``: 52.01% at first placement, outline 1.597:1,
  2,438 signal pins, 16 scan chains, longest 1,089.
- ``check-vt-final``: 108,347 standard cells, SLVT 20,752 (19.2%).
- ``check-pin-order``: the 2,438 signal pins of the final DEF match the
  committed pin order, and ``thru_out[i]`` stands at the x of ``thru_in[i]``
  for all 576 bits.
- ``check-views``: 4,758 port budgets of each Liberty model agree with the
  block's own timing within 2.00 ps (largest differences: SS 1.14 ps late
  at ``eg_data[42]``, FF 0.58 ps late at ``eg_data[208]``; inputs 0.01 ps);
  LEF outline 345.006 x 216.000 um with 2,440 pins (2 supplies), obstructed
  whole on M1 to M8; the GDS has the same 2,440 named pins.

Sign-off
--------

From the clone's ``build/signoff/eqs`` (report lines):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 8 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  crossings    8 of 8 items passed, 202 s
   PASS  lvs          7 of 7 items passed, 427 s
   PASS  coverage     3 of 3 items passed, 604 s
   PASS  equiv        6 of 6 items passed, 752 s
   PASS  parasitics   3 of 3 items passed, 1049 s
   PASS  electrical   13 of 13 items passed, 1049 s
   PASS  slack        36 of 36 items passed, 1053 s
   PASS  corners      11 of 11 items passed, 1053 s
   PASS  macros       11 of 11 items passed, 1520 s
   PASS  bench        16 of 16 items passed, 1773 s
   PASS  rtl          6 of 6 items passed, 1857 s
   PASS  power        4 of 4 items passed, 2290 s
   PASS  ir           2 of 2 items passed, 2976 s
   PASS  routing      5 of 5 items passed, 3133 s
   PASS  gatesim      24 of 24 items passed, 3854 s
   PASS  drc          3 of 3 items passed, 5343 s
           note: the deck ran on 154 of the die's 770 windows; --seed draws others
           note: 179266 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5601 s
           note: survivor 97 (control): rtl/eqs_qmgr.sv:407: bit 0 of a constant inverted in 'if (read_here) begin', in the logic of u_qmgr.lwb_row
   PASS  clocks       16 of 16 items passed, 8532 s
   PASS  constrained  19 of 19 items passed, 8533 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  exceptions   3 of 3 items passed, 8533 s
   PASS  sdc          21 of 21 items passed, 8535 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eqs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   8 passed, 0 failed

The figures in the run's ``report.json`` (setup, hold, clocks, electrical,
power and IR) are those of R10:

.. list-table::
   :header-rows: 1

   * - figure
     - R11
   * - ``func`` setup at SS, TT, FF
     - +32.2, +207.1, +264.4 ps
   * - hold at SS, TT, FF (both modes)
     - +23.8, +14.7, +8.0 ps
   * - ``shift`` setup at SS
     - +6.45 ns
   * - worst slew at SS, capacitance at SS
     - 0.252 ns (``hold27393/Y``, limit 0.32), 12.46 fF (limit 23.04)
   * - clock slew, skew, latency at SS, port registers from the mean
     - 32.6 ps, 35.9 ps, 306 ps, 21.3 ps
   * - static IR drop
     - VDD 0.49% (3.45 mV at ``clkbuf_leaf_370_clk``), VSS 0.54%
       (3.81 mV at ``_107029_``)
   * - power at TT on the ``workload`` test
     - 138.0 mW (macros 103.8 mW, estimate)
   * - wire length, vias
     - 1,386,008 um, 1,287,771
   * - coverage, mutants
     - 99.6% lines, 99.0% branches; 100% and 95% (survivor 97)

The ``lock`` line of the clone's report is left out above; it says why
nothing was compared (see the last section).

The ``--release`` run
---------------------

After the release run, ``signoff run signoff/eqs.toml --release -j 4 --out
build/signoff/release`` ran in the working repository on a copy of the
clone's build (synthesis, layout and views of the release), with the
configuration, constraints, RTL, bench and committed views of ``0e54d53``
(the commits after it change only documents). It took 8,496 s and ended
with **SIGNOFF PASS** under the release bars (``report.json``: ``release``
true): 30 checks passed, and ``frozen``, ``antenna``, ``levels`` and
``faults`` do not apply. ``lock`` passed here (2 of 2), and ``record``
compared the 17 measured figures with ``runs/signoff.csv`` and passed
(19 of 19). The one row in ``signoff/pending``, global route overflow, is
the project's own and is not judged by the sign-off command; it stays open.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 6 s
   PASS  drc          3 of 3 items passed, 4999 s
   PASS  mutants      2 of 2 items passed, 5178 s
   PASS  sdc          21 of 21 items passed, 8496 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS eqs: 30 passed; not applicable: frozen, antenna, levels, faults

Extra DRC draws
---------------

The sign-off command's ``drc`` draws 154 of the die's 770 windows. Eight more
draws ran on a copy of the clone's GDS, seeds 3 to 6 two at a time beside
the release run's audit and seeds 7 to 10 one at a time beside the
``--release`` run below, each with its own output folder
(``signoff run signoff/eqs.toml --only drc --seed N -j 4 --out
build/signoff/drcN``). With R10's draw of ``--seed 2`` on the same layout,
ten draws have now passed:

.. list-table::
   :header-rows: 1

   * - draw
     - run
     - result
     - markers in rules that the check does not judge
   * - the run's own
     - R10, R11
     - PASS, 3 of 3
     - 179,266 in 14 rules
   * - ``--seed 2``
     - R10
     - PASS, 3 of 3 (3,112 s)
     - 
   * - ``--seed 3``
     - R11
     - PASS, 3 of 3 (1,598 s)
     - 179,330 in 14 rules
   * - ``--seed 4``
     - R11
     - PASS, 3 of 3 (1,656 s)
     - 180,845 in 14 rules
   * - ``--seed 5``
     - R11
     - PASS, 3 of 3 (1,642 s)
     - 180,961 in 13 rules
   * - ``--seed 6``
     - R11
     - PASS, 3 of 3 (1,611 s)
     - 178,960 in 14 rules
   * - ``--seed 7``
     - R11
     - PASS, 3 of 3 (1,687 s)
     - 180,759 in 14 rules
   * - ``--seed 8``
     - R11
     - PASS, 3 of 3 (1,660 s)
     - 183,552 in 14 rules
   * - ``--seed 9``
     - R11
     - PASS, 3 of 3 (1,594 s)
     - 183,136 in 14 rules
   * - ``--seed 10``
     - R11
     - PASS, 3 of 3 (1,520 s)
     - 180,399 in 14 rules

Each draw judges 154 windows, so the ten make 1,540 window judgements over
the die's 770 windows. The draws overlap, and the number of distinct windows
that they judged was not counted, so some windows may still be unchecked.

Not checked or failed
---------------------

- ``lock`` does not apply in the clone: the locked limits are read from the
  project's copy, and the check that compares that copy with its source
  needs the source beside the repository, which a clean clone does not
  have. In the working repository ``signoff lock`` gives LOCK PASS on the
  same copy (commit ``0e54d53``).
- DRC judged the windows of the ten draws named above; windows that no draw
  took were not checked, and their number is not known.
- One own item stays open in ``signoff/pending``: global route ends with 45
  tracks of overflow before detailed routing, which ends with no router
  marker (run R10). The ``--release`` run above does not judge it.
- The ``--release`` run was made in the working repository on a copy of the
  clone's build, not in the clean clone itself.
- Hold at FF is +8.0 ps at sign-off, a thin margin: a block's hold can read
  a few picoseconds worse in the chip's flat timing.
- The flow's own session at TT reads 58.2 ps of clock slew at one clock
  gate's clock pin (R10's record), where sign-off's ``clocks`` reads 32.6 ps;
  the limit is 60 ps.
- The layout uses the flow's own copies of the two memories' LEF views (M4
  supply bars 24 nm further from the pins), so the memories' own layouts,
  supplied at assembly, must keep that clearance.
- ``check-views`` holds the models within 2 ps of the block's own timing,
  derived in the integration notes (section Checks of the views) as twice
  the largest difference when the check was written; the released layout's
  largest, 1.14 ps at SS, is more than half of that tolerance.
- Mutant 97 survives (control draw, 19 of 20 caught): entry 7 of bank 2's
  link write buffer, which the buffer never reaches (R10's record).
- The macros' timing is typical only and their power is the specification's
  figure, so paths through them, the power and the IR drop are estimates.
