r11: hold at global route
=========================

This pass is one ``make signoff`` from an empty build folder. It began on a
checkout of commit 4809166 and was restarted twice before the clock stage
ended, at commit 8181d80 and at commit 55d9ee7, and the checkout was moved to
commit dca8f78 while global routing ran. Make reruns a stage whenever the
content of its inputs changes, so every stage ran on inputs identical to
those of commit dca8f78. It carries the two mends made after run r10 (the
scan restitching and the ECO's extraction) and the fixes below.

Where the hold misses arise
---------------------------

Run r10 ended with 389 hold endpoints under 5 ps at FF, 254 of them macro
``wd_in`` pins, worst -48.7 ps. Timed at FF alone, on r10's databases:

==========================================  ==============  ===============
database and parasitics                     worst hold      endpoints under
                                                            5 ps
==========================================  ==============  ===============
clock stage, placement estimate with M5     +0.7 ps         not counted
clock wire (the stage's own model)
routed, extracted, before the ECO           -48.7 ps        389
final, after the ECO's swaps                -48.7 ps        389
==========================================  ==============  ===============

The ECO's threshold-voltage swaps changed no hold endpoint, and global
routing read -48.4 ps at its end, so the misses arise in the global route
stage, after the clock stage had met hold with a 10 ps margin. That stage
repairs slew and setup on the routed wires without regard to hold. Its setup
repair upsized the launch flop of the worst bank 1 path (``SDFHx1`` to
``SDFHx2``), and its slew repair buffered the long net from bank 3's
``u_entries_q[28]``, which took that net's delay cells off the path to the
macro. At FF a bank's macro clock pin arrives 57 to 58 ps after the gated
``u_clk`` registers that write it, at the clock stage and after routing
alike, so a 75 ps path from a capture register through one ``OAI22x1`` to
``wd_in`` misses the macro's 50 ps hold::

   238.0 ^ gen_bank[1].u_bank.u_entries_q[482]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
   313.4 v gen_bank[1].u_bank.gen_tag_macro[3].u_sram_tag.u_macro/wd_in[98] (fakeram_256x128)
   295.8 ^ gen_bank[1].u_bank.gen_tag_macro[3].u_sram_tag.u_macro/clk (fakeram_256x128)
   -40.4   slack (VIOLATED)

``repair_timing -hold`` reroutes after every buffer at this stage. The
stage now puts one ``HB4xp67`` per short path and round by ``insert_buffer``
at the last pin whose setup slack covers it, as the clock stage does, and
routes the new cells in its one incremental pass. On r10's clock-stage
database this took hold at global route from -48.4 ps to +0.6 ps with 633
cells in three rounds, setup from -16.9 ps to -15.2 ps (TNS -68.6 to -530.1
ps), with four congested edges against three.

Clock leaves
------------

The clock stage splits a leaf net whose sinks see more than a threshold at SS
with M5 wire. In r10 one leaf of bank 0's ``o_clk`` read 111.6 ps at TT after
routing where the clock stage had estimated 56.9 ps at SS. Its eight sinks
lie within 16 um of each other, but its ``BUFx12`` driver stands about 50 um
away. Of the other leaves estimated between 30 and 60 ps, the routed reading
at TT reached 1.5 times the estimate. The threshold is now 40 ps, which split
49 leaf nets with 102 buffers in r11 (r10: 26 nets, 54 buffers at 60 ps).

Tried and dropped
-----------------

- Slew at placement with a 20% margin. The 22 pins over 320 ps in r10 are the
  loads of ``BUFx2`` drivers on nets of about 170 um and of the ``req_data``
  input buffer with 32 entry loads, which passed at global route. With the
  margin, placement's ``repair_design`` put in 1,878 buffers against 1,229,
  and the setup repair after it stopped at -129.5 ps (TNS -77,760 ps), where
  it had reached -4.8 ps. The margin was taken out (commit 55d9ee7) and the
  run restarted from global placement.
- Repairs that add cells in the ECO. The ECO now legalizes new and resized
  cells with every other cell locked and destroys the wires of only the nets
  whose pins changed. On r10's routed database, 573 hold cells and 7 slew
  buffers changed 917 nets, and the router's first iteration still covered
  the whole die::

    hold_fix: round 1, 82 endpoints under 5.0 ps, 0 with no pin to spare
    hold_fix: 573 delay buffers
    [INFO DRT-0199]   Number of violations = 7307.
    [INFO DRT-0267] cpu time = 05:31:04, elapsed time = 00:43:54, memory = 22989.22 (MB), peak = 25219.79 (MB)

  The trial was stopped there, and both repairs stay off
  (``eco(hold_rounds)`` and ``eco(slew_repair)``).

The run
-------

======================================  ===============  ===============
stage                                   r10              r11
======================================  ===============  ===============
placement setup (TNS)                   -4.8 (-28.1)     -4.8 (-28.1)
setup after the clock stage (TNS)       -55.6 (-1,469)   -54.5 (-456.0)
clock-stage hold cells                  279              557
leaf split buffers, nets                54, 26           102, 49
delay buffers of the tree               572              689
global route hold cells                 none             836
setup after global route (TNS)          -16.9 (-68.6)    -0.5 (-1.0)
hold after global route                 -48.4 ps         +7.0 ps
congested edges after global route      3                1
cells after global route                56,216           57,356
clock stage                             20 min           21 min
global route                            25 min           42 min
======================================  ===============  ===============

Detailed routing on 14 threads, from the router's log:

======================================  ===============  ===============
router                                  r10              r11
======================================  ===============  ===============
violations after iteration 0            22,425           22,432
iteration 0                             34 min           29 min
violations after iteration 1            3,157            3,244
iteration 1                             45 min           45 min
violations after iterations 2 and 3     1,943, 49        1,988, 52
violations at the end                   4                4
route stage                             2 h 26 min       2 h 35 min
peak memory                             26.5 GB          26.8 GB
======================================  ===============  ===============

::

  [INFO DRT-0199]   Number of violations = 22432.
  [INFO DRT-0267] cpu time = 05:39:45, elapsed time = 00:29:02, memory = 20241.32 (MB), peak = 23042.40 (MB)
  [INFO DRT-0199]   Number of violations = 3244.
  [INFO DRT-0267] cpu time = 09:04:59, elapsed time = 00:45:25, memory = 22808.50 (MB), peak = 26770.82 (MB)

The four violations left are the same as in r10, one in each bank, from
iteration 6 to iteration 63. They sit at ``read_word[0]``, which is the
first read-data pin of the bank's replacement macro, not of the tag macro
that the marker names. The replacement macro abuts the tag row, its first
read-data pin lies 48 nm from that edge, and M4 keeps 72 nm from a wide
shape such as the tag macro's obstruction, so no route to the pin can pass.
The floorplan now leaves 0.096 um, two M4 tracks, between the replacement
macros and their rows (commit bd645ff). That change comes after this run and
has been through floorplanning and ``check_floorplan`` only.

ECO and final stage
-------------------

On the routed database, before any repair, setup was -44.0 ps (TNS -1,920.6
ps) at SS as the flow timed it. Five rounds of threshold-voltage swaps
changed 377 cells and left no endpoint below zero; 25 drivers of nets over
the slew limit were swapped as well (107 pins over the limit before). SLVT
stands at 15.3% of 57,356 cells. The final stage then read setup +0.5 ps and
hold -17.7 ps, and sign-off read setup -9.9 ps.

The difference is the port budgets. Each takes its reference pin's arrival
when the SDC is read, and the final stage read its parasitics after the SDC,
so it timed the ``req_data`` inputs against a reference that sign-off, which
reads the parasitics first, does not use. Read in sign-off's order, the same
routed database starts at TNS -5,989.5 ps instead of -1,920.6 ps. The final
stage now reads the routed parasitics before the SDC (commit 2796836), and
the ECO then also swaps gates on short paths one flavour slower for hold,
where every path through the gate keeps 40 ps of setup slack. That final
stage was tried on r11's routed database in a folder of its own::

  eco_routed: wns -44.0 tns -5989.5
  eco: round 4, 3 setup endpoints below 0, 0 cells one flavour faster
  eco: 678 threshold-voltage swaps, SLVT 15.3% of 57356 cells
  eco: round 0, 37 hold endpoints below 5.0 ps, 26 cells one flavour slower
  eco: round 2, 17 hold endpoints below 5.0 ps, 0 cells one flavour slower
  eco: 45 threshold-voltage swaps for hold

``signoff run --only slack,electrical`` on that database then read setup
-1.9 ps at SS at one endpoint (``req_data[18]`` into a wait flag) and hold
+0.09 ps at worst, every other slack item passing, with the same six slew
pins. It has not been through a whole run, a GDS or the other checks.

Clock tree
----------

From the final database and its extracted parasitics:

=============  ===================  ===================  =====================
clock          insertion at SS      insertion at FF      port skew (SS, TT, FF)
=============  ===================  ===================  =====================
``clk_core``   377 to 569 ps        225 to 333 ps        64.0, 42.7, 33.9 ps
``clk_cfg``    467 to 537 ps        270 to 310 ps        5.2, 3.4, 2.8 ps
=============  ===================  ===================  =====================

``clk_cfg``'s insertion lies inside ``clk_core``'s range, as the plan asks.
The port skew of ``clk_core`` at SS is 1.5 ps over its 62.5 ps limit at two
of 6,868 port registers (worst ``u_out.u_rsp_fifo.read_q[5]``, 528.3 ps
against a mean of 464.2 ps). Three register clock pins read over 60 ps at TT
(75.5 ps at ``u_req_queue.gen_entry[28].wait_vic_q[2]``), against 11 pins up
to 111.6 ps in r10.

Sign-off run
------------

``signoff run signoff/llc_tag.toml -j 14 --record`` on the r11 GDS (signoff
1.6d), started by ``make signoff``; it took 15.5 minutes. Its verdict line::

  SIGNOFF FAIL llc_tag (not signed off): 17 passed; failed: gatesim, equiv, rtl, power, ir, drc, lvs; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the failed checks, each failed only on its ``pending/*`` item, because
``signoff/pending`` still listed r10's miss for it::

  fail pending/*: nothing fails under the pending row llc_tag:equiv: remove the row

Every other item of those seven checks passed, and the rows are removed.
``runs/signoff.csv`` holds the 32 figures that the run recorded.

==================  ==========================  ==========================
check               r10                         r11
==================  ==========================  ==========================
setup at SS         -4.3 ps, 13 endpoints       -9.9 ps, 49 endpoints
hold at SS, TT, FF  -37.4, -43.9, -48.7 ps      -5.4, +0.6, -5.1 ps
hold endpoints, FF  214                         19
slew at SS          22 pins, worst 360 ps       6 pins, worst 339.8 ps
clock-pin slew TT   11 pins, 111.6 ps           3 pins, 75.5 ps
port skew, SS       59.7 ps                     64.0 ps (limit 62.5)
router              4 after 64 iterations       4 after 64 iterations
routing check       patch markers               the router's 4
DRC                 6 of 9 items fail           pass
LVS                 12 wires missing            pass
equivalence         4 of 6 (fails)              6 of 6, and RTL 6 of 6
gate-level bench    final netlist fails         24 of 24
power, IR drop      not run                     117.5 mW, 0.97% and 0.92%
==================  ==========================  ==========================

The setup misses are all inputs: ``req_data`` bits into the wait flags of
the request queue's entries (``wait_req_q``, ``wait_vic_q``), the class
that run r08's record traced to a 123 um port wire with a fanout of 36 and an
early capture clock. The final stage read them as met, for the reason given
under ECO and final stage. The hold misses at FF are the counter reads
from ``clk_core`` into ``u_cfg.r_data_q``, timed with 28 ps of hold
uncertainty (8 ps and the 20 ps pin skew allowance). Global routing read
+7.0 ps of hold at worst, so the routed wires took at least 12 ps from these
paths. The one at SS is ``req_data[66]`` into a request entry.

The own checks of ``make signoff`` all passed: ``check_floorplan`` on the
routed database and its keep-out wire case, the SLVT share (15.3% of 57,356
cells), the four-state runs on the RTL and on the final netlist and the
netlist's failing case, the scan shift through 16 chains over 843 cycles,
the farthest-bank report and its failing case, the lookup rate at 16
entries and its failing cases, and the hand-off views with their checks.
The farthest bank, bank 2, has T +520.8 ps, O +415.5 ps and the U loop
+225.6 ps at SS on the sign-off parasitics.

Open after this run
-------------------

- The four router violations. The replacement macros' gap is in the
  floorplan (commit bd645ff) but not yet routed.
- Setup on the ``req_data`` wait-flag inputs and hold on the crossing reads.
  The final stage of commit 2796836 left -1.9 ps of setup at one input on
  r11's routed database, and met hold; it has not been through a whole run.
- Six pins over the slew limit at SS, on ``BUFx2`` drivers of long nets and
  on the ``scan_en`` branch to one clock gate. Placement's slew margin was
  dropped (above), and a repair in the ECO needs the router's whole-die pass.
- Clock-pin slew at three pins of one request entry's leaf (75.5 ps at TT)
  and the port skew of ``clk_core`` at SS (64.0 ps against 62.5 ps).
- Not measured in this run: which clock leaf the three slow pins share, and
  the estimate that the clock stage gave them.
