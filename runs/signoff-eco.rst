ECO on the routed block and the sign-off run of record
======================================================

The ECO (flow/eco.tcl, ``make eco``) started from the routed database of
runs/route-first.rst and the sign-off extraction of it, one SPEF per corner. The worst
paths of that extraction lost up to 0.9 ns in each sg13g2_buf_1 of the fanout trees that
placement repair had built for estimated wires, so every sg13g2_buf_1 and sg13g2_buf_2
within 0.2 ns of failing became an sg13g2_buf_4 before repair_timing ran::

    worst slack max -0.489
    [INFO FLW-0942] 321 small buffers within 0.2 ns of failing made sg13g2_buf_4
    worst slack max -0.031
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-0941] 1725 nets to route again, 0 cells removed

The 1,725 nets of every resized, added or moved cell lost their wires and were routed
again (15 minutes), and one antenna violation took a diode and another routing pass
(22 minutes): 0 router violations and 0 antenna violations. Fill, the final report and
the GDS then ran in the ECO's own flow variant. ``signoff run signoff/skara_ttcm.toml``
on the result, every group with the extra DRC decks left out:

::

    PASS  gatesim      24 of 24 items passed, 480 s
    PASS  equiv        6 of 6 items passed, 369 s
    PASS  rtl          6 of 6 items passed, 1035 s
    FAIL  slack        37 of 39 items passed, 630 s
        fail hold/func/fast_1p32V_m40C: -0.018342 ns (at least 0), u_memory/ext_ram1/write_data_q[25]$_DFF_PN0_/Q
             to u_memory/ext_ram1/u_sram/B_DIN[25]; 2 of 20247 endpoints miss, by 0.02426 ns in all
    PASS  power        4 of 4 items passed, 808 s
    PASS  ir           2 of 2 items passed, 1058 s
    PASS  routing      6 of 6 items passed, 1336 s
    FAIL  lvs          10 of 11 items passed, 1873 s
        fail macro/RM_IHPSG13_1P_512x16_c2_bm_bist: 4 faults at the macro's edge: a wire touches its inner Metal1 ...
    FAIL  drc          3 of 4 items passed, 2081 s
        fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (458.88, 711.31) in skara_ttcm
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL skara_ttcm (not signed off): 26 passed; failed: drc, lvs, slack, record

    figures: power_mw=132.22 period_ns=8.51 setup_slack_ns=0.18978 hold_slack_ns=-0.018342

The other checks (lock, design, bench, size, coverage, mutants, structure, crossings,
placement, antenna, grid, macros, electrical, parasitics, corners, clocks, constrained,
exceptions, sdc, goals) passed; frozen, rebuilt, levels and faults had nothing to judge.
The static drop is 0.42% on VDD and 0.13% on VSS, and scripts/em_check.py put the densest
supply segment at 35.5% of its DC limit. The DRC marker is a 5 nm step between a Via1
landing and a Via2 pad on one net that the ECO rerouted; the router's own checker
(routing) passed it. Record failed because runs/signoff.csv had no row yet. The run was repeated with
--record, with the same results on every check, and ended in SIGNOFF OPEN: drc, lvs and
slack fail only on the items of signoff/pending, and runs/signoff.csv holds its figures.

=====================================  ====================  ====================
                                       routed, before ECO    after ECO
=====================================  ====================  ====================
setup WNS, func slow                   -0.489 ns             +0.190 ns
hold WNS, slow / typical / fast        -0.037 / -0.027 /     +0.032 / +0.002 /
                                       -0.028 ns             -0.018 ns
hold misses                            19 (fast)             2 (fast)
clk skew, slow / fast (final_checks)   0.501 / 0.184 ns      0.500 / 0.183 ns
placed cells (final_checks)            88,050                88,084
=====================================  ====================  ====================

Setup is met with 0.19 ns to spare. Two bank inputs of ext_ram1 miss hold by up to 18 ps
at the fast corner, although the ECO repaired hold with a margin of 30 ps against the
same extraction: the nets rerouted after the repair moved them. The margin is now 60 ps
(flow/eco.tcl). LVS still fails where the rows abut the I/Q banks, which this layout
predates (runs/signoff-route.rst).

The own checks on this database: scan shift 9 of 9 chains (556 s), four-state reset
pass, skew 0.500 ns slow and 0.183 ns fast, utilization 52.86% (59.91% with the banks),
pins 16 north, 10 south and 28 west, and 88,084 placed cells against the planned 32,000,
which fails.
