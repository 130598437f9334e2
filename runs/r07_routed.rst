r07: macro pins on tracks, first detailed route
================================================

This pass found the cause of the r06 detailed-routing failure, moved the
macro delay buffers of the clock stage to their pins, and repaired setup
after global routing. It ran from the floorplan with the scripts of commit
fcd2f8d. The floorplan, power grid and placement stages ran under ``make
cts THREADS=8``. The clock stage that went on ran ``flow/lib/cts.tcl`` with
the changed ``flow/llc_tag/clock.tcl`` on 6 threads, before that change was
committed (see Clock tree). Global routing (8 threads) and detailed routing
(12 threads) then ran stage by stage with the flow's own commands, so the
build folder's stamps for those stages were not written.

Macro pins off the routing grid
-------------------------------

In r06 the detailed router warned for every macro pin::

  [WARNING DRT-0418] Term gen_bank\[0\].u_bank.gen_tag_macro\[0\].u_sram_tag.u_macro/rd_out[0] has no pins on routing grid

and its pin access found only vias to M5 at the 4,828 macro pins::

  #macroGenAp            = 23328
  #macroValidPlanarAp    = 0
  #macroValidViaAp       = 4828

The pins are 24 nm squares on M4 at the macro edge, every 288 nm. M4 tracks
run every 48 nm from 12 nm. With the south row at y = 1.080 um, every pin's
centre lay 24 nm off the nearest track (18 nm in bank 2, 6 nm in bank 3), so
no M4 wire could leave a pin in its own direction, and each pin had to be
reached by a via from M5 over the pin edge. Where that via access worked
depended on the pin column, which is why only some macros failed.

The floorplan now moves each macro row by the smallest amount, at most 47 nm
and inside the core, that puts the pin centres on M4 tracks (south row up
24 nm, bank 2 down 18 nm, bank 3 up 6 nm). A scratch pin access on the r06
database with the macros so moved gave::

  #macroGenAp            = 4828
  #macroValidPlanarAp    = 4828
  #macroValidViaAp       = 0

and no DRT-0418 warning, and a scratch detailed route of that database
passed 40% of its first iteration without a DRT-0255 error, where r06
stopped at 20%. The floorplan check still passes, since the rows stay
within 0.1 um of the core edges.

Clock tree
----------

The stage balances every early leaf and macro clock pin with delay buffers.
They were placed at the cell's origin, which for a macro is a corner up to
84 um from its clock pin, and the legalizer left them there. A macro clock
then ran out from its leaf to that corner and back to the pin over one long
wire. On bank 1's third tag macro, at FF::

  1   39.59   38.03   22.25  374.88 ^ macro_delay_3081784/Y (BUFx4_ASAP7_75t_L)
               168.96   73.32  448.20 ^ gen_bank[1].u_bank.gen_tag_macro[2].u_sram_tag.u_macro/clk

so the macro was clocked 132 ps after the capture registers that drive its
write data (316 ps), and those paths missed hold by up to 80 ps. The wire
delay is the same at both corners, so a tree balanced at SS comes apart at
FF. The buffers are now placed at the pin.

================================  ==================  ==================
after the clock stage             buffers at origin   buffers at pin
================================  ==================  ==================
hold before repair (WNS, TNS)     -129.9, -159,774    -102.6, -93,268
hold after repair (WNS, TNS)      -80.8, -18,183      -42.2, -1,779
hold buffers                      4,839               8,566
setup after repair (WNS, TNS)     -23.6, -332.4       -26.7, -1,837.4
threads                           8 (make)            6 (by hand)
================================  ==================  ==================

Both columns start from the same placement. The database that went on is
the second one.

Global routing
--------------

Setup, slew and capacitance are now repaired after global routing and the
moved cells routed again::

  global_route_unrepaired: wns -105.9 tns -37464.2
  global_route: wns -0.7 tns -1.8

with 59 congested edges left. Hold was also repaired there at first, on the
first clock stage's database, and had not ended after an hour; every hold
buffer costs an incremental route at this stage. That run was stopped, and
hold is now repaired after the tree only. After global routing the hold
misses at either corner are:

=====================  =========  ==========
endpoint               count      worst (ps)
=====================  =========  ==========
macro ``wd_in``        450        -61.3
scan-in pins           101        -51.3
register data pins     18         -37.4
macro ``addr_in``      24         -14.8
macro ``ce_in``        2          -11.4
=====================  =========  ==========

The macro write-data misses have a cause that ``repair_timing`` cannot mend:
the merge gate that drives each ``wd_in`` pin joins a short path from the
capture registers and a long path from the U stage with almost no setup
slack, and the repair only buffers the endpoint's net. A delay on the short
branch, ahead of the gate, is the fix; it is the next step after this pass.

That fix is now in the clock stage (``flow/lib/hold_fix.tcl``, after
``repair_timing -hold``). Tried on this pass's clock-stage database at
placement estimates, it took hold at FF from -42.6 ps (TNS -2,461 ps) to
+9.0 ps with 1,709 buffers, while setup WNS and TNS at SS stayed as they
were (-45.9 ps and -10,973 ps in that session, which reads the stage's
output without its repairs' last estimate). It has not yet run in a full pass. A first trial on the globally routed
database read -1,277 ps of setup afterwards, which was the new nets without
parasitics: once the wires were estimated again it read -29.9 ps, with hold
at +10.0 ps. At placement estimates the new nets are estimated as the
buffers go in, and after global routing they were not, so the fix stays in
the clock stage.

Detailed routing
----------------

The detailed route of the globally routed database ran on 12 threads. Pin
access took 6 minutes and the first iteration 2 h 23 min, with no DRT-0255
error and a peak of 31.9 GB::

  [INFO DRT-0199]   Number of violations = 32912.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0   3330    114   1394     32    239    100    848      7     91      3      0
  eolKeepOut           0   7596      0   1394      0   1020      0    314      0     22      0      3
  Metal Spacing      421    688      0   1658      0    199      0   1485      0     38      0      1
  Rect Only            0      0      0      0      0      0      0   1839      0     38      0      0
  Total wire length = 766178 um.

The first iteration's count says little about the end, since the later
iterations work the violations off, but its length matters: 30% to 40% of
the boxes took 18 minutes and 80% to 90% took 43. Which boxes took the time
was not read. Global routing had left most of its 59 congested edges in the
centre of the band and in the pin channel of bank 0's second pair (x 80 to
130 um, y 50 to 110 um), where the next look at the routing load starts. The
run was stopped in its second iteration, so this pass has no routed
database.

Own checks
----------

Run on the globally routed database (``5_1_groute.odb``) and its netlist:

=========================  ======================================================
check                      result
=========================  ======================================================
``check_floorplan``        PASS: 53.01% at the floorplan, 57.71% placed, aspect
                           1.2497, keep-out clear, 399 pins in order, 20 macros,
                           signals up to M7, 11,820 scan flops on 16 chains
SLVT share                 PASS: 11.9% of 67,932 cells
scan shift                 PASS: all 16 chains over 843 cycles
=========================  ======================================================

Not run in this pass: detailed routing to the end, fill, GDS, the whole
sign-off run in both modes, the farthest-bank report on signed-off timing,
and the hold fix in a full pass. The build folder's stamps for the clock
stage and after are not written, so the next ``make`` reruns them.
