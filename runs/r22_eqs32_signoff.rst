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

The run was in progress when this record was written; its result follows
in the next version of this record.
