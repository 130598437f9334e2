r29: sign-off of release 1.3
============================

Release 1.3's signing run. Its stages up to placement are those of run r27
(commit d23f898's RTL from an empty build folder, 8 threads). The clock
stage (commit ad46a74, with the flavour trim of the macro branches) and
global route ran at 8 threads in a second build folder, detailed routing at
14 threads, and the final stage and GDS by ``make gds`` at commit d426cde
with the port-skew repair, 14 threads. The folder was then moved back to
``build/llc_tag`` with its content stamps, so ``make`` at this commit
rebuilds nothing up to the GDS. ``make record``, the own checks of
``make signoff`` and ``signoff run --release`` followed, with signoff 1.6d.

Clock stage and routing
-----------------------

::

  clock: 1493 branches from 115.2 to 591.0 ps, target 493.5 ps
  clock: 817 delay buffers, branches now from 480.2 to 585.7 ps
  cts: wns -4.5 tns -14.6
  global_route: wns 0.1 tns 0.0

With the trim, 18 of the 20 macros landed within 5 ps of their reference
leaf at SS and the other two 7.2 and 10.1 ps after it (run r27 without the
trim: -13.3 to +19.8 ps). ``make macro-clock-cts``, by bank (the columns as
in run r26):

======  ===============  ===============  =========  =========  ===============  =========
bank    arrival at SS    macro less       worst U    worst R    arrival at FF    worst
        (ps)             launch, SS (ps)  at SS      at SS      (ps)             hold, FF
======  ===============  ===============  =========  =========  ===============  =========
0       494.3 to 502.3   -4.7 to +10.3    +1.7       +173.9     302.3 to 308.7   +8.1
1       492.7 to 499.2   +13.2 to +30.7   +8.7       +221.1     298.6 to 307.8   +0.8
2       493.4 to 517.2   +0.7 to +28.4    +7.9       +199.4     294.4 to 312.5   +3.9
3       494.1 to 503.0   +31.1 to +39.5   +3.7       +104.3     303.6 to 305.9   -5.4
======  ===============  ===============  =========  =========  ===============  =========

Against release 1.1's clock stage (run r26) the macros differ by -33.1 to
+30.3 ps at SS (mean -7.4 ps) and -27.1 to +18.3 ps at FF (mean -6.9 ps),
macro by macro. The T class kept +486.3 ps or more and the gates' enable
checks +247.5 ps of setup at SS and +97.7 ps of hold at FF. Global route
left 25 tracks of overflow in 12 gcells in the row at y = 88 um that run r27
showed, and the router went from 20,953 violations to 2,802, 3 and 0 in 55
minutes.

Final stage
-----------

::

  eco_routed: wns -29.0 tns -47.0
  eco: 21 threshold-voltage swaps, SLVT 9.9% of 59399 cells
  eco: 17 clock buffers one flavour faster for port skew, 0.0 ps over the aim after 17 rounds
  eco: 5 pins over the slew limit, 5 drivers one flavour faster
  eco: 172 threshold-voltage swaps for hold
  eco: 0 cells added or resized, 0 nets changed
  final: wns 0.2 tns 0.0

Sign-off run
------------

``make record`` (``signoff run signoff/llc_tag.toml -j 14 --record``)::

  SIGNOFF PASS llc_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record. ``make signoff-own`` then passed
all 19 own checks, among them (each with its failing case where it has one):

=================================  ==========================================
own check                          result
=================================  ==========================================
``vt-share-routed``                SLVT 9.9% of 59,399 cells
``check-spares``                   90 groups, 1,260 cells, 2.12%
``scan-shift``                     16 chains over 843 cycles
``four-state-netlist``             control outputs known over 608 cycles
``farthest-bank``                  bank 2: T +509.1, O +313.8, U +206.6 ps;
                                   U of banks 0, 1, 3: +249.5, +152.8,
                                   +304.5 ps
``rate-depth16``                   1.000 lookups per cycle at 16 entries
``permission-paths``               setup at SS: bank 0 +74.2, 1 +51.8,
                                   2 +31.1, 3 +47.8 ps; hold at FF +131.1 ps
                                   or more
``macro-clock``                    sign-off parasitics: worst U +10.3 ps and
                                   worst macro hold at FF +5.1 ps (bank 2),
                                   gate checks +300.0 ps setup at SS and
                                   +105.2 ps hold at FF
``power-groups``                   91.10 mW, as below
=================================  ==========================================

The bypass permission to the macro pins had +89.9 to +165.5 ps in release
1.1 and +11.8 to +83.0 ps in release 1.2, whose dirty term was wired in metal
at the permission's branch points. In the RTL synthesis places it, and bank
2 has +31.1 ps. ``signoff run signoff/llc_tag.toml --release`` on the same
database::

  SIGNOFF PASS llc_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record compared (37 of 37).

=================================  ===============  ===============  ===============
figure                             release 1.2      r28              r29
                                   (run r25)
=================================  ===============  ===============  ===============
power at the workload, SS          116.9 mW         91.1 mW          91.1 mW
setup at SS                        +2.0 ps          +1.3 ps          +0.2 ps
hold at SS, TT, FF                 +12.9, +12.8,    +7.2, +13.2,     +7.4, +10.8,
                                   +5.2 ps          +5.2 ps          +5.0 ps
port skew of clk_core, SS, TT, FF  61.1, 44.8,      79.0, 58.4,      59.4, 43.6,
                                   35.5 ps          46.7 ps          37.8 ps
clock-pin slew at TT               47.8 ps          57.8 ps          58.9 ps
worst slew at SS                   308.0 ps         not read         315.3 ps
static IR drop, VDD                0.96%            0.71%            0.71%
mutants, all and control           29 of 30,        29 of 30,        29 of 30,
                                   19 of 20         18 of 20         18 of 20
placed cells                       59,970           59,194           59,399
=================================  ===============  ===============  ===============

The worst setup path is the arbiter's select (``u_arbiter.req_hold_q[11]``
into ``u_arbiter.a_set_q[7]``, +0.2 ps), and the worst hold at FF is in the
configuration block (``u_cfg.r_data_q[30]`` into ``u_cfg.write_data_q[0]``,
+5.0 ps) with bank 2's replacement macro next (+5.1 ps). The latest
``clk_core`` port register at SS is now ``u_req_queue.gen_entry[4]``, 59.4 ps
after the mean. The mutant draw left three survivors, each of which only
adds a macro write that stores what the row already holds: 4
(``init_write | issue_valid`` stuck at 1 in the replacement macro's chip
enable), 95 (``tag_write[0]`` stuck at 1) and 102 (the forwarded repair
term of ``tag_write_slot`` inverted, which drops the repeat of a repair that
the previous op already wrote). They were not proved equivalent by the
mutant check, and the bench is locked, so no test was added.

Power at the workload by group (``make power-groups``):

=====================================  ===============  ===============
group                                  release 1.1      r29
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

The clock tree row of r29 holds the 20 macro gates, 0.11 mW. Each bank's
macro clock duty over the whole workload run, from the power check's
activity and from ``make macro-duty`` alike:

======  ===============  ===============
bank    tag macros       replacement
                         macro
======  ===============  ===============
0       0.425            0.529
1       0.392            0.478
2       0.443            0.542
3       0.407            0.504
======  ===============  ===============
