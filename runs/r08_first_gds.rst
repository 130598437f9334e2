r08: clock routing rule, first GDS
==================================

This pass ran ``make gds THREADS=8`` from the floorplan with the flow scripts
of commit a6a1d55, without a stage run by hand. The stages up to placement
were started at commit 313abdb, whose scripts for them are the same, and
make went on from placement after the clock script changed. Detailed routing ran on 12 threads and was capped at two iterations,
so the layout is routed but not clean. It is the first pass to reach GDS.

Clock routing rule
------------------

The clock nets of r07 had a non-default rule of double width on M5 and M6
(48 nm and 64 nm). Neither width is in the layer's width table::

  M5  WIDTHTABLE 0.024 0.12 0.216 ...
  M6  WIDTHTABLE 0.032 0.16 0.288 ...

and a wire wider than the minimum needs 72 nm spacing on both layers. Every
clock wire on M5 and M6 was a violation that no router move could remove,
which showed in the r07 router's first iteration as 1,839 rect-only and
1,485 spacing violations on M5. The rule now keeps the minimum width and
leaves one free track on each side (72 nm spacing on M5, 96 nm on M6).

The r07 global route had 59 congested edges, and 387 of the 860 nets through
them were clock nets, most of them leaves of the request queue's 32 gated
subtrees in the centre of the band. Leaf nets, which reach registers and
macros, now take the default rule. 1,357 of the 2,969 clock nets are
leaves.

=====================================  ===============  ===============
detailed route, 12 threads             r07              r08
=====================================  ===============  ===============
congested edges after global route     59               9
first iteration                        2 h 23 min       1 h 16 min
violations after the first iteration   32,912           25,596
M5 rect-only                           1,839            0
M5 spacing                             1,485            460
peak memory                            31.9 GB          32.1 GB
=====================================  ===============  ===============

Clock tree and global routing
-----------------------------

The clock stage took 20 minutes on 8 threads. It placed 1,106 delay buffers
and left the branch means at SS from 522.0 to 621.6 ps. Setup repair ended at
-30.9 ps on a request queue clock gate's enable, and ``repair_timing -hold``
inserted 8,565 buffers and left -42.2 ps (TNS -1,779 ps) at FF, mostly at the
macro write-data pins. The hold fix then inserted 759 delay buffers in two
rounds, and the stage ended with setup at -26.7 ps (TNS -1,837 ps) and
68,634 cells.

Global routing took 18 minutes and left 9 congested edges, all horizontal,
at x 91 to 104 um and y 89 to 107 um::

  global_route_unrepaired: wns -109.1 tns -51771.4
  global_route: wns -10.5 tns -54.5

Hold on the globally routed wires was -76.7 ps (TNS -2,580 ps). The hold fix
had left at least 10 ps at FF on placement estimates, so the routed wires
move hold by up to 87 ps. Hold is therefore the first job of a repair on the
routed database.

Detailed routing
----------------

The first detailed route ran on 12 threads with a cap of 1. The router
counts its iterations from 0 and stops after the one numbered, so it went on
into a second iteration after the first::

  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 40% with 19772 violations.
      elapsed time = 00:55:30, memory = 33441.71 (MB).

At that pace the second iteration would have run for about four hours, so
it was stopped, and the cap set to 0. The route was then run again from the
same global route on 14 threads.

On 14 threads the first iteration took 1 h 12 min (1 h 16 min on 12), and
the stage 80 minutes in all. The violations left, by 20 um square, are
heaviest in the column from x = 80 to 100 um over the whole height (bank 0's
second pin channel in the south row and the west half of the band's centre,
800 to 940 in each square), and VDD and VSS take part in 2,071 of them::

  [INFO DRT-0199]   Number of violations = 25596.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  Short                0   2197     88    852     17    242     94    478      4     60
  eolKeepOut           0   7164      0   1331      0    826      0    105      0      9
  Metal Spacing      428    564      0   1587      0    190      0    460      0     21
  Recheck             17   2744      0   2056      0    847      0    231      0     13

M2 holds 14,000 of them, in the cells' pin access next to the M2 rails.

Finishing and GDS
-----------------

The first final stage stopped at filler placement (DPL-0050, no fillers for
the RVT implant), since the filler placer matches each gap to its
neighbours' threshold-voltage implant and only LVT fillers were listed.
Every flavour is now listed, and the stage took 6.5 minutes with the
extraction. The GDS took 26 seconds.

Sign-off run
------------

``make signoff`` ran ``signoff run signoff/llc_tag.toml -j 14 --record`` on
this layout, in 37 minutes, with the verdict SIGNOFF FAIL (20 checks passed).
Its figures are in ``runs/signoff.csv``, which that option writes. Bench, coverage, mutants, size, design, placement, grid,
macros, equivalence (6 of 6), the gate-level bench on the synthesized and
final netlists (24 of 24), parasitics, corners, power, IR drop (0.94% on VDD and 0.92% on VSS at
117 mW), sdc, constrained, exceptions and the RTL match passed. These failed:

==============  ==========================================================
check           result
==============  ==========================================================
slack           setup -63.8 ps at SS over 73 endpoints; hold -33.0 ps at
                SS, -24.4 ps at TT and -25.0 ps at FF over 297 endpoints
electrical      50 pins over the 320 ps slew limit at SS, worst 387 ps
clocks          clock-pin slew at TT up to 80.2 ps against 60 ps, at 17
                of 11,824 register clock pins
routing         18,731 violations of the LEF's rules (35 of 39 rule
                items), 7,119 of them M2 end-of-line keep-out
lvs             1,629 shorts, VDD to VSS among them
drc             13 of 16 rule items fail in the 134 of the die's 667
                windows that the deck drew, most of them M4 bends (192),
                M4 spacing (350) and V4 spacing (238)
structure       ``cfg_bresp[0]`` and ``cfg_rresp[0]`` constant, not listed
crossings       the two reset synchronizers not listed
==============  ==========================================================

Capacitance stayed within its limit on every corner (worst 22.8 fF against
23.04 fF at SS). The antenna check was not applicable, because the kit has no
antenna rules, so antenna violations were not counted.

The two responses answer only OKAY (0) and SLVERR (2), so their low bits
are tied low by design, and the reset inputs reach only their
synchronizers. Both are now listed in the sign-off configuration. The
short circuits are the unfinished route's.

The misses by endpoint, from the sign-off run's own timing (``sta.tsv``):

===========================================  =====  ======  =========
endpoint                                     count  corner  worst (ps)
===========================================  =====  ======  =========
setup, arbiter set select ``a_set_q``        10     SS      -63.8
setup, tag macro ``wd_in``                   27     SS      -37.2
setup, request-queue wait flags              21     SS      -9.6
hold, tag macro ``wd_in``                    144    FF      -15.5
hold, request-queue data from ``req_data``   41     FF      -25.0
hold, replacement macro ``wd_in``            20     FF      -7.3
===========================================  =====  ======  =========

The flow's own report after extraction read hold at -126.1 ps (TNS
-102,618 ps) and setup at +160.4 ps. It extracts one corner of RC rules
while two timing corners are loaded, and disagreed with the sign-off run.
Run r09 traced the cause (the extraction annotated only the first corner).

Own checks
----------

=========================  ======================================================
check                      result
=========================  ======================================================
``check_floorplan``        PASS on the routed database: 53.01% at the floorplan,
                           57.80% placed, aspect 1.2497, keep-out clear of
                           cells, pins and wires on M1 to M7, signals up to M7
SLVT share                 PASS: 11.8% of 68,704 cells
scan shift                 PASS: all 16 chains over 843 cycles, final netlist
farthest bank (bank 2)     PASS at SS on the sign-off parasitics: T +579.3 ps,
                           O +469.2 ps, U loop +322.9 ps
farthest bank, bad case    FAIL as it must, with every capacitance ten times
                           larger (U loop -2,389.9 ps)
=========================  ======================================================

``check_floorplan`` read the wire's bounding box, which the routed database
returns as a value that Tcl cannot use, and stopped on the first routed
wire. It now decodes every wire, which takes under four minutes. The path
that finds a wire inside the keep-out has not yet been seen to fail on a
routed database.

Open
----

The route must finish. Its second iteration alone would take about four
hours at this load, so the next pass lowers the load where the violations
gather before it routes again. Counted by 20 um square on the final
database, standard cells fill 190 to 260 um2 of the squares from x = 80 to
100 um in the south row, whose channel part is only about 270 um2 (bank 0's
second pin channel, x = 71.9 to 93.6 um), and up to 287 um2 in the band's
centre. The same squares hold 400 to 630 of the clock stage's hold buffers
each. The final database has 14,212 buffers from ``repair_timing -hold``
(whose log reports 8,565 insertions) and 759 from the hold fix, 22% of all
cells, so the hold repair at the macro write-data pins is the first thing
to shrink. Hold and setup are then repaired on the routed database by a scripted
ECO stage, which does not exist yet.
