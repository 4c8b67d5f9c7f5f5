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

Plan and review
---------------

The plan of changes was read against the requirements, the specification and the RTL before any RTL was written, working through the stall, an enable that reaches a gate's clock pin early in the tree, scan shift and test mode, reset of each domain alone, and the first cycle after a stall. Its findings are rows R24 to R31 of the design review table, each with its fix and test.

Changes
-------

- RTL: 60 clock gates, each a ttcm_clock_gate with its load condition on one named wire that drives both the gate and the register's block (specification, Clock gating): the engine's last-window metrics (last0_q and last1_q, two registers in place of one array), spare-bit metric (stored_q) and collected metrics (collect_q); the input unit's configuration copy, symbol buffer and slot records; the permutation's setup group, previous index and window captures; and the output unit's byte buffer. scan_en opens every gate. 27 formal tasks in formal/ prove each gated value unused while its gate is shut (doc/verification.rst, Clock gates); the miter of the whole engine stays undecided, and the reduced engine miter is proven.
- Flow, clock tree: CTS_ARGS builds the tree with sg13g2_buf_16 at the root, sg13g2_buf_8 inside and sg13g2_buf_4 at the leaves, where the tree builder took sg13g2_buf_16 throughout.
- Flow, outline: flow/outline.tcl took the core from the netlist's area, so the gated netlist grew the die past the die-area goal. The core is now fixed at the frozen 2,556.00 x 854.28 um.
- Flow, clock balance: flow/clock_balance.tcl removes the tree builder's last delay buffer ahead of iq_ram2 and iq_ram3 (below).

Trials
------

Each trial was judged on the release placement with placement parasitics and the workload's activity, before a full run.

====  ===========================================================  ==============  ==========
name  change                                                       power mW        skew ns
====  ===========================================================  ==============  ==========
base  release placement, stock tree                                73.8            --
E1    leaf buffers resized to sg13g2_buf_4 after the tree builder  67.8            0.370
E2    every inner buffer swapped to sg13g2_buf_8 after it          60.7            0.433
E3    the tree builder's own buffers chosen by CTS_ARGS            63.0            0.320
====  ===========================================================  ==============  ==========

E2 saved most, but it moved the bank clock pins against the registers that the tree builder had balanced (review row R24), so E3 was taken: the tree builder balances with the buffers that stay.

The first full run with the gates and E3 grew the die (die-area goal failed, 58.49 mW, skew 0.493 ns); the outline was fixed. The second, with the fixed outline, passed sign-off at 58.40 mW but failed the own skew check at 0.619 ns slow: iq_ram3's clock arrived at 3.355 ns, 0.14 ns after any register, against the input unit's configuration copy at 2.736 ns. At the tree stage the chain to iq_ram2 and iq_ram3 ended in u_memory/delaybuf_4_clk, a sg13g2_buf_16 that the tree builder had added to balance the bank tree against the registers, and it put both banks 0.06 ns after the latest register even with placement parasitics (3.530 against 3.466 ns). flow/clock_balance.tcl removes such a delay buffer when its bank pins arrive after every register of clk and its input arrives after the earliest register. At the tree stage the skew fell from 0.462 to 0.405 ns with placement parasitics and from 0.504 to 0.386 ns with global-route parasitics; after routing it is 0.459 ns slow and 0.187 ns fast (run release-1.5). The input unit's gated groups stay the earliest pins after routing (2.761 ns against a mean of 3.055 ns); they were left as they are.

Not tried: repair_timing -recover_power, and gating the broadcast D pins of the window rows.

After
-----

By group, run release-1.5 (58.37 mW), against run release-1.4:

=======================  ==========  ==========  ========
group                    1.4 mW      1.5 mW      change
=======================  ==========  ==========  ========
clock network               22.35       10.44      -11.91
sequential cells            27.35       24.69       -2.66
combinational cells         18.08       18.23       +0.15
SRAM macros                  5.01        5.01        0.00
leakage                      0.04        0.04        0.00
total                       72.79       58.37      -14.42
=======================  ==========  ==========  ========

The clock network's share fell by more than half, from the smaller tree buffers and the 60 gates that shut their subtrees; the sequential share fell where gated flops no longer see the clock. No separate full run split the gain between the tree and the gates; in the trials above the tree alone saved about 10.8 mW of the placement estimate.

By unit, run release-1.5 (scripts/power_table.py on the run's folder); 2,714 of 5,620 flops (48.3%) are behind a clock gate, against 2,096 (37.3%) before. The stored group's gate cell is counted on a row of its own (u_core/u_engine/u_stored_gate), since the script does not see its clock pin toggle at a clock port's rate:

=================================  ========  ==========  =============  ======  =======  =======
unit                               total mW  sequential  combinational  SRAM    flops    gated
=================================  ========  ==========  =============  ======  =======  =======
clock buffers and gates                9.83        0.00           0.00    0.00        0        0
u_core/u_engine/u_app                  6.13        3.07           3.06    0.00      417        0
u_core/u_engine/u_window               5.94        4.25           1.70    0.00    1,512    1,408
u_core/u_engine                        5.62        2.83           2.79    0.00      654      352
u_core/u_engine/u_backward_metric      3.76        2.34           1.42    0.00      298        0
u_core/u_engine/u_forward              3.76        0.66           3.09    0.00       88        0
u_core/u_engine/u_backward             3.70        0.70           3.00    0.00       88        0
u_memory/ext_ram1                      3.25        0.79           0.42    2.04      117        0
u_core/u_engine/u_forward_metric       3.18        2.05           1.13    0.00      255        0
u_memory/ext_ram0                      3.12        0.76           0.31    2.04      117        0
u_core/u_engine/u_stack                1.93        1.55           0.38    0.00      577      528
u_core/u_control                       1.56        1.52           0.04    0.00      248        0
u_core/u_exchange                      1.25        1.03           0.22    0.00      261      160
top level                              0.73        0.00           0.70    0.00        0        0
u_memory/iq_ram1                       0.59        0.31           0.05    0.23       59        0
u_memory/iq_ram3                       0.58        0.31           0.04    0.23       59        0
u_memory/iq_ram2                       0.57        0.31           0.03    0.23       59        0
u_memory/iq_ram0                       0.57        0.31           0.03    0.23       59        0
u_input                                0.53        0.50           0.03    0.00      237      137
u_core/u_copy                          0.41        0.40           0.01    0.00       79        0
u_core/u_permute                       0.35        0.26           0.09    0.00      147       97
u_output                               0.33        0.32           0.01    0.00       98       32
u_config                               0.24        0.24           0.00    0.00       48        0
u_memory                               0.21        0.06           0.16    0.00       13        0
u_ring                                 0.10        0.10           0.00    0.00      116        0
u_core                                 0.06        0.00           0.06    0.00        0        0
u_core/u_engine/u_stored_gate          0.05        0.00           0.05    0.00        0        0
u_config/u_count_acknowledge_sync      0.01        0.01           0.00    0.00        2        0
u_core_reset                           0.01        0.01           0.00    0.00        2        0
u_config/u_request_sync                0.01        0.01           0.00    0.00        2        0
u_ring_reset                           0.00        0.00           0.00    0.00        2        0
u_ring/u_acknowledge_sync              0.00        0.00           0.00    0.00        2        0
u_ring/u_count_request_sync            0.00        0.00           0.00    0.00        2        0
u_ring/u_ask_sync                      0.00        0.00           0.00    0.00        2        0
=================================  ========  ==========  =============  ======  =======  =======

The largest falls by unit: the clock buffers and gates from 21.76 to 9.83 mW, the engine's own registers from 6.81 to 5.62 mW (last-window, spare-bit and collected metrics gated), the input unit from 1.15 to 0.53 mW, the permutation from 0.82 to 0.35 mW and the output unit from 0.46 to 0.33 mW.

Costs
-----

============================  ==============  ==============
figure                        release 1.4     release 1.5
============================  ==============  ==============
setup slack, slow             +0.257 ns       +0.184 ns
setup slack, fill grounded    +0.173 ns       +0.181 ns
hold slack, fast              +0.066 ns       +0.055 ns
clk skew, slow / fast         0.512 / 0.180   0.459 / 0.187
cells at synthesis            39,976          40,113
placed cells                  47,339          47,917
cell area                     801,440 um2     779,542 um2
frame time                    8,416 cycles    8,416 cycles
static drop, VDD              0.47%           0.39%
densest supply segment        43.2%           25.4%
branch coverage               99.01%          96.20%
============================  ==============  ==============

The setup margin stays above +0.15 ns at sign-off and positive with every fill shape grounded. The placed count is 1.01 times the planned 47,400. Branch coverage fell with the gates' new load conditions, whose else branches the locked bench does not all reach; it stays above the limit of 90%.
