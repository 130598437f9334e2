Design review
=============

The plan was reviewed against the requirements by reading it and working
concrete cases through it step by step, and every later change of the
architecture was reviewed in the same way. The faults found, with their
fixes, are listed below by release. Every fix is in the plan
and, where it shows at the ports, in the interface specification. A row
stays open until every test or run that covers it exists and passes. The
rows of the first table were closed by run r16, which signed off release
1.0, and the sign-off figures in them are that run's unless another run is
named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - An L2 victim took no response credit and gave no response. With
       ``rsp_ready`` low and the response FIFO full of request responses, a
       victim that evicts dirty way 9 has no way to report the line's address,
       which the 24-bit command cannot carry, and a bypassed dirty victim is
       lost.
     - high
     - Every op gives exactly one response, in issue order, and takes a
       response credit at issue. A victim's response gives its outcome and,
       when a dirty line leaves the cache, the line's address.
     - ``+test=backpressure``
     - closed
   * - R2
     - A request could pass an older victim of the same set. Victims V1 to V3
       are queued, dirty victim X of set S arrives at edge 1 and a read of X at
       edge 2. The alternating grant issues the read at edge 3, it misses, and
       X is inserted later, so the requester reads stale memory.
     - high
     - Ops to one set issue in arrival order across both queues, through
       wait-for masks recorded at enqueue. A victim and a request that arrive
       at the same edge count the victim as older.
     - ``+test=order``, order property of the pipeline model
     - closed
   * - R3
     - A shared read could issue in the cycle after a same-set tag writer and
       read the row before the write. An insert of X at k evicts clean Y from
       way 3, and a read of Y issued at k+1 hits way 3 and is served X's data.
     - high
     - No op, shared reads included, issues in the cycle after a tag writer to
       the same set.
     - ``+test=sameset``, pipeline model
     - closed
   * - R4
     - A way that failed parity could be chosen as a dirty victim and written
       back to an address built from its corrupt tag.
     - medium
     - A way that fails parity counts as invalid in the victim search, is
       never written back, and is counted.
     - ``+test=parity``
     - closed
   * - R5
     - An op to the same set at k+1 after a shared read that repaired a parity
       error captured the corrupt row. With the check switched off between
       the two ops it could write the entry back as valid, and with the check
       on it counted the error twice.
     - medium
     - The previous op's mask of invalidated ways is forwarded with the
       replacement word. The next op treats those ways as invalid, writes them
       invalid, and does not count them again.
     - ``+test=parity``
     - closed
   * - R6
     - Clock-gated control flops with a synchronous reset got no clock edge
       during reset, so counters and valid bits kept old or random values.
     - high
     - Every clock gate has its domain's reset ORed into its enable.
     - ``+test=reset_core`` with the counters non-zero, four-state simulation
       after reset
     - closed
   * - R7
     - The AXI4-Lite port accepted accesses to core-domain registers while
       only the core domain was in reset, and the writes were lost.
     - high
     - The AXI4-Lite readies are low while either domain is in reset. The
       core reset is registered into ``clk_cfg`` for this.
     - ``+test=reset_core``, with accesses during the reset and in the first
       cycle after it
     - closed
   * - R8
     - A registered ready stayed high at the edge where its domain entered
       reset, so a request was accepted as the logic was cleared, and lost.
     - medium
     - The synchronized reset gates every port's ready and valid directly,
       after the port flip-flop. Nothing is accepted or offered from the edge
       at which the internal reset rises, and a transfer accepted before that
       edge is dropped with the logic that holds it. The reset asserts on a
       clock edge (R16).
     - ``+test=reset_core``, ``+test=reset_cfg``, with the reset asserted
       between edges and valid high on every input port
     - closed
   * - R9
     - Single-cycle pulses across the 2:1 clock boundary acted twice or not
       at all. A 2.5 ns ``clk_cfg`` pulse is seen at two ``clk_core`` edges, so
       a parity injection or a seed load repeated, and a 1.25 ns ``clk_core``
       pulse can fall between two ``clk_cfg`` edges.
     - medium
     - A toggle flop in ``clk_cfg``, sampled in ``clk_core``, gives the phase.
       A command from ``clk_cfg`` acts at one ``clk_core`` edge, and an event
       from ``clk_core`` is held until a ``clk_cfg`` edge has sampled it.
     - ``+test=axi``, ``+test=parity``
     - closed
   * - R10
     - The bypass draw and the 1-in-32 bimodal draw used the same low LFSR
       bits. For an exponent of 5 or less, a bimodal insert that was not
       bypassed never got the value 2, and consecutive draws were correlated.
     - medium
     - The draws use disjoint fields (bypass from bits 14:0, bimodal from
       bits 31:27), and the LFSR moves 32 steps for each op that draws. A seed
       of zero is replaced and a written exponent is clamped.
     - ``+test=replace``, ``+test=bypass``
     - closed
   * - R11
     - Two banks of four macros with 21 um channels need 217.76 um, more than
       the 217.3 um core that 53% utilization and an aspect of 1.25 give.
     - medium
     - The channel width is derived from the frozen core width, (W - 133.76)/4
       less a margin, 19 to 20 um, with the end macros on the core edge.
     - floorplan run, CI floorplan check (``scripts/check_floorplan.tcl``)
     - closed
   * - R12
     - The static IR drop was to be judged at the typical corner, while every
       target is set at SS. A grid that misses 3% at SS could pass.
     - medium
     - The specification judges the drop at SS.
     - sign-off ir check: 0.94% on VDD and 0.92% on VSS at SS (run r16)
     - closed
   * - R13
     - The two synchronous clocks were not declared related, so the crossings
       check would report every register transfer between them as
       unsynchronized.
     - medium
     - The specification declares ``clk_core`` and ``clk_cfg`` related.
     - sign-off crossings check: 6 of 6 items in both modes (run r16)
     - closed
   * - R14
     - The specification's cell limit of 96,000, with the ratio of 1.5 that
       the size check allows, passes a synthesized netlist of up to 144,000
       cells, against about 48,000 planned.
     - high
     - None. The limit is a deliberate ceiling, because synthesis settings
       alone move the count by half. The size is met through
       ``REQ_QUEUE_DEPTH``, and the planned count is corrected from the first
       synthesis and reported.
     - run record of the first synthesis at each depth tried
     - closed
   * - R15
     - A younger request could pass an older one of the same set when command
       credits ran out. With ``dac_ready`` low, ``RD_SHARED`` of X (A) waits
       for a command credit, and a later ``MAKE_INVALID`` of X (B), which needs
       none, issues first, so A misses a line that it should have hit.
     - high
     - A request is not eligible while any older request-queue entry holds
       the same set, whatever that entry waits for.
     - ``+test=order``, order property of the pipeline model
     - closed
   * - R16
     - An asynchronous reset assertion reached running flops and neighbours
       inside their setup window. When ``rst_core_n`` falls just before a
       ``clk_cfg`` edge, an AXI4-Lite write being accepted is lost.
     - high
     - Two-flop synchronizers without asynchronous clear, so the reset asserts
       and releases on clock edges. The core reset is registered into
       ``clk_cfg`` before the configuration side uses it.
     - ``+test=reset_core``, ``+test=reset_cfg``, sign-off crossings check
       (both reset crossings, run r16)
     - closed
   * - R17
     - A steady stream of victims rotating over the four banks keeps the
       victim queue above three quarters, so it wins every grant and an
       eligible request waits without bound.
     - medium
     - After three consecutive victim grants with a request eligible, the
       request is granted.
     - ``+test=fairness``
     - closed
   * - R18
     - There was no allowance for skew between the ``clk_core`` and
       ``clk_cfg`` pins on paths that cross between them. 300 ps of chip clock
       path at 5% OCV gives 30 ps of pin skew, which breaks hold on a crossing
       path by 22 ps.
     - high
     - The constraints add 20 ps of pin skew to the setup and hold
       uncertainty of crossing paths in both directions, and the chip must keep the pin skew
       within 20 ps (Integration notes, section Clocks).
     - sign-off timing of both modes. In run r16 the counter reads from
       ``clk_core`` into ``u_cfg.r_data_q`` have +5.4 ps of hold at FF with
       the 20 ps included
     - closed
   * - R19
     - The sign-off constraints held ``scan_en`` by case analysis in both
       modes, at 0 in functional operation and at 1 in shift. Its fan-out to
       11,820 scan flop enables, 92 clock gate test enables and 20 macro chip
       enables was then timed in no mode, so a late ``scan_en`` edge at the
       start or end of shift would go unseen.
     - medium
     - The shift constraints leave ``scan_en`` free at the scan ports' 3.0 ns
       budget, so its edges, and the functional paths through the scan
       multiplexers, are timed at 100 MHz.
     - sign-off sdc, constrained and slack checks in shift mode. On run r08's
       database, whose route was incomplete, the worst ``scan_en`` endpoint
       had +4.24 ns setup at SS and +3.4 ps hold at FF. In run r16 every
       shift-mode endpoint passes, worst setup +1.199 ns at SS and worst
       hold +5.1 ps at FF
     - closed
   * - R20
     - The plan said that via stacks join M6 to M8, but M6 and M8 both run east
       to west and never cross, and the flow draws M7 straps to join them. The
       strap pitches were the kit's defaults, not derived.
     - low
     - The plan tables the grid by layer, with the M7 straps, and derives the
       pitches from a drop trial: thinning M5 and M6 to 10.8 um would take
       the drop over 3%, and thinning M6 and M7 would halve the margin for
       tracks that signals hardly use.
     - Plan of llc_tag, section Layers and power grid; sign-off ir and grid
       checks (run r16: 0.94% and 0.92%, grid 7 of 7 items)
     - closed
   * - R21
     - The path of ``check_floorplan`` that finds a routed wire inside the
       northeast keep-out had never been seen to fail, so a fault in it
       would pass a layout with wires in the keep-out.
     - medium
     - A case adds a 10 um M5 wire to the routed net of ``dac_data[23]``
       inside the keep-out. On run r08's routed database the check fails with
       ``keepout: dac_data[23] wire on M5`` and passes on the database as
       routed.
     - ``make check-floorplan-routed-fails``, in ``make signoff``
     - closed
   * - R22
     - Mutant draws other than the default left survivors that no bench run
       saw (the draw of seed 2 caught 24 of 30, under the 85% bar): a victim
       waiting on an unrelated request-queue entry, a victim's wait mask
       ignoring the entry's valid bit, a request entry checking another
       bank's slot, and the victim search of a forwarded replacement word.
     - medium
     - The order run loads every request entry and victim slot and checks
       grant alternation, victim-first order at one edge, and issue one cycle
       after acceptance beside a blocked bank. The replace run checks every
       way at the largest values 1 to 3, read and forwarded. The survivors
       left rewrite unchanged macro rows, set the value of an invalid way or
       choose between duplicate tag matches that cannot occur, so no port
       sees them. One moved the first ``arready`` after a reset one cycle
       earlier. The interface specification now fixes that edge, and the
       configuration reset run checks it (seed 3 then caught 30 of 30,
       control 20 of 20).
     - sign-off mutants check at the default seed and seeds 2, 3 and 4:
       29, 26, 30 and 29 of 30 caught, control 19, 19, 19 and 18 of 20
     - closed

Release 1.2
-----------

The change of release 1.2 (Plan of llc_tag, section Release 1.2), in which a
dirty victim is never bypassed and which is made as a metal-only ECO on
release 1.1's final database, was reviewed in the same way. Each row was
closed by run r25, whose ECO sign-off run and own checks passed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - E1
     - Gating the bypass permission with the victim's dirty flag puts a gate,
       and the detour to a spare, on a late path. The permission runs from
       one flop in the band to all four banks, and on through the insert and
       target logic to the tag macros' enables and write data. A metal-only
       change cannot resize or move a cell to win the delay back.
     - high
     - Planned: the dirty term joins each bank's bypass condition where its
       inputs are early and local to the bank. Release 1.1's netlist has no
       such point (the permission enters each bank at 36 to 40 gate inputs),
       so each bank's branches of the permission tree are gated at their
       branch point with the bank's ``u_dirty_q``, one gate on the path, and
       the slack is measured before and after (Plan of llc_tag, section
       Patch point).
     - ECO timing record: the paths from the permission to each bank's macro
       pins, before and after the change
     - closed, run r25
   * - E2
     - With only the synthesized netlist changed, the ECO's configuration
       would name release 1.1's design file. The RTL check would compare the
       ECO's netlist with release 1.1's Verilog, and the bench, coverage,
       mutants and gate-level runs would run release 1.1's bench, which
       expects dirty victims to be bypassed.
     - high
     - The ECO's configuration has its own design file, which names the
       patched RTL, reference model and bench.
     - ECO sign-off run
     - closed, run r25
   * - E3
     - The bench needs dirty bypasses in three places: the floor of five
       dirty bypasses in ``+test=backpressure``, the ordering case in which a
       miss response is held behind a ``BYPASS``, and tracker cases of
       ``+test=bypass`` armed by dirty victims. On release 1.2 each of them
       fails or no longer tests its rule.
     - medium
     - The bench patch changes those cases with the function and keeps a
       memory-write ordering case, in which the response is held behind an
       ``EVICT_FILL``.
     - patched bench on the RTL and on both netlists
     - closed, run r25
   * - E4
     - ``make check-spares`` reports every spare whose output drives a net,
       so it fails on any ECO database, a correct one included.
     - medium
     - The check reads the change's list of used spares, requires exactly
       those to be connected, and still passes on release 1.1's database.
     - ``make check-spares`` on both databases
     - closed, run r25
   * - E5
     - The frozen check compares the ECO's database with a rebuild of
       release 1.1 made in the same run. A rebuild that differs from the
       signed database would pass it, yet the ECO would not fit release
       1.1's wafers.
     - high
     - A digest of release 1.1's base layers, taken from the signing
       database and committed, is checked by the ECO stage before any change.
     - the digest check, seen to fail on a database with one cell moved
     - closed, run r25

Release 1.3
-----------

The plan of release 1.3 (Plan of llc_tag, section Release 1.3) was reviewed
in the same way. It is an all-layer revision that carries release 1.2's
function in its RTL and gates the clock of every macro, to bring the power at
the workload from 116.9 mW to at most 99 mW, with every other target held at
800 MHz and the bench and reference model locked. The enables were found
sound. Every macro chip enable is built from early terms (the initialization
sweep, the read slot and the write slot), which cover parity repair, the
merge, forwarding and same-set ordering, and the reset term of the gates
(R6) keeps a reset in mid-traffic safe.

Rows S2 and S4 come from the review of an earlier plan for release 1.3,
which closed one layout at 900 MHz as well as 800 MHz. That grade was set
aside because at 1.111 ns about 3,900 of release 1.1's 26,347 endpoints
would fail, in classes that already sit within 25 ps of zero at 800 MHz, and
the U loop would miss by about 31 ps with no stage to spare in the 6-cycle
bound. S2 and S4 hold for any all-layer revision and were taken into the
present plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - P1
     - Each gated macro's clock must land within a few ps of release 1.1's
       arrival. The U-stage write data into the tag macros had +4.0 ps of
       setup at SS, and hold at FF on the macro inputs went from -4.2 to
       +5.2 ps only when the clock buffers ahead of bank 2's replacement
       macro were swapped (run r23). An ``ICGx1`` on a macro's clock pin
       gives an edge far over the 60 ps clock-pin limit, and the clock stage
       only delays branches that arrive early, so a gate hung on a leaf
       clocks its macro late. Hold at FF then fails across the macro
       inputs, and the write-data pins cannot take hold buffers on a path
       with 4 ps of setup. The plan as first written named the bypass
       permission (+89.9 ps in release 1.1) as the tight class, not the U
       write data.
     - high
     - Each macro gate is sized for its pin (``ICGx8DC``), placed beside
       it and fed from the tree two levels above the leaf that clocked the
       macro in release 1.1, then delayed and trimmed in flavour so that
       the macro's clock lands on that leaf's arrival. One level above
       proved too late (run r27). After the clock stage, before routing,
       each macro's arrival, the setup of the U class into ``wd_in``,
       ``we_in`` and ``ce_in`` at SS, and hold at the macro inputs at FF
       are reported for each bank (Plan of llc_tag, section Clock trees).
       Against release 1.1's own tree, which stood on another placement,
       the arrivals differ by up to 33 ps macro by macro.
     - ``make macro-clock-cts`` (run r29: 18 of 20 macros within 5 ps of
       their reference at SS, worst U +1.7 ps before global route), and
       the sign-off slack (run r29: setup +0.2 ps, hold +5.0 ps at FF)
     - closed, run r29
   * - P2
     - Release 1.3's bench and reference model, which check release 1.2's
       function, are locked. The commits of releases 1.1 and 1.2 carry
       release 1.1's bench at the same path, so a rebuild of either beside
       the present lock fails the ``lock`` check, and the README's recipe
       for rebuilding a release ends in SIGNOFF FAIL.
     - medium
     - None in the design. The README and the integration notes state that
       such a rebuild fails ``lock`` on those files and that every other
       check is as runs r23 and r25 signed it.
     - README, section Releases
     - closed
   * - S2
     - A failing bench item is listed in ``tb/pending`` and a missed target
       of the sign-off configuration in ``signoff/pending``. With both files
       present the sign-off command refuses to run ("two lists of open
       items"), which is the ordinary state while a revision closes.
     - medium
     - One list. With the bench locked, every open item, goals and slack
       included, stands in ``tb/pending``, whose locked row ``*`` admits
       any item, and no ``signoff/pending`` is written.
     - every sign-off run, with one list of open items (``tb/pending``) and
       no ``signoff/pending`` beside it (runs r28 and r29)
     - closed, run r29
   * - S4
     - The outline is frozen, and the floorplan check fails when the
       synthesized cells and the macros are more than half a point from 53%
       of the core. Release 1.1's synthesis leaves about 306 um2 (4%) of
       cell area below that bound, and the macro gates, their enables and
       any logic duplicated for speed add to it.
     - medium
     - Starting utilization stays within half a point of 53% in the frozen
       outline, so the synthesized cells have a budget of about 7,893 um2
       (0.535 x 62,006.9 - 25,280.6), checked at the first synthesis.
     - floorplan check on the first synthesis (run r27: 7,564.3 um2 of
       cells, 52.97% at the floorplan), and in CI
     - closed, run r27

Lesser points taken into the plan: the power check takes the whole workload
run, with the initialization sweep in which every macro is clocked (about
1 mW), and power is judged only on the final netlist, so each bank's macro
clock duty is estimated from the workload's activity before the long runs.
The write data and the write-slot address are launched by U-stage
registers, not by T.

Review of the release 1.4 change
--------------------------------

The change of release 1.4 (the AXI4-Lite port answers every access that it
has accepted through a core reset alone, the macros' setup and hold checks
take the 10% derate of their typical view, and the reset waivers give the
synchronizer's real behaviour) was given with the requirements, the plan and
the interface specification to one reviewer, who worked the reset cases edge
by edge and in a short simulation of ``llc_cfg`` and ``llc_counters``.

====  ====================================================  ========  ====================================================  ========================
#     finding                                               severity  fix or reason for none                                covered by
====  ====================================================  ========  ====================================================  ========================
V1    The readies follow the core reset at the next         medium    No change to the design. The port sees the core       ``+test=reset_core``,
      ``clk_cfg`` edge, so a write to ``SELECTOR``                    reset through one ``clk_cfg`` register by design,     offsets at the closing
      accepted at the ``clk_cfg`` edge after the internal             and such a write is answered as the specification     edge
      core reset rises is answered ``OKAY`` and lost.                 states. Interface of llc_tag, section Resets, now
                                                                      gives the readies' edge in its table and the lost
                                                                      write in its text.
V2    ``ID`` still reads 0x4C54_0102, so software cannot    medium    Not changed in this layout. Interface of llc_tag,     ``+test=axi`` (``ID``)
      tell release 1.4 from 1.3, and section Earlier                  section Earlier releases, says that the register
      releases said that only a taken address was lost,               does not tell them apart, and names both halves.
      where a taken data half was lost too.
V3    The 5 ps check derate comes off the U class into the  medium    The layout of release 1.4 is made with the derated    run r30,
      macros and off hold at the macro inputs, which had              checks, and both classes are reported per bank.       ``make macro-clock``
      +10.3 and +5.1 ps in release 1.3, and no timing run
      covered it.
V4    "A write that would act while the core reset is high  low       Wording: the write is lost when it would act after    not covered by a test
      is lost" is ambiguous at the edge where the reset               the edge at which the internal reset rises, up to
      rises, and an asynchronous input can take a third               the edge at which it falls, and the synchronizer's
      edge through the synchronizer.                                  third edge is named.
====  ====================================================  ========  ====================================================  ========================

Checked and found sound: responses held through a core reset and taken once,
reopening at both ``clk_cfg`` phases, split writes completing after the
reset, a ``CONTROL`` write at the closing edge kept, a configuration reset
alone and overlapping resets, the write to the core applied exactly once,
``STATUS[0]`` at both ends of initialization, and the check derates in both
modes.
