R05: clock tree and global route at 24 queues
=============================================

A placed database of R04's RTL was taken through the new ``cts`` and ``groute``
stages (``flow/cts.tcl``, ``flow/groute.tcl``) on 4 threads, with the slow and
the fast corner loaded in one session. The clock tree stage builds the trees
of ``clk`` and ``pclk``, reads the constraints again with the tree built so
that the port delays count from the registers' mean clock arrival, repairs
setup at SS and hold at SS and FF on placement wires, and legalizes. The
global route stage routes signals on M2 to M7 and clocks on M4 to M7 and times
the design on the global routes without repairing it. The clock tree stage
took 71 s and the global route 38 s.

The database is the earlier placement that R04 mentions (+69.7 ps at SS with
ideal clocks), made before the scan ports got their functional budget, and
not CI's placement of R04. Both stages read the current constraints, so the
stage keys of that placement no longer match its inputs.

Tree
----

The first tree took the macros' clock pins off the clock net and hung each
one on the nearest leaf of the register tree afterwards. The leaves lay up to
60 um from the macros' pins, so the macros were clocked 40 to 130 ps after the
registers' mean, and one leaf that took three macros reached 280 ps of clock
slew. The router's tree builder balances the macros with the registers when
they stay on the net (late arrival 349 to 373 ps at SS against a register
mean of 334 ps), so the kept script leaves them there.

Synthesis maps every clock gate to ICGx1, and the flow bars the larger
gates. With a fixed BUFx16f root buffer, an ICGx1 drove the root of its
subtree with 190 ps of slew and put its configuration registers 215 ps after
the registers that they feed (a setup miss of 148 ps at global route). The
clock tree stage now lets the builder size ICGx2 to ICGx5 and pick its own
root buffers, which gave the best slack after repair of the trials (+39 ps
against +12 ps). A skew limit of 30 ps gave 99 ps of tree skew and one of
60 ps gave 152 ps, against 97 ps with none, because the builder reserves
about 46 ps for routing before it balances to a limit. The limit is therefore
0, which spends no skew on timing. Larger leaf buffers and a register slew
limit lowered the worst clock slew by about 15 ps but left hold misses after
repair, so they were not kept.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - tree, before repair
     - tree, repaired
     - global route
   * - setup WNS at SS
     - +69.7 ps (ideal)
     - -11.5 ps
     - +39.1 ps
     - -156.2 ps
   * - setup TNS at SS
     - 0
     - -0.1 ns
     - 0
     - -38.1 ns
   * - setup WNS at FF
     - not run
     - +258.0 ps
     - +264.6 ps
     - +219.4 ps
   * - hold WNS at SS
     - -9.5 ps (ideal)
     - -75.4 ps
     - +13.4 ps
     - -53.2 ps
   * - hold WNS at FF
     - -14.4 ps (ideal)
     - -62.4 ps
     - +9.8 ps
     - -72.6 ps
   * - register clock latency at SS
     - 
     - 
     - 283 to 434 ps
     - 316 to 545 ps
   * - standard cells, area without taps
     - 95,538, 14,245 um2
     - 
     - 106,378, 15,179 um2
     - 

The tree of ``clk`` has 1,054 buffers on 7 levels for 16,325 sinks, and that of
``pclk`` 7 buffers for 72 sinks, with 18 ps of skew. Hold repair added 8,964
buffers. In the trials the worst misses before repair were at input registers
(``u_writer.i_data``, ``u_thru_lo.q``), whose minimum input delay of 0 counts
from the early arrival at the mean register while the capture register takes
its late latency, which costs about 40 ps of derate alone. SLVT is 15.4% of the cells, and utilization
is 54.8%. ``scan_en`` keeps the buffer tree that placement gave it (391
buffers, at most 64 loads a net, 15 levels).

From ``build/pnr_cts/4_cts_clock.rpt``:

.. code-block:: text

   clock_pins 16631
   clock_pins_over_60ps 5371
   clock_slew_max_ps 114.5 at u_reader.u_egress_gate.u_icg/CLK
   ss clk mean 334.3 ps
     +70.7 ps u_thru_hi.q[230]$_DFF_P_/CLK
   ff clk mean 204.0 ps
     +47.8 ps u_thru_hi.q[230]$_DFF_P_/CLK

Global route
------------

The route ends with 7,063 tracks of overflow on 6,121 gcell edges against a
capacity reduced by 25%, with no edge over its full track count. It lies in
the hub, mostly on M6 (3,550) and M4 (1,131), from about x = 147 to 172 um and
y = 86 to 130 um, and 4.8% of the die is above what detailed routing can
fill:

.. code-block:: text

   M4   1312000   486239   37.06%   3 / 0 / 1131
   M6   1160608   435754   37.55%   3 / 0 / 3550
   Total 8388706 2604993   31.05%   9 / 6 / 7063
   Tightest area (152.8, 104.9) (155.0, 107.2) um: 124% of what detailed routing can fill

The setup miss at global route is clock skew in the hub. The worst path runs
from ``u_qmgr.g_queue[2].head_ptr[0]`` (clock at 481 ps) to
``u_sched.margin_pop[2][8]`` (331 ps), and the latest register clock moved
from 434 to 545 ps between the placement estimate and the global routes. The
hold misses are on scan inputs and the egress data registers.

Failed or not checked
---------------------

- Clock slew is over the 60 ps limit at 5,371 clock pins at SS. The limit is
  for TT, which was not loaded, so the SS figure only bounds it.
- The pass-through registers of ``u_thru_hi`` are clocked up to 71 ps after the
  mean, beyond the 30 ps that port registers are allowed.
- Timing at global route was not repaired, and the hub congestion needs a
  lower cell density there, which is a placement change.
- Only ``func`` was timed. Hold on the scan chains is checked there too,
  because the scan inputs of the flip-flops are timed in ``func``, but the
  shift constraints were not read.
- Detailed routing, the static drop with the tree, and sign-off were not run.
