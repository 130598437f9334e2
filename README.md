# llc_tag

`llc_tag` is the tag and replacement pipeline of one 1 MB, 16-way slice of a
non-inclusive last-level cache, flat in ASAP7 at 800 MHz. It takes core
requests from the mesh stop and L2 victims from the core tile, looks each one
up in one of four tag banks (sixteen `fakeram_256x128` tag macros and four
`fakeram_256x64` replacement macros), keeps RRIP replacement values, set
dueling and a bypass predictor, and answers every op with one response and at
most one data-array command. The specification is in `doc/`.

![routed layout](doc/images/llc_tag_routed.png)

Routed layout of run r13, M4 to M7 only: tag macros in two rows at the south
and north edges with their pin channels between pairs, replacement macros
in the band between the rows, the keep-out at the northeast corner.

## Targets

Figures from run r13 (`runs/r13_placement_timing.rst`): one `make signoff`
from an empty build folder, every stage on inputs identical to commit
d35d837, with `signoff` 1.6d. Rows that name another run say so.

| target | required | measured | run |
|---|---|---|---|
| lookup rate, uniformly random sets | at least 0.85 per cycle | 1.000 | r13 sign-off run, bench `+test=workload` |
| lookup rate at 16 entries | at least 0.75 per cycle | 1.000 | r13 `make rate-depth16` (`scripts/rate_depth.sh 16`) |
| hit or miss latency, idle pipeline, any bank | at most 6 cycles | 6 | r13 sign-off run, bench `+test=latency` |
| bench runs on the RTL | all pass | 16 of 16 items | r13 sign-off run, bench |
| bench on the synthesized and final netlists | all pass | 24 of 24 items | r13 sign-off run, gatesim |
| final netlist equal to the synthesized one and to the RTL | proved | equiv 6 of 6 items, rtl 6 of 6 items | r13 sign-off run |
| coverage, lines and branches | at least 90% | 3 of 3 items passed | r13 sign-off run |
| mutants caught, all and control | at least 85% and 70% | 2 of 2 items passed (default draw); seed 3: 30 of 30, 20 of 20 (commit c823b7f); seeds 2 and 4: 26 and 29 of 30 (commit 327459f) | r13 sign-off run; `signoff run --only mutants --seed N` |
| no unknown control output after reset | none | none over 608 cycles, RTL and final netlist | r13 `make four-state`, `make four-state-netlist` |
| scan shift through all 16 chains | every chain | 16 of 16 chains over 843 cycles | r13 final netlist |
| starting utilization | 53% | 53.01% | `check_floorplan` (CI, r13) |
| aspect (height over width) | 1.25 | 1.2497 | `check_floorplan` (CI, r13) |
| pin order and sides | as documented | 399 pins on their edges and in order | `make check-pins` (CI) |
| SLVT share of cells | at most 35% | 8.4% of 57,933 cells | r13 `make vt-share-routed` |
| cells | about 48,000 | 49,319 synthesized; 57,933 after the ECO | r13 |
| setup at SS with OCV | met | +0.5 ps (`vic_data[0]` into a wait flag) | r13 sign-off run, slack |
| hold at SS, TT and FF | met | +3.6 ps at SS, +2.1 ps at TT, -4.1 ps at FF (4 of 26,198 endpoints, `req_data` into request entries) | r13 sign-off run, slack |
| slew | within limits | 25 pins over at SS, worst 343.3 ps against 320 ps; 22 at TT, 23 at FF | r13 sign-off run, electrical |
| clock-pin slew at TT | at most 60 ps | 49.0 ps, no pin over | r13 sign-off run, clocks |
| port skew at the port registers | `clk_core` 62.5 ps, `clk_cfg` 125 ps | `clk_core` 54.5 ps at SS, 40.7 at TT, 32.9 at FF; `clk_cfg` 6.7 ps | r13 sign-off run, clocks |
| clock insertion at SS, mean at the port registers | `clk_cfg` at `clk_core`'s | `clk_core` 478 ps, `clk_cfg` 509 ps | r13 sign-off run, clocks |
| farthest-bank paths (T, O, U loop) | met | bank 2 passes at SS (figures not copied from this run); r11: T +520.8, O +415.5, U loop +225.6 ps | r13 `make farthest-bank` on the sign-off parasitics |
| static IR drop per rail | at most 3% | 0.94% on VDD, 0.92% on VSS | r13 sign-off run, ir |
| power at the workload | estimate | 116.9 mW at SS | r13 sign-off run, power |
| signals M1 to M7, power M8 and M9 | held | held | `check_floorplan`, r13 sign-off routing check |
| detailed route | clean | 0 violations after 7 iterations (2 h 2 min on 14 threads) | r13 router |
| DRC | clean | pass | r13 sign-off run |
| LVS | clean | pass | r13 sign-off run |

## Status

Not signed off. Run r13 gave `SIGNOFF FAIL` with 24 checks passed. Two of
its failed checks (routing and clocks) failed only because
`signoff/pending` still held r11's rows for them, which the command requires
to be removed once the check passes; those rows are removed. Two misses
remain, each in `signoff/pending` with its figure:

- slack: hold at FF -4.1 ps at 4 of 26,198 endpoints (`req_data` into
  request entries' `data_q`), in both modes. Setup is met at every corner.
- electrical: 25 pins over the 320 ps slew limit at SS, worst 343.3 ps.

Against r11, the router finished clean (0 violations against 4) in 2 h 2
min, global routing wrote no congestion report (r11 left one congested
edge), and the clock-pin slew, port skew and setup items now pass. Slew got worse (25
pins against 6), and it is the next work. All 13 own checks of
`make signoff` passed on r13. The flow from an empty build folder to GDS
took 2 h 57 min of stage time (`build/llc_tag/reports/runtime.txt`), and
the sign-off run 15 min. Release 1.0 is not marked, since the block is not
signed off.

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
