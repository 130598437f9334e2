r16: sign-off
=============

One ``make signoff`` from an empty build folder of commit fd168d2, in a
fresh clone, 8 threads for the stages and 14 for detailed routing and the
final stage. It carries the global-route margins of run r14 and the
flip-flop hold swaps of run r15, with an empty pending list.

Flow
----

==========  ========  ==========================================
stage       time      result
==========  ========  ==========================================
synthesis   117 s     49,319 cells
gplace      238 s
place       55 s      setup -2.5 ps (TNS -14.6)
cts         595 s     setup -3.0 ps (TNS -7.1)
groute      382 s     setup -7.8 ps (TNS -11.3), hold +10.0 ps,
                      no congestion report written
route       2,997 s   0 violations after 7 iterations
extract     31 s
final       205 s     setup +1.0 ps in the flow's own view
gds         9 s
==========  ========  ==========================================

Synthesis, floorplan and the power grid took 130 s together, and the whole
flow 1 h 17 min. The figures compared with runs r14 and r15, which ran the
same inputs at the same thread counts, are equal: the stage slacks above,
global route's 33 slew violations, 49 buffers and 529 delay cells, the
router's counts (20,438, 2,684, 1,550, 28, 4, 4, 0), and the ECO's 131 setup
swaps, 87 hold swaps and no added cell::

  [INFO DRT-0267] cpu time = 09:05:08, elapsed time = 00:48:52, memory = 20536.75 (MB), peak = 25387.54 (MB)

  eco: round 0, 43 hold endpoints below 5.0 ps, 85 cells one flavour slower
  eco: round 1, 1 hold endpoints below 5.0 ps, 2 cells one flavour slower
  eco: round 2, 0 hold endpoints below 5.0 ps, 0 cells one flavour slower
  eco: 0 cells added or resized, 0 nets changed
  final: wns 1.0 tns 0.0

Sign-off run
------------

``signoff run signoff/llc_tag.toml -j 14 --record`` (signoff 1.6d), in
``make signoff``::

  SIGNOFF PASS llc_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off run took 8 minutes. Not applicable: ``frozen`` (no ECO
configuration), ``antenna`` (the kit has no antenna rules), ``rebuilt``,
``levels`` and ``faults`` (a flat block with none listed), ``record`` (the
figures were written to ``runs/signoff.csv``, not compared).

==================  ==========================  ==========================
check               r13                         r16
==================  ==========================  ==========================
setup at SS         +0.5 ps                     +1.6 ps
hold at SS, TT, FF  +3.6, +2.1, -4.1 ps         +13.0, +11.7, +5.1 ps
slew at SS          25 pins, worst 343.3 ps     none over, worst 311.2 ps
clock-pin slew TT   49.0 ps                     50.5 ps
port skew, SS       54.5 ps                     56.1 ps
router              0 after 7 iterations        0 after 7 iterations
IR drop VDD, VSS    0.94%, 0.92%                0.94%, 0.92%
power               116.9 mW                    116.9 mW
cells               57,933                      57,858
SLVT share          8.4%                        8.5%
==================  ==========================  ==========================

All 13 own checks of ``make signoff`` passed. The farthest-bank check
writes its report and then the report of its failing case into the same
folder, so the bank figures were read from ``make farthest-bank`` run once
more after ``make signoff``:

=====  ================  ==================
bank   stage             slack at SS
=====  ================  ==================
2      T                 +531.2 ps
2      O                 +423.6 ps
2      U loop            +223.7 ps
=====  ================  ==================

Release
-------

``signoff run signoff/llc_tag.toml --release`` on the same database and
clone, after ``make signoff``::

  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS llc_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` the record check compares the run's figures with
``runs/signoff.csv`` as ``make signoff`` wrote it, and passed. Release 1.0
is this run on the flow of commit fd168d2. The commits after it add this
record, the figures and the documents only.
