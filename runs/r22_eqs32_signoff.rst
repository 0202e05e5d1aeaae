R22: eqs32, ``make signoff`` of the repaired RTL from a clean clone
====================================================================

R22 is the whole sign-off of the level ``eqs32`` after the five RTL repairs,
judged against the locked limits as copied at commit ``a9b52ec`` (each
level's die area at its first placement is a locked goal again):
``make LEVEL=eqs32 signoff SIGNOFF_FLAGS=--record`` in a fresh ``git clone``
of main at commit ``a9b52ec``, with an empty ``build/``, from 03:26 UTC. It
synthesized the RTL at 32 queues, ran the flow from the floorplan to GDS
(8 threads), built the hand-off views (SS and FF, one corner a session),
ran the project's own steps on the final layout, and started the whole
``signoff run signoff/eqs32.toml -j 4 --record`` at 03:37 UTC.

The clone's build is R19's and R21's byte for byte: synthesized netlist,
final DEF (MD5 ``c6466981...``), GDS, final netlist and the rebuilt views
equal those of R21's clone of ``ae14f31``; the commits since change only
documents, run records and the sign-off configurations' goals. R19's layout
figures and picture are therefore this run's.

Own steps
---------

All seven steps before the sign-off run passed: ``fourstate`` (3 seeds, no
unknown control output in 398 ``clk`` and 42 ``pclk`` cycles after the
resets), ``scan-sim-final`` (16 chains, 19,109 flip-flops, 256 bits through
each chain in 1,526 shifts), ``check-no-256x256-final``,
``check-floorplan`` (52.00%, 1.592:1, 2,438 signal pins, longest chain
1,270), ``check-vt-final`` (SLVT 19.8%, 28,210 of 142,127),
``check-pin-order`` and ``check-views`` (4,758 port budgets per corner
within 2 ps; largest 1.10 ps at SS on ``eg_data[244]``, 0.61 ps at FF).

Why the audit of eqs32 takes hours
----------------------------------

Sign-off's audit of the constraints searches for paths from each input bit
and to each output bit of the block, once before and once after it applies
the exceptions, in ``func`` and in ``shift`` at SS (one session a mode). In
R21 its first pass went at 8 to 17 bits a minute, and the cause was open.

A timing probe outside the sign-off command (``runs/r22_port_search.tcl``)
loads a level's sign-off database and SS extraction with the functional
constraints' clocks and port delays (exceptions left out), propagated
clocks, on-chip variation and recovery, removal and clock-gating checks,
and times one path search (``find_timing_paths -path_delay min_max``) from
or to single ports: every 40th port and every port of the APB,
flow-control and ``in_stop`` groups. It ran on R20's database of ``eqs``
and R21's of ``eqs32`` (equal to R22's), one thread each, from 03:44 UTC,
beside R22's sign-off run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``eqs``
     - ``eqs32``
   * - first full timing
     - 174.5 s
     - 271.2 s
   * - search from one input bit (103 bits)
     - 3.72 s mean (2.42 to 4.95)
     - 5.36 s mean (3.59 to 6.80)
   * - the same for the 20 input bits that no path leaves (``apb_pprot``,
       ``apb_pwdata[16]`` to ``[31]``)
     - 3.94 s mean
     - 5.04 s mean
   * - search to one output bit (71 bits)
     - 0.001 s mean
     - 0.001 s mean

A search from an input costs the same whether the bit reaches one register
or none: its cost follows the size of the whole timing graph, not the bit's
fan-out, and ``eqs32``'s graph takes about 1.5 times as long as ``eqs``'s
to time (the same ratio as the first full timing). Each pass searches from
1,248 input bits, so at the probe's rates one pass takes about 77 minutes
at ``eqs`` and about 1.9 hours at ``eqs32``. The first matches R20, whose
first pass ended within 77 minutes of the audit's start. R21's projection
of seven hours or more had counted every port bit at one rate, but a search
to an output costs almost nothing.

R22's own audit went at the same pace as R21's, although two DRC draws ran
beside R21's and only the run's own checks beside R22's: both had searched
1,345 bits of the first pass in ``func`` about 1 hour 45 minutes after the
audit's start (1 h 42 min in R22, 1 h 47 min in R21). Counted from its
output in five-minute steps, R22's audit spent about 6.1 s on each input
bit of ``in_data``, ``in_sb`` and ``thru_in`` (05:24 to 06:09 UTC), a
little more than the probe's search alone. Its sessions started at about
04:17 UTC; the first pass ended at about 06:30 UTC in ``shift`` and about
06:45 UTC in ``func``, and the second pass began about 20 minutes after
the first had ended (06:50 UTC in ``shift``). So no change of the design made the audit slow: the
repaired RTL at 32 queues is 10% larger, and the search over the whole
graph for each input bit, twice in each mode, is what takes the time. Two
extra DRC draws started beside R22 were stopped after 20 minutes, before
its audit began.

Sign-off run
------------

``signoff run signoff/eqs32.toml -j 4 --record`` ran from 03:37 to 09:45
UTC (22,085 s) and ended with **SIGNOFF PASS**: 28 checks passed, and
``lock`` (no source of the locked limits beside a clean clone), ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` (18 figures written to
``runs/signoff.csv``, not compared) do not apply. All eight steps of
``make signoff`` passed (``8 passed, 0 failed``). The locked die-area goal
of ``eqs32`` (81,852 to 81,893 um2) is among the 9 goals passed (81,873
um2). Excerpt of the run's output::

  PASS  slack        36 of 36 items passed, 2310 s
  PASS  ir           2 of 2 items passed, 3351 s
  PASS  gatesim      24 of 24 items passed, 5442 s
  PASS  drc          3 of 3 items passed, 8156 s
          note: the deck ran on 171 of the die's 851 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 8666 s
          note: survivor 97 (control): rtl/eqs_qmgr.sv:407: bit 0 of a constant inverted in 'if (read_here) begin', ...
  PASS  exceptions   3 of 3 items passed, 22082 s
  PASS  clocks       16 of 16 items passed, 22082 s
  PASS  constrained  19 of 19 items passed, 22082 s
  PASS  sdc          21 of 21 items passed, 22085 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS eqs32: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  8 passed, 0 failed

The audit's second pass began at about 07:10 UTC in ``func`` and ended at
about 09:45 UTC, so each pass took about 2.5 hours in ``func``, the slower
mode. From 06:52 UTC, at the lowest scheduling priority, ``make ci`` in a
clean clone of ``7a73ee4`` and DRC draws (below) ran beside the second
pass; its pace equalled the first pass's.

.. image:: r19_final_small.png

Sign-off figures
----------------

From the run's ``report.json``, against release 1.1's layout of ``eqs32``
(R13, the RTL before the repairs).

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R22
   * - setup slack in ``func``, SS / TT / FF
     - +27.6 / +199.0 / +258.2 ps
     - +35.0 / +158.1 / +220.3 ps
   * - setup slack in ``shift``, SS
     - +6.47 ns
     - +6.44 ns
   * - hold slack, SS / TT / FF (both modes)
     - +25.2 / +15.3 / +8.6 ps
     - +23.5 / +13.3 / +7.3 ps
   * - worst slew (limit 0.32 ns at SS)
     - 0.258 ns
     - 0.256 ns (``hold71649/Y``)
   * - clock-pin slew at TT (limit 60 ps)
     - 28.3 ps
     - 28.1 ps, 0 of 19,109 pins over
   * - port registers from the mean clock arrival, SS (limit 55.6 ps)
     - 31.4 ps
     - 29.9 ps (``u_writer.i_data[312]``), 0 of 2,307 over
   * - clock skew, latency at SS
     - 47.4 ps, not recorded
     - 53.8 ps, 312 ps
   * - static IR drop, VDD / VSS (limit 2.5%)
     - 0.49% / 0.57%
     - 0.52% (3.6 mV) / 0.56% (3.9 mV)
   * - power at TT, ``workload``
     - 140.9 mW
     - 141.1 mW
   * - DRC
     - 3 of 3, 166 of 828 windows
     - 3 of 3, 171 of 851 windows, 0 judged markers
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.6%, 99.0%
     - 99.6%, 99.1%
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - timed endpoints, exceptions
     - 83,140, 18
     - 84,036, 18 (280 endpoints excepted)
   * - wire length, vias
     - 1,596,180 um
     - 1,658,856 um, 1,668,755 vias; 0 opens, shorts or rule markers
   * - synthesized cells (sign-off's count)
     - 104,472
     - 114,763

The worst setup path at SS, +35.0 ps, runs from a rate register of queue 4
into its token bucket (``u_regs.g_queue[4].u_rate.q[0]`` to
``u_shaper.g_queue[4].tokens[23]``), the same kind of path as at ``eqs``
(R20); the grant among 32 queues, the worst path of R13, is no longer the
worst. At TT and FF the worst is ``in_valid`` into the input clock gate's
enable (``u_writer.u_input_gate.u_icg/ENA``). The worst hold path, +7.3 ps
at FF, is a scan shift path (``u_reader.egress_data_q[3]`` to the ``SI``
pin of ``u_writer.i_data[438]``), as at SS and TT (+23.5 and +13.3 ps).

Power of the ``workload`` test at TT, as sign-off counts it:

.. list-table::
   :header-rows: 1

   * - part
     - R13
     - R22
   * - logic (clock, sequential, combinational)
     - 37.3 mW
     - 37.5 mW (8.5, 18.4, 10.7)
   * - macros, their own Liberty power and the specification's estimate
     - 103.6 mW (51.6 + 52.0)
     - 103.5 mW (51.5 + 52.0)
   * - total
     - 140.9 mW
     - 141.1 mW

The drop analysis carries both macro figures, so it errs high. The worst
VDD drop is at ``_133485_`` (53.4, 224.4) um, at the die's north edge, and
the worst VSS drop at ``clkbuf_leaf_812_clk`` (211.4, 133.9) um.

More DRC draws
--------------

On R21's clone's build of the same layout,
``signoff run signoff/eqs32.toml --only drc --seed N`` passed for N = 5,
6 and 7 (3 of 3 items each, 171 of the 851 windows each, 3,186 s, 2,891 s
and 2,963 s), beside R22's second pass and after it. With the draws of
seeds 3 and 4 (R21) and the run's own draw they reached 429 of the 851
windows; 422 windows were never checked. Windows were told apart as for
``eqs`` in R20, by the box of each window's clipped GDS, leaving out shapes
that span more than 30 um; the draws in turn (own, 3 to 7) reached 171, 90,
60, 46, 38 and 24 new windows.

On R20's clone's build of ``eqs`` (R18's layout, the signed-off one),
``signoff run signoff/eqs.toml --only drc --seed N`` passed for N = 8, 9
and 10 (3 of 3 items each, 154 of the 770 windows each, 2,631 s, 2,521 s
and 2,602 s). With R20's own draw and seeds 3 to 7 they reach 440 of the
770 windows of ``eqs`` (393 before them), and 330 were never checked; the
same count reproduces R20's figures of 369 and 393 after five and six
draws.

Not done
--------

- ``signoff run --release`` of ``eqs32`` at this layout was not run; the
  project's own row ``eqs32_global_route_overflow`` stands in
  ``signoff/pending`` (166 tracks at global route, detailed routing ends
  with no router marker).
