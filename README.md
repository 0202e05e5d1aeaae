# Ooty-EQS

Ooty-EQS is the egress scheduler of one port of an InfiniBand-to-Ethernet
gateway. It takes one 512-bit cell per cycle from the west edge, stores it in a
1,024-cell buffer on sixteen 256x128 and four 256x32 SRAM macros, and sends one
cell per cycle to the link layer on the east edge, ordered by strict priority,
ETS groups and deficit-weighted round robin under a token-bucket shaper per
queue, with per-VL credits and per-priority pause. A 576-bit pass-through bus
of the neighbour port crosses it from south to north. The block is one flat
level, `eqs` (top `eqs_top`), on ASAP7 at 900 MHz, with `NUM_QUEUES` = 24.

![Routed layout of run R09](runs/r09_final.png)

The picture is the routed layout of run R09: sixteen data macros in four slice
groups, the four link macros in the centre of the hub, and the pass-through
corridor between the slice pairs, with the signal wiring on M2 to M7.

## Status

The layout figures below come from the flow at commit `a621323` (run R09,
routed, repaired by the ECO stage, filled and streamed to GDS), the sign-off
figures from the whole `signoff run` on that layout (R09, recorded in
`runs/signoff.csv`), and the bench figures from the bench at the latest
commit. The block is routed and is **not signed off**, and release 1.0 is not
made: the items in `signoff/pending` are open.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, uncertainty 33 ps | 1.111 ns, setup slack >= 0 | sign-off +28.5 ps in `func` (TT +225.1, FF +282.3); the flow's own extraction +13.9 ps | R09 |
| hold at SS and FF | >= 0 | sign-off +26.2 ps at SS, +4.7 ps at FF, both modes; the flow's own extraction +26.5 ps (SS), +10.1 ps (FF), with a 10 ps repair margin | R09 |
| modes `func` and `shift` | both timed | both timed at SS, TT and FF with extracted wires; `shift` setup +6.4 ns, hold as in `func` | R09 |
| grant loop, link chase loop, SRAM read | one cycle each | routed +35.5, +228.4, +461.6 ps (flow's extraction) | R09 |
| clock-pin slew at TT | at most 60 ps | not judged by sign-off (`clocks`, its audit ran out of time); the flow's own figure is at most 56.6 ps at SS | R09 |
| registers on port paths | near the mean clock arrival | not judged by sign-off (`clocks`); the flow's own figure is within 21.7 ps of the mean at SS and FF | R09 |
| slew, load, port buffers | Liberty's limits, a buffer at every port | pass (sign-off `electrical`): worst slew 0.253 ns of 0.32 at SS, every port buffered | R09 |
| ingress and egress rate with every queue active | 100% each way | 100% in, 100% out | bench `workload` |
| grant to first egress beat | at most 6 cycles | 5 cycles | bench `workload` |
| size | about 50,000 instances (estimate at 32 queues) | 86,848 instances at synthesis; the planned size is corrected to about 87,000 at 24 queues, derived by unit in `doc/plan.rst` | R02, `scripts/size_by_unit.py` |
| `NUM_QUEUES` | 24 to 40 | 24 | R01, R02 |
| starting utilization | 52% | 52.01% | R09 |
| outline | about 1.6:1 | die 345.006 x 216.000 um (74,521 um2), 1.597:1, within the locked goal; core 340.686 x 211.680 um | R09 |
| SLVT share | at most 35% of instances | 14.0% of the final cells | R09 |
| macro area | 23,876.2 um2 | 23,876.2 um2 | R09 |
| no 256x256 macro in netlist or layout | none | none in the netlist, placed and final DEF | R09 |
| signal layers | M1 to M7 | M2 to M7, none on M8 and M9 | R09 |
| static IR drop | within 2.5% per rail | VDD 0.543% (3.8 mV), VSS 0.746% (5.22 mV), sign-off `ir`; estimates, since the macros' power is the specification's figure | R09 |
| power | | 137.7 mW at TT on the `workload` test, 103.8 mW of it the macros' estimate | R09 |
| DRC | no class beyond a stock block's | fails (open): M4.S.2 (350 markers, pins against the macros' own supply bars) and M4.W.5 (4, unused link macro outputs) | R09 |
| LVS | clean | passed (sign-off `lvs`: metal and vias traced to every pin; the macros are black boxes) | R09 |
| scan chains | about 16, one clock each | 16 chains, 1,088 or 1,089 flip-flops on `clk`, 72 on `pclk`; a pattern passes through each on the final netlist | R09, `make scan-sim-final` |
| no unknown control output after reset | none | none in the four-state run | `make fourstate` |
| RTL coverage by the bench | 90% of lines and branches | 99.6% of lines, 99.0% of branches | CI `bench` step |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | CI `bench` step |
| layout instances | | 273,844 (108,268 cells and macros, 12,104 taps, 109,200 decap cells, 44,272 fillers) | R09 |

Closed: the specification (`doc/`), the queue manager models, the RTL at full
size, the testbench and reference model with coverage and mutants,
constraints for both modes, the floorplan, power grid, scan insertion,
placement, clock tree, global and detailed routing, the routed ECO stage, fill
and GDS, the hand-off views and pin order with their checks, the project's own
checks, and CI through placement. Sign-off passes every check that it judged
in R09 except `drc`.

Open:

- `drc`: two rules of the kit's DRC deck. M4 spacing (350 markers) lies
  inside the memory macros' own views: pins that end 24 nm from the macro's
  M4 supply bar on the same track, where the deck asks 40 nm. A lone macro
  with no wire shows them, so no routing change removes them. M4 width (4
  markers) is at two unused link macro outputs that get no wire; an M4 stub
  on each unused output cleared them in a trial and is the next flow change.
- `sdc`, `exceptions`, `constrained`, `clocks`: not judged. Their audit
  searches from every port bit twice, about five hours on this netlist, and
  R09's 180 minute time-out ended it. `patience = 6` is set for the next
  whole run. The clock slew and port register figures above are the flow's
  own until then.
- Global route ends with 53 tracks of overflow, one track over on single
  gcell edges at the link macros' pin edges and in the hub's north-west, and
  detailed routing starts from up to 100 tracks (run R07), ending with no
  router marker.
- Hold at FF is +4.7 ps at sign-off, 5.4 ps under the flow's own figure on the
  same input path; the flow's 10 ps margin covers it, but a block's hold can
  read a few picoseconds worse in the chip's flat timing.
- One mutant in the control draw survives: entry 7 of bank 2's link write
  buffer. The buffer never holds more than 6 entries, because the writer stops
  at 4, so no test can reach it (the check allows it: 19 of 20 caught).

## Hand-off views

`make views` builds them from the final layout into `build/views/`, one corner
a session; `make views-update` copies the committed ones. `doc/integration.rst`
says how to place and connect the block.

| view | committed | built |
|---|---|---|
| abstract LEF (pins, M1 to M8 obstructed, supply pins on M9) | `views/eqs_top.lef` | `build/views/eqs_top.lef` |
| Liberty timing model at SS and FF | `views/eqs_top_ss.lib`, `views/eqs_top_ff.lib` | `build/views/` |
| pin order for both neighbours, west and east | `views/eqs_top_pins.csv`, `views/eqs_top_pins.tcl`, `doc/pin_order.rst` | `build/views/` |
| gate netlist, SPEF, GDS, integration SDC | | `build/views/` |

`make check-pin-order` compares the committed pin order with the final DEF
(and `thru_out[i]` with the x of `thru_in[i]`), and `make check-views` compares
the Liberty models with the block's own port timing (within 2 ps) and the LEF
with the GDS. Sign-off's `rebuilt` compares the committed views with the
rebuilt ones.

## RTL freeze

The RTL is frozen as it stands since commit `df0aea5`, its last change. The
routed runs R07 to R09 called for no change to it: their findings were
settled in the flow (port buffers, macro spacing) and in the sign-off
configuration (unread inputs that the interface note ignores). From now on an
RTL change needs a reason from a report, a review or a failing test, named in
its commit message.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks, the four-state reset run, synthesis, floorplan, power grid, scan and
placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal placement or an unconnected supply), the project's own
checks of the layout, a scan shift through every chain of the placed netlist,
the equivalence check of the placed netlist against the RTL, and the sign-off
command's early check on the placed DEF. It takes about 20 minutes. Other
targets: `make synth`, `make place`, `make equiv`, `make early`, the layout
stages `make cts`, `make groute`, `make route`, `make eco`, `make final` and
`make gds`, `make views`,
and `make model` for the Murphi models of the queue manager (outside CI).

    make signoff

rebuilds the level from the RTL to GDS (about 12 minutes on 8 threads) and
the hand-off views, then runs the four-state reset run, the scan shift through
every chain of the final netlist, the macro, threshold, pin order and view
checks on the final layout and a whole `signoff run` (R09 took almost four
hours with the audit cut off at three). It runs outside CI, and prints
how many of these steps passed.

The project needs the installed tools named in `tools/README.rst`, the ASAP7
platform of OpenROAD-flow-scripts, OpenROAD and KLayout (pictures and the GDS
merge), Verilator, and the `signoff` command, which is the project's
sign-off. Build products go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench, reference model, Murphi models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, fill, GDS and view scripts |
| `views/` | committed hand-off views, generated by `make views` |
| `scripts/`, `tests/cases/` | own checks of the layout and the views, the size count by unit, and their bad inputs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | interface, plan, design review, integration notes, pin order, queue manager models |
| `runs/` | run table and records |
