r05: clock tree with level balancing and macro clustering
=========================================================

A scratch run on the placed database of r03 tried the tree builder's own
options against the skew of r04: ``-balance_levels``, macro clustering
(``-macro_clustering_size 4 -macro_clustering_max_diameter 100``) and
smaller sink clusters (``-sink_clustering_size 20
-sink_clustering_max_diameter 40``). Timing was read right after the tree,
before any repair. The flow's clock stage was not changed.

========================  ==========  ==========
before repair             r04         r05
========================  ==========  ==========
worst setup slack         -322.5 ps   -325.6 ps
worst hold slack          -447.7 ps   -444.7 ps
clk_core latency range    251 to 573  238 to 629 ps
========================  ==========  ==========

The options changed nothing that matters. The latency spread comes from the
gated branches, each built as a tree of its own under its clock gate, and
the builder does not balance them against each other::

  237.66  network latency gen_bank[0].u_bank.u_fail_q[12]/CLK
  628.97  network latency u_out.u_cmd_fifo.gen_entry[2].data_q[20]/CLK
  391.31  skew

``clk_cfg`` reached its registers after only 52 ps, so it is not yet
delayed to the ``clk_core`` insertion as the plan requires. The next attempt
builds the plan's own trunk and leaf clusters and balances each gated branch
by the delay of its gate, rather than relying on these options.
