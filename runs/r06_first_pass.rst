r06: first pass to GDS
======================

The flow was run at the frozen outline with the scan chains stitched and the
balanced clock tree of the plan (``make gds THREADS=8``), to reach GDS and a
whole sign-off run. It reached global routing. Detailed routing stopped on
macro pins it could not reach, so no GDS was written and the sign-off command
was not run on a routed layout in this pass. The project's own checks were
run on the globally routed database.

Scan
----

The chains were stitched after global placement, 16 of them::

  scan: chain 0 on clk_core, 778 flops
  ...
  scan: chain 14 on clk_core, 779 flops
  scan: chain 15 on clk_cfg, 148 flops

Placement with the chains in place ended at -2.8 ps of setup slack (TNS
-10.5 ps) at SS with ideal clocks, against -37.4 ps in r03 without chains.

Clock tree
----------

The tree builder gave every clock gate a subtree of its own and did not
balance them against the ungated leaves. The clock stage now balances them
itself (Plan of llc_tag, section Clock trees)::

  clock: 1372 branches from 112.7 to 611.3 ps, target 537.8 ps
  clock: 1206 delay buffers, branches now from 525.1 to 661.9 ps

The figures are mean arrivals of each leaf's registers at SS on estimated
M5 wires. In a trial of the same stage on the r03 placement, the branches
that stayed later than the target were the large gated subtrees of the bank
capture registers (658 registers each, which the builder spreads over a
whole bank, up to 684 ps) and the macro pins fed over long leaf wires (up to
657 ps). That breakdown was not taken in this run. The root buffer stands at (121.2, 113.1) um, near the centre of
the band, fed from the ``clk_core`` pin at the middle of the south edge.

===========================  ===============  ================
after the clock stage        r04 (no balance)  r06
===========================  ===============  ================
setup WNS at SS              -69.9 ps         -29.3 ps
setup TNS at SS              -528.7 ps        -159.6 ps
hold buffers                 6,549            5,846
delay buffers in the tree    0                1,206
stage time                   1,047 s (6 th.)  1,301 s (8 th.)
===========================  ===============  ================

The worst setup paths after the tree end on the enables of the bank clock
gates (``u_reset_sync_core.stage2`` into ``gen_bank[1].u_bank.u_gate_u``,
-29.3 ps) and on the macro inputs from ``u_bypass.bypass_ok_q`` (-21.5 ps).
A gate's clock pin is early against the registers that drive its enable, by
the depth of its subtree.

A first attempt at this stage failed after the repairs, in the report that
followed them (``report_clock_latency`` takes no ``-corner`` here), and lost
its database. The stage now writes its database before the reports.

Global routing
--------------

Three global routes were made from the same clock-tree database.

The first read the SDC without the built tree, so every output budget counted
from an ideal clock and lost the whole insertion delay::

  global_route: wns -527.2 tns -40305.6
  -527.17  u_reset_sync_core.stage2 -> req_ready

Its repair then worked on 74,491 nets and was stopped. Every stage after the
tree now reads the SDC with the tree built.

The second held the clock nets to M5 and M6, as the plan had them, and ran
the router timing-driven. It circled over a few congested edges for 52
minutes and was stopped. Routed in plain net order, it finished in 19
minutes with 74 congested edges left, and lost most of the cycle on nets
that had to detour around the clock on the only layers that cross the macro
rows::

  global_route: wns -647.4 tns -161058.2
  u_arbiter.init_active_q -> gen_bank[0].u_bank.gen_tag_macro[1] (data arrival 2,364 ps)

The third let the clock use M4 to M7, with the double-width rule still on M5
and M6, and finished in 17 minutes with 59 congested edges left::

  global_route: wns -88.6 tns -5729.1
  -88.59  gen_bank[0].u_bank.u_entries_q[27] -> gen_bank[0].u_bank.gen_tag_macro[1]

That database went on to detailed routing. It was made by the committed
global-route script with the committed settings on 4 threads, while the other
stages of this pass ran on 8. No repair ran after global routing in this pass,
so the hold misses that the routes add (worst -76.8 ps, TNS -28,192.6 ps
across both corners) go to sign-off as they are.

===========================  ============  ============  ============
global route                 no tree SDC   M5 and M6     M4 to M7
===========================  ============  ============  ============
setup WNS at SS              -527.2 ps     -647.4 ps     -88.6 ps
setup TNS at SS              -40,306 ps    -161,058 ps   -5,729 ps
worst hold                   not read      -77.7 ps      -76.8 ps
congested edges left         43            74            59
===========================  ============  ============  ============

Detailed routing
----------------

A first start on 8 threads was stopped after its pin access and 10% of the
first iteration (7 min 46 s for that 10%), to be restarted on 14 threads by
hand with the committed script. That run stopped at 20% of the first
iteration, 13 minutes in, with 105 of these::

  [ERROR DRT-0255] Maze Route cannot find path of net
    gen_bank\[3\].u_bank.gen_tag_macro\[2\].u_sram_tag.read_data\[62\]
    in worker of routeBox ( 183540 231420 ) ( 187530 235410 ).
  Error: route.tcl, 8 DRT-0255

Every failing box lies on a macro's pin edge (x = 63.84, 71.82, 127.68,
151.62 and 183.54 um). The nets are the macros' read and write data (59) and
nets named by the repair (46), which are hold buffers on the macro inputs.
At the box (71.82, 79.80) um the pin edge of bank 0's third tag macro stands
at 72.95 um, and the first cells (capture flops, slew buffers of the repair,
clock leaf and delay buffers) begin 1.19 um from it, at the end of the
1.08 um halo.

The first suspect was the crowding at the pin edges, where about 270 pins
of each macro leave on M4 into a channel whose first micron is packed with
cells and their repair buffers. Scratch trials reserved a strip along every
pin edge, 4 um and 2 um wide on the globally routed database and 3 um wide
at the floorplan. Each failed the legalizer's check with about 5,600 cells
out of rows (DPL-0004, DPL-0033), the same count whatever the width, which
points at the tap and end-cap cells that the floorplan had put inside the
strips, not at the channels' capacity.

A last scratch trial widened the macro halo, by which the tap insertion cuts
the rows, from 1.08 to 3 um, so that no cell stood within 3 um of a macro.
It placed legally (-6.8 ps, TNS -107.3 ps at SS, ideal clocks) and was
routed without a clock tree or hold buffers. Detailed routing reported 104
DRT-0255 errors at 20% of its first iteration, in the same routing boxes as
before::

  22  routeBox ( 71820 ...    banks 0 and 2 tag macro 2, pins at x = 72.92 um
  22  routeBox ( 127680 ...   banks 1 and 3 tag macro 0, x = 130.23 um
  22  routeBox ( 151620 ...   banks 1 and 3 tag macro 1, x = 151.96 um
  22  routeBox ( 183540 ...   banks 1 and 3 tag macro 2, x = 185.38 um
  11  routeBox ( 63840 ...    banks 0 and 2 replacement macros, x = 64.56 um
   5  routeBox ( 159600 ...   bank 1 replacement macro, x = 160.32 um

So the crowding is not the cause. The failures belong to fixed pin columns,
while the other macros' pins (x = 17.78, 39.51, 94.66, 113.53 and
207.11 um) route, whatever their orientation. The cause is still open. The
next pass looks at pin access on one failing macro (the power straps and
vias near its pin column, and the global-route guides at its pins) before
any full route. Detailed routing was also memory-heavy: 40 GB at
20% of the first iteration on 14 threads, of 48 GB on the machine.

Own checks
----------

Run on the globally routed database (``5_1_groute.odb``) and its netlist,
since no final database exists:

=========================  ======================================================
check                      result
=========================  ======================================================
``check_floorplan``        PASS: 53.01% at the floorplan, 58.17% placed, aspect
                           1.2497, keep-out clear, 399 pins in order, 20 macros,
                           signals up to M7, 11,820 scan flops on 16 chains
SLVT share                 PASS: 10.9% of 71,937 cells
scan shift                 PASS: all 16 chains (778 or 779 flops on
                           ``clk_core``, 148 on ``clk_cfg``) over 843 cycles,
                           through the tree and the hold buffers
four-state (RTL)           PASS in CI, 608 cycles
farthest bank              not run: it reads the sign-off run's parasitics
=========================  ======================================================

Not run in this pass: detailed routing to the end, fill, GDS, the whole
sign-off run in both modes, the farthest-bank report on signed-off timing,
and any repair after global routing.
