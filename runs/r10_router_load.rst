r10: router load
================

This pass is one ``make signoff`` from an empty build folder, on a checkout
of commit 19617c4, with the placer's target density at 0.45 and the mended
scan restitching. It was aimed at a detailed route that ends clean within a
working session.

Where the router's violations were
----------------------------------

The router's report of run r08 after its first iteration (25,596 violations)
was read against r08's routed database. By layer, M2 held 13,986 and M3
6,270, and by rule, end-of-line keep-out held 9,441 (7,164 on M2), recheck
5,909, shorts 3,829 and metal spacing 3,252.

=====================================  ==========  ===================
region (by the violation's centre)     share       share of core area
=====================================  ==========  ===================
centre of the band between the rows    59.2%       27.1%
pin channels, more than 3 um from a    29.3%       17.1%
macro
pin channels, within 3 um of a macro   8.4%        6.5%
over the macros                        0.3%        40.6%
=====================================  ==========  ===================

Every one of the 20 densest 10 um squares lies at x 70 to 140 um, and the
violation count per square follows the cells' local utilization (rank
correlation 0.88 over 448 squares), from 48 per 100 um2 below 50% to 169 at
70 to 80%. Four other causes stand out against chance, measured by moving
the same boxes by up to 5 um at random:

- Multi-input AND-OR and OR-AND cells. For their location and width,
  ``AO221x1`` drew 5.3 times its share of the M1 and M2 violations,
  ``OA33x2`` 4.5, ``OA222x2`` 3.9, ``AO33x2`` 3.1, ``AO32x1`` 2.8,
  ``OA211x2`` 2.5, ``AND3x1`` 2.2 and ``OA22x2`` 1.9. Scan flops (0.74) and
  buffers (0.77) drew less than their share.
- The M2-to-M5 via stacks of the grid. 21.2% of the M3, V3, M4 and V4
  violations sit on one (0.9% by chance), 2,044 violations, almost all of
  them with VDD or VSS.
- The spaced rule of the clock nets. 872 of the 1,298 M5 violations name a
  spaced clock net, which held 8.7% of the M5 wire.
- The rails' V1 cuts. The grid had 3.45 million cuts between the M1 and M2
  rails, most of the router's shape queries, and the router needed up to
  35 GB.

The M2 rails themselves are not a cause: M2 violations lie within 0.03 um of
a rail less often than chance (22.5% against 31.1%), and none touches one.
Nor is the global route: the guides fill 32% of the free M2 tracks and 35% of
M3. In r09 the router kept 12.6 to 13.2 of its 14 threads busy, so its time
is spread work, not one slow region.

Changes
-------

- Target density 0.45, taken from the trial in run r09's record.
- ``AO221x1``, ``AO33x2``, ``AO32x1``, ``OA33x2``, ``OA222x2``,
  ``OA211x2``, ``OA22x2`` and ``AND3x1`` keep two free sites on each side
  in every legalization, against one for other cells.
- Only the clock trunk keeps the spaced rule.
- One V1 cut every 0.54 um between the rails.
- Clock leaf nets whose sinks see more than 60 ps at SS after the tree are
  split into groups of sinks within 30 um, one ``BUFx8`` each (see Clock-pin
  slew below).
- Global routing repairs slew with a 20% margin and capacitance with 10%.

Thinner straps, to save the via stacks and M6 and M7 tracks, were tried
against the drop budget and rejected (Plan of llc_tag, section Layers and
power grid): with M5 and M6 every 10.8 um the worst drop rose 3.8 times,
over 3% when scaled to r08's 0.94%.

Clock-pin slew
--------------

On the placement at density 0.45 the tree left 106 clock pins over 75 ps at
SS (timed with the kit's default clock wire), up to 207 ps. The tree builder
drives the sinks of small gated nets, such as a bank's ``r_clk`` with 43
sinks spread over 80 x 93 um, straight from its branch buffers, 11 sinks to
a 40 x 46 um quarter, without clustering them. Giving the builder an explicit
cluster size (12) and diameter (30 um) made fewer, larger clusters on the
register net (251 instead of 394) and was dropped. The clock stage now
splits such nets itself. On the same placement, a first version that left
nets it could not split into two groups took the count over 75 ps from 106
to 55.

The run
-------

``make signoff`` first stopped at global routing. With a 20% slew margin
there, ``repair_design`` put in repeaters by the hundred, and each one
reroutes its nets in the global router before it is sized (the stack showed
FastRoute under ``resizeToTargetSlew``), so the repair had not ended after 40
minutes on one thread. The margin was taken out (commit 4f16117), and
``make signoff`` went on from global routing on the same checkout, since no
earlier stage's inputs had changed.

======================================  ===============  ===============
stage                                   r09              r10
======================================  ===============  ===============
cells after the clock stage             56,687           56,236
hold cells (``HB*``)                    3,058            2,649
setup after the clock stage             -27.0 ps         -55.6 ps
setup after global route (TNS)          -10.2 (-114.8)   -16.9 (-68.6)
hold after global route (TNS)           -47.4 (-516)     -48.4 (-1,582)
congested edges after global route      15               3
clock pins over 75 ps at SS (global     11               11
route)
clock stage                             15 min           20 min
global route                            24 min           25 min
======================================  ===============  ===============

Detailed routing on 14 threads, from the router's log:

======================================  ===============  ===============
router                                  r09              r10
======================================  ===============  ===============
violations after iteration 0            25,979           22,425
iteration 0                             55 min           34 min
violations after iteration 1            4,468            3,157
iteration 1                             1 h 34 min       45 min
peak memory                             35.2 GB          26.5 GB
======================================  ===============  ===============

After iteration 0 of r10, M2 still held the most (7,002 end-of-line
keep-out, 2,798 recheck, 2,087 shorts)::

  [INFO DRT-0199]   Number of violations = 22425.
  [INFO DRT-0267] cpu time = 07:15:48, elapsed time = 00:34:23, memory = 20572.06 (MB), peak = 23044.64 (MB)
  [INFO DRT-0199]   Number of violations = 3157.
  [INFO DRT-0267] cpu time = 08:46:06, elapsed time = 00:44:39, memory = 22288.22 (MB), peak = 26474.80 (MB)

The router ended its iterations with four violations, unchanged from its
sixth iteration on. All four are M4 spacing between the first read-data pin
of a tag macro and the macro's own shapes, one in each bank, on the net
``read_word[0]``::

  violation type: Metal Spacing
    srcs: inst:gen_bank\[0\].u_bank.gen_tag_macro\[2\].u_sram_tag.u_macro net:gen_bank\[0\].u_bank.read_word\[0\]
    bbox = (64.5640, 85.1040) - (64.6430, 85.1520) on Layer M4

The route took 2 h 26 min (``route: done in 8744 s``), 43 iterations of it
on those four.

ECO and final stage
-------------------

On the routed database, before any repair, setup was -49.9 ps (TNS -425.9
ps) at SS. Six rounds of threshold-voltage swaps changed 198 cells and left
two endpoints below zero; 33 drivers of nets over the slew limit were
swapped as well (173 pins over the limit before). SLVT stands at 15.5% of
56,216 cells. The final stage then read setup -4.3 ps (TNS -8.7 ps) and hold
-48.7 ps (TNS -1,749 ps) on both corners.

The ECO's hold fix put 686 ``HB4xp67`` cells on 491 endpoints short of 5 ps,
and the router, started on the routed database with those cells legalized,
began its first iteration over the whole die (20% of it in 6 minutes, the
pace of the first route). It has no incremental mode that keeps the untouched
wires, so that final stage was stopped and the ECO no longer adds hold cells
(commit f813b53). Hold is left to the clock stage's repair for now.

Clock tree
----------

From the final database and its extracted parasitics:

=============  ===================  ===================
clock          insertion at SS      insertion at FF
=============  ===================  ===================
``clk_core``   386 to 564 ps        223 to 325 ps
``clk_cfg``    467 to 538 ps        271 to 311 ps
=============  ===================  ===================

``clk_cfg``'s insertion lies inside ``clk_core``'s range, as the plan asks.
The clock stage split 26 slow leaf nets with 54 buffers. On the global route
11 clock pins were still over 75 ps at SS, 8 of them on one leaf of bank 0's
``o_clk`` (148 ps, fanout 9) that was under 60 ps at the clock stage's
estimate.

Sign-off run
------------

``signoff run signoff/llc_tag.toml -j 14 --record`` on the r10 GDS (signoff
1.6d). The checkout lay outside the project folder, so the lock check had no
locked files to compare (N/A); run in the project folder,
``signoff run --only lock`` passes 2 of 2. Its verdict line::

  SIGNOFF FAIL llc_tag (not signed off): 16 passed; failed: gatesim, equiv, rtl, power, ir; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the 31 figures that it recorded. The own checks
that ``make signoff`` runs after it had not all ended when these figures
were taken (``check_floorplan`` on the routed database and its keep-out
wire case, the SLVT share at 15.5%, the four-state runs on the RTL and
on the final netlist with its failing case, the scan shift through 16 chains,
the farthest-bank report and its failing case, the lookup rate at 16
entries, and the hand-off views with their checks passed). The
farthest bank, bank 2, has T +507.7 ps, O +426.2 ps and the U loop +236.1
ps at SS on the sign-off parasitics.

==================  ==========================  ==========================
check               r08                         r10
==================  ==========================  ==========================
setup at SS         -63.8 ps, 73 endpoints      -4.3 ps, 13 endpoints
hold at SS, TT, FF  -33.0, -24.4, -25.0 ps      -37.4, -43.9, -48.7 ps
slew at SS          50 pins, worst 387 ps       22 pins, worst 360 ps
clock-pin slew TT   17 pins, 80.2 ps            11 pins, 111.6 ps
router              25,596 (capped at iter. 0)  4 after 64 iterations
routing check       18,731                      patch markers (see below)
LVS                 1,629 shorts                no shorts; 12 wires
                                                missing from the GDS
equivalence         6 of 6                      4 of 6 (fails)
gate-level bench    24 of 24                    13 of 24 (final fails)
power, IR drop      117.4 mW, 0.94%             not run (workload fails)
==================  ==========================  ==========================

Two faults keep r10 from sign-off.

The final netlist is not equivalent to the synthesized one: 14 result
registers and 40 tag macro write-data inputs of banks 2 and 3 differ, and
the gate-level bench fails on it from every start. ``signoff run --only
equiv`` on the stage databases of r10 passes on the placed database and
fails on the clock stage's, with the same 54 points on global routing and
detailed routing. The clock stage of the density 0.45 trial of r09's record,
run before the leaf split existed, fails with the same 54 points, and r09's
own clock stage (density 0.60) fails with 242. So the cause is a step of the
clock stage that r08 did not have, not the leaf split. It is the scan chain
restitching. To find where each chain ends, it walked back from the scan
output port through buffers to the last flop, and moved the input of the
buffer next to that flop to the new last flop. Repair had buffered the old
last flop's output, so that buffer also drove the flop's functional loads
(``wire1324``, a ``BUFx16f``, drove four loads behind ``scan_out[2]``), and
they then took the new last flop's output. The chain end now moves at the
input of the buffer that drives the port. From r10's placed database, the
clock stage with the mended script passes ``signoff run --only equiv`` (6 of
6) and the scan shift simulation (16 chains over 843 cycles).

The ECO extracts parasitics before the final stage writes the database,
which drops the router's patches::

  note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The routing check then finds the shapes that the patches made good (corner
spacing, 4,743 on M3), and DRC finds them as V1 enclosure (18,628) and M2
and M3 corner spacing. The extraction now runs in a session of its own that
only writes SPEF (commit 08743c2). On r10's routed database the mended final
stage gives the same timing and keeps 10,674 patch rectangles in the first
5,000 routed nets, against none before.

Not run or not finished: the own checks after the sign-off run, the
hand-off views of r10, and the ECO's hold cells with a route that keeps the
untouched wires.
