# llc_tag

`llc_tag` is the tag and replacement pipeline of one 1 MB, 16-way slice of a
non-inclusive last-level cache, flat in ASAP7 at 800 MHz. It takes core
requests from the mesh stop and L2 victims from the core tile, looks each one
up in one of four tag banks (sixteen `fakeram_256x128` tag macros and four
`fakeram_256x64` replacement macros), keeps RRIP replacement values, set
dueling and a bypass predictor, and answers every op with one response and at
most one data-array command. It carries 90 groups of spare cells for logic
fixes made in the metal layers alone. The specification is in `doc/`.

Release 1.3 is an all-layer revision. Its RTL carries release 1.2's function
(a dirty L2 victim is never bypassed, and `ID` reads 0x4C54_0102), and every
SRAM macro has a clock gate of its own that opens only in its bank's read
slot, its write slot and the initialization sweep. The macros' clock pins
drew 43.2 mW of release 1.1's 116.9 mW at the workload; release 1.3 draws
91.1 mW. Ports, pin order, outline, keep-out and budgets are those of
releases 1.1 and 1.2.

![routed layout](doc/images/llc_tag_routed.png)

Routed layout of release 1.3 (run r29), M4 to M7 only: tag macros in two rows
at the south and north edges with their pin channels between pairs,
replacement macros in the band between the rows, the keep-out at the
northeast corner, the spare groups as white boxes and the 20 macro clock
gates in red, each beside its macro's clock pin.

## Targets

Release 1.3's figures are those of run r29 (`runs/r29_release_1_3_signoff.rst`):
the flow from an empty build folder (runs r27 and r29), the final stage and
GDS at commit d426cde, `make record` (`signoff run --record`), the own checks
of `make signoff` and `signoff run --release`, with `signoff` 1.6d. Release
1.2's are those of runs r23 and r25, as its README gave them. Rows that name
another run say so.

| target | required | release 1.2 | release 1.3 | run of 1.3 |
|---|---|---|---|---|
| power at the workload, SS | at most 99 mW (goal of release 1.3) | 116.9 mW | 91.1 mW | r29 sign-off run, power and goals |
| macro clock duty at the workload, tag and replacement macros | | 1 and 1 (ungated) | 0.392 to 0.443 and 0.478 to 0.542 by bank | `make macro-duty`, equal to the power check's activity |
| lookup rate, uniformly random sets | at least 0.85 per cycle | 1.000 | 1.000 | r29 sign-off run, bench `+test=workload` |
| lookup rate at 16 entries | at least 0.75 per cycle | 1.000 | 1.000 | r29 `make rate-depth16` |
| hit or miss latency, idle pipeline, any bank | at most 6 cycles | 6 | 6 | r29 sign-off run, bench `+test=latency` |
| dirty victim never bypassed, `ID` | no `BYPASS`, 0x4C54_0102 | as required | as required | r29 sign-off run, bench `+test=bypass` and `+test=axi` |
| bench runs on the RTL | all pass | 16 of 16 items | 16 of 16 items | r29 sign-off run, bench |
| bench on the synthesized and final netlists | all pass | 24 of 24 items | 24 of 24 items | r29 sign-off run, gatesim |
| final netlist equal to the synthesized one and to the RTL | proved | equiv 6 of 6, rtl 6 of 6 | equiv 6 of 6, rtl 6 of 6 | r29 sign-off run |
| coverage, lines and branches | at least 90% | 100% and 100% | 100% and 100% (509 lines, 234 branches) | r29 sign-off run |
| mutants caught, all and control | at least 85% and 70% | 29 of 30 and 19 of 20 | 29 of 30 and 18 of 20 (one more proved equivalent) | r29 sign-off run |
| no unknown control output after reset | none | none over 608 cycles | none over 608 cycles, RTL and final netlist | r29 `make four-state`, `make four-state-netlist` |
| scan shift through all 16 chains | every chain | 16 of 16 over 843 cycles | 16 of 16 chains over 843 cycles | r29 final netlist |
| starting utilization | 53% | 53.01% | 52.97% | `check_floorplan` (CI, r29) |
| aspect (height over width) | 1.25 | 1.2497 | 1.2497 | `check_floorplan` (CI, r29) |
| pin order and sides | as documented | 399 pins | 399 pins on their edges and in order | `make check-pins` (CI) |
| SLVT share of cells | at most 35% | 10.0% | 9.9% of 59,399 cells | r29 `make vt-share-routed` |
| cells | about 48,000 | 49,319 synthesized; 59,970 placed | 49,183 synthesized; 59,399 placed, 1,260 of them spares | r29 |
| spare cells | about 2% of the placed cells, in groups | 90 groups of 14 | 90 groups of 14, 1,260 cells, 2.12% | r29 `make check-spares` |
| setup at SS with OCV | met | +2.0 ps | +0.2 ps (the arbiter's select, `req_hold_q[11]` into `a_set_q[7]`) | r29 sign-off run, slack |
| hold at SS, TT and FF | met | +12.9, +12.8, +5.2 ps | +7.4, +10.8, +5.0 ps | r29 sign-off run, slack |
| slew | within limits | worst 308.0 ps at SS against 320 ps | worst 315.3 ps at SS against 320 ps | r29 sign-off run, electrical |
| clock-pin slew at TT | at most 60 ps | 47.8 ps | 58.9 ps (a request-queue entry's register) | r29 sign-off run, clocks |
| port skew at the port registers | `clk_core` 62.5 ps, `clk_cfg` 125 ps; release 1.3 no worse than 61.1 ps at SS | `clk_core` 61.1 ps at SS, 44.8 at TT, 35.5 at FF; `clk_cfg` 5.7 ps | `clk_core` 59.4 ps at SS, 43.6 at TT, 37.8 at FF; `clk_cfg` 4.0 ps | r29 sign-off run, clocks |
| clock insertion at SS, mean at the port registers | `clk_cfg` at `clk_core`'s | `clk_core` 426 ps, `clk_cfg` 442 ps | `clk_core` 445 ps, `clk_cfg` 465 ps | r29 sign-off run, clocks |
| gated macro clocks against their reference leaf, SS | within a few ps | not gated | 18 of 20 within 5 ps, the others +7.2 and +10.1 ps | r29 clock stage |
| clock-gating checks of the macro gates | met | not gated | setup +300.0 ps at SS, hold +105.2 ps at FF | r29 `make macro-clock` on the sign-off parasitics |
| U class into the macros' `wd_in`, `we_in`, `ce_in` at SS; hold at the macro inputs at FF | met | +4.0 ps (1.1); +5.2 ps | +10.3 ps; +5.1 ps (bank 2) | r29 `make macro-clock` on the sign-off parasitics |
| bypass permission to each bank's macro pins, SS | met | 1.1: +89.9 to +165.5 ps; 1.2: +11.8 to +83.0 ps | bank 0 +74.2, bank 1 +51.8, bank 2 +31.1, bank 3 +47.8 ps; hold at FF +131.1 ps or more | r29 `make permission-paths` |
| farthest-bank paths (T, O, U loop) | met | bank 2: T +532.6, O +450.5, U loop +199.0 ps (1.1) | bank 2: T +509.1, O +313.8, U loop +206.6 ps at SS; the U loop of banks 0, 1 and 3 +249.5, +152.8 and +304.5 ps | r29 `make farthest-bank` |
| static IR drop per rail | at most 3% | 0.96% on VDD | 0.71% on VDD, 0.69% on VSS | r29 sign-off run, ir |
| signals M1 to M7, power M8 and M9 | held | held | held | `check_floorplan`, r29 sign-off routing check |
| detailed route | clean | 0 violations | 0 violations after 4 iterations (55 min on 14 threads) | r29 router |
| DRC | clean | pass, 134 of the die's 667 windows | pass: the kit's deck on 134 of the die's 667 windows, no marker outside the rules that stock blocks also break | r29 sign-off run, drc |
| LVS | clean | pass | pass: the GDS's metal and vias traced to the cells' pins (the kit has no LVS deck, so no device is extracted) | r29 sign-off run, lvs |

Power figures rest on the kit's abstract SRAM views and the specification's
assumed SRAM figures (3 mW per 256x128 and 2 mW per 256x64 macro), so they
are estimates. The power by group, before and after, is in run r29's record
and in Integration notes, section Power.

## Releases

| release | commit of the flow | signing run | verdict |
|---|---|---|---|
| 1.0 | fd168d2 | r16, `make signoff` from an empty build folder | SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed; 13 of 13 own checks |
| 1.1 | bc68f9d | r22 (empty build folder to routing, commit 4e5bce1) and r23 (final stage and sign-off at bc68f9d) | SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed; 15 of 15 own checks |
| 1.2 | 1703764 | r25 (ECO on r23's database, ECO sign-off, release 1.1 compared with its record) | ECO SIGNOFF PASS, 30 passed; `--release` SIGNOFF PASS, 31 passed (record compared); release 1.1 compared with its record SIGNOFF PASS, 29 passed, and its `--release` SIGNOFF PASS, 29 passed; 21 of 21 own checks |
| 1.3 | d426cde | r27 (empty build folder to placement) and r29 (clock stage to GDS, `make record`, own checks, `--release`) | SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed (record 37 of 37); 19 of 19 own checks |

Each release is rebuilt from its commit alone: `git clone` this repository,
`git checkout` the commit of the flow, and run `make signoff` from the
checkout's root with an empty `build/`. The stages run at the default thread
counts (8, and 14 for detailed routing and the final stage), at which runs
repeat exactly: run r26 rebuilt release 1.1's clock stage and gave run r22's
figures, and run r29's clock stage gave the trial's macro arrivals to the
tenth of a ps. The commits after a release's flow commit up to its record
change documents and records only.

The sign-off command compares the locked files with the lock kept beside the
checkout, which now holds release 1.3's bench and reference model (release
1.2's function) and a `tb/pending`. The sources at bc68f9d and 1703764 carry
release 1.1's bench at those paths, so a rebuild of release 1.1 or 1.2
beside the present lock fails `lock` on those files. Every other check is as
runs r23 and r25 signed it. Release 1.2's ECO stage, patches, base-layer
digest and configuration are at 1703764 and were removed from main, which
builds release 1.3 alone (Integration notes, section Rebuilding releases 1.1
and 1.2).

Release 1.3 differs from 1.2 in the RTL (release 1.2's function, a clock
gate on each macro), the clock stage (macro gates placed at their pins, fed
two levels above their bank's leaves and balanced to them, with a flavour
trim), the final stage's port-skew repair, and the own checks and reports
that come with them.

## Status

Release 1.3 is signed off by run r29 (Releases, above), with the power goal
met at 91.1 mW. Nothing is open: `tb/pending`, the project's one list of
open items, holds only its locked row `*`, which admits any bench item, and
`signoff/pending` does not exist.

Run r29 made the steps of `make signoff` one by one in the build folder of
runs r27 and r29, whose content stamps keep every stage up to the GDS:
`make record` (SIGNOFF PASS, 28 passed, its figures in `runs/signoff.csv`),
`make signoff-own` (19 of 19 own checks passed) and `signoff run --release`
(SIGNOFF PASS, 29 passed, record 37 of 37). `make signoff` as one command,
from a clean checkout at this commit, was not run. Its stages up to
placement ran in run r27 and from the clock stage on in a second build folder
(run r29's record says how it was moved back).

Known weaknesses, none of which fails a check:

- Setup at SS is +0.2 ps (the arbiter's select), clock-pin slew at TT 58.9 ps
  against 60 ps and port skew of `clk_core` 59.4 ps against 62.5 ps, so the
  layout has little room for a later change.
- The macros land on their reference leaf, the leaf each macro hung on in
  releases 1.1 and 1.2, within 5 ps for 18 of 20 at SS. Against release
  1.1's own tree, which stood on another placement, they differ by -33.1 to
  +30.3 ps at SS and -27.1 to +18.3 ps at FF, macro by macro. The tree is
  balanced at SS, and port skew is met at SS, TT and FF.
- The request queue's entries come out late behind their gates, because the
  tree builder puts its own delay buffers ahead of the gates. The final
  stage pulls them in by flavour swaps (17 in run r29) rather than the clock
  stage building them right.
- Three mutants survive, each adding a macro write that stores what the row
  already holds (run r29). The bench is locked, so no test was added.
- Global route leaves 25 tracks of overflow in 12 gcells at one spot among
  the request queue's entry clocks, which detailed routing clears.
- Earlier weaknesses stand: the bench does not check data while valid is
  low, nor `scan_out`; the spare flip-flops are in no scan chain; the
  backpressure run's floor of dirty victims rests on random traffic.

## RTL freeze

The outline was frozen at commit 79a6f25: a core of 222.750 x 278.370 um in
a die of 224.910 x 280.530 um (Plan of llc_tag, section Outline), with
`REQ_QUEUE_DEPTH` at 32. Release 1.3's RTL changed at commit d23f898, for
release 1.2's function and for power: release 1.1's sign-off power report
gave 43.2 mW of 116.9 mW to the macros' clock pins, which the kit's view
charges on every edge (run r29's record). A later change to the RTL needs a
reason from a report, a review or a failing test, given in its commit and in
`runs/`.

## Test command

    make -j2 test

It runs `signoff run signoff/llc_tag.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with scan stitching and its own checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), `signoff run --early` on the placed database,
`scripts/check_floorplan.tcl`, the pin order check against the interface
specification, `make vt-share` and `make four-state`, each own check also on
a case that must fail. `.ci/run` installs what it needs and calls it. Open
items stand in `tb/pending`.

`make signoff` builds the flow to GDS from whatever `build/` lacks, runs
`signoff run` whole, comparing it with `runs/signoff.csv`, and then the own
checks, each with its case that must fail where it has one:
`check_floorplan` (with a signal wire put into the keep-out), the SLVT
share, the spare cells by region and kind (with every spare removed), the
four-state simulation on the RTL and on the final netlist (with a reset tied
off), the scan shift simulation through all 16 chains, the farthest-bank
report, the lookup rate at 16 entries, the hand-off views with their checks,
and the reports of the macro clock duty, the macro clock arrivals, the bypass
permission's paths and the power by group. `make record` runs the sign-off
run again with `--record`, after a change that moves the figures.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and `rumur` for `make model` (installed by the
target). Build outputs go to `build/`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gplace`, `place`, `cts`, `groute`, `route`, `final`, `gds` | the flow, one database a stage under `build/llc_tag/` |
| `make signoff` | the flow to GDS, the sign-off run and the own checks |
| `make record` | the sign-off run with `--record`, renewing `runs/signoff.csv` |
| `make test` | what CI runs |
| `make model` | the Murphi models of the protocol and the set pipeline |
| `make four-state`, `four-state-netlist`, `vt-share`, `scan-shift`, `check-floorplan`, `check-pins`, `check-spares`, `rate-depth16`, `farthest-bank` | own checks, each with a `-fails` target that must fail |
| `make macro-duty` | each bank's macro clock duty and the macro clock-pin power, from the workload run on the RTL |
| `make macro-clock-cts`, `macro-clock` | each macro's clock arrival and the paths that bound it (U, T, R, hold, the gate's check), at SS and FF, on the clock stage's database and on the final one |
| `make permission-paths` | the bypass permission's paths to each bank's macro pins, setup at SS and hold at FF |
| `make power-groups` | the sign-off power at the workload by group |
| `make picture` | a picture of the routed layout (M4 to M7) from the GDS, with the spare groups and the macro clock gates from the DEF |
| `make handoff` | the hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and the mode SDC |
| `make handoff-check` | a check of each view that `make handoff` wrote, each with a case that must fail (a Liberty view with the driving cell on the clock pins among them) |
| `python3 scripts/compare_liberty.py OLD NEW` | the difference of two Liberty views, arc by arc |

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, bit maps, registers, ordering and reset behaviour |
| `doc/plan.rst` | pipeline, floorplan, clocking, scan and the derived sizes and margins |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/model_check.rst` | the two Murphi models, their weakened copies and what they found |
| `doc/integration.rst` | notes for chip integration |
| `runs/index.rst` | the table of runs and their records |
