Release 1.6
===========

Release 1.6 is release 1.5's design with spare cells for metal-only changes (specification, Spare cells): 70 groups of 15 or 16 cells, 1,085 in all, placed by flow/spares.tcl at the tapcell step, every input tied low, kept through placement, repair, the clock tree, routing, the ECO, fill and the views, and checked by the own check spare-check. The metal-only ECO stage (specification, Metal-only ECO) was drilled on this layout (runs/eco-drill.rst). The integration notes' port timing, density and pin antenna tables are now written by scripts/integration_tables.py from the views and the sign-off run, and ``make signoff`` fails when they differ. The RTL is that of release 1.5.

The pins of this release
------------------------

After the release run below, a comparison of its final database with release 1.5's global placement (commit d23c1dc rebuilt in a clean checkout; the flow repeats its databases exactly, runs/place-repeat.rst) found 28 of the 54 signal pins moved: clk, the ring and reset ports, scan_en, test_mode and the scan ports on the west edge, by up to 90 um along it. The north and south pins and the die were unchanged. The IO placer places pins from the placement, and the spare cells had changed the placement (design review, R45). The release run of aee8a61 therefore signs off a block whose abstract does not fit the chip's floorplan of release 1.5, and it does not meet the requirement that pins stay unchanged. Commits 38bb5d4 and f2f9fd7 put every signal pin back to its release 1.5 place after the IO placer (flow/pins_fixed.tcl, flow/pins_release.txt) and add the own check pins (``make pin-check``), which fails on the final database of aee8a61 with 28 pins different. The record run of that design is below (Record run of the pin-held design); the release run on it, the density run on its GDS and the ECO drill on its layout are open.

The first release run
---------------------

A record run of the design of commit 5b63604 (``make signoff SIGNOFF_ARGS=--record`` in a working checkout, 21:41 to 22:00 on 2026-12-22, after ``make final`` from 21:07 to 21:40) ended in SIGNOFF PASS with 29 checks and own checks 6 of 6, and wrote runs/signoff.csv (commit 3156220). Its notes check failed, as it must, on the tables of release 1.1 that the notes still held; ``make notes NOTES_RUN=release-1.6`` then wrote them from its views, and ``make notes-stale`` saw the check fail on a copy with one density figure changed::

    FAIL integration_notes density table 1 row 1: document 'Activ | 99.99 | 35 to 55'
    FAIL integration_notes density table 1 row 1: views    'Activ | 36.88 | 35 to 55'
    notes-stale: the check failed on the changed figure, as it must

The release run
---------------

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of aee8a61 placed beside the locked files, with an empty build folder, ran for 52 minutes, from 22:38 to 23:30 on 2026-12-22, with signoff 1.6d, and ended with status 0. The flow's stages, the ECO and the fill ran on 8 threads, the mirroring after setup repair and the decap stage on 1, the critical-net listing and the views on 4, and ``signoff run`` with ``-j 8``. The ECO drill's sign-off (``-j 4``) and then CI (``.ci/run`` on another fresh clone of aee8a61, 8 threads) ran beside it for part of the time::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  slack        39 of 39 items passed, 105 s
    PASS  power        4 of 4 items passed, 261 s
    PASS  routing      6 of 6 items passed, 455 s
    PASS  gatesim      24 of 24 items passed, 456 s
    PASS  lvs          11 of 11 items passed, 503 s
    PASS  mutants      2 of 2 items passed, 568 s
    PASS  ir           2 of 2 items passed, 612 s
    PASS  drc          3 of 3 items passed, 624 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_frame_cycles=8416 synth_cells=40113 die_area_um2=2.2355e+06 core_area_um2=2.1835e+06 cell_area_um2=7.8989e+05 wire_length_um=2.6148e+06 power_mw=58.044 period_ns=8.51 setup_slack_ns=0.23592 hold_slack_ns=0.049449 timed_endpoints=34300 exceptions=16 excepted_endpoints=11186 max_delays_ns=8.51
    SIGNOFF PASS skara_ttcm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own check scan-shift: pass
    own check reset-sim: pass
    own check final-checks: pass
    own check em-check: pass
    own check topmetal2-check: pass
    own check spare-check: pass
    own checks: 6 passed, 0 open, 0 failed
    corner order: 24 of 24 delay arcs grow from fast_1p32V_m40C to slow_1p08V_125C
    views: pass
    PASS integration_notes 3 tables

Every other group passed as well (design, size, structure, antenna, placement, crossings, grid, coverage, parasitics, electrical, corners, constrained, clocks, exceptions, sdc, macros, rtl). The goals are the die area, the frame time and the power. The lock found none of its locked files missing or changed, and record found the run's figures within 2% of runs/signoff.csv.

The final database has SHA-1 2128b3f0daed138e6fe9b34618237ee3fb0677c2 and the final GDS with its fill, the GDS of the views too, 81e2bbb6521e26482c6cb33e8af143d20a7ab3ec. The record run's build gave the same two files, so the notes written from it match the release's views, as the notes check found.

Figures of the run: 58.04 mW on the workload at the typical corner (clock network 10.32, sequential 24.78, combinational 17.94, SRAM 5.01, leakage 0.04); setup +0.236 ns at the slow corner; hold +0.049 ns fast, +0.070 ns typical and +0.066 ns slow in the functional mode, the same to 0.1 ps in shift; 47,728 placed cells without the 1,085 spare cells, 40,113 at synthesis; utilization 46.44% of the core less the banks; clk skew 0.495 ns slow and 0.206 ns fast (own check final-checks); static drop 0.22% on VDD and 0.13% on VSS; the densest supply segment at 25.0% of its DC current limit; coverage 99.39% of lines and 96.20% of branches; mutants 27 of 30 and 19 of 20. With every fill shape grounded (``make fill-bound`` on the record build, whose final database is the release's) the worst setup slack is +0.140 ns and the worst hold slack +0.054 ns.

Worst paths
-----------

``make worst-paths``, which ``make signoff`` runs last, read the run's reports (scripts/worst_paths.py). The largest stage delays of each path are given, each at a cell's output with the wire into that cell::

    setup, func mode, slow_1p08V_125C: 3 worst of the 20 paths in timing/func/slow_1p08V_125C/setup.rpt
      +0.2359 ns setup u_core/u_engine/step7_q[4] -> u_core/u_engine/u_backward/metric[2] (launch clock 2.970, capture clock 2.703, 26 stages)
          u_backward/_0752_/Y (sg13g2_nand2_1) 0.7546, step7_q[4]/Q (sg13g2_sdfrbpq_2) 0.4639, u_backward/fanout1323/X (sg13g2_buf_1) 0.4600
      +0.2425 ns setup u_core/u_engine/u_app/rebased_b_q[76] -> u_core/u_engine/u_app/result_decided_c (launch clock 2.992, capture clock 2.710, 34 stages)
          u_app/_06371_/Y (sg13g2_o21ai_1) 1.0734, u_app/fanout1260/X (sg13g2_buf_1) 0.5330, u_app/_06534_/Y (sg13g2_o21ai_1) 0.4363
      +0.3000 ns setup u_memory/ext_ram0/u_sram -> u_memory/ext_ram0/read_data[4] (launch clock 2.943, capture clock 2.500, 4 stages)
          u_sram/A_DOUT[4] (RM_IHPSG13_2P_512x32_c2_bm_bist) 6.9886, _193_/Y (sg13g2_nand2_1) 0.1033, _194_/Y (sg13g2_nand2_2) 0.0974
    hold, worst of 6 reports of every mode and corner: shift mode, fast_1p32V_m40C
      +0.0494 ns hold u_core/u_engine/u_stack/pop_data[17] -> u_core/u_engine/u_stack/step[1].entry_q[31] (launch clock 1.081, capture clock 1.254, 2 stages)
          pop_data[17]/Q (sg13g2_sdfrbpq_1) 0.1679, step[1].entry_q[31]/SCD (sg13g2_sdfrbpq_1) 0.0025

(Instance names shortened here; the log gives them in full.) The two engine paths are the backward metric update and the APP decision, long chains of AOI and OAI gates whose single largest stages are a weak gate or buffer driving a long wire, each launched about 0.27 ns after its capture clock by the gated stack and register clocks. The third is the extrinsic bank's 7 ns access time. The worst hold path is a scan shift from the stack's pop register into its neighbour's SCD, with the capture clock 0.17 ns later.

The spare cells' cost against release 1.5
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - spare cells
     - none
     - 1,085 in 70 groups, 15,685 um2, 1.99% of the placed cell area, 0.92 points of utilization
   * - placed cell area (sign-off)
     - 779,542 um2
     - 789,894 um2 (774,208 um2 without the spare cells)
   * - placed cells, spare cells apart
     - 47,917
     - 47,728
   * - utilization of the core less the banks
     - 45.83%
     - 46.44%
   * - power on the workload, typical
     - 58.37 mW
     - 58.04 mW
   * - setup slack, slow corner
     - +0.184 ns
     - +0.236 ns
   * - setup slack with every fill shape grounded
     - +0.181 ns
     - +0.140 ns
   * - hold slack, worst of every mode and corner
     - +0.055 ns
     - +0.049 ns
   * - clk skew, slow / fast
     - 0.459 / 0.187 ns
     - 0.495 / 0.206 ns

The spare cells themselves draw leakage only, since their inputs are tied and their outputs open: 0.19 uW at the typical corner (OpenSTA ``report_power`` on the 1,085 spare instances of the record build's final database, leakage column). Their area, 15,685 um2, is their whole direct cost. The other differences come from a different placement: the spare groups stand on fixed lattice points before global placement, and placement, repair and the tree then found another layout, 189 fewer functional cells and 5,334 um2 less of them. The power fell by 0.33 mW with the clock network (10.44 to 10.32 mW) and the combinational logic. Setup gained 0.052 ns; the fill-grounded setup lost 0.041 ns and hold 0.006 ns, all within their limits. These changes in slack come from the new placement and are not the spare cells' cost in any direct sense.

Density and extra decks
-----------------------

``make density SIGNOFF_CORES=4`` ran in the release build on its GDS, 81e2bbb6 (run density-1.6, ``signoff run signoff/skara_ttcm_density.toml -j 4 --only drc``, 34 minutes, from 23:31 to 00:05, after the release run). It ran the kit's 862 rules with density and the extra decks, and the one open rule was TM2.c, which signoff/pending lists under the density configuration as the chip's::

    OPEN  drc          3 of 4 items passed, 2036 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1285.68, 434.70) in skara_ttcm [open: the chip's: ...]
    SIGNOFF PARTIAL skara_ttcm_density (not signed off): 0 passed; open: drc; not run: lock, design, ...

The GDS matched the database (gds/wires and gds/cells passed), and every other rule, on Activ, GatPoly and Metal1 to TopMetal1, was clean. The global densities of this GDS are in the integration notes' generated density table: Activ 36.88%, GatPoly 22.76%, Metal1 to Metal5 35.89 to 52.44%, TopMetal1 43.94%, TopMetal2 0%.

Record run of the pin-held design
---------------------------------

The first build with flow/pins_fixed.tcl (commit 38bb5d4) kept the IO placer's pins, because the hook runs after the IO placement step has written its database, and the pin check failed on its global placement; commit f2f9fd7 writes that database again, and its global placement passed the check. ``make final`` then ran from 01:14 to 01:48 on 2026-12-23, and ``make signoff SIGNOFF_ARGS=--record`` on it (run record-1.6b, in the working checkout, 8 threads as above) ended in SIGNOFF PASS with 29 checks and renewed runs/signoff.csv::

    figures: bench_frame_cycles=8416 synth_cells=40113 die_area_um2=2.2355e+06 core_area_um2=2.1835e+06 cell_area_um2=7.8912e+05 wire_length_um=2.6167e+06 power_mw=57.959 period_ns=8.51 setup_slack_ns=0.21236 hold_slack_ns=0.057483 timed_endpoints=34300 exceptions=16 excepted_endpoints=11186 max_delays_ns=8.51
    SIGNOFF PASS skara_ttcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own check scan-shift: pass
    own check reset-sim: pass
    own check final-checks: pass
    own check em-check: pass
    own check topmetal2-check: pass
    own check spare-check: pass
    own check pin-check: pass
    own checks: 7 passed, 0 open, 0 failed
    views: pass

Its notes check failed on the tables of aee8a61's layout, as it must, and ``make notes NOTES_RUN=record-1.6b`` wrote them again from this run's views. Figures: 57.96 mW; setup +0.212 ns at the slow corner; hold +0.057 ns fast, +0.112 ns typical and +0.162 ns slow (the same in shift); 47,706 placed cells besides the 1,085 spare cells; utilization 46.39%; clk skew 0.546 ns slow and 0.201 ns fast; static drop 0.20% on VDD and 0.12% on VSS; the densest supply segment at 25.7% of its limit. The timing ECO started from -0.023 ns of hold and inserted 35 hold buffers. The final database has SHA-1 ad60ef171154f0eaeb7ecff542d456e52e158d99 and the GDS 269773bbe51b67b26ef563d974d7f683a1073860. With every fill shape grounded (``make fill-bound`` on this build, 02:45) the worst setup slack is +0.064 ns and the worst hold slack +0.049 ns: positive, but the fill costs this layout 0.148 ns of setup against 0.096 ns in aee8a61's, and the margin is thin. Not run on this design: the release run under ``--release`` on a fresh clone, ``make density`` and the ECO drill, which ran on aee8a61's layout (runs/eco-drill.rst).

