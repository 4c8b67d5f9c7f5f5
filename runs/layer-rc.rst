Metal5 capacitance of the flow's estimate from the sign-off extraction
======================================================================

Why
---

Run signoff-one-engine reached global route at -0.037 ns of setup in the flow's estimate,
but the routed block read -0.526 ns on the sign-off extraction, and only the ECO on the
routed database closed it (+0.119 ns). On the first pass the worst path's o21ai_1 net had
been estimated at 0.031 pF from the global route and extracted at 0.091 pF. The flow's
global-route estimate takes each layer's resistance and capacitance from the platform's
setRC.tcl, which was not correlated with the extraction that sign-off times.

Fit
---

scripts/layer_rc_fit.py reads every routed net's wire length on each layer from the final
DEF and its capacitance from the sign-off SPEF at the slow corner, and fits one
capacitance per micron to each layer (least squares, no intercept; the SPEF has no pin
capacitance). On the layout of run signoff-one-engine Metal5 came out at 0.191 fF/um. On
the layout of this run (47,208 routed nets)::

    Metal2           626658 um   24.1%
    Metal3          1062460 um   40.8%
    Metal4           290292 um   11.1%
    Metal5           623903 um   24.0%
    TopMetal1           336 um    0.0%  (not fitted)
    layer       fit fF/um   platform
    Metal2         0.1609     0.1691
    Metal3         0.1832     0.1828
    Metal4         0.1397     0.1665
    Metal5         0.1915     0.0857
    fit        mean error -0.110 fF, mean absolute error 1.334 fF
    platform   mean error -1.243 fF, mean absolute error 2.091 fF

Metal2 to Metal4 are within 16% of the platform's values, and Metal4 errs on the safe
side. Metal5 carries a quarter of the wire at 2.2 times the platform's capacitance. The
SPEF states its unit as 1.12 pF at the slow corner, and the script applies it. The script
was seen to fail on a SPEF cut short (45,794 routed nets without an extraction).

Change
------

flow/layer_rc.tcl reads the platform's values and sets Metal5 to 1.91e-4 pF/um; its
resistance and the other layers stay the platform's. The flow reads it in every step that
estimates parasitics (LAYER_PARASITICS_FILE for the stock steps; flow/place_repair.tcl,
since the stock detailed placement step reads the platform's file again; the ECO, the
stage reports and the timing report). Placement timing is estimated with the wire values
of set_wire_rc, which this leaves alone, and the placed picture of run signoff-metal5 is
pixel for pixel that of run signoff-one-engine (only the time stamp of the PNG differs); the global route's repair and the ECO's
incremental estimates see the heavier Metal5.

Run
---

``make signoff`` in the working copy with flow/layer_rc.tcl uncommitted (RTL of 3719c0f,
flow of 99d08b7 with this change), 8 threads, beside the locked limits, about an hour.
``.ci/run`` on a clone of 99d08b7 ran beside its synthesis and placement.

=========================================  ============================  ============================
                                           signoff-one-engine            layer-rc
=========================================  ============================  ============================
global route, setup repair, flow estimate  stock repair, then -0.037 ns  -0.719 ns before, +0.002 after
                                           in make grt-report            (112 resized, 12 buffers)
routed block on the sign-off extraction    -0.526 ns setup, -0.038 hold  +0.160 ns setup, -0.077 hold
ECO                                        48 buf_4, 38 hold buffers,    12 buf_4, 76 hold buffers,
                                           327 nets routed again         372 nets routed again
sign-off setup, func slow                  +0.119 ns                     +0.257 ns
sign-off hold, fast                        +0.066 ns                     +0.066 ns
placed cells (final_checks)                47,345                        47,339
=========================================  ============================  ============================

The routed block now meets setup before the ECO, which only makes hold repairs and
upsizes a dozen buffers. The worst setup path is step7_q[4] to beta_copy_q[11] in the
engine; the worst hold path is the scan path of window step 10's metric_q[36] to
alpha_copy_q[35]/SCD, as before, at the ECO's 60 ps hold margin. Verdict of the run's
sign-off: SIGNOFF PASS, 30 passed (lock and record included), own checks 4 passed, views
pass; power 72.76 mW, IR 0.39% on VSS, skew 0.512 ns slow and 0.180 ns fast, utilization
47.12%, EM 33.4%.

The change is taken into the flow at d0f887f. Its run of record, run signoff-metal5 from a
clean clone of that commit, ended on the same final database (runs/signoff-metal5.rst).
