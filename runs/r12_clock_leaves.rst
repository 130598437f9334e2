r12: clock leaves, slew margin and placement
============================================

This pass is one ``make signoff`` from an empty build folder on a checkout
of commit cef5db4, with 8 threads for the stages and 14 for detailed
routing. It was stopped in the router's third iteration, when its machine
was shut down, so it has no final database, GDS or sign-off run, and its
logs and databases are lost with the machine. The figures below are those
read from its logs while it ran. The trials that followed were made on its
placed and power-grid databases, each stage in a folder of its own, and are
in the flow from commits 91d30d2 and 5c25431 (clock stage) and the global
placement of run r13.

The run
-------

==========================================  ===================
stage                                       r12
==========================================  ===================
placement setup (TNS)                       -6.1 (-90.4)
setup after the clock stage (TNS)           -36.9 (-244.1)
clock-stage hold cells                      1,153
leaf split buffers, nets                    104, 52
delay buffers of the tree                   862
setup before global route's repair (TNS)    -61.0 (-9,889), 913 endpoints
setup after global route (TNS)              -40.2 (-4,020)
hold after global route                     +5.05 ps, 389 cells
nets over the slew limit at global route    35
congested edges after global route          8
clock stage                                 16 min
global route                                42 min
router iteration 0                          22,129 violations, 36.5 min
router iteration 2                          2,180 violations
==========================================  ===================

The worst setup path after global route is an input::

  req_data[19] -> input135 (BUFx10, fanout 45) -> BUFx3 (fanout 10, 130 ps)
    -> XNOR2 -> OR4 -> OR5 -> gen_entry[23].wait_req_q

The congested edges lie near x 100 to 104 um, y 89.5 um and x 128 to 130 um,
y 125.4 um, on the clock nets of request queue entries.

Clock leaves read before their delays
-------------------------------------

The clock stage splits a leaf whose sinks see more than 40 ps at SS. It read
the slews without updating the delays after the tree was built, so on r11's
clock-stage database the registers of ``leaf_145`` read 20 to 22 ps and its
macro clock pins 0.0 ps, where an updated timer gives 115 and 132 ps at SS.
The stage now updates the delays before it reads (commit 91d30d2). On r12's
placed database it then split 65 nets with 124 buffers, and the worst
register clock pin estimate at TT fell from 69.8 ps (six over 60 ps) to 43.5
ps.

The same commit delays a register on a mixed clock net (one that drives
registers and clock buffers) at its own pin, not at the net. On r11's clock
database two such nets existed, and on one of them two delay buffers placed
for its four downstream buffers also delayed six ``u_rsp_fifo.read_q``
registers by 57.5 ps against the mean of the port registers. Those are the
registers that set the port skew of ``clk_core`` in r11's sign-off run
(64.0 ps against 62.5 ps).

Slew margin after the tree
--------------------------

The 35 nets over the slew limit at global route are nets that passed the
placement estimate within a few percent. A ``repair_design`` with a 10%
margin after the tree and before the hold repair (commit 5c25431), tried
from r12's placed database with the clock stage of commit 91d30d2:

==========================================  ===============  ===============
                                            r12              10% margin
==========================================  ===============  ===============
nets repaired by the margin                 none             92 (178 buffers)
setup after the clock stage (TNS)           -36.9 (-244.1)   -45.9 (-658)
nets over the slew limit at global route    35               5
setup after global route (TNS)              -40.2 (-4,020)   -19.7 (-359.7)
hold after global route                     +5.05 ps         +2.3 ps
congested edges after global route          8                2
==========================================  ===============  ===============

Timing-driven global placement
------------------------------

The worst input paths run from a port buffer with a fanout of 45 to entries
spread over the request queue, so their delay is wire and fanout. Global
placement with ``-timing_driven -routability_driven``, tried from r12's
power-grid database with the clock stage above:

==========================================  ===============  ===============
                                            plain            timing-driven
==========================================  ===============  ===============
wire length after global placement          617k um          551k um
setup after placement (TNS)                 -6.1 (-90.4)     -2.5 (-14.6)
setup after the clock stage (TNS)           -45.9 (-658)     -3.0 (-7.1)
nets repaired by the slew margin            92               30
clock-stage hold cells                      not read         249
==========================================  ===============  ===============

Its global route was started but not read before the machine was shut down.

Tried and dropped
-----------------

Slew repair in the ECO, on r11's routed database (``eco(slew_repair)`` on):
it buffered 3 nets with 4 buffers and changed 7 nets, and the router's
first iteration covered the whole die again. At 10% and 20% it had no
violation (5.5 and 17 minutes on 4 threads), at 30% 2,486 after 24 minutes.
It was stopped, and cell additions in the ECO stay off.

Not measured
------------

The router's result on the replacement macros' gap (commit bd645ff), the
final stage and every sign-off figure of this pass.
