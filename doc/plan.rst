llc_tag plan
============

``llc_tag`` is the tag and replacement pipeline of one 1 MB, 16-way slice of a
non-inclusive last-level cache, built flat in ASAP7 at 800 MHz. It takes core
requests from the mesh stop and L2 victims from the core tile, looks each
operation (op) up in one of four tag banks, keeps the replacement and bypass
state of every set, and gives every op exactly one response and at most one
data-array command. Lines enter the cache only as L2 victims. The tag data
never leaves the block, because each bank compares its own ways.

The design holds about 48,000 cells and 20 SRAM macros. Sixteen
``fakeram_256x128`` macros hold the tags and four ``fakeram_256x64`` macros hold
the replacement words. At most one op issues per cycle, and the response to a
request is at the port six cycles after the request, for every bank.

The function is that of release 1.2, in which a dirty L2 victim is never
bypassed. Release 1.3 builds it from its RTL and gates the clock of every
macro to save power (section Release 1.3). Release 1.4 answers every
AXI4-Lite access that the port has accepted through a core reset alone
(section Resets) and derates the macros' setup and hold checks (section
Stage budgets).

Ports, bit maps, registers and ordering rules are specified in Interface of
llc_tag. This plan gives the implementation that follows from it. Where the two
differ, the interface specification is binding.

Units
-----

Each bank has its own lookup, compare and update logic. The queues, the
arbiter, the predictor state, the outputs and the configuration logic are
central.

.. list-table::
   :header-rows: 1
   :widths: 34 34 10 12

   * - unit
     - modules
     - instances
     - cells
   * - request and L2-victim queues, arbiter, same-set hazard check
     - ``llc_req_queue``, ``llc_vic_queue``, ``llc_arbiter``
     - 1 each
     - 9,000
   * - bank lookup: 16-way compare, parity, capture and merge
     - ``llc_bank`` with ``llc_tag_compare``
     - 4
     - 24,000
   * - victim search, aging and insertion, leader sets, 10-bit selector
     - ``llc_repl_update`` in each bank, ``llc_repl_select`` central
     - 4 + 1
     - 500 with the predictor
   * - bypass predictor with LFSR
     - ``llc_bypass``
     - 1
     -
   * - response and data-array command outputs
     - ``llc_out`` with two ``llc_fifo``
     - 1
     - 2,500
   * - AXI4-Lite configuration and event counters
     - ``llc_cfg`` (``clk_cfg``), ``llc_counters`` (``clk_core``)
     - 1 each
     - 6,000
   * - top and wrappers
     - ``llc_tag``, ``sram_tag``, ``sram_repl``, ``clock_gate``, ``reset_sync``
     -
     - 1,000

The cell counts are estimates at 24 request-queue entries, before scan, clock
tree and repair. They add up to about 43,000 cells with about 7,700
flip-flops. The request queue depth is the parameter ``REQ_QUEUE_DEPTH``, from
16 to 32. It was set once, from the cell counts of the first synthesis, to the
depth that comes nearest to 48,000 cells: 32 entries gave 48,446 cells, 24 gave
42,665 and 16 gave 36,403. The run records keep these counts.

Every SRAM, clock gate and synchronizer is reached through its wrapper.
``sram_tag`` and ``sram_repl`` hold the macro's chip enable off while
``scan_en`` is high. ``clock_gate`` wraps ``ICGx1_ASAP7_75t_R``, which the
flow sizes up where the gate drives a macro's clock pin (section Clock trees).
``reset_sync`` is the two-flop reset synchronizer described under Resets.

Geometry and memories
---------------------

A line is 64 bytes and a physical address 43 bits. The set is ``addr[15:6]``.
Its low two bits select the bank and its high eight bits the macro row, so each
bank holds 256 sets (Interface of llc_tag, section Addresses and geometry).

=====================  ========  =====  ==============  ============================================
macro                  per bank  total  size (um)       one row holds
=====================  ========  =====  ==============  ============================================
``fakeram_256x128``    4         16     16.72 x 84      ways 4m to 4m+3 of one set in tag macro m
``fakeram_256x64``     1         4      16.72 x 42      the replacement word of one set
=====================  ========  =====  ==============  ============================================

A tag entry is 32 bits.

=========  ==============================================================
bits       field
=========  ==============================================================
``26:0``   tag, ``addr[42:16]``
``29:27``  state ``{shared, dirty, valid}``
``31:30``  parity, as defined in Interface of llc_tag, section Parity
=========  ==============================================================

Way w of a set is in tag macro w/4 of its bank (integer division), at bits
32(w mod 4)+31 down to 32(w mod 4) of the row. The two macros of a
face-to-face pair hold eight consecutive ways (0 to 7, or 8 to 15), so the
compare logic in each channel handles eight ways.

The replacement word is 64 bits.

=========  ==============================================================
bits       field
=========  ==============================================================
``31:0``   re-reference values of ways 0 to 15, two bits each, way w at
           bits 2w+1 down to 2w
``47:32``  tracker competitor tag, tag bits 15:0 of the bypassed victim
``51:48``  tracker competitor way
``52``     tracker status ``armed``
``53``     tracker status ``kept``
``63:54``  zero
=========  ==============================================================

The macros have no write mask, and their read data is defined only in the
cycle after a read. Every op therefore captures its set's four tag rows and its
replacement word in flip-flops at R, and every write is a whole row merged
from that capture. Only the macros whose row changes are written, and each
macro is clocked only in the slots in which its bank can use it (section
Macro clocks).

Pipeline
--------

The request is on the port in cycle 0. Each stage ends at the clock edge given
in the table.

=====  ====  ============================  ====================================================
stage  edge  place                         work
=====  ====  ============================  ====================================================
Q      E1    band, south middle for        The op is written into a free queue entry, with its
             requests, west for victims    wait-for masks.
A      E2    band, middle                  The oldest eligible op is chosen, its credits are
                                           taken, and it is loaded into the issue register.
T      E3    middle to the bank            The op travels to its bank. The bank's five macros
                                           capture the read address.
R      E4    bank channels                 The 16 ways are compared and checked for parity.
                                           The tag rows and the replacement word are captured.
U      E5    band, beside the bank's       The replacement word is updated, a victim chosen,
             replacement macro             the bypass drawn and the tracker updated. The merged
                                           rows are written to the macros and the bank result
                                           register is loaded.
O      E6    bank to the edges             The response and the command are formatted into the
                                           response and command FIFOs, whose head registers
                                           drive the ports.
=====  ====  ============================  ====================================================

The response is valid in cycle 6, which meets the 6-cycle bound with no stage
to spare. T is a whole cycle of transport, and O a whole cycle from the bank
to the edges, so the farthest bank costs no extra stage. Only the op's hit way,
state and victim data leave a bank.

Bank slots
~~~~~~~~~~

An op issued at edge k reads its bank at k+1 and writes it at k+3. Every op
reserves that write slot, whether or not it writes, so a bank that took an op
at k takes none at k+2. No op stalls after issue.

Same-set rule
~~~~~~~~~~~~~

Tag writers are the ops whose opcode can change an entry: ``RD_UNIQUE``,
``CLEAN_INVALID``, ``MAKE_INVALID`` and every L2 victim (Interface of llc_tag,
section Requests). No op, a shared read included, issues at k+1 after a tag
writer to the same set issued at k, because it would read the row at k+2,
before the write at k+3. At k+2 the bank is blocked by its slot, so the next
op to that set reads the written row at k+4 or later.

Arrival order and wait-for masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ops to one set issue in the order in which they arrived, across both queues. A
request and a victim that arrive at the same edge count the victim as older.
The order is kept by masks that each entry records when it is written:

* A request records which valid victim-queue entries, and a victim arriving at
  the same edge, hold its set.
* A victim records which valid request-queue entries hold its set.
* A request also records which older request-queue entries hold its set. A
  request is not eligible while any of them is still queued, whatever that
  entry waits for. Oldest-eligible-first alone is not enough, because an older
  entry can wait for a command credit that a younger one does not need.

A mask bit clears when the entry it names issues. Victims issue strictly in
arrival order. Every wait points to an older op, so the waits cannot form a
cycle.

An op is eligible in A when its entry is valid (for a victim, the head of its
queue), all its mask bits are clear, its bank is not blocked by a slot, no tag writer to the same set issued in
the previous cycle, and its credits are free.

Forwarding
~~~~~~~~~~

The only op that can read a stale replacement word is one issued at k+1 to the
set of a non-writer issued at k. A set-equality bit is computed at issue and
travels with the op. In U the op then takes the replacement word from the
previous op's U result register instead of its own capture. Both updates are
computed in parallel and the set-equality bit selects between them last, so
the loop from the U result register through the update and back closes in one
cycle at the slow corner.

A non-writer can still write tags, because it repairs any way that fails
parity. With the word, the next op therefore receives a 16-bit mask of the
ways that the previous op invalidated. It treats those ways as invalid
whatever its own parity check setting, writes them invalid in its own merge,
and does not count them again.

Credits
~~~~~~~

The arbiter issues an op only while the response FIFO has a free credit and,
if the op's opcode can send a command, while the command FIFO has one. Every
op but ``MAKE_INVALID``, ``LOOKUP`` and the reserved opcodes can send a
command, victims included. A credit is taken at issue and returned when the
FIFO word leaves the port. Both FIFOs hold 8 words.

Arbitration
~~~~~~~~~~~

The request queue offers its oldest eligible entry and the victim queue its
head, if eligible. When only one offers, it is granted. When both offer:

* While the victim queue holds more than 12 of its 16 entries, the victim is
  granted.
* Otherwise the grant alternates. The queue that was not granted last is
  granted.
* Victim grants made while a request is eligible are counted until a request
  is granted. When the count reaches three, an eligible request is granted
  ahead of the victim even while the victim queue is over three quarters
  full.

Global state order
~~~~~~~~~~~~~~~~~~

The selector, the bypass exponent and the LFSR are read and updated in U.
Exactly one op is in U in any cycle, so these change in issue order, and the
reference model applies ops one at a time in that order. An AXI4-Lite write to
one of them wins over an update by an op at the same edge.

Replacement and bypass
----------------------

Replacement is two-bit re-reference interval prediction with set dueling
between static and bimodal insertion, after "RETROSPECTIVE: High Performance
Cache Replacement Using Re-Reference Interval Prediction (RRIP)", sections
II.B to II.D. The bypass predictor follows "Cache Replacement Using
Re-reference Interval Prediction with Adaptive Bypassing (RRIPAB)", section
Adaptive Bypassing. Set dueling runs on leader sets in the cache itself, so
there is no auxiliary tag directory. The rules, limits and reset values are
given in Interface of llc_tag, sections Replacement and Bypass.

``llc_repl_update`` does the per-op work in U for its bank. It sets a hit
way's value to 0, finds the victim (the lowest invalid way, else the lowest way
holding the largest value), ages the set, applies the insertion value, checks
and updates the tracker, and merges the new entry into the captured row. Leader
sets are decoded from the set index. ``llc_repl_select`` holds the selector and
gives the op in U its insertion policy. ``llc_bypass`` holds the exponent and
the LFSR and gives the op in U its two draws, from disjoint LFSR fields. The
op returns its events (leader miss, effective or ineffective bypass, draw used)
at the edge that ends U.

Initialization
--------------

After each core reset a sequencer in ``llc_arbiter`` writes every row of every
macro, one row per cycle in all banks at once, for 256 cycles. Tag rows are
written as zero, which is invalid with good parity. Replacement words are
written as ``64'h0000_0000_FFFF_FFFF``, every value 3 with the tracker cleared.
``req_ready`` and ``vic_ready`` stay low until the sweep ends, and
``STATUS[0]`` then reads 1.

Clocks
------

``clk_core`` runs at 800 MHz (1.25 ns) and ``clk_cfg`` at 400 MHz (2.5 ns).
Both come from one source, and every rising edge of ``clk_cfg`` is aligned with
every other rising edge of ``clk_core``. The two are timed together as related
clocks, with no clock groups, and every transfer between them is an ordinary
synchronous path. Setup uncertainty is 38 ps and hold uncertainty 8 ps. On
paths that cross between the two clocks, in both directions, the constraints
add 20 ps to both, which is the skew allowed between the two clock pins
(Integration notes, section Clocks).

A ``clk_core`` edge that coincides with a ``clk_cfg`` edge is called a shared
edge here. A signal launched by ``clk_cfg`` is seen at two ``clk_core`` edges,
and a one-cycle ``clk_core`` pulse can fall between two ``clk_cfg`` edges. Both
cases are handled by the phase of ``clk_cfg``, which the core derives as
follows:

* A toggle flip-flop in ``clk_cfg`` inverts at every ``clk_cfg`` edge. A
  flip-flop in ``clk_core`` samples it at every ``clk_core`` edge. The two
  differ during the ``clk_core`` cycle that begins at a shared edge.
* A command from ``clk_cfg`` (a register write, a parity injection, a seed
  load) acts at the ``clk_core`` edge that ends that cycle, 1.25 ns after the
  ``clk_cfg`` edge at which the write was accepted. It acts exactly once.
* A value or event from ``clk_core`` is held until the next shared edge has
  sampled it, so a ``clk_cfg`` edge sees it exactly once.

The toggle is reset by the configuration reset. While it is held, the core
sees no phase and acts on no command, which is harmless because the AXI4-Lite
port accepts nothing then.

Macro clocks
~~~~~~~~~~~~

Each of the 20 macros has a clock gate of its own in its bank's
``llc_bank`` (``u_gate_macro`` for each tag macro, ``u_gate_repl`` for the
replacement macro). The fakeram view charges 1.345 pJ on every rising and
every falling edge of the clock pin, for both macro sizes and whatever the
chip and write enables do, so an ungated macro draws about 2.15 mW at
800 MHz. A gate therefore passes only the edges at which its bank can use
the macro.

==============  ======================  ===============================================
slot            edge                    term
==============  ======================  ===============================================
read            k+1, for an op issued   ``issue_valid``, the issue register holds an op
                at k                    for the bank
write           k+3                     ``u_valid_q``, the op in U
initialization  every edge of the       ``init_write``, after each core reset
                sweep
==============  ======================  ===============================================

The replacement macro's gate opens in all three slots. A tag macro's gate
takes the write slot only when the op in U can write a tag
(``tag_write_slot``), which is known from U-stage registers before the
victim way is chosen:

* the op is an L2 victim (``u_victim_q``),
* its class invalidates (``RD_UNIQUE``, ``CLEAN_INVALID``, ``MAKE_INVALID``),
* a way of its captured row failed parity (``u_fail_q``), or
* it was forwarded a mask of repaired ways (``u_forward_q`` with
  ``f_repair_q``).

In the write slot a tag macro's chip enable comes only from a target way or
a repaired way of such an op, so a closed gate never drops a write. The four
tag gates of a bank share one enable, and the chip enables still choose which
macros are written. The victim way, which picks the macro that an insert
writes, is settled late in U and never feeds a clock gate. The U paths into
the macro pins have only a few ps of setup at SS, and a gate's enable must
settle earlier than the pins by the gate's own delay.

The gate's reset term (see Resets) opens it while the core is in reset, and
its test enable is ``scan_en``, so the macros are clocked in reset and in
shift as before. Their chip enables stay off in shift, and shifting never
reads or writes a macro. The four-state start after reset is the same as in
release 1.1.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous inputs. Each has a
``reset_sync`` in its own domain: two flip-flops without asynchronous clear,
so the internal reset both asserts and releases on a clock edge, the second
rising edge after the input changes. An asynchronous clear would change flops
and port readies between clock edges, inside the setup window of flops that
are still running in the other domain or in a neighbour that samples the
ports. Both edges of the internal reset are therefore clock edges. The four
synchronizer flops stay out of the scan chains. The path from each reset
input to its first stage is bounded in the constraints by a maximum delay and
has no hold check, because the input is asynchronous.

The synchronized reset of a domain gates every ready and valid of that
domain's ports directly, after the port flip-flop, so no transfer is accepted
or offered while it is high. It is also the synchronous reset of every
control flip-flop. Payload registers
(queue entries, captured rows, FIFO words) have no reset, since every output's
data is qualified by its valid. Every ``clock_gate`` has its domain's reset
ORed into its enable, so gated control flops are clocked during reset.

Where one domain's reset is used in the other, it is first registered in that
domain. The core reset is registered into ``clk_cfg``, where it holds the
AXI4-Lite readies low, because the configuration registers live in both
domains. It gates no response and clears no channel state, so an access that
the port has accepted is answered once. Only the configuration reset ends an
access, as AMBA AXI4-Lite allows only the interface's own reset to. A reset is held for at least
four cycles of its clock with the clock running. What each reset alone does
at every port is given in Interface of llc_tag, section Resets.

Modes
-----

The block has two modes, each with its own constraints, arranged by clock and
interface.

=======  ===========  ============  ===========  ==========================================
mode     ``scan_en``  ``clk_core``  ``clk_cfg``  port budgets
=======  ===========  ============  ===========  ==========================================
func     0            1.25 ns       2.5 ns       per edge, as in the interface specification
shift    free         10 ns         10 ns        3.0 ns on the scan ports
=======  ===========  ============  ===========  ==========================================

The functional constraints hold ``scan_en`` at 0 by case analysis. In shift
mode it is left free at the scan ports' 3.0 ns budget, so that its fan-out to
the 11,820 scan flop enables, the clock gates' test enables and the macro
chip enables is timed at the shift clock, and the functional paths through
the scan multiplexers are timed at 100 MHz as well. The flow's own
constraints leave it free too, so that shift paths get hold repair during
implementation.

Scan
----

The design has full scan with 16 chains, stitched after global placement.
Chains 0 to 14 are on ``clk_core`` and chain 15 on ``clk_cfg``. No chain mixes
clocks, and none ends on a synchronizer's first stage. The four synchronizer
flops are left out of the chains. At 32 request-queue entries the design has
11,820 scan flops, so the core chains hold 778 or 779 flops and the
``clk_cfg`` chain 148.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, each port with a buffer of
its own. After global placement the flops of one clock are cut into vertical
strips of equal count, one chain a strip, from west to east. Within a strip
the chain runs north in 5 um bands, alternately east and west, so that each
flop feeds a neighbour.

Once the clock tree is built, the chains are stitched again in the order of
a walk down each clock's tree from its port. At every buffer and clock gate
the walk takes the nearest flop or subtree next, and the walk is cut into
chains of equal length. A shift path then joins two flops of one leaf or of
neighbouring leaves, whose clock paths part late in the tree, so little skew
and derate lies between them. Stitched by location, most links joined flops
of different clock gates, and the shift paths made up most of the hold
repair.

Every scan flop has only an inverted output, so a chain inverts its data once
a flop. The flow writes each chain's flops in shift order to
``reports/scan_chains.txt``, which the scan shift simulation reads.

Clock gates are ``clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R`` with the
test enable on ``scan_en``, so every gated flop shifts. They gate the queue
entries, the bank capture registers, the counters, the FIFOs and the clock of
every macro. The macro chip enables are held off while ``scan_en`` is high, so
shifting never reads or writes a macro although its gate is open.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle 1.25 times as tall as it is wide, at 53% starting
utilization of the core by standard cells and macros. The outline was frozen
at RTL freeze from the synthesized cell area and the macros, as derived under
Core area.

==============  ======================  ===========================================
item            size (um)               note
==============  ======================  ===========================================
core            222.750 x 278.370       height over width 1.2497, 53.01% utilization
die             224.910 x 280.530       1.08 um margin on every side
cells           7,587.1 um2             synthesized, before scan
macros          25,280.6 um2            16 ``fakeram_256x128``, 4 ``fakeram_256x64``
==============  ======================  ===========================================

The flow keeps this outline whatever a later netlist would give, and reports
the difference.

Macro rows
~~~~~~~~~~

The tag macros stand in two rows of eight, flush with the south and north
edges. Banks 0 and 1 form the south row (west and east), banks 2 and 3 the
north row. Within a bank the four macros are two face-to-face pairs around a
pin channel, which holds that pair's compare, parity, capture and merge logic.
The end macros sit on the core edge, and the two banks of a row meet back to
back with a 4 um gap between them. Each channel is about 19.9 um wide at the
first cut (see Sizes and margins).

=====  =========  ===========================  ===================================
row    banks      orientations, west to east   pin edges
=====  =========  ===========================  ===================================
south  0, 1       MY, R0, MY, R0 in each bank  address and control ends to the north
north  2, 3       R180, MX, R180, MX in each   address and control ends to the south
                  bank
=====  =========  ===========================  ===================================

Every macro therefore has its pins facing its pair's channel and its address
and control pins at the end nearer the central band. Each tag macro's clock
gate stands in that channel beside the macro's clock pin.

The macro pins are 24 nm squares on M4, 288 nm apart. Each row is moved from
the core edge by the smallest step, under 48 nm, that puts the pin centres on
M4 tracks (48 nm pitch), since the router finds no planar access to a pin off
its track and, with only vias from M5, failed on whole pin columns (run r06,
DRT-0255). The south row stands 24 nm above the core edge, bank 2 18 nm below
the north edge, and bank 3 6 nm above its lowered line. Bank 3 sits 27 um below
the north edge, clear of the 25 x 25 um keep-out at the northeast corner,
which is a placement blockage and a routing blockage on M1 to M7. The whole
bank moves, so its two pairs and channels stay aligned. The strip above bank
3, west of the keep-out, is open to standard cells.

Band
~~~~

The band between the rows is about 104 um tall on the west side and 77 um on
the east, below bank 3. It holds the four replacement macros and the central
logic.

* Each replacement macro stands in the band two M4 tracks (0.096 um) from its
  own bank's row, near the middle of the bank, with its pins toward that
  bank's U logic. Its first read-data pin lies 48 nm from its edge on the row
  side, and M4 keeps 72 nm from the tag macro's wide obstruction, so the
  macros cannot abut. South ones
  are R0 or MY, north ones MX or R180, so their address and control ends face
  the middle of the band. The east band is shorter than two replacement
  macros one above the other (84 um), so the macros of banks 1 and 3 are
  offset from each other by at least a macro width.
* Each bank's U logic and result register sit beside its replacement macro.
* The request queue and the response FIFO sit at the south middle, near the
  mesh-stop pins.
* The victim queue sits to the west, near the victim pins.
* The arbiter, the issue register, the selector and the bypass predictor sit
  in the middle.
* The configuration logic and the counters sit to the east.
* The command FIFO sits at the north middle, below the data-array pins.

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a logic fix found after tape-out can
be made in the metal layers alone. They stand in groups of 14 cells, and every
group holds the same kinds.

=====================  ==========================  ======  ==========================
kind                   cell                        count   note
=====================  ==========================  ======  ==========================
two-input NAND         ``NAND2x1_ASAP7_75t_SL``    2
two-input NOR          ``NOR2x1_ASAP7_75t_SL``     2
inverter               ``INVx1_ASAP7_75t_SL``,     2       one of each drive
                       ``INVx2_ASAP7_75t_SL``
AND-OR-invert          ``AOI21x1_ASAP7_75t_SL``    1
OR-AND-invert          ``OAI21x1_ASAP7_75t_SL``    1
exclusive OR           ``XOR2x1_ASAP7_75t_SL``     1
two-to-one mux         ``AO22x1_ASAP7_75t_SL``     1       with a spare inverter on
                                                           the select
buffer                 ``BUFx2_ASAP7_75t_SL``,     2       one of each drive
                       ``BUFx4_ASAP7_75t_SL``
scan flip-flop         ``SDFHx1_ASAP7_75t_L``      1       clock on ``clk_core``
tie                    ``TIELOx1_ASAP7_75t_L``     1       holds every input low
=====================  ==========================  ======  ==========================

The kit has no two-to-one mux, so an AO22 and an inverter make one. Every
output is left open. Every data input of a group, the flip-flop's included, is
held low by the group's own tie cell, so a fix cuts one input off the tie net
and routes it where it is needed.

The gates are SLVT, the fastest flavour, because the fixes that matter most
are on the tightest paths. At SS, with 40 ps input slew and 2 fF load, a
``NAND2x1`` switches in 25.2 ps as SLVT, 29.6 ps as LVT and 36.3 ps as RVT
(the kit's Liberty tables). The victim-port paths into the wait-for masks have
only a few ps of setup slack, so a fix there must win back the delay of any
gate that it adds. It can do so by moving a slower gate of the same path onto
a spare, which gains about 4 ps against an LVT gate and 11 ps against an RVT
one. The bank update loop has over 200 ps of slack, and any flavour would
serve there. The flip-flop is the design's own ``SDFHx1`` in LVT, so that it
launches and captures like the registers around it and holds at FF as they do.

The spare flip-flop's clock pin is on ``clk_core``, and the tree builder gives
it a leaf like any register. A flop with a tied clock is a register without a
clock to the timer, and the sign-off constraint check rejects it. A clocked
spare also saves the fix a clock connection, which would have to reach a leaf
and would shift that leaf's delay after the tree was balanced. The cost is
small. The 90 spare flops are under 1% of the tree's sinks, their data
input is constant, so they have no setup or hold path, and their clock pins
add about as much power as 90 idle registers. They are not in the scan chains,
because their outputs are open and a chain through them would need their
output wired. A spare flop brought into service by a fix is therefore not
scanned unless the fix also threads it into a chain.

Placement
^^^^^^^^^

Groups stand on a grid of 17 um pitch over the cell area, and in extra
numbers where the control logic is. The cell area is the core less a 4 um
clearance around every macro, around each tag row with its pin channels, and
around the keep-out. The pin channels take no spares, because they hold the
compare and capture logic of eight ways between two columns of macro pins and
are the most crowded part of the die. A fix in a channel takes the group at
the channel's mouth instead, at most about 85 um away. The extra groups are
spread over the middle 60% of the registers of each control unit (20th to 80th
percentile in x and y), along the longer side. No two groups stand closer than
a third of the grid pitch.

==============================  ======  ==========================================
region                          groups  where
==============================  ======  ==========================================
request queue                   8       over the queue's entries, south middle
victim queue                    4       over the entries, west
arbiter                         4       middle of the band
outputs                         4       over the response and command FIFOs
update loop, each bank          3       beside the replacement macro
pin channel mouth, each         1       on the band side of each of the 8 channels
grid                            50      17 um pitch over the cell area
==============================  ======  ==========================================

The groups are added at the placement stage, after timing repair and ahead of
legalization, so detailed placement puts them on legal sites with the rest
(``flow/llc_tag/spares.tcl``). The gates, the tie cells and the tie nets are
marked not to be touched, so no later repair sizes, buffers or removes them.
The spare flops are left free, because the tree builder stops at a flop that
may not be touched. Instances are named ``spare_REGION_N_KIND`` and tie nets
``spare_REGION_N_low`` (for example ``spare_req_queue_3_nand2_1``). In release
1.1 the 90 groups hold 1,260 cells, 2.1% of the 59,970 placed cells (run
r23). ``make check-spares`` lists them by region and
kind on the routed database, and fails on a layout that has none.

Pins
~~~~

Pin order is given in Interface of llc_tag, section Pin order. The mesh-stop
ports and ``clk_core`` are on the south edge, the data-array ports on the
north, the victim ports on the west, and ``clk_cfg``, ``rst_cfg_n``,
AXI4-Lite and scan on the east. ``clk_core`` and ``rst_core_n`` are the
westmost pins of the south edge, ahead of the request ports, and the
data-array pins are centred on the gap between banks 2 and 3. The order of
every pin is tabled in the interface specification (section Pin order).

======  ====  ================  ================================================
edge    pins  layers            note
======  ====  ================  ================================================
south   166   M5, M7            over the south row, which covers the whole edge
north   26    M5, M7            centred on the gap between banks 2 and 3
west    66    M4, M6            in the band between the rows
east    141   M4, M6            below the keep-out, M6 only beside the macros
======  ====  ================  ================================================

The macros block M1 to M4 only, so port wires cross the macro rows on M5 to M7.

Every output port is driven by a buffer on the row site nearest its pin, and
the port's net is held against later repair, so that the net carries only a
few um of wire. The Liberty models hold a port net's wire as capacitance at
the pin and interpolate the driver's delay over it in their load tables, so
a driver far from its pin moves the model's clock-to-output away from the
block's. A pin over a tag macro is about 10 um from the nearest row, because
the macro and its halo cover the edge there, and legalization spreads the
buffers of neighbouring pins along the rows (14.5 um at most in run r31).
The placement and final stages fail when a driver stands more than 15 um
from its pin.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. The power grid shares M1, M2, M5, M6 and M7 with
them and has M8 and M9 to itself. M1 and M5 run north to south on odd layers
and M2, M6 and M8 east to west, so each strap layer meets the next one up at
right angles, and the stack is joined where they cross.

=====  ================  =========  =========  ==================================
layer  shape             width      pitch      joined to
=====  ================  =========  =========  ==================================
M1     rail on each row  18 nm      0.27 um    M2, one cut every 0.54 um
M2     rail on each row  18 nm      0.27 um    M5, a via stack at each crossing
M5     strap pair        120 nm     5.4 um     M6; M4 supply pins of the macros
M6     strap pair        288 nm     5.4 um     M7
M7     strap pair        544 nm     21.6 um    M8
M8     strap pair        1.6 um     10.8 um    M9
M9     strap pair        1.6 um     10.8 um    supply pins, the whole height
=====  ================  =========  =========  ==================================

M6 and M8 both run east to west, so the M7 straps are what joins them. The
block is fed over its M9 supply pins, which run the whole height of each M9
strap. The pitches follow from the drop budget and from what the signals
use. Run r08 dropped 0.94% on VDD and 0.92% on VSS against 3% (see Sizes and
margins), which looks like room to thin the grid, but the drop grows fast as
the lower straps thin out. A trial on the placement at target density 0.45,
with OpenROAD's drop analysis and each grid compared with the tabled one at
the same cell activity, gave these worst drops relative to the grid above:

=====================================  ==========  =============================
grid                                   worst drop  scaled to run r08's 0.94%
=====================================  ==========  =============================
as above                               1.0         0.94%
M5 and M6 every 10.8 um                3.8         3.5%, over the budget
M6 every 10.8 um, M7 every 43.2 um     2.2         2.1%
M1 joined to M2 every 0.54 um          1.02        1.0%
=====================================  ==========  =============================

With M5 every 10.8 um, a pin channel between two tag macros, about 19 um
wide, holds only one strap of each supply, and the rails in it are fed from
one side. Thinning M6 and M7 would halve the margin to gain tracks that the
signals hardly use (the first detailed routing pass of run r09 put 14% of its
wire on M6 and 2% on M7). So the strap pitches stay as tabled. Only the
M1-to-M2 cuts were thinned, from one at every legal step to one every 0.54
um, since the 3.45 million V1 cuts of run r08 filled most of the router's
shape queries and carry almost no current.

Clock trees
~~~~~~~~~~~

The ``clk_core`` tree starts at its pin in the west half of the south edge
(x = 80.8 um), where a ``BUFx12`` next to the pin drives a trunk north to the
root buffer at the centre of the band. From there it fans out to leaf
clusters. Each register clock gate's output gets a subtree of its own, and
each macro gate drives its macro's clock pin alone. Clock nets are routed on
M4 to M7 at minimum width. Trunk and branch nets keep one free track on each
side on M5 and M6 (72 nm and 96 nm spacing). Leaf nets and the macro gates'
output nets take the default rule, because spaced leaves of the request queue's 32 gated subtrees crowded
the centre of the band. The width tables of M5 and M6 allow no width between
the minimum and five tracks, so the double-width rule of run r07 drew wires
that no router can make legal. Held to M5 and M6 alone, the clock took the tracks that signals
need to cross the macro rows, and the global route of run r06 lost 647 ps of
setup slack against 89 ps with M4 to M7.

Each clock pin has its own buffer next to it, so that it carries one cell's
input and a few um of wire. Without it the ``clk_core`` pin drove the trunk
wire (23.7 fF) and the ``clk_cfg`` pin 4.6 fF. The driving cell that the
constraints put on each clock pin was then 133 ps slower on ``clk_core`` than
the in-block buffer is, and the trees were balanced with that difference in
them. Seen from ideal pins, as the chip and the Liberty models see the block,
``clk_cfg`` came about 59 ps later than intended at SS, and hold from
``clk_core`` into ``clk_cfg`` fell from +5.4 to -8.2 ps at FF (run r17). With
the buffers the two views of the crossing paths agree within 3 ps (run r20).

Each macro is clocked through its own gate (section Macro clocks). The tree
is built in three steps:

1. Each macro gate is sized up for the macro's clock pin, placed beside that
   pin, and taken off ``clk_core``. The tree builder then makes the trunk, the
   leaf clusters and the gated subtrees for the registers. An ``ICGx1`` on a
   macro's clock pin would give an edge far over the 60 ps clock-pin slew
   limit. Left on the net, the macro gates would be balanced as sinks and hung
   on leaves, so that the gate's delay came on top of the leaf's.
2. Each macro gate's clock input joins the net two levels above the nearest
   ungated leaf buffer that clocks registers of its bank, which is the
   macro's reference leaf. Where that leaf is more than 30 um away, because
   the bank's nearby registers all sit behind clock gates, the nearest
   ungated leaf serves. One level above, the gate (about 35 ps at SS) came
   out as late as the leaf itself or later, and the balance cannot pull a
   branch in (run r27).
3. The builder leaves its leaves and gated subtrees a few hundred ps apart.
   Every leaf net, gated or not, that arrives before the median leaf is
   delayed by buffers at its driver's input to that median. Leaves that
   arrive later stay as they are. Each macro branch is delayed in the same
   way at its gate's clock input to its reference leaf's arrival, or to the
   median where the leaf is earlier, which is where the macro's clock stood
   when it hung on that leaf in releases 1.1 and 1.2. A whole delay buffer
   is 20 to 34 ps at SS, so the gate and the delay buffers ahead of it then
   take the threshold-voltage flavours that land the macro nearest its aim
   (18 of 20 within 5 ps in run r29). The buffers are placed at the pin that
   they delay. Placed at a macro's origin, a corner up to 84 um from its
   clock pin, they made each macro clock run out and back over one long
   wire, whose delay does not scale with the corner, so the macros were
   clocked up to 132 ps after their capture registers at FF (run r07).

The builder balances a register group's clock gate as a sink and puts its
own delay buffers ahead of the gate, so the registers behind a gate can come
out a subtree's depth after the others. The request queue's entries did, 79
ps after the mean of the port registers at SS in run r28, against the 62.5 ps
that port skew allows. The final stage therefore swaps the clock buffers and
gates above the latest port registers one flavour faster until every port
register of ``clk_core`` is within 50 ps of the mean in its own view (17
swaps in run r29, 59.4 ps at sign-off).

Two timing classes bound each macro's arrival. An earlier arrival takes setup
from the U-stage paths into ``wd_in``, ``we_in`` and ``ce_in`` at SS, which
had +4.0 ps in release 1.1. These paths are launched by U-stage registers
(the captured rows, ``u_row_q`` and ``u_valid_q``), not by the T stage. A later arrival takes hold from every macro input
at FF, which release 1.1 met with +5.2 ps only after the clock buffers ahead
of bank 2's replacement macro were swapped (run r23). The write-data pins
cannot take more hold buffers, because their nets also carry the U-stage
setup path (section Hold at the macro pins). The clock stage therefore
reports, for each bank and before routing, every macro's clock arrival, the
setup of the U class into the macro pins at SS, and hold at the macro inputs
at FF (``make macro-clock-cts``), and run r26 gives release 1.1's figures
from the same report.

``clk_cfg`` enters on the east edge. Its leaves are balanced in step 3 to the
same target as those of ``clk_core``, which delays the tree to the insertion
delay of ``clk_core``, so that the paths between the two clocks see little
skew inside the block.

Sizes and margins
-----------------

The main sizes and margins are derived below. Every figure that rests on the
SRAM macros uses the kit's typical-only fakeram view and is an estimate.

Core area
~~~~~~~~~

::

   macro area  = 16 x 16.72 x 84 + 4 x 16.72 x 42
               = 22,471.7 + 2,809.0 = 25,280.6 um2
   core area   = (macro area + cell area) / 0.53
               = (25,280.6 + 6,000) / 0.53 = 59,020 um2
   width W     = sqrt(59,020 / 1.25) = 217.3 um
   height      = 1.25 W = 271.6 um

The cell area of about 6,000 um2 is the plan's estimate (48,000 cells at about
0.125 um2). The macros alone take 43% of this core. The frozen outline is
computed the same way from the synthesis at RTL freeze and is given under
Outline.

The synthesis at 32 entries (run r03) gave 7,587 um2 of cells, so the core
is (25,280.6 + 7,587.1) / 0.53 = 62,015 um2, placed on the site grid as
222.75 x 278.37 um (height over width 1.2497). This is the frozen outline
given under Outline.

Channel width
~~~~~~~~~~~~~

Eight macros take 8 x 16.72 = 133.76 um of a row, which leaves four channels
and the gap between the banks.

::

   channel = (W - 133.76) / 4 - margin
           = (217.3 - 133.76) / 4 - 1 = 20.9 - 1 = 19.9 um

The margin of 1 um per channel makes up the 4 um gap where the two banks of a
row meet. The channel width is derived again from the frozen width, and is
19 to 20 um for any width near the first cut. At the width of run r03 the
flow gives 21.7 um channels and a 2.2 um gap between the banks of a row. A channel of 21 um would need
133.76 + 4 x 21 = 217.76 um, more than the core.

Stage budgets
~~~~~~~~~~~~~

The period is 1,250 ps at SS (0.63 V, 100 C). The figures used are:

=====================================  ========================================
item                                   value at SS
=====================================  ========================================
setup uncertainty                      38 ps
derate, cells and wires                5%, early and late
flip-flop clock to output              100 ps, 105 ps derated (``DFFHQNx1``)
flip-flop setup                        25 ps
macro clock to output                  218 ps, 240 ps with the 10% derate for a
                                       typical-only view (estimate)
macro setup                            50 ps, 55 ps with the 10% check derate
                                       (estimate)
clock allowance                        30 ps for skew and derate on the
                                       unshared part of the tree
=====================================  ========================================

A budget is the data path as timed, from the launching clock pin to the
capture pin, with the launch delay and the derate included. It adds up inside
the period when budget + capture setup + 38 + 30 is at most 1,250 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 34 10 8 10 10

   * - stage
     - made of (ps)
     - budget
     - setup
     - total
     - margin
   * - A, select and issue
     - 105 launch, 795 logic
     - 900
     - 25
     - 993
     - 257
   * - T, issue register to the farthest macro pin
     - 105 launch, about 150 buffers and 150 um of wire, 95 spare
     - 350
     - 55
     - 473
     - 777
   * - R, macro read, compare, parity, capture
     - 240 macro, 660 logic
     - 900
     - 25
     - 993
     - 257
   * - U, forwarding loop to the U result register
     - 105 launch, 895 logic
     - 1,000
     - 25
     - 1,093
     - 157
   * - U, to the macro write pins
     - 105 launch, 895 logic
     - 1,000
     - 55
     - 1,123
     - 127
   * - O, bank result to port register
     - 105 launch, 495 logic and wire
     - 600
     - 25
     - 693
     - 557
   * - mesh input to queue entry
     - 500 outside, about 600 inside
     - 1,100
     - 25
     - 1,193
     - 57

The wire of T is estimated on M5 and M6 at about 16 ohm/um and 0.17 fF/um.
Over 150 um that is 2.4 kOhm and 26 fF, about 31 ps of wire (0.5 RC) and
about 30 ps more for the driver. With three buffer stages of about 25 ps, T's
buffers and wire take about 140 ps, 150 ps derated. The farthest macro pins are those of the corner macros, about 150 um
from the issue register in the middle of the band.

T cannot share a cycle with A. The two together would need 105 + 795 + 245 +
55 + 38 + 30 = 1,268 ps, more than the period. As whole stages both leave room,
and the farthest bank is reported with its slack in every run record.

``make farthest-bank`` times T, O and the U loop of every bank at SS on the
final database, with the parasitics that the sign-off run extracted, and fails
when a stage of the farthest bank has negative slack. It is set up as the
sign-off timer is. The parasitics are read before the functional constraints,
because ``at_mean_arrival`` picks the register that anchors the port budgets
from the clock arrivals at the time the constraints are read, and they are
read again after them. Clocks are propagated, with the 5% derates of the
constraints and clock reconvergence pessimism removal. The report reads the
kit's sequential cell views as shipped, whereas sign-off removes the condition
from the clock gates' CLK to GCLK fall arc. That arc times only the falling
edge of a gated clock, and no register captures on a falling edge, so the
difference moves no setup or hold check. The check's case that must fail, with
every capacitance ten times too large, writes its reports to a folder of its
own under the checks folder.

On run r16's database and sign-off parasitics the report gives these slacks
at SS (ps). Bank 2 is the farthest, with the address pins of its farthest
macro 198.1 um (Manhattan) from the centre of the issue register.

====  ======  ======  ======
bank  T       O       U loop
====  ======  ======  ======
0     +574.1  +446.7  +257.7
1     +596.7  +491.4  +240.7
2     +531.2  +423.6  +223.7
3     +509.1  +574.0  +115.2
====  ======  ======  ======

The worst setup path of the design at SS, ``vic_data[0]`` into
``u_vic_queue.gen_entry[7].wait_req_q[29]``, has +1.6 ps in the report, as in
the sign-off run. In release 1.1 (run r23) bank 2 is still the farthest, with
T +532.6, O +450.5 and the U loop +199.0 ps, and the worst path, ``vic_data[3]``
into a wait flag, has +1.7 ps in the report and in the sign-off run.

Other ports have the same structure. The inside share left to the block is
the period less the outside budget, 38 ps uncertainty and the 30 ps clock
allowance, and for an input also less 25 ps of setup.

=====  ========  =======  ==============  ===============
edge   period    outside  inside, input   inside, output
=====  ========  =======  ==============  ===============
south  1,250 ps  500 ps   657 ps          682 ps
north  1,250 ps  440 ps   717 ps          742 ps
west   1,250 ps  680 ps   477 ps          502 ps
east   2,500 ps  1.1 ns   1,307 ps        1,332 ps
=====  ========  =======  ==============  ===============

SLVT cells are used only where a path needs them and stay at most 35% of the
cells.

Hold at the macro pins
~~~~~~~~~~~~~~~~~~~~~~

The fakeram view gives a hold time of 50 ps on every input pin (an estimate),
and the constraints scale it by 1.10 to 55 ps. With 8 ps of hold uncertainty
and a 10 ps allowance for the skew between a macro's clock pin and the
registers that launch into it, a path to a macro pin needs at least 73 ps at
FF. The allowance holds with the macro clocks
gated only because each macro's arrival is kept on release 1.1's (section
Clock trees). The shortest path, a capture or merge register straight to a
write data pin, has about 42 ps of clock to output at FF, 40 ps with the 5%
early derate, and a few ps of wire. It is short by up to 33 ps.

A hold buffer (``HB1xp67_ASAP7_75t_R``) driving a 5 fF macro pin adds about
35 ps at FF, 33 ps with the early derate, so one buffer in front of each
short pin just closes it, and a second one covers a larger skew. The macros
have about 2,500 input pins:

::

   16 x (8 address + 128 data + write enable + chip enable) = 2,208
    4 x (8 address +  64 data + write enable + chip enable) =   296
                                                              2,504

Two buffers on every pin, 5,000 buffers of 0.058 um2, take about 290 um2.
They are budgeted beside the pins, in the channels (about 36 um2 each) and next
to the replacement macros.

Hold repair in the flow uses the kit's hold buffers (``HB1xp67`` to
``HB4xp67``), which are kept out of every other repair because they are weak.
``HB4xp67_ASAP7_75t_R`` adds about 36 ps at FF and 73 ps at SS for
0.102 um2, where ``BUFx2_ASAP7_75t_R`` adds about 15 ps for 0.073 um2. The
merge gate that drives each ``wd_in`` pin also joins the long U-stage path,
whose setup slack is small, so ``repair_timing`` cannot always buffer the
pin's net (RSZ-0064). For such pins the clock stage walks the hold path back
to the last pin whose setup slack covers the delay and puts ``HB4xp67`` cells
there.

Global route repairs hold again on its own wires, to 10 ps at FF. Paths from
the input ports are held to 25 ps instead. Their launch is the port's input
delay, which does not move with the tree, while their capture registers take
every change that detailed routing makes to the clock wires. In run r13 a
request input read +11.9 ps at global route and -4.1 ps at sign-off. The delay
cell of a port path goes on the port's own net, ahead of its input buffer,
where one cell delays every entry that the bit fans out to. Bits that also feed
the set compare at enqueue have too little setup slack there, and their cells
go at the register's data pin.

Legalizing and routing the delay cells moves their neighbours, and in run r20
that took the victim-port paths from 0.0 to -24.2 ps. Setup is therefore
repaired once more after them, by cell sizes, pin swaps and threshold voltage
only, so that no delay cell is removed and no net gains a buffer.

Slew is repaired at global route with a 20% margin on the 320 ps limit.
Detailed routing made long nets up to 8% slower than the global route's
estimate in run r13 (318.4 ps against 343.3 ps on the worst pin).

Power and IR drop
~~~~~~~~~~~~~~~~~

The static drop is limited to 3% of the supply on each rail at SS.

::

   budget         = 0.03 x 0.63 V = 18.9 mV per rail
   macro power    = 16 x 3 mW + 4 x 2 mW = 56 mW (estimate)
   macro current  = 56 mW / 0.63 V = 89 mA
   tag macro      = 3 mW / (16.72 x 84 um2) = 2.1 W/mm2, 4.8 mA each
   replacement    = 2 mW / (16.72 x 42 um2) = 2.8 W/mm2, 3.2 mA each

The macro figures rest on the assumed SRAM power (3 mW for each 256x128 macro
and 2 mW for each 256x64 at full rate) and are estimates. The logic's power is
added from the workload run. The macro rows draw about 2.1 W/mm2, more than
twice the block's average from the macros alone (56 mW over 0.059 mm2, 0.95
W/mm2), so the M8 and M9 straps over the rows are wider or closer than over the
band. The mesh is fed at points on M9 that model the chip's bumps, and the
drop check at SS, at the workload's power, confirms the sizes. The assumed
SRAM figures are full-rate figures, and they are kept as they are with the
macro clocks gated.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Release 1.1's sign-off power analysis at SS, with the workload run's
activity, gives 116.9 mW (run r23).

=======================  ==========  ==============================================
part                     power       basis
=======================  ==========  ==============================================
SRAM, assumed            56.0 mW     16 x 3 mW + 4 x 2 mW, estimate
macro clock pins         43.2 mW     fakeram view, both edges of every cycle
other macro pins         3.5 mW      fakeram view
cells                    14.2 mW     clock tree 4.8 mW, registers and logic 9.4 mW
whole block              116.9 mW
=======================  ==========  ==============================================

Release 1.3 must come to at most 99 mW, and only the macro clock pins can
give that much.

::

   one macro clock    = 2 x 1.345 pJ x 800 MHz = 2.15 mW, at every cycle
   saving needed      = 116.9 - 99 = 17.9 mW, plus what the gates draw
   clock pins allowed = 43.2 - 17.9 = 25.3 mW
   mean clock duty    = 25.3 / 43.2 = 59% at most

The workload offers a request every cycle on uniformly random sets, and
issue ran at 1.000 ops per cycle in run r23. Each bank then takes an op in
about one cycle in four, and its write slot follows two cycles later. The
replacement macro is clocked in about half the cycles, and a tag macro in a
quarter plus the write slots that can write a tag, so the mean duty is at
most about a half. The share of tag writers depends on the workload's mix of
victims and invalidating requests.

The workload run includes the initialization sweep, in which every macro is
clocked, and the power check takes the whole run. Power is judged only on
the final netlist, so each bank's macro clock duty is estimated from the
workload run's activity before the long runs. Every power figure rests on
the assumed SRAM figures and the typical-only fakeram view, and is an
estimate.

Latency and lookup rate
~~~~~~~~~~~~~~~~~~~~~~~

A request on the port in cycle 0 is accepted at E1, issued at E2, reads its
bank at E3, is compared at E4, written at E5 and formatted at E6, so its
response is valid in cycle 6. That is the 6-cycle bound, for every bank, with
no stage to spare.

With an op issued every cycle, exactly one bank in four is blocked by its
slot. If n requests on random sets wait, issue fails in a cycle only when all n
map to the blocked bank, with probability (1/4)^n: 6% for n = 2 and 0.4% for
n = 4. A request offered every cycle keeps the queue nearly full, and at 32
waiting entries (1/4)^32 is negligible. A same-set stall needs the next candidate to share one of 1,024 sets
with the op just issued, and another entry is almost always eligible. Issue
therefore runs at about one op per cycle, against 0.85 required at 24 entries
or more and 0.75 at 16.

Credits never slow issue when the outputs are always ready. An op takes its
response credit at E2 and its response enters the FIFO at E6, so at most four
ops hold credits in flight. With ``rsp_ready`` high the FIFO holds at most one
word, so at most 5 of the 8 credits are in use. The command FIFO is the same.

Verification
------------

The testbench is self-checking against the reference model, which applies ops
one at a time in issue order. It follows issue order from the response stream.
Its runs are:

=========================  =====================================================
run                        checks
=========================  =====================================================
``+test=workload``         a request every cycle on uniformly random sets,
                           ``FIGURE lookups_per_cycle`` of at least 0.85, and
                           the activity for power
``+test=latency``          one request to each bank on an idle pipeline,
                           ``FIGURE latency_cycles`` of at most 6
``+test=sameset``          every pair of op kinds back to back on one set, at
                           distances of one to three cycles
``+test=order``            a victim and a request of one line in either order,
                           in the same and following cycles, and same-set
                           requests while command credits run out
``+test=replace``          victim choice, aging, insertion values, leader sets
                           and the selector over a long run
``+test=bypass``           bypass rates, the tracker, effective and ineffective
                           bypasses, the exponent's limits and the LFSR
``+test=parity``           injected errors, a failing dirty way in a full set,
                           and a same-set op at k+1 with the check toggled
``+test=backpressure``     long stretches of ``rsp_ready`` and ``dac_ready``
                           low with dirty evictions and bypasses, one response
                           for every op
``+test=reset_core``       a core reset alone in mid-traffic and between edges,
                           AXI4-Lite accesses accepted before it, held through
                           it and split across it, each answered once, and an
                           access in the first cycle after it ends
``+test=reset_cfg``        the same for a configuration reset alone
``+test=axi``              every register, write and read timing against the
                           ``clk_cfg`` phase, seed load and injection applied once
``+test=fairness``         a bank-rotating victim stream above three quarters
                           with a request waiting
=========================  =====================================================

``make model`` runs two Murphi models outside CI: ``model/llc_messages.m``, of
the messages against the line states, and ``model/llc_pipeline.m``, of the set
pipeline cycle by cycle with its bank slots, same-set stall, wait-for masks and
forwarding. The pipeline model holds the rule of release 1.2 that only a
clean victim can be bypassed, and ``make model`` also runs a weakened copy,
in which a dirty victim can be bypassed, that must fail. Their properties,
sizes and what they leave out are given in Model checking of llc_tag.

Release 1.2
-----------

Release 1.2 changes one rule of the bypass predictor. A dirty L2 victim that
misses is always inserted, whatever the bypass draw gives, and only a clean
victim can be bypassed. A bypassed dirty victim becomes a memory write at
once, through the data-array command ``BYPASS``. An insert defers that write
until the line is evicted, and later writes of the same line can be absorbed
into it. The predictor is meant to skip clean blocks that will not be used
again. In run r23 the testbench run ``+test=backpressure`` sent 5
``BYPASS`` commands (figure ``bench_dirty_bypasses``). The block no longer
sends ``BYPASS``, and the code stays reserved. The LFSR still moves after
every victim that misses, so the sequence of draws is unchanged, and only a
clean bypass arms the tracker, so the exponent learns from clean bypasses
alone. ``ID`` reads 0x4C54_0102 (Interface of llc_tag, sections L2 victims,
Bypass and Configuration registers).

Release 1.2 was made as a metal-only ECO on release 1.1's final database.
Spare cells of release 1.1 (see Spare cells) were connected in metal, while
every base layer, the clock tree, the M8 and M9 grid, the pins and the
outline stayed as they were, so the change fits wafers made for release 1.1.
Release 1.1's RTL, reference model, testbench and scripts were left
unchanged, so that make rebuilt its database. The RTL, model and testbench
changes of release 1.2 were patches in ``eco/``, which ``make eco-sources``
applied with no fuzz to fresh copies in ``build/eco/src/``. Release 1.2 had
its own sign-off configuration, ``signoff/llc_tag_eco.toml``, with the same
limits as release 1.1, its own design file that named the patched RTL, model
and testbench, and a ``[frozen]`` table that held the database to release
1.1's base layers, placement, clock tree, pins and outline and to its M8 and
M9 grid. Its goals allowed no cell to be added, removed, moved or resized.
Before any change the ECO stage checked the base layers of its start
database against a committed digest taken from release 1.1's signing
database, because the frozen check compared only with the database rebuilt
in the same run.

The patches, the ECO stage and its list, the configuration and the digest
are at commit 1703764, which was signed off in run r25. Release 1.3 carries
the function in its RTL, so they were removed from the sources, and releases
1.1 and 1.2 are rebuilt from their own commits (Integration notes, section
Rebuilding releases 1.1 and 1.2).

Patch point
~~~~~~~~~~~

The bypass permission is drawn a cycle ahead by one flip-flop in
``llc_bypass`` (``u_bypass.bypass_ok_q``), on the east side of the band, and
reaches the update logic of all four banks through a buffer tree that carries
it in both polarities. In each bank it decides between insert and bypass, and
so drives the insertion values, the target way and, through them, the tag
macros' write enables and write data at the end of stage U.

The preferred patch point was the bank's own early flags (``u_victim_q`` and
``u_dirty_q``), joined to the terms with which the permission is combined,
so that the permission's path keeps its gates and wires. Release 1.1's
netlist offers no such point. Synthesis moved the late permission to the end
of every cone, so it enters each bank's update logic at 36 to 40 gate inputs
(145 in all), each combining it with different early terms, and a join on the
early side would take a spare gate at each of them. The permission was
therefore gated where each bank's branches of its tree split from the other
banks, with the bank's ``u_dirty_q`` as the second input. The true branch was
gated by an AND (a spare ``AO22`` with one pair on its tie) and the inverted
branch by a spare ``NAND2``. Pins that the tree fed above a branch point
moved onto the gated net. Each bank thus gained one gate on the permission's
path, next to its branch point, and the dirty flag, which has over 500 ps of
slack at SS in release 1.1, carried the new term. The change's list
(``eco/release_1_2.tcl`` at commit 1703764) gives every cut and connection.
The slack of the permission's paths before and after the change is given in
run r25 and in Integration notes, section Release 1.2.

Release 1.3
-----------

Release 1.3 is an all-layer revision. Its RTL carries the function of
release 1.2. In ``llc_bank`` the bypass permission is joined with the
victim's dirty flag (``bypass_allowed = bypass_ok & ~u_dirty_q``), so a
dirty victim that misses is inserted, no ``BYPASS`` is sent and a bypass
never sets the writeback bit. ``llc_cfg`` reads ``ID`` as 0x4C54_0102.
Nothing at the ports differs from release 1.2, so ``ID`` is unchanged. The
testbench and the reference model are those of release 1.2's function and
are locked for the revision.

The revision cuts the power at the workload by gating the clock of every
macro (section Macro clocks). Release 1.1 drew 116.9 mW at SS, and release
1.3 must draw at most 99 mW (section Power at the workload). Every other
target is held at 800 MHz with the same limits. Every layer is made again,
with its own placement, clock tree and routing, so release 1.3 does not fit
release 1.1's wafers, and the dirty term is placed by synthesis rather than
on spare cells.
