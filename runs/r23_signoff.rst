r23: sign-off of release 1.1
============================

``make signoff`` at commit bc68f9d in the build folder of run r22. The
stages up to detailed routing kept r22's databases, since their content
stamps were unchanged, and the final stage, the GDS, the sign-off run and
the own checks ran afresh. The commits between r22 and r23 change the bench
(ffb092d) and the final stage's ECO (bc68f9d).

ECO
---

The final stage on r22's routed database, 14 threads::

  eco_routed: wns -24.8 tns -445.3
  eco: 195 threshold-voltage swaps, SLVT 10.0% of 59970 cells
  eco: 3 pins over the slew limit, 3 drivers one flavour faster
  eco: round 2, 1 hold endpoints below 5.0 ps, 0 cells one flavour slower
  eco: 100 threshold-voltage swaps for hold
  eco: 4 clock buffers swapped for hold
  eco: 0 cells added or resized, 0 nets changed
  final: wns 0.4 tns 0.0

In r22 the slew swaps took one of the three drivers, and the two others were
hold cells (``HB4xp67``), which the ECO never touched. A hold cell may now go
faster where every path through it keeps twice the 5 ps hold margin. The
hold miss at bank 2's replacement macro had no data-path cell left to slow,
so the two clock buffers ahead of the macro's clock pin went one flavour
faster and the two ahead of the launching flop one flavour slower, each only
where every register and macro below it keeps 40 ps of setup and 10 ps of
hold on the paths that the move shortens. Two trials on r22's routed
database, with the sign-off command's ``slack``, ``electrical`` and
``clocks`` checks only:

=================================  ===============  ===============  ===============
figure                             r22              capture clock    both clocks
                                                    only
=================================  ===============  ===============  ===============
hold at FF, worst                  -4.2 ps          -0.2 ps          +5.2 ps
slew at SS, pins over 320 ps       2                0                0
=================================  ===============  ===============  ===============

Sign-off run
------------

``signoff run signoff/llc_tag.toml -j 14 --record`` (signoff 1.6d)::

  SIGNOFF PASS llc_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 15 own checks of ``make signoff`` passed. ``runs/signoff.csv`` is this
run's record. ``signoff run signoff/llc_tag.toml --release`` on the same
database then gave::

  SIGNOFF PASS llc_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults Against release 1.0:

=============================  ========================  ========================
check                          r16 (1.0)                 r23 (1.1)
=============================  ========================  ========================
setup at SS                    +1.6 ps                   +1.7 ps
hold at SS, TT, FF             +13.0, +11.7, +5.1 ps     +12.6, +12.8, +5.2 ps
slew at SS                     none over, 311.2 ps       none over, 308.0 ps
clock-pin slew TT              50.5 ps                   47.8 ps
port skew clk_core, SS         56.1 ps                   61.1 ps
mean clock arrival, SS         479 ps, 508 ps            426 ps, 442 ps
hold clk_core into clk_cfg,    +5.4 ps, -8.2 ps          +25.0 ps, +26.0 ps
FF, driver and ideal pins
IR drop VDD, VSS               0.94%, 0.92%              0.96%, 0.92%
power                          116.9 mW                  116.9 mW
placed cells                   57,858                    59,970 (1,260 spares)
cell area                      9,609 um2                 9,839 um2
SLVT share                     8.5%                      10.0%
farthest bank 2, T, O, U       +531.2, +423.6, +223.7    +532.6, +450.5, +199.0
=============================  ========================  ========================

The crossing row comes from a timing run of the project's own on the
sign-off parasitics, with the constraints' driving cell on the clock pins
and with ideal pins, as in run r17. The other rows are the sign-off run's,
and the farthest-bank row is ``make farthest-bank``'s, now printed in the
log of ``make signoff``.

``check-spares`` on the routed database::

  spares: 90 groups, 1260 cells, 2.10% of 59970 placed cells
  spares: PASS

and on the same database with every spare removed::

  spares: the layout has no spare cells
  spares: FAIL, 1 faults

Not run: a ``make signoff`` from an empty build folder at bc68f9d. The
stages that r23 took from r22 have the same inputs at that commit, and every
repeated run of this project at the same thread counts has given the same
figures.
