Release 1.1
===========

Release 1.0 (runs/release-1.0.rst) left +0.001 ns of setup when every fill shape was grounded, because the fill lay beside and over the wires of the worst paths. Release 1.1 keeps the fill 2 um from the wires of the nets within 0.4 ns of the worst setup slack, and 1 um from them on the layers above and below (runs/fill.rst, Fill away from near-critical nets). Nothing else changed.

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 25a57d9 placed beside the locked limits, with an empty build folder, ran for 43 minutes on 8 threads, from 23:21 to 00:04, and ended with status 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 15 s
    PASS  slack        39 of 39 items passed, 93 s
    PASS  gatesim      24 of 24 items passed, 451 s
    PASS  mutants      2 of 2 items passed, 553 s
    PASS  ir           2 of 2 items passed, 553 s
    OPEN  drc          3 of 4 items passed, 564 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1285.68, 434.70) in skara_ttcm [open: tool: ...]
    PASS  lvs          11 of 11 items passed, 606 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_frame_cycles=8416 synth_cells=39976 die_area_um2=2.2355e+06 core_area_um2=2.1835e+06 cell_area_um2=8.0144e+05 wire_length_um=2.6036e+06 power_mw=72.788 period_ns=8.51 setup_slack_ns=0.25667 hold_slack_ns=0.065779 timed_endpoints=34277 ...
    SIGNOFF OPEN skara_ttcm (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 5 passed, 0 open, 0 failed
    views: pass

Every other group passed as in release 1.0. ``runs/signoff.csv`` is the file that ``--record`` wrote in the clone. The final database has SHA-1 e53c5dcc2fbd4bfe941592c12f503b05718a868e and the final GDS with its fill 2beedc0ef3cd0e5c435557957824e285693c8e78, the GDS of the hand-off views. The GDS records the time at which it was written, so its SHA-1 differs between runs of the same layout.

This run's detailed placement mirrored 15,394 instances, and its database after the ECO (``eco/5_route.odb``) is the same file as the final database of runs signoff-metal5 and signoff-confirm (SHA-1 980ac39b). Its final database is also the same file as the working build's, made from the same flow. Release 1.0 mirrored 15,393 and differs from both in three cells.

Figures
-------

===========================================  ==================  ==================
figure                                       release-1.1         release-1.0
===========================================  ==================  ==================
setup, func, slow (ns)                       +0.257              +0.229
hold, func, fast / typical / slow (ns)       +0.066 / +0.139 /   +0.060 / +0.134 /
                                             +0.244              +0.235
setup or recovery, shift, slow (ns)          +1.504              +1.549
routed block before the ECO, setup / hold    +0.160 / -0.077     +0.130 / -0.069
placed cells (final_checks)                  47,339              47,336
clk skew, slow / fast (ns)                   0.512 / 0.180       0.510 / 0.179
utilization, core less banks                 47.12%              47.12%
power, workload, typical (mW)                72.79               72.78
static drop, VDD / VSS                       0.47% / 0.39%       0.47% / 0.39%
current density, worst segment               43.2% of limit      42.8% of limit
density, Metal2 / Metal3 (%)                 36.56 / 37.26       37.05 / 37.74
critical nets kept clear of fill             340                 none
grounded-fill bound, setup / hold (ns)       +0.173 / +0.061     +0.001 / +0.057
scan chains shifted                          9 of 9              9 of 9
===========================================  ==================  ==================

The grounded-fill bound is ``make fill-bound`` in the release build (run fill-bound-1.1). The extra DRC rule decks were not run on this GDS; the probe with them (run drc-extra-fill) was on the fill of a7c4ad0 over the working build's layout, which has the same database after the ECO.
