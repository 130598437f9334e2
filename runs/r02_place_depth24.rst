r02: placement at depth 24
==========================

The first placement of the full design ran at depth 24 with the floorplan of
the plan: a core of 219.3 x 274.3 um at 52.97% utilization, tag macros in two
rows with 20.8 um pin channels, bank 3 lowered by 27 um under the keep-out.
Global placement was not timing driven; ``repair_design`` and
``repair_timing`` at the slow corner followed, then detailed placement.

Placed timing was within the 5% bar (-62 ps):

====================  ==========
worst setup slack     -2.4 ps
total negative slack  -24.2 ps
SLVT share            17.1%
====================  ==========

The worst paths started at mesh and victim inputs and ended at the same-set
wait-for masks of the queues (``req_data[14]`` to
``u_req_queue.gen_entry[22].wait_req_q[16]``, 8 to 10 cells deep). The
farthest bank paths had ample slack: T +539.5 ps, O +467.4 ps and the U
forwarding loop +450.9 ps, for bank 2's first tag macro, 178.5 um from the
issue register. Hold, routing and DRC were not run.
