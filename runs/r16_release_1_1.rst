R16 and R17: release 1.1, ``--release`` runs of both levels at 67da24b
=====================================================================

Release 1.1 is commit ``67da24b``, with both levels. Each was first signed
off by ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of that
commit (``eqs32`` in R13, ``eqs`` in R14). R16 and R17 are the whole
``signoff run --release`` of each level on the build of those clones. They
ran in the working repository, since the lock check reads the locked limits
beside it, at commit ``ed9295e``, whose configuration, constraints, RTL,
bench, flow and committed views are those of ``67da24b`` (the commits after it
change only documents, run records and ``runs/signoff.csv``, which the
``record`` check reads). The builds were the clones' own: for ``eqs32`` a copy
of R13's ``build/eqs32``, and for ``eqs`` the working build, whose
synthesized netlist, final DEF and GDS have the MD5 sums of R14's clone
(``d59127a8...``, ``8a702585...``, ``3a3577ee...``).

The layouts are those of R12 (``eqs32``, picture ``r12_final.png``) and R10
(``eqs``, picture ``r10_final.png``), rebuilt byte for byte.

.. image:: r12_final.png
   :width: 100%

R16: eqs32
----------

``signoff run signoff/eqs32.toml --release -j 6 --out
build/eqs32/signoff/release`` started at 13:37 UTC and ended at 16:58 UTC
(12,196 s, most of it in the audit of the constraints). Its report has
``release`` true and the verdict PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  drc          3 of 3 items passed, 3266 s
           note: the deck ran on 166 of the die's 828 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3406 s
           note: survivor 97 (control): rtl/eqs_qmgr.sv:407: ...
           note: survivor 101 (control): rtl/eqs_sched.sv:476: ...
   PASS  clocks       16 of 16 items passed, 12193 s
   PASS  sdc          21 of 21 items passed, 12196 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS eqs32: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared the 18 measured figures with R13's rows of
``runs/signoff.csv`` and found each equal, so the figures of R13 stand for
release 1.1: setup SS +27.6 ps (TT +199.0, FF +258.2), ``shift`` +6.47 ns,
hold SS/TT/FF +25.2/+15.3/+8.6 ps, clock slew 28.3 ps, port registers within
31.4 ps of the mean, skew 47.4 ps, IR drop 0.57% (4.00 mV, worst rail),
140.9 mW, coverage 99.6% of lines and 99.0% of branches, mutants 30 of 30
and 18 of 20 in control.

R17: eqs
--------

``signoff run signoff/eqs.toml --release -j 6 --out build/signoff/release11``
first started at 16:58 UTC, after R16. Its audit of the constraints failed
when the disk filled up, and the four audit checks ended in ERROR:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3056 s
   PASS  mutants      2 of 2 items passed, 3165 s
   ERROR sdc          0 of 1 items passed, 4084 s
           error run: openroad exited with 1: Error: error writing "file4": no space left on device

The disk had been filled by the extra DRC draws run beside it (below): each
draw keeps about 1.5 GB of window layouts in its output folder, and 30 draws
of both levels were on the disk. The 24 checks that ended before the
audit had passed; the attempt's output stops after the four errors. The draws' window layouts were deleted once the
windows had been counted, and the run was started again at 18:31 UTC on the
same build. The second run ended at 20:21 UTC (6,614 s) with ``release``
true and the verdict PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  drc          3 of 3 items passed
           note: the deck ran on 154 of the die's 770 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 97 (control): rtl/eqs_qmgr.sv:407: ...
   PASS  clocks       16 of 16 items passed, 6612 s
   PASS  sdc          21 of 21 items passed, 6614 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS eqs: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared the 17 measured figures with the rows of ``eqs`` in
``runs/signoff.csv`` (R10's, equal in R11 and R14) and found each equal, so
the figures of R11 stand for ``eqs`` in release 1.1.

More DRC draws
--------------

Beside R16 and R17, ``signoff run signoff/LEVEL.toml --only drc --seed N -j 4``
ran on the released layouts, each with its own output folder, two or three at
a time. Every draw that ended passed 3 of 3 (about 1,450 to 1,900 s each).
Two draws (``eqs`` seed 17, ``eqs32`` seed 25) ended in ERROR when the disk
filled up and are not counted.

.. list-table::
   :header-rows: 1

   * - level
     - draws that passed
     - distinct windows reached
     - windows not checked
   * - ``eqs``
     - the run's own (R11, R14, R17), seeds 2 to 10 (R10, R11), 11 to 16
     - 523 of 770, without seed 2
     - 247
   * - ``eqs32``
     - the run's own (R13, R16), seeds 2 to 10 (R13), 11 to 19, 21 and 23
     - 591 of 828
     - 237

Windows were told apart by the layers, shape counts and extents of each
window's clipped GDS in the draws' output folders; the run's own draw and the
``--release`` run's, which share a seed, gave the same windows. R10's seed 2
draw of ``eqs`` was no longer on disk, so the windows that it alone reached
are not in the count. The draws favour some windows (a few were in every
draw), so more draws reach fewer new windows each time: the last draws of
``eqs32`` added about ten each.

Not judged by these runs
------------------------

- ``signoff/pending`` holds two rows of the project's own, the global route
  overflow of each level (45 tracks for ``eqs``, 134 for ``eqs32``), which the
  sign-off command does not judge. Detailed routing of both ends with no
  router marker.
- The DRC deck ran on its own draw of the windows; with the draws above,
  247 windows of ``eqs`` and 237 of ``eqs32`` were never checked.
- The runs were made in the working repository on copies of the clones'
  builds, not in the clones themselves.
