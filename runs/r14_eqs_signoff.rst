R14: eqs, ``make signoff`` from a clean clone of 67da24b
=======================================================

R14 is the clean-clone sign-off of the level ``eqs`` at the commit that
R13 signed off ``eqs32`` on: ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh ``git clone`` of main checked out at ``67da24b``, with an empty
``build/``. It started at 10:13 UTC and ended at 12:43 UTC.

It ended with **SIGNOFF PASS**: 28 checks passed, and ``lock`` (no source of the locked limits beside a clean clone), ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` (figures written) do not apply. All eight steps of ``make signoff``
passed (``8 passed, 0 failed``).

The clone rebuilt release 1.0 byte for byte: its synthesized netlist
(``d59127a8...``), final DEF (``8a702585...``), final netlist
(``91d6cf3c...``) and GDS (``3a3577ee...``) have the MD5 sums of R11, and its
recorded figures equal those of R11 in ``runs/signoff.csv``, which therefore did not change.

What differs from R11 is the bench (the stronger buffer test of ``67da24b``)
and the level selection. The bench figures at this commit: mutants 30 of 30 and 19 of 20 in control (as in R11),
gate-level runs 24 of 24, coverage 99.6% of lines and 99.0% of branches.

Not done
--------

``signoff run --release`` was not run for either level at ``67da24b``, so
release 1.1 is not made.
