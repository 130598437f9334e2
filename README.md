# llc_tag

`llc_tag` is the tag and replacement pipeline of one 1 MB, 16-way slice of a
non-inclusive last-level cache, flat in ASAP7 at 800 MHz. It takes core
requests from the mesh stop and L2 victims from the core tile, looks each one
up in one of four tag banks (sixteen `fakeram_256x128` tag macros and four
`fakeram_256x64` replacement macros), keeps RRIP replacement values, set
dueling and a bypass predictor, and answers every op with one response and at
most one data-array command. The specification is in `doc/`.

![placed floorplan](doc/images/llc_tag_placed.png)

Placed floorplan of run r03: tag macros in two rows at the south and north
edges, replacement macros in the band between them, the keep-out at the
northeast corner. No routed picture exists yet, because detailed routing has
not finished (run r07).

## Status

Not signed off, and not yet routed to the end. The RTL is frozen. Run r06
stopped in detailed routing on macro pins that the router could not reach
(DRT-0255). Run r07 found the cause: the macro pins lay between M4 tracks,
so the router had no planar access to them. The floorplan now puts every
macro row's pins on the tracks, and the router finds planar access at all
4,828 macro pins. Its first detailed route finished the first iteration
(2 h 23 min on 12 threads, 32,912 violations to be worked off, no DRT-0255)
and was stopped in the second. There is no GDS yet, and the sign-off
command has not been run whole on a routed layout. Run r07 also moved the
clock stage's delay buffers to the pins they delay, repaired setup after
global routing (-0.7 ps at SS there), and added a hold fix for the macro
write-data pins that has not yet run in a full pass. Bench, coverage and
mutant figures are from CI on the commit of this README; layout figures are
from run r07, whose flow scripts are those of commit fcd2f8d.

| target | required | measured | run |
|---|---|---|---|
| lookup rate, uniformly random sets | at least 0.85 per cycle | 1.000 | bench `+test=workload` |
| hit or miss latency, idle pipeline, any bank | at most 6 cycles | 6 | bench `+test=latency` |
| bench runs | all pass | 16 of 16 items | `signoff run --only bench` (CI) |
| bench on the synthesized and final netlists | all pass | 12 of 12 items on the synthesized netlist; no final netlist yet | `signoff run --only size,gatesim` |
| coverage, lines and branches | at least 90% | 100%, 100% | `signoff run --only coverage` (CI) |
| mutants caught, all and control | at least 85% and 70% | pass (default draw) | `signoff run --only mutants` (CI) |
| no unknown control output after reset | none | none over 608 cycles (RTL) | `make four-state` (CI) |
| scan shift through all 16 chains | every chain | 16 of 16 chains pass | `make scan-shift` on the r07 global-route netlist |
| starting utilization | 53% | 53.01% (57.71% placed after global routing) | r07 `check_floorplan` |
| aspect (height over width) | 1.25 | 1.2497 | r07 |
| keep-out, 25 x 25 um northeast, M1 to M7 | clear | clear after global routing | r07 `check_floorplan` |
| SLVT share of cells | at most 35% | 11.9% of 67,932 cells | r07 `vt-share` after global routing |
| cells | about 48,000 | 49,319 synthesized; 67,932 with scan, tree and repair | r03, r07 |
| setup at SS with OCV | met | -0.7 ps after global routing (TNS -1.8 ps) | r07, flow's own timing |
| hold at SS and FF | met | -61.3 ps after global routing (TNS -6,355 ps), 450 of 595 misses at macro write-data pins | r07, flow's own timing |
| clock leaves at SS | balanced | 522 to 622 ps mean arrival per leaf | r07 clock stage |
| farthest-bank paths (T, O, U loop) | met | placed only: +637, +539, +358 ps (r03) | not run on signed-off timing |
| static IR drop per rail | at most 3% | not run | |
| signals M1 to M7, power M8 and M9 | held | held after global routing | r07 `check_floorplan` |
| DRC, LVS, antennas | clean | not run, no GDS | |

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
the scan shift simulation through all 16 chains and the farthest-bank report.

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
| `make picture` | a picture of the routed layout, from the final DEF |

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, bit maps, registers, ordering and reset behaviour |
| `doc/plan.rst` | pipeline, floorplan, clocking, scan and the derived sizes and margins |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/model_check.rst` | the two Murphi models and what they found |
| `doc/integration.rst` | notes for chip integration |
| `runs/index.rst` | the table of runs and their records |
