Release 1.4
===========

Release 1.4 has the layout of releases 1.1 to 1.3 and is the first release that is signed off. The block's sign-off configuration (signoff/skara_ttcm.toml) now holds the block to its locked limits, which set no density bar, and the kit's density rules and extra rule decks run on the same final GDS under signoff/skara_ttcm_density.toml (runs/fill.rst). The final GDS is written without time stamps.

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of 706f7b4 placed beside the locked files, with an empty build folder, ran for 55 minutes, from 05:44 to 06:39, with signoff 1.6d, and ended with status 0. The flow's stages, the ECO and the fill ran on 8 threads, the mirroring after setup repair and the decap stage on 1, the critical-net listing and the views on 4, and ``signoff run`` with ``-j 8``. Clock-tree trials of another checkout ran beside it on 8 more threads for part of the time::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 18 s
    PASS  slack        39 of 39 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  gatesim      24 of 24 items passed, 293 s
    PASS  power        4 of 4 items passed, 304 s
    PASS  drc          3 of 3 items passed, 583 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 607 s
    PASS  ir           2 of 2 items passed, 740 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_frame_cycles=8416 synth_cells=39976 die_area_um2=2.2355e+06 core_area_um2=2.1835e+06 cell_area_um2=8.0144e+05 wire_length_um=2.6036e+06 power_mw=72.788 period_ns=8.51 setup_slack_ns=0.25667 hold_slack_ns=0.065779 timed_endpoints=34277 ...
    SIGNOFF PASS skara_ttcm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: 5 passed, 0 open, 0 failed
    corner order: 24 of 24 delay arcs grow from fast_1p32V_m40C to slow_1p08V_125C
    views: pass

Every other group passed as well. The lock found none of its 15 locked files (the limits, the testbench and its test cases) missing or changed, and record found the run's figures within 2% of runs/signoff.csv. The views were written one corner a session and checked.

The final database has SHA-1 e53c5dcc2fbd4bfe941592c12f503b05718a868e, the file of releases 1.1 to 1.3, and every stage's database from global placement on matches release 1.2 (runs/place-repeat.rst), the global-route one included (9059a729). The final GDS with its fill, and the GDS of the views, have SHA-1 8d6d62adcfd1dcaecf9c7c8a2a2a572d27853234. The GDS files of releases 1.1 to 1.3 held the same layout and differed only by their write time.

The figures are those of release 1.1: setup +0.257 ns at the slow corner, hold +0.066 ns fast, +0.139 ns typical and +0.244 ns slow, 47,339 placed cells, 72.79 mW on the workload at the typical corner, static drop 0.47% on VDD, coverage 99.38% of lines and 99.01% of branches, mutants 27 of 30 and 19 of 20.

The GDS is now written without time stamps, so the same database and fill give the same file. flow/fill.py run again, in a scratch folder, on the unfilled GDS of release 1.1's build (SHA-1 15536200, streamed on another day with another time stamp than release 1.4's 0a57d1f6) wrote a GDS with SHA-1 8d6d62ad, the file of release 1.4.

Density and extra decks
-----------------------

``make density`` then ran in the release build on that GDS (run density-1.4, ``signoff run signoff/skara_ttcm_density.toml -j 8 --only drc``, 34 minutes, from 06:40 to 07:15). It ran the kit's 862 rules with density and the extra decks, and the one open rule was TM2.c, which signoff/pending lists under the density configuration as the chip's::

    OPEN  drc          3 of 4 items passed, 2059 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1285.68, 434.70) in skara_ttcm [open: the chip's: ...]
    SIGNOFF PARTIAL skara_ttcm_density (not signed off): 0 passed; open: drc; not run: lock, design, ...

The GDS matched the database (gds/wires and gds/cells passed), and every other rule, on Activ, GatPoly and Metal1 to TopMetal1, was clean.
