# Ooty-EQS

Ooty-EQS is the egress scheduler of one port of an InfiniBand-to-Ethernet
gateway. It takes one 512-bit cell per cycle from the west edge, stores it in a
1,024-cell buffer on sixteen 256x128 and four 256x32 SRAM macros, and sends one
cell per cycle to the link layer on the east edge, ordered by strict priority,
ETS groups and deficit-weighted round robin under a token-bucket shaper per
queue, with per-VL credits and per-priority pause. A 576-bit pass-through bus
of the neighbour port crosses it from south to north. The block is one flat
level, `eqs` (top `eqs_top`), on ASAP7 at 900 MHz, with `NUM_QUEUES` = 24.

![Placed layout of run R06](runs/r06_place.png)

The picture is the placement of run R06: sixteen data macros in four slice
groups, the four link macros in the centre of the hub, and the pass-through
corridor with its two register fences.

## Status

The layout figures below come from CI's flow at commit `b24d115` (run R06),
and the bench figures from the bench at the latest commit. The block is placed,
not routed, and is **not signed off**.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, uncertainty 33 ps | 1.111 ns, WNS >= 0 | WNS +38.1 ps, TNS 0 after placement, ideal clocks | R06 |
| grant loop, link chase loop, SRAM read | one cycle each | +64.9, +271.1, +507.7 ps | R06 |
| hold at SS and FF | >= 0 | not run (needs the clock tree) | |
| ingress and egress rate with every queue active | 100% each way | 100% in, 100% out | bench `workload` |
| grant to first egress beat | at most 6 cycles | 5 cycles | bench `workload` |
| size | about 50,000 instances | 86,848 instances at synthesis (open) | R02, R04 |
| `NUM_QUEUES` | 24 to 40 | 24 | R01, R02 |
| starting utilization | 52% | 52.0% | R04 |
| outline | about 1.6:1 | 345.0 x 216.0 um die, 1.597:1 | R04 |
| SLVT share | at most 35% of instances | 17.8% | R06 |
| macro area | 23,876.2 um2 | 23,876.2 um2 | R04 |
| no 256x256 macro in netlist or layout | none | none | R04 |
| signal layers | M1 to M7 | M2 to M7 set in the flow | R04 |
| static IR drop | within 2.5% per rail | not run on a routed design | |
| scan shift at 100 MHz, func and shift modes | constrained and timed | both modes constrained; shift not timed in layout | |
| scan chains | about 16, one clock each | 16 chains, 1,088 or 1,089 flip-flops on `clk`, one on `pclk`; a pattern passes through each | R04, `make scan-sim` |
| no unknown control output after reset | none | none in the four-state run | `make fourstate` |
| RTL coverage by the bench | 90% of lines and branches | 99.6% of lines, 99.0% of branches | CI `bench` step |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | CI `bench` step |

Closed: the specification (`doc/`), the queue manager models, the RTL at full
size, the testbench and reference model with coverage and mutants, constraints for both modes, the
floorplan, power grid, scan insertion and placement with setup met at the slow
corner, and CI on all of it.

Open:

- Size: 86,848 instances at 24 queues against about 50,000 planned. The hub
  (queue manager, scheduler, shapers) is about 60,000 of them, because its
  single-cycle grant loop computes the next state for both outcomes of every
  grant. Listed as a miss until the hub is made smaller.
- Clock tree, routing, GDS, hold, static drop and the whole sign-off run. A
  first clock tree and global route (run R05, not in CI) met setup and hold
  after the tree, but at global route the hub's cell density costs 156 ps of
  setup at SS through clock skew, hold misses by up to 73 ps, and 7,063
  tracks overflow in the hub. A half-density area at the hub's west entry
  (run R06) cut the overflow to 1,449 tracks; setup at global route is still
  -115 ps at SS from clock skew, which the clock tree must fix.
- Gate-level simulation, which needs the routed netlist.
- One mutant in the control draw survives: entry 7 of bank 2's link write
  buffer. The buffer never holds more than 6 entries, because the writer stops
  at 4, so no test can reach it (the check allows it: 19 of 20 caught).

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks, the four-state reset run, synthesis, floorplan, power grid, scan and
placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal placement or an unconnected supply), the project's own
checks of the layout, a scan shift through every chain of the placed netlist,
the equivalence check of the placed netlist against the RTL, and the sign-off
command's early check on the placed DEF. It takes about 17 minutes. Other targets: `make synth`,
`make place`, `make eqcheck`, `make early`, and `make model` for the Murphi
models of the queue manager (outside CI).

The project needs the installed tools named in `tools/README.rst`, the ASAP7
platform of OpenROAD-flow-scripts, OpenROAD, Verilator, and the `signoff`
command, which is the project's sign-off. Build products go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench, reference model, Murphi models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis, floorplan, power grid, scan and placement scripts |
| `scripts/`, `tests/cases/` | own checks of the layout and their bad inputs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | interface, plan, design review, queue manager models |
| `runs/` | run table and records |
