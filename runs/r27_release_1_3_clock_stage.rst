r27: release 1.3 to global route, and where the gated macros are clocked
========================================================================

The flow of release 1.3 from an empty build folder, 8 threads a stage: the
RTL of commit d23f898 (release 1.2's function and a clock gate on every
macro), the clock stage tried twice, then global route on the second try.
The flow commit of the second try is f0c6856.

Synthesis and placement
-----------------------

=========================  ===============  ===============
figure                     release 1.1      release 1.3
                           (run r22)        (this run)
=========================  ===============  ===============
synthesized cells          49,319           49,183
synthesized cell area      7,587 um2        7,564.3 um2
utilization, floorplan     53.01%           52.97%
clock gates (ICG)          92               112
setup after placement      -2.5 ps          +6.2 ps
=========================  ===============  ===============

The cell area stays inside the 7,893 um2 that half a point of utilization
allows in the frozen outline, and ``check_floorplan`` passed on the placed
database (``PASS: utilization, 52.97% at the floorplan, 55.15% placed``).

Clock stage, first try
----------------------

Each macro's gate (``ICGx1`` in the RTL) was sized to ``ICGx8DC``, placed
beside the macro's clock pin, kept off ``clk_core`` while the tree was
built, and then connected to the net that feeds the nearest leaf of its
bank, one level above the leaf. The balance then delays any branch that
arrives before the common target::

  clock: 1493 branches from 115.2 to 577.4 ps, target 484.1 ps
  clock: 744 delay buffers, branches now from 471.4 to 573.1 ps
  cts: wns -3.4 tns -18.7

The macros came out at 474.6 to 536.8 ps, and 14 of 20 stood 30 to 53 ps
after the target. The trunk above the leaves has 12 levels, the gate adds
about 35 ps at SS, the same as a leaf buffer, and the leaves near the banks
already stand after the common target. A gate fed one level above a leaf is
therefore clocked as late as that leaf or later, and the balance can never
pull it in.

Clock stage, second try
-----------------------

Each gate is now fed two levels above its bank's nearest leaf, and its
branch aims at that leaf's own arrival after the balance (the arrival that
the macro had in releases 1.1 and 1.2, where it hung on that leaf), or at
the common target where the leaf is earlier::

  clock: 1493 branches from 115.2 to 591.0 ps, target 493.5 ps
  clock: 817 delay buffers, branches now from 480.2 to 585.7 ps
  clock: macro gen_bank[2].u_bank.gen_tag_macro[2].u_sram_tag.u_macro/clk at 507.4 ps, its reference leaf at 507.6 ps
  cts: wns -0.8 tns -0.8

Every macro landed within -13.3 to +19.8 ps of its reference, 12 of the 20
within 5 ps. The remainder is the step of one ``BUFx4`` delay buffer (20 to
34 ps at SS), which the balance places whole.

``make macro-clock-cts`` against release 1.1's clock stage (run r26), by
bank, with the same script and settings:

======  ===============  ===============  =========  =========  ===============  =========
bank    arrival at SS    macro less       worst U    worst R    arrival at FF    worst
        (ps)             launch, SS (ps)  at SS      at SS      (ps)             hold, FF
======  ===============  ===============  =========  =========  ===============  =========
0       486.5 to 512.0   -7.8 to +19.7    +16.7      +162.1     298.6 to 312.6   +7.7
1       483.1 to 502.4   +4.0 to +32.1    +8.7       +221.1     295.5 to 309.8   +0.8
2       471.7 to 505.0   -21.0 to +19.6   +6.7       +199.4     287.1 to 308.0   +3.9
3       487.9 to 505.9   +25.8 to +42.9   +12.5      +92.5      300.4 to 308.3   -5.4
======  ===============  ===============  =========  =========  ===============  =========

Macro by macro, release 1.3's arrival differs from release 1.1's by -42.8 to
+36.5 ps at SS (mean -9.5 ps) and -30.3 to +19.7 ps at FF (mean -7.6 ps).
The two trees are built on different placements, so their registers and
data paths differ too. Measured from the registers that launch into each
macro, the gated macros stand earlier than release 1.1's in every bank
(bank 3: +25.8 to +42.9 ps against +53.7 to +75.0 ps at SS). The worst U
setup is nevertheless better than release 1.1's at this stage (+6.7 ps
against -4.4 ps), and the worst hold at FF is worse in bank 3 (-5.4 ps
against +2.0 ps), both before the repairs of global route. The T class kept
+491.0 ps or more, and the gates' own enable checks +261.4 ps of setup at SS
and +104.3 ps of hold at FF.

The arrivals do not land within a few ps of release 1.1's macro by macro.
What the gate preserves is the macro's place against the leaf it hung on
before, within one delay buffer. Matching release 1.1's tree macro by macro
was not tried.

Global route
------------

::

  global_route_unrepaired: wns -120.4 tns -13105.2
  hold_fix: 1165 delay buffers
  global_route_held: wns -18.1 tns -45.5
  global_route: wns 0.3 tns 0.0

Hold at global route was +6.3 ps over both corners. Release 1.1's global
route (run r22) put 469 delay cells in, against 1,165 here. Where the
difference goes was not analyzed. The congestion report lists 9 gcells over
capacity by 17 tracks in all, in one row at y = 88 um between x = 94.6 and
105 um, among the request queue's entry clocks. Detailed routing was started
with that overflow, since it is one small spot and the router clears such
spots, rather than spending another placement on it.

=========  ====================
stage      time (8 threads)
=========  ====================
synthesis  129 s
gplace     312 s
place      58 s
cts        356 s
groute     1,162 s
=========  ====================
