r14: slew margin and port hold at global route
=============================================

One ``make signoff`` from an empty build folder of commit 7fcdb3e, 8 threads
for the stages and 14 for detailed routing and the final stage.

Cause
-----

Run r13 left two misses, 25 pins over the slew limit at SS and hold at FF
on four request inputs. Both were met at global route and lost in
detailed routing. Global routing was run again on r13's global-route
database (a new global route, not the stage's incremental one) to read the
two classes on the estimate:

==============================================  ============  ===========
pin or path                                     global route  sign-off
==============================================  ============  ===========
slew at ``_69778_/A1``, SS                      318.4 ps      343.3 ps
hold, ``req_data[61]`` into request entry 5     +11.9 ps      -4.1 ps
==============================================  ============  ===========

The routed wire ran 8% slower than the estimate, while the stage's repair
worked to the limit itself. A path from an input port is launched by the
port's input delay, which stays put, and its capture register takes every
change that routing makes to the clock, so it had no launch clock to follow
that change as register paths do.

Fix
---

Commit 7fcdb3e repairs slew at global route with a 20% margin and holds
paths from input ports to 25 ps instead of 10 ps. The delay cell of a port
path goes on the port's own net ahead of its input buffer, where one cell
serves every entry that the bit fans out to. Bits that also feed the set
compare have too little setup slack there, and their cells go at the data
pin. The ECO now also undoes a hold swap whose slower gate puts a pin over
the slew limit. The global route stage reported::

  [INFO RSZ-0034] Found 33 slew violations.
  [INFO RSZ-0038] Inserted 49 buffers in 27 nets.
  hold_fix: round 0, 1357 endpoints under 10.0 ps (25.0 ps from ports), 0 with no pin to spare
  hold_fix: 529 delay buffers
  global_route: wns -7.8 tns -11.3

Detailed route and final stage
------------------------------

::

  [INFO DRT-0199]   Number of violations = 20438.
  [INFO DRT-0199]   Number of violations = 2684.
  [INFO DRT-0199]   Number of violations = 1550.
  [INFO DRT-0199]   Number of violations = 28.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 08:45:52, elapsed time = 00:47:33, memory = 21174.61 (MB), peak = 25346.56 (MB)

  eco_routed: wns -14.2 tns -128.1
  eco: 131 threshold-voltage swaps, SLVT 8.5% of 57858 cells
  eco: 1 pins over the slew limit, 1 drivers one flavour faster
  eco: round 2, 8 hold endpoints below 5.0 ps, 0 cells one flavour slower
  eco: 53 threshold-voltage swaps for hold
  final: wns 1.0 tns 0.0

The router ran for 47 minutes against r13's 2 h 2 min, with similar
counts in its first iterations. The whole flow took 1 h 15 min of stage
time. The clock stage took 550 s against r13's 1,097 s, which ran beside
another build.

Sign-off run
------------

``signoff run signoff/llc_tag.toml -j 14 --record`` (signoff 1.6d)::

  SIGNOFF FAIL llc_tag (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical failed only on its pending row, since no pin was over the limit.

==================  ==========================  ==========================
check               r13                         r14
==================  ==========================  ==========================
setup at SS         +0.5 ps                     +1.6 ps
hold at SS, TT, FF  +3.6, +2.1, -4.1 ps         +13.0, +11.7, -0.3 ps
hold endpoints, FF  4 (``req_data``)            2 (macro ``wd_in``)
slew at SS          25 pins, worst 343.3 ps     none over, worst 311.2 ps
clock-pin slew TT   49.0 ps                     50.5 ps
port skew, SS       54.5 ps                     56.1 ps
router              0 after 7 iterations        0 after 7 iterations
IR drop VDD, VSS    0.94%, 0.92%                0.94%, 0.92%
power               116.9 mW                    116.9 mW
cells               57,933                      57,858
==================  ==========================  ==========================

All 13 own checks of ``make signoff`` passed.

The two hold misses at FF (-0.28 ps worst, 0.53 ps in all) run from
``gen_bank[2].u_bank.u_word_q[29]`` to ``wd_in[29]`` of bank 2's replacement
macro, through five gates that are all of the slowest flavour already
(``INVx1``, ``OR5x1``, two ``OAI21x1`` and ``NAND2x1``, all RVT). The
ECO's swaps could not slow that path, and it adds no cells. Run r15 takes
them up.
