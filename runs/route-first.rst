Detailed route and its sign-off timing
======================================

Detailed routing ran from the global route of runs/grt-wires.rst (RTL of c4b268e) with
plain fill placed after it (flow/route.mk). It converged in 46 minutes on 8 threads, and
the antenna repair that follows added diodes for eight nets and routed again in
10 minutes::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 8 antenna violations.
    ...
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The routed database (5_route.odb) was then timed by ``signoff run --only timing`` on its
own extraction, every mode and corner in a session of its own::

    fail setup/func/slow_1p08V_125C: -0.48883 ns (at least 0), u_core/u_engine0/u_forward/metric[66]$_DFFE_PN0P_/Q
         to u_core/u_engine0/u_forward/metric[33]$_DFFE_PN0P_/D; 63 of 20254 endpoints miss, by 10.34 ns in all
    fail hold/func/fast_1p32V_m40C: -0.027628 ns (at least 0), u_memory/iq_ram1/address_q[1]$_DFF_PN0_/Q
         to u_memory/iq_ram1/u_sram/A_ADDR[1]; 19 of 20247 endpoints miss, by 0.3125 ns in all

=====================================  ====================  ====================
                                       global route (est.)   routed, extracted
=====================================  ====================  ====================
setup WNS, func slow                   +0.006 ns             -0.489 ns (63 endpoints)
hold WNS, slow / typical / fast        +0.100 / - / +0.018   -0.037 / -0.027 / -0.028 ns
router violations, antenna violations  -                     0, 0
clock skew (sign-off figure)           -                     0.477 ns
=====================================  ====================  ====================

The worst setup path loses 2.2 ns in a chain of three sg13g2_buf_1 cells that drive 87 to
130 fF of extracted wire from one forward metric register to the add-compare-select
logic, and another 0.73 ns in an sg13g2_nand2_1 driving 95 fF. Repair at placement had
sized these for the estimated wire, which read low. The hold misses are all on the
inputs of bank iq_ram1, whose registers are clocked early against the macro's clock pin.
Both are left to an ECO on the routed database (flow/eco.tcl) that repairs against this
extraction. Parasitics, electrical, corners, clocks, constrained, exceptions and sdc
passed in the same run.
