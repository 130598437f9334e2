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
