# llc_tag

`llc_tag` is the tag and replacement pipeline of one 1 MB, 16-way slice of a
non-inclusive last-level cache, flat in ASAP7 at 800 MHz. It takes core
requests from the mesh stop and L2 victims from the core tile, looks each one
up in one of four tag banks (sixteen `fakeram_256x128` tag macros and four
`fakeram_256x64` replacement macros), keeps RRIP replacement values, set
dueling and a bypass predictor, and answers every op with one response and at
most one data-array command. The specification is in `doc/`.

![routed layout](doc/images/llc_tag_routed.png)

Routed layout of run r08, M4 to M7 only: tag macros in two rows at the south
and north edges with their pin channels between pairs, replacement macros
in the band between the rows, the keep-out at the northeast corner. The
detailed route of this run stopped after its first iteration, so the wiring
still has violations.

## Status

Not signed off. The RTL is frozen. Run r08 is the first pass to reach GDS
and the first whole sign-off run on a routed layout. Its detailed route was
capped at the first iteration and left 25,596 violations, so it failed in
routing, DRC and LVS, and it failed in slack (setup -63.8 ps at SS, hold
-33.0 ps at SS and -25.0 ps at FF), slew (50 pins at SS) and clock-pin slew
at TT. Equivalence, the RTL match, the gate-level bench on the final
netlist, placement, macros, grid, power, IR drop, parasitics and the
constraint checks passed. Open items stand in `signoff/pending`.

Run r09 (`runs/r09_hold_cells.rst`) cut the cells after the clock stage from
68,634 to 56,687: the scan chains are stitched again in clock-tree order,
which removed almost every shift hold miss, and hold repair uses the kit's
hold buffers. Its detailed route ran uncapped and had 3,495 violations
after its third iteration when the session that ran it stopped, so it has no
routed database yet. Its restitched chains took their first shift input
from a wrong net, which the scan shift simulation found and commit d9dcaaa
mends, so the r09 layout cannot be signed off and serves only as a measure
of the router. The placer's target density is now 0.45, which gave
4 congested edges instead of 15 at global route. The final stage now times
the routed database on both corners from its extracted parasitics, which
match the sign-off run's figures, and repairs it by an ECO script before
fill. `make handoff` writes the hand-off views.

The figures below are from r08 unless a row names r09. Bench, coverage and
mutant figures are from CI on the commit of this README. r08's layout
figures come from the flow scripts of commit b3ff1d7, r09's from those of
commit d2e1242.

| target | required | measured | run |
|---|---|---|---|
| lookup rate, uniformly random sets | at least 0.85 per cycle | 1.000 | bench `+test=workload` |
| hit or miss latency, idle pipeline, any bank | at most 6 cycles | 6 | bench `+test=latency` |
| bench runs | all pass | 16 of 16 items | `signoff run --only bench` (CI) |
| bench on the synthesized and final netlists | all pass | 24 of 24 items | r08 sign-off run, gatesim |
| final netlist equal to the synthesized one | proved | 6 of 6 items | r08 sign-off run, equiv |
| coverage, lines and branches | at least 90% | 100%, 100% | `signoff run --only coverage` (CI) |
| mutants caught, all and control | at least 85% and 70% | pass (default draw) | `signoff run --only mutants` (CI) |
| no unknown control output after reset | none | none over 608 cycles (RTL) | `make four-state` (CI) |
| scan shift through all 16 chains | every chain | 16 of 16 chains over 843 cycles | `make scan-shift` on the r08 final netlist |
| starting utilization | 53% | 53.01% (57.80% placed) | r08 `check_floorplan` on the routed database |
| aspect (height over width) | 1.25 | 1.2497 | r08 |
| SLVT share of cells | at most 35% | 11.8% of 68,704 cells | r08 `vt-share` on the routed database |
| cells | about 48,000 | 49,319 synthesized; 68,704 with scan, tree and repair (r08); 56,687 after the clock stage (r09) | r03, r08 final, r09 |
| setup at SS with OCV | met | -63.8 ps, 73 of 26,200 endpoints (TNS -1,198 ps) | r08 sign-off run, slack |
| hold at SS, TT and FF | met | -33.0, -24.4 and -25.0 ps; 297 endpoints miss at FF (TNS -1,419 ps) | r08 sign-off run, slack |
| slew | within Liberty and SDC limits | 50 pins over at SS, worst 387 ps against 320 ps | r08 sign-off run, electrical |
| clock leaves at SS | balanced | 522 to 622 ps mean arrival per branch | r08 clock stage |
| clock-pin slew at TT | at most 60 ps | up to 80.2 ps at 17 of 11,824 register clock pins | r08 sign-off run, clocks |
| farthest-bank paths (T, O, U loop) | met | bank 2: T +579.3, O +469.2, U loop +322.9 ps at SS | r08 `farthest-bank` on the sign-off parasitics |
| static IR drop per rail | at most 3% | 0.94% on VDD (5.9 mV), 0.92% on VSS (5.8 mV), at 117 mW | r08 sign-off run, ir |
| signals M1 to M7, power M8 and M9 | held | held: signals up to M7, supply pins on M9 | r08 `check_floorplan` |
| DRC, LVS | clean | DRC: 13 rule items fail in the 134 of 667 windows checked (M4 bends and spacing, V4 spacing); LVS: 1,629 shorts | r08 sign-off run |
| routing rules | clean | 18,731 violations; 25,596 in the router after its first iteration | r08 sign-off run, routing |

## RTL freeze

The RTL is frozen at commit 4155bc6 (`rtl/` has not changed since), with
`REQ_QUEUE_DEPTH` at 32, and the outline with it at commit 79a6f25: a core of
222.750 x 278.370 um in a die of 224.910 x 280.530 um (Plan of llc_tag,
section Outline). A later change to the RTL needs a reason from a report, a
review or a failing test, given in its commit and in `runs/`.

## Test command

    make -j2 test

It runs `signoff run signoff/llc_tag.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with scan stitching and its own checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), `signoff run --early` on the placed database,
`scripts/check_floorplan.tcl`, `make vt-share` and `make four-state`, each own
check also on a case that must fail. `.ci/run` installs what it needs and
calls it. Open items stand in `signoff/pending`.

`make signoff` builds the flow to GDS from whatever `build/` lacks, runs
`signoff run signoff/llc_tag.toml` whole, and then the own checks on the
routed design: `check_floorplan`, the SLVT share, the four-state simulation,
the scan shift simulation through all 16 chains, and the farthest-bank report
with its case that must fail.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and `rumur` for `make model` (installed by the
target). Build outputs go to `build/`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gplace`, `place`, `cts`, `groute`, `route`, `final`, `gds` | the flow, one database a stage under `build/llc_tag/` |
| `make signoff` | the flow to GDS, the whole sign-off run and the own checks |
| `make test` | what CI runs |
| `make model` | the Murphi models of the protocol and the set pipeline |
| `make four-state`, `vt-share`, `scan-shift`, `check-floorplan` | own checks, each with a `-fails` target that must fail |
| `make picture` | a picture of the routed layout (M4 to M7), from the GDS |
| `make handoff` | the hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and the mode SDC |

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, bit maps, registers, ordering and reset behaviour |
| `doc/plan.rst` | pipeline, floorplan, clocking, scan and the derived sizes and margins |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/model_check.rst` | the two Murphi models and what they found |
| `doc/integration.rst` | notes for chip integration |
| `runs/index.rst` | the table of runs and their records |
