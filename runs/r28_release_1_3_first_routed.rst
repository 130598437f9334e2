r28: release 1.3 routed, power met, port skew missed
===================================================

Run r27's global-route database (macro gates fed two levels above their
leaves, no flavour trim) routed and finished: detailed routing at 14
threads, the final stage at 4 threads with the flow of commit ad46a74 run
by hand (the content stamps had moved on with the clock stage's trim), then
``signoff run signoff/llc_tag.toml -j 4`` (signoff 1.6d). It is release
1.3's first layout through sign-off, and the database that the port-skew
repair was developed on.

Routing and final stage
-----------------------

The router went from 20,951 violations to 2,880 and 1,676, then to 2 and
0, in 58 minutes while other runs shared the machine. The overflow that
global route left at y = 88 um (run r27) routed clean. The final stage::

  eco_routed: wns -27.0 tns -104.0
  eco: 53 threshold-voltage swaps, SLVT 10.1% of 59194 cells
  eco: 95 threshold-voltage swaps for hold
  final: wns 0.7 tns 0.0

Sign-off
--------

::

  SIGNOFF FAIL llc_tag (not signed off): 27 passed; failed: clocks, record

``record`` failed as expected, since ``runs/signoff.csv`` still held
release 1.1's figures. ``clocks`` failed on one item::

  fail port_skew/func/SS/clk_core: 0.078998 ns (at most 0.0625),
    u_req_queue.gen_entry[20].data_q[90]$_DFF_P_/CLK at 0.5261, mean 0.4471;
    82 of 6868 port registers over

At TT and FF the same register stood 58.4 and 46.7 ps after the mean, under
the limit. Every other check passed, the power goal among them.

=================================  ===============  ===============
figure                             release 1.2      r28
                                   (run r25)
=================================  ===============  ===============
power at the workload, SS          116.9 mW         91.1 mW
setup at SS                        +2.0 ps          +1.3 ps
hold at SS, TT, FF                 +12.9, +12.8,    +7.2, +13.2,
                                   +5.2 ps          +5.2 ps
port skew of clk_core, SS          61.1 ps          79.0 ps
clock-pin slew at TT               47.8 ps          57.8 ps
static IR drop                     0.96%            0.71%
placed cells                       59,970           59,194
=================================  ===============  ===============

The late registers are the request queue's entries. Their clock passes the
entry's gate and two or three buffers below it, and the tree builder placed
five of its own delay buffers (``delaybuf_31`` to ``delaybuf_35``, 130 ps at
SS) ahead of the gates, balancing the gates as if they were registers. The
balance of the clock stage only delays early branches, so nothing pulled
these in. Release 1.1's tree had the builder's delay buffers too (38 at its
clock stage, run r26) and stood at 61.1 ps.

Two repairs were tried on this database. Feeding the leaf buffers above
the late gates from above the builder's delay buffers, at the clock stage,
gave 917 more balance buffers on the request queue's leaves and left the
latest branch where it was (591 ps), so it was dropped without routing. A
final-stage repair that swaps the clock buffers and gates above the latest
port registers one flavour faster (commit d426cde) took 24 swaps to bring
every ``clk_core`` port register within 50 ps of the mean in the stage's
view, against 72 ps before. Run r29 carries it.

Power at the workload by group (``scripts/power_groups.py`` on this run):

=====================================  ===============  ===============
group                                  release 1.1      r28
                                       (run r23)
=====================================  ===============  ===============
macro clock pins                       43.2 mW          18.8 mW
macros, other pins and leakage         3.5 mW           3.0 mW
assumed SRAM figures                   56.0 mW          56.0 mW
clock tree and its gates               4.8 mW           5.0 mW
registers                              5.0 mW           4.8 mW
logic, repair and hold buffers         4.4 mW           3.6 mW
total                                  116.9 mW         91.1 mW
=====================================  ===============  ===============

The macro clock duty in the power check's own gate-level workload equals
the RTL estimate of ``make macro-duty`` to three places (bank 0's tag
macros 0.425 both ways). Release 1.1's groups are those given with its
sign-off power; the clock tree row of r28 holds the 20 macro gates
(0.11 mW) as well.
