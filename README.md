# llc_tag

`llc_tag` is the tag and replacement pipeline of one 1 MB, 16-way slice of a
non-inclusive last-level cache, flat in ASAP7 at 800 MHz. It takes core
requests from the mesh stop and L2 victims from the core tile, looks each one
up in one of four tag banks (sixteen `fakeram_256x128` tag macros and four
`fakeram_256x64` replacement macros), keeps RRIP replacement values, set
dueling and a bypass predictor, and answers every op with one response and at
most one data-array command. The specification is in `doc/`.

![routed layout](doc/images/llc_tag_routed.png)

Routed layout of run r11, M4 to M7 only: tag macros in two rows at the south
and north edges with their pin channels between pairs, replacement macros
in the band between the rows, the keep-out at the northeast corner.

## Targets

Figures from run r11 (`runs/r11_hold_at_route.rst`): one `make signoff` from
an empty build folder, every stage on inputs identical to commit c823b7f,
with `signoff` 1.6d. Bench, coverage and mutant figures are from the same
run. Rows that name another run say so. Later commits change the flow (the
replacement macros' gap, the ECO's parasitics order and hold swaps), and
have not been through a whole run.

| target | required | measured | run |
|---|---|---|---|
| lookup rate, uniformly random sets | at least 0.85 per cycle | 1.000 | r11 bench `+test=workload` |
| lookup rate at 16 entries | at least 0.75 per cycle | 1.000 | r11 `make rate-depth16` (`scripts/rate_depth.sh 16`) |
| hit or miss latency, idle pipeline, any bank | at most 6 cycles | 6 | r11 bench `+test=latency` |
| bench runs on the RTL | all pass | 16 of 16 items | r11 sign-off run, bench |
| bench on the synthesized and final netlists | all pass | 48 of 48 runs on each (12 bench runs from 4 starts) | r11 sign-off run, gatesim |
| final netlist equal to the synthesized one and to the RTL | proved | equiv: 11,824 registers, 133 outputs, 2,524 macro inputs; rtl: 11,783 registers, 133 outputs, 2,524 macro inputs | r11 sign-off run, equiv and rtl |
| coverage, lines and branches | at least 90% | 100%, 100% | r11 sign-off run |
| mutants caught, all and control | at least 85% and 70% | default draw 29 of 30, 19 of 20 (r11); seed 3: 30 of 30, 20 of 20 (commit c823b7f); seeds 2 and 4: 26 and 29 of 30 (commit 327459f) | `signoff run --only mutants [--seed N]` |
| no unknown control output after reset | none | none over 608 cycles, RTL and final netlist | r11 `make four-state`, `make four-state-netlist` |
| scan shift through all 16 chains | every chain | 16 of 16 chains over 843 cycles | r11 final netlist |
| starting utilization | 53% | 53.01% | `check_floorplan` (CI) |
| aspect (height over width) | 1.25 | 1.2497 | `check_floorplan` (CI) |
| pin order and sides | as documented | 399 pins on their edges and in order | `make check-pins` (CI) |
| SLVT share of cells | at most 35% | 15.3% of 57,356 cells | r11 `make vt-share-routed` |
| cells | about 48,000 | 45,266 synthesized (size check); 57,356 after the ECO | r11 |
| setup at SS with OCV | met | -9.9 ps, 49 of 26,200 endpoints (`req_data` into the wait flags) | r11 sign-off run, slack |
| hold at SS, TT and FF | met | -5.4 ps at SS (1 endpoint), +0.6 ps at TT, -5.1 ps at FF (19 endpoints) | r11 sign-off run, slack |
| slew | within limits | 6 pins over at SS, worst 339.8 ps against 320 ps; 1 at TT and FF | r11 sign-off run, electrical |
| clock-pin slew at TT | at most 60 ps | 75.5 ps at 3 of 11,824 pins | r11 sign-off run, clocks |
| port skew at the port registers | `clk_core` 62.5 ps, `clk_cfg` 125 ps | `clk_core` 64.0 ps at SS (2 registers over), 42.7 at TT, 33.9 at FF; `clk_cfg` 5.2 ps | r11 sign-off run, clocks |
| clock insertion at SS | `clk_cfg` at `clk_core`'s | `clk_core` 377 to 569 ps, `clk_cfg` 467 to 537 ps | r11 final database |
| farthest-bank paths (T, O, U loop) | met | bank 2: T +520.8, O +415.5, U loop +225.6 ps at SS | r11 `make farthest-bank` on the sign-off parasitics |
| static IR drop per rail | at most 3% | 0.97% on VDD, 0.92% on VSS | r11 sign-off run, ir |
| power at the workload | estimate | 117.5 mW at SS | r11 sign-off run, power |
| signals M1 to M7, power M8 and M9 | held | held | `check_floorplan`, r11 sign-off routing check |
| detailed route | clean | 4 violations (M4, first read-data pin of each replacement macro) | r11 router |
| DRC | clean | pass (258 rules) | r11 sign-off run |
| LVS | clean | pass: no shorts, no opens, every database wire in the GDS | r11 sign-off run |

## Status

Not signed off. Run r11 gave `SIGNOFF FAIL` with 17 checks passed. Its
failed checks (gatesim, equiv, rtl, power, ir, drc, lvs) failed only
because `signoff/pending` still held r10's rows for them, which the command
requires to be removed once the check passes; every other item of those
checks passed. The misses are four:

- slack: setup -9.9 ps at SS on 49 `req_data` paths into the request
  queue's wait flags, which the final stage did not see because it read the
  parasitics after the SDC; hold -5.4 ps at SS at one input and -5.1 ps at
  FF on 19 counter reads that cross from `clk_core` to `clk_cfg`.
- clocks: three register clock pins at 75.5 ps at TT against 60 ps, and the
  port skew of `clk_core` at SS 1.5 ps over its limit at two registers.
- electrical: six pins over the 320 ps slew limit at SS (worst 339.8 ps),
  and the test enable of one clock gate at TT and FF.
- routing: the router's four M4 spacing violations at the first read-data
  pin of each replacement macro, which abuts its tag row.

Each stands in `signoff/pending` with its figure. Against r10, the two
faults that r10 found are mended (the final netlist is equivalent and passes
the gate-level bench, and the routing and DRC checks pass on the router's
patches), hold at FF went from -48.7 ps over 214 endpoints to -5.1 ps over
19, and slew from 22 pins to 6. All own checks of `make signoff` passed on
r11. The flow from an empty build folder to GDS took 3 h 59 min (stage
times summed).

Commits after r11 address three of the misses and have not been through a
whole run: the replacement macros stand two M4 tracks off their rows, the
final stage reads the routed parasitics before the SDC, and the ECO swaps
gates on short paths to a slower flavour for hold. That final stage, tried
on r11's routed database, left setup -1.9 ps at one input and met hold in
`signoff run --only slack`.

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
