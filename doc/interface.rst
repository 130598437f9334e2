Interface of llc_tag
====================

``llc_tag`` is the tag and replacement pipeline of one 1 MB, 16-way slice of
a non-inclusive last-level cache. It takes core requests from the mesh stop
and L2 victims from the core tile, looks each one up in one of four tag
banks, and answers every operation (op) with exactly one response and at most
one data-array command. The tag data itself never leaves the block. This
document gives everything that is visible at the ports and in the registers.
The pipeline, floorplan and clocking are in the plan.

The rules given here are those of release 1.4. Releases 1.0 to 1.3 differ
at the AXI4-Lite port through a core reset alone, and releases 1.0 and 1.1
also in ``ID`` and in the bypass of dirty victims (section Earlier
releases).

Ports
-----

Every transfer is valid/ready: a word moves at a rising edge of its clock
where both valid and ready are high. A valid, once raised, is held with its
data until the transfer, unless a reset of its domain drops it (see Resets).
Every output is driven from a flip-flop, gated only by the synchronized
resets. The AXI4-Lite readies are gated by both, the core's after it is
registered into ``clk_cfg``, and the AXI4-Lite responses by the configuration
reset alone. Every input goes to a flip-flop, except ``rsp_ready`` and
``dac_ready``, which pop their FIFOs.

=================  =====  ====  =========  ==============================
port               dir    bits  clock      edge and budget
=================  =====  ====  =========  ==============================
``clk_core``       in     1                south, 800 MHz
``rst_core_n``     in     1     async      south, active low
``clk_cfg``        in     1                east, 400 MHz
``rst_cfg_n``      in     1     async      east, active low
``req_valid``      in     1     clk_core   south, 500 ps
``req_ready``      out    1     clk_core   south, 500 ps
``req_data``       in     96    clk_core   south, 500 ps
``rsp_valid``      out    1     clk_core   south, 500 ps
``rsp_ready``      in     1     clk_core   south, 500 ps
``rsp_data``       out    64    clk_core   south, 500 ps
``vic_valid``      in     1     clk_core   west, 680 ps
``vic_ready``      out    1     clk_core   west, 680 ps
``vic_data``       in     64    clk_core   west, 680 ps
``dac_valid``      out    1     clk_core   north, 440 ps
``dac_ready``      in     1     clk_core   north, 440 ps
``dac_data``       out    24    clk_core   north, 440 ps
``cfg_awvalid``    in     1     clk_cfg    east, 1.1 ns
``cfg_awready``    out    1     clk_cfg    east, 1.1 ns
``cfg_awaddr``     in     12    clk_cfg    east, 1.1 ns
``cfg_wvalid``     in     1     clk_cfg    east, 1.1 ns
``cfg_wready``     out    1     clk_cfg    east, 1.1 ns
``cfg_wdata``      in     32    clk_cfg    east, 1.1 ns
``cfg_wstrb``      in     4     clk_cfg    east, 1.1 ns
``cfg_bvalid``     out    1     clk_cfg    east, 1.1 ns
``cfg_bready``     in     1     clk_cfg    east, 1.1 ns
``cfg_bresp``      out    2     clk_cfg    east, 1.1 ns
``cfg_arvalid``    in     1     clk_cfg    east, 1.1 ns
``cfg_arready``    out    1     clk_cfg    east, 1.1 ns
``cfg_araddr``     in     12    clk_cfg    east, 1.1 ns
``cfg_rvalid``     out    1     clk_cfg    east, 1.1 ns
``cfg_rready``     in     1     clk_cfg    east, 1.1 ns
``cfg_rdata``      out    32    clk_cfg    east, 1.1 ns
``cfg_rresp``      out    2     clk_cfg    east, 1.1 ns
``scan_en``        in     1     shift      east, 3.0 ns in shift mode
``scan_in``        in     16    shift      east, 3.0 ns in shift mode
``scan_out``       out    16    shift      east, 3.0 ns in shift mode
=================  =====  ====  =========  ==============================

The budget is the external delay on each side of the port, counted from the
mean clock arrival at the block's registers. ``clk_cfg`` comes from the same
source as ``clk_core``, with its rising edges aligned to every other rising
edge of ``clk_core`` within 20 ps at the pins. ``scan_en`` is low in
functional operation. ``scan_out`` is low in the RTL and is connected to the
chains when scan is inserted. Chains 0 to 14 (``scan_in[14:0]``,
``scan_out[14:0]``) are clocked by ``clk_core``, chain 15 by ``clk_cfg``.

Addresses and geometry
----------------------

A physical address is 43 bits. The line is 64 bytes.

===========  ===============  ==========================================
field        bits             use
===========  ===============  ==========================================
offset       ``addr[5:0]``    returned in the response, not looked up
set          ``addr[15:6]``   1,024 sets
bank         ``addr[7:6]``    ``set[1:0]``, four banks
row          ``addr[15:8]``   ``set[9:2]``, 256 rows in each bank
tag          ``addr[42:16]``  27 bits
===========  ===============  ==========================================

A line address is ``addr[42:6]``, 37 bits. Each set has 16 ways.

Line states
-----------

The 3-bit state of a tag entry is ``{shared, dirty, valid}``.

=======  =====  ===============================================
code     name   meaning
=======  =====  ===============================================
``000``  I      invalid
``001``  UC     valid, clean, no other cache is known to hold it
``011``  UD     valid, dirty
``101``  SC     valid, clean, other caches may hold copies
``111``  SD     valid, dirty, other caches may hold copies
=======  =====  ===============================================

The block writes no other code. An entry whose ``valid`` bit is 0 is invalid
whatever its other bits.

Requests
--------

``req_data`` is one request.

===========  ===================  ==================================
bits         field                use
===========  ===================  ==================================
``4:0``      opcode               see below
``47:5``     address              43-bit physical address
``54:48``    transaction id       returned; the tag of a command
``63:55``    requester            returned
``95:64``    context              returned
===========  ===================  ==================================

============  =================  ===============================  ==========================  ==========
opcode        name               on a hit                         command on a hit            tag writer
============  =================  ===============================  ==========================  ==========
``0``         ``RD_SHARED``      value set to 0                   ``READ``                    no
``1``         ``RD_UNIQUE``      entry invalidated                ``READ``                    yes
``2``         ``CLEAN_INVALID``  entry invalidated                ``WRITEBACK`` if dirty      yes
``3``         ``MAKE_INVALID``   entry invalidated                none                        yes
``4``         ``LOOKUP``         nothing changes                  none                        no
``5`` to 31   reserved           handled as ``LOOKUP``            none                        no
============  =================  ===============================  ==========================  ==========

A miss changes no entry and sends no command. ``RD_SHARED`` and
``RD_UNIQUE`` are demand requests: they count for the selector and the
bypass tracker (see Replacement and Bypass). ``MAKE_INVALID`` and
``LOOKUP`` never send a command. A request never allocates a line: lines
enter the cache only as L2 victims.

L2 victims
----------

``vic_data`` is one line evicted by the L2, with its data waiting in an L2
buffer.

===========  =================  ==========================================
bits         field              use
===========  =================  ==========================================
``36:0``     line address       ``addr[42:6]``
``37``       dirty              the L2 buffer holds newer data than memory
``38``       shared             other caches may still hold the line
``45:39``    buffer             L2 buffer index; the tag of a command
``63:46``    victim id          returned
===========  =================  ==========================================

A victim is looked up like a request and has one of three outcomes.

=========  ==========================================================  ======================================
outcome    when                                                        effect
=========  ==========================================================  ======================================
updated    the line hits                                               state becomes ``{shared, old dirty | dirty, 1}``, value 0; ``FILL`` if dirty, else no command
inserted   miss, and not bypassed                                      the line is written into the victim way with state ``{shared, dirty, 1}`` and the insertion value; ``EVICT_FILL`` if the old line is valid and dirty, else ``FILL``
bypassed   miss, clean victim, follower set, no invalid way, bypass    nothing is written to the tags; no command
           drawn
=========  ==========================================================  ======================================

Every victim op is a tag writer.

Responses
---------

Every op gives exactly one response, and responses leave in the order in
which the ops were issued. Bit 0 tells the two kinds apart.

Request response (``rsp_data[0]`` is 0):

===========  ===================  ==========================================
bits         field                value
===========  ===================  ==========================================
``0``        kind                 0
``1``        hit
``4:2``      state                the entry's state before the op; 0 on a miss
``8:5``      way                  the hit way; 0 on a miss
``9``        parity error         a way of the set failed parity in this op
``16:10``    transaction id       from the request
``25:17``    requester            from the request
``31:26``    offset               ``addr[5:0]`` of the request
``63:32``    context              from the request
===========  ===================  ==========================================

Victim response (``rsp_data[0]`` is 1):

===========  ===================  ==========================================
bits         field                value
===========  ===================  ==========================================
``0``        kind                 1
``2:1``      outcome              0 updated, 1 inserted, 2 bypassed
``3``        writeback            a dirty line leaves the cache
``7:4``      way                  the hit or inserted way; 0 when bypassed
``8``        parity error         a way of the set failed parity in this op
``45:9``     writeback address    line address of the dirty line that leaves; 0 when writeback is 0
``63:46``    victim id            from the victim
===========  ===================  ==========================================

A dirty line leaves the cache when an insert evicts a valid dirty way. The
writeback address is then that way's tag and the set. The data-array command
has no room for an address, so the response carries it.

A response is not offered while the command FIFO still holds an
``EVICT_FILL`` or ``WRITEBACK`` of an op issued before it, and is offered
from the edge at which that command leaves. A requester that
misses and then reads memory therefore never overtakes a memory write that
the block has ordered. ``READ`` and ``FILL`` hold no response back, and an
op's own command does not hold its own response, so the 6-cycle bound is
unchanged.

Data-array commands
-------------------

=========  =============  =========================================
bits       field          value
=========  =============  =========================================
``9:0``    set
``13:10``  way
``16:14``  operation      see below
``23:17``  tag            transaction id of a request, buffer of a victim
=========  =============  =========================================

=====  ===============  ===================================================
code   operation        data array action
=====  ===============  ===================================================
1      ``READ``         read the line at set and way, send it to the requester
2      ``FILL``         write the line at set and way from L2 buffer ``tag``
3      ``EVICT_FILL``   read the line at set and way to memory, then write it from L2 buffer ``tag``
5      ``WRITEBACK``    read the line at set and way to memory
=====  ===============  ===================================================

Codes 0, 4, 6 and 7 are never sent. Code 4 is reserved, because releases
1.0 and 1.1 send it as ``BYPASS`` (section Earlier releases). Commands leave
in issue order, and each belongs to the op whose response has the same
position among the ops that send a command.

The data array performs commands in the order in which it accepts them, and a
memory write made for a command is seen by every memory read issued after the
command was accepted.

Timing of an op
---------------

An op is accepted at edge E1 (the request is on the port in cycle 0), issued
at E2, reads its bank at E3, compares at E4, writes the tag and replacement
macros at E5, and its response and command are valid at the ports in cycle 6.
With the pipeline idle and the outputs ready, the response of a request
accepted at edge n is valid from edge n+5, for every bank. This is the
6-cycle bound. At most one op issues per cycle.

Order and conflicts
-------------------

The rules below settle every case where two ops meet.

* One set. Ops to the same set issue in the order in which they were
  accepted, across both queues. A request and a victim accepted at the same
  edge are ordered victim first. Each op's effect, response and command are
  then as if the ops were applied one at a time in that order. The wait-for
  masks of an op accepted at edge k cover the entries still queued after edge
  k, so an entry that issues at edge k is not waited for.
* One line in both queues. A victim and a request of the same line follow the
  rule above: a read accepted after a victim of its line sees the inserted
  or updated line.
* Different sets. Ops to different sets may issue in any order, and their
  responses follow their issue order. Requests are otherwise issued oldest
  eligible first, victims strictly in arrival order.
* Same set back to back. No op issues in the cycle after a tag writer to the
  same set. Tag-writer status follows the opcode, so it holds on a miss
  too. Any op may issue in the cycle after a non-writer to the same set, and
  sees that op's replacement values and its parity repairs.
* Bank slots. An op issued at edge k reads its bank at k+1 and writes it at
  k+3, so the bank takes no op issued at k+2.
* Request queue order within a set. A request is not eligible while any
  older request-queue entry holds the same set, whatever that entry waits
  for (a command credit, for example).
* Queue arbitration. When both queues offer an eligible op and the victim
  queue holds at most 12 of its 16 entries, the queue not granted last is
  granted. While it holds more than 12, the victim wins. Victim grants made
  while a request is eligible are counted until a request is granted. At
  three, an eligible request is granted whatever the victim queue holds.
  After a core reset the request is granted first.
* Credits. An op issues only while the response FIFO has room for it and, if
  its opcode can send a command (every op but ``MAKE_INVALID``,
  ``LOOKUP`` and the reserved opcodes), while the command FIFO has room. Both
  FIFOs hold 8 words. Room is counted from issue: an op holds its slots until
  its words leave the FIFOs, and a command slot that it turns out not to need
  is returned at E6, when the op's response enters the response FIFO. A slot
  freed at an edge serves an issue from the next edge on. An op never stalls
  after it has issued.
* Global state. The selector, the bypass exponent and the LFSR change in
  issue order, one op at a time.

The neighbours must keep these rules, which the block relies on:

* A request sent after an L2 has given up a line reaches the block no earlier
  than that victim.
* A victim that sends a command keeps its L2 buffer until the data array has
  read it. A victim that sends none (a clean update or a clean bypass)
  releases its buffer with its response.
* A requester that receives a ``RD_UNIQUE`` hit in state UD or SD owns the
  dirty line and must write it back. A ``MAKE_INVALID`` hit on a dirty entry
  drops the line, because its requester writes the whole line afterwards.

The queues hold ``REQ_QUEUE_DEPTH`` requests (32) and 16 victims.
``req_ready`` is high when the request queue can take a request at the next
edge; ``vic_ready`` likewise.

Replacement
-----------

Each way of a set has a 2-bit re-reference value (RRIP with two bits, after
"RETROSPECTIVE: High Performance Cache Replacement Using Re-Reference
Interval Prediction (RRIP)", sections II.B to II.D).

* A hit that leaves the way valid (``RD_SHARED``, a victim update) sets its
  value to 0. Other ops leave the values as they are, except an insert.
* Victim choice for an insert. An invalid way if there is one, the lowest
  numbered. Otherwise the lowest numbered way holding the largest value
  ``m``, and every way's value then grows by ``3 - m``.
* Insertion value. Static insertion uses 2. Bimodal insertion uses 3, or 2
  when LFSR bits 31:27 are all zero.
* Leader sets. Set ``s`` is a static leader when ``s[9:5] == s[4:0]`` and a
  bimodal leader when ``s[9:5] == ~s[4:0]``, 32 sets of each. Leaders use
  their own policy, followers the selector's choice.
* Selector. A 10-bit saturating counter, reset to 512. A demand miss in a
  static leader increments it, one in a bimodal leader decrements it.
  Followers use bimodal insertion while its bit 9 is 1.
* Override. ``CONTROL.policy`` can force static (1) or bimodal (2) insertion
  in every set. The selector still counts.

Bypass
------

The bypass predictor follows "Cache Replacement Using Re-reference Interval
Prediction with Adaptive Bypassing (RRIPAB)", section Adaptive Bypassing,
with leader sets taking the place of the auxiliary tag directory.

* A clean victim (dirty bit 0) that misses in a follower set with no invalid
  way (a way that fails parity counts as invalid) is bypassed
  with probability 2^-e: when ``CONTROL.bypass`` is 1 and the low ``e`` bits
  of LFSR bits 14:0 are all zero. A dirty victim that misses is never
  bypassed and is inserted whatever the draw gives.
* The exponent ``e`` is 4 bits, from 1 to 15, reset to 6. A written value
  outside that range is clamped to it.
* A bypass arms the set's tracker: competitor tag (the victim's tag bits
  15:0), competitor way (the way that would have been replaced), status
  ``armed`` and ``kept``.
* A demand request that hits the competitor way of an armed tracker with
  ``kept`` set is an effective bypass: ``e`` falls by 1 (the probability
  doubles) and the tracker is cleared. A demand hit on the competitor way is
  an effective bypass even when the op invalidates that way.
* A demand request that misses, in a set whose armed tracker's competitor tag
  equals its tag bits 15:0, is an ineffective bypass: ``e`` rises by 1 and
  the tracker is cleared.
* Any op that invalidates, repairs or replaces the competitor way clears
  ``kept`` and leaves ``armed``. A cleared tracker has all 22 bits zero. A later bypass in the set re-arms the tracker.
* The LFSR is 32 bits, Fibonacci, ``next = {s[30:0], s[31]^s[21]^s[1]^s[0]}``,
  reset to ``32'h1D87_2B41``. It moves 32 steps at once after every victim
  that misses (inserted or bypassed), so no two draws share a bit. A dirty
  victim that misses moves it too, although its bypass draw is not used, so
  the sequence of draws does not depend on the victims' dirty bits. Both
  draws of one op are made from the same value before it moves. A write of
  zero loads ``32'h0000_0001``.

Parity
------

A tag entry is ``{parity[1:0], state[2:0], tag[26:0]}``. ``parity[0]`` makes
the XOR of ``tag[13:0]`` and itself zero; ``parity[1]`` does the same for
``{state, tag[26:14]}``. An all-zero entry has good parity.

With ``CONTROL.parity`` at 1, every op checks the 16 entries of its set. A
way that fails is not a hit and counts as invalid in the victim choice; its
line is dropped and never written back. The op writes that way invalid with
good parity, sets the parity error bit of its response and adds the number of
failed ways to the parity error counter. With ``CONTROL.parity`` at 0 the
check is off, except for ways that the op right before it in the same set
already repaired: those are always taken as invalid, and are neither counted
nor flagged in the response again.

``PARITY_INJECT`` arms a one-shot error. The next op that writes its own
target way (an insert, a victim update, or an invalidation by a request)
writes that entry with ``parity[0]`` inverted, and the register clears. An
invalidation writes an all-zero entry, so with the injection armed it writes
``parity`` 01 and zeros.
Initialization writes and parity repairs do not use it.

Configuration registers
-----------------------

The AXI4-Lite port runs on ``clk_cfg``. It takes one write (address and data
in the same transfer or in either order) and one read at a time. Accesses are
32-bit words; ``wstrb`` selects the bytes written. An address with no
register, or one that is not word aligned, reads 0 and answers ``SLVERR``
(2); every other access answers ``OKAY``. A write to a counter clears it
whatever its data and strobes. A write to ``SELECTOR`` or ``LFSR`` merges
the selected bytes, and the zero rule of ``LFSR`` applies to the merged
value. ``EXPONENT`` clamps ``wdata[3:0]``, so a written 0 becomes 1. A write
whose strobes select none of a register's bytes still counts as a write. A
write is accepted at the later of its address and data handshakes. A write
merges its bytes into the value held before its edge, and an op's update at
that edge is lost.

=========  =================  ======  ===========  =======================================
address    name               access  reset        contents
=========  =================  ======  ===========  =======================================
``0x000``  ``ID``             RO      0x4C54_0102  [31:16] block 0x4C54; [15:0] version 0x0102
``0x004``  ``CONTROL``        RW      0x0000_000C  [1:0] policy: 0 and 3 dynamic, 1 static, 2 bimodal; [2] bypass enable; [3] parity check enable
``0x008``  ``STATUS``         RO                   [0] initialization done
``0x010``  ``SELECTOR``       RW      512          [9:0] selector
``0x014``  ``EXPONENT``       RW      6            [3:0] bypass exponent, clamped to 1 to 15
``0x018``  ``LFSR``           RW      0x1D87_2B41  [31:0] LFSR; a write of 0 loads 1
``0x01C``  ``PARITY_INJECT``  RW      0            [0] armed; write 1 to arm, 0 to disarm
``0x100``  counters           RO/W                 0x100 + 4n, n from 0 to 11; a write clears
=========  =================  ======  ===========  =======================================

Bits that the table does not list read 0 and ignore writes.

``CONTROL`` lives in the ``clk_cfg`` domain. ``SELECTOR``, ``EXPONENT``,
``LFSR``, ``PARITY_INJECT`` and the counters live in the ``clk_core``
domain. A write to one of those acts on the ``clk_core`` edge 1.25 ns after
the ``clk_cfg`` edge at which the write is accepted, and wins over an update
by an op at that edge. A read returns the value held just before the
``clk_cfg`` edge at which the read is accepted. ``CONTROL`` changes at the
accepting ``clk_cfg`` edge, and ops sample it when they issue, so an op
issued at that same edge gets the old value.

====  ==========================  =============================================
n     counter                     counts
====  ==========================  =============================================
0     ``OPS``                     ops issued
1     ``REQ_HITS``                request hits
2     ``REQ_MISSES``              request misses
3     ``VIC_UPDATES``             victims updated
4     ``VIC_INSERTS``             victims inserted
5     ``VIC_BYPASSES``            victims bypassed
6     ``WRITEBACKS``              dirty lines leaving (writeback bit set)
7     ``PARITY_ERRORS``           failed ways, as above
8     ``BYPASS_EFFECTIVE``        effective bypasses
9     ``BYPASS_INEFFECTIVE``      ineffective bypasses
10    ``STATIC_LEADER_MISSES``    demand misses in static leaders
11    ``BIMODAL_LEADER_MISSES``   demand misses in bimodal leaders
====  ==========================  =============================================

Counters are 32 bits and wrap. Each counts an op at the edge where the op's
response enters the response FIFO (E6, one edge after its U stage).
``WRITEBACKS`` counts victim responses whose writeback bit is set, so the
``WRITEBACK`` command of a ``CLEAN_INVALID`` is not counted. Effective and
ineffective bypasses are counted even when ``e`` is already at its limit.

Resets
------

Each reset input is asynchronous to the logic and is synchronized in its own
domain by two flip-flops, which assert and release the internal reset on
clock edges. A reset must be held low for at least four cycles of its own
clock with the clock running. The internal reset of a domain is high from the
second rising edge of its clock after the input falls until the second
rising edge after it rises (the third, where the input changes inside the
first flop's setup window). While it is high:

======================  ===========================================  ==========================================
port                    core reset (``rst_core_n``) alone            configuration reset (``rst_cfg_n``) alone
======================  ===========================================  ==========================================
``req_ready``           low, and low through initialization          unaffected
``vic_ready``           low, and low through initialization          unaffected
``rsp_valid``           low; queued responses are dropped            unaffected
``dac_valid``           low; queued commands are dropped             unaffected
AXI4-Lite readies       low from the next ``clk_cfg`` edge           low
``cfg_bvalid``,         held until taken; each accepted access is    low; an access in progress is dropped
``cfg_rvalid``          answered once
======================  ===========================================  ==========================================

The AXI4-Lite readies are low while either domain is in reset, because its
registers live in both. They are registered, so they rise at the first
``clk_cfg`` edge after the internal configuration reset has fallen, and an
access that waits through a configuration reset is accepted at the second
``clk_cfg`` edge after it. Counted in ``clk_core`` cycles from the first
``clk_cfg`` edge that sees ``rst_cfg_n`` high, that is cycle 6.

The AXI4-Lite port sees the core reset through a ``clk_cfg`` register, so its
readies follow the core's internal reset at the next ``clk_cfg`` edge, at
assertion and at release. An access that waits through a core reset is
therefore accepted at the second ``clk_cfg`` edge after the internal core
reset falls. Only the configuration reset ends an access. An access accepted
before the port closes for a core reset gets exactly one response, which is
held until it is taken. A read returns the value that it read when it was
accepted. A write whose address or data was taken before the port closed
completes when the other half is taken after the port opens again, and it is
then answered. A write to a ``clk_core`` register that would act after the
edge at which the internal core reset rises, up to the edge at which it
falls, is lost, and it is still answered ``OKAY``. A
``CONTROL`` write accepted at the ``clk_cfg`` edge where the port closes for
a core reset is kept.

The core's registers and ``STATUS[0]`` take their reset values at the first
``clk_core`` edge after the internal core reset rises. A core reset returns
``SELECTOR``, ``EXPONENT``, ``LFSR``, ``PARITY_INJECT`` and the counters to
their reset values, drops every op in the queues and the pipeline without a
response or command, and starts initialization. A configuration reset returns
``CONTROL`` to its reset value, which ops issued afterwards sample, and ops
in flight are not affected. ``CONTROL`` takes its reset value at the first
``clk_cfg`` edge after the internal configuration reset rises.

Initialization writes every row of every macro (all ways invalid with good
parity, every value 3, trackers cleared), one row per cycle in all banks at
once, for 256 cycles. ``req_ready`` and ``vic_ready`` rise at the 256th
``clk_core`` edge after the internal core reset falls, and ``STATUS[0]``
turns 1 at that edge. A request offered in the first cycle after that is
accepted.

A request or victim accepted before the internal core reset rises belongs to
the logic that the reset then clears, so it is dropped with it. A write
accepted at the ``clk_cfg`` edge where the configuration reset rises still
acts, and only its response is dropped.

Pin order
---------

Every signal pin is placed on the edge and in the order of the table below.
The pins of the south and north edges run from west to east, those of the
west and east edges from south to north. A bus has one pin per bit, in the bit
order given, so ``req_data[0]`` is the westmost ``req_data`` pin and
``vic_data[0]`` the southernmost ``vic_data`` pin.

=====  ================  =========
edge   port              bits
=====  ================  =========
south  ``clk_core``
south  ``rst_core_n``
south  ``req_valid``
south  ``req_ready``
south  ``req_data``      0 to 95
south  ``rsp_valid``
south  ``rsp_ready``
south  ``rsp_data``      0 to 63
north  ``dac_valid``
north  ``dac_ready``
north  ``dac_data``      0 to 23
west   ``vic_valid``
west   ``vic_ready``
west   ``vic_data``      0 to 63
east   ``clk_cfg``
east   ``rst_cfg_n``
east   ``cfg_awvalid``
east   ``cfg_awready``
east   ``cfg_awaddr``    0 to 11
east   ``cfg_wvalid``
east   ``cfg_wready``
east   ``cfg_wdata``     0 to 31
east   ``cfg_wstrb``     0 to 3
east   ``cfg_bvalid``
east   ``cfg_bready``
east   ``cfg_bresp``     0 to 1
east   ``cfg_arvalid``
east   ``cfg_arready``
east   ``cfg_araddr``    0 to 11
east   ``cfg_rvalid``
east   ``cfg_rready``
east   ``cfg_rdata``     0 to 31
east   ``cfg_rresp``     0 to 1
east   ``scan_en``
east   ``scan_in``       0 to 15
east   ``scan_out``      0 to 15
=====  ================  =========

The pins of an edge form one row at a nominal pitch of 0.384 um. The south
row and the north row are centred on the middle of their edge, which is the
gap between banks 0 and 1 and between banks 2 and 3. The west row is centred
on the band between the macro rows, and the east row lies below the corner
keep-out. Along each row the pins alternate between two layers, starting
with the lower: M5 and M7 on the south and north edges, M4 and M6 on the west
and east edges.

The pin check in CI reads this table from this section and fails when a
placed pin is on another edge or out of this order. A change to the table
must therefore come with the same change to the floorplan settings, and the
reverse.

Earlier releases
----------------

Release 1.3 differs from release 1.2 only inside the block, where the clock
of every SRAM macro is gated, so nothing at the ports or in the registers
tells the two apart. Releases 1.0 to 1.3 differ from this specification at the
AXI4-Lite port through a core reset alone. There an access that the port had
accepted lost its response, or a write the half that had been taken, when
the port closed, and the readies rose one ``clk_cfg`` edge later than section
Resets gives. Release 1.4 keeps the ``ID`` of releases 1.2 and 1.3, so
software cannot tell it from them by the register. Releases 1.0 and 1.1 share
one RTL and differ from this specification also in ``ID`` and in the bypass
of a dirty victim.

==========  ===============  ====================================================
release     ``ID``           dirty victim that misses with the bypass drawn
==========  ===============  ====================================================
1.0, 1.1    0x4C54_0100      bypassed
1.2 to 1.4  0x4C54_0102      inserted
==========  ===============  ====================================================

In releases 1.0 and 1.1 a dirty victim that misses in a follower set with no
invalid way is bypassed by the same draw as a clean one, and arms the
tracker in the same way. The block then sends ``BYPASS`` (code 4, way 0),
which writes L2 buffer ``tag`` to memory, and a later response is held
behind it as behind an ``EVICT_FILL``. The victim's response has the outcome
bypassed and the writeback bit set, with the victim's own line address as
the writeback address, and the bypass is counted in both ``VIC_BYPASSES``
and ``WRITEBACKS``. The LFSR draws the same sequence in every release.
