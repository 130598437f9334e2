r19: spare cells from an empty build folder, stopped at routing
===============================================================

``make signoff`` from an empty build folder of commit 74219b7, which carries
the spare cells and the corrected views and reports, at 8 threads. It was
stopped once detailed routing had begun, because the clock-pin measurement
of run r17 called for a change to the clock stage.

=========  ========  ==========================================
stage      time      result
=========  ========  ==========================================
synthesis  111 s     same netlist as run r16
gplace     332 s     same placement as run r16
place      60 s      -2.5 ps (TNS -14.6), 90 spare groups
cts        420 s     -6.0 ps (TNS -31.9)
groute     350 s     -2.6 ps (TNS -2.6)
route      stopped
=========  ========  ==========================================

Every figure up to global route equals the stage trial of run r18, which ran
the same inputs from r16's global placement at the same thread count.
