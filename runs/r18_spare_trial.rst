r18: spare cells, sign-off probes and a stage trial
===================================================

Spare cells were tried in two ways before the full build: added to run r16's
final database, to see how the sign-off checks treat them, and in a stage
trial from run r16's global placement through global route, to see what
they cost.

Sign-off probes
---------------

``flow/llc_tag/spares.tcl`` was run on r16's ``6_final.odb`` with the fillers
removed, followed by detailed placement (88 groups, 1,232 cells, 2.08% of
59,090 placed cells). The routing was left stale, so only checks that read
the netlist and the placement were run, with ``files.odb`` pointed at the
probe database and ``files.synth`` at r16's netlist, in a configuration kept
outside the project::

  signoff run probe.toml --only size,structure,equiv,rtl,gatesim,placement

=========  ==========================  ==========================
check      spare flops' clock tied     spare flops on clk_core
=========  ==========================  ==========================
placement  4 of 4                      4 of 4
size       2 of 2, 45,266 of 96,000    2 of 2, 45,266 of 96,000
structure  7 of 7                      7 of 7
equiv      6 of 6                      6 of 6
rtl        6 of 6                      6 of 6
gatesim    24 of 24                    24 of 24
crossings  not run                     6 of 6
=========  ==========================  ==========================

The size check counts the synthesized netlist, which has no spares. Every
check passed with no entry in the configuration. With the flops' clock pins
on the tie net, ``check_setup -verbose`` under the functional constraints
listed all 88 spare flop clock pins as registers without a clock, which the
sign-off ``constrained`` check does not allow, so the spare flops hang on
``clk_core``. With them there, ``check_setup`` was clean.

Stage trial
-----------

The first trial stopped in the clock stage::

  [ERROR ODB-0372] Attempt to disconnect iterm spare_bank1_channel_1_flop/SI of dont_touch net spare_bank1_channel_1_low

The scan chains are restitched after the tree in tree order, and every
``SDF`` flop was taken as a chain member. The spare flops are now left out
of the restitching and of the floorplan check's chain count.

The second trial ran place, clock tree and global route on r16's global
placement, at 8 threads, with 90 groups (1,260 cells). The flow places the
groups from the registers' positions after timing repair, which differ a
little from those of the final database, hence 90 rather than 88.

=====================  ==================  ==================
stage                  r16                 with spares
=====================  ==================  ==================
place                  -2.5 ps (TNS -14.6) -2.5 ps (TNS -14.6)
clock tree             -3.0 ps (TNS -7.1)  -6.0 ps (TNS -31.9)
global route           -7.8 ps (TNS -11.3) -2.6 ps (TNS -2.6)
hold delay cells       529                 437
=====================  ==================  ==================

The spares moved the clock tree's result, which shifts every later figure,
and the global route came out better. No overflow was reported in either.
The trial stopped at global route, so router time and sign-off figures come
from the full run.
