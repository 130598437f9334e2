# llc_tag

`llc_tag` is the tag and replacement pipeline of one 1 MB, 16-way slice of a
non-inclusive last-level cache, flat in ASAP7 at 800 MHz. It takes core
requests from the mesh stop and L2 victims from the core tile, looks each one
up in one of four tag banks (sixteen `fakeram_256x128` tag macros and four
`fakeram_256x64` replacement macros), keeps RRIP replacement values, set
dueling and a bypass predictor, and answers every op with one response and at
most one data-array command. It carries 90 groups of spare cells for logic
fixes made in the metal layers alone. The specification is in `doc/`.

Two releases are signed off. Release 1.1 is the design as built from its RTL.
Release 1.2 never bypasses a dirty L2 victim and reads `ID` 0x4C54_0102; it
is a metal-only ECO on release 1.1's final database, in which ten spare cells
are connected and every base layer stays as it is, so it fits release 1.1's
wafers.

![routed layout](doc/images/llc_tag_routed.png)

Routed layout of release 1.1 (run r23), M4 to M7 only: tag macros in two rows
at the south and north edges with their pin channels between pairs,
replacement macros in the band between the rows, the keep-out at the
northeast corner, and the spare groups as white boxes.

![release 1.2](doc/images/llc_tag_eco_routed.png)

Release 1.2 (run r25): the same layout with the ten spares that the ECO
connects in red.

## Targets

Figures of release 1.1: run r22 (`runs/r22_spares_full.rst`), one
`make signoff` from an empty build folder of commit 4e5bce1, through detailed
routing, and run r23 (`runs/r23_signoff.rst`), the final stage, GDS, the
sign-off run and the own checks of `make signoff` at commit bc68f9d on r22's
routed database, with `signoff` 1.6d. Rows that name another run say so.

| target | required | measured | run |
|---|---|---|---|
| lookup rate, uniformly random sets | at least 0.85 per cycle | 1.000 | r23 sign-off run, bench `+test=workload` |
| lookup rate at 16 entries | at least 0.75 per cycle | 1.000 | r23 `make rate-depth16` (`scripts/rate_depth.sh 16`) |
| hit or miss latency, idle pipeline, any bank | at most 6 cycles | 6 | r23 sign-off run, bench `+test=latency` |
| bench runs on the RTL | all pass | 16 of 16 items | r23 sign-off run, bench |
| bench on the synthesized and final netlists | all pass | 24 of 24 items | r23 sign-off run, gatesim |
| final netlist equal to the synthesized one and to the RTL | proved | equiv 6 of 6 items, rtl 6 of 6 items | r23 sign-off run |
| coverage, lines and branches | at least 90% | 100% and 100% | r23 sign-off run |
| mutants caught, all and control | at least 85% and 70% | 29 of 30 and 19 of 20 (default draw); seed 3: 30 of 30, 20 of 20 (commit c823b7f); seeds 2 and 4: 26 and 29 of 30 (commit 327459f) | r23 sign-off run; `signoff run --only mutants --seed N` |
| no unknown control output after reset | none | none over 608 cycles, RTL and final netlist | r23 `make four-state`, `make four-state-netlist` |
| scan shift through all 16 chains | every chain | 16 of 16 chains over 843 cycles | r23 final netlist |
| starting utilization | 53% | 53.01% | `check_floorplan` (CI, r23) |
| aspect (height over width) | 1.25 | 1.2497 | `check_floorplan` (CI, r23) |
| pin order and sides | as documented | 399 pins on their edges and in order | `make check-pins` (CI) |
| SLVT share of cells | at most 35% | 10.0% of 59,970 cells | r23 `make vt-share-routed` |
| cells | about 48,000 | 49,319 synthesized; 59,970 placed, 1,260 of them spares | r23 |
| spare cells | about 2% of the placed cells, in groups | 90 groups of 14, 1,260 cells, 2.1% | r23 `make check-spares` |
| setup at SS with OCV | met | +1.7 ps (`vic_data[3]` into a wait flag) | r23 sign-off run, slack |
| hold at SS, TT and FF | met | +12.6 ps at SS, +12.8 ps at TT, +5.2 ps at FF | r23 sign-off run, slack |
| slew | within limits | no pin over; worst 308.0 ps at SS against 320 ps | r23 sign-off run, electrical |
| clock-pin slew at TT | at most 60 ps | 47.8 ps, no pin over | r23 sign-off run, clocks |
| port skew at the port registers | `clk_core` 62.5 ps, `clk_cfg` 125 ps | `clk_core` 61.1 ps at SS, 44.8 at TT, 35.5 at FF; `clk_cfg` 5.7 ps | r23 sign-off run, clocks |
| clock insertion at SS, mean at the port registers | `clk_cfg` at `clk_core`'s | `clk_core` 426 ps, `clk_cfg` 442 ps | r23 sign-off run, clocks |
| farthest-bank paths (T, O, U loop) | met | bank 2: T +532.6, O +450.5, U loop +199.0 ps at SS | r23 `make farthest-bank` on the sign-off parasitics |
| static IR drop per rail | at most 3% | 0.96% on VDD, 0.92% on VSS | r23 sign-off run, ir |
| power at the workload | estimate | 116.9 mW at SS | r23 sign-off run, power |
| signals M1 to M7, power M8 and M9 | held | held | `check_floorplan`, r23 sign-off routing check |
| detailed route | clean | 0 violations after 6 iterations (51 min on 14 threads) | r22 router |
| DRC | clean | pass: the kit's deck on 134 of the die's 667 windows, no marker outside the 18 rules that stock blocks also break | r23 sign-off run, drc |
| LVS | clean | pass: the GDS's metal and vias traced to the cells' pins (the kit has no LVS deck, so no device is extracted) | r23 sign-off run, lvs |

## Targets of release 1.2

Figures of run r25 (`runs/r25_release_1_2_signoff.rst`): the ECO stage at
commit 1703764 on run r23's final database (checked against its digest), the
ECO's whole sign-off run (`signoff run signoff/llc_tag_eco.toml --record`)
and the own checks of `make signoff`, with `signoff` 1.6d. Every target of
release 1.1 holds with the same limits.

| target | required | measured | run |
|---|---|---|---|
| dirty victim never bypassed | no `BYPASS` sent | none; 15 `FILL` and 28 `EVICT_FILL` for dirty victims whose draw bypassed, 41 clean bypasses, counters equal | r25 sign-off run, bench `+test=bypass` |
| `ID` | 0x4C54_0102 | 0x4C54_0102 | r25 sign-off run, bench |
| patched bench on release 1.1 | fails | 24 of 24 gate-level runs fail (`dirty victim bypassed`, `ID read 4c540100`) | r24 probe, release 1.1's netlists |
| lookup rate, latency | 0.85 per cycle, 6 cycles | 1.000, 6 | r25 sign-off run, goals |
| bench on RTL, patched synthesis and ECO netlist | all pass | 16 of 16, 24 of 24 | r25 sign-off run, bench and gatesim |
| ECO netlist equal to the patched synthesis and RTL | proved | equiv 6 of 6 items, rtl 6 of 6 items | r25 sign-off run |
| coverage, mutants | 90%; 85% and 70% | 100% lines and branches; mutants 29 of 30 and 19 of 20 | r25 sign-off run |
| no cell added, removed, moved or resized | 0 | 0, 0, 0, 0 | r25 sign-off run, frozen and goals |
| base layers, placement, clock tree, pins, outline, M8 and M9 | unchanged | frozen 10 of 10 items (base layers, placement, clock tree, ports, pins, pin order, outline, M8, V8, M9) | r25 sign-off run, frozen |
| masks changed | fewest | M1 to M7 and V1 to V6 (M7 in one polygon of 0.008 um2); V0, V7, M8, V8, M9 and every base layer unchanged | r25 `scripts/compare_masks.py` |
| nets routed again | fewest | 39 in sign-off's count (33 connected differently, the rest neighbours routed again for corner spacing); every other net keeps its wire | r25 sign-off run, frozen |
| setup at SS with OCV | met | +2.0 ps (release 1.1: +1.7 ps); bypass permission to bank 2's macro pins +11.8 ps (+109.0 in 1.1) | r25 sign-off run, slack |
| hold at SS, TT and FF | met | +12.9 ps at SS, +12.8 ps at TT, +5.2 ps at FF | r25 sign-off run, slack |
| slew, clock-pin slew, port skew | as release 1.1 | slew worst 308.0 ps at SS; clock-pin slew 47.8 ps at TT; port skew `clk_core` 61.1 ps at SS, 44.8 TT, 35.5 FF, `clk_cfg` 5.7 ps | r25 sign-off run, electrical and clocks |
| static IR drop per rail | at most 3% | 0.96% on VDD (as release 1.1) | r25 sign-off run, ir |
| power at the workload | estimate | 116.9 mW at SS | r25 sign-off run, power |
| routing, DRC, LVS | clean | routing 6 of 6 items (0 violations), DRC pass (same 134 windows and stock rules as release 1.1), LVS 7 of 7 items | r25 sign-off run |
| faults of the change | each caught | 4 of 4: dirty term left out and `ID` unchanged (bench), a spare moved (frozen), a gate left out (equiv) | r25 sign-off run, faults |
| spares | used as listed, the rest free | 10 used, 1,250 free | r25 `make check-spares-eco` |

The patched paths at SS (setup) and FF (hold), before and after, are in
Integration notes, section Release 1.2.

## Releases

| release | commit of the flow | signing run | verdict |
|---|---|---|---|
| 1.0 | fd168d2 | r16, `make signoff` from an empty build folder | SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed; 13 of 13 own checks |
| 1.1 | bc68f9d | r22 (empty build folder to routing, commit 4e5bce1) and r23 (final stage and sign-off at bc68f9d) | SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed; 15 of 15 own checks |
| 1.2 | 1703764 | r25 (ECO on r23's database, ECO sign-off, release 1.1 compared with its record) | ECO SIGNOFF PASS, 30 passed; `--release` SIGNOFF PASS, 31 passed (record compared); release 1.1 compared with its record SIGNOFF PASS, 29 passed, and its `--release` SIGNOFF PASS, 29 passed; 21 of 21 own checks |

Each release is rebuilt from its commit alone: `git clone` this repository,
`git checkout` the commit of the flow, and run `make signoff` from the
checkout's root with an empty `build/`. The stages run at the default thread
counts (8, and 14 for detailed routing and the final stage), at which runs
repeat exactly: the stage trials of runs r18 and r20 and the full runs r19,
r21 and r22 gave the same figures at every stage that they shared. The commits
that follow a release's flow commit up to its record (6659af0 to f26b7ea for
1.0, and those after bc68f9d that mark 1.1) change documents and records
only.

Release 1.1 differs from 1.0 in the spare cells, a buffer at each clock pin,
a second setup repair at global route, ECO swaps of clock buffers and hold
cells, Liberty views written with every input ideal, the farthest-bank report
timed as sign-off times, and the bench's expectations after the second core
reset of test `reset_core`. The RTL is the same.

## Status

Release 1.1 is signed off by run r23 and release 1.2 by run r25 (Releases,
above). Nothing is open, so the project has no `signoff/pending`.

Run r25 ran the ECO stage at commit 1703764 in r22's build folder, where the
content stamps kept every stage of release 1.1 (run r23's database, which
matches the committed digest), then `signoff run` on the ECO configuration
with `--record` (SIGNOFF PASS, 30 passed; its figures are the `llc_tag_eco`
rows of `runs/signoff.csv`), `signoff run` on release 1.1's configuration
compared with its record (SIGNOFF PASS, 29 passed, record 34 of 34), and
every own check of `make signoff` (21 of 21 passed). These are the steps of
`make signoff`, run one by one; `make signoff` itself, from a clean checkout
at this commit, was not run.

Release 1.2 is made as the requirements' section on verification and
sign-off sets out for an ECO: release 1.1's RTL, model, bench and scripts are
unchanged, every change of release 1.2 is a patch in `eco/` that `make`
applies to copies in `build/eco/src`, and `signoff/llc_tag_eco.toml` has its
own design file, the same locked limits, a `[frozen]` table on release 1.1's
final database and goals of no cell added, removed, moved or resized. The
ECO stage checks its start against the committed digest of run r23's base
layers before any change.

The patch point differs from the plan's first choice: release 1.1's netlist
takes the bypass permission at 145 gate inputs, so no early point on the
victim's flags exists, and each bank's branches of the permission are gated
at their branch point (Plan of llc_tag, section Patch point).

The DRC and LVS rows mean exactly what they say: the kit's DRC deck ran on
134 of the die's 667 windows, and the kit has no LVS deck, so the GDS's
metal and vias were traced to the cells' pins with no device extracted
(Integration notes, section Layout checks).

Known weaknesses, none of which fails a check: port skew of `clk_core` at SS
is 61.1 ps against 62.5 ps; the clock tree is balanced at SS only; the bench
does not check data while valid is low, nor `scan_out`; the spare flip-flops
are in no scan chain; the backpressure run's floor of five dirty victims
whose draw bypassed rests on random traffic (6 to 28 over twelve seeds);
release 1.2's change reaches M5 to M7 because three changed nets are long,
and a route held to M2 to M4 was not tried; the router does not hold new
wires to corner spacing against held ones, so conflicting neighbours are
named in the change's list after a sign-off run finds them.

## RTL freeze

The RTL is frozen at commit 4155bc6 (`rtl/` has not changed since), with
`REQ_QUEUE_DEPTH` at 32, and the outline with it at commit 79a6f25: a core of
222.750 x 278.370 um in a die of 224.910 x 280.530 um (Plan of llc_tag,
section Outline). A later change to the RTL needs a reason from a report, a
review or a failing test, given in its commit and in `runs/`.

## Test command

    make -j2 test

It runs `signoff run signoff/llc_tag.toml --only lock,design,bench,coverage,mutants`,
the same for release 1.2 (`signoff/llc_tag_eco.toml --only lock,design,bench`
on the patched copies),
the flow through global placement with scan stitching and its own checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), `signoff run --early` on the placed database,
`scripts/check_floorplan.tcl`, the pin order check against the interface
specification, `make vt-share` and `make four-state`, each own check also on
a case that must fail. `.ci/run` installs what it needs and calls it. Open
items stand in `signoff/pending`.

`make signoff` builds release 1.1's flow to GDS from whatever `build/` lacks,
makes the ECO of release 1.2 on its final database and synthesizes the
patched RTL, runs `signoff run` whole on both configurations, comparing each
with `runs/signoff.csv`, and then the own checks, each with its case that must
fail where it has one: `check_floorplan` (with a signal wire put into the
keep-out), the SLVT share, the spare cells by region and kind (with every
spare removed) and, on the ECO, as its list gives them (the list on release
1.1 must fail), the base-layer digest (with one cell moved), the four-state
simulation on the RTL and on both final netlists (with a reset tied off), the
scan shift simulation through all 16 chains, the farthest-bank report on both
databases, the slack of the paths that the ECO changes, the lookup rate at 16
entries, and the hand-off views with their checks. `make record` runs both
sign-off runs again with `--record`, after a change that moves the figures.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and `rumur` for `make model` (installed by the
target). Build outputs go to `build/`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gplace`, `place`, `cts`, `groute`, `route`, `final`, `gds` | the flow, one database a stage under `build/llc_tag/` |
| `make signoff` | the flow to GDS, the ECO, both sign-off runs and the own checks |
| `make record` | both sign-off runs with `--record`, renewing `runs/signoff.csv` |
| `make eco`, `eco-gds`, `eco-synth`, `eco-sources` | release 1.2: the spare-cell ECO on release 1.1's final database, its GDS, the synthesis of the patched RTL, the patched sources |
| `make check-spares-eco`, `base-digest`, `eco-paths`, `views-compare`, `picture-eco` | the ECO's spare check, the digest of release 1.1's base layers (written from its final database), the patched paths before and after, the views of both releases compared, the picture of release 1.2 |
| `klayout -zz -rd old=A.gds -rd new=B.gds -r scripts/compare_masks.py` | the masks that differ between two GDS files |
| `make test` | what CI runs |
| `make model` | the Murphi models of the protocol and the set pipeline |
| `make four-state`, `four-state-netlist`, `vt-share`, `scan-shift`, `check-floorplan`, `check-pins`, `check-spares`, `rate-depth16`, `farthest-bank` | own checks, each with a `-fails` target that must fail |
| `make picture` | a picture of the routed layout (M4 to M7) from the GDS, with the spare groups from the DEF |
| `make handoff` | the hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and the mode SDC |
| `make handoff-check` | a check of each view that `make handoff` wrote, each with a case that must fail (a Liberty view with the driving cell on the clock pins among them) |
| `python3 scripts/compare_liberty.py OLD NEW` | the difference of two Liberty views, arc by arc |

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, bit maps, registers, ordering and reset behaviour |
| `doc/plan.rst` | pipeline, floorplan, clocking, scan and the derived sizes and margins |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/model_check.rst` | the two Murphi models and what they found |
| `doc/integration.rst` | notes for chip integration |
| `runs/index.rst` | the table of runs and their records |
