# llc_tag

`llc_tag` is the tag and replacement pipeline of one 1 MB, 16-way slice of a
non-inclusive last-level cache, flat in ASAP7 at 800 MHz. It takes core
requests from the mesh stop and L2 victims from the core tile, looks each one
up in one of four tag banks (sixteen `fakeram_256x128` tag macros and four
`fakeram_256x64` replacement macros), keeps RRIP replacement values, set
dueling and a bypass predictor, and answers every op with one response and at
most one data-array command. It carries 90 groups of spare cells for logic
fixes made in the metal layers alone. The specification is in `doc/`.

Release 1.4 is an all-layer revision of release 1.3. Its AXI4-Lite port
answers every access that it has accepted through a core reset alone, and
its readies reopen at the `clk_cfg` edge that the specification gives
(Interface of llc_tag, section Resets). The constraints now derate the SRAM
macros' setup and hold checks by the same 10% as their delays, and the block
was laid out again, with every output port driven from a buffer at its pin
(Plan of llc_tag, section Pins). Everything else at the ports
and in the registers, the pin order, outline, keep-out, budgets and the macro
clock gating are as in release 1.3, and `ID` still reads 0x4C54_0102.

![routed layout](doc/images/llc_tag_routed.png)

Routed layout of release 1.4 (run r31), M4 to M7 only: tag macros in two rows
at the south and north edges with their pin channels between pairs,
replacement macros in the band between the rows, the keep-out at the
northeast corner, the spare groups as white boxes and the 20 macro clock
gates in red, each beside its macro's clock pin.

## Targets

Release 1.4's figures are those of run r31 (`runs/r31_release_1_4_port_buffers.rst`):
the flow at commit cae6d8b from run r30's global placement, which run r30
built from an empty build folder at commit a8ee10a with the same stage
inputs (`make groute`, then `make gds`), then `make record`, `make signoff`
and `signoff run --release`, with `signoff` 1.6d. Release 1.3's are those of
run r29, as its README gave them.

| target | required | release 1.3 | release 1.4 | run of 1.4 |
|---|---|---|---|---|
| AXI4-Lite access across a core reset alone | one response for each accepted access, valids held, readies reopen at the stated edge | responses and split writes lost, readies one `clk_cfg` edge late | as required, 44 trials and the mid-traffic resets | r31 sign-off run, bench `+test=reset_core` |
| power at the workload, SS | at most 99 mW (goal since release 1.3) | 91.1 mW | 91.2 mW | r31 sign-off run, power and goals |
| macro clock duty at the workload, tag and replacement macros | | 0.392 to 0.443 and 0.478 to 0.542 by bank | the same | r31 `make macro-duty`, equal to the power check's activity |
| lookup rate, uniformly random sets | at least 0.85 per cycle | 1.000 | 1.000 | r31 sign-off run, bench `+test=workload` |
| lookup rate at 16 entries | at least 0.75 per cycle | 1.000 | 1.000 | r31 `make rate-depth16` |
| hit or miss latency, idle pipeline, any bank | at most 6 cycles | 6 | 6 | r31 sign-off run, bench `+test=latency` |
| dirty victim never bypassed, `ID` | no `BYPASS`, 0x4C54_0102 | as required | as required | r31 sign-off run, bench `+test=bypass` and `+test=axi` |
| bench runs on the RTL | all pass | 16 of 16 items | 16 of 16 items | r31 sign-off run, bench |
| bench on the synthesized and final netlists | all pass | 24 of 24 items | 24 of 24 items | r31 sign-off run, gatesim |
| final netlist equal to the synthesized one and to the RTL | proved | equiv 6 of 6, rtl 6 of 6 | equiv 6 of 6, rtl 6 of 6 | r31 sign-off run |
| coverage, lines and branches | at least 90% | 100% and 100% | 100% and 100% (509 lines, 234 branches) | r31 sign-off run |
| mutants caught, all and control | at least 85% and 70% | 29 of 30 and 18 of 20 | 29 of 30 and 18 of 20 (one more proved equivalent) | r31 sign-off run |
| no unknown control output after reset | none | none over 608 cycles | none over 608 cycles, RTL and final netlist | r31 `make four-state`, `make four-state-netlist` |
| scan shift through all 16 chains | every chain | 16 of 16 over 843 cycles | 16 of 16 chains over 843 cycles | r31 final netlist |
| starting utilization | 53% | 52.97% | 52.94% | `check_floorplan` (CI, r31) |
| aspect (height over width) | 1.25 | 1.2497 | 1.2497 | `check_floorplan` (CI, r31) |
| pin order and sides | as documented | 399 pins | 399 pins on their edges and in order | `make check-pins` (CI), r31 |
| SLVT share of cells | at most 35% | 9.9% | 10.8% of 57,740 cells | r31 `make vt-share-routed` |
| cells | about 48,000 | 49,183 synthesized; 59,399 placed | 48,517 synthesized; 57,740 placed, 1,246 of them spares | r31 |
| spare cells | about 2% of the placed cells, in groups | 90 groups of 14, 1,260 cells | 89 groups of 14, 1,246 cells, 2.16% | r31 `make check-spares` |
| setup at SS with OCV | met | +0.2 ps | +8.0 ps (bank 2's `u_entries_q[155]` into tag macro 3's `wd_in[19]`) | r31 sign-off run, slack |
| hold at SS, TT and FF | met | +7.4, +10.8, +5.0 ps | +7.0, +8.7, +5.1 ps (FF: bank 2's tag macro 0 `wd_in[115]`) | r31 sign-off run, slack |
| slew | within limits | worst 315.3 ps at SS against 320 ps | worst 315.8 ps at SS against 320 ps | r31 sign-off run, electrical |
| clock-pin slew at TT | at most 60 ps | 58.9 ps | 44.4 ps (bank 3's `r_row_q[4]`) | r31 sign-off run, clocks |
| port skew at the port registers | `clk_core` 62.5 ps, `clk_cfg` 125 ps | `clk_core` 59.4 ps at SS, 43.6 at TT, 37.8 at FF; `clk_cfg` 4.0 ps | `clk_core` 53.0 ps at SS, 39.7 at TT, 32.7 at FF; `clk_cfg` 19.4 ps at SS | r31 sign-off run, clocks |
| clock insertion at SS, mean at the port registers | `clk_cfg` at `clk_core`'s | `clk_core` 445 ps, `clk_cfg` 465 ps | `clk_core` 446 ps, `clk_cfg` 445 ps | r31 sign-off run, clocks |
| gated macro clocks against their reference leaf, SS | within a few ps | 18 of 20 within 5 ps, the others +7.2 and +10.1 ps | 15 of 20 within 5 ps, the others -7.8 to +9.3 ps | r31 clock stage |
| clock-gating checks of the macro gates | met | setup +300.0 ps at SS, hold +105.2 ps at FF | setup +197.5 ps at SS, hold +115.4 ps at FF | r31 `make macro-clock` on the sign-off parasitics |
| U class into the macros' `wd_in`, `we_in`, `ce_in` at SS; hold at the macro inputs at FF, with the macros' checks derated by 10% | met | +10.3 ps; +5.1 ps, checks not derated | +8.0 ps (bank 2); +5.1 ps (banks 0, 2 and 3), checks derated | r31 `make macro-clock` on the sign-off parasitics |
| bypass permission to each bank's macro pins, SS | met | +31.1 to +74.2 ps | bank 0 +66.1, bank 1 +95.9, bank 2 +95.5, bank 3 +80.1 ps; hold at FF +109.3 ps or more | r31 `make permission-paths` |
| farthest-bank paths (T, O, U loop) | met | bank 2: T +509.1, O +313.8, U loop +206.6 ps | bank 2: T +557.7, O +459.2, U loop +122.6 ps at SS; the U loop of banks 0, 1 and 3 +230.6, +243.2 and +277.2 ps | r31 `make farthest-bank` |
| static IR drop per rail | at most 3% | 0.71% on VDD, 0.69% on VSS | 0.71% on VDD, 0.69% on VSS | r31 sign-off run, ir |
| signals M1 to M7, power M8 and M9 | held | held | held | `check_floorplan`, r31 sign-off routing check |
| detailed route | clean | 0 violations after 4 iterations | 0 violations after 7 iterations (109 min on 14 threads) | r31 router |
| DRC | clean | pass | pass: the kit's deck, no marker outside the rules that stock blocks also break | r31 sign-off run, drc |
| LVS | clean | pass | pass: the GDS's metal and vias traced to the cells' pins (the kit has no LVS deck, so no device is extracted) | r31 sign-off run, lvs |
| hand-off views agree with the block | Liberty within 3 ps of the block at 22 ports | pass | pass: the Liberty models within 0.74 ps of the block at SS, TT and FF (`rsp_data[0]`), with every output's buffer within 15 um of its pin; LEF and SDC pass | r31 `make handoff-check` |

Power figures rest on the kit's abstract SRAM views and the specification's
assumed SRAM figures (3 mW per 256x128 and 2 mW per 256x64 macro), so they
are estimates. The power by group is in run r31's record and in
Integration notes, section Power.

## Releases

| release | commit of the flow | signing run | verdict |
|---|---|---|---|
| 1.0 | fd168d2 | r16, `make signoff` from an empty build folder | SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed; 13 of 13 own checks |
| 1.1 | bc68f9d | r22 (empty build folder to routing, commit 4e5bce1) and r23 (final stage and sign-off at bc68f9d) | SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed; 15 of 15 own checks |
| 1.2 | 1703764 | r25 (ECO on r23's database, ECO sign-off, release 1.1 compared with its record) | ECO SIGNOFF PASS, 30 passed; `--release` SIGNOFF PASS, 31 passed (record compared); release 1.1 compared with its record SIGNOFF PASS, 29 passed, and its `--release` SIGNOFF PASS, 29 passed; 21 of 21 own checks |
| 1.3 | d426cde | r27 (empty build folder to placement) and r29 (clock stage to GDS, `make record`, own checks, `--release`) | SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed (record 37 of 37); 19 of 19 own checks |
| 1.4 | cae6d8b | r30 (empty build folder to global placement, at a8ee10a) and r31 (placement to GDS, `make record`, `make signoff`, `--release`) | SIGNOFF PASS, 29 passed (record 37 of 37); `--release` SIGNOFF PASS, 29 passed; 19 of 19 own checks |

Each release is rebuilt from its commit alone: `git clone` this repository,
`git checkout` the commit of the flow, and run `make signoff` from the
checkout's root with an empty `build/`. The stages run at the default thread
counts (8, and 14 for detailed routing and the final stage), at which runs
repeat exactly: run r26 rebuilt release 1.1's clock stage and gave run r22's
figures, and run r29's clock stage gave the trial's macro arrivals to the
tenth of a ps. The commits after a release's flow commit up to its record
change documents and records only. Release 1.4's flow commit cae6d8b
carries its RTL (05114ef), its constraints (a8ee10a) and the output buffers
at the pins. The commits between a8ee10a and cae6d8b change the reset
waivers' reasons, which no stage reads, and documents, so run r30's stages
up to global placement are those that cae6d8b runs. Commit d7f16d3, after the
record, takes each pin's location from the database instead of computing it
in the output buffer step, and the placement stage that it gives is
byte-identical to run r31's.

The sign-off command compares the locked files with the lock kept beside the
checkout, which now holds only the limits and an empty `tb/pending`. A
rebuild of release 1.1, 1.2 or 1.3 beside it fails `lock` on that file alone,
because their `tb/pending` holds the row `*` (deduced from the lock's
contents, not run). Release 1.2's ECO stage,
patches, base-layer digest and configuration, the only metal change the
project has made, run at 1703764 and were removed from main, which builds the
present release alone (Integration notes, section Rebuilding releases 1.1
and 1.2).

Release 1.3 differs from 1.2 in the RTL (release 1.2's function, a clock
gate on each macro), the clock stage (macro gates placed at their pins, fed
two levels above their bank's leaves and balanced to them, with a flavour
trim), the final stage's port-skew repair, and the own checks and reports
that come with them. Release 1.4 differs from 1.3 in `llc_cfg` (the core
reset gates only the AXI4-Lite readies), in the testbench's core-reset run,
in the macros' derated checks and in the layout, which was made again with
every output port's buffer at its pin.

## Status

Release 1.4 is signed off. `make signoff` ran as one command on the build
folder of run r31, which the flow at cae6d8b had filled from run r30's
global placement: its `signoff run` gave SIGNOFF PASS with 29 passed and the
record compared (37 of 37), and all 19 of its own checks passed, the hand-off
check among them. `signoff run --release` on the same database gave SIGNOFF
PASS, 29 passed. Nothing is open.

Known weaknesses, none of which fails a check:

- Setup at SS is +8.0 ps and hold at FF +5.1 ps, so the layout has little
  room for a later change. The U loop of the farthest bank is +122.6 ps,
  against +206.6 ps in release 1.3, and the cause was not analyzed.
- With each output buffer at its pin, the port wire now lies ahead of the
  buffer, so the worst output setup at SS fell from +212.1 ps (run r30) to
  +152.9 ps (`rsp_valid`).
- The macros land on their reference leaf within 5 ps for 15 of 20 at SS
  (the others -7.8 to +9.3 ps). The tree is balanced at SS, and port skew is
  met at SS, TT and FF.
- The request queue's entries come out late behind their gates, because the
  tree builder puts its own delay buffers ahead of the gates. The final
  stage pulls them in by flavour swaps (3 in run r31).
- Three mutants survive (4, 95 and 102), each adding or dropping a macro
  write that stores what the row already holds. They were not proved
  equivalent, and no test can tell them apart at the ports by that
  reasoning, so none was added.
- Detailed routing took 109 minutes and seven iterations, twice release
  1.3's time, and the slow second iteration (2,666 to 1,686 violations) was
  not analyzed.
- `ID` still reads 0x4C54_0102, so software cannot tell release 1.4 from 1.3
  (Design review, finding V2).
- The core-reset sweep runs with the core idle, so reads at the closing edge
  under traffic are not predicted, and counters are not read across a core
  reset. The bench checks the readies through a configuration reset only up
  to two edges after its release, where the exact accepting edge is checked
  separately.
- Earlier weaknesses stand: the bench does not check data while valid is
  low, nor `scan_out`; the spare flip-flops are in no scan chain; the
  backpressure run's floor of dirty victims rests on random traffic.

## RTL freeze

The outline was frozen at commit 79a6f25: a core of 222.750 x 278.370 um in
a die of 224.910 x 280.530 um (Plan of llc_tag, section Outline), with
`REQ_QUEUE_DEPTH` at 32. Release 1.3's RTL changed at commit d23f898, for
release 1.2's function and for power: release 1.1's sign-off power report
gave 43.2 mW of 116.9 mW to the macros' clock pins, which the kit's view
charges on every edge (run r29's record). It changed again at commit
05114ef for the AXI4-Lite port through a core reset, on the fault that the
port dropped accepted accesses. A later change to the RTL needs a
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
a case that must fail. `.ci/run` installs what it needs and calls it.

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
