Model checking
==============

Two Murphi models check the ordering rules of ``llc_tag`` at the smallest
size at which ops collide. ``model/llc_messages.m`` applies the requests and
L2 victims to the line states of one set, with an abstract L2, data array and
memory around the block. ``model/llc_pipeline.m`` follows one bank of the set
pipeline cycle by cycle, from the queues through stage U, and holds the rule
that only a clean victim can be bypassed. Both are checked with rumur (Debian
package ``rumur``) by ``make model``, which runs outside CI.

Running the models
------------------

``make model`` installs rumur if it is missing, generates each verifier with
``rumur --threads 2 --deadlock-detection off``, compiles it with
``cc -O2 -mcx16 -pthread`` and runs it under a 300 s limit. The target fails
when a verifier reports an error, runs out of time or cannot run. It also
builds three weakened copies, each with one constant of its model flipped by
``sed``, and requires each copy to fail with its own message, so that every
run shows that the checks can fail. A copy that passes, or fails with another
message, fails the target.

===========================  ================================  ===============================
copy                         constant                          expected failure
===========================  ================================  ===============================
``llc_messages_weak``        ``RESPONSE_AFTER_WRITES: false``  ``read returned stale data``
``llc_pipeline_weak``        ``WEAK_REQUEST_ORDER: true``      ``issued out of arrival order``
``llc_pipeline_dirty_weak``  ``WEAK_DIRTY_BYPASS: true``       ``dirty victim bypassed``
===========================  ================================  ===============================

Outputs and logs go to ``build/model/``. Fields of idle queue entries, FIFO
slots and pipeline stages are undefined, so that an empty slot has one state.
The figures below are from ``make model`` on release 1.4's sources.

===========================  ==========  =====================  ===========  ================
model                        state bits  states                 rules fired  time (2 threads)
===========================  ==========  =====================  ===========  ================
``llc_messages``             171         234,042                718,785      9 s
``llc_pipeline``             266         4,267,278              11,081,383   127 s
``llc_messages_weak``        171         error after 16,428     38,306       under 1 s
``llc_pipeline_weak``        266         error after 671,057    909,574      8 s
``llc_pipeline_dirty_weak``  266         error after 3,031,102  6,657,718    83 s
===========================  ==========  =====================  ===========  ================

With two threads the point at which a weakened copy stops varies from run to
run.

Every cover point of every model is reached. A cover point that is never
reached is an error.

Message model
-------------

The set has one way, which two lines compete for. The block takes one op at
a time from a single inbound queue of three ops in arrival order, which is
what the same-set order rule gives, and applies the tables of the interface
specification (sections Requests and L2 victims). The bypass draw is free
wherever a victim misses a full set. Outputs go to a response FIFO and a
command FIFO of three words each, which drain independently.

One abstract L2 holds each line in state I, S, U or M, has one request
outstanding per line and owns two victim buffers. It sends every request
kind that its state allows and a victim with either value of the shared bit,
drops clean lines silently and stores to a line it holds in U. The same agent issues
``CLEAN_INVALID`` and ``MAKE_INVALID`` for a line it does not hold, and after
a ``MAKE_INVALID`` writes the whole line to memory. On a miss it reads
memory. The data array performs each command when it takes it from the port:
``READ`` delivers data, ``FILL`` copies a buffer, ``EVICT_FILL``,
``BYPASS`` and ``WRITEBACK`` write memory.

Data is tracked as one bit per copy that says whether the copy is current. A
store or a full-line write clears the bit of every other copy of the line.

==========  ===================================================================
check       property
==========  ===================================================================
ownership   A line has at most one dirty owner among the L2 in M, a queued dirty
            victim, a dirty entry, a queued ``EVICT_FILL``, ``BYPASS`` or
            ``WRITEBACK``, and a ``RD_UNIQUE`` that took a dirty line. A line
            with no owner and no ``MAKE_INVALID`` in progress is current in
            memory, so a dirty line is never dropped. A line held in U or M by
            the L2 is not in the cache.
data        Every read, a hit through ``READ`` or a miss through memory,
            returns current data. ``READ``, ``EVICT_FILL`` and ``WRITEBACK``
            find their own line in the way, and every buffer command finds
            its buffer still allocated.
order       A read that arrives after a victim of its line returns current
            data, whatever the rates at which the two output FIFOs drain.
            Arrival order and issue order of the outputs hold by
            construction.
unexpected  A dirty victim that hits a dirty entry, a victim hit or an eviction
            in a state that has none, and a response or data for a request
            that is not outstanding are errors.
deadlock    From every state, a state with all queues and FIFOs empty and no
            request outstanding can be reached.
==========  ===================================================================

Left out: replacement values, parity, the tag pipeline (the pipeline model
covers it), more than one way, other sets, configuration and resets. Only
one L2 is modelled, so the shared bit of a victim is a free hint and never
contradicts another cache.

Pipeline model
--------------

One bank holds two sets of two ways, and each set has three possible tags. A
tag entry holds a valid bit, a tag and a parity-failure bit. The replacement
word holds the two 2-bit values. The request queue and the victim queue have
two entries each, and four ops arrive in all, each on its port at any time.
A victim carries a dirty flag, chosen freely at the port, which selects its
command. The response FIFO holds two words and the command FIFO one, and each
is popped at any edge, so credits run out.

Each edge applies, from the state before it: stage U of the op issued three
edges earlier (merge with the forwarded replacement word and repair mask,
write of both macros, U result register), the read of the op issued one edge
earlier, the arbiter, and the queue writes. The arbiter has every term of the
interface specification (section Order and conflicts): valid, bank slot,
same-set tag writer in the issue register, wait-for masks across both queues,
the older same-set request rule, response and command credits, oldest
eligible request first, victims in order, alternation, victim priority above
three quarters full and the three-grant limit. The parity check setting, the
bypass draw and the one-shot injection are chosen freely in U where they
change the result. The draw is offered only to a clean victim that misses a
full set, so a dirty one is inserted.

============  ==================================================================
check         property
============  ==================================================================
data          At stage U the row and word that an op uses, after forwarding,
              equal the macro contents at that edge. Every earlier op has
              written by then, so these are the contents that ops applied one
              at a time in issue order would give.
row write     The row written at U equals the op applied to those contents, so
              no stale row is written back.
dirty insert  A dirty victim that misses a set with no invalid way is inserted.
order         An op never issues while an older op of its set, in either queue,
              is still queued. A victim and a request accepted at one edge
              count the victim as older.
bank          A macro is never read and written at one edge.
deadlock      With the pipeline empty and every credit back, some queued op is
              eligible. Arrivals are finite, so every op issues.
============  ==================================================================

Two cover points require that a dirty and a clean victim each reach U and
miss a full set.

Left out: more banks, the tracker, selector, exponent and LFSR (one op is in
U at a time, so they follow issue order), the shared and dirty bits of the
tag entries, ``CLEAN_INVALID`` (in the pipeline it acts like ``RD_UNIQUE``),
and bimodal insertion (every insert uses value 2). Stage O is folded into U,
so a word enters its FIFO one edge early. The three-grant limit is never
reached, because it needs four victims queued ahead of a request, and the
testbench run ``+test=fairness`` covers it.

Dirty victims
-------------

The rule that a dirty victim is never bypassed came with release 1.2. It was
first checked on a patched copy of release 1.1's pipeline model (commit
1703764) and is now part of ``model/llc_pipeline.m``. The rule only removes
transitions. In release 1.3's model it left the state count at 4,340,022
and fired 888 fewer rules, so every state that a dirty bypass reaches is also
reached by another path. The trace of ``llc_pipeline_dirty_weak`` ends with a dirty
victim that misses a full set and is bypassed. The testbench fails on any
bypassed dirty victim in every run, and ``+test=bypass`` sends dirty and
clean victims into full sets while the draw often permits a bypass.

That a dirty victim still moves the LFSR, and that only a clean bypass arms
the tracker, is left to the testbench, which checks both against the
reference model (``+test=bypass``). The message model still lets a dirty
victim that misses a full set be bypassed with ``BYPASS``, as release 1.1
did, so the block's behaviour is a subset of the one that it explores. Its
ownership, data, order and unexpected checks therefore hold with the rule.
Its deadlock check has not been run with the dirty bypass removed.

Rules the models settle
-----------------------

The models rest on the rules below. Each belongs in the section of the
interface specification named with it.

========================  =====================================================
section                   rule
========================  =====================================================
Responses                 A response is not offered while the command FIFO
                          holds an ``EVICT_FILL``, ``BYPASS`` or ``WRITEBACK``
                          of an op issued before it. ``READ`` and ``FILL`` hold
                          nothing back, so the 6-cycle bound is unchanged.
Data-array commands       The data array performs commands in the order it
                          accepts them, and a memory write made for a command
                          is seen by every memory read issued after the
                          command was accepted.
L2 victims                A victim that sends a command keeps its L2 buffer
                          until the data array has read it. A victim that sends
                          none (a clean update or a clean bypass) releases its
                          buffer with its response.
Requests                  A ``RD_UNIQUE`` that hits ``UD`` or ``SD`` hands the
                          dirty line to the requester, which must write it
                          back. The response state tells the requester so.
                          A ``CLEAN_INVALID`` response does not mean that
                          memory has been written.
Requests                  A ``MAKE_INVALID`` that hits a dirty entry drops the
                          line without a writeback. Its requester writes the
                          whole line after the response.
L2 victims                A dirty victim is sent only for a line the L2 held
                          unique, so it never hits a dirty entry.
Order and conflicts       A request that is sent after an L2 has given up a
                          line reaches the block no earlier than that victim.
Order and conflicts       The wait-for masks of an op accepted at edge k cover
                          the entries still queued after edge k. An entry that
                          issues at edge k is not waited for.
Order and conflicts       The grant alternates on the last grant made, whether
                          or not both queues offered an op, and the request
                          wins the first grant after reset. The count of
                          victim grants made while an eligible request waits
                          is kept until a request is granted.
Order and conflicts       FIFO room is counted from issue. An op holds a
                          response slot, and a command slot if its opcode can
                          send a command, until its word leaves the FIFO. An
                          unused command slot is returned at E6, when the
                          op's response enters the response FIFO.
Parity                    Ways repaired by the op issued one edge earlier to
                          the same set are written invalid with good parity in
                          the next op's own merged write. Invalid entries are
                          checked too, and one that fails is counted and
                          rewritten.
========================  =====================================================

Counterexamples
---------------

Each case below was found by a model and is covered by a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - scenario
     - outcome and rule
     - testbench run
   * - The L2 writes line X and evicts it dirty. The victim is inserted
       (``FILL``), then a ``CLEAN_INVALID`` of X hits ``UD`` and queues a
       ``WRITEBACK``. With ``dac_ready`` low, a ``RD_SHARED`` of X misses and
       its response leaves at once.
     - The requester reads the old line from memory. In release 1.1 a dirty
       victim that is bypassed (``BYPASS``) fails the same way. The response
       rule above holds the miss response until the ``WRITEBACK`` has left.
     - ``+test=order``
   * - Victim V of set 0 takes the last command credit. ``RD_SHARED`` R1 and
       then ``MAKE_INVALID`` R2, both of set 1, are queued behind it.
     - R2 issues ahead of R1, because ``MAKE_INVALID`` needs no command
       credit. This is the weakened model, in which a request waits only for
       older eligible requests. The older same-set request rule prevents it.
     - ``+test=order``, ``+test=fairness``
   * - Request R of set S is accepted at the edge at which victim V of set S
       issues, and its mask is taken from the queue before the edge.
     - R waits for a slot that is empty or holds a younger victim that waits
       for R, so neither issues. The mask rule above prevents it.
     - ``+test=order``
   * - A ``RD_SHARED`` at k repairs a failed way, and a same-set op at k+1
       with the check off writes its captured row.
     - The corrupt entry is written back valid, undoing the repair. The
       parity rule above prevents it.
     - ``+test=parity``

The first two cases are the weakened copies ``llc_messages_weak`` and
``llc_pipeline_weak``. The last two were seen with the mask taken before the
edge and with the repair mask left out of the written row. Leaving out
forwarding or the same-set stall, or issuing into a blocked bank, also fails
the data or bank check, and those cases are covered by ``+test=sameset``.
