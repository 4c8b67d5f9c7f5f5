Global route with per-layer adjustments
=======================================

Global routing started from the clock tree database of runs/cts-tree.rst. The stock
step ran with the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 from Metal4
to TopMetal1, set in PRE_GLOBAL_ROUTE_TCL (flow/route_layers.tcl) so that the
placer keeps the floorplan's own value. The first route had no overflow, with most
of the demand on the two lower layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          242891        129024           53.12%             0 /  0 /  0
    Metal3          427181        224518           52.56%             0 /  0 /  0
    Metal4          598507        107082           17.89%             0 /  0 /  0
    Metal5          793565        172614           21.75%             0 /  0 /  0
    TopMetal1         117975             0            0.00%             0 /  0 /  0
    Total          2180119        633238           29.05%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6123866 um

The stage then repaired at both corners with global routing parasitics. Setup in
the flow constraints started at -0.566 ns on ``u_core/u_engine1/u_app/group_a_q[30]``
and ended at -0.109 ns, again only on the ring's scan enables (see
runs/cts-tree.rst). Hold repair added 522 delay cells, nearly all on scan data pins,
and took 955 s. Antenna repair found 106 violations, inserted 141 jumpers and
4 diodes, and check_antennas then reported none.

The stage took 32 minutes. Pin access took 440 s, and the first incremental route
took 315 s because the detailed placement after repair design put back the
orientation of the 31,344 cells that optimize_mirroring had flipped in the clock tree
hook, so their nets were routed again (HPWL 4,152,279 um before and 4,206,084 um
after, with no cell moved). optimize_mirroring has been taken out of flow/cts.tcl
for that reason. The time saved at global routing has not been measured yet.

The figures are in the functional constraints, one corner a session (make
grt-report). The first report read the stored guides back and estimated
parasitics from them, which the router does not support::

    [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file.

That report was wrong (slow setup +0.286 ns, clock latency 0.45 ns short, and hold
misses of 0.12 ns on two bank inputs that do not exist). flow/stage_report.tcl now
routes the stored database again with the same layer settings before it estimates
parasitics. The new route skips the detailed router's pin access, so it is close to
the stage's own route but not the same one.

================================  ===========================  ===========================
                                  after tree (placement RC)    global route
================================  ===========================  ===========================
overflow                                                       0
setup WNS / TNS, slow             +0.011 / 0 ns                -0.130 / -0.734 ns
setup WNS, fast                   +2.829 ns                    +2.868 ns
hold WNS / TNS, slow              +0.026 / 0 ns                +0.072 / 0 ns
hold WNS / TNS, fast              +0.012 / 0 ns                -0.015 / -0.015 ns
clk latency mean, slow / fast     3.488 / 1.800 ns             3.501 / 1.705 ns
clk skew, slow / fast             0.396 / 0.226 ns             0.531 / 0.238 ns
bank clock pins from the mean     -0.161 to +0.180 ns          -0.194 to +0.066 ns
cells                             86,402                       86,933
delay cells                       1,094                        1,616
standard cell area                1,379,653 um2                1,388,377 um2
utilization with banks            58.83%                       59.10%
================================  ===========================  ===========================

Setup lost 0.14 ns from the tree to global routing. The eight endpoints that miss
are ``u_core/u_engine0/u_app/group_a_q[0]`` to ``[7]``, the a-posteriori stage that
limited placement too. The worst path runs from
``u_core/u_engine0/u_backward/metric[66]`` through 37 cells, five of them
sg13g2_buf_1 fanout buffers (the first two take 1.36 ns), and its capture flop is
clocked 0.275 ns before the launch flop. At the fast corner one bank input,
``u_memory/iq_ram3/u_sram/A_MEN``, misses hold by 0.015 ns. The stage's own repair had ended at +0.030 ns on its own route,
so the two routes differ by about 45 ps there.

The congestion picture (doc/figures/congestion.png, make grt-report) comes from a
fresh global route of the stored database in an offscreen GUI session, because the
router's heat map is empty when the database is read back. It shows usage for
each routing cell from yellow (50% or less) to red (100%), with banks outlined.
The banks themselves read as full, since their obstructions count as usage. Demand
is highest over the two engines in the middle of the core and along the banks'
pin edges. Outside the banks, 702 of the 61,776 routing cells are at 90% or more
and 25 at exactly 100%, 18 of them in one patch of about 220 x 70 um between the
lower banks (x 1757 to 1980 um, y 216 to 288 um). None is above 100%.

Detailed routing was not started, because setup still misses and the stage would
have run past the time left for this work. The routed timing, the stage's own
congestion map and the shift mode were not checked.
