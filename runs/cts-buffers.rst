Smaller clock buffers
=====================

The tree of runs/cts-tree.rst is built from sg13g2_buf_16 alone, the only buffer
the tree builder picked with its list left open, and its 2,609 buffers take about
118,000 um2. A trial from the same placement (build/route/trial) gave the builder
sg13g2_buf_4 and sg13g2_buf_8 (CTS_BUF_LIST in the environment, config unchanged).
It chose sg13g2_buf_8 for the root and the leaves::

    [INFO CTS-0050] Root buffer is sg13g2_buf_8.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_8.

The tree had the same shape (739 leaf buffers, depth 16 to 17 on the register
tree) and the same repair followed, with optimize_mirroring already taken out of
the hook. Setup in the flow constraints ended at -0.379 ns on the ring's scan
enables, against -0.259 ns with the larger buffers.

=======================================  ================  ================
functional mode, placement parasitics    sg13g2_buf_16     sg13g2_buf_8
=======================================  ================  ================
setup WNS / TNS, slow                    +0.011 / 0 ns     -0.088 / -0.673 ns
hold WNS, slow / fast                    +0.026 / +0.012   +0.031 / +0.028 ns
clk latency mean, slow                   3.488 ns          3.670 ns
clk skew, slow / fast                    0.396 / 0.226     0.535 / 0.214 ns
bank clock pins from the mean, slow      -0.161 to +0.180  -0.158 to +0.206 ns
hold delay cells                         1,094             999
standard cell area                       1,379,653 um2     1,319,849 um2
=======================================  ================  ================

The smaller buffers save 60,000 um2 (1.9 points of utilization) but add 0.14 ns of
skew at the slow corner, and setup then misses in the functional mode. The tree of
record keeps sg13g2_buf_16. The trial was not taken to global routing, and a list
of sg13g2_buf_8 and sg13g2_buf_16 together was not tried.
