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
`designs/eqs32.json`) selects the queue count. Release 1.1 (commit
`67da24b`) holds both levels; release 1.0 (commit `0e54d53`) held `eqs`
alone, which 1.1 keeps byte for byte.

![Released layout (run R10, rebuilt bit for bit by release run R11)](runs/r10_final_small.png)

The picture is the released layout: the routed layout of run R10 (full size
in `runs/r10_final.png`), which the release run R11 rebuilt bit for bit from
a clean clone. It shows sixteen data macros in four slice
groups, the four link macros in the centre of the hub, and the pass-through
corridor between the slice pairs, with the signal wiring on M2 to M7.

## Status

### Release 1.1

**Release 1.1** is commit `67da24b`, with both levels (record
`runs/r16_release_1_1.rst`). For each level, `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of that commit rebuilt the level
from the RTL to GDS and its hand-off views, passed the eight own steps and
ended its whole `signoff run` with **SIGNOFF PASS** (28 checks passed; run
R13 for `eqs32`, R14 for `eqs`), and `signoff run --release` on that build
ended with **SIGNOFF PASS** under the release bars (30 checks passed, `lock`
and `record` among them; R16 for `eqs32`, R17 for `eqs`). The `record`
check of each found every measured figure equal to the level's rows in
`runs/signoff.csv`. The `--release` runs were made in the working
repository, where `lock` finds the locked limits, on the clones' builds
(byte for byte). `eqs` is release 1.0 unchanged: its synthesized netlist,
final DEF, final netlist, GDS and views are 1.0's byte for byte (R14).

| level | queues | die | sign-off runs | views committed | views built by `make views` |
|---|---|---|---|---|---|
| `eqs` | 24 | 345.006 x 216.000 um | R14, R17 (figures of R11) | `views/`, `doc/pin_order.rst` | `build/views/` |
| `eqs32` | 32 | 357.318 x 222.480 um | R13, R16 | `views/eqs32/`, `doc/pin_order_eqs32.rst` | `build/eqs32/views/` |

What stays open at the release is listed under each level below. Two rows of
the project's own stand in `signoff/pending`, the global route overflow of
each level, which the sign-off command does not judge; detailed routing of
both ends with no router marker.

### Level eqs

**Release 1.0** is commit `0e54d53`, signed off by run R11 (record
`runs/r11_release.rst`): `make signoff SIGNOFF_FLAGS=--record` in a clean
clone of main at that commit rebuilt the level from the RTL to GDS and the
hand-off views, passed every own step (8 passed, 0 failed) and ended its
whole `signoff run` with **SIGNOFF PASS**: 28 checks passed, and `lock` (no
source of the locked limits beside a clean clone; `signoff lock` passes in
the working repository), `frozen`, `antenna`, `levels`, `faults` and
`record` (figures written) do not apply. The clone's final DEF, netlist and
GDS are bit for bit those of run R10, and its recorded figures equal R10's,
so `runs/signoff.csv` is unchanged. A `signoff run --release` on the same
build and commit also ended with **SIGNOFF PASS** under the release bars
(30 checks passed, `lock` and `record` among them; R11's record). One own
item stays open in `signoff/pending` (global route overflow, below), which
the sign-off command does not judge.

The figures below name their run: R11 for sign-off and the own steps of the
release, whose flow reports equal R10's (the same layout), and the bench for
figures from the bench at the latest commit. Release 1.1's runs of `eqs`
(R14 and R17) rebuilt the same layout and measured the same figures, so they
stand for release 1.1 as well.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, uncertainty 33 ps | 1.111 ns, setup slack >= 0 | sign-off +32.2 ps in `func` (TT +207.1, FF +264.4); the flow's own extraction +16.7 ps | R11 |
| hold at SS, TT and FF | >= 0 | sign-off +23.8 ps at SS, +14.7 ps at TT, +8.0 ps at FF, both modes; the flow's own extraction +24.1 ps (SS), +10.0 ps (FF), with a 10 ps repair margin | R11 |
| modes `func` and `shift` | both timed | both timed at SS, TT and FF with extracted wires; `shift` setup +6.45 ns, hold as in `func` | R11 |
| grant loop, link chase loop, SRAM read | one cycle each | routed +46.3, +236.4, +457.9 ps (flow's extraction) | R11 |
| clock-pin slew at TT | at most 60 ps | pass (sign-off `clocks`, 16 of 16): 32.6 ps; the flow's own session at TT reads 58.2 ps at worst on a clock gate's clock pin (`u_buffer.g_chan[2].u_read_gate.u_icg`) | R11; the flow's TT session R10 |
| registers on port paths | sign-off `clocks`: within 5% of the period (55.6 ps) of the mean clock arrival | pass: within 21.3 ps of the mean; clock skew 35.9 ps, latency 306 ps at SS | R11 |
| slew, load, port buffers | Liberty's limits, a buffer at every port | pass (sign-off `electrical`, 13 of 13): worst slew 0.252 ns of 0.32 at SS, every port buffered | R11 |
| ingress and egress rate with every queue active | 100% each way | 100% in, 100% out | bench `workload` |
| grant to first egress beat | at most 6 cycles | 5 cycles | bench `workload` |
| size | about 50,000 instances (estimate at 32 queues) | 86,848 instances at synthesis of the frozen RTL; the planned size is corrected to about 87,000 at 24 queues, derived by unit in the plan (section Size) | R04, `scripts/size_by_unit.py` |
| `NUM_QUEUES` | 24 to 40 | 24 | R01, R02 |
| starting utilization | 52% | 52.01% | R11 |
| outline | about 1.6:1 | die 345.006 x 216.000 um (74,521 um2), 1.597:1, within the locked goal; core 340.686 x 211.680 um | R11 |
| SLVT share | at most 35% of instances | 19.2% of the final cells (20,752 of 108,347) | R11 |
| macro area | 23,876.2 um2 | 23,876.2 um2 | R11 |
| no 256x256 macro in netlist or layout | none | none in the netlist and the final DEF | R11 |
| signal layers | M1 to M7 | M2 to M7, none on M8 and M9 | R11 |
| static IR drop | within 2.5% per rail | VDD 0.49% (3.45 mV), VSS 0.54% (3.81 mV), sign-off `ir`; estimates, since the macros' power is the specification's figure | R11 |
| power | | 138.0 mW at TT on the `workload` test: 34.2 mW of logic, 51.8 mW of the macros' own Liberty power, and the specification's 52.0 mW for the 20 macros, which sign-off adds on top (so the drop analysis carries both macro figures, which errs high) | R11 |
| DRC | no class beyond a stock block's | pass (sign-off `drc`, 3 of 3 on the 154 of 770 windows that it draws); more draws pass, `--seed 2` in R10, `--seed 3` to `10` in R11 and `--seed 11` to `16` on the same layout at release 1.1; the draws on hand, without `--seed 2`, reached 523 distinct windows of 770, and the other 247 are unchecked | R11; draws in `runs/r16_release_1_1.rst` |
| LVS | clean | pass (sign-off `lvs`: metal and vias traced to every pin; the macros are black boxes) | R11 |
| scan chains | about 16, one clock each | 16 chains, 1,088 or 1,089 flip-flops on `clk`, 72 on `pclk`; a pattern passes through each on the final netlist | R11, `make scan-sim-final` |
| no unknown control output after reset | none | none in the four-state run | R11, `make fourstate` |
| RTL coverage by the bench | 90% of lines and branches | 99.6% of lines, 99.0% of branches | CI `bench` step |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | R11 |
| layout instances | | 272,913 (108,367 cells and macros, 12,104 taps, 109,220 decap cells, 43,222 fillers) | R11 |

Closed: the specification (`doc/`), the queue manager models, the RTL at full
size, the testbench and reference model with coverage and mutants,
constraints for both modes, the floorplan, power grid, scan insertion,
placement, clock tree, global and detailed routing, the routed ECO stage, fill
and GDS, the hand-off views and pin order with their checks, the project's own
checks, CI through placement for both levels, release 1.0, and release
1.1 with the level `eqs32` (R13 and R16, below). The release run R11 passes
`rebuilt`,
`size`, `design`, `placement`, `structure`, `grid`, `crossings`, `equiv`,
`lvs`, `bench`, `rtl`, `coverage`, `macros`, `parasitics`, `electrical`,
`slack`, `corners`, `power`, `ir`, `gatesim`, `routing`, `drc`, `mutants`,
`sdc`, `exceptions`, `constrained`, `clocks` and `goals` (`lock`, which
does not apply in a clean clone, passed in R10 and passes in the working
repository), and its figures are recorded in `runs/signoff.csv`. The two DRC rules that failed in R08 and
R09 (M4 spacing at the memories' pins, M4 width at unused link macro outputs)
are fixed in the flow (run record R10).

Open:

- The hold margin at FF is thin: +8.0 ps at sign-off, and a block's hold can
  read a few picoseconds worse in the chip's flat timing.
- Global route ends with 45 tracks of overflow, one track over on single
  gcell edges at the link macros' pin edges and in the hub's north-west, and
  detailed routing starts from up to 100 tracks, ending with no router
  marker (R10). Taller hub regions, routability-driven placement, density
  strips at the link macros and more global route rounds were tried (run
  R07), and the row stays in `signoff/pending`.
- The layout is made with the flow's own copies of the two memories' LEF
  views, whose M4 supply bars start 24 nm further from the pins than the
  kit's, so that a pin on a bar's track meets the deck's 40 nm line-end
  spacing (see the integration notes, section Estimates). The memories' own
  layouts, supplied at assembly, must keep that clearance.
- DRC is judged on windows. Every draw of 154 of the 770 windows that
  ended passed (the run's own and `--seed 2` to `16`; `--seed 17` ended in
  ERROR on a full disk, R17's record), and the draws on hand reach
  523 distinct windows; the other 247 were not checked. The
  windows were told apart by the layers, shape counts and extents of each
  window's clipped GDS in the draws' output folders (the run's own draw and
  the `--release` run's, with the same seed, gave the same 154).
- The Liberty models agree with the block's own timing within the 2 ps that
  the integration notes derive, but the largest difference on the released
  layout, 1.14 ps at SS (R11), is more than half of it, so the tolerance no
  longer holds twice the largest difference as first derived.
- One mutant in the control draw survives (R10 and R11, number 97): the row address
  of entry 7 of bank 2's link write buffer. The buffer never holds more than
  6 entries, because the writer stops at 4 (the plan, section Link write
  buffer), so no test can reach it. A bench probe, outside the repository,
  counted at most 6 entries in every bank over all 12 tests, and the
  `buffer` test holds entries across reads of every bank. The check allows
  it (19 of 20 caught).

### Level eqs32

`eqs32` is the frozen RTL at 32 queues, selected by `designs/eqs32.json`,
built by the same scripts as `eqs` with the settings of
`flow/levels/eqs32.tcl` and signed off by `signoff/eqs32.toml`
(`make LEVEL=eqs32 ...`). Its first layout is run R12 (record
`runs/r12_eqs32_first_layout.rst`), after which `eqs` rebuilt to release
1.0's synthesized netlist, final DEF, final netlist, GDS and views byte for
byte, so release 1.0 stands unchanged.

**`eqs32` is signed off** by run R13 (record `runs/r13_eqs32_signoff.rst`):
`make LEVEL=eqs32 signoff SIGNOFF_FLAGS=--record` in a clean clone of main
at commit `67da24b` rebuilt the level from the RTL to GDS (R12's layout, byte
for byte) and its views, passed every own step (8 passed, 0 failed) and ended
its whole `signoff run` with **SIGNOFF PASS**: 28 checks passed, and `lock`
(no source of the locked limits beside a clean clone), `frozen`, `antenna`,
`levels`, `faults` and `record` (figures written to `runs/signoff.csv`) do
not apply. Run R14 (record `runs/r14_eqs_signoff.rst`) did the same for
`eqs` at `67da24b`: it rebuilt `eqs` byte for byte (the MD5 sums of release
1.0), passed all eight steps and ended with **SIGNOFF PASS** (28 checks),
with the figures of R11. The `--release` run of `eqs32` on that build, R16
(record `runs/r16_release_1_1.rst`), ended with **SIGNOFF PASS** under the
release bars (30 checks passed, `lock` and `record` among them, its figures
equal to R13's). The `--release` run of `eqs`, R17, first failed in its
audit when the disk filled up (the record says why), and ended the same way
when run again, so both levels are release 1.1 (above).

The figures below are from R13 at commit `67da24b` (sign-off, and the flow's
own reports of the same layout, which are R12's).

| target | required | measured for `eqs32` | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, uncertainty 33 ps | 1.111 ns, setup slack >= 0 | sign-off +27.6 ps in `func` (TT +199.0, FF +258.2); the flow's own extraction +20.2 ps | R13 |
| hold at SS, TT and FF | >= 0 | sign-off +25.2, +15.3, +8.6 ps, both modes; the flow's own +25.8 ps (SS), +10.0 ps (FF), with the 10 ps repair margin of `eqs` | R13 |
| modes `func` and `shift` | both timed | both timed at SS, TT and FF; `shift` setup +6.47 ns | R13 |
| grant among 32 queues, link chase loop, SRAM read | one cycle each | sign-off's worst path is the grant (queue manager `head_ready` into the scheduler's `owns`), +27.6 ps; the flow's routed grant loop, chase loop and data read +27.1, +275.2, +416.3 ps | R13 |
| clock-pin slew at TT | at most 60 ps | pass (sign-off `clocks`, 16 of 16): 28.3 ps | R13 |
| registers on port paths | sign-off `clocks`: within 5% of the period (55.6 ps) of the mean clock arrival | pass: within 31.4 ps of the mean; clock skew 47.4 ps, latency 318 ps at SS | R13 |
| slew, load, port buffers | Liberty's limits, a buffer at every port | pass (sign-off `electrical`, 13 of 13): worst slew 0.258 ns of 0.32 at SS | R13 |
| ingress and egress rate with every queue active | 100% each way | 100% in, 100% out (goals of `eqs32`) | R13 |
| grant to first egress beat | at most 6 cycles | 5 cycles | R13 |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | R13 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | R13 |
| gate-level runs | every run on both netlists | 24 of 24 | R13 |
| size | `cells` 100,000, synthesized cells at most 1.5 times that | 104,492 instances, 103,862 cells without buffers and ties: sign-off `size` passes | R13 |
| starting utilization, outline | 52%, about 1.6:1 (locked goal 1.55 to 1.65) | 52.00%; die 357.318 x 222.480 um (79,496 um2), 1.606:1, fixed at the first placement and kept (goal on the die area) | R13 |
| SLVT share | at most 35% of instances | 23.5% of the final cells (30,333 of 129,222) | R13 |
| macro area | 23,876.2 um2 | 23,876.2 um2 | R13 |
| no 256x256 macro | none | none in the netlist and the final DEF | R13 |
| static IR drop | within 2.5% per rail | VDD 0.49% (3.42 mV), VSS 0.57% (4.00 mV); estimates | R13 |
| power | | 140.9 mW at TT on the `workload` test: 37.3 mW of logic, 51.6 mW of the macros' own Liberty power and the specification's 52.0 mW for the macros, which sign-off adds | R13 |
| DRC | no class beyond a stock block's | pass (3 of 3 on 166 of 828 windows); more draws (`--seed 2` to `19`, `21` and `23`) pass and reach 591 distinct windows of 828 together; the other 237 are unchecked | R13; draws in `runs/r16_release_1_1.rst` |
| LVS | clean | pass (metal and vias traced to every pin; the macros are black boxes) | R13 |
| scan chains | about 16, one clock each | 16 chains, 1,254 or 1,255 flip-flops on `clk`, 72 on `pclk`; a pattern passes through each on the final netlist | R13 |
| no unknown control output after reset | none | none in the four-state run | R13 |
| queue count | 32 in every build of the level | 32 in the synthesis summary and the floorplan report; the bench stops at the first `ID` read on a design of another count, on RTL and netlists, and sign-off's bench fails when the level expects 24 | R12, R13, `make LEVEL=eqs32 bench-level-selftest` |
| layout instances | | 311,548 (129,242 cells and macros, 12,768 taps, 118,971 decap cells, 50,567 fillers) | R13 |

The port registers of `eqs32` stand 31.4 ps from the mean at SS, against
21.3 ps for `eqs`. Sign-off's bar on ASAP7 is 5% of the period, 55.6 ps; an
earlier version of this README gave the bar as 30 ps, which `eqs32` would
miss by 1.4 ps.

Open for `eqs32`:

- Global route ends with 134 tracks of overflow (116 after its first pass),
  one track over the adjusted capacity on single gcell edges, every one with
  free tracks, at both edges of link macro 3 and in the hub's south-west.
  A trial detailed route from it ended with no router marker, so the level's
  settings let detailed routing start from up to 150 tracks, and the row
  `eqs32_global_route_overflow` stands in `signoff/pending`. Three attempts
  at its cause were not taken: a hub region sized for 0.65 fill (95 tracks,
  placement 100 ps short, R12), a half-density strip east of link macro 3
  (157 tracks) and a second placement after the setup repair (147 tracks,
  R15). Both places are where the hub is packed to 85 to 100% by the grant
  loop's repair. Attempts 1 and 3 together gave 90 tracks with setup held,
  but 50 clock pins over the flow's 60 ps bar at SS (R15); that needs a
  clock tree fix and a new layout and sign-off of `eqs32`.
- Two mutants of the control draw survive at 32 queues. Number 101 removes
  the reset of `margin_pop[31]` in the scheduler, which is read only when
  `popped[31]` is set; `popped` resets to 0 and `margin_pop` is loaded in
  every cycle after reset, so the reset value never reaches an output (the
  same mutation on the last queue at 24 also survives). Number 97 is the
  unreachable entry 7 of bank 2's link write buffer, as for `eqs`. Mutant 30
  (a link write buffer hit of bank 3 stuck at 0) survived at both levels
  until the buffer test of `67da24b` made each entry 0 to 4 of every bank hit.
- Assertions in the RTL, at both levels, are not held off during reset: in a run that starts
  from random or unknown register values, some fire before the reset has
  acted (for example the scheduler's `a_claim_owner` at 1 ns with all ones,
  and assertions of the writer, buffer and queue manager in the simulator's
  four-state runs). The sign-off bench starts from zeros and is not
  affected, and netlists carry no assertions.
- DRC is judged on windows: the draws that passed (the run's own and
  `--seed 2` to `19`, `21` and `23`) reach 591 distinct windows of
  828, and the other 237 were not checked.
- The hold margin at FF is thin: +8.6 ps at sign-off (the flow's own
  +10.0 ps), against a block's hold that can read a few picoseconds worse
  in the chip's flat timing.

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

## RTL freeze

The RTL is frozen as it stands since commit `df0aea5`, its last change. The
routed runs R07 to R10 called for no change to it: their findings were
settled in the flow (port buffers, macro spacing) and in the sign-off
configuration (unread inputs that the interface note ignores). From now on an
RTL change needs a reason from a report, a review or a failing test, named in
its commit message. The one change since, at commit `6f54e9f`, lets each
level's design description select the queue count (the define
`EQS_NUM_QUEUES`, 24 where none is given), since the sign-off command and the
bench elaborate the top without a parameter override.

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
(`make bench-level-selftest`); then the self-tests of the own checks. It
took 21.5, 25 and 23 minutes for both levels on clean clones of commits
`f991932`, `9749d43` and `353b5cb`, each with a whole sign-off run beside it
on the same machine. Other
targets: `make synth`, `make place`, `make equiv`, `make early`, the layout
stages `make cts`, `make groute`, `make route`, `make eco`, `make final` and
`make gds`, `make views`,
and `make model` for the Murphi models of the queue manager (outside CI).

    make signoff

rebuilds the level from the RTL to GDS (6 minutes on 8 threads in R11, 14 in
R10 on an earlier machine) and the hand-off views, then runs the four-state
reset run, the scan shift through every chain of the final netlist, the
macro, threshold, pin order and view checks on the final layout and a whole
`signoff run`. Its audit of the constraints searches from every port bit
twice and is the longest check: the whole run took 2 h 22 min in R11 and
4 h 30 min in R10, so `make signoff` takes between 2.5 and 5 hours by
machine. `make LEVEL=eqs32 signoff` does the same for `eqs32`; its whole run
took 3 h 10 min in R13 on this machine. It runs outside CI, and prints how
many of these steps passed. `make signoff SIGNOFF_FLAGS=--record` records the
run's figures in `runs/signoff.csv`, and `make readme-picture` writes the
README's picture of the final layout.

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
