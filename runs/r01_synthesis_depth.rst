r01: first synthesis at three queue depths
==========================================

The request queue depth ``REQ_QUEUE_DEPTH`` is set from the first synthesis
to come nearest to 48,000 cells. The full RTL was synthesized by
``make synth REQ_QUEUE_DEPTH=N`` at the slow corner with LVT, RVT and SLVT
cells and no adder map, before scan replacement, repair and the clock tree.
The figures are from ``build/llc_tag/reports/1_synth.rpt`` of each run.

=====  ======  ==============  ============  ============  ============  ============
depth  cells   cell area um2   flip-flops    LVT           RVT           SLVT
=====  ======  ==============  ============  ============  ============  ============
16     36,403  5,686           8,542         25.5%         57.8%         16.6%
24     42,665  6,595           not recorded  not recorded  not recorded  not recorded
32     48,446  7,488           11,766        26.4%         56.2%         17.4%
=====  ======  ==============  ============  ============  ============  ============

Depth 32 comes nearest to 48,000 cells, so it is the default. The request
queue then takes about 4,700 flip-flops of the 11,766, most of them in the
payload and the wait-for masks. The plan's estimate of 7,700 flip-flops was
low, because it left out the wait-for masks, the age matrix and the payload
carried to the response.

After the memory-write ordering was added to the response FIFO, the same
synthesis at depth 32 gave 49,319 cells and 7,587 um2 (run r03).
