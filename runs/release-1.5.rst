Release 1.5
===========

Release 1.5 is the block after the power recovery (runs/power-recovery.rst): 60 clock gates on register groups that load with nothing new, a clock tree of smaller buffers, the outline held at the frozen core, and the tree's overshooting delay buffer ahead of two I/Q banks taken out. The sign-off configuration gains a goal of at most 65.0 mW on the workload at the typical corner.

A record run of commit d23c1dc's design (``make signoff SIGNOFF_ARGS=--record`` in a working checkout, 41 minutes) ended in SIGNOFF PASS with 29 checks, own checks 5 of 5, and wrote runs/signoff.csv. Beside it a second checkout rebuilt the design before the clock-balance step, for the skew analysis in runs/power-recovery.rst.

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of d23c1dc placed beside the locked files, with an empty build folder, ran for 49 minutes, from 15:38 to 16:27, with signoff 1.6d, and ended with status 0. The flow's stages, the ECO and the fill ran on 8 threads, the mirroring after setup repair and the decap stage on 1, the critical-net listing and the views on 4, and ``signoff run`` with ``-j 8``. The density run and the grounded-fill bound of the record build ran beside it on 4 and 8 more threads for part of the time::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 20 s
    PASS  slack        39 of 39 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  gatesim      24 of 24 items passed, 442 s
    PASS  power        4 of 4 items passed, 448 s
    PASS  drc          3 of 3 items passed, 474 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 538 s
    PASS  ir           2 of 2 items passed, 644 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_frame_cycles=8416 synth_cells=40113 die_area_um2=2.2355e+06 core_area_um2=2.1835e+06 cell_area_um2=7.7954e+05 wire_length_um=2.6245e+06 power_mw=58.374 period_ns=8.51 setup_slack_ns=0.184 hold_slack_ns=0.054889 timed_endpoints=34305 exceptions=16 excepted_endpoints=11196 max_delays_ns=8.51
    SIGNOFF PASS skara_ttcm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: 5 passed, 0 open, 0 failed
    corner order: 24 of 24 delay arcs grow from fast_1p32V_m40C to slow_1p08V_125C
    views: pass

Every other group passed as well. The goals are the die area, the frame time and the power. The lock found none of its locked files missing or changed, and record found the run's figures within 2% of runs/signoff.csv.

The final database has SHA-1 820c4fdb2483242ab7daaaa805118e8ae8cc5ed8 and the final GDS with its fill, the GDS of the views too, 22f8a3c54ad0ac6bd0bcfcaf143102f7a12150d0. The record run's build gave the same two files.

Figures of the run: 58.37 mW on the workload at the typical corner (clock network 10.44, sequential 24.69, combinational 18.23, SRAM 5.01, leakage 0.04); setup +0.184 ns at the slow corner; hold +0.055 ns fast, +0.103 ns typical and +0.156 ns slow, the same in shift; 47,917 placed cells, 40,113 at synthesis; utilization 45.83% of the core less the banks; clk skew 0.459 ns slow and 0.187 ns fast; static drop 0.39% on VDD and 0.13% on VSS; the densest supply segment at 25.4% of its DC current limit; coverage 99.39% of lines and 96.20% of branches; mutants 27 of 30 and 19 of 20. With every fill shape grounded (``make fill-bound`` on the record build) the worst setup slack is +0.181 ns and the worst hold slack +0.048 ns.

Density and extra decks
-----------------------

``make density SIGNOFF_CORES=4`` ran in the record build on the same GDS file, 22f8a3c5 (run density-1.5, ``signoff run signoff/skara_ttcm_density.toml -j 4 --only drc``, 31 minutes, from 15:38 to 16:09). It ran the kit's 862 rules with density and the extra decks, and the one open rule was TM2.c, which signoff/pending lists under the density configuration as the chip's::

    OPEN  drc          3 of 4 items passed, 1855 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1285.68, 434.70) in skara_ttcm [open: the chip's: ...]
    SIGNOFF PARTIAL skara_ttcm_density (not signed off): 0 passed; open: drc; not run: lock, design, ...

The GDS matched the database (gds/wires and gds/cells passed), and every other rule, on Activ, GatPoly and Metal1 to TopMetal1, was clean.
