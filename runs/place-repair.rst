Setup repair at placement
=========================

The first legal placement of the full RTL (commit 57b0bc1 with the working tree of
17:57, scan replaced and stitched, capture flops fixed along the bank pins) came
out of repair_design with a worst setup slack of -4.18 ns in the flow's own
constraints. Almost all of it was fanout buffering, not logic. The worst path ran
from ``u_core/u_control/iteration_q[0]`` to ``u_core/u_engine0/u_backward/metric[86]``
through 32 cells, 22 of them sg13g2_buf_1 in the trees that repair_design builds
for the fanout limit of 8, at 0.3 to 1.0 ns each::

     4    0.216    1.360    0.954    4.310 ^ u_core/u_engine0/fanout4732/X (sg13g2_buf_1)
     ...
                                    12.581   data arrival time
                                    -4.662   slack (VIOLATED)

(figures from the same path one placement earlier, before legalization).

The stock flow repairs setup only after the clock tree. A hook after detailed
placement (flow/place_repair.tcl) now runs repair_timing for setup alone, then
legalizes again. Hold is left for the clock tree, since the clocks are still ideal.
It took 115 s and resized 163 cells::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.178 |  ...  |  14767 |
    final |      17 |     163 |        5 |      0 |     2 |    +0.0% |   -0.268 |  ...  |    305 |
    [WARNING RSZ-0062] Unable to repair all setup violations.

The first two columns are repair_timing's own figures in the flow constraints
(scan_en and test_mode free). The last is the functional mode, at the slow corner
with 5% derates and 255 ps of uncertainty, ideal clocks and placement parasitics
(flow/report_timing.tcl).

======================  ==============  ==============  ==================
                        before repair   after repair    after repair, func
======================  ==============  ==============  ==================
WNS                     -4.178 ns       -0.268 ns       -0.268 ns
TNS                     -10,823.5 ns    -33.2 ns        -3.734 ns
violating endpoints     14,767          305
worst hold, ideal                                       -0.662 ns
======================  ==============  ==============  ==================

The target of -0.43 ns at placement is met. The remaining paths are in the RTL:

========================================================  ======  =====  =============================================
start and end                                             slack   cells  cause
========================================================  ======  =====  =============================================
engine1 u_backward/metric[34] to u_app/group_a_q[59]      -0.268  39     2.2 ns of fanout buffers on the metric, then
                                                                         about 30 gates of sum and compare in one cycle
engine1 u_backward/metric[55] to stored_q[66]             -0.225  31     the same fanout tree
engine0 step7_q[1] to u_window/read_data[26]              -0.157  20     window read select decoded from a counter bit
                                                                         that fans out to every row of the window
u_control/iteration_q[0] to u_exchange/ext_write_data0    -0.070  12     iteration count broadcast to both lanes
engine0 u_window/read_data[79] to u_app/group_a_q[64]     -0.069  39     window read data into the same first stage
========================================================  ======  =====  =============================================

Hold at the fast corner, the clock tree, routing and the shift mode's own timing
were not checked in this run.
