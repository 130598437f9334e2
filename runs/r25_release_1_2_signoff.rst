r25: sign-off of release 1.2
============================

Run r25 made the ECO of release 1.2 at commit 1703764 in r22's build folder,
where the content stamps kept release 1.1's stages and run r23's final
database, and signed both configurations off with ``signoff`` 1.6d. The steps
of ``make signoff`` were run one by one: ``make eco-gds eco-synth``, ``signoff
run signoff/llc_tag_eco.toml --record`` (10 cores), ``signoff run
signoff/llc_tag.toml`` compared with the committed record (4 cores, its own
output folder), and every own check. ``make signoff`` as one command, from a
clean checkout, was not run.

ECO stage
---------

.. code-block:: text

   base layers: match, 227514 instances, sha256 ea5de7590a802ede33cac899b387b853a8ffa8512bda71a6302135776b26dbea
   eco: 7 held neighbours routed again
   eco: 10 spares used, 40 nets changed
   hold: 61291 nets held as special wires, 1516573 shapes
   eco: detailed route of 40 changed nets in 191 s, 61291 held, 0 unrouted, 0 violations
   restore: 61291 held nets have their wires back, each equal to its wire before the hold, shape by shape

The first sign-off of this run, with six neighbours routed again, failed
routing on one corner-spacing conflict (``_01428_ and net10048 at 183.879
165.642 um``, M3) between a held net and a rerouted neighbour, so ``_01428_``
joined the list (commit 1703764) and the stage and sign-off ran again. Every
other check of that first sign-off had passed.

Sign-off
--------

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  faults       4 of 4 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS llc_tag_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS llc_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ========================  ========================
figure                                 release 1.1 (r23)         release 1.2 (r25)
=====================================  ========================  ========================
setup at SS                            +1.7 ps                   +2.0 ps
hold at SS, TT, FF                     +12.6, +12.8, +5.2 ps     +12.9, +12.8, +5.2 ps
worst slew at SS                       308.0 ps                  308.0 ps
port skew ``clk_core`` at SS           61.1 ps                   61.1 ps
clock-pin slew at TT                   47.8 ps                   47.8 ps
IR drop                                0.96%                     0.96%
power                                  116.9 mW                  116.9 mW
wire length                            775,947 um                776,153 um
cells added, removed, moved, resized   not applicable            0, 0, 0, 0
nets rerouted (frozen)                 not applicable            39
masks changed                          not applicable            M1 to M7, V1 to V6
bench, gatesim                         16, 24 of 24              16, 24 of 24
mutants                                29 of 30, 19 of 20        29 of 30, 19 of 20
=====================================  ========================  ========================

The patched paths before and after are tabled in Integration notes, section
Release 1.2. The permission to bank 2's macro pins keeps +11.8 ps at SS
(+109.0 in release 1.1); every patched path is met, so no repair was made.

A ``--release`` run of the ECO configuration afterwards compared the record
too: ``SIGNOFF PASS llc_tag_eco: 31 passed; not applicable: antenna, rebuilt,
levels``.

Own checks
----------

The 15 own checks of release 1.1 passed on r23's database in one ``make
signoff-own``. The ECO's six (``base-digest-fails``, ``check-spares-eco``,
``check-spares-eco-fails``, ``four-state-netlist-eco``,
``farthest-bank-eco`` with bank 2 T +532.2, O +450.4, U +198.9 ps, and
``eco-paths``) were rerun one by one on the final ECO database after that
run had been stopped, because it started before the last ECO route. ``make
views-compare`` and ``scripts/compare_masks.py`` ran on the same databases.

Not run at this commit: ``make signoff`` from an empty build folder, and
``make model`` (last run at the working tree before commit f46febb, where
the patched pipeline model passed and its weakened copy failed).
