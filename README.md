# Ooty-EQS

Ooty-EQS is the egress scheduler of one port of an InfiniBand-to-Ethernet
gateway. It takes one 512-bit cell per cycle from the west edge, stores it in a
1,024-cell buffer on sixteen 256x128 and four 256x32 SRAM macros, and sends one
cell per cycle to the link layer on the east edge, ordered by strict priority,
ETS groups and deficit-weighted round robin under a token-bucket shaper per
queue, with per-VL credits and per-priority pause. A 576-bit pass-through bus
of the neighbour port crosses it from south to north. The block is one flat
level, `eqs` (top `eqs_top`), on ASAP7 at 900 MHz, with `NUM_QUEUES` = 24.

![Routed layout of run R08](runs/r08_final.png)

The picture is the routed layout of run R08: sixteen data macros in four slice
groups, the four link macros in the centre of the hub, and the pass-through
corridor between the slice pairs, with the signal wiring on M2 to M7.

## Status

The layout figures below come from the flow at commit `7d4976e` (run R08,
routed, filled and streamed to GDS), the sign-off figures from a whole
`signoff run` on that layout (also R08), and the bench figures from the bench
at the latest commit. The block is routed and is **not signed off**: the items in
`signoff/pending` are open.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, uncertainty 33 ps | 1.111 ns, setup slack >= 0 | sign-off +23.6 ps in `func` (TT +208.0, FF +266.7); the flow's own extraction +4.8 ps | R08 |
| hold at SS and FF | >= 0 | sign-off +16.9 ps at SS, +1.5 ps at FF, both modes; the flow's own extraction +20.2 ps (SS), +3.1 ps (FF) | R08 |
| modes `func` and `shift` | both timed | both timed at SS, TT and FF with extracted wires; `shift` setup +6.5 ns, hold as in `func` | R08 |
| grant loop, link chase loop, SRAM read | one cycle each | routed +14.3, +242.9, +469.6 ps (placed +67.6, +250.1, +491.6 ps) | R08 |
| clock-pin slew at TT | at most 60 ps | the flow's own figure: at most 57.7 ps at SS, so lower at TT; sign-off `clocks` not judged (its audit ran out of time) | R08 |
| registers on port paths | near the mean clock arrival | the flow's own figure: within 26.4 ps of the mean at SS and FF; sign-off `clocks` not judged | R08 |
| ingress and egress rate with every queue active | 100% each way | 100% in, 100% out | bench `workload` |
| grant to first egress beat | at most 6 cycles | 5 cycles | bench `workload` |
| size | about 50,000 instances | 86,848 instances at synthesis (open) | R02, R04 |
| `NUM_QUEUES` | 24 to 40 | 24 | R01, R02 |
| starting utilization | 52% | 52.01% | R08 |
| outline | about 1.6:1 | die 345.006 x 216.000 um (74,521 um2), 1.597:1; core 340.686 x 211.680 um | R08 |
| SLVT share | at most 35% of instances | 9.8% routed, 21.9% at placement | R08 |
| macro area | 23,876.2 um2 | 23,876.2 um2 | R08 |
| no 256x256 macro in netlist or layout | none | none in the netlist, placed and final DEF | R08 |
| signal layers | M1 to M7 | M2 to M7, none on M8 and M9 | R08 |
| static IR drop | within 2.5% per rail | passed (sign-off `ir`, fed at the 63 M9 pin shapes of each rail); an estimate, since the macros' power is the specification's figure | R08 |
| DRC | no class beyond a stock block's | fails (open): M4.S.2 (350 markers) and M4.W.5 (4) at the link macros' M4 pin edges, in 154 of 770 windows | R08 |
| LVS | clean | passed (sign-off `lvs`: metal and vias traced to every pin; the macros are black boxes) | R08 |
| scan chains | about 16, one clock each | 16 chains, 1,088 or 1,089 flip-flops on `clk`, 72 on `pclk`; a pattern passes through each on the final netlist | R08, `make signoff` |
| no unknown control output after reset | none | none in the four-state run | `make fourstate` |
| RTL coverage by the bench | 90% of lines and branches | 99.6% of lines, 99.0% of branches | CI `bench` step |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | CI `bench` step |

RTL freeze is declared below. Closed: the specification (`doc/`), the queue
manager models, the RTL at full size, the testbench and reference model with
coverage and mutants, constraints for both modes, the floorplan, power grid,
scan insertion, placement, clock tree, global and detailed routing, fill and
GDS, the project's own checks, and CI through placement.

Open:

- Sign-off misses, each in `signoff/pending` with its figure: two pins over
  the 0.32 ns slew limit at SS and two ports whose buffers the later repairs
  took out (`electrical`); two rules of the kit's DRC deck that stock blocks
  do not break, M4 spacing and width at the link macros' M4 pin edges
  (`drc`); the audit behind `sdc`, `exceptions`, `constrained` and `clocks`,
  which ran past its 60 minute time-out on the routed layout (`patience = 3`
  is set for the next run); and `record`, since this is the first whole run. The `electrical`
  items are for an ECO stage on the routed database, and the DRC markers
  need the deck's M4 rules at those pins, which the router's technology rules
  lack.
- Size: 86,848 instances at 24 queues against about 50,000 planned. The hub
  (queue manager, scheduler, shapers) is about 60,000 of them, because its
  single-cycle grant loop computes the next state for both outcomes of every
  grant.
- Global route ends with 74 tracks of overflow, one track over on single
  gcell edges at the link macros' pin edges and in the hub's north-west.
  Neither a taller hub region nor more rounds removed it, so detailed
  routing starts from up to 100 tracks (run R07), and ends with no router
  marker.
- The hand-off views (abstract LEF, Liberty model, pin order for both
  neighbours) are not built yet.
- One mutant in the control draw survives: entry 7 of bank 2's link write
  buffer. The buffer never holds more than 6 entries, because the writer stops
  at 4, so no test can reach it (the check allows it: 19 of 20 caught).

## RTL freeze

The RTL is frozen as it stands since commit `df0aea5`, its last change. The
routed runs R07 and R08 called for no change to it: their findings were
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
stages `make cts`, `make groute`, `make route`, `make final` and `make gds`,
and `make model` for the Murphi models of the queue manager (outside CI).

    make signoff

rebuilds the level from the RTL to GDS (about 10 minutes on 8 threads), then
runs the four-state reset run, the scan shift through every chain of the final
netlist, the macro and threshold checks on the final layout and a whole
`signoff run` (over two hours, up to 20 GB). It runs outside CI, and prints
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
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS scripts |
| `scripts/`, `tests/cases/` | own checks of the layout and their bad inputs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | interface, plan, design review, queue manager models |
| `runs/` | run table and records |
