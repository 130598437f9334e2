r30: release 1.4 from an empty build folder to sign-off
=======================================================

Release 1.4's signing run. The RTL of commit 05114ef (the AXI4-Lite port
answers every accepted access through a core reset alone) and the
constraints of commit a8ee10a (the macros' setup and hold checks derated by
10%) were taken through every stage from an empty build folder:
``make groute`` and then ``make gds``, 8 threads a stage and 14 for detailed
routing and the final stage. ``make record``, ``make signoff`` and
``signoff run --release`` followed on the same build folder, with signoff
1.6d.

Synthesis and placement
-----------------------

=========================  ===============  ===============
figure                     release 1.3      release 1.4
                           (runs r27, r29)  (this run)
=========================  ===============  ===============
synthesized cells          49,183           48,517
synthesized cell area      7,564.3 um2      7,544.9 um2
utilization, floorplan     52.97%           52.94%
clock gates (ICG)          112              112
setup after placement      +6.2 ps          -1.1 ps
=========================  ===============  ===============

The port change removes only a few gates. The rest of the difference in cell
count comes from the synthesis of a changed netlist, which moves ABC's
mapping across the whole block. The scan chains kept their lengths (778 or
779 flops on ``clk_core``, 148 on ``clk_cfg``).

Clock stage
-----------

::

  clock: 1485 branches from 118.1 to 558.9 ps, target 482.8 ps
  clock: 814 delay buffers, branches now from 470.0 to 554.0 ps
  cts: wns -19.6 tns -151.9

With the macro hold check at 55 ps, hold repair after the tree found 3,868
endpoints short (worst -62.0 ps at bank 3's ``wd_in[94]``), and its hold
buffers on the macro write-data pins took the U class into the macros below
zero: the worst path, ``gen_bank[3].u_bank.u_entries_q[155]`` into bank 3's
tag macro 2 ``wd_in[120]``, ends in an ``HB4xp67`` of 185.6 ps at SS and
missed by 19.6 ps. Global route's repair recovered it by sizes, threshold
voltage and 47 removed buffers. The macros' arrivals against the registers
that launch into them, on the placement estimate (the macro clock report on
the clock stage's database):

======  ===============  ===============  =========  =========  =========
bank    arrival at SS    macro less       worst U    worst R    worst
        (ps)             launch, SS (ps)  at SS      at SS      hold, FF
======  ===============  ===============  =========  =========  =========
0       478.6 to 498.4   -17.3 to +11.1   +13.3      +198.0     +8.8
1       479.2 to 504.8   +22.9 to +30.2   -7.3       +152.5     -6.6
2       482.1 to 488.9   -12.1 to +6.8    +4.5       +193.7     +11.0
3       482.7 to 498.4   -24.4 to -0.3    -19.6      +278.4     +4.7
======  ===============  ===============  =========  =========  =========

After the flavour trim, 15 of the 20 macros stood within 5 ps of their
reference leaf at SS and the others -7.8, +5.9, +7.2, +7.4 and +9.3 ps
from it (release 1.3: 18 of 20).

Global and detailed route
-------------------------

::

  global_route_unrepaired: wns -72.6 tns -7350.8
  hold_fix: 274 delay buffers
  global_route_held: wns -1.8 tns -7.1
  global_route: wns 0.0 tns 0.0

Hold at global route was +10.0 ps over both corners, and global route wrote
no congestion report, so it left no overflow (release 1.3: 25 tracks in 12
gcells). The router took 108 minutes and eight iterations: 20,080, 2,629,
1,657, 47, 2, 1, 1 and 0 violations (release 1.3: 55 minutes and four). The
slow second iteration was not analyzed.

Final stage
-----------

::

  eco_routed: wns -15.9 tns -24.0
  eco: 43 threshold-voltage swaps, SLVT 10.8% of 57653 cells
  eco: 2 clock buffers one flavour faster for port skew, 0.0 ps over the aim after 2 rounds
  eco: 1 pins over the slew limit, 1 drivers one flavour faster
  eco: 95 threshold-voltage swaps for hold
  eco: 0 cells added or resized, 0 nets changed
  final: wns 1.5 tns 0.0

Sign-off run
------------

``make record`` (``signoff run signoff/llc_tag.toml -j 14 --record``)::

  SIGNOFF PASS llc_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record. ``make signoff`` then ran as one
command on the same build folder, which rebuilt nothing::

  SIGNOFF PASS llc_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record compared (37 of 37), and ``signoff run --release`` on the
same database gave SIGNOFF PASS, 29 passed. ``make signoff`` exited with a
failure, because one of its 19 own checks failed:

=================================  ==========================================
own check                          result
=================================  ==========================================
``vt-share-routed``                SLVT 10.7% of 57,653 cells
``check-spares``                   89 groups, 1,246 cells, 2.16%
``scan-shift``                     16 chains over 843 cycles
``four-state-netlist``             control outputs known over 608 cycles
``farthest-bank``                  bank 2: T +595.7, O +450.9, U +76.5 ps;
                                   U of banks 0, 1, 3: +232.9, +249.3,
                                   +277.5 ps
``rate-depth16``                   1.000 lookups per cycle at 16 entries
``permission-paths``               setup at SS: bank 0 +47.4, 1 +103.4,
                                   2 +97.2, 3 +60.6 ps; hold at FF +97.1 ps
                                   or more
``macro-clock``                    sign-off parasitics, checks derated: worst
                                   U +13.3 ps (bank 2), worst macro hold at
                                   FF +5.2 ps (bank 0), gate checks +204.3
                                   ps setup at SS and +114.2 ps hold at FF
``power-groups``                   91.19 mW
``handoff-check``                  FAIL, as below
=================================  ==========================================

The others (``check-floorplan-routed`` and its failing case,
``check-spares-fails``, ``four-state``, ``four-state-netlist-fails``,
``farthest-bank-fails``, ``rate-depth16-fails``, ``handoff``,
``macro-duty``) passed.

The hand-off check reads each Liberty view in a wrapper and compares 22
ports' figures with the block's own timing at that corner::

  liberty: FAIL rsp_valid delay_max rise clk_core  model    678.59 block    681.79 difference   -3.20
  liberty: FAIL rsp_valid delay_max fall clk_core  model    689.89 block    693.31 difference   -3.42
  liberty: FAIL, 2 of the figures of llc_tag_TT differ from the block's by more than 3.0 ps or are missing

At SS the same arcs differ by 2.70 and 2.95 ps. The ``rsp_valid`` port is
driven by ``place8311`` (``BUFx3_ASAP7_75t_L``) at y = 106.7 um, 106 um from
its pin on the south edge, from placement on, so the port net carries 11.5
fF of wire. The model holds it as the pin's capacitance, and its load table
interpolates the driver's delay over that much more load. The fix, an output
buffer at the pin that the repairs keep, was not made. It needs a new
placement or an ECO that reroutes the net.

=================================  ===============  ===============
figure                             release 1.3      r30
                                   (run r29)
=================================  ===============  ===============
power at the workload, SS          91.1 mW          91.2 mW
setup at SS                        +0.2 ps          +1.0 ps
hold at SS, TT, FF                 +7.4, +10.8,     +12.7, +11.2,
                                   +5.0 ps          +5.2 ps
port skew of clk_core, SS, TT, FF  59.4, 43.6,      50.8, 36.7,
                                   37.8 ps          28.9 ps
port skew of clk_cfg, SS           4.0 ps           19.3 ps
clock-pin slew at TT               58.9 ps          46.7 ps
worst slew at SS                   315.3 ps         306.6 ps
static IR drop, VDD                0.71%            0.71%
U class into the macros, SS        +10.3 ps         +13.3 ps (checks
                                                    derated)
macro hold at FF                   +5.1 ps          +5.2 ps (checks
                                                    derated)
placed cells                       59,399           57,653
=================================  ===============  ===============

The worst setup path is ``req_valid`` into the enable of
``u_req_queue.gen_entry[14]``'s clock gate (+1.0 ps), and the worst hold at
FF is ``gen_bank[0].u_bank.f_values_q[1]`` into bank 0's replacement macro
``wd_in[1]`` (+5.2 ps) against the derated 55 ps check. The mutant draw left
the three survivors of release 1.3 (4, 95 and 102).

Power by group (``make power-groups``): macro clock pins 18.77 mW, other
macro pins and leakage 2.98 mW, the macro gates 0.12 mW, clock tree and
register clock gates 4.96 mW, registers 4.77 mW, logic, repair and hold
buffers 3.59 mW, assumed SRAM figures 56.00 mW, 91.19 mW in all.

=========  ====================
stage      time (8 threads; 14
           for route and final)
=========  ====================
synthesis  272 s
gplace     703 s
place      126 s
cts        893 s
groute     809 s
route      6,462 s
final      720 s
=========  ====================

Not analyzed: the router's slow second iteration, and the farthest bank's U
loop, which fell from +206.6 to +76.5 ps.
