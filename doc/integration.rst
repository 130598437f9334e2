Integration notes
=================

``llc_tag`` is the tag and replacement pipeline of one slice of the
last-level cache, a 1 MB, 16-way, non-inclusive slice. It is delivered as a
flat hard block in ASAP7, with about 48,000 cells and 20 SRAM macros (16
``fakeram_256x128`` and 4 ``fakeram_256x64``), running at 800 MHz. It sits with
the mesh stop to the south, the data-array partition directly above it to the
north, the core tile to the west and its AXI4-Lite configuration port to the
east. Its
ports, bit maps, registers and ordering rules are specified in Interface of
llc_tag.

The outline is a rectangle 1.25 times as tall as it is wide, frozen at RTL
freeze: the die is 224.910 x 280.530 um around a core of 222.750 x
278.370 um (Plan of llc_tag, section Outline). The LEF abstract gives the
same size.

Views
-----

Every view is built by ``make handoff`` from a clean checkout, from the one
routed database, and is written to ``build/llc_tag/handoff/``. None is kept in
the repository. Each Liberty model is written in a run of its own, with only
its corner loaded, from the parasitics that the final stage extracts.

=================  ==========================================================
view               contents
=================  ==========================================================
GDS                the routed layout. The kit has no layout for the fakeram
                   macros, so they appear as empty cells of their own names,
                   to be replaced by the chip's SRAMs.
LEF abstract       the outline, pin shapes and layers, supply pins on M9, and
                   obstructions on M1 to M9 around the pins, with the
                   northeast keep-out left free on M1 to M7
Liberty            a timing model of the block at SS, TT and FF in functional
                   mode, with the clock insertion delays of both clocks
netlist            the final Verilog netlist, with scan chains, clock trees and
                   repair cells
SPEF               parasitics extracted from the routed layout with the kit's
                   typical rules
SDC                one file for each mode, ``func`` and ``shift``
=================  ==========================================================

``make handoff-check`` checks the views that ``make handoff`` wrote, and
shows each check failing once on an edited copy. The LEF abstract is read
back on the kit's technology LEF, and its size, the edge and layer of every
signal pin and the supply pins on M9 are compared with the floorplan, with no
pin or obstruction in the northeast keep-out on M1 to M7. Each Liberty model
is read by OpenSTA in a wrapper, and its setup, hold and clock-to-output
figures at 22 ports on the four edges must agree within 3 ps with the same
figures timed on the final database at that corner, with every input ideal as
in the model. On run r16's database they agree within 0.01 ps on setup and
hold and 2.3 ps on clock-to-output at every corner. A model written with the
driving cell on the clock pins, as the 1.0 views were, must fail the check,
and on run r16's database it misses by 81 to 87 ps on the ``clk_core``
figures and 26 to 27 ps on the ``clk_cfg`` figures at SS. The SDC of each
mode is read by OpenSTA against the final netlist, and any warning fails. The
final netlist is simulated by the gate-level bench of the sign-off run.
The views of release 1.1, written from run r23's database, passed the check
at SS, TT and FF. With a buffer at each clock pin the driving cell matters
far less there, and the model with the driving cell on the clock pins missed
by 7.6 to 9.6 ps on every figure of both clocks at SS, so the check still
fails it.

The views of release 1.4, written from run r31's database, pass the check
at SS, TT and FF. Every output port is driven from a buffer at most 15 um
from its pin (Plan of llc_tag, section Pins), and the largest clock-to-output
difference is 0.74 ps, at ``rsp_data[0]`` at SS.

The Liberty models are written with every input ideal, the clock pins
included. The ``BUFx2_ASAP7_75t_R`` that the functional constraints put on
each input as its driving cell is removed, and the input transition is zero.
OpenROAD's model writer counts an input's driving cell into the arcs of that
input, and a clock pin's into the clock insertion delay and so into every arc
of that clock. A chip that times its own drivers into the pins would count
that delay twice.

The 1.0 views were written with the driving cell on every input. Both bases
were written from run r16's database and compared arc by arc with
``scripts/compare_liberty.py``, given the 1.0 view and then the new view of
a corner. It prints the smallest and largest difference over the entries of
every table. The ranges over each group of ports, the new view less the 1.0
view, are:

=========================  =========  ===============  ===============  ===============
ports                      arc        SS (ps)          TT (ps)          FF (ps)
=========================  =========  ===============  ===============  ===============
``clk_core``               insertion  -85.7 to -64.1   -45.0 to -38.6   -26.5 to -24.9
``clk_cfg``                insertion  -27.5 to -21.7   -16.6 to -14.3   -11.0 to -10.2
``req_``, ``rsp_``         setup      -29.4 to +75.6   -15.0 to +40.3   -6.7 to +23.8
``req_``, ``rsp_``         hold       -78.6 to +26.6   -42.0 to +13.4   -24.9 to +6.0
``req_``, ``rsp_``         delay      -87.2 to -82.8   -45.0 to -44.9   -27.1 to -25.1
``dac_``                   setup      +45.6 to +54.6   +22.8 to +24.4   +13.0
``dac_``                   hold       -56.7 to -52.3   -25.5 to -23.9   -11.9 to -11.8
``dac_``                   delay      -87.2 to -82.8   -45.0 to -44.9   -27.1 to -25.1
``vic_``                   setup      +54.0 to +80.5   +27.5 to +40.8   +15.8 to +24.1
``vic_``                   hold       -82.8 to -57.3   -42.2 to -29.4   -25.0 to -16.9
``vic_``                   delay      -87.2            -44.9            -25.1
``cfg_``                   setup      +14.2 to +21.0   +8.5 to +12.4    +5.7 to +8.1
``cfg_``                   hold       -23.4 to -16.3   -13.8 to -9.7    -8.9 to -6.4
``cfg_``                   delay      -27.5 to -27.4   -16.6            -11.1 to -11.0
``scan_``, chains 0 to 14  setup      +73.8 to +80.4   +39.4 to +40.7   +21.5 to +24.1
``scan_``, chains 0 to 14  hold       -83.0 to -77.3   -42.0 to -41.2   -25.0 to -22.6
``scan_``, chains 0 to 14  delay      -87.2 to -82.8   -45.0 to -44.9   -27.1 to -25.1
``scan_``, chain 15        setup      +18.9 to +20.7   +11.2 to +12.1   +7.3 to +7.7
``scan_``, chain 15        hold       -23.3 to -22.0   -13.7 to -13.0   -8.9 to -8.5
``scan_``, chain 15        delay      -27.4            -16.6            -11.0
``rst_core_n``             setup      +76.0 to +77.2   +37.9 to +38.6   +20.7
``rst_cfg_n``              setup      +20.2 to +20.8   +12.1 to +12.3   +8.0
=========================  =========  ===============  ===============  ===============

Without its driving cell, a clock reaches the registers earlier, so the setup
arcs of its ports grow and their hold and clock-to-output arcs shrink by about
the same amount. The output transition tables are unchanged. At a data input
the delay of the removed cell, 2 to 66 ps at SS, also comes off the setup arc
and is added to the hold arc, which outweighs the change of the clock on some
``req_data`` bits.

The setup and hold arcs are single values with no input transition index.
They contain the block's own wire from the pin to its first cell, timed from
a sharp edge, so a slower edge at a pin makes the block's input paths longer
than the model. With a ``BUFx2_ASAP7_75t_R`` edge at every data input the
paths at SS are 2.5 to 44 ps longer (run r16), the most on the ``req_data``
bits whose port nets carry a hold buffer. The model's setup arcs are
optimistic by that much, while its hold arcs err on the safe side, and the
chip must add the figure for the edges that it drives.

The Liberty models are written without the 5% on-chip variation derates and
the clock uncertainty of the block's constraints, so the chip must apply its
own. At the 22 ports that the check times, the derated figures exceed the
model's by up to 49 ps on setup, 37 ps on hold and 44 ps on clock-to-output
at SS (run r16). Each output has one clock-to-output arc, the late one, so
hold at the block's outputs cannot be timed from the model. The netlist holds
fillers, decaps and tap cells, which have no timing view and need empty
modules in a timing run.

The macros have only a typical timing view, which is used at every corner
with a 10% derate on its delays and on its setup and hold checks. Timing
through a macro in the Liberty model, and every power figure, rests on it and
is an estimate.

Clocks
------

=============  =========  ==========  =====================================
pin            frequency  edge        in shift mode
=============  =========  ==========  =====================================
``clk_core``   800 MHz    south       100 MHz
``clk_cfg``    400 MHz    east        100 MHz
=============  =========  ==========  =====================================

Both clocks must come from the same source. Every rising edge of ``clk_cfg``
must be aligned with every other rising edge of ``clk_core``. Which of the two
``clk_core`` edges is paired does not matter, because the block finds the
phase of ``clk_cfg`` itself.

The skew between the two clock pins must be at most 20 ps, at every corner,
and the chip must check it at the pins. Every transfer between the two clocks
is an ordinary synchronous path, timed with 20 ps added to its setup and hold
uncertainty in both directions for this skew. A larger skew can break hold on
those paths, and nothing inside the block can recover it. With 5% on-chip
variation the limit is met when the unshared parts of the two chip clock paths
hold no more than about 200 ps of insertion delay (0.05 x 200 ps on each side,
20 ps in all). A 300 ps unshared path gives 30 ps and does not meet it.

Inside the block each clock pin drives one ``BUFx12_ASAP7_75t_L`` next to it,
so both pins carry a small load (1.3 fF on ``clk_core`` at FF),
and the ``clk_cfg`` tree is delayed to the insertion delay of the
``clk_core`` tree. The two pins therefore see about the same insertion delay,
whatever cell drives them. The Liberty models give both. On release 1.1's
extracted layout (run r23), from ideal clock pins to the register clock pins:

=============  ===================  ===================
clock          insertion at SS      insertion at FF
=============  ===================  ===================
``clk_core``   384 to 510 ps        242 to 315 ps
``clk_cfg``    453 to 464 ps        266 to 275 ps
=============  ===================  ===================

Release 1.0 had no buffer at its clock pins. Its ``clk_core`` pin drove the
trunk wire (23.7 fF), so the block was balanced only for the constraints'
``BUFx2`` on both pins. From ideal pins, hold from ``clk_core`` into
``clk_cfg`` read -8.2 ps at FF on the 1.0 database, where it read +5.4 ps
with the ``BUFx2`` (run r17). In release 1.1 the same paths read +26.0 and
+25.0 ps, with the 20 ps pin-skew allowance included in both.

The port budgets assume that the registers at the ports see little skew.
In run r23 the spread of ``clk_core`` at its 6,869 port registers was
61.1 ps at SS, 44.8 ps at TT and 35.5 ps at FF, against 62.5 ps allowed, and
that of ``clk_cfg`` at its 148 port registers at most 5.7 ps.

Resets
------

``rst_core_n`` (south) and ``rst_cfg_n`` (east) are asynchronous, active-low
inputs. Each is synchronized inside the block in its own clock domain by two
flip-flops without asynchronous clear, so the internal reset rises and falls at
the second rising edge of that clock after the input changes. The inputs need
no timing relation to the clocks.

A reset must be held low for at least four cycles of its own clock, with the
clock running. Until the second clock edge after a reset input goes low, the
block's outputs are not defined, so the chip must ignore them while the block is being
reset at power-up. Either reset may be asserted alone. What each does at every
port is given in Interface of llc_tag, section Resets. After a core reset the
block initializes its memories for 256 cycles before ``req_ready`` and
``vic_ready`` rise.

Port budgets
------------

The budget is the external delay allowed on each side of a port, for inputs
and outputs alike. It is counted from the mean clock arrival at the block's
registers.

=====  ==================================  ============  =========================
edge   ports                               clock         budget, in and out
=====  ==================================  ============  =========================
south  ``req_``, ``rsp_``                  ``clk_core``  500 ps
north  ``dac_``                            ``clk_core``  440 ps
west   ``vic_``                            ``clk_core``  680 ps
east   ``cfg_`` (AXI4-Lite)                ``clk_cfg``   1.1 ns
east   ``scan_``                           shift mode    3.0 ns
=====  ==================================  ============  =========================

The constraints assume that every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 3 fF. Every output comes from a
flip-flop, and every input goes to one, except ``rsp_ready`` and
``dac_ready``, which only advance their FIFOs.

Pin order
---------

Pin order on each edge is given in Interface of llc_tag, section Pin order.
Pins on the south and north edges are on M5 and M7, and pins on the west and
east edges on M4 and M6. The LEF abstract gives every pin's position.

Keep-out
--------

The northeast corner of the block holds a 25 x 25 um keep-out on every layer
up to M7, for the thermal diode and process monitor that the chip places in
every slice. The block puts no cell, pin or wire there on M1 to M7, and the
LEF abstract leaves it free of obstruction on those layers. The corner touches
the north and east edges, so the chip can reach its devices from outside the
block. The block's power mesh on M8 and M9 passes over it.

Supply
------

``VDD`` and ``VSS`` have their pins on M9, on the block's M8 and M9 mesh,
which covers the whole block. The chip connects its bumps over the block to
these pins.

The static IR drop inside the block is at most 3% of the supply on each rail
at SS, 18.9 mV at 0.63 V, at the workload's power. The block takes the whole
3% as the specification gives it. Run r23 measured 0.96% (6.05 mV) on
``VDD`` and 0.92% (5.77 mV) on ``VSS`` at 116.9 mW, which leaves the chip
about 2% of each rail. It is measured with the block fed over its
M9 supply pins, which run the whole height of the block. The chip's own drop,
from the supply down to those pins, adds to it and must be budgeted at the
chip level.

Layout checks
-------------

The sign-off DRC runs the kit's KLayout deck on the GDS in windows, 134 of
the die's 667, and no marker may fall outside the 17 rules that the kit's
stock blocks also break (62,413 markers in 18 such rules in run r23, not
judged). The windows not drawn are not checked. The kit has no LVS deck, so
the sign-off LVS traces the GDS's metal and vias to the cells' pins and
compares the connections with the netlist, and no device is extracted. The
fakeram macros have no layout and are checked as their LEF pins. "DRC clean"
and "LVS clean" in these notes mean exactly these checks.

Scan
----

The block has full scan on three east-edge ports: ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]``. There are 16 chains. Chains 0 to 14
are clocked by ``clk_core`` and chain 15 by ``clk_cfg``, and no chain mixes
the two. Shift runs at 100 MHz on both clocks with ``scan_en`` high, and the
scan ports have 3.0 ns budgets in that mode. ``scan_en`` must be low in
functional operation. While it is high the macros are disabled, so shifting
leaves their contents unchanged. Functional operation after a shift starts
with both resets. Chains 0 to 14 hold 778 or 779 flip-flops each and chain 15
holds 148. The netlist gives their exact order.

Spare cells
-----------

The block carries spare cells for a logic fix made in the metal layers alone.
They stand in groups of 14 cells: two ``NAND2x1``, two ``NOR2x1``, an
``INVx1`` and an ``INVx2``, an ``AOI21x1``, an ``OAI21x1``, an ``XOR2x1``, an
``AO22x1`` (with a spare inverter, the two-to-one mux that the kit lacks), a
``BUFx2`` and a ``BUFx4``, all SLVT, one ``SDFHx1_ASAP7_75t_L`` scan
flip-flop, and a ``TIELOx1_ASAP7_75t_L`` tie cell. Every data input of a group
is on its tie net, every output is open, and the flip-flop's clock pin is on a
``clk_core`` leaf. The spare flip-flops are in no scan chain. The gates, tie
cells and tie nets are marked not to be touched in the database, and a fix
must clear that mark on what it uses.

Instances are named ``spare_REGION_N_KIND`` (``KIND_1`` and ``KIND_2`` where a
group has two) and tie nets ``spare_REGION_N_low``. The region names where the
group was put:

==================  ======  ==========================================
region              groups  where
==================  ======  ==========================================
``req_queue``       8       over the request queue, south middle
``vic_queue``       4       over the victim queue, west
``arbiter``         4       middle of the band
``out``             4       over the response and command FIFOs
``bankB_update``    3 each  beside bank B's replacement macro
``bankB_channel``   2 each  at the band end of bank B's two pin channels
``grid``            50      on a 17 um grid over the rest of the band
                            and the strip above bank 3
==================  ======  ==========================================

In release 1.1 (run r22) that is 90 groups and 1,260 cells, 2.1% of the
59,970 placed cells. In release 1.4 (run r31) the grid holds 49 groups, so
there are 89 groups and 1,246 cells, 2.16% of the 57,740 placed cells. Each group's cells stand within a few um of its tie
cell.

No spare stands in the keep-out or in a pin channel between tag macros. The
placement rules are given in Plan of llc_tag, section Spare cells, and
``make check-spares`` lists the groups by region and kind on the routed
database.

Power
-----

Power is estimated at full rate on the assumed SRAM figures, 3 mW for each
256x128 macro and 2 mW for each 256x64, 56 mW (89 mA at 0.63 V) for the 20
macros. These figures are assumptions, and every total built on them is an
estimate. The fakeram view adds the macros' own pin power, most of it at the
clock pins, which it charges at both edges of every cycle whether or not the
macro is enabled.

The sign-off power analysis runs at SS with the activity of the workload run.
Release 1.1 drew 116.9 mW in run r23, of which the macros drew 102.7 mW, the
assumed figures and the fakeram view's own together. Release 1.3 gates the
clock of every macro. Each of the 20 macros has a clock gate of its own,
beside its clock pin, which passes only the edges in its bank's read slot,
its write slot and the initialization sweep after a core reset. A tag
macro's gate takes the write slot only when the op in stage U can write a
tag. The assumed SRAM figures are full-rate figures and are kept unchanged
with the clocks gated. Release 1.4 draws 91.2 mW in run r31, against the
99 mW that it must not exceed:

==============================  =====================  =====================
group                           release 1.1 (run r23)  release 1.4 (run r31)
==============================  =====================  =====================
macro clock pins                43.2 mW                18.8 mW
other macro pins and leakage    3.5 mW                 3.0 mW
SRAM, assumed                   56.0 mW                56.0 mW
clock tree and clock gates      4.8 mW                 5.1 mW
registers                       5.0 mW                 4.8 mW
logic                           4.4 mW                 3.6 mW
total                           116.9 mW               91.2 mW
==============================  =====================  =====================

The release 1.4 column is ``make power-groups`` on run r31's sign-off run.
Its clock tree row holds the 20 macro gates (0.12 mW). The macro clock pins
follow each bank's duty at the workload, the share of ``clk_core`` edges
that the gate passes, which the power check's activity and ``make
macro-duty`` on the RTL give alike:

======  ===========  ===========
bank    tag macros   replacement
======  ===========  ===========
0       0.425        0.529
1       0.392        0.478
2       0.443        0.542
3       0.407        0.504
======  ===========  ===========

At other traffic the duty scales with the ops per bank: each op clocks its
bank's replacement macro twice and its tag macros once or twice. The cells
draw 13.4 mW in the groups above. Further clock gating of registers was not
tried in this release.

The macro rows draw about 2.1 W/mm2 on the assumed figures, the highest
density in the block, and the block's supply mesh is sized for it.

Release 1.2
-----------

Release 1.2 changed one rule and the version: a dirty L2 victim is never
bypassed, so the block no longer sends ``BYPASS``, and ``ID`` reads
0x4C54_0102 (Interface of llc_tag). A bypassed dirty victim became a memory
write at once, while an insert defers it and can absorb later writes, and the
predictor is meant to skip dead clean blocks. The change was made in metal
alone, on the spare cells of release 1.1, so it fits release 1.1's wafers.
Its figures come from runs r24 and r25 (``runs/r24_release_1_2_eco.rst`` and
``runs/r25_release_1_2_signoff.rst``). The ECO's scripts, list and digest,
and the make targets named below, are at commit 1703764 and are no longer in
the present sources.

The ECO started from release 1.1's final database, checked its base layers
against the digest in ``eco/release_1_1.digest`` (run r23's database, 227,514
instances with their masters, places and orientations, fill included), and
connected ten spares as ``eco/release_1_2.tcl`` lists them. No cell was
added, removed, moved or resized.

==============================  ==============  ======  =======================================
spare                           region          cell    function
==============================  ==============  ======  =======================================
spare_grid_2_mux2               grid            AO22    bank 0 permission AND not dirty
spare_grid_2_nand2_2            grid            NAND2   bank 0 inverted permission
spare_bank1_update_2_mux2       bank1_update    AO22    bank 1 permission AND not dirty
spare_bank1_update_1_nand2_1    bank1_update    NAND2   bank 1 inverted permission
spare_bank2_channel_1_mux2      bank2_channel   AO22    bank 2 permission AND not dirty
spare_grid_43_nand2_2           grid            NAND2   bank 2 inverted permission
spare_bank3_channel_2_mux2      bank3_channel   AO22    bank 3 permission AND not dirty
spare_grid_35_nand2_1           grid            NAND2   bank 3 inverted permission
spare_grid_28_nor2_1            grid            NOR2    read of address 0x000 accepted
spare_grid_19_mux2              grid            AO22    ``r_data_q[1]`` next state OR that read
==============================  ==============  ======  =======================================

Every AO22 kept one input pair on its group's tie, so it acted as a
two-input AND, or as a two-input OR with each pair's inputs joined. After the change
1,250 spares were free: every group kept its flop, inverters, buffers, AOI21,
OAI21 and XOR2, and the spares taken were one NAND2 from bank1_update and
three from the grid, one NOR2 from the grid, and one AO22 each from
bank1_update, bank2_channel, bank3_channel and two grid groups. ``make
check-spares-eco`` printed the table by region and kind.

The ECO routed 40 nets again: the 33 that the change connected differently
(23 existing nets and 10 new ones) and seven neighbours (sign-off's frozen
check counted 39 rerouted). Every other net was held as fixed wiring during
the route and kept its wire exactly, which the DEFs of both releases confirm
net by net. The router does not hold a new wire to corner spacing against a
held one, so the seven neighbours, found by sign-off's routing check in runs
r24 and r25, were named in the change's list and routed with it. Compared
layer by layer (``scripts/compare_masks.py``), the two GDS files differed in
M1 to M7 and V1 to V6 (run r25):

=====  ========  ==========  =====  ========  ==========
layer  polygons  area (um2)  layer  polygons  area (um2)
=====  ========  ==========  =====  ========  ==========
M1     66        0.012       V1     190       0.062
M2     506       4.075       V2     868       0.281
M3     512       8.549       V3     257       0.111
M4     155       5.675       V4     68        0.039
M5     49        9.505       V5     36        0.028
M6     19        7.567       V6     2         0.002
M7     1         0.008
=====  ========  ==========  =====  ========  ==========

V0, V7, M8, V8, M9 and every base layer were unchanged. M1 changed only where
new vias land on the spares' pins. The change reached M5 to M7 because three
of the changed nets are long: the bypass permission runs from its flop on the
east side of the band to bank 0 and bank 2 on the west side, bank 2's branch
runs 100 um north, and bank 2's dirty flag runs about 100 um to its gate. The
router takes such runs on M5 and M6, as release 1.1's own route did. Keeping
the change below M5 would have needed the changed nets limited to M2 to M4,
which was not tried.

Release 1.2 changed every view but the SDC files. ``make views-compare``
built the views of both releases and compared them (run r24):

===============  =========  =============================================================
view             in 1.2     what differed from 1.1
===============  =========  =============================================================
GDS              differs    the metal and via masks above, by construction
netlist          differs    ten spares connected, 33 nets connected differently
SPEF             differs    the changed nets and their neighbours' coupling
LEF abstract     differs    routing obstructions on M1 to M7 only; outline, pins and
                            supply pins are unchanged
Liberty          differs    setup of ``cfg_araddr`` at ``clk_cfg`` up to 42.6 ps longer at
                            SS (30.2 TT, 23.1 FF) and of ``cfg_arvalid`` up to 23.1 ps
                            (14.8, 11.1), through the new ``ID`` gates; every other arc
                            within 4.1 ps
SDC              equal      both modes
===============  =========  =============================================================

The longer AXI4-Lite setup stayed inside its budget (1.1 ns at ``clk_cfg``'s
2.5 ns period, and sign-off passed slack at every corner). No arc was added
or removed.

The paths that the change touched were timed at SS (setup) and FF (hold) on
each release's sign-off parasitics with ``make eco-paths`` (run r25). Each
figure is the worst slack of the group.

===================================  ==========  ==========  ==========  ==========
path group                           SS 1.1      SS 1.2      FF 1.1      FF 1.2
===================================  ==========  ==========  ==========  ==========
bank 0 permission to macro pins      +89.9 ps    +39.8 ps    +126.1 ps   +145.9 ps
bank 1 permission to macro pins      +111.5 ps   +63.9 ps    +109.9 ps   +160.9 ps
bank 2 permission to macro pins      +109.0 ps   +11.8 ps    +168.0 ps   +213.3 ps
bank 3 permission to macro pins      +165.5 ps   +83.0 ps    +120.8 ps   +154.4 ps
bank 0 dirty flag, any endpoint      +615.8 ps   +190.2 ps   +21.4 ps    +40.7 ps
bank 1 dirty flag, any endpoint      +505.3 ps   +194.2 ps   +19.4 ps    +35.6 ps
bank 2 dirty flag, any endpoint      +539.2 ps   +190.8 ps   +19.4 ps    +50.7 ps
bank 3 dirty flag, any endpoint      +683.3 ps   +189.9 ps   +7.3 ps     +25.9 ps
bank 2 update loop (farthest bank)   +199.0 ps   +198.9 ps   +52.4 ps    +52.4 ps
``ID`` read data bit 1               +714.7 ps   +671.3 ps   +32.9 ps    +51.1 ps
===================================  ==========  ==========  ==========  ==========

The gate on each bank's permission cost 48 to 97 ps of setup slack, more
than the gate's own delay, because a spare with unit drive then drove the
branch's buffer or its long wire. Bank 2's AND gate sits 35 um from the two
buffers that it drives, and bank 2 kept the least, +11.8 ps. The dirty flags
reached the macro pins through the permission's tree and kept at least
+189.9 ps. Hold on these paths only improved. Every path was met, so no
repair was needed.

Release 1.3
-----------

Release 1.3 is an all-layer revision. Its RTL carries release 1.2's
function, so a dirty L2 victim is never bypassed and ``ID`` reads
0x4C54_0102 as in release 1.2. The revision gates the clock of each macro to
cut the power at the workload (see Power). The ports, pin order, outline, keep-out and port budgets
are those of releases 1.1 and 1.2. The spare cells are placed by the same
rules (see Spare cells), at places of their own.

Every layer changes, so every view must be taken again. ``make handoff``
writes them to ``build/llc_tag/handoff/``:

==============================  =========================================
view                            files
==============================  =========================================
GDS                             ``llc_tag.gds``
LEF abstract                    ``llc_tag.lef``
Liberty at SS, TT and FF        ``llc_tag_SS.lib``, ``llc_tag_TT.lib``,
                                ``llc_tag_FF.lib``
netlist                         ``llc_tag.v``
SPEF                            ``llc_tag.spef``
SDC of each mode                ``llc_tag_func.sdc``, ``llc_tag_shift.sdc``
==============================  =========================================

The two SDC files are the same as those of releases 1.1 and 1.2, and are
taken with the rest so that the set is complete. Release 1.3 does not fit the wafers of
release 1.1 or 1.2. The figures in these notes that name runs r16 to r25
were measured on releases 1.0 to 1.2.

Rebuilding releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The present sources build release 1.3 alone. Releases 1.1 and 1.2 are
rebuilt from their own commits, in a fresh clone with an empty build folder.
Release 1.1's flow is at commit bc68f9d:

.. code-block:: sh

   git clone REPOSITORY llc_tag_1_1
   cd llc_tag_1_1
   git checkout bc68f9d
   make signoff

Release 1.2 is rebuilt the same way at commit 1703764. Its ``make signoff``
builds release 1.1 to GDS, makes the ECO on that database, runs the sign-off
command on both releases and then the own checks of both.

Note that such a rebuild today fails the sign-off command's ``lock`` check.
The command compares the project's locked files with the lock beside the
checkout. That lock now holds release 1.2's patched testbench
(``tb/llc_tag_tb.sv``) and reference model (``model/llc_ref.sv``), which the
present sources carry, and a ``tb/pending``. At bc68f9d and 1703764 those
paths hold release 1.1's testbench and reference model, and there is no
``tb/pending``, so the lock check fails on those files. Every other check is
as signed in run r23 (release 1.1) and run r25 (release 1.2).

Neither signing run started from an empty build folder. Run r23 signed off
at bc68f9d in run r22's build folder, and run r25 made the ECO at 1703764 in
the same folder. Run r26 rebuilt release 1.1's clock stage at bc68f9d from
an empty build folder and repeated run r22's figures exactly.
