Release 1.2
===========

Release 1.2 changes neither the RTL nor the layout of release 1.1 (runs/release-1.1.rst). The flow now mirrors cells after setup repair in a process of its own (runs/place-repeat.rst), so that it builds the same layout from any checkout. The bench gains a step down and frames of 1,024 symbols at the link rate under output backpressure, and a sustained frame-end check that needs both terms of its allowance (the verification description's Bench runs section). The views check now also holds every delay arc to the order of the corners (runs/views-corners.rst).

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of d8d5211 placed beside the locked limits, with an empty build folder, ran for 59 minutes on 8 threads, from 01:11 to 02:11, with signoff 1.6d, and ended with status 0. For its first 40 minutes the working checkout rebuilt its own layout from placement on 8 more threads, so this run took longer than the 43 minutes of release 1.1::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 18 s
    PASS  slack        39 of 39 items passed, 88 s
    PASS  gatesim      24 of 24 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS  ir           2 of 2 items passed, 710 s
    OPEN  drc          3 of 4 items passed, 744 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1285.68, 434.70) in skara_ttcm [open: tool: ...]
    PASS  lvs          11 of 11 items passed, 490 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_frame_cycles=8416 synth_cells=39976 die_area_um2=2.2355e+06 core_area_um2=2.1835e+06 cell_area_um2=8.0144e+05 wire_length_um=2.6036e+06 power_mw=72.788 period_ns=8.51 setup_slack_ns=0.25667 hold_slack_ns=0.065779 timed_endpoints=34277 ...
    SIGNOFF OPEN skara_ttcm (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 5 passed, 0 open, 0 failed
    corner order: 24 of 24 delay arcs grow from fast_1p32V_m40C to slow_1p08V_125C
    views: pass

The final database has SHA-1 e53c5dcc2fbd4bfe941592c12f503b05718a868e, the same file as that of release 1.1, and every stage's database from global placement on matched release 1.1 and the working checkout's rebuild, apart from one global-route database that differs in stored order only (runs/place-repeat.rst, Confirmation). The final GDS with its fill has SHA-1 034e2928, which differs from release 1.1's only because the GDS records the time at which it was written. ``runs/signoff.csv`` as ``--record`` wrote it in the clone is the same file as the committed one.

Every figure of the layout is therefore that of release 1.1: setup +0.257 ns, hold +0.066 / +0.139 / +0.244 ns at fast, typical and slow, 47,339 placed cells, skew 0.512 / 0.180 ns, utilization 47.12%, 72.79 mW, static drop 0.47% / 0.39%, current density 43.19% of the limit, and the grounded-fill bound +0.173 / +0.061 ns. Coverage is 99.38% of lines and 99.01% of branches, and the mutants 27 of 30 and 19 of 20 with survivors 5, 18, 22 and 98, as before the bench changes.

The extra DRC rule decks ran on this run's GDS file with ``make drc-extra`` in the release build (run drc-extra-1.2, 35 minutes), with TM2.c the only marker, as on the GDS of release 1.1 (runs/fill.rst).
