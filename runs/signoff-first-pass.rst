Sign-off of the first full one-engine pass
==========================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 85d2648 beside the locked limits,
with an empty build folder: synthesis to GDS with the ECO on the routed block, ``signoff run
signoff/skara_ttcm.toml --record``, the own checks and the hand-off views. It is the first
pass of the one-engine block through every stage (RTL of 3719c0f, flow of fa6371b). It ran
for 59 minutes on 8 threads and ended in SIGNOFF FAIL on one item::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  electrical   13 of 19 items passed, 120 s
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_ring_clk/X 16 (at most 8), clkbuf_1_1_0_ring_clk/X 16 (at most 8)
            (the same two pins in both modes at all three corners)
    PASS  slack        39 of 39 items passed, 141 s
    PASS  drc          3 of 3 items passed, 676 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    figures: bench_frame_cycles=8416 synth_cells=39976 die_area_um2=2.2355e+06 core_area_um2=2.1835e+06 cell_area_um2=8.0131e+05 wire_length_um=2.604e+06 power_mw=72.75 period_ns=8.51 setup_slack_ns=0.10218 hold_slack_ns=0.065149 timed_endpoints=34277 exceptions=16 excepted_endpoints=11188 max_delays_ns=8.51
    SIGNOFF FAIL skara_ttcm (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 4 passed, 0 open, 0 failed
    views: pass

Every other group passed, lock included, since the clone stood beside the locked limits.

Fanout of the ring_clk tree
---------------------------

The 124 ring_clk flops stand in one region of about 390 x 68 um on the west edge. Over so
small a region the tree builder's H-tree collapsed its inner levels: the root drives two
level-1 buffers, and each of them drives 16 leaf buffers of four flops each, against the
Liberty fanout limit of 8 that the leaves keep (CTS_CLUSTER_SIZE = 8). The clk tree kept
the limit everywhere. The fix is at the tree: after clock_tree_synthesis, flow/cts.tcl now
calls flow/clock_fanout.tcl, which splits the loads of any clock buffer above the limit by
position into groups of at most eight, each behind a copy of the driving buffer at its
centre. Every ring_clk sink gains the same one stage. On this pass's tree it split the two
nets into four groups of eight and left no clock net above the limit.

Timing
------

=======================================  ===========
setup WNS, func slow (sign-off)          +0.102 ns
hold WNS, fast (sign-off)                +0.065 ns
hold WNS, typical / slow                 +0.139 / +0.244 ns
clk skew, slow / fast (final_checks)     0.508 / 0.178 ns
=======================================  ===========

The routed block, timed with the ECO's own sign-off extraction at the slow corner, had
-0.686 ns of setup (TNS -3.683 ns) and -0.033 ns of hold. The worst path, from
u_app/rebased_b_q[85] to u_app/result_decided_c, crossed small cells that drive long
routed wires: an o21ai_1 on 0.091 pF with a 1.38 ns slew, two buf_1 fanout buffers on 0.09
and 0.03 pF and another o21ai_1 on 0.080 pF, against a capture clock 0.07 ns early after
reconvergence. The ECO (flow/eco.tcl) made 53 small buffers within 0.2 ns of failing
sg13g2_buf_4 (-0.231 ns), resized two gates and swapped one pin pair (+0.101 ns in its
estimate), inserted 37 hold buffers and rerouted 327 nets. Timed from the global route of
this pass (estimate_parasitics -global_routing with the platform's layer values), the
worst path through that o21ai_1 to the same endpoint had +0.506 ns, and the o21ai_1's net
0.031 pF against 0.091 pF in the extraction: the net's pins are 319 um apart, and the
platform gives 0.17 fF/um on Metal2 to Metal4 and 0.086 fF/um on Metal5, while the
extraction of this net comes to about 0.28 fF/um. The ECO mends such nets after routing;
the flow's estimate before it was not corrected.

Size, power and grid
--------------------

final_checks counted 47,339 placed cells (35,091 logic, 6,052 buffers, 3,453 inverters,
859 delay, 1,873 clock tree, 11 antenna), 0.89 times the 53,000 that the check then held,
and a utilization of 47.11% of the core less the banks. The workload's power at the
typical corner is 72.75 mW; the static drop is 2.50 mV (0.21%) on VDD and 4.76 mV (0.40%)
on VSS with every strap fed over its full length; the densest supply segment carries 33.4%
of the LEF's DC current limit (em_check, a VDD Metal1 rail).

Stage times from the flow's logs: synthesis 2 minutes, floorplan 1, placement 6, clock
tree 1.5, global route 4, detailed route 19, the ECO's extraction 1 and the ECO 8, fill,
GDS and the final report 3, the sign-off run 11, the own checks and views 4.
