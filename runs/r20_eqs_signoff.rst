R20: eqs, ``make signoff`` of the repaired RTL from a clean clone
================================================================

R20 is the whole sign-off of the level ``eqs`` after the five RTL repairs:
``make signoff SIGNOFF_FLAGS=--record`` in a fresh ``git clone`` of main at
commit ``ae14f31``, with an empty ``build/``, from 19:23 UTC. It synthesized
the RTL at 24 queues, ran the flow from the floorplan to GDS (8 threads,
about 5 minutes), built the hand-off views (SS and FF, one corner a
session), ran the project's own steps on the final layout and then the whole
``signoff run signoff/eqs.toml -j 4 --record``, which started at about
19:30 UTC and took 11,827 s. Beside it ran two partial sign-off runs of
``eqs32`` (the first killed by the kernel's out-of-memory killer, which
spared the whole run's processes, the second stopped in its audit), the
rebuild of ``eqs32`` in another clone and two DRC draws (below).

It ended with **SIGNOFF PASS**: 28 checks passed, and ``lock`` (no source of
the locked limits beside a clean clone), ``frozen``, ``antenna``, ``levels``,
``faults`` and ``record`` (18 figures written to ``runs/signoff.csv``, not
compared) do not apply. All eight steps of ``make signoff`` passed
(``8 passed, 0 failed``).

The clone's files are R18's byte for byte: synthesized netlist
``e1272a2d...``, final DEF ``05c78649...``, final netlist ``9740b93a...``,
GDS ``33428930...``, and its layout picture equals ``r18_final.png``
(``a8c3c14f...``). R18's layout figures and picture are therefore this run's;
commits ``e4428d7`` to ``ae14f31`` change documents, run records, the views
and settings of ``eqs32`` and the second placement, which ``eqs`` does not
use. R18's own sign-off run, started at ``e4428d7``, was ended by the stop
of its session in the audit and gave no verdict.

.. image:: r18_final.png

Excerpt of the run's output::

  PASS  slack        36 of 36 items passed, 1827 s
  PASS  ir           2 of 2 items passed, 2363 s
  PASS  gatesim      24 of 24 items passed, 3835 s
  PASS  drc          3 of 3 items passed, 5631 s
          note: the deck ran on 154 of the die's 770 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 6055 s
          note: survivor 0 (all): rtl/eqs_sched.sv:562: bit 1 of 'block_win[q] ? blocked_onehot[q] : 16'd0' stuck at 1 ...
          note: survivor 97 (control): rtl/eqs_qmgr.sv:407: bit 0 of a constant inverted in 'if (read_here) begin' ...
  PASS  exceptions   3 of 3 items passed, 11815 s
  PASS  clocks       16 of 16 items passed, 11816 s
  PASS  constrained  19 of 19 items passed, 11816 s
  PASS  sdc          21 of 21 items passed, 11827 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS eqs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  8 passed, 0 failed

Sign-off figures
----------------

From the run's ``report.json``, against release 1.1's layout of ``eqs``
(R11, the RTL before the repairs).

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R20
   * - setup slack in ``func``, SS / TT / FF
     - +32.2 / +207.1 / +264.4 ps
     - +36.4 / +155.0 / +209.6 ps
   * - setup slack in ``shift``, SS
     - +6.45 ns
     - +6.43 ns
   * - hold slack, SS / TT / FF (both modes)
     - +23.8 / +14.7 / +8.0 ps
     - +18.9 / +14.1 / +5.6 ps
   * - worst slew (limit 0.32 ns at SS)
     - 0.252 ns
     - 0.257 ns (``load_slew40249/Y``)
   * - clock-pin slew at TT (limit 60 ps)
     - 32.6 ps
     - 27.8 ps, 0 of 16,565 pins over
   * - port registers from the mean clock arrival, SS (limit 55.6 ps)
     - 21.3 ps
     - 16.5 ps (``u_reader.egress_data_q[127]``), 0 of 2,306 over
   * - clock skew, latency at SS
     - 35.9 ps, 306 ps
     - 36.9 ps, 312 ps
   * - static IR drop, VDD / VSS (limit 2.5%)
     - 0.49% / 0.54%
     - 0.59% (4.16 mV) / 0.56% (3.95 mV)
   * - power at TT, ``workload``
     - 138.0 mW
     - 138.5 mW
   * - DRC
     - 3 of 3, 154 of 770 windows
     - 3 of 3, 154 of 770 windows, 0 judged markers
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 
     - 99.6% (810 of 813), 99.1% (318 of 321)
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - timed endpoints, exceptions
     - 73,124, 18
     - 73,796, 18 (280 endpoints excepted)
   * - wire length, vias
     - 1,386,008 um
     - 1,437,048 um, 1,352,355 vias; 0 opens, shorts or rule markers
   * - synthesized cells (sign-off's count)
     - 86,828
     - 90,698

The worst setup path at SS, +36.4 ps, runs from a rate register of queue 8
into its token bucket (``u_regs.g_queue[8].u_rate.q[0]`` to
``u_shaper.g_queue[8].tokens[24]``); the grant loop, the worst path of R11,
is no longer the worst. At TT and FF the worst is ``in_sb[4]`` into
``u_writer.in_stop[7]``, the input's port budget into the repaired
``in_stop`` logic. The worst hold path, +5.6 ps at FF, runs from the write
register of channel 0 into the data input of a buffer macro
(``u_buffer.g_chan[0].write_q[108]`` to bank 3, slice 0, ``wd_in[108]``);
at SS and TT the worst hold paths are scan shift paths (``SI`` pins).

Power of the ``workload`` test at TT, as sign-off counts it:

.. list-table::
   :header-rows: 1

   * - part
     - R11
     - R20
   * - logic (clock, sequential, combinational)
     - 34.2 mW
     - 34.8 mW (7.6, 16.6, 10.6)
   * - macros, their own Liberty power and the specification's estimate
     - 103.8 mW (51.8 + 52.0)
     - 103.7 mW (51.7 + 52.0)
   * - total
     - 138.0 mW
     - 138.5 mW

The drop analysis carries both macro figures, so it errs high. The worst
VDD drop is at ``_106372_`` (66.3, 215.7) um, at the die's north edge, and
the worst VSS drop at ``clkbuf_4_1_0_clk`` (226.9, 42.1) um.

Hold margin
-----------

The flow reads +6.2 ps at FF after the ECO stage and sign-off +5.6 ps, 0.6
ps apart. The ECO stage repairs hold with a 10 ps margin before its decap
fill and last detailed route, and that route takes about 4 ps off the worst
path. The block meets hold at every corner, but +5.6 ps is thin for the
chip's flat timing, and it is listed as open in the README.

Own steps
---------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``fourstate``
     - pass, 3 seeds, no unknown control output in 398 ``clk`` and 42
       ``pclk`` cycles after the resets
   * - ``scan-sim-final``
     - pass, 16 chains, 16,565 flip-flops, 256 bits through each chain in
       1,356 shifts
   * - ``check-no-256x256-final``
     - pass
   * - ``check-floorplan``
     - pass, 52.01%, 1.588:1, 2,438 signal pins, longest chain 1,100
   * - ``check-vt-final``
     - pass, SLVT 22.0% (25,116 of 114,077)
   * - ``check-pin-order``
     - pass, 2,438 pins, ``thru_out[i]`` at the x of ``thru_in[i]`` for all
       576 bits
   * - ``check-views``
     - pass, 4,758 port budgets per corner within 2 ps (largest 1.12 ps at
       SS on ``eg_data[88]``, 0.62 ps at FF); LEF and GDS 2,440 pins
   * - ``signoff-run``
     - SIGNOFF PASS

More DRC draws
--------------

On the working repository's build of the same layout (GDS ``33428930...``),
``signoff run signoff/eqs.toml --only drc --seed N`` passed for N = 3 to 7
(3 of 3 items each, 154 of the 770 windows each, 1,728 to 2,634 s each;
seeds 3 and 4 ran beside the audit of R20, 5 to 7 beside the sign-off of
``eqs32``). Together with the run's own draw they reached 393 of the 770
windows; 377 windows were never checked. Windows were told apart by the
centre of each window's clipped GDS in the draws' output folders, leaving
out layers that span more than 30 um; each draw gave 154 distinct windows.
The draws favour some windows, so each further draw reaches fewer new ones
(340 after four draws, 369 after five, 393 after six).

Not done
--------

- ``signoff run --release`` of ``eqs`` at this layout was not run; the
  project's own row ``global_route_overflow`` stands in ``signoff/pending``
  (40 tracks at global route, detailed routing ends with no router marker).
- The whole sign-off of ``eqs32`` on the repaired RTL.
