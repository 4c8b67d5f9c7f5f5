Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 83ffa6f with an empty build
folder: synthesis to GDS with the ECO on the routed block, ``signoff run
signoff/skara_ttcm.toml --record`` (every group, both modes, three corners, the sign-off
extraction), then the own checks. It ran for 4 hours 4 minutes on 8 threads and ended with
status 0::

    PASS  gatesim      24 of 24 items passed, 502 s
    PASS  slack        39 of 39 items passed, 606 s
    PASS  power        4 of 4 items passed, 827 s
    PASS  ir           2 of 2 items passed, 1183 s
    PASS  routing      6 of 6 items passed, 1470 s
    PASS  lvs          11 of 11 items passed, 1985 s
    PASS  drc          3 of 3 items passed, 2264 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    figures: bench_frame_cycles=6480 synth_cells=76153 die_area_um2=3.2867e+06 core_area_um2=3.2235e+06 cell_area_um2=1.4521e+06 wire_length_um=4.5559e+06 power_mw=132.25 period_ns=8.51 setup_slack_ns=0.044333 hold_slack_ns=0.022134 timed_endpoints=60124
    SIGNOFF PASS skara_ttcm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own check scan-shift: pass
    own check reset-sim: pass
    own check final-checks: open (cell_count pending)
    own check em-check: pass
    own checks: 3 passed, 1 open, 0 failed

The clone has no locked limits beside it, so lock had nothing to compare there. Every other
group ran. lock passed in run signoff-clearance, and again on a clone of 8ff967f placed beside
the locked limits (``signoff run signoff/skara_ttcm.toml --only lock``: ``PASS lock 2 of 2
items passed``).

=====================================  ====================  ====================
                                       signoff-clearance     signoff-clean
=====================================  ====================  ====================
setup WNS, func slow                   +0.044 ns             +0.044 ns
hold WNS, fast                         +0.022 ns             +0.022 ns
power, workload, typical               132.25 mW             132.25 mW
placed cells                           88,296                88,296
skew slow / fast                       0.480 / 0.186 ns      0.480 / 0.186 ns
current density, worst                 31.7%                 31.7%
=====================================  ====================  ====================

The layout is the one of run signoff-clearance: the final DEF differs only in its header
lines and the final netlist is the same file, since every stage ran from the same inputs at
8 threads. The ECO started from the same slack (-0.505 ns setup, -0.075 ns hold on the
routed block). ``runs/signoff.csv``, rewritten by ``--record``, is unchanged.

Stage times from the flow's logs: synthesis 3 minutes, floorplan 2, placement 21, clock
tree 7, global route 16, detailed route with one antenna round for 12 nets 76, the ECO's
extraction 3 and the ECO 58, fill, GDS and the final report 9, the sign-off run 38 and the
own checks 12.

After the run the clone was brought to 0228924, whose commits change no stage input, and
``make views`` found the layout current and wrote the hand-off views from it and the run's
extraction in 400 s. The LEF and the slow and fast models are the same files as those
written from the layout of run signoff-clearance. The check's lines::

    LEF and netlist: 54 and 54 signal ports
    slow_1p08V_125C: 54 ports with their arcs checked
    slow_1p08V_125C: clk max_clock_tree_path: 2.648 to 2.708 ns
    slow_1p08V_125C: clk setup_rising: -1.804 to -0.302 ns
    fast_1p32V_m40C: 54 ports with their arcs checked
    fast_1p32V_m40C: clk hold_rising: 0.348 to 0.854 ns
    typ_1p20V_25C: 54 ports with their arcs checked
    views: pass

The models' own slack equals the sign-off run's: setup +0.044 ns and hold +0.104 ns at the
slow corner, hold +0.022 ns at the fast corner.
