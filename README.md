# Ooty-EQS

Ooty-EQS is the egress scheduler of one port of an InfiniBand-to-Ethernet
gateway. It takes one 512-bit cell per cycle from the west edge, stores it in a
1,024-cell buffer on sixteen 256x128 and four 256x32 SRAM macros, and sends one
cell per cycle to the link layer on the east edge, ordered by strict priority,
ETS groups and deficit-weighted round robin under a token-bucket shaper per
queue, with per-VL credits and per-priority pause. A 576-bit pass-through bus
of the neighbour port crosses it from south to north. The block is built flat
on ASAP7 at 900 MHz (top `eqs_top`) as two levels from the same RTL: `eqs`,
with `NUM_QUEUES` = 24, and the derivative `eqs32`, with `NUM_QUEUES` = 32,
on its own outline. Each level's design description (`design.json`,
`designs/eqs32.json`) selects the queue count.

Main holds the RTL with five faults of release 1.1 repaired (section RTL
changes) and a new layout of each level, and both levels on it are signed
off: `make signoff SIGNOFF_FLAGS=--record` from a clean clone ended with
**SIGNOFF PASS** for `eqs` at commit `ae14f31` (run R20) and for `eqs32`
at commit `a9b52ec` (run R22). The commits after them change documents,
run records and the sign-off configurations' goals, which the locked limits
now hold, and no design, constraint, flow or view. No release has been made
of the repaired RTL: release 1.1 (commit `67da24b`) still holds both levels
as they were before the repairs.

![Layout of eqs (run R18)](runs/r18_final_small.png)

The picture is the routed layout of `eqs` from run R18, which R20 rebuilt
byte for byte and signed off (full size in
`runs/r18_final.png`; `eqs32`'s is `runs/r19_final_small.png`). It shows
sixteen data macros in four slice groups, the four link macros in the centre
of the hub, and the pass-through corridor between the slice pairs, with the
signal wiring on M2 to M7.

## Status

### Main after release 1.1

Five faults of release 1.1's RTL were found by directed tests at the ports
and by reading the APB crossing against its stated premise. Each is mended at
both queue counts, and each has a test in the bench that failed on the RTL
before its mend at both levels and passes after it:

| fault | interface note | bench run |
|---|---|---|
| a `PRIO` change while a queue held cells left the occupancies wrong after it drained | Priorities and cell limits | `buffer` |
| `in_stop` rose four cycles after a sop was taken, so a source that honoured it had a packet discarded | Priorities and cell limits | `buffer` |
| one VL claim a cycle over all VLs, and an owner blocked every other VL's claim | VL claims | `credit` |
| a queue's next packet on another VL was not eligible in the cycle after its packet | Scheduling | `scheduling` |
| a core reset could make the core rewrite the APB read word while the APB side sampled it | Clocks and resets | `core_reset` |

The commits and their reasons are listed in the plan (section RTL changes).
The interface note states the resulting behaviour (when a sop counts towards
the occupancy and a cell leaves it, the window in which `in_stop` counts a
just-taken sop against every priority, counting under the former priority
after a `PRIO` change, the claim's effect from cycle t + 2, and which APB
transfers a core reset meets). Each level then got one new layout: the hub
region of `eqs` is sized for a fill of 0.65 (global route fell from 118 to
40 tracks of overflow), and `eqs32` places again after the first setup
repair (R19). The locked limits carry the aspect-ratio goal (1.55 to
1.65) and each level's die area at its first placement as goals.

| level | queues | die | layout | sign-off | views committed | views built by `make views` |
|---|---|---|---|---|---|---|
| `eqs` | 24 | 346.518 x 218.160 um (75,596 um2, 1.588:1) | R18 | R20 at `ae14f31`: SIGNOFF PASS, 28 checks | `views/`, `doc/pin_order.rst` | `build/views/` |
| `eqs32` | 32 | 360.990 x 226.800 um (81,873 um2, 1.592:1) | R19 | R22 at `a9b52ec`: SIGNOFF PASS, 28 checks | `views/eqs32/`, `doc/pin_order_eqs32.rst` | `build/eqs32/views/` |

### Level eqs

`eqs` on the repaired RTL is signed off by run R20 (record
`runs/r20_eqs_signoff.rst`): `make signoff SIGNOFF_FLAGS=--record` in a
clean clone of commit `ae14f31` rebuilt the level from the RTL to GDS and
its hand-off views, passed the seven own steps and ended the whole `signoff
run` with **SIGNOFF PASS** (28 checks passed; `lock`, `frozen`, `antenna`,
`levels`, `faults` and `record` do not apply; 11,827 s). Its build is the
layout of run R18 (record `runs/r18_eqs_repaired.rst`) byte for byte, and
its figures are the rows of `eqs` in `runs/signoff.csv`. R18's own sign-off
run, started at commit `e4428d7`, was ended in its audit by the stop of its
session and gave no verdict. Release bars (`signoff run --release`) were
not run on it: the project's own overflow row stands open (below).

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, uncertainty 33 ps | 1.111 ns, setup slack >= 0 | +36.4 ps at SS (a queue's rate register into its token bucket), +155.0 ps at TT, +209.6 ps at FF | R20 |
| `shift` mode | setup and hold >= 0 | setup +6.43 ns at SS; hold as in `func` | R20 |
| hold at SS, TT and FF | >= 0 | +18.9 ps, +14.1 ps, +5.6 ps (FF: the write register of channel 0 into a buffer macro's data input) | R20 |
| grant loop, link chase loop, SRAM reads | one cycle each | routed +47.2, +270.6, +427.4 (data), +311.1 (link) ps (flow's extraction); sign-off's worst path at SS is another one | R18 |
| clock-pin slew at TT | at most 60 ps | 27.8 ps at worst, 0 of 16,565 clock pins over | R20 |
| port registers from the mean clock arrival at SS | at most 5% of the period (55.6 ps) | 16.5 ps at worst, 0 of 2,306 over; clock skew 36.9 ps, latency 312 ps | R20 |
| slew, load, port buffers | Liberty's limits, a buffer at every port | pass (`electrical` 13 of 13); worst slew 0.257 ns against 0.32 ns | R20 |
| ingress and egress rate with every queue active | 100% each way | 100% in, 100% out | R20, bench `workload` |
| grant to first egress beat | at most 6 cycles | 5 cycles | R20, bench `workload` |
| size | about 50,000 instances (estimate at 32 queues) | 90,718 instances at synthesis (sign-off counts 90,463 cells, buffers and ties aside); count by unit in the plan (section Size) | R20, `scripts/size_by_unit.py` |
| `NUM_QUEUES` | 24 to 40 | 24 | R01, R02 |
| starting utilization | 52% | 52.01% | R20 |
| outline | about 1.6:1 (locked goal 1.55 to 1.65) | die 346.518 x 218.160 um (75,596 um2), 1.588:1; core 342.198 x 213.840 um; the die area is a locked goal (75,576 to 75,617 um2) | R20 |
| SLVT share | at most 35% of instances | 22.0% of the final cells (25,116 of 114,077) | R20 |
| no 256x256 macro in netlist or layout | none | none in the netlist and the final DEF | R20 |
| static IR drop | within 2.5% per rail | VDD 0.59% (4.16 mV), VSS 0.56% (3.95 mV) | R20 |
| power | | 138.5 mW at TT on the `workload` test: logic 34.8 mW, macros 103.7 mW (51.7 their Liberty power, 52.0 the specification's estimate) | R20 |
| DRC | no class beyond a stock block's | pass (`drc` 3 of 3, 0 judged markers, on 154 of 770 windows); draws with seeds 3 to 10 pass too, 440 of 770 windows reached in all | R20, R22 |
| LVS | clean | pass (`lvs`; the macros are black boxes) | R20 |
| routing | no open, short or marker | 0 of 120,838 nets open, 0 shorts, 0 rule markers; 1,437,048 um of wire | R20 |
| scan chains | about 16, one clock each | 16 chains, 1,099 or 1,100 flip-flops on `clk`, 72 on `pclk`; a pattern passes through each on the final netlist | R20 |
| no unknown control output after reset | none | none in the four-state run | R20 |
| gate-level runs | every run on both netlists | 24 of 24 | R20 |
| coverage | lines and branches at least 90% | 99.6% of lines, 99.1% of branches | R20 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (survivors 0 and 97, below) | R20 |
| layout instances | | 288,543 (114,097 cells and macros, 12,204 taps, 113,547 decap cells, 48,695 fillers) | R18 |

Open for `eqs`:

- Global route ends with 40 tracks of overflow (51 after its first pass),
  one track over on single gcell edges in the middle of the hub, and
  detailed routing, which starts from up to 100, ends with no router marker
  (R18). The row `global_route_overflow` stands in `signoff/pending`.
- Hold at FF is +5.6 ps at sign-off (+6.2 ps in the flow) after the ECO
  stage's decap fill and last detailed route, against the 10 ps that the
  hold repair keeps in hand before that route; a block's hold can read a
  few picoseconds worse in the chip's flat timing.
- DRC is judged on windows; 330 of the 770 windows were taken by neither
  R20's draw nor the draws with seeds 3 to 10, and are unchecked.
- `signoff run --release` was not run on this layout.
- Mutant 0 of the draw at 24 queues survives: one bit of the top block's
  claim offer stuck at 1. The top block loses every class tie and its false
  offer has class 0, so no input can show it at 24 queues (at 32 queues the
  same kind of bit in a lower block is caught by the `credit` run).
- The layout is made with the flow's own copies of the two memories' LEF
  views, whose M4 supply bars start 24 nm further from the pins than the
  kit's, so that a pin on a bar's track meets the deck's 40 nm line-end
  spacing (see the integration notes, section Estimates). The memories' own
  layouts, supplied at assembly, must keep that clearance.
- One mutant in the control draw survives (number 97): the row address of
  entry 7 of bank 2's link write buffer. The buffer never holds more than 6
  entries, because the writer stops at 4 (the plan, section Link write
  buffer), so no test can reach it.
- Assertions in the RTL are not held off during reset: in a run that starts
  from random or unknown register values, some fire before the reset has
  acted (for example the scheduler's `a_claim_owner` at the first edge from
  all ones). The sign-off bench starts from zeros and is not affected, and
  netlists carry no assertions.

### Level eqs32

`eqs32` is the same RTL at 32 queues, selected by `designs/eqs32.json`,
built by the same scripts as `eqs` with the settings of
`flow/levels/eqs32.tcl` and signed off by `signoff/eqs32.toml`
(`make LEVEL=eqs32 ...`). Its layout of the repaired RTL is run R19 (record
`runs/r19_eqs32_repaired_layout.rst`): die 360.990 x 226.800 um at 52.00%,
a second placement after the first setup repair, and detailed routing with
no router marker.

It is signed off by run R22 (record `runs/r22_eqs32_signoff.rst`): `make
LEVEL=eqs32 signoff SIGNOFF_FLAGS=--record` in a clean clone of commit
`a9b52ec` rebuilt the level from the RTL to GDS and its hand-off views,
R19's layout byte for byte, passed the seven own steps and ended the whole
`signoff run` with **SIGNOFF PASS** (28 checks passed; `lock`, `frozen`,
`antenna`, `levels`, `faults` and `record` do not apply; 22,085 s). Its
figures are the rows of `eqs32` in `runs/signoff.csv`. The run before it,
R21 at `ae14f31`, passed its own steps and 23 checks and was ended by the
stop of its session in the audit of the constraints, with no verdict
(record `runs/r21_eqs32_signoff.rst`).

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, uncertainty 33 ps | 1.111 ns, setup slack >= 0 | +35.0 ps at SS (a queue's rate register into its token bucket), +158.1 ps at TT, +220.3 ps at FF | R22 |
| `shift` mode | setup and hold >= 0 | setup +6.44 ns at SS; hold as in `func` | R22 |
| hold at SS, TT and FF | >= 0 | +23.5 ps, +13.3 ps, +7.3 ps (all three scan shift paths into `SI` pins) | R22 |
| clock-pin slew at TT | at most 60 ps | 28.1 ps at worst, 0 of 19,109 clock pins over | R22 |
| port registers from the mean clock arrival at SS | at most 5% of the period (55.6 ps) | 29.9 ps at worst, 0 of 2,307 over; clock skew 53.8 ps, latency 312 ps | R22 |
| slew, load, port buffers | Liberty's limits, a buffer at every port | pass (`electrical` 13 of 13); worst slew 0.256 ns against 0.32 ns | R22 |
| ingress and egress rate with every queue active | 100% each way | 100% in, 100% out | R22, bench `workload` |
| grant to first egress beat | at most 6 cycles | 5 cycles | R22, bench `workload` |
| size | about 50,000 instances (estimate at 32 queues) | 114,783 instances at synthesis (sign-off counts 113,753 cells, buffers and ties aside) | R22 |
| `NUM_QUEUES` | 24 to 40 | 32 | R22 |
| starting utilization | 52% | 52.00% | R22 |
| outline | about 1.6:1 (locked goal 1.55 to 1.65) | die 360.990 x 226.800 um (81,873 um2), 1.592:1; the die area is a locked goal (81,852 to 81,893 um2) | R22 |
| SLVT share | at most 35% of instances | 19.8% of the final cells (28,210 of 142,127) | R22 |
| no 256x256 macro in netlist or layout | none | none in the netlist and the final DEF | R22 |
| static IR drop | within 2.5% per rail | VDD 0.52% (3.6 mV), VSS 0.56% (3.9 mV) | R22 |
| power | | 141.1 mW at TT on the `workload` test: logic 37.5 mW, macros 103.5 mW (51.5 their Liberty power, 52.0 the specification's estimate) | R22 |
| DRC | no class beyond a stock block's | pass (`drc` 3 of 3, 0 judged markers, on 171 of 851 windows); draws with seeds 3 to 7 pass too, 429 of 851 windows reached in all | R22 |
| LVS | clean | pass (`lvs`; the macros are black boxes) | R22 |
| routing | no open, short or marker | 0 opens, 0 shorts, 0 rule markers; 1,658,856 um of wire | R22 |
| scan chains | about 16, one clock each | 16 chains, 1,269 or 1,270 flip-flops on `clk`, 72 on `pclk`; a pattern passes through each on the final netlist | R22 |
| no unknown control output after reset | none | none in the four-state run | R22 |
| gate-level runs | every run on both netlists | 24 of 24 | R22 |
| coverage | lines and branches at least 90% | 99.6% of lines, 99.1% of branches | R22 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (survivor 97, below) | R22 |

The per-VL claim ranking and the next packet's credit compare grew the
level by about 10% (114,783 instances at synthesis against 104,492 in
release 1.1). The sign-off run of `eqs32` takes about six hours, most of it
in the audit of the constraints, which searches for paths from each of the
1,248 input bits twice in each mode; each search costs about 5.4 s at
`eqs32` and 3.7 s at `eqs`, whatever the bit's fan-out (a timing probe
outside the sign-off command, `runs/r22_port_search.tcl`, R22). A whole run
of `eqs32` therefore has to start at the beginning of a session.

Open for `eqs32`:

- Global route ends with 166 tracks of overflow (168 after its first pass),
  one or two tracks over on single gcell edges, most in the hub's
  north-west; detailed routing starts from up to 200 and ends with no
  router marker (R19). The row `eqs32_global_route_overflow` stands in
  `signoff/pending`.
- `signoff run --release` was not run on this layout.
- DRC is judged on windows; R22's draw and the draws with seeds 3 to 7
  reach 429 of the 851 windows, and 422 are unchecked.
- Hold at FF is +7.3 ps at sign-off, on a scan shift path; as for `eqs`,
  a block's hold can read a few picoseconds worse in the chip's flat
  timing.
- Mutant 97 in the control draw survives, as at `eqs` (entry 7 of a link
  write buffer, unreachable). The other weaknesses listed for `eqs`
  (assertions during reset, the memories' LEF copies) hold here too.

### Release 1.1

**Release 1.1** is commit `67da24b`, with both levels as they were before
the RTL repairs (record `runs/r16_release_1_1.rst`). For each level, `make
signoff SIGNOFF_FLAGS=--record` in a clean clone of that commit ended with
**SIGNOFF PASS** (run R13 for `eqs32`, R14 for `eqs`), and `signoff run
--release` on that build ended with **SIGNOFF PASS** under the release bars
(R16 and R17). `eqs` of release 1.1 is release 1.0 (commit `0e54d53`,
run R11) byte for byte. The five faults above are in that RTL. Its figures
stand in the run records R11, R13, R14, R16 and R17; the rows of
`runs/signoff.csv` are those of the repaired RTL (R20 for `eqs`, R22 for
`eqs32`).

The trial patches of run R15 (`runs/r15_overflow/`) apply to commit
`67da24b`; they stand outside the build and CI. The second placement of
one of them is now part of the flow (R19).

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
| the same for `eqs32` (`make LEVEL=eqs32 views`) | `views/eqs32/`, `doc/pin_order_eqs32.rst` | `build/eqs32/views/` |

The two levels have different outlines and pin positions, so a stack of ports
uses one level throughout. The Liberty libraries are named `eqs_top_ss` and
`eqs_top_ff` for `eqs`, and `eqs32_top_ss` and `eqs32_top_ff` for `eqs32`.

`make check-pin-order` compares the committed pin order with the final DEF
(and `thru_out[i]` with the x of `thru_in[i]`), and `make check-views` compares
the Liberty models with the block's own port timing (within 2 ps) and the LEF
with the GDS. Sign-off's `rebuilt` compares the committed views with the
rebuilt ones.

## RTL changes

The RTL was frozen at commit `df0aea5` and no longer is: an RTL change needs
a reason from a report, a review or a failing test, named in its commit
message. The changes since, with their reasons and the bench runs whose
tests failed before them, are listed in the plan (section RTL changes): the
queue-count selection of each level (`6f54e9f`) and the five repairs above
(`8eeff95`, `809b93a`, `bb4260f`, `508a717`).

## Use

Every target builds the level `eqs` unless `LEVEL=eqs32` is given, for
example `make LEVEL=eqs32 place`; the build folder of `eqs32` is
`build/eqs32/`. The test command, which CI runs, is

    make ci

For each level, it runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks, the four-state reset run, synthesis, floorplan, power grid, scan and
placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal placement or an unconnected supply), the project's own
checks of the layout, a scan shift through every chain of the placed netlist,
the equivalence check of the placed netlist against the RTL, and the sign-off
command's early check on the placed DEF, and the bench's queue-count check
(`make bench-level-selftest`); then the self-tests of the own checks. On a
clean clone of commit `7a73ee4` with an empty `HOME` it passed its 24 steps
in 37 minutes, at the lowest scheduling priority beside the audit of the
whole sign-off run R22 on the same machine. Other targets: `make synth`, `make place`, `make equiv`, `make
early`, the layout stages `make cts`, `make groute`, `make route`, `make
eco`, `make final` and `make gds`, `make views`, and `make model` for the
Murphi models of the queue manager (outside CI).

    make signoff

rebuilds the level from the RTL to GDS (about 5 minutes on 8 threads for
`eqs` in R18) and the hand-off views, then runs the four-state reset run,
the scan shift through every chain of the final netlist, the macro,
threshold, pin order and view checks on the final layout and a whole
`signoff run`. Its audit of the constraints searches from every port bit
twice and is the longest check: the whole run took 3 h 17 min for `eqs`
in R20 and 6 h 8 min for `eqs32` in R22 (3 h 10 min in R13, at release
1.1). Only one whole run fits the machine's
memory at a time. `make LEVEL=eqs32 signoff` does the same for `eqs32`. It
runs outside CI, and prints how many of these steps passed. `make signoff
SIGNOFF_FLAGS=--record` records the run's figures in `runs/signoff.csv`,
and `make readme-picture` writes the README's picture of the final layout.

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
