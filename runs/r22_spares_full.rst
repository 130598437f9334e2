r22: spare cells and clock pin buffers from an empty build folder
=================================================================

One ``make signoff`` from an empty build folder of commit 4e5bce1, in a fresh
clone, 8 threads for the stages and 14 for detailed routing and the final
stage. It carries the spare cells, the buffers at the clock pins, the second
setup repair at global route, and the corrected views and reports. Its
routed database is the one that release 1.1 signs (run r23).

Flow
----

==========  ========  ==========================================
stage       time      result
==========  ========  ==========================================
synthesis   129 s     49,319 cells, as in run r16
gplace      344 s
place       69 s      -2.5 ps (TNS -14.6), 90 spare groups, 1,260
                      cells
cts         543 s     -4.4 ps (TNS -24.4), 778 balance buffers
groute      456 s     -24.2 ps after the hold cells, +0.1 ps (TNS
                      0.0) after the second repair, 469 delay cells
route       3,120 s   0 violations after 6 iterations
extract     33 s
final       193 s     +0.4 ps in the flow's own view
gds         10 s
==========  ========  ==========================================

The router went from 20,487 violations to 2,818, 1,777, 25, 8 and 0::

  [INFO DRT-0267] cpu time = 09:56:54, elapsed time = 00:50:54, memory = 21687.64 (MB), peak = 25875.22 (MB)

Sign-off run
------------

``signoff run signoff/llc_tag.toml -j 14 --record`` (signoff 1.6d)::

  SIGNOFF FAIL llc_tag (not signed off): 25 passed; failed: gatesim, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Three checks failed, and all 15 own checks passed.

* ``slack``: hold at FF -4.2 ps on ``gen_bank[2].u_bank.u_word_q[29]`` into
  the write data of bank 2's replacement macro, the endpoint that run r14
  missed as well. Its five gates and its launching flop were already RVT,
  and the macro's clock arrived 69 ps after the flop's.
* ``electrical``: two pins over the 320 ps slew limit at SS, 326.8 ps at
  ``input185/A`` and 325.3 ps at ``hold16809/Y``. ``hold16809`` is an
  ``HB4xp67`` that the clock stage's hold repair put on the net of
  ``req_data[64]`` near its pin, 62 um from the input buffer, and the ECO
  swapped no hold cell for slew.
* ``gatesim``: test ``reset_core`` on the final netlist from random start 3.
  A victim was being offered when the second core reset came (``vic_busy 1
  vic_valid 1`` at edge 1260), was taken after the initialization and drew
  from the LFSR, so both the block and the bench's own model read
  ``b7558a10``, the reset value advanced once. The bench expected the reset
  value as a constant. The other 23 runs, on both netlists, passed.

The fixes: the bench now expects the model's values there (commit ffb092d),
and the ECO may speed a hold delay cell for slew and move the clock buffers
around a hold miss that no data-path swap can take (commit bc68f9d). Both are
in run r23.

Where the spares moved cells and wires, against run r16:

=====================================  ===============  ===============
figure                                 r16              r22
=====================================  ===============  ===============
placed cells (sign-off)                57,858           59,970
cell area                              9,609 um2        9,839 um2
band utilization by cells              25.5%            26.0%
pin channel utilization by cells       27.2%            27.9%
wire length                            770,952 um       775,947 um
router iterations and time             7, 48 min 52 s   6, 50 min 54 s
setup at SS                            +1.6 ps          +1.7 ps
hold at SS, TT, FF                     +13.0, +11.7,    +12.6, +12.8,
                                       +5.1 ps          -4.2 ps
port skew, clk_core at SS              56.1 ps          61.1 ps
=====================================  ===============  ===============

The band and channel figures count standard-cell area, fillers, decaps and
taps aside, over the area that the macros leave in each (a short script on
the final databases, not kept). All 1,260 spare cells stand in the band. The
clock pin buffers took about 70 ps out of the ``clk_core`` insertion at SS
(mean at the port registers 426 ps against 479 ps).
