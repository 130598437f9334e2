r04: first clock tree
=====================

The first version of the clock stage (``make cts``) was run on the placed
database of r03, to see the tree's problems before routing. It builds the
``clk_core`` and ``clk_cfg`` trees with ``clock_tree_synthesis``, reads the
SDC again with the tree built, repairs setup and then hold at both corners,
and legalizes. It took 1,047 s on 6 threads.

The tree builder split ``clk_core`` into one net for the 20 macros and
another for the registers, and gave each of the 93 clock-gate outputs a tree
of its own::

  [INFO CTS-0011]  Clock net "clk_core" for macros has 112 sinks.
  [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2927 sinks.

The branches are not balanced against each other. The report shows 360 ps of
skew between an arbiter register (573 ps of latency) and a bank's clock gate
(251 ps)::

   573.53 source latency u_arbiter.r_bank_q[1]/CLK ^
  -251.25 target latency gen_bank[1].u_bank.u_gate_u.u_icg/CLK ^
   360.28 setup skew

==============================  ==============  ==============
                                before repair   after repair
==============================  ==============  ==============
worst setup slack (SS)          -322.5 ps       -69.9 ps
total setup slack               -146,267 ps     -528.7 ps
hold endpoints failing          7,309           some left
worst hold slack                -447.7 ps       -31.3 ps
hold buffers inserted                           6,549 (+2.8%)
==============================  ==============  ==============

The worst setup paths before repair ended on clock-gate enables, whose
clock pins are early against the registers that drive them. The hold misses
come from the same imbalance, and end up on macro write-data pins
(``u_sram_repl.u_macro/wd_in[44]``).

Cause and next fix: the macros are not on their bank's leaves as the plan
requires, and gated branches are built as separate trees without balancing.
The next run builds the trunk of the plan (from the middle of the south edge
to the centre), clusters each bank's macros with that bank's registers and
clock gates, and balances the gated branches against the free ones, before
any hold repair. Routing was not run.
