R18: eqs, layout of the repaired RTL and ``make signoff`` from a clean clone
============================================================================

R18 is the new layout and sign-off of the level ``eqs`` after the five RTL
repairs (occupancy after a ``PRIO`` change, ``in_stop`` timing, one VL claim
per VL, the next packet on another VL, the APB read word across a core
reset). ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh ``git clone``
of main at commit ``e4428d7``, with an empty ``build/``, from 15:10 UTC. It
synthesized the RTL, ran the flow from the floorplan to GDS (8 threads,
about 5 minutes), built the hand-off views (SS and FF, one corner a
session), ran the project's own steps on the final layout and started the
whole ``signoff run signoff/eqs.toml -j 4 --record``.

That first whole run was killed by the kernel's out-of-memory killer after
about 25 minutes (``make[1]: *** [Makefile:45: signoff-run] Killed``), while
a second sign-off run with a subset of the checks, a mutation run of
``eqs32`` and two layout runs shared the machine. The seven own steps before
it had passed. ``make signoff-run SIGNOFF_FLAGS=--record`` then ran again in
the same clone, from 15:40 UTC, with only layout and simulation jobs beside
it.

Layout
------

The flow settings differ from release 1.1's in one place: the hub region is
sized for a fill of 0.65 instead of 0.70 (``flow/levels/eqs.tcl``). With
0.70 the repaired netlist, whose scheduler is about 5,000 instances larger
(per-VL claim ranking and the next packet's credit compare), ended global
route with 118 tracks of overflow spread over the hub, above the 100 from
which detailed routing starts; with 0.65 it ended with 40 at the same setup
slack. Both were run on the same synthesized netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R11)
     - R18
   * - instances at synthesis
     - 86,848
     - 90,718
   * - die (um)
     - 345.006 x 216.000 (74,521 um2, 1.597:1)
     - 346.518 x 218.160 (75,596 um2, 1.588:1)
   * - utilization at first placement
     - 52.01%
     - 52.01%
   * - hub cells placed, final
     - 64,628, 67,351
     - 69,862, 72,810
   * - global route overflow (first pass)
     - 45 (48)
     - 40 (51)
   * - router markers
     - 0
     - 0
   * - flow's routed setup SS, hold FF (ps)
     - +16.7, +10.0
     - +24.3, +6.2
   * - flow's routed grant loop, chase loop, data read, link read (ps)
     - +46.3, +236.4, +457.9, not recorded
     - +47.2, +270.6, +427.4, +311.1
   * - final instances
     - 272,913
     - 288,543
   * - SLVT share of the final cells
     - 19.2%
     - 22.0% (25,116 of 114,077)

The flow's hold at FF fell from +10.0 ps after detailed routing to +6.2 ps
after the ECO stage's decap fill and last detailed route; the ECO stage
repairs hold with the 10 ps margin before that route, not after it.

.. image:: r18_final.png

Own steps
---------

All seven steps before the sign-off run passed:

- ``fourstate``: seeds 1 to 3, no unknown control output in 398 ``clk`` and
  42 ``pclk`` cycles after the resets took effect.
- ``scan-sim-final``: 16 chains, 16,565 flip-flops, 256 bits through each
  chain of the final netlist in 1,356 shifts.
- ``check-no-256x256-final``: no ``fakeram7_256x256`` in the synthesized
  netlist or the final DEF.
- ``check-floorplan``: 52.01% at first placement, outline 1.588:1, 2,438
  signal pins, 16 scan chains, longest 1,100.
- ``check-vt-final``: 114,077 standard cells, SLVT 25,116 (22.0%).
- ``check-pin-order``: the 2,438 signal pins of the final DEF match the
  committed pin order, and ``thru_out[i]`` stands at the x of ``thru_in[i]``
  for all 576 bits.
- ``check-views``: 4,758 port budgets per corner within 2 ps; largest
  differences at SS 0.15 ps on an input (``in_sb[5]`` setup) and 1.12 ps on
  an output (``eg_data[88]`` late), at FF 0.48 ps (``in_sb[1]`` setup) and
  0.62 ps (``eg_data[412]`` late); the LEF and the GDS carry 2,440 pins.

The working repository's build at commits ``e4428d7`` and ``a9a2895`` (the
second placement for ``eqs32``, which ``eqs`` does not use) has the clone's
files byte for byte: synthesized netlist ``e1272a2d...``, final DEF
``05c78649...``, final netlist ``9740b93a...``, GDS ``33428930...``.

Sign-off run
------------

At the time of this record the second run had passed 22 checks, in this
order of ending: ``rebuilt``, ``size``, ``placement``, ``structure``,
``design``, ``grid``, ``lvs``, ``crossings``, ``equiv``, ``rtl``,
``macros``, ``bench`` (16 of 16 items), ``coverage``, ``electrical`` (13 of
13), ``parasitics``, ``slack`` (36 of 36), ``corners``, ``power``, ``ir``,
``routing``, ``gatesim`` (24 of 24), ``drc`` (3 of 3) and ``mutants`` (2 of
2), with ``lock``, ``frozen`` and ``antenna`` not applying. The audit of the
constraints in ``func`` and ``shift`` at SS was in its second pass over the
port bits (1,152 of 2,381 after about two hours), so ``sdc``,
``exceptions``, ``constrained``, ``clocks`` and ``goals`` had not ended and
the run's verdict and figures were not yet written.

::

  PASS  slack        36 of 36 items passed, 1702 s
  PASS  ir           2 of 2 items passed, 2253 s
  PASS  gatesim      24 of 24 items passed, 3415 s
  PASS  drc          3 of 3 items passed, 5393 s
  PASS  mutants      2 of 2 items passed, 5872 s
          note: survivor 0 (all): rtl/eqs_sched.sv:562: bit 1 of 'block_win[q] ? blocked_onehot[q] : 16'd0' stuck at 1 ...
          note: survivor 97 (control): rtl/eqs_qmgr.sv:407: bit 0 of a constant inverted in 'if (read_here) begin' ...

Survivor 0 is a bit of queue 21's term in the claim offer of its block of
eight. At 24 queues that block (queues 16 to 23) is the top one, which loses
every class tie to a lower block, and the false offer carries class 0, so it
never beats a real one: no input can show this mutant at 24 queues. The same
kind of bit in a lower block at 32 queues is caught by the ``credit`` run.
Survivor 97 is the unreachable entry 7 of a link write buffer, as before.

Outcome
-------

The stop of the session ended this second run in its audit, about 60% of
the way through the second pass, so it gave no verdict and wrote no figures.
The sign-off of this layout is run R20 (``runs/r20_eqs_signoff.rst``):
``make signoff`` from a clean clone of ``ae14f31``, whose build is this
run's byte for byte, ended with SIGNOFF PASS and recorded its figures.
