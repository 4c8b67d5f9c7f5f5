Setup repair at placement
=========================

The first legal placements of the full RTL (commit 210f379, scan replaced and
stitched, capture flops fixed along the bank pins) came out of repair_design 3 to
4 ns short of the clock in the flow's own constraints. Almost all of it was fanout
buffering, not logic. On the RTL just before that commit, before legalization, the
worst path ran from ``u_core/u_control/iteration_q[0]`` to
``u_core/u_engine0/u_backward/metric[86]`` through 32 cells, 22 of them
sg13g2_buf_1 in the trees that repair_design builds for the fanout limit of 8, at
0.3 to 1.0 ns each::

     4    0.216    1.360    0.954    4.310 ^ u_core/u_engine0/fanout4732/X (sg13g2_buf_1)
     ...
                                    12.581   data arrival time
                                    -4.662   slack (VIOLATED)

The stock flow repairs setup only after the clock tree. A hook after detailed
placement (flow/place_repair.tcl) now runs repair_timing for setup alone and then
legalizes again. Hold is left for the clock tree, since the clocks are still ideal.
On the placement of record (routability-driven, runs/place-routability.rst) it took
121 s and resized 212 cells::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.182 |      -36.2 |   -13430.8 |  14907 | ...
    final |      17 |     212 |       10 |      0 |     8 |    +0.0% |   -0.151 |       -0.6 |       -7.9 |     94 | ...
    [WARNING RSZ-0062] Unable to repair all setup violations.

The first two columns are repair_timing's own figures in the flow constraints, with
scan_en and test_mode free. The last is the functional mode at the slow corner, with
5% derates, 255 ps of uncertainty, ideal clocks and placement parasitics
(make flow-report).

======================  ==============  ==============  ==================
                        before repair   after repair    after repair, func
======================  ==============  ==============  ==================
WNS                     -3.182 ns       -0.151 ns       -0.096 ns
TNS                     -13,430.8 ns    -7.9 ns         -0.629 ns
violating endpoints     14,907          94
worst hold, ideal                                       -0.662 ns
======================  ==============  ==============  ==================

The target of -0.43 ns at placement is met. The worst flow path that func does not
have ends on ``u_core/u_engine0/u_forward_metric/high_i_q[36]/RESET_B``, a reset
taken straight from rst_n through the test_mode multiplexer. The remaining
functional paths are in the RTL:

=========================================================  ======  =====  ==========================================
start and end                                              slack   cells  cause
=========================================================  ======  =====  ==========================================
engine0 u_window/read_data[2] to u_app/group_a_q[28]       -0.096  34     the window read register drives every
                                                                          branch sum that uses its state (1.17 ns
                                                                          clock to Q, then 1.8 ns of buffer and
                                                                          inverter), and the first a-posteriori
                                                                          stage adds and compares in one cycle
engine0 u_window/read_data[44] to u_app/group_a_q[64]      -0.074  38     the same
u_control/mode to engine0 u_forward_metric/label_distance  -0.050  26     the mode bit is decoded in every
                                                                          symbol-metric unit of both engines
u_exchange/u_address/pop_data[9] to ext_write_data0[1]     -0.028  14     pop data to the bank write register
=========================================================  ======  =====  ==========================================

With routability-driven placement off, the worst functional path was
``u_core/u_engine1/u_backward/metric[34]`` to ``u_app/group_a_q[59]`` at -0.268 ns,
with 2.2 ns of buf_1 fanout tree on the backward metric ahead of the same
a-posteriori stage. Both point at the fanout of the state metrics into the
a-posteriori unit.

The worst hold, with ideal clocks, is on the extrinsic banks' mask inputs
(``u_memory/ext_ram0/u_sram/B_BM[25]``, 0.30 ns against the macro's 0.97 ns), as the
plan expects. Its delay cells belong in the band along the pins, which is still
blocked except for the capture flops' own sites. Hold with a built tree, routing and
the shift mode at 40 ns were not checked in this run.
