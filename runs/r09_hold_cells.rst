r09: scan order and hold cells
==============================

This pass ran ``make groute`` and ``make route`` from the placed database of
r08 (the stages up to placement are unchanged), with the flow scripts of
commit d2e1242. It was aimed at the load that made the r08 detailed route
slow: 14,971 hold buffers, 22% of all cells.

Where the hold repair went
--------------------------

The r08 clock tree was built again from the placed database with the r08
scripts and loaded in a separate session, which times the clock wires with
the kit's default resistance rather than M5's, so its figures differ a
little from the flow's. Before any hold repair, the endpoints short of the
10 ps margin at FF and the delay that they lack add up as follows:

======================================  =========  ===============
endpoint                                endpoints  delay lacking
======================================  =========  ===============
scan inputs (SI)                        4,683      82.8 ns
macro write data (``wd_in``)            1,370      32.8 ns
register data from registers (D)        739        31.4 ns
register data from ``vic_data``         1,024      26.4 ns
other                                   332        5.7 ns
======================================  =========  ===============

The shift paths lacked the most. The chains were stitched by location after
global placement, so almost every link joined flops under different clock
gates, whose clock paths part near the root. With the 5% early and late
derates on the parted paths and the skew between gated and ungated leaves,
a flop's clock-to-output (about 50 ps at FF) did not cover the hold check.
Of the register-to-register data paths, 384 are configuration writes into
the event counters (from ``u_cfg.write_select_q``), which cross from
``clk_cfg`` to ``clk_core`` with the 20 ps crossing skew added to the hold
uncertainty.

Fixes
-----

- The clock stage stitches the chains again once the tree is built, in the
  order of a walk down each clock's tree from its port that takes the
  nearest flop or subtree next. On the same loaded tree the shift paths short
  of the margin fell from 4,683 (82.8 ns) to 167 (1.1 ns).
- Hold repair uses the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), kept
  out of every other repair. On the same loaded tree without the new chain
  order, ``repair_timing -hold`` left -46.7 ps with 12,930 ``BUFx2`` cells
  and met the margin with 6,892 ``HB4xp67`` cells.

======================================  ===============  ===============
clock stage and global route            r08              r09
======================================  ===============  ===============
hold endpoints at FF after the tree     8,145            3,797
hold cells after the clock stage        14,971           3,058
hold left to the path fix               520 endpoints    none
cells after the clock stage             68,634           56,687
clock stage                             20 min           15 min
setup after global route                -10.5 ps         -10.2 ps
hold after global route                 -76.7 ps         -47.4 ps
congested edges after global route      9                15
global route                            18 min           24 min
first router iteration (14 threads)     1 h 12 min       55 min
violations after it                     25,596           25,979
======================================  ===============  ===============

The counts of hold cells are instances in the database. The repair's own
line (``RSZ-0032 Inserted 891 hold buffers`` in r09, 8,565 in r08) counts
fewer.

Extraction on one corner
------------------------

The final stage of r08 read setup +160.4 ps and hold -126.1 ps after
extraction, where the sign-off run read -63.8 ps and -33.0 ps. The extractor
annotates only the first timing corner, so the slow corner was timed without
wires. Written to SPEF and read on both corners, the same r08 database reads
-63.8 ps and -33.0 ps, the sign-off figures to 0.1 ps. The final stage now
does this, and the ECO stage below works from those figures.

ECO stage
---------

The final stage now repairs the routed database before fill (``eco.tcl``).
It swaps cells on failing setup paths and drivers of nets over the slew
limit to a faster threshold-voltage flavour, which has the same size and pin
shapes, so no wire moves. It then puts one ``HB4xp67`` cell per short hold
path and round at the last pin whose setup slack covers 180 ps, the most
that one such cell adds at SS when it drives a macro pin from a weak gate.
Only when cells were added does it legalize them and route again.

Tried on the r08 routed database with its extracted parasitics, 624 swaps
took setup from -63.8 ps over 360 endpoints to -15.3 ps over 8, and 575
delay cells took hold from -33.0 ps to +5.0 ps, with the new nets counted
without wire. A first version put as many cells on a path as its lack
divided by 30 ps and judged their setup cost at 2.5 times that. At a macro
pin one ``HB4xp67`` added 153 to 178 ps at SS, so that version cost setup.

Placement density
-----------------

The r08 router's violations gathered in the column x 80 to 100 um, and the
r09 global route's 15 congested edges lie at x 88 to 126 um and y 76 to
110 um. After global routing of r09 the densest 10 um squares hold 60 to
71 um2 of cells and up to 1,861 pins, most of them at x 80 to 90 um (bank 0's
second pin channel and the west of the band's centre), while cells fill only
about 29% of the core outside the macros. The same flow was run to global
routing with the placer's target density at 0.45 instead of 0.60, in a
build folder of its own, on one thread, with the scripts of commit d2e1242:

======================================  ===============  ===============
global route                            density 0.60     density 0.45
======================================  ===============  ===============
densest 10 um square (cells)            70.9 um2         50.5 um2
most pins in a 10 um square             1,861            1,536
setup after placement                   -3.0 ps          -3.8 ps
setup after the clock stage             -27.0 ps         -49.5 ps
setup before repair (global route)      -89.7 ps         -63.7 ps
setup after repair (TNS)                -10.2 (-114.8)   -7.3 (-13.9)
hold after global route (TNS)           -47.4 (-516)     -35.0 (-1,214)
congested edges                         15               4
hold cells                              3,058            2,652
======================================  ===============  ===============

The lower density is better on every routed figure but hold TNS, and is
taken for the next run.

Clock-pin slew
--------------

The r08 sign-off run found clock-pin slew over 60 ps at TT on 17 pins. On
the r09 global route (the same tree), 11 clock pins are over 75 ps at SS.
Seven hang on the branch nets ``clknet_2_2_0`` and ``clknet_2_3_0`` of the
gated ``r_clk`` subtrees of banks 0 and 2 (up to 102.0 ps on
``gen_bank[0].u_bank.r_tag_q[15]``), which drive registers as well as the
next buffers, and four are counter clock gates on ``clknet_leaf_7_clk_core``
(up to 90.0 ps). Neither is repaired yet.

Broken chain inputs
-------------------

The scan shift simulation on a netlist written from r09's clock-stage
database failed every chain::

  scan_shift: FAIL chain 13 length 778 first mismatch at cycle 778, flop 1 of the chain file wrong from cycle 779
  scan_shift: FAIL, 16 of 16 chains

The restitching script removed the buffers left without loads before it
connected the new chains, and the scan input buffers were among them, since
every shift input was disconnected at that moment. The first flop of each
chain was then connected to the destroyed net, whose place another net had
taken (``gen_bank[0].u_bank.u_entries_q[269]`` took its shift input from a
victim-queue data net). The removal now comes after the new chains are
connected. On the r08 tree restitched by the mended script, the simulation
passes all 16 chains over 843 cycles. The r09 layout keeps the fault, so it
cannot pass the scan shift check.

Detailed route
--------------

The detailed router ran without a cap on 14 threads (peak 35.2 GB). Its
violation counts after each iteration, from its log::

  [INFO DRT-0199]   Number of violations = 25979.    iteration 0, 54 min 44 s
  [INFO DRT-0199]   Number of violations = 4468.     iteration 1, 1 h 33 min 58 s
  [INFO DRT-0199]   Number of violations = 3495.     iteration 2, 1 h 6 min 13 s

The route had not ended when the session that ran it stopped, so r09 has no
routed database, no final stage, no GDS and no sign-off run. Whether the
detailed router reroutes only the nets that the ECO changes has not been
seen.
