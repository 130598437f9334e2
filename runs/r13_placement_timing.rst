r13: timing-driven placement
============================

One ``make signoff`` from an empty build folder, every stage on inputs
identical to commit d35d837, 8 threads for the stages and 14 for detailed
routing and the final stage. It carries the clock stage of commits 91d30d2
and 5c25431 and global placement with ``-timing_driven
-routability_driven`` (see run r12's record for the stage trials behind
them). A second build of commit 5c25431's plain placement ran beside it to
global route and was stopped there.

Global route
------------

==========================================  ===============  ===============
stage                                       plain placement  timing-driven
==========================================  ===============  ===============
global placement                            69 s             514 s
setup after placement (TNS)                 -6.1 (-90.4)     -2.5 (-14.6)
setup after the clock stage (TNS)           -45.9 (-667.6)   -3.0 (-7.1)
setup before global route's repair (TNS)    -87.3 (-16,148)  -67.3 (-5,229)
endpoints under zero before the repair      1,202            375
setup after global route (TNS)              not read         -7.8 (-10.1)
hold after global route                     not read         +9.1 ps, 651 cells
global route stage                          45 min           13 min
congestion report                           40 lines         none written
==========================================  ===============  ===============

Detailed route and final stage
------------------------------

::

  [INFO DRT-0199]   Number of violations = 20710.
  [INFO DRT-0199]   Number of violations = 2696.
  [INFO DRT-0199]   Number of violations = 1537.
  [INFO DRT-0199]   Number of violations = 12.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 23:28:58, elapsed time = 02:02:07, memory = 21026.88 (MB), peak = 25655.16 (MB)

The replacement macros' read-data pins, which held four violations through
r10 and r11, routed clean with the two-track gap of commit bd645ff. The ECO
then read setup -17.6 ps (TNS -169.9 ps) on the routed parasitics::

  eco: 82 threshold-voltage swaps, SLVT 8.4% of 57933 cells
  eco: 39 pins over the slew limit, 5 drivers one flavour faster
  eco: 53 threshold-voltage swaps for hold
  eco: 0 cells added or resized, 0 nets changed
  final: wns 0.6 tns 0.0

Sign-off run
------------

``signoff run signoff/llc_tag.toml -j 14 --record`` (signoff 1.6d), in
``make signoff``::

  SIGNOFF FAIL llc_tag (not signed off): 24 passed; failed: routing, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing and clocks failed only on their pending rows from r11, which are
now removed (every other item of both passed).

==================  ==========================  ==========================
check               r11                         r13
==================  ==========================  ==========================
setup at SS         -9.9 ps, 49 endpoints       +0.5 ps
hold at SS, TT, FF  -5.4, +0.6, -5.1 ps         +3.6, +2.1, -4.1 ps
hold endpoints, FF  19                          4
slew at SS          6 pins, worst 339.8 ps      25 pins, worst 343.3 ps
clock-pin slew TT   3 pins, 75.5 ps             none over, 49.0 ps
port skew, SS       64.0 ps (limit 62.5)        54.5 ps
router              4 after 64 iterations       0 after 7 iterations
IR drop VDD, VSS    0.97%, 0.92%                0.94%, 0.92%
power               117.5 mW                    116.9 mW
SLVT share          15.3%                       8.4%
==================  ==========================  ==========================

All 13 own checks of ``make signoff`` passed, including the hand-off views
and their checks. The mean clock arrival at the port registers at SS is
478 ps for ``clk_core`` and 509 ps for ``clk_cfg``.

Open after this run
-------------------

- Hold at FF on four ``req_data`` inputs into request entries (-4.1 ps).
  The ECO's slower-flavour swaps stopped with 18 endpoints under its 5 ps
  margin and no gate left that keeps 40 ps of setup.
- Slew: 25 pins over the limit at SS. The pins have not been traced to
  their nets in this run; global route found only 4 nets over on its
  estimate, so the routed wires add the rest.
- Not read from this run: the farthest-bank figures of the passing report
  and the clock insertion ranges.
