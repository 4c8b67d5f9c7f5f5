Power recovery
==============

Where the power goes
--------------------

The block of release 1.4 (final database e53c5dcc, run release-1.4) draws 72.79 mW on the workload at the typical corner. scripts/power_table.py splits the sign-off power run's figures by group, as the run gives them, and its per-instance power by unit. It was seen to fail on an instance list with the window's cells taken out (the sum no longer matches the run's figure) and on one with a wrong header.

By group, run release-1.4 (72.79 mW):

=======================  ========  =======
group                    mW        share
=======================  ========  =======
clock network               22.35    30.7%
sequential cells            27.35    37.6%
combinational cells         18.08    24.8%
SRAM macros                  5.01     6.9%
leakage                      0.04     0.1%
total                       72.79   100.0%
=======================  ========  =======

By unit, with each unit's flops and those behind a clock gate (2,096 of 5,620, 37.3%). The total of a unit includes leakage:

=================================  ========  ==========  =============  ======  =======  =======
unit                               total mW  sequential  combinational  SRAM    flops    gated
=================================  ========  ==========  =============  ======  =======  =======
clock buffers and gates               21.76        0.00           0.00    0.00        0        0
u_core/u_engine                        6.81        4.06           2.75    0.00      654        0
u_core/u_engine/u_app                  6.21        3.10           3.10    0.00      417        0
u_core/u_engine/u_window               5.97        4.27           1.70    0.00    1,512    1,408
u_core/u_engine/u_backward_metric      3.76        2.37           1.38    0.00      298        0
u_core/u_engine/u_forward              3.75        0.68           3.06    0.00       88        0
u_core/u_engine/u_backward             3.69        0.71           2.97    0.00       88        0
u_core/u_engine/u_forward_metric       3.20        2.05           1.15    0.00      255        0
u_memory/ext_ram1                      3.15        0.79           0.32    2.04      117        0
u_memory/ext_ram0                      3.10        0.77           0.29    2.04      117        0
u_core/u_engine/u_stack                1.94        1.54           0.40    0.00      577      528
u_core/u_control                       1.57        1.53           0.04    0.00      248        0
u_core/u_exchange                      1.31        1.06           0.25    0.00      261      160
u_input                                1.15        1.13           0.02    0.00      237        0
u_core/u_permute                       0.82        0.76           0.07    0.00      147        0
top level                              0.74        0.00           0.71    0.00        0        0
u_memory/iq_ram3                       0.60        0.31           0.06    0.23       59        0
u_memory/iq_ram1                       0.59        0.31           0.04    0.23       59        0
u_memory/iq_ram2                       0.58        0.31           0.03    0.23       59        0
u_memory/iq_ram0                       0.57        0.31           0.03    0.23       59        0
u_output                               0.46        0.44           0.01    0.00       98        0
u_core/u_copy                          0.41        0.40           0.01    0.00       79        0
u_config                               0.25        0.25           0.00    0.00       48        0
u_memory                               0.23        0.06           0.17    0.00       13        0
u_ring                                 0.10        0.10           0.00    0.00      116        0
u_core                                 0.06        0.00           0.06    0.00        0        0
u_core_reset                           0.01        0.01           0.00    0.00        2        0
u_config/u_count_acknowledge_sync      0.01        0.01           0.00    0.00        2        0
u_config/u_request_sync                0.01        0.01           0.00    0.00        2        0
u_ring/u_acknowledge_sync              0.00        0.00           0.00    0.00        2        0
u_ring_reset                           0.00        0.00           0.00    0.00        2        0
u_ring/u_ask_sync                      0.00        0.00           0.00    0.00        2        0
u_ring/u_count_request_sync            0.00        0.00           0.00    0.00        2        0
=================================  ========  ==========  =============  ======  =======  =======

The clock network and the flops take two thirds of the power, and most of both is the clock itself. Four causes stand out.

The tree builder uses sg13g2_buf_16 at every level of the clk tree. Its 682 leaf buffers drive at most eight clock pins each, a few tens of fF, but each costs about 24 uW on the workload (0.075 pJ of internal energy an edge at the typical corner, and 17 fF of input capacitance on the level above), and the inner levels are sized alike. sg13g2_buf_4 takes 0.019 pJ an edge and 3.7 fF.

An ungated flop that holds its value still costs 4.3 to 5.2 uW, nearly all of it on its clock pin. Only the window rows, the stack entries and the extrinsic address queue are behind clock gates. Several register groups are clocked every cycle and load on a rare condition through a feedback mux: the engine's last-window forward metrics (176 bits, loaded twice a frame for each decoder), its spare-bit metric (88 bits, once a window), the input unit's configuration copy and slot records (81 bits, once a frame) and symbol buffer (56 bits, about one cycle in ten), the permutation's setup registers (65 bits, 14 cycles a frame) and window captures (40 bits), and the output unit's byte buffer (32 bits). The configuration registers of the core are such a group too, but they are the core side of the ring crossing and are left as they are.

Registers with a high duty gain little from a gate. The step pipeline is valid 89% of the workload, so the metric, copy and read registers, and the pipelines of the control, copy and memory units, which load every cycle, are left ungated.

A gated flop whose D pin still toggles costs about 2.3 uW (the window rows), from the D pin's internal power. The window and stack writes are broadcast, so this was not pursued.
