Sign-off of the one-engine block from a clean checkout
=======================================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 6fb59e7 placed beside the
locked limits, with an empty build folder: synthesis to GDS with the ECO on the routed
block, ``signoff run signoff/skara_ttcm.toml --record`` (every group, both modes, three
corners, the sign-off extraction), the own checks and the hand-off views. RTL of 3719c0f,
flow of 6fb59e7, which splits the clock buffers that run signoff-first-pass found above
the fanout limit. It ran for 63 minutes on 8 threads and ended with status 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 24 s
    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        39 of 39 items passed, 143 s
    PASS  gatesim      24 of 24 items passed, 175 s
    PASS  mutants      2 of 2 items passed, 194 s
            note: survivor 5 (all): rtl/ttcm_copy.v:54: u_core.u_copy.written_last_q is never reset
            note: survivor 18 (all): rtl/ttcm_forward.v:41: u_core.u_engine.u_forward.metric_q is never reset
            note: survivor 22 (all): rtl/ttcm_ring.v:122: u_ring.count_capture inverted as the condition of 'count_q <= count_hold;', in the logic of u_ring.count_q
            note: survivor 98 (control): rtl/ttcm_backward.v:46: u_core.u_engine.u_backward.load stuck at 1 in 'load | enable', in the logic of u_core.u_engine.u_backward.metric_q
    PASS  ir           2 of 2 items passed, 557 s
    PASS  lvs          11 of 11 items passed, 668 s
    PASS  drc          3 of 3 items passed, 690 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    figures: bench_frame_cycles=8416 synth_cells=39976 die_area_um2=2.2355e+06 core_area_um2=2.1835e+06 cell_area_um2=8.0147e+05 wire_length_um=2.6041e+06 power_mw=72.76 period_ns=8.51 setup_slack_ns=0.11868 hold_slack_ns=0.066462 timed_endpoints=34277 exceptions=16 excepted_endpoints=11188 max_delays_ns=8.51
    SIGNOFF PASS skara_ttcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own check scan-shift: pass
    own check reset-sim: pass
    own check final-checks: pass
    own check em-check: pass
    own checks: 4 passed, 0 open, 0 failed
    views: pass

``runs/signoff.csv`` is the file that ``--record`` wrote in the clone.

Timing
------

Worst slack of each mode and corner, from the run's own timing reports (ns):

==========================  ============  ============  ============
                            slow          typical       fast
==========================  ============  ============  ============
setup, func                 +0.119        +2.493        +3.211
hold, func                  +0.244        +0.140        +0.066
setup or recovery, shift    +1.404        +4.154        +5.726
hold, shift                 +0.244        +0.140        +0.066
==========================  ============  ============  ============

The worst setup path runs inside the a-posteriori unit (rebased_b_q[86] to
result_difference[37]); the worst hold path is a scan path (window step 10's metric_q[36]
to alpha_copy_q[35]/SCD). The two-engine block closed with +0.044 ns and +0.022 ns.

Along the flow, at the slow corner in the functional constraints:

=======================================  ==============================================
after placement (ideal clocks)           +0.060 ns (runs/place-one-engine.rst)
after global route (make grt-report)     -0.037 ns setup, hold +0.029 slow, +0.017 fast;
                                         no overflow, 3.46 m of global wiring
routed, on the ECO's sign-off extraction -0.526 ns setup (TNS -2.702), -0.038 ns hold
after the ECO, sign-off                  +0.119 ns setup, +0.066 ns hold
=======================================  ==============================================

The ECO made 48 small buffers within 0.2 ns of failing sg13g2_buf_4 (-0.166 ns), resized
two gates and swapped one pin pair, inserted 38 hold buffers and rerouted 327 nets.
Detailed routing converged to no violation in its iterations, on 2.60 m of wire.

Clock tree
----------

flow/clock_fanout.tcl split the two ring_clk level-1 buffers' 16 loads into four groups
of eight. The electrical group, which failed on those two pins in run signoff-first-pass,
passed its 19 items. final_checks gave a clk skew of 0.508 ns at the slow corner (arrivals
2.503 to 3.010 ns over 5,504 clock pins, the latest at iq_ram3's A_CLK) and 0.177 ns at the
fast corner, against the limit of 0.6 ns. At global route the ring_clk registers' arrivals
spread by 0.019 ns.

Size, power and grid
--------------------

final_checks counted 47,345 placed cells, 1.00 times the planned 47,400 (35,091 logic,
6,052 buffers, 3,453 inverters, 860 delay, 1,877 clock tree, 12 antenna), and a
utilization of 47.12% of the core less the banks (58.80% with them). The core is
2,556.00 x 854.28 um and the die 2,571.36 x 869.40 um. The workload's power at the typical
corner is 72.76 mW. The static drop is 2.50 mV (0.21%) on VDD and 4.70 mV (0.39%) on VSS,
with every strap fed over its full length; the densest supply segment carries 33.4% of the
LEF's DC current limit (em_check, a VDD Metal1 rail).

Repeatability
-------------

Every stage up to 3_4 gave the same database digest as run signoff-first-pass. The
detailed placement stage did not: optimize_mirroring mirrored 15,394 cells here and
15,393 there from the same input, so the two runs continue on different layouts from
3_5 on. The same stage gave this run's digest (d3d700c) in two earlier runs of the same
inputs. Run signoff-first-pass ran beside another 8-thread job; the cause was not found.

Stage times from the flow's logs: synthesis 2 minutes, floorplan 1, placement 7, clock
tree 2, global route 4.5, detailed route 19, the ECO's extraction 1.5 and the ECO with
its routing 10, fill, GDS and the final report 3.5, the sign-off run 12, the own checks 3.5
and the views 2.5.
