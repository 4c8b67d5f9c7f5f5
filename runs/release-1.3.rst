Release 1.3
===========

Release 1.3 has the layout of releases 1.1 and 1.2 and corrects the hand-off notes. test=stepdown now runs steps from 1,024 to 512 symbols in 16QAM and to 64 symbols in 8PSK, each with the output ready and under backpressure, and the step to 768 symbols behind a stalled frame ahead. At the step to 64 symbols the source held 892 symbols, 42 more than the 850 that the integration notes gave, because a short frame goes into the long frame's slot only as fast as the output unit reads that frame's words. Releases 1.0 to 1.2 carry the wrong figure. The integration notes now bound steps to short frames by ceil((T + N_A + 3 N_B) x 12 / 117.5) - N_B, 910 symbols at that step, and the interface description says that the queue can grow after in_ready rises (the verification description's Results section).

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 85f8c8f placed beside the locked limits, with an empty build folder, ran for 59 minutes on 8 threads, from 02:52 to 03:51, with signoff 1.6d, and ended with status 0. For its first ten minutes the extra decks of release 1.2 ran beside it on 8 more threads::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 22 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  slack        39 of 39 items passed, 108 s
    PASS  gatesim      24 of 24 items passed, 663 s
    PASS  mutants      2 of 2 items passed, 774 s
    OPEN  drc          3 of 4 items passed, 925 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1285.68, 434.70) in skara_ttcm [open: tool: ...]
    PASS  ir           2 of 2 items passed, 937 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_frame_cycles=8416 synth_cells=39976 die_area_um2=2.2355e+06 core_area_um2=2.1835e+06 cell_area_um2=8.0144e+05 wire_length_um=2.6036e+06 power_mw=72.788 period_ns=8.51 setup_slack_ns=0.25667 hold_slack_ns=0.065779 timed_endpoints=34277 ...
    SIGNOFF OPEN skara_ttcm (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 5 passed, 0 open, 0 failed
    corner order: 24 of 24 delay arcs grow from fast_1p32V_m40C to slow_1p08V_125C
    views: pass

The final database has SHA-1 e53c5dcc2fbd4bfe941592c12f503b05718a868e, the file of releases 1.1 and 1.2, and the final GDS with its fill ad3d6535. The placed, tree, routed, ECO and decap databases match release 1.2 as well. The global-route database matches the working checkout's rebuild (f5f9e4f2) and not release 1.2 (9059a729), so that 212-byte difference in stored order does not follow the checkout path. It still leaves the routed database unchanged (runs/place-repeat.rst). ``runs/signoff.csv`` as ``--record`` wrote it is the same file as the committed one.

Every layout figure is that of release 1.1: setup +0.257 ns, hold +0.066 / +0.139 / +0.244 ns at fast, typical and slow, 47,339 placed cells, skew 0.512 / 0.180 ns, utilization 47.12%, 72.79 mW, static drop 0.47% / 0.39%, current density 43.19% of the limit, and the grounded-fill bound +0.173 / +0.061 ns. Coverage is 99.38% of lines and 99.01% of branches, and the mutants 27 of 30 and 19 of 20, with survivors 5, 18, 22 and 98. test=stepdown held the queue to 141, 397 and 892 symbols against the notes' 146, 402 and 910.

The extra DRC rule decks ran on this run's GDS file with ``make drc-extra`` in the release build (run drc-extra-1.3, 38 minutes), with TM2.c the only marker (runs/fill.rst).
