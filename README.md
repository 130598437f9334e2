# llc_tag

`llc_tag` is the tag and replacement pipeline of one 1 MB, 16-way slice of a
non-inclusive last-level cache, flat in ASAP7 at 800 MHz. It takes core
requests from the mesh stop and L2 victims from the core tile, looks each one
up in one of four tag banks (sixteen `fakeram_256x128` tag macros and four
`fakeram_256x64` replacement macros), keeps RRIP replacement values, set
dueling and a bypass predictor, and answers every op with one response and at
most one data-array command. The specification is in `doc/`.

![routed layout](doc/images/llc_tag_routed.png)

Routed layout of run r16, M4 to M7 only: tag macros in two rows at the south
and north edges with their pin channels between pairs, replacement macros
in the band between the rows, the keep-out at the northeast corner.

## Targets

Figures from run r16 (`runs/r16_signoff.rst`): one `make signoff` from an
empty build folder of commit fd168d2, with `signoff` 1.6d. Rows that name
another run say so.

| target | required | measured | run |
|---|---|---|---|
| lookup rate, uniformly random sets | at least 0.85 per cycle | 1.000 | r16 sign-off run, bench `+test=workload` |
| lookup rate at 16 entries | at least 0.75 per cycle | 1.000 | r16 `make rate-depth16` (`scripts/rate_depth.sh 16`) |
| hit or miss latency, idle pipeline, any bank | at most 6 cycles | 6 | r16 sign-off run, bench `+test=latency` |
| bench runs on the RTL | all pass | 16 of 16 items | r16 sign-off run, bench |
| bench on the synthesized and final netlists | all pass | 24 of 24 items | r16 sign-off run, gatesim |
| final netlist equal to the synthesized one and to the RTL | proved | equiv 6 of 6 items, rtl 6 of 6 items | r16 sign-off run |
| coverage, lines and branches | at least 90% | 100% and 100% | r16 sign-off run |
| mutants caught, all and control | at least 85% and 70% | 29 of 30 and 19 of 20 (default draw); seed 3: 30 of 30, 20 of 20 (commit c823b7f); seeds 2 and 4: 26 and 29 of 30 (commit 327459f) | r16 sign-off run; `signoff run --only mutants --seed N` |
| no unknown control output after reset | none | none over 608 cycles, RTL and final netlist | r16 `make four-state`, `make four-state-netlist` |
| scan shift through all 16 chains | every chain | 16 of 16 chains over 843 cycles | r16 final netlist |
| starting utilization | 53% | 53.01% | `check_floorplan` (CI, r16) |
| aspect (height over width) | 1.25 | 1.2497 | `check_floorplan` (CI, r16) |
| pin order and sides | as documented | 399 pins on their edges and in order | `make check-pins` (CI) |
| SLVT share of cells | at most 35% | 8.5% of 57,858 cells | r16 `make vt-share-routed` |
| cells | about 48,000 | 49,319 synthesized; 57,858 after the ECO | r16 |
| setup at SS with OCV | met | +1.6 ps (`vic_data[0]` into a wait flag) | r16 sign-off run, slack |
| hold at SS, TT and FF | met | +13.0 ps at SS, +11.7 ps at TT, +5.1 ps at FF | r16 sign-off run, slack |
| slew | within limits | no pin over; worst 311.2 ps at SS against 320 ps | r16 sign-off run, electrical |
| clock-pin slew at TT | at most 60 ps | 50.5 ps, no pin over | r16 sign-off run, clocks |
| port skew at the port registers | `clk_core` 62.5 ps, `clk_cfg` 125 ps | `clk_core` 56.1 ps at SS, 42.1 at TT, 33.9 at FF; `clk_cfg` 6.4 ps | r16 sign-off run, clocks |
| clock insertion at SS, mean at the port registers | `clk_cfg` at `clk_core`'s | `clk_core` 479 ps, `clk_cfg` 508 ps | r16 sign-off run, clocks |
| farthest-bank paths (T, O, U loop) | met | bank 2: T +531.2, O +423.6, U loop +223.7 ps at SS | r16 `make farthest-bank` on the sign-off parasitics |
| static IR drop per rail | at most 3% | 0.94% on VDD, 0.92% on VSS | r16 sign-off run, ir |
| power at the workload | estimate | 116.9 mW at SS | r16 sign-off run, power |
| signals M1 to M7, power M8 and M9 | held | held | `check_floorplan`, r16 sign-off routing check |
| detailed route | clean | 0 violations after 7 iterations (49 min on 14 threads) | r16 router |
| DRC | clean | pass | r16 sign-off run |
| LVS | clean | pass | r16 sign-off run |

## Status

Signed off. Run r16 gave `SIGNOFF PASS` with every check passed or not
applicable, and all 13 own checks of `make signoff` passed. Nothing is
open, so the project has no `signoff/pending`.

Release 1.0 is the flow of commit fd168d2, signed by run r16, on which
`signoff run signoff/llc_tag.toml --release` also gave `SIGNOFF PASS` (29
passed). The commits after fd168d2 add the run's record, its figures and the
documents only.

Two changes closed the misses of run r13. Global route now repairs slew
with a 20% margin and holds paths from input ports to 25 ps, which removed
every slew violation and the request-input hold misses (run r14). The ECO
may now slow a launching flip-flop for hold, which took up the last two
misses at FF, on macro write-data pins behind gates of the slowest flavour
(run r15). The flow from an empty build folder to GDS took 1 h 17 min of
stage time (`build/llc_tag/reports/runtime.txt`), 50 min of it in detailed
routing, and the sign-off run 8 min on 14 cores.

Known weaknesses, none of which fails a check: the clock tree is balanced at
SS only; the Liberty views are written with the SDC's driving cell on the
clock pins, which the model writer counts into the arcs, by an amount not
measured here (Integration notes, section Views); `make signoff` runs the farthest-bank check's failing case
into the same report folder, so the passing figures above come from
`make farthest-bank` run again after it; the bench does not check data
while valid is low, nor `scan_out`.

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
