Runs
====

Every run that decided something, in order. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 38 ps setup uncertainty, before
the clock tree (ideal clocks) up to r03 and with the built tree from r04 on.
Hold is the worst over the slow and fast corners. Area is standard-cell area
without macros. ``runs/signoff.csv`` holds the main figures of the signing run of the
present release, as ``make record`` (``signoff run --record``) writes them,
from run r31. ``make signoff`` compares its run with them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01 synthesis at depths 16, 24, 32
     - 4155bc6 RTL
     - synthesis
     -
     -
     -
     -
     -
     - 5,686 / 6,595 / 7,488
     - `r01_synthesis_depth`_
   * - r02 placement at depth 24
     - 4155bc6 RTL, depth 24
     - detailed placement
     - -2.4
     - -24.2
     - not run
     - not run
     - not run
     - 6,595 (synthesis)
     - `r02_place_depth24`_
   * - r03 placement at depth 32
     - 0d3e8bc
     - detailed placement
     - -37.4
     - -5,186.5
     - not run
     - not run
     - not run
     - 7,587 (synthesis)
     - `r03_place_depth32`_
   * - r04 first clock tree
     - e1d7a5d
     - clock tree with repair
     - -69.9
     - -528.7
     - -31.3, not closed
     - not run
     - not run
     - 7,587 (synthesis) +2.8% hold buffers
     - `r04_cts_first`_
   * - r05 tree options, scratch
     - e1d7a5d
     - clock tree, no repair
     - -325.6
     - -95,183
     - -444.7
     - not run
     - not run
     - 7,587 (synthesis)
     - `r05_cts_options`_

   * - r06 first pass, scan and balanced tree
     - 79a6f25
     - global route; detailed route stopped (DRT-0255)
     - -88.6 (global route)
     - -5,729 (global route)
     - -76.8, no repair after the tree
     - 59 congested edges left
     - not reached
     - 10,791 after the tree
     - `r06_first_pass`_
   * - r07 macro pins on tracks, first detailed route
     - fcd2f8d
     - detailed route, first iteration of several; stopped in the second
     - -0.7 (global route)
     - -1.8 (global route)
     - -61.3 at global route, repaired after the tree only
     - 59 congested edges left
     - 32,912 after the first iteration
     - 10,505 after global route
     - `r07_routed`_
   * - r08 clock routing rule, first GDS
     - b3ff1d7
     - GDS, detailed route stopped after its first iteration; whole sign-off run
     - -63.8 (sign-off, extracted)
     - -1,198 (sign-off, extracted)
     - -33.0 at SS, -25.0 at FF (sign-off, extracted)
     - 9 congested edges left
     - 25,596 after the first iteration; 1,629 shorts in LVS
     - 10,563 final
     - `r08_first_gds`_

   * - r09 scan order and hold cells
     - d2e1242
     - detailed route, third iteration running when the session stopped
     - -10.2 (global route)
     - -114.8 (global route)
     - -47.4 at global route
     - 15 congested edges left
     - 3,495 after the third iteration (router)
     - 9,781 after global route
     - `r09_hold_cells`_

   * - r10 router load
     - 19617c4 to f813b53
     - GDS; whole sign-off run from an empty build folder
     - -4.3 (sign-off, extracted)
     - -0.03 over 13 endpoints (sign-off)
     - -37.4 at SS, -48.7 at FF (sign-off, extracted)
     - 3 congested edges left
     - 4 (router); no shorts in LVS; routing and DRC fail on dropped patches
     - 9,765 final (35,046 with macros)
     - `r10_router_load`_
   * - r11 hold at global route
     - 4809166 to c823b7f
     - GDS; whole sign-off run from an empty build folder
     - -9.9 (sign-off, extracted)
     - -226.2 over 49 endpoints (sign-off)
     - -5.4 at SS, -5.1 at FF (sign-off, extracted)
     - 1 congested edge left
     - 4 (router); DRC and LVS pass
     - 9,642 final (34,922 with macros)
     - `r11_hold_at_route`_

   * - r12 clock leaves and slew margin
     - cef5db4
     - detailed route, third iteration; stopped by a machine shutdown
     - -40.2 (global route)
     - -4,020 (global route)
     - +5.05 at global route
     - 8 congested edges left
     - 2,180 after the third iteration (router)
     - not read
     - `r12_clock_leaves`_

   * - r13 timing-driven placement
     - d35d837
     - GDS; whole sign-off run from an empty build folder
     - +0.5 (sign-off, extracted)
     - 0 (sign-off)
     - +3.6 at SS, -4.1 at FF (sign-off, extracted)
     - no congestion report written
     - 0 (router); DRC and LVS pass
     - 9,612 final
     - `r13_placement_timing`_

   * - r14 slew margin and port hold at global route
     - 7fcdb3e
     - GDS; whole sign-off run from an empty build folder
     - +1.6 (sign-off, extracted)
     - 0 (sign-off)
     - +13.0 at SS, -0.3 at FF (sign-off, extracted)
     - no congestion report written
     - 0 (router); DRC and LVS pass
     - 9,609 final
     - `r14_port_hold_slew`_

   * - r15 flip-flop hold swaps in the ECO
     - 090755f
     - GDS; final stage and sign-off run again on r14's routed database
     - +1.6 (sign-off, extracted)
     - 0 (sign-off)
     - +13.0 at SS, +5.1 at FF (sign-off, extracted)
     - as r14
     - 0 (router); DRC and LVS pass
     - 9,609 final
     - `r15_eco_flop_swap`_

   * - r16 sign-off
     - fd168d2
     - GDS; whole sign-off run from an empty build folder, SIGNOFF PASS
     - +1.6 (sign-off, extracted)
     - 0 (sign-off)
     - +13.0 at SS, +5.1 at FF (sign-off, extracted)
     - no congestion report written
     - 0 (router); DRC and LVS pass
     - 9,609 final
     - `r16_signoff`_

   * - r17 views, reports and clock pins on the 1.0 database
     - fd168d2 database
     - measurements only, no stage
     - +1.6 (own report, as sign-off)
     -
     - -8.2 at FF between the clocks with ideal pins
     -
     -
     -
     - `r17_release_1_0_views`_

   * - r18 spare cells, sign-off probes and stage trial
     - 91bfecb, r16's global placement
     - global route
     - -2.6
     - -2.6
     - not judged
     - none reported
     - not run
     - not read
     - `r18_spare_trial`_

   * - r19 spare cells from an empty build folder
     - 74219b7
     - stopped at detailed routing
     - -2.6 (global route)
     - -2.6
     - not judged
     - none reported
     - not run
     - not read
     - `r19_spares_full_stopped`_

   * - r20 clock pin buffers, setup after the hold cells (and r21, stopped)
     - 6e3348d, 4e5bce1; r18's placement
     - global route
     - +0.1 (-24.2 without the second repair)
     - 0.0 (-1,353.7)
     - +6.8 (global route, both corners)
     - none reported
     - not run
     - 35,365 with macros
     - `r20_clock_pin_buffers`_

   * - r22 spare cells and clock pin buffers from an empty build folder
     - 4e5bce1
     - GDS; whole sign-off run, SIGNOFF FAIL (hold at FF, slew, one gate-level run)
     - +1.7 (sign-off, extracted)
     - 0 (sign-off)
     - +12.6 at SS, -4.2 at FF (sign-off, extracted)
     - none reported
     - 0 (router); DRC and LVS pass
     - 9,839 final
     - `r22_spares_full`_

   * - r23 sign-off of release 1.1 (final stage on r22's routed database)
     - bc68f9d
     - GDS; whole sign-off run, SIGNOFF PASS
     - +1.7 (sign-off, extracted)
     - 0 (sign-off)
     - +12.6 at SS, +5.2 at FF (sign-off, extracted)
     - as r22
     - 0 (router); DRC and LVS pass
     - 9,839 final
     - `r23_signoff`_
   * - r24 release 1.2, first ECO runs on r23's database
     - f46febb to a4cb6c3
     - ECO routed and signed; routing failed on 7 corner-spacing conflicts
     - +2.0 (sign-off, extracted)
     - 0 (sign-off)
     - +12.9 at SS, +5.2 at FF (sign-off, extracted)
     - not applicable (33 nets routed alone)
     - 0 (router); 7 corner-spacing conflicts in sign-off
     - 9,839 final, no cell changed
     - `r24_release_1_2_eco`_
   * - r25 sign-off of release 1.2 (ECO with seven neighbours routed again)
     - 1703764
     - ECO GDS; whole ECO sign-off run with --record, release 1.1 compared
     - +2.0 (sign-off, extracted)
     - 0 (sign-off)
     - +12.9 at SS, +5.2 at FF (sign-off, extracted)
     - not applicable (39 nets routed again, sign-off count)
     - 0 (router and sign-off); DRC and LVS pass
     - 9,839 final, no cell changed
     - `r25_release_1_2_signoff`_
   * - r26 release 1.1's clock stage rebuilt, as the macros' reference
     - bc68f9d
     - clock tree with repair
     - -4.4 (as r22)
     - -24.4
     - not reported
     - not run
     - not run
     - as r22
     - `r26_release_1_1_clock_stage`_
   * - r27 release 1.3 to global route, two tries of the macro clocks
     - d23f898 RTL, f0c6856
     - global route
     - +0.3 (-0.8 after the clock stage)
     - 0.0
     - +6.3 (global route, both corners)
     - 17 tracks in 9 gcells, one row at y = 88 um
     - not run
     - 7,564 (synthesis)
     - `r27_release_1_3_clock_stage`_
   * - r28 release 1.3 routed, whole sign-off run
     - ad46a74 (final stage by hand)
     - GDS; SIGNOFF FAIL (port skew of clk_core at SS, 79.0 ps; record)
     - +1.3 (sign-off, extracted)
     - 0 (sign-off)
     - +7.2 at SS, +5.2 at FF (sign-off, extracted)
     - as r27
     - 0 (router); DRC and LVS pass
     - 9,768 final
     - `r28_release_1_3_first_routed`_
   * - r29 sign-off of release 1.3
     - d426cde
     - GDS; whole sign-off run with --record, SIGNOFF PASS
     - +0.2 (sign-off, extracted)
     - 0 (sign-off)
     - +7.4 at SS, +5.0 at FF (sign-off, extracted)
     - 25 tracks in 12 gcells, one row at y = 88 um
     - 0 (router); DRC and LVS pass
     - 9,787 final
     - `r29_release_1_3_signoff`_
   * - r30 sign-off of release 1.4
     - a8ee10a
     - GDS from an empty build folder; ``make record``, ``make signoff`` and --release, SIGNOFF PASS
     - +1.0 (sign-off, extracted)
     - 0 (sign-off)
     - +12.7 at SS, +5.2 at FF (sign-off, extracted)
     - none (no congestion report)
     - 0 (router); DRC and LVS pass
     - 9,635 final
     - `r30_release_1_4_signoff`_
   * - r31 release 1.4 with the output buffers at their pins
     - cae6d8b
     - GDS from r30's global placement; ``make record``, ``make signoff`` and --release, SIGNOFF PASS
     - +8.0 (sign-off, extracted)
     - 0 (sign-off)
     - +7.0 at SS, +5.1 at FF (sign-off, extracted)
     - none (no congestion report)
     - 0 (router); DRC and LVS pass
     - 9,647 final
     - `r31_release_1_4_port_buffers`_

.. _r01_synthesis_depth: r01_synthesis_depth.rst
.. _r02_place_depth24: r02_place_depth24.rst
.. _r03_place_depth32: r03_place_depth32.rst
.. _r04_cts_first: r04_cts_first.rst
.. _r05_cts_options: r05_cts_options.rst
.. _r06_first_pass: r06_first_pass.rst
.. _r07_routed: r07_routed.rst
.. _r08_first_gds: r08_first_gds.rst
.. _r09_hold_cells: r09_hold_cells.rst
.. _r10_router_load: r10_router_load.rst
.. _r11_hold_at_route: r11_hold_at_route.rst
.. _r12_clock_leaves: r12_clock_leaves.rst
.. _r13_placement_timing: r13_placement_timing.rst
.. _r14_port_hold_slew: r14_port_hold_slew.rst
.. _r15_eco_flop_swap: r15_eco_flop_swap.rst
.. _r16_signoff: r16_signoff.rst
.. _r17_release_1_0_views: r17_release_1_0_views.rst
.. _r18_spare_trial: r18_spare_trial.rst
.. _r19_spares_full_stopped: r19_spares_full_stopped.rst
.. _r20_clock_pin_buffers: r20_clock_pin_buffers.rst
.. _r22_spares_full: r22_spares_full.rst
.. _r23_signoff: r23_signoff.rst
.. _r24_release_1_2_eco: r24_release_1_2_eco.rst
.. _r25_release_1_2_signoff: r25_release_1_2_signoff.rst
.. _r26_release_1_1_clock_stage: r26_release_1_1_clock_stage.rst
.. _r27_release_1_3_clock_stage: r27_release_1_3_clock_stage.rst
.. _r28_release_1_3_first_routed: r28_release_1_3_first_routed.rst
.. _r29_release_1_3_signoff: r29_release_1_3_signoff.rst
.. _r30_release_1_4_signoff: r30_release_1_4_signoff.rst
.. _r31_release_1_4_port_buffers: r31_release_1_4_port_buffers.rst
