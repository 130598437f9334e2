r24: release 1.2, first ECO runs
================================

Release 1.2 (a dirty L2 victim is never bypassed, ``ID`` 0x4C54_0102) was
made as a metal-only ECO on run r23's final database, in r22's build folder,
where the content stamps kept every stage of release 1.1. The ECO stage, the
patched synthesis and the ECO's sign-off ran there at commits f46febb to
48f9969, with ``signoff`` 1.6d.

Patch point
-----------

The plan was to join the dirty term on the bank's own early flags. Tracing
release 1.1's netlist from ``u_bypass.bypass_ok_q`` showed that the
permission enters the banks' update logic at 145 gate inputs (37, 33, 38 and
28 in banks 0 to 3, plus the counters' two each), in both polarities, each
combining it with other early terms. No single early point exists, so each
bank's branches of the permission tree are gated at their branch point with
the bank's ``u_dirty_q`` (an AO22 as AND on the true branch, a NAND2 on the
inverted one). ``ID`` bit 1 takes a NOR2 of the existing inverted ``ar_take``
and nonzero-address nets, ORed in by an AO22 ahead of ``r_data_q[1]``. Ten
spares in all, chosen as the free spare of each kind nearest to the loads.

At SS on run r23's sign-off parasitics (``scripts/eco_paths.tcl``) the
permission had 89.9 ps of slack to bank 0's macro pins, 111.5 to bank 1's,
109.0 to bank 2's and 165.5 to bank 3's; the dirty flags had 505 to 683 ps.

Routing the change
------------------

The first trial rerouted the whole die, as ``detailed_route`` does on a
routed database: iteration 0 took 17 minutes on 8 threads and left 1,296
violations, and iteration 1 again covered the whole die. It was stopped.

The stage now holds every net that the change leaves alone as special wires
(``flow/lib/hold_wires.py``), routes the changed nets alone
(``flow/lib/spare_route.tcl``) and puts the held wires back
(``flow/lib/restore_wires.py``). Three faults were found and fixed on the
way:

- ``[ERROR DRT-0218] Guide is not connected to design``: release 1.1's
  guides stay in the database, so every net's guides are cleared.
- ``Signal 11 ... odb::dbITerm::setAccessPoint``: the router crashed
  writing its access points over release 1.1's, so the pins' preferred access
  points are cleared before the route.
- The router drops the wire of every net that it reads as special (the first
  restore check read ``_00000_ changed its wire: 139 299 -> none`` for all
  61,291 held nets), so the held wires are encoded again from the database
  before the hold and compared shape by shape.

In the first GDS of r24, M2 differed from release 1.1 in 54,126 polygons:
``dbWire.getShape`` returns nothing for a min-area patch, so the restore put
every patch at the origin and the comparison, built on the same call, saw
nothing. Patches are now read from the raw wire stream. The DEFs of both
releases then agree on every net but the 33 changed ones.

ECO sign-off
------------

The ECO's sign-off run (``signoff run signoff/llc_tag_eco.toml --record``)
passed every check but one:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 575 s
           fail rules/Corner_Spacing/M2: 2 ... _01531_ and spare_grid_43_low at 30.877 183.393 um, ...
           fail rules/Corner_Spacing/M3: 5 ... _01531_ and eco_bank2_bypass_blocked at 30.807 183.391 um, ...
   PASS  frozen       10 of 10 items passed, 253 s
   PASS  faults       4 of 4 items passed, 211 s

The router does not hold a new wire to corner spacing against a wire held as
special. The six held neighbours in the seven conflicts are routed again with
the change (``reroute_nets`` in ``eco/release_1_2.tcl``), and run r25 follows.

======================================  ========================  ========================
figure                                  release 1.1 (r23)         r24 ECO
======================================  ========================  ========================
setup at SS                             +1.7 ps                   +2.0 ps
hold at SS, TT, FF                      +12.6, +12.8, +5.2 ps     +12.9, +12.8, +5.2 ps
port skew ``clk_core`` at SS            61.1 ps                   61.1 ps
IR drop                                 0.96%                     0.96%
power                                   116.9 mW                  116.9 mW
cells added, removed, moved, resized    not applicable            0, 0, 0, 0
nets routed again                       not applicable            33
faults caught                           not applicable            4 of 4
======================================  ========================  ========================

Each fault was caught as intended: ``no_dirty_term`` by the bench
(``BENCH FAIL: edge 5701: victim line=195967152b set=299 dirty=1``),
``id_unchanged`` by the bench (``ID read 4c540100``), ``gate_left_out`` by
equiv (282 of 11,823 registers' next states differ) and ``spare_moved`` by
frozen (``base_layers: 2 changes``).

Also run, as probes: the patched bench on release 1.1's netlists (a copy of
the ECO configuration pointed at release 1.1's synthesis and final database,
``--only gatesim``) failed all 24 runs, among them
``BENCH FAIL: edge 1351: dirty victim bypassed: victim outcome=2 writeback=1``
and ``command set=304 way=0 op=4 tag=4 sent`` on the final netlist; the
digest check failed on release 1.1's database with one flop moved by one site
(``base layers: FAIL, 227514 instances with digest 31f5be4e...``).
