# llc_tag

`llc_tag` is the tag and replacement pipeline of one 1 MB, 16-way slice of a
non-inclusive last-level cache, flat in ASAP7 at 800 MHz. It takes core
requests from the mesh stop and L2 victims from the core tile, looks each one
up in one of four tag banks (sixteen `fakeram_256x128` tag macros and four
`fakeram_256x64` replacement macros), keeps RRIP replacement values, set
dueling and a bypass predictor, and answers every op with one response and at
most one data-array command. The specification is in `doc/`.

![placed floorplan](doc/images/llc_tag_placed.png)

Placed floorplan of run r03 (commit 0d3e8bc): tag macros in two rows at the
south and north edges, replacement macros in the band between them, the
keep-out at the northeast corner.

## Status

Not signed off. The RTL, testbench, models, constraints and the flow through
detailed placement are in place, and CI passes. A first clock tree was built
(run r04) and is not balanced yet. Routing, GDS and a whole `signoff run` have
not been made yet. RTL freeze has not been declared. Bench, coverage and
mutant figures are from commit e1d7a5d (`make test` from a clean clone,
8.5 minutes).

| target | required | measured | run |
|---|---|---|---|
| lookup rate, uniformly random sets | at least 0.85 per cycle | 1.000 | bench `+test=workload`, e1d7a5d |
| hit or miss latency, idle pipeline, any bank | at most 6 cycles | 6 | bench `+test=latency`, e1d7a5d |
| bench runs | all pass | 12 of 12 | `signoff run --only bench`, e1d7a5d |
| coverage, lines and branches | at least 90% | 100%, 100% | `signoff run --only coverage`, e1d7a5d |
| mutants caught, all and control | at least 85% and 70% | pass (default draw) | `signoff run --only mutants`, e1d7a5d |
| no unknown control output after reset | none | none over 608 cycles | `make four-state`, e1d7a5d |
| placed setup slack at SS, ideal clocks | no worse than -62 ps | -37.4 ps | r03, commit 0d3e8bc |
| farthest-bank paths (T, O, U loop) | met | +637, +539, +358 ps | r03 |
| starting utilization | 53% | 53.01% | r03 floorplan |
| aspect (height over width) | 1.25 | 1.2497 | r03 floorplan |
| keep-out, 25 x 25 um northeast, M1 to M7 | clear | clear at placement | `make check-floorplan` |
| SLVT share of cells | at most 35% | 15.6% placed | `make vt-share` on r03 |
| cells | about 48,000 | 49,319 after synthesis | r03 |
| setup and hold at SS and FF with OCV | met | after the first tree: -69.9 ps setup, -31.3 ps hold, not closed | r04 |
| static IR drop per rail | at most 3% | not run | |
| signals M1 to M7, power M8 and M9 | held | set in the flow, not yet routed | |
| DRC, LVS, antennas | clean | not run | |

## Test command

    make -j2 test

It runs `signoff run signoff/llc_tag.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its own checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), `signoff run --early` on the placed database,
`scripts/check_floorplan.tcl`, `make vt-share` and `make four-state`, each own
check also on a case that must fail. `.ci/run` installs what it needs and
calls it. Open items stand in `signoff/pending`.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and `rumur` for `make model` (installed by the
target). Build outputs go to `build/`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gplace`, `place` | the flow, one database a stage under `build/llc_tag/` |
| `make test` | what CI runs |
| `make model` | the Murphi models of the protocol and the set pipeline |
| `make four-state`, `make vt-share` | own checks, each with a `-fails` target that must fail |
| `make cts`, `make route`, `make final` | first versions, not closed |

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, bit maps, registers, ordering and reset behaviour |
| `doc/plan.rst` | pipeline, floorplan, clocking and the derived sizes and margins |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/model_check.rst` | the two Murphi models and what they found |
| `doc/integration.rst` | notes for chip integration |
| `runs/index.rst` | the table of runs and their records |
