Clock tree and global route on the wire-limited placement
=========================================================

The clock tree and global route of runs/cts-tree.rst and runs/grt-layers.rst were run
again on the placement of runs/place-long-wires.rst (RTL of c4b268e, flow of 0a6463e),
with the same hooks and settings, through make cts, cts-report, grt and grt-report.
The figures are in the functional constraints, one corner loaded per session, with
the tree propagated (flow/stage_report.tcl)::

    corner slow, constraints constraints/func.sdc
    setup wns    0.006 ns  tns      0.000 ns
    hold  wns    0.100 ns  tns      0.000 ns
    clk       9801 registers  latency min 3.129 mean 3.449 max 3.712 ns  skew 0.583 ns (1st to 99th percentile 0.439)

    Total          2225426        626639           28.16%             0 /  0 /  0

=====================================  ====================  ====================  ====================
                                       placement of 210f379  after tree            global route
                                       (earlier run)         (this placement)      (this placement)
=====================================  ====================  ====================  ====================
setup WNS, slow                        -0.130 ns at grt      +0.020 ns             +0.006 ns
hold WNS, slow / fast                  +0.072 / -0.015 ns    +0.056 / +0.021 ns    +0.100 / +0.018 ns
clk skew, slow / fast                  0.531 / 0.238 ns      0.335 / 0.183 ns      0.583 / 0.243 ns
bank clock pins from the mean, slow    -0.194 to +0.066 ns   -0.062 to +0.047 ns   -0.109 to +0.016 ns
overflow                               0                                           0
antenna violations after repair        0                                           0
cells                                  86,933                87,913                88,042
standard cell area                     1,388,377 um2         1,444,206 um2         1,446,059 um2
=====================================  ====================  ====================  ====================

Setup and hold are met at both corners at global route, with 6 ps of setup margin at
the slow corner, which detailed routing and extraction will move. The skew of 0.583 ns
sits just inside the limit of 0.6 ns; its 1st to 99th percentile spread is 0.439 ns, so
a few registers set it. Global route took 17 minutes. Detailed routing, extraction and
the routed timing were not run.
