Sign-off of the one-engine block with the extraction's Metal5 capacitance
==========================================================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of d0f887f placed beside the
locked limits, with an empty build folder: synthesis to GDS with the ECO on the routed
block, ``signoff run signoff/skara_ttcm.toml --record`` (every group, both modes, three
corners, the sign-off extraction), the own checks and the hand-off views. RTL of 3719c0f,
flow of d0f887f, whose estimates take Metal5's capacitance from the sign-off extraction
(runs/layer-rc.rst). It ran for 56 minutes on 8 threads and ended with status 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 17 s
    PASS  electrical   19 of 19 items passed, 124 s
    PASS  slack        39 of 39 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 177 s
            note: survivor 5 (all): rtl/ttcm_copy.v:54: u_core.u_copy.written_last_q is never reset
            note: survivor 18 (all): rtl/ttcm_forward.v:41: u_core.u_engine.u_forward.metric_q is never reset
            note: survivor 22 (all): rtl/ttcm_ring.v:122: u_ring.count_capture inverted as the condition of 'count_q <= count_hold;', in the logic of u_ring.count_q
            note: survivor 98 (control): rtl/ttcm_backward.v:46: u_core.u_engine.u_backward.load stuck at 1 in 'load | enable', in the logic of u_core.u_engine.u_backward.metric_q
    PASS  gatesim      24 of 24 items passed, 192 s
    PASS  ir           2 of 2 items passed, 505 s
    PASS  lvs          11 of 11 items passed, 629 s
    PASS  drc          3 of 3 items passed, 640 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    figures: bench_frame_cycles=8416 synth_cells=39976 die_area_um2=2.2355e+06 core_area_um2=2.1835e+06 cell_area_um2=8.0144e+05 wire_length_um=2.6036e+06 power_mw=72.756 period_ns=8.51 setup_slack_ns=0.25667 hold_slack_ns=0.065779 timed_endpoints=34277 exceptions=16 excepted_endpoints=11188 max_delays_ns=8.51
    SIGNOFF PASS skara_ttcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own check scan-shift: pass
    own check reset-sim: pass
    own check final-checks: pass
    own check em-check: pass
    own checks: 4 passed, 0 open, 0 failed
    views: pass

The lines above are a selection of the run's output; every other group passed too
(design, size, structure, placement, antenna, crossings, coverage, equiv, grid,
parasitics, corners, macros, clocks, constrained, exceptions, sdc, power, routing, rtl,
goals). ``runs/signoff.csv`` is the file that ``--record`` wrote in the clone.

Timing
------

Worst slack of each mode and corner, from the run's figures (ns):

==========================  ============  ============  ============
                            slow          typical       fast
==========================  ============  ============  ============
setup, func                 +0.257        +2.507        +3.218
hold, func                  +0.244        +0.139        +0.066
setup or recovery, shift    +1.504        +4.234        +5.770
hold, shift                 +0.244        +0.139        +0.066
==========================  ============  ============  ============

The worst setup path runs inside the engine, from step7_q[4] to beta_copy_q[11]; the next
ones start at the backward branch metrics (branch[9] to stored_q[36], +0.305 ns). The
worst hold path is a scan path, window step 10's metric_q[36] to alpha_copy_q[35]/SCD, at
the fast corner. Run signoff-one-engine closed with +0.119 ns and +0.066 ns, the
two-engine block with +0.044 ns and +0.022 ns.

Along the flow, at the slow corner in the functional constraints:

=======================================  ==============================================
after placement (ideal clocks)           +0.060 ns (make flow-report, as before)
after global route (make grt-report)     -0.002 ns setup, hold +0.030 slow, +0.031 fast;
                                         no overflow
routed, on the ECO's sign-off extraction +0.160 ns setup, -0.077 ns hold
after the ECO, sign-off                  +0.257 ns setup, +0.066 ns hold
=======================================  ==============================================

The global route's estimate is now within 0.17 ns of the extraction and on the safe side;
with the platform's Metal5 value it had been 0.49 ns optimistic (-0.037 against -0.526 in
run signoff-one-engine). The ECO made 12 small buffers within 0.2 ns of failing
sg13g2_buf_4, made no setup repair (none was needed), inserted 76 hold buffers and routed
372 nets again. Detailed routing converged to no violation, on 2.60 m of wire.

Clock tree
----------

final_checks gave a clk skew of 0.512 ns at the slow corner (arrivals 2.500 to 3.012 ns
over 5,504 clock pins) and 0.180 ns at the fast corner, against the limit of 0.6 ns. At
global route the ring_clk registers' arrivals spread by 0.019 ns.

Size, power and grid
--------------------

final_checks counted 47,339 placed cells, 1.00 times the planned 47,400 (35,091 logic,
6,056 buffers, 3,453 inverters, 852 delay, 1,877 clock tree, 10 antenna), and a
utilization of 47.12% of the core less the banks (58.80% with them). The core is
2,556.00 x 854.28 um and the die 2,571.36 x 869.40 um. The workload's power at the typical
corner is 72.76 mW. The static drop is 2.50 mV (0.21%) on VDD and 4.70 mV (0.39%) on VSS,
with every strap fed over its full length; the densest supply segment carries 33.4% of the
LEF's DC current limit (em_check, a VDD Metal1 rail). Pins: 54 on their sides. Scan: 9 of
9 chains shift; the four-state reset simulation passes.

Repeatability
-------------

The clone's final database has the SHA-1 of run layer-rc's (980ac39b), which ran the same
flow from the working copy with CI beside it; its placed and globally routed databases
match too, and its GDS differs from that run's only in the time stamps of its library and
structure records. Detailed placement mirrored 15,394 cells, as in run signoff-one-engine.
The placed picture is pixel for pixel that of run signoff-one-engine (only the time stamp of the PNG differs).

Stage times from the flow's logs: synthesis 1 minute, floorplan 1, placement 5, clock tree
1.5, global route 3.5, detailed route 18, the ECO's extraction and the ECO with its routing
8, fill, GDS and the final report 3, the sign-off run 11, the own checks 2.5 and the views 2.5.

Second clean run
----------------

``make signoff SIGNOFF_ARGS=--record`` ran again on a fresh clone of 9cc08ba beside the
locked limits (run signoff-confirm), after the proofs, the records and the CI changes had
landed. It ran for 56 minutes, ended in SIGNOFF PASS (29 passed, lock included) with every
own check and the views passing, gave the same figures, rewrote ``runs/signoff.csv``
unchanged and ended on the same final database (SHA-1 980ac39b).
