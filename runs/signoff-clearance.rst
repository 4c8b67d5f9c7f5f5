Sign-off run on the layout with row clearance
=============================================

``signoff run signoff/skara_ttcm.toml --record`` on the layout of runs/route-clearance.rst
(RTL of c4b268e, flow of 4ec565a, synthesis to GDS with the ECO), every group with the
extra DRC rule decks left out, as at a release::

    PASS  gatesim      24 of 24 items passed, 496 s
    PASS  slack        39 of 39 items passed, 587 s
    PASS  power        4 of 4 items passed, 792 s
    PASS  ir           2 of 2 items passed, 1129 s
    PASS  routing      6 of 6 items passed, 1386 s
    PASS  lvs          11 of 11 items passed, 1900 s
    PASS  drc          3 of 3 items passed, 2092 s
    figures: power_mw=132.25 period_ns=8.51 setup_slack_ns=0.044333 hold_slack_ns=0.022134
    SIGNOFF PASS skara_ttcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ====================  ====================
                                       signoff-eco           signoff-clearance
=====================================  ====================  ====================
setup WNS, func slow                   +0.190 ns             +0.044 ns
hold WNS, fast                         -0.018 ns             +0.022 ns
LVS                                    4 faults at I/Q banks clean
DRC (main rules)                       1 M2.b notch          clean
static drop VDD / VSS                  0.42% / 0.13%         0.12% / 0.17%
=====================================  ====================  ====================

The rows no longer reach into the I/Q banks, so LVS is clean, and the band rows under
them, which were fed from their ends only, are gone, so the VDD drop fell to 0.12%. The
ECO's hold margin of 60 ps left 22 ps at the fast corner after rerouting.

Own checks on the same database and extraction: scan shift 9 of 9 chains, four-state
reset pass, skew 0.480 ns slow and 0.186 ns fast, utilization 52.98% (60.02% with the
banks), pins 16 north, 10 south and 28 west, current density 31.7% of the LEF's limit at
worst, and 88,296 placed cells against the planned 32,000, which fails and is listed as
own:cell_count.

``make own-checks``, run afterwards on the same database and the run's extraction, repeats
them as one step::

    own check scan-shift: pass
    own check reset-sim: pass
    own check final-checks: open (cell_count pending)
    own check em-check: pass
    own checks: 3 passed, 1 open, 0 failed
