Ooty-EQS integration notes
==========================

The gateway has one Ooty-EQS block (``eqs_top``) for each of its 16 ports. The
block is hardened flat on ASAP7 and handed over as GDS, an abstract LEF, Liberty
models at SS and FF, a gate netlist, its SPEF and an integration SDC. The 16
copies stand in one column, so that the neighbour port's cut-through bus runs
from copy to copy through the pass-through registers. These notes give what the
top must do to place, connect, power, clock and test the block. Port behaviour
is in the interface note, and the design itself in the plan.

Outline and placement
---------------------

The die is 346.518 x 218.160 um, with its origin at the lower left corner, and
the abstract's outline is the die. The block's rows and cells stay 2.16 um
inside every edge, where only the pins reach the outline. Every copy is placed
unrotated and unmirrored (orientation N), because the pin sides and the
pass-through alignment below assume it.

We stack the copies without gaps. Copy ``k + 1`` stands directly on copy ``k``,
at the same x, so that the north edge of one is the south edge of the next.
``thru_out[i]`` of every copy lies on the north edge at exactly the x of
``thru_in[i]`` on its south edge, on M5, with the same 0.024 um width and
0.084 um depth. The two pins of neighbouring copies therefore touch on the
shared edge, and the bus is joined by abutment. The top's netlist still
connects ``thru_out`` of copy ``k`` to ``thru_in`` of copy ``k + 1``, but no
wire is needed between them. The south neighbour drives ``thru_in``
of the lowest copy and the north neighbour takes ``thru_out`` of the highest,
each straight from below or above on M5 at the x of the pin order.
``scripts/pin_order.py`` refuses to write a pin order in which any bit of the
two buses is not aligned, and ``make check-pin-order`` repeats that test on
the final DEF.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``in_*``, ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4, M6
   * - east
     - ``eg_*``, ``fc_*``
     - M4, M6
   * - south
     - ``thru_in[575:0]``
     - M5
   * - north
     - ``thru_out[575:0]``
     - M5
   * - over the die
     - ``VDD``, ``VSS``
     - M9

Each signal pin is one rectangle at the die edge: 0.084 x 0.024 um on M4,
0.069 x 0.032 um on M6 and 0.024 x 0.084 um on M5. The west and east pins were
spread by the pin placer and interleave their buses on the two layers. The
exact order is in three generated files:

- ``views/eqs_top_pins.csv``: every signal pin with its direction, edge, layer,
  centre (x, y in um from the die's lower left corner), width along the edge
  and depth into the die, in order along each edge;
- ``views/eqs_top_pins.tcl``: the same pins as ``place_pin`` commands in the
  block's coordinates, for a neighbour's floorplan to offset and read;
- ``doc/pin_order.rst``: a short table of each bus by edge.

Keep-outs and routing over the block
------------------------------------

The abstract obstructs M1 to M8 over the whole outline, so the top routes
nothing over the block on those layers. The block routes its signals on M2
to M7, and M8 carries its supply straps. M9 carries only the block's supply
straps, which are its ``VDD`` and ``VSS`` pins, and it is left open in the
abstract so that the top's straps can land on them. On M9 over the block the
top draws only those straps, and no signal wire. ``make check-views`` verifies
that every shape that the GDS draws on a metal layer without an obstruction
lies within the abstract's pins there.

Power
-----

The block's grid has M1 and M2 rails, straps on M5, M6 and M7 at a 5.4 um
pitch, and M8 (horizontal) and M9 (vertical) straps of 1.6 um at 5.4 um, all
joined by vias. Its M9 straps are the supply pins:

.. list-table::
   :header-rows: 1

   * - net
     - strap centres (x, um from the die's left edge)
     - width
     - extent in y
   * - ``VSS``
     - 4.86 + 5.4 k, k = 0 to 62
     - 1.6 um
     - 2.151 to 216.260 um
   * - ``VDD``
     - 7.56 + 5.4 k, k = 0 to 62
     - 1.6 um
     - 2.151 to 216.009 um

ASAP7 has no metal above M9, so the top's grid meets the block on M9 itself.
The top runs M9 straps of the same nets, width and x over the whole column of
copies. They overlap the block's pins, which joins them, and they bridge the
gaps between the strap ends of stacked copies (4.05 um on ``VSS`` and 4.30 um
on ``VDD``). The top feeds these straps from its bumps. Any other top M9
strap must stay off the block's outline.

The static drop limit is 2.5% per rail from the bump to the cells, and the
top's drop to the block's M9 pins and the block's own drop add. The block's own
drop, fed at its M9 pins, is:

.. list-table::
   :header-rows: 1

   * - rail
     - static drop
     - worst instance
     - run
   * - VDD
     - 0.59% (4.16 mV)
     - ``_106372_`` at (66.3, 215.7) um
     - R20, sign-off ``ir``
   * - VSS
     - 0.56% (3.95 mV)
     - ``clkbuf_4_1_0_clk`` at (226.9, 42.1) um
     - R20, sign-off ``ir``

These are estimates, and they err high. The drop analysis carries the
macros' own Liberty power and, on top of it, the figure that the
specification assumes for them, and the grid is fed over all of its M9
straps. Of the block's 138.5 mW in run R20 (TT, ``workload`` test), the logic
takes 34.8 mW, the macros' Liberty power 51.7 mW and the specified estimate
52.0 mW.

The top's grid must hold its own drop at the block's pins within 2.5% less that
figure, on each rail.

Clocks and port budgets
-----------------------

``clk`` runs the core at 1.111 ns (900 MHz) and ``pclk`` the APB slave at
10 ns, asynchronous to it. In scan shift both run at 10 ns. The block was
closed with 33 ps of setup and 8 ps of hold uncertainty, 5% derates on cells
and wires, early and late, and 10% on the macros.

The budgets below are the share of each path outside the block, as set in the
block's own constraints. There they count from the mean clock arrival at the
block's registers on port paths, and every minimum delay is 0. Inputs are
assumed to be driven by ``BUFx2_ASAP7_75t_L`` and outputs to carry 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, in
     - outside, out
   * - ``in_valid``, ``in_data``, ``in_sb``
     - ``clk``
     - 610 ps
     - 
   * - ``in_ready``, ``in_stop``
     - ``clk``
     - 
     - 610 ps
   * - ``eg_valid``, ``eg_data``, ``eg_sb``, ``eg_grant_valid``,
       ``eg_grant_queue``, ``eg_credit_ready``
     - ``clk``
     - 
     - 445 ps
   * - ``fc_credit_valid``, ``fc_credit_vl``, ``fc_credit_blocks``,
       ``fc_pause``
     - ``clk``
     - 500 ps
     - 
   * - ``thru_in``, ``thru_out``
     - ``clk``
     - 555 ps
     - 555 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]`` (functional mode)
     - ``clk``
     - 100 ps
     - 100 ps
   * - ``scan_in[15]``, ``scan_out[15]`` (functional mode)
     - ``pclk``
     - 3 ns
     - 3 ns
   * - every port (shift mode)
     - ``clk``, ``pclk``
     - 3 ns
     - 3 ns

The top times the block by its Liberty models, which hold what the block's
layout really needs at each port:

- Setup and hold of each input and clock to output of each output count from
  the block's ``clk`` or ``pclk`` pin, and take in the block's insertion
  delay, which the models also give as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` of each clock pin.
- Setup and hold carry the block's derates. Clock to output carries none: the
  top's own cell derate of 5%, early and late, applies to those arcs as to any
  cell, and gives the block's own figures.
- The models carry no uncertainty on port arcs, so the top's own uncertainty
  applies once. Each clock pin's ``minimum_period`` is the block's internal
  limit, with its own uncertainty.
- Output tables are indexed by the whole net's load, of which the model's pin
  capacitance (the block's wire to the pin) is a part.

The integration SDC (``build/views/eqs_top.sdc``) gives the same budgets as
plain numbers on the block's ports, counted from the clock edge at the block's
clock ports. It names no internal pin, so it cannot refer to the mean arrival,
and it leaves out the macro derates, which stay inside the models.

The stacked pass-through is a path from the ``u_thru_hi`` registers of copy
``k`` to the ``u_thru_lo`` registers of copy ``k + 1``, through two abutted
pins. Its setup margin is large, and its hold margin at FF is the one that
binds: the copies' early clock to output of ``thru_out`` less their hold on
``thru_in``. The top's clock tree must hold the skew between the ``clk`` pins
of neighbouring copies within that margin, less the hold uncertainty, and the
top checks both sides with the models.

Resets
------

``rst_n`` and ``presetn`` are asynchronous inputs, each synchronized by two
flip-flops in its own domain. The block bounds each from its port to its
synchronizer by one period of its clock (``set_max_delay
-ignore_clock_latency``) and has no hold check on them. The models show their
paths as setup and hold arcs to the first synchronizer stage, and the top
gives them the same exceptions as the block.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - ports during it
   * - ``rst_n``
     - 8 cycles of ``clk`` alone; with ``presetn``, until 4 cycles of ``pclk``
       after ``presetn`` falls
     - ``in_ready``, ``in_stop``, ``eg_valid``, ``eg_grant_valid`` and
       ``eg_credit_ready`` 0, ``fc_*`` ignored
   * - ``presetn``
     - 4 cycles of ``pclk``
     - ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` 0

At power-up both resets fall together, and ``rst_n`` stays low until the APB
side has taken its reset, that is at least 4 ``pclk`` cycles after
``presetn`` falls. Either reset may then be applied alone. The block takes
transfers again at most four edges of its clock after the reset input rises.
A cell offered at the fourth ``clk`` edge after ``rst_n`` rises is taken, and
an APB transfer whose setup phase is sampled at the fourth ``pclk`` edge after
``presetn`` rises completes normally.
The pass-through registers have no reset and keep passing data through either
reset.

Scan
----

The block has full scan in 16 chains, stitched by location after the first
placement. Chains 0 to 14 hold the ``clk`` registers and chain 15 the ``pclk``
registers. Each chain runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain
ends on the first stage of a synchronizer. The chain lengths and end
registers are in ``build/views/eqs_top_scan_chains.rpt`` (1,099 or 1,100
flip-flops in each ``clk`` chain and 72 in the ``pclk`` chain).

- In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns,
  and every port has 3 ns each way.
- In functional mode both are held at 0 by the top, as the integration SDC
  states by case analysis.
- The scan flip-flop (SDFH) has only an inverting output, so every flip-flop
  of a chain inverts. ``scan_out[i]`` gives the bit shifted in ``L`` edges
  earlier, inverted when the chain length ``L`` is odd.

Views
-----

``make views`` builds every view into ``build/views`` from the final layout
(``build/pnr/6_final.*``). Each corner is written in an OpenROAD session of
its own with only that corner's Liberty loaded, so that no delay of the other
corner enters its view. The models are written from the functional
constraints without ``set_driving_cell``, because their tables are indexed by
the slews that the top delivers, and no driver of the block's own constraints
may enter the arcs. ``make views-update`` copies the
committed views into ``views/`` and the pin order table into ``doc/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner
   * - ``eqs_top.gds``
     - layout, with the SRAM macros as their LEF abstracts (the kit has no
       macro GDS, so the memory release supplies them at assembly)
     - 
   * - ``eqs_top.lef`` (committed)
     - abstract: outline, pins, obstructions on M1 to M8
     - 
   * - ``eqs_top_ss.lib`` (committed)
     - Liberty model, cell ``eqs_top``, library ``eqs_top_ss``
     - SS, 0.63 V, 100 C
   * - ``eqs_top_ff.lib`` (committed)
     - Liberty model, cell ``eqs_top``, library ``eqs_top_ff``
     - FF, 0.77 V, 0 C
   * - ``eqs_top.v``
     - gate netlist of the final layout, without taps, decap cells and
       fillers
     - 
   * - ``eqs_top.spef``
     - extracted wires of the final layout
     - one rule set for both corners
   * - ``eqs_top.sdc``
     - integration constraints, functional mode
     - 
   * - ``eqs_top_pins.csv``, ``eqs_top_pins.tcl`` (committed)
     - pin order
     - 
   * - ``eqs_top_scan_chains.rpt``
     - scan chains
     - 

Estimates
---------

- The SRAM macros (``fakeram_256x128``, ``fakeram7_256x32``) have a typical
  Liberty view only. Every path through them, in the block's timing and in
  both models, uses that view with a 10% derate each way in place of 5%.
- The macros' Liberty views are the kit's, so their power is not a figure of
  the memory release. The power of the block adds an estimated 3 mW for each
  ``fakeram_256x128`` and 1 mW for each ``fakeram7_256x32``, 52 mW for the 20
  macros, to that Liberty power (51.7 mW in run R20), and the drop analysis
  carries both, which errs high.
- ASAP7 has one set of extraction rules, so the SPEF and both models use the
  same wires at SS and FF.
- The layout is made with the flow's own copies of the two memories' LEF
  views, written at the floorplan stage into the build folder. In the kit's
  views every M4 supply bar starts 48 nm from the pin edge, so a pin on the
  same track ends 24 nm short of it, where the DRC deck asks 40 nm between M4
  line ends (67 pins of ``fakeram_256x128``, 19 of ``fakeram7_256x32``). The
  copies start those bars at 72 nm; pins, size and obstructions are the
  kit's. The memories' own layouts, supplied at assembly, must keep the same
  clearance between pins and supply bars.

Checks of the views
-------------------

``make check-pin-order`` compares the committed pin order with the final DEF,
pin by pin, and fails on any difference, including a ``thru_out`` bit that
does not stand at the x of its ``thru_in`` bit. ``make check-views`` compares
the abstract with the GDS (outline, and each pin's name, layer and box to the
nanometre), checks the obstructions, and compares each model with the block's
own timing at the same corner. ``make check-views-selftest`` shows each of
these checks failing on a bad input kept under ``tests/cases/checks``.

For the timing comparison, each corner's session also times the block on its
final layout and SPEF with every port given a delay of 0 on its own clock, no
uncertainty and no input slew, and writes each port's setup and hold, or late
and early clock to output, to ``build/views/eqs_top_CORNER_ports.rpt``. The
check evaluates the model's tables at the same point (zero slews, and for
outputs the 10 fF load plus the model's pin capacitance), applies the block's
cell derate to clock to output, and requires every pair to agree within 2 ps.
We derive 2 ps as follows.

- Input setup and hold are read at the tables' first index point (zero slew
  on both pins). On the layout of run R18 the largest input differences are
  0.15 ps at SS (``in_sb[5]`` setup) and 0.48 ps at FF (``in_sb[1]`` setup).
- Output tables hold the timer's figures at a few loads, some of them a factor
  of eight apart, and the check interpolates linearly between them. The delay
  bends slightly over that span, so the model is a little pessimistic, later
  for late and earlier for early. On the layout of run R18 the largest output
  differences are 1.12 ps at SS (``eg_data[88]`` late) and 0.62 ps at FF
  (``eg_data[412]`` late). Twice the largest, rounded to the picosecond, is
  2 ps.
- Every fault that the check is there to find is far larger: port drivers
  counted on one side only (11 to 14 ps on every output and up to 67 ps on
  inputs), the slow clock to output in the fast view (over 100 ps), a derate
  missing from the clock to output (5% of 0.4 to 0.8 ns, 20 to 40 ps) or the
  block's wire to an output pin left out (up to 15 ps on the pass-through
  outputs).

The resets are not compared, because the block bounds them by
``set_max_delay`` while the models show ordinary setup arcs. The check still
requires those arcs.

Level eqs32
-----------

The level ``eqs32`` is the same RTL at 32 queues, hardened on its own outline.
What is said above holds for it, with the figures of this section. Its views
are built by ``make LEVEL=eqs32 views`` into ``build/eqs32/views`` and
committed under ``views/eqs32/``, with its pin order in
``doc/pin_order_eqs32.rst``. Its Liberty libraries are named ``eqs32_top_ss``
and ``eqs32_top_ff``, and the cell is ``eqs_top`` in both levels, so a top
must read the views of one level only.

.. list-table::
   :header-rows: 1

   * - item
     - ``eqs``
     - ``eqs32``
   * - die (um)
     - 346.518 x 218.160
     - 360.990 x 226.800
   * - ``thru_in`` and ``thru_out`` pin centres, x (um)
     - 149.580 to 213.948
     - 156.348 to 221.244
   * - M9 supply straps, ``VSS`` and ``VDD`` centres (um)
     - 4.86 + 5.4 k and 7.56 + 5.4 k, k = 0 to 62
     - 4.86 + 5.4 k and 7.56 + 5.4 k, k = 0 to 65
   * - extent of the straps in y (um)
     - 2.151 to 216.260 (``VSS``), 2.151 to 216.009 (``VDD``)
     - 2.151 to 224.649 (both)
   * - gap between strap ends of stacked copies (um)
     - 4.05 (``VSS``), 4.30 (``VDD``)
     - 4.30 (both)
   * - flip-flops in each ``clk`` and the ``pclk`` scan chain
     - 1,099 or 1,100, and 72
     - 1,269 or 1,270, and 72

Because the outline and the pass-through pins differ, copies of the two
levels can't be stacked on each other: a column of ports uses one level
throughout. The west and east pins keep their sides and layers, but their
positions come from the pin placer on each outline, so a neighbour's
floorplan takes them from the level's own ``eqs_top_pins.csv``.

The layout of ``eqs32`` is made with the same copies of the memories' LEF
views as ``eqs`` (section Estimates), and the same clearance between pins and
supply bars is asked of the memories' own layouts.

The block's own drop and power of each level, fed at its M9 pins, are from
its whole sign-off run of the repaired RTL (TT, ``workload`` test): R20 for
``eqs`` and R22 for ``eqs32``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``eqs`` (R20)
     - ``eqs32`` (R22)
   * - static drop, ``VDD``
     - 0.59% (4.16 mV)
     - 0.52% (3.6 mV), worst at ``_133485_`` (53.4, 224.4) um
   * - static drop, ``VSS``
     - 0.56% (3.95 mV)
     - 0.56% (3.9 mV), worst at ``clkbuf_leaf_812_clk`` (211.4, 133.9) um
   * - power
     - 138.5 mW
     - 141.1 mW
   * - of it logic
     - 34.8 mW
     - 37.5 mW
   * - of it the macros' Liberty power
     - 51.7 mW
     - 51.5 mW
   * - of it the specified macro estimate
     - 52.0 mW
     - 52.0 mW

The same caveats hold: the drop carries both macro figures and is fed over
every M9 strap, so it errs high, and the top's drop at the block's pins must
stay within 2.5% less the block's own figure on each rail.
