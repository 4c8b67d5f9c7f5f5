Release 1.0
===========

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of a7c4ad0 placed beside the locked limits, with an empty build folder: synthesis to GDS with the ECO on the routed block, the decap stage and the metal fill, ``signoff run signoff/skara_ttcm.toml -j 8 --record`` with the kit's density rules on, the five own checks and the hand-off views. RTL of 3719c0f. It ran for 45 minutes on 8 threads, from 22:15 to 23:01, and ended with status 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 16 s
    PASS  slack        39 of 39 items passed, 76 s
    PASS  gatesim      24 of 24 items passed, 419 s
    PASS  lvs          11 of 11 items passed, 444 s
    PASS  mutants      2 of 2 items passed, 530 s
    PASS  ir           2 of 2 items passed, 558 s
    OPEN  drc          3 of 4 items passed, 675 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1285.68, 434.70) in skara_ttcm [open: tool: ...]
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_frame_cycles=8416 synth_cells=39976 die_area_um2=2.2355e+06 core_area_um2=2.1835e+06 cell_area_um2=8.0146e+05 wire_length_um=2.6038e+06 power_mw=72.78 period_ns=8.51 setup_slack_ns=0.22901 hold_slack_ns=0.060443 timed_endpoints=34276 exceptions=16 excepted_endpoints=11186 max_delays_ns=8.51
    SIGNOFF OPEN skara_ttcm (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    own check scan-shift: pass
    own check reset-sim: pass
    own check final-checks: pass
    own check em-check: pass
    own check topmetal2-check: pass
    own checks: 5 passed, 0 open, 0 failed
    views: pass

The lines above are a selection; every other group passed too (design, size, structure, antenna, placement, crossings, parasitics, electrical, corners, equiv, coverage, constrained, clocks, sdc, exceptions, grid, power, routing, macros, rtl). The drc group ran 590 rules with density, and its one open item is TopMetal2 density, which belongs to the chip (runs/fill.rst). ``runs/signoff.csv`` is the file that ``--record`` wrote in the clone.

The final database has SHA-1 6ffd8df5dbab92e1a1433ac7e6c3bf92fbc94d96 and the final GDS with its fill 8647c834db10d660427d808fb3555905ff73a7d9 (the GDS of the hand-off views is the same file).

Figures
-------

===========================================  ==================  =====================
figure                                       release-1.0         signoff-metal5
===========================================  ==================  =====================
setup, func, slow (ns)                       +0.229              +0.257
hold, func, fast / typical / slow (ns)       +0.060 / +0.134 /   +0.066 / +0.139 /
                                             +0.235              +0.244
setup or recovery, shift, slow (ns)          +1.549              +1.504
routed block before the ECO, setup / hold    +0.130 / -0.069     +0.160 / -0.077
placed cells (final_checks)                  47,336              47,339
decap cells                                  42,557              none
clk skew, slow / fast (ns)                   0.510 / 0.179       0.512 / 0.180
utilization, core less banks                 47.12%              47.12%
power, workload, typical (mW)                72.78               72.76
static drop, VDD / VSS                       0.47% / 0.39%       0.21% / 0.39%
current density, worst segment               42.8% of limit      33.4% of limit
density, Activ / Metal1 to Metal5 /          37.12 / 36.76 to    not checked
TopMetal1 / TopMetal2 (%)                    53.21 / 44.20 / 0
scan chains shifted                          9 of 9              9 of 9
===========================================  ==================  =====================

Detailed placement diverged from the working build's run of the same inputs, as it did once before (runs/signoff-one-engine.rst): ``3_4_place_resized.odb`` is the same file in both, and ``optimize_mirroring`` then mirrored 15,393 instances here and 15,394 in the working build, so that three cells of u_core/u_engine/u_stack differ in orientation and every later stage differs slightly. The thread count is pinned at 8 in both. That accounts for the small changes against signoff-metal5, along with the decap cells. The worst setup path is the same (u_core/u_engine/step7_q[4] to beta_copy_q[11]).

The static drop on VDD rose from 0.21% to 0.47%, at a hold buffer beside ext_ram0, and the worst supply segment from 33.4% to 42.8% of its current limit, a Metal1 rail of VDD. Both are far inside their limits; the sign-off's supply currents now include the decap cells.

Fill coupling
-------------

The commands of ``make fill-bound``, which joined the flow after a7c4ad0, ran by hand in the release build (scripts/fill_boxes.py, scripts/fill_grounded.tcl and ``signoff run --only parasitics,slack`` on a copy of the final database with its 338,210 fill boxes joined to VSS, run fill-bound). They gave +0.001 ns of setup at the slow corner on the same worst path, and +0.057 ns of hold at the fast corner. The sign-off slack of +0.229 ns therefore covers the fill even with every fill shape grounded. Floating fill couples less.

Not run
-------

The extra DRC rule decks are left out of the sign-off run, as they are at a release of over 10,000 cells. A probe with them ran on the filled layout of the working build (run drc-extra-fill, 862 rules, no marker but TM2.c; runs/fill.rst), not on this GDS.
