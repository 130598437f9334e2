r26: release 1.1's clock stage rebuilt as the reference for the gated macros
==========================================================================

``make cts THREADS=8`` at commit bc68f9d (release 1.1's flow) in a fresh
clone with an empty build folder. Release 1.1's macro clock arrivals were
never recorded per macro, and release 1.3 must land its gated macros on
them, so the clock stage was built again. The stage repeated run r22
exactly::

  cts: wns -4.4 tns -24.4
  clock: 1581 branches from 119.3 to 540.4 ps, target 466.4 ps
  clock: 778 delay buffers, branches now from 452.9 to 540.4 ps

Both figures and the 778 balance buffers are r22's. ``scripts/macro_clock.tcl``
(at commit f0c6856, one corner a session, placement parasitics with the
tree on M5, the functional constraints) then reported every macro:

======  ===============  ===============  =========  =========  ===============  =========
bank    arrival at SS    macro less       worst U    worst R    arrival at FF    worst
        (ps)             launch, SS (ps)  at SS      at SS      (ps)             hold, FF
======  ===============  ===============  =========  =========  ===============  =========
0       472.0 to 521.9   -1.1 to +49.2    +0.4       +105.8     285.1 to 323.2   +6.0
1       476.7 to 532.3   +23.0 to +77.6   +12.6      +178.9     289.0 to 331.4   +3.7
2       495.3 to 506.1   +28.4 to +45.6   -4.4       +181.6     306.3 to 310.6   +10.1
3       503.1 to 520.8   +53.7 to +75.0   +7.0       +170.2     308.6 to 319.8   +2.0
======  ===============  ===============  =========  =========  ===============  =========

"Launch" is the mean clock arrival of the registers that launch into the
macro's ``wd_in``, ``we_in`` and ``ce_in``. U is setup into those pins, R
setup from the macro's read data, hold is into every macro input. The T
class (issue register into ``addr_in`` and ``ce_in``) had +491.1 ps or more
in every bank. Run r27 compares release 1.3's macros with these, macro by
macro. Only the clock stage was run, and release 1.1's routed figures are
those of run r23.
