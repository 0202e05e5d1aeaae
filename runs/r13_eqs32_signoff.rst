R13: eqs32, ``make signoff`` from a clean clone
===============================================

R13 is the whole sign-off of the level ``eqs32``:
``make LEVEL=eqs32 signoff SIGNOFF_FLAGS=--record`` in a fresh ``git clone``
of main at commit ``67da24b``, with an empty ``build/``. It synthesized the
RTL at 32 queues, ran the flow from the floorplan to GDS (8 threads, about
four minutes), built the level's views (SS and FF, one corner a session), ran
the project's own steps on the final layout and then the whole
``signoff run signoff/eqs32.toml -j 4 --record``. It started at 06:52 UTC and
ended at 10:08 UTC; the sign-off run took about 11,400 s, most of it in the
audit of the constraints (sdc, exceptions, constrained and clocks ended at
11,416 s).

It ended with **SIGNOFF PASS**: 28 checks passed, and ``lock`` (no source of
the locked limits beside a clean clone), ``frozen``, ``antenna``, ``levels``,
``faults`` and ``record`` (18 figures written to ``runs/signoff.csv``) do not
apply. All eight steps of ``make signoff`` passed (``8 passed, 0 failed``).

The clone's synthesized netlist, final DEF, final netlist and GDS are those
of R12's build, byte for byte (final DEF ``d69e5d21...``, final netlist
``95391006...``, GDS ``4c01d8ec...``), so R12's layout figures and picture are
those of this run. Commit ``67da24b`` differs from R12's ``dc1e127`` only in
the bench.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``eqs`` (R11)
     - ``eqs32`` (R13)
   * - setup slack in ``func``, SS / TT / FF
     - +32.2 / +207.1 / +264.4 ps
     - +27.6 / +199.0 / +258.2 ps
   * - setup slack in ``shift``, SS
     - +6.45 ns
     - +6.47 ns
   * - hold slack, SS / TT / FF (both modes)
     - +23.8 / +14.7 / +8.0 ps
     - +25.2 / +15.3 / +8.6 ps
   * - worst slew (limit 0.32 ns at SS)
     - 0.252 ns
     - 0.258 ns (``hold43003/Y``)
   * - clock-pin slew at TT (limit 60 ps)
     - 32.6 ps
     - 28.3 ps
   * - port registers from the mean clock arrival, SS (limit 55.6 ps)
     - 21.3 ps
     - 31.4 ps (``u_reader.egress_data_q[115]``)
   * - clock skew, latency at SS
     - 35.9 ps, 306 ps
     - 47.4 ps, 318 ps
   * - static IR drop, VDD / VSS (limit 2.5%)
     - 0.49% / 0.54%
     - 0.49% (3.42 mV) / 0.57% (4.00 mV)
   * - power at TT, ``workload``
     - 138.0 mW
     - 140.9 mW
   * - DRC
     - 3 of 3, 154 of 770 windows
     - 3 of 3, 166 of 828 windows, 0 judged markers
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - wire length
     - 1,386,008 um
     - 1,596,180 um

The worst setup path at SS runs from the queue manager's ``head_ready[11]``
into the scheduler's ``owns`` registers, the grant among the 32 queues, at
+27.6 ps. The worst hold path at FF, +8.6 ps, runs from a read register of the
buffer into the reader's egress register, as in ``eqs``.

Power of the ``workload`` test at TT, as sign-off counts it:

.. list-table::
   :header-rows: 1

   * - part
     - ``eqs`` (R11)
     - ``eqs32`` (R13)
   * - logic (clock, sequential, combinational)
     - 34.2 mW
     - 37.3 mW (8.5, 19.0, 9.8)
   * - macros, their own Liberty power
     - 51.8 mW
     - 51.6 mW
   * - macros, the specification's estimate added by sign-off
     - 52.0 mW
     - 52.0 mW
   * - total
     - 138.0 mW
     - 140.9 mW

The drop analysis carries both macro figures, so it errs high.

Hold margin
-----------

The routed repair of ``eqs32`` keeps the 10 ps hold margin of ``eqs``. The
flow's own extraction reads +10.0 ps at FF and sign-off +8.6 ps, 1.4 ps apart
(``eqs``: +10.0 and +8.0 ps, 2.0 ps apart). At SS the flow reads +25.8 ps and
sign-off +25.2 ps.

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
     - pass, 16 chains, 18,885 flip-flops, 256 bits through each chain
   * - ``check-no-256x256-final``
     - pass
   * - ``check-floorplan``
     - pass, 52.00%, 1.606:1, longest chain 1,255
   * - ``check-vt-final``
     - pass, SLVT 23.5% (30,333 of 129,222)
   * - ``check-pin-order``
     - pass, 2,438 pins, ``thru_out[i]`` at the x of ``thru_in[i]``
   * - ``check-views``
     - pass, 4,758 port budgets per corner within 2 ps (largest 1.12 ps at
       SS, 0.62 ps at FF); LEF and GDS 2,440 pins
   * - ``signoff-run``
     - SIGNOFF PASS

More DRC draws
--------------

On the working repository's build of the same layout (GDS ``4c01d8ec...``),
``signoff run signoff/eqs32.toml --only drc --seed N -j 4`` passed for
N = 2 to 10, each on 166 of the 828 windows, 3 of 3 items (about 1,400 to
1,900 s each). With the run's own draw, ten draws passed. Windows that no
draw took are unchecked, and their number was not counted.

Queue count at sign-off
-----------------------

In a throw-away clone with the bench's expected count of ``eqs32`` set to 24,
``signoff run signoff/eqs32.toml --only design,bench`` failed every bench
run at its first ``ID`` read::

    fail run/test=registers: BENCH FAIL, after: ERROR cycle 196 (218000 ps):
      ID reads 0x45515320: 32 queues, the level expects 24
    SIGNOFF FAIL eqs32 (not signed off): 1 passed; failed: bench

Not done
--------

- ``signoff run --release`` of ``eqs32`` was not run, and the clean-clone
  ``make signoff`` of ``eqs`` at ``67da24b`` had not ended when this record
  was written, so release 1.1 is not made.
- The project's own row ``eqs32_global_route_overflow`` stands (run record
  R12), and the sign-off command does not judge it.
