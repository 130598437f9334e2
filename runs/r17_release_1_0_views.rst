r17: views, own reports and clock pins on the 1.0 database
==========================================================

Measurements on run r16's routed database (the signed release 1.0, commit
fd168d2) and on the parasitics that its sign-off run extracted. No stage ran.
They decided the basis of the Liberty views, the set-up of the farthest-bank
report and the buffer at each clock pin.

Liberty views
-------------

The SS model was written twice from the same database, once with the
functional constraints as read and once with the driving cell removed from
the inputs. ``BUFx2_ASAP7_75t_R`` on the ``clk_core`` pin, which drives the
trunk wire to the root buffer (23.7 fF), took 102 ps at SS in
``report_checks``, and the model carried it in its insertion delay and so in
every arc of the clock. On data inputs the driver's delay was in the setup and
hold arcs as well (``req_valid`` 47.1 ps in the model against 48.4 ps of
driver delay in the path report). ``set_input_transition 0`` and
``set_drive 0`` after the SDC left the model byte for byte the same, since
OpenSTA keeps the driving cell; the cell must be cleared first.

The views are now written with every input ideal. ``scripts/compare_liberty.py``
compared the 1.0 view of each corner with the new one, 643 arcs on 401 pins.
The differences, new less old, by port group, are tabled in Integration notes,
section Views. The main ones:

==============  ===============  ===============  ===============
arcs            SS (ps)          TT (ps)          FF (ps)
==============  ===============  ===============  ===============
clk_core        -85.7 to -64.1   -45.0 to -38.6   -26.5 to -24.9
  insertion
clk_cfg         -27.5 to -21.7   -16.6 to -14.3   -11.0 to -10.2
  insertion
vic_ setup      +54.0 to +80.5   +27.5 to +40.8   +15.8 to +24.1
vic_ hold       -82.8 to -57.3   -42.2 to -29.4   -25.0 to -16.9
clock to        -87.2 to -82.8   -45.0 to -44.9   -27.1 to -25.1
  output, core
==============  ===============  ===============  ===============

With both the model and the block's own port timing on the ideal basis,
setup and hold agreed within 0.01 ps and clock-to-output within 2.3 ps at
every corner, so the check's margin went from 5 to 3 ps. A model with the
driver on the clock pins misses it by 81 to 87 ps on ``clk_core`` figures
and 26 to 27 ps on ``clk_cfg`` figures at SS::

  liberty: PASS, llc_tag_SS agrees with the block's port timing at slow within 3.0 ps
  liberty: FAIL, 68 of the figures of llc_tag_SS differ from the block's by more than 3.0 ps or are missing

Farthest-bank report
--------------------

``make farthest-bank`` gave ``vic_data[0]`` into
``u_vic_queue.gen_entry[7].wait_req_q[29]`` at -5.3 ps, where sign-off's
``slack`` check gave +1.6 ps on the same parasitics. Both paths were reported
line by line. Cells, slews, loads, capture clock, uncertainty and pessimism
removal agreed. Only the launch reference differed, the register from which
``at_mean_arrival`` counts the port budgets::

  own       517.32 ^ u_req_queue.gen_entry[4].data_q[31]$_DFF_P_/CLK   slack -5.26
  sign-off  510.49 ^ u_req_queue.gen_entry[28].data_q[29]$_DFF_P_/CLK  slack +1.56

``at_mean_arrival`` picks its register from the arrivals as they stand when the SDC
is read. The report read the SDC before the parasitics, and sign-off reads
them first. With the parasitics read first the report gives +1.6 ps, and the
bank figures (bank 2: T +531.2, O +423.6, U +223.7 ps) do not move, since
they are register-to-register paths. Sign-off also reads the clock gates'
views without the condition on their CLK to GCLK fall arc. A run with its
library list gave the same report, and that arc times no register of this
design.

Clock pins
----------

The trees of the two clocks are balanced by the flow with the constraints'
``BUFx2_ASAP7_75t_R`` on each clock pin. That cell was slower on
``clk_core`` (23.7 fF) than on ``clk_cfg`` (4.6 fF), so seen from the pins,
as the new models see them, ``clk_cfg`` reached its registers about 59 ps
later than the flow intended at SS. The paths between the clocks were timed
both ways (the constraints' 28 ps of hold uncertainty on these paths include
20 ps for the skew between the pins):

=======================  ==================  ==================
hold, worst path         driver on the pins  ideal pins
=======================  ==================  ==================
clk_core to clk_cfg, SS  +46.9 ps            -1.2 ps
clk_core to clk_cfg, FF  +5.4 ps             -8.2 ps
clk_cfg to clk_core, SS  +80.0 ps            +146.8 ps
clk_cfg to clk_core, FF  +26.4 ps            +44.9 ps
=======================  ==================  ==================

A chip that drives the pins from stronger cells than ``BUFx2`` would lose
the crossing's hold margin. Each clock pin now has a buffer of its own next
to it (run r20), so both pins carry one cell's input and a short wire.

Not run here: the sign-off command, and any stage of the flow.
