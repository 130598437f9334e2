r15: hold swaps of launching flip-flops in the ECO
==================================================

``make signoff`` of commit 090755f on run r14's build folder. Only the
final stage's inputs had changed, so make ran the extraction, the final
stage with the ECO, the GDS, the sign-off run and the own checks again, on
r14's routed database.

Cause and fix
-------------

r14's two hold misses at FF were macro write-data pins behind gates that
were all of the slowest flavour, so the ECO's hold swaps found no gate to
slow down. Their launching flip-flops were LVT. Commit 090755f lets a
flip-flop on a short path go one flavour slower as well, where its own data
and scan inputs keep the 40 ps of setup slack that a swapped gate must keep
and twice the 5 ps hold margin. A flavour swap moves no wire, so nothing is
routed again. The final stage reported::

  eco: round 0, 43 hold endpoints below 5.0 ps, 85 cells one flavour slower
  eco: round 1, 1 hold endpoints below 5.0 ps, 2 cells one flavour slower
  eco: round 2, 0 hold endpoints below 5.0 ps, 0 cells one flavour slower
  eco: 87 threshold-voltage swaps for hold
  eco: 0 hold swaps undone for slew
  eco: 0 cells added or resized, 0 nets changed
  final: wns 1.0 tns 0.0

Against r14's final netlist, 159 cells changed flavour, 38 of them
flip-flops that went from LVT to RVT (``SDFHx1``).

Result
------

::

  SIGNOFF FAIL llc_tag (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failed checks reported only "nothing fails under the pending row:
remove the row". Every item of both passed:

==================  ==========================  ==========================
check               r14                         r15
==================  ==========================  ==========================
setup at SS         +1.6 ps                     +1.6 ps
hold at SS, TT, FF  +13.0, +11.7, -0.3 ps       +13.0, +11.7, +5.1 ps
slew at SS          none over, 311.2 ps         none over, 311.2 ps
SLVT share          8.5%                        8.5%
==================  ==========================  ==========================

The worst hold at FF is now ``gen_bank[0].u_bank.u_entries_q[353]`` into
``wd_in[97]`` of a tag macro. With the pending list removed (commit
fd168d2), ``signoff run --only slack,electrical`` on this database gave
both checks PASS. All 13 own checks of ``make signoff`` passed.

Since r15 did not start from an empty build folder, run r16 repeats the
whole flow from one.
