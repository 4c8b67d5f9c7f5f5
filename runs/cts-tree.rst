Clock tree and repair after it
==============================

The clock tree was built on the placement of record (runs/place-repair.rst) in a
copy of its work area (build/route). The stock step ran with CTS_CLUSTER_SIZE = 8
and CTS_BUF_DISTANCE = 100, and timing was repaired in the POST_CTS_TCL hook
(flow/cts.tcl) with SKIP_CTS_REPAIR_TIMING = 1. The tree builder split the core
clock into a macro tree and a register tree, treating the 80 clock gates like the
banks, and then balanced the two::

    [INFO CTS-0011]  Clock net "clk" for macros has 88 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5315 sinks.
    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0102]  Path depth 16 - 17
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 66 delay buffers

The hook had never run. It now reads the flow constraints again with
``::clock_tree_built`` set, so that the port budgets count from the tree's mean
arrival, and then removes the placement blockages along each bank's pin edge
before repair (148 of them). Hold repair on the bank inputs needs delay cells right
at the pins, and placement had kept that band free for the capture flops alone. The
flops stay FIRM. Repair then ran at both corners with a hold margin of 0.03 ns,
followed by detailed placement and mirroring (taken out afterwards, see
runs/grt-layers.rst). repair_timing took 238 s::

    final |       9 |     280 |       34 |      0 |     5 |    +0.1% |   -0.259 |       -0.3 |      -16.1 |    111 | u_ring/shadow_q\[11\]$_DFFE_PN1P_/SCE
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 836 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -0.909 | -174.244 | u_memory/ext_ram0/u_sram/B_BM[28]
    final |       0 |    1094 |            0 |    +1.0% |   0.030 |   0.000 | u_core/u_engine0/u_window/step[9].metric_q[46]$_DFF_PN0_/SCD
    [INFO RSZ-0032] Inserted 1094 hold buffers.

The setup misses left by repair_timing are all in the flow constraints, where
scan_en and test_mode are free inputs with 3.8 ns of input delay: scan_en into the
scan enables of the ring (-0.29 ns against its 8.51 ns crossing bound) and of the
core flops (-0.08 ns), and test_mode through the reset multiplexer into recovery
checks (-0.06 ns). Sign-off holds both ports by case analysis in the functional
mode, where none of these paths exists. The hold buffers are sg13g2_dlygate cells,
and 252 of them stand in the opened bands, between 29 and 51 a bank.

The figures below are in the functional constraints, read once per corner with the
tree propagated and placement parasitics (make cts-report, flow/stage_report.tcl).
Skew is the spread of the register clock pins' arrivals, because
report_clock_skew reads high on this kit.

======================================  ===================  =====================
                                        placement, ideal     after tree and repair
======================================  ===================  =====================
setup WNS / TNS, slow                   -0.096 / -0.629 ns   +0.011 / 0 ns
setup WNS, fast                                              +2.829 ns
hold WNS, slow                          -0.662 ns            +0.026 ns
hold WNS / TNS, fast                                         +0.012 / 0 ns
clk latency, slow (min, mean, max)                           3.286, 3.488, 3.682 ns
clk skew, slow / fast                                        0.396 / 0.226 ns
bank clock pins from the mean, slow                          -0.161 to +0.180 ns
ring_clk latency and skew, slow                              0.643, 0.025 ns
cells                                   82,124               86,402
clock tree cells                                             3,119
hold delay cells                                             1,094
standard cell area                      1,235,768 um2        1,379,653 um2
utilization with banks                  54.28%               58.83%
======================================  ===================  =====================

No clock driver has more than 8 loads (worst clknet_leaf_0_clk_regs). The clock
tree is nearly all sg13g2_buf_16 (2,609 of them), since the builder's buffer list
was left open: it accounts for most of the 144,000 um2 of new area, and a list of
smaller buffers has not been tried. Setup at the slow corner has only 11 ps of
margin before routing.
