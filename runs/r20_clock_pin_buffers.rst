r20: buffers at the clock pins, and setup after the hold cells
==============================================================

Stage trials of the clock stage and global route, on the spare-cell
placement of run r18, at 6 to 8 threads. They tried a buffer at each clock
pin (run r17 found the trees balanced with the constraints' driving cell in
them) and then the setup that the hold cells cost.

Clock stage
-----------

``clock.tcl`` now puts a ``BUFx12_ASAP7_75t_L`` inside the core next to each
clock pin, right after the tree builder, and the trunk's spacing rule covers
its output net::

  clock: clk_cfg buffered at its pin, 1 loads
  clock: clk_core buffered at its pin, 2 loads

===================================  =================  =================
figure at the clock stage            no pin buffer      pin buffers
                                     (run r19)          (run r20)
===================================  =================  =================
clk_core pin, delay of the driving   133 ps, 253 ps     6.8 ps, 18.7 ps
  cell and slew at SS (routed est.)  slew
balance target at SS                 537.3 ps           466.4 ps
delay buffers of the balance         874                778
setup at SS                          -6.0 ps            -4.4 ps
                                     (TNS -31.9)        (TNS -24.4)
===================================  =================  =================

The paths between the clocks were timed at the clock stage with the
driving cell on the clock pins and with ideal pins. With the pin buffers
the two differ by at most 2.6 ps, against 10 to 18 ps at this stage and 14
to 48 ps after routing without them:

========================  ==============  ==============
worst hold, r20           driving cell    ideal pins
========================  ==============  ==============
clk_core to clk_cfg, FF   +51.4 ps        +52.4 ps
clk_cfg to clk_core, FF   -55.0 ps        -53.9 ps
clk_core to clk_cfg, SS   +67.0 ps        +69.6 ps
clk_cfg to clk_core, SS   +40.0 ps        +42.6 ps
========================  ==============  ==============

The miss from ``clk_cfg`` into ``clk_core`` at FF is before hold repair,
which global route makes, as it was in run r16 (-34.0 ps at this stage).

Global route
------------

The global route of the same trial ended at -24.2 ps (TNS -1,353.7 ps),
against -2.6 ps in run r19. Setup repair had reached 0.0 ps, and the loss
came with the 469 hold delay cells, their legalization and their routing::

  hold_fix: 469 delay buffers
  global_route_held: wns -24.2 tns -1353.7

The worst paths were victim-port paths into the wait-for masks. On
``vic_data[3]`` into ``u_vic_queue.gen_entry[8].wait_req_q[4]`` the data took
465 ps from the port against 420 ps on the path of run r19, through a fanout
tree whose middle stage had come to drive 38.4 fF over a longer wire. The
capture clock and the reference register were 60 ps apart in both runs.

Setup is now repaired once more after the delay cells are routed, by sizes,
swaps and threshold voltage only, so that no net gains a buffer and no delay
cell is removed. A first try with ``-match_cell_footprint`` and no
legalization left overlaps, since the kit's cells declare no footprint::

  [ERROR DPL-0033] detailed placement checks failed.

so the repair runs inside an incremental global route, followed by
detailed placement. On the same clock-stage database::

  global_route_held: wns -24.2 tns -1353.7
  [INFO RSZ-0051] Resized 58 instances: 23 up, 0 up match, 0 down, 35 VT
  global_route: wns 0.1 tns 0.0

with the worst hold over both corners at +6.8 ps, against +10.0 ps in run
r16. The repair took about 2 minutes more.

Run r21, ``make signoff`` from an empty build folder of commit 1c449cc (pin
buffers, no second repair), gave the same -24.2 ps at global route and was
stopped at detailed routing.
