r31: release 1.4 laid out again with the output buffers at their pins
======================================================================

Run r30's layout failed the hand-off check on one arc. Its TT Liberty view
gave ``rsp_valid``'s clock-to-output 3.2 ps (rise) and 3.4 ps (fall) earlier
than the block, against the 3 ps that the check allows::

  liberty: FAIL rsp_valid delay_max rise clk_core  model    678.59 block    681.79 difference   -3.20
  liberty: FAIL rsp_valid delay_max fall clk_core  model    689.89 block    693.31 difference   -3.42

The port was driven by ``place8311`` (``BUFx3_ASAP7_75t_L``), a buffer that
timing-driven global placement had put 106 um from the pin, so the port net
carried 11.5 fF of wire. The model holds that wire as capacitance at the pin
and interpolates the driver's delay over it. The same held, with less wire,
at 30 other output ports. On run r30's final database the new driver check
fails on all 31::

  port_buffers: farthest output port driver 107.6 um from its pin (rsp_valid)
  Error: 31 output ports driven from farther than 15.0 um: dac_data[0] 43.7 um, dac_data[10] 66.6 um, ...

Over the output ports that the check compares, the model's error grew with the
driver's distance: 0.1 to 0.2 ps at ports driven from within 3.3 um, 1.0 ps at
``rsp_data[0]`` (24 um), 1.4 ps at ``dac_data[0]`` (44 um), 2.3 ps at
``dac_valid`` (58 um) and 3.4 ps at ``rsp_valid``.

Fix
---

Commit cae6d8b moves each output port's driving buffer to the row site
nearest its pin at the start of the placement stage, ahead of the placement
repairs, and holds the port net (dont_touch), so that no later repair
buffers it again. The wire behind the buffer is left to the repairs. The
placement and final stages fail when a driver stands more than 15 um from
its pin. Pins over a tag macro are the farthest, since the macro and its
halo cover the edge there.

The run started from run r30's global placement database, whose inputs the
change leaves as they were, and ran ``make groute`` and then ``make gds``
(8 threads a stage, 14 for detailed routing and the final stage). ``make
record``, ``make handoff``, ``make handoff-check``, ``make signoff`` and
``signoff run --release`` followed on the same build folder, with signoff
1.6d.

::

  port_buffers: 149 output port buffers placed at their pins
  port_buffers: farthest output port driver 13.8 um from its pin (rsp_data[2])
  place: wns -1.1 tns -1.1
  cts: wns -19.8 tns -153.9
  global_route_unrepaired: wns -105.6 tns -10782.4
  hold_fix: 321 delay buffers
  global_route_held: wns -0.9 tns -1.5
  global_route: wns 0.0 tns 0.0
  eco_routed: wns -21.5 tns -30.9
  port_buffers: farthest output port driver 14.5 um from its pin (rsp_data[1])
  final: wns 7.9 tns 0.0

Placement slack was that of run r30. The clock stage gave run r30's macro
arrivals (15 of 20 within 5 ps of their reference leaf, the others -7.8 to
+9.3 ps). Global route wrote no congestion report, so it left no overflow,
and hold at global route was +9.4 ps. The router took 109 minutes and seven
iterations: 20,305, 2,666, 1,686, 21, 4, 4 and 0 violations. The final
stage made 12 swaps for setup, 3 for port skew and 48 for hold, and added no
cell.

Hand-off views
--------------

``make handoff-check`` passed every view check, its failing cases included.
The largest clock-to-output difference between a model and the block is
0.74 ps at SS, 0.71 ps at TT and 0.72 ps at FF, each on ``rsp_data[0]``,
whose buffer stands 13.9 um from its pin under bank 1's first tag macro.
Setup and hold agree within 0.01 ps.

===========================  ================  ================
``rsp_valid`` at TT          r30               r31
===========================  ================  ================
driver to pin                106 um            14.0 um
port net                     11.5 fF           1.7 fF
model less block, rise       -3.20 ps          -0.65 ps
model less block, fall       -3.42 ps          -0.60 ps
===========================  ================  ================

The wire that these port nets carried now lies ahead of the pin buffer, so
the clock-to-output of ``rsp_valid`` and ``dac_valid`` grew by 60 and 74 ps
at SS. The worst output setup at SS is now ``rsp_valid`` from the core reset
synchronizer, +152.9 ps (run r30: ``vic_ready``, +212.1 ps).

Sign-off run
------------

``make record`` (``signoff run signoff/llc_tag.toml -j 14 --record``)::

  SIGNOFF PASS llc_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record. ``make signoff`` then ran as one
command on the same build folder, which rebuilt nothing::

  SIGNOFF PASS llc_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record compared (37 of 37).

``signoff run --release`` on the same database gave SIGNOFF PASS, 29
passed. ``make signoff`` exited with success, and all 19 of its own checks
passed:

=================================  ==========================================
own check                          result
=================================  ==========================================
``vt-share-routed``                SLVT 10.8% of 57,740 cells
``check-spares``                   89 groups, 1,246 cells, 2.16%
``scan-shift``                     16 chains over 843 cycles
``four-state-netlist``             control outputs known over 608 cycles
``farthest-bank``                  bank 2: T +557.7, O +459.2, U +122.6 ps;
                                   U of banks 0, 1, 3: +230.6, +243.2,
                                   +277.2 ps
``rate-depth16``                   1.000 lookups per cycle at 16 entries
``handoff-check``                  every view check and its failing case
``permission-paths``               setup at SS: bank 0 +66.1, 1 +95.9,
                                   2 +95.5, 3 +80.1 ps; hold at FF +109.3 ps
                                   or more
``macro-clock``                    sign-off parasitics, checks derated: worst
                                   U +8.0 ps (bank 2), worst macro hold at
                                   FF +5.1 ps (banks 0, 2 and 3), gate
                                   checks +197.5 ps setup at SS and +115.4
                                   ps hold at FF
``power-groups``                   91.22 mW
=================================  ==========================================

The others (``check-floorplan-routed`` and its failing case,
``check-spares-fails``, ``four-state``, ``four-state-netlist-fails``,
``farthest-bank-fails``, ``rate-depth16-fails``, ``handoff``,
``macro-duty``) passed too.

=================================  ===============  ===============
figure                             r30              r31
=================================  ===============  ===============
power at the workload, SS          91.19 mW         91.22 mW
setup at SS                        +1.0 ps          +8.0 ps
hold at SS, TT, FF                 +12.7, +11.2,    +7.0, +8.7,
                                   +5.2 ps          +5.1 ps
output setup at SS                 +212.1 ps        +152.9 ps
port skew of clk_core, SS, TT, FF  50.8, 36.7,      53.0, 39.7,
                                   28.9 ps          32.7 ps
port skew of clk_cfg, SS           19.3 ps          19.4 ps
clock-pin slew at TT               46.7 ps          44.4 ps
worst slew at SS                   306.6 ps         315.8 ps
static IR drop, VDD                0.71%            0.71%
placed cells                       57,653           57,740
wire length                        772,372 um       776,266 um
=================================  ===============  ===============

The worst setup path is bank 2's ``u_entries_q[155]`` into tag macro 3's
``wd_in[19]`` (+8.0 ps), and the worst hold at FF is bank 2's
``u_entries_q[115]`` into tag macro 0's ``wd_in[115]`` (+5.1 ps) against the
derated 55 ps check. The worst slew is ``input189/A`` at 315.8 ps against
320 ps. The mutant draw left the same three survivors (4, 95 and 102).

=========  ====================
stage      time (8 threads; 14
           for route and final)
=========  ====================
place      178 s
cts        976 s
groute     851 s
route      6,552 s
final      678 s
=========  ====================

Power by group (``make power-groups``): macro clock pins 18.77 mW, other
macro pins and leakage 2.98 mW, the macro gates 0.12 mW, clock tree and
register clock gates 4.97 mW, registers 4.77 mW, logic, repair and hold
buffers 3.61 mW, assumed SRAM figures 56.00 mW, 91.22 mW in all.

Not analyzed: why the router again needed over 100 minutes, and why the
farthest bank's U loop (+122.6 ps) moved from run r30's +76.5 ps. The run
did not start from an empty build folder. Its stages up to global placement
are run r30's, which had the same inputs.
