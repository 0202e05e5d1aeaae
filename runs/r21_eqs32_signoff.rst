R21: eqs32, ``make signoff`` of the repaired RTL from a clean clone (no verdict)
===============================================================================

R21 is the whole sign-off of the level ``eqs32`` after the five RTL repairs:
``make LEVEL=eqs32 signoff SIGNOFF_FLAGS=--record`` in a fresh ``git clone``
of main at commit ``ae14f31``. It was started at 23:11 UTC, after R20 had
ended, since only one whole run fits the machine's memory at a time. In the
same clone, ``make LEVEL=eqs32 synth final gds final-picture`` and ``make
LEVEL=eqs32 -j2 views`` had first been run from an empty ``build/`` (19:49
to 19:58 UTC, 8 threads), so ``make signoff`` found every layout stage's
inputs unchanged and went straight to its own steps.

The clone's final DEF (``c6466981...``), GDS (``c84d66ec...``) and final
netlist (``cbd43bf5...``) are those of R19's build in the working
repository, and the rebuilt views equal the committed ``views/eqs32/``, so
R19's layout figures and picture are this run's.

Own steps
---------

All seven steps before the sign-off run passed: ``fourstate`` (3 seeds),
``scan-sim-final``, ``check-no-256x256-final``, ``check-floorplan``,
``check-vt-final``, ``check-pin-order`` and ``check-views``.

Sign-off run
------------

``signoff run signoff/eqs32.toml -j 4 --record`` started at about 23:12 UTC.
Its checks ended as follows (excerpt of the output)::

  PASS  rebuilt      6 of 6 items passed, 6 s
  PASS  lvs          7 of 7 items passed, 742 s
  PASS  bench        16 of 16 items passed, 1077 s
  PASS  coverage     3 of 3 items passed, 1220 s
  PASS  power        4 of 4 items passed, 1581 s
  PASS  ir           2 of 2 items passed, 2278 s
  PASS  electrical   13 of 13 items passed, 2525 s
  PASS  slack        36 of 36 items passed, 2532 s
  PASS  corners      11 of 11 items passed, 2532 s
  PASS  gatesim      24 of 24 items passed, 4961 s
  PASS  routing      5 of 5 items passed, 5547 s
  PASS  drc          3 of 3 items passed, 8105 s
          note: the deck ran on 171 of the die's 851 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 8504 s
          note: survivor 97 (control): rtl/eqs_qmgr.sv:407: bit 0 of a constant inverted in 'if (read_here) begin' ...

with ``size``, ``design``, ``structure``, ``placement``, ``grid``,
``crossings``, ``equiv``, ``macros``, ``rtl`` and ``parasitics`` passed too,
and ``lock``, ``frozen`` and ``antenna`` not applying. The checks that wait
for the audit of the constraints (``sdc``, ``exceptions``, ``constrained``,
``clocks``) and ``goals`` had not ended when this record was written, so
the run has no verdict and wrote no figures; sign-off's figures of these
checks stand only in its ``report.json`` at the end, which was not written.

The audit
---------

The audit searches from every port bit twice in ``func`` and ``shift`` at
SS, one session each. Its progress, counted from the lines that it had
written, was::

  time (UTC)  func, first pass  shift, first pass  port at func
  01:30       1,214 of 2,381    1,320 of 2,381
  01:35       1,257             
  01:41       1,345             1,494              thru_in[203]
  01:46       1,432             1,538              thru_in[282]
  01:51       1,476             1,625              thru_in[321]

so 8 to 17 bits a minute in either mode, with each session's process at
full use of one core. The audit's sessions started at
23:54 UTC. From 01:33 no other job ran on the machine, and the rate stayed
the same, so it is not the two DRC draws that ran beside it until then. For ``eqs`` in R20 the first pass of both
modes ended within 77 minutes of the audit's start (at least 34 bits a
minute) and the second pass took about 90 minutes more. At the rates above
the first pass of ``eqs32`` ends at about 03:00 UTC, some three hours after
the audit's start; if the second pass takes as long as the first (for
``eqs`` it took longer), the whole run takes about seven hours or more,
more than fits before the six-hour landing point of a session on this
machine. Release 1.1's ``eqs32`` (R13)
took 11,400 s for its whole run, audit included, so the slowdown came with
the repaired RTL or its layout; its cause is not known yet.

A probe in a plain OpenROAD session at SS, outside the sign-off command,
on each level's sign-off database and extraction (R20's and R21's), with
``constraints/eqs_func.sdc``: reading the extraction took 51 s (``eqs``)
and 61 s (``eqs32``), the first full timing 64 s and 74 s, a path search
from one port (``thru_in[300]``, ``in_data[5]``, ``fc_pause[0]``) about
0.15 s at both levels, and timing again after a false path from one port
about 5 s at both levels. The size of the timing graph alone therefore
does not explain a rate two to four times lower; what the audit does for each port
bit was not measured.

More DRC draws
--------------

On the working repository's build of the same layout,
``signoff run signoff/eqs32.toml --only drc --seed N`` passed for N = 3 and
4 (3 of 3 items each, 171 of the 851 windows each).

Not done
--------

- The run's verdict and figures (``runs/signoff.csv`` keeps R13's rows of
  ``eqs32``).
- The cause of the slow audit, and a way to end a whole run of ``eqs32``
  within a session.
