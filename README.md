# llc_tag

`llc_tag` is the tag and replacement pipeline of one 1 MB, 16-way slice of a
non-inclusive last-level cache, flat in ASAP7 at 800 MHz. It takes core
requests from the mesh stop and L2 victims from the core tile, looks each one
up in one of four tag banks (sixteen `fakeram_256x128` tag macros and four
`fakeram_256x64` replacement macros), keeps RRIP replacement values, set
dueling and a bypass predictor, and answers every op with one response and at
most one data-array command. The specification is in `doc/`.

![routed layout](doc/images/llc_tag_routed.png)

Routed layout of run r10, M4 to M7 only: tag macros in two rows at the south
and north edges with their pin channels between pairs, replacement macros
in the band between the rows, the keep-out at the northeast corner.

## Targets

Figures from run r10 (`runs/r10_router_load.rst`): one `make signoff` from an
empty build folder on a checkout of commit 19617c4, continued from global
routing after commit 4f16117 and from the final stage after commit f813b53,
with `signoff` 1.6d. Bench, coverage and mutant figures are from the same
run. Rows that name another run say so.

| target | required | measured | run |
|---|---|---|---|
| lookup rate, uniformly random sets | at least 0.85 per cycle | 1.000 | r10 bench `+test=workload` |
| lookup rate at 16 entries | at least 0.75 per cycle | 1.000 | `make rate-depth16` (`scripts/rate_depth.sh 16`), on commit de0df61's bench |
| hit or miss latency, idle pipeline, any bank | at most 6 cycles | 6 | r10 bench `+test=latency` |
| bench runs on the RTL | all pass | 16 of 16 items | r10 sign-off run, bench |
| bench on the synthesized and final netlists | all pass | synthesized 48 of 48 runs; final netlist fails 44 of 48 | r10 sign-off run, gatesim (fails) |
| final netlist equal to the synthesized one | proved | 4 of 6 items; 54 points in banks 2 and 3 differ | r10 sign-off run, equiv (fails) |
| coverage, lines and branches | at least 90% | 100%, 100% | r10 sign-off run |
| mutants caught, all and control | at least 85% and 70% | default draw 29 of 30, 19 of 20; seeds 2, 3, 4: 26, 30, 29 of 30 | `signoff run --only mutants [--seed N]` |
| no unknown control output after reset | none | none over 608 cycles, RTL and r10's final netlist | `make four-state`, `make four-state-netlist` (r10) |
| scan shift through all 16 chains | every chain | 16 of 16 chains over 843 cycles | r10 final netlist |
| starting utilization | 53% | 53.01% | `check_floorplan` (CI) |
| aspect (height over width) | 1.25 | 1.2497 | `check_floorplan` (CI) |
| pin order and sides | as documented | 399 pins on their edges and in order | `make check-pins` (CI) |
| SLVT share of cells | at most 35% | 15.5% of 56,216 cells | r10 ECO log |
| cells | about 48,000 | 45,266 synthesized (size check); 56,216 after the ECO | r10 |
| setup at SS with OCV | met | -4.3 ps, 13 of 26,200 endpoints | r10 sign-off run, slack |
| hold at SS, TT and FF | met | -37.4, -43.9 and -48.7 ps; 214 endpoints miss at FF | r10 sign-off run, slack |
| slew | within limits | 22 pins over at SS, worst 360 ps against 320 ps | r10 sign-off run, electrical |
| clock-pin slew at TT | at most 60 ps | up to 111.6 ps at 11 of 11,824 pins | r10 sign-off run, clocks |
| clock insertion at SS | `clk_cfg` at `clk_core`'s | `clk_core` 386 to 564 ps, `clk_cfg` 467 to 538 ps | r10 final database |
| farthest-bank paths (T, O, U loop) | met | bank 2: T +507.7, O +426.2, U loop +236.1 ps at SS | r10 `farthest-bank` on the sign-off parasitics |
| static IR drop per rail | at most 3% | 0.94% on VDD, 0.92% on VSS at 117 mW | r08 sign-off run (r10 could not run it) |
| signals M1 to M7, power M8 and M9 | held | held | `check_floorplan`, r10 sign-off routing check |
| detailed route | clean | 4 violations (M4, first read-data pin of four tag macros) | r10 router |
| routing rules, DRC | clean | fail on the router's patches, which the ECO's extraction dropped | r10 sign-off run |
| LVS | clean | no shorts or opens; 12 database wires missing from the GDS | r10 sign-off run |

## Status

Not signed off. Run r10 is the first pass whose detailed route converged:
22,425 violations after the first iteration (34 minutes on 14 threads), 4
after 64 iterations, in 2 h 26 min, with no shorts in LVS. The flow from an
empty build folder to GDS took about 4 h 20 min, two stops included. Two
faults keep the layout from sign-off:

- The clock stage changed the logic: the final netlist differs from the
  synthesized one at 54 points in banks 2 and 3, and the gate-level bench
  fails on it, so power and IR drop could not run. The scan restitching
  moved each chain's end at a repair buffer that also drove the old last
  flop's functional loads. Mended after r10: from r10's placed database the
  clock stage now passes the equivalence check and the scan shift
  simulation.
- The ECO extracted parasitics before the database was written, which
  dropped the router's patches, so the routing and DRC checks fail on shapes
  that the router had made good. Mended after r10 (commit 08743c2): the
  final stage on r10's routed database keeps the patches.

Neither mend has been through a whole run yet.

Also open: hold at every corner (the ECO adds no hold cells, because the
router has no incremental mode and would route the whole die again), 13
setup endpoints, 22 slew pins, clock-pin slew on one leaf of bank 0, and
the router's 4 violations at the tag macros' first read-data pin. Each
stands in `signoff/pending` with its figure. The own checks of `make
signoff` on r10 passed as far as they had run at this commit (floorplan and
its keep-out wire case, SLVT share, four-state on the RTL and the final
netlist with its failing case, scan shift, farthest bank and its failing
case, lookup rate at 16 entries, the hand-off views and their checks).
`make signoff` failed as a whole because the sign-off run failed.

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
`scripts/check_floorplan.tcl`, the pin order check against the interface
specification, `make vt-share` and `make four-state`, each own check also on
a case that must fail. `.ci/run` installs what it needs and calls it. Open
items stand in `signoff/pending`.

`make signoff` builds the flow to GDS from whatever `build/` lacks, runs
`signoff run signoff/llc_tag.toml` whole, and then the own checks on the
routed design, each with its case that must fail where it has one:
`check_floorplan` (with a signal wire put into the keep-out), the SLVT share,
the four-state simulation on the RTL and on the final netlist (with a reset
tied off), the scan shift simulation through all 16 chains, the farthest-bank
report, the lookup rate at 16 entries, and the hand-off views with their
checks (`make handoff handoff-check`).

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
| `make four-state`, `four-state-netlist`, `vt-share`, `scan-shift`, `check-floorplan`, `check-pins`, `rate-depth16`, `farthest-bank` | own checks, each with a `-fails` target that must fail |
| `make picture` | a picture of the routed layout (M4 to M7), from the GDS |
| `make handoff` | the hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and the mode SDC |
| `make handoff-check` | a check of each view that `make handoff` wrote, each with a case that must fail |

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, bit maps, registers, ordering and reset behaviour |
| `doc/plan.rst` | pipeline, floorplan, clocking, scan and the derived sizes and margins |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/model_check.rst` | the two Murphi models and what they found |
| `doc/integration.rst` | notes for chip integration |
| `runs/index.rst` | the table of runs and their records |
