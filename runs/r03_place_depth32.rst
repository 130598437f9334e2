r03: placement at depth 32
==========================

With the depth set to 32 and the response FIFO holding responses behind
earlier memory writes, the design was synthesized and placed again
(``make place``, 8 threads). Synthesis gave 49,319 cells and 7,587 um2 of
cells, so the core grew to 222.75 x 278.37 um at 53.01% utilization with
21.7 um pin channels.

====================  ==========  ==========
                      r02 (24)    r03 (32)
====================  ==========  ==========
worst setup slack     -2.4 ps     -37.4 ps
total negative slack  -24.2 ps    -5,186.5 ps
SLVT share            17.1%       15.6% (synthesis)
====================  ==========  ==========

The worst slack is inside the 5% bar (-62 ps). Every failing path runs from
``vic_data`` into the wait-for masks of the victim queue, which compare the
incoming set with all 32 request entries behind the 680 ps outside budget of
the west edge::

  -37.4   7  vic_data[2] -> u_vic_queue.gen_entry[11].wait_req_q[9]/D
  -37.3   7  vic_data[2] -> u_vic_queue.gen_entry[15].wait_req_q[9]/D

The depth raised the compare's fanout from 24 to 32 request entries, and the
request queue sits to the south middle, away from the west pins. The fix is
still open: either the victim queue's compare moves next to the request
queue's set registers, or the incoming victim is registered before the
compare, which costs a victim one cycle but no request.

The farthest-bank paths keep wide margins. Bank 2's first tag macro is
192.3 um from the issue register.

=====  =====  ==========  ==========  ==========
bank   far    T (ps)      O (ps)      U loop (ps)
=====  =====  ==========  ==========  ==========
0             639.8       573.1       278.9
1             662.3       625.2       374.9
2      yes    637.2       538.5       358.3
3             686.8       541.0       385.5
=====  =====  ==========  ==========  ==========

Hold, the clock tree, routing and DRC were not run in this record.
