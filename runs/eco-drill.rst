Metal-only ECO drill
====================

The metal-only ECO stage (specification, Metal-only ECO; flow/eco_metal.tcl and flow/eco_metal.mk) was drilled once on a copy of the final layout of release 1.6's design, in its own build folder (``build/eco-drill``), with::

    make eco-signoff ECO_CHANGE=eco/drill ECO_CORES=4

on the files of commit aee8a61 in a working checkout, from 22:34 to 23:03 on 2026-12-22, beside the release run. The change itself, its routing and the fill ran on 8 threads and ``signoff run`` with ``-j 4``. The base is the record build's final database (SHA-1 2128b3f0daed138e6fe9b34618237ee3fb0677c2) and GDS (SHA-1 81e2bbb6521e26482c6cb33e8af143d20a7ab3ec), the files of run release-1.6 (runs/release-1.6.rst). The drill's final database has SHA-1 c10e11ba67ef931174520efbf5b5bd4255d252b0 and its filled GDS c16895416aa106e9e0dfa47f9b332013a8fb2b82.

The change
----------

A framer upstream of the decoder that switches its frame buffers between frames may need a gap in in_ready after a frame's last symbol. The drill holds in_ready low for the two cycles after the input unit takes a symbol with in_end set (eco/drill/ttcm_input.v against rtl/ttcm_input.v):

- last_taken = port_valid_q & port_symbol_q[13], the registered valid and end flag of the symbol just taken;
- a new register end_clear_q <= ~last_taken, reset to 0;
- ready_out = in_ready_q & ~last_taken & end_clear_q drives the in_ready port and replaces in_ready_q in port_valid_q's load condition, so no symbol is taken in a held cycle. The input buffer's count keeps in_ready_q (design review, R41).

The change needs a flop, its clock and reset, and four gates. The change list is eco/drill/changes.tcl, and the changed RTL and its file list are eco/drill/ttcm_input.v and eco/drill/design.json; the released RTL is unchanged.

Spare cells used
----------------

From the stage's log (``build/eco-drill/eco_metal.log``), each the nearest free spare of its kind:

.. list-table::
   :header-rows: 1

   * - function
     - kind
     - spare cell
     - distance
   * - split of port_valid_q (below)
     - buf
     - spare_g21_buf0
     - 41.0 um from u_input/port_valid_q
   * - ~last_taken
     - nand
     - spare_g21_nand1
     - 56.9 um from u_input/port_valid_q
   * - end_clear_q
     - flop
     - spare_g21_flop0
     - 60.4 um from u_input/port_valid_q
   * - in_ready_q & ~last_taken, inverted
     - nand
     - spare_g36_nand0
     - 322.3 um from output818, the in_ready port buffer
   * - its inversion
     - inv
     - spare_g33_inv0
     - 329.0 um from output818
   * - the gate by end_clear_q (A0 stays tied low)
     - mux
     - spare_g36_mux0
     - 335.2 um from output818

The flop's clock pin joined clknet_leaf_162_clk_regs, a leaf of the core tree beside port_valid_q's own with fewer than eight pins, whose driver is 75.7 um away, and its reset pin u_memory/net1990, a reset buffer's net 146.0 um away. Six spare cells were used, 17 nets routed again, and no instance's master, origin or orientation changed (202,029 instances as in the base). The nearest spares to the in_ready port buffer are over 320 um away, because the north I/Q banks and the pin openings leave no lattice point near the west edge's north end (specification, Spare cells, and design review, R37).

Wire added
----------

``report_wire_length -detailed_route`` on the 17 touched nets in the base and the drill databases (OpenROAD, one session each):

.. list-table::
   :header-rows: 1

   * - net
     - base um
     - drill um
   * - eco_not_last_taken (nand to flop and port-side nand)
     - 0
     - 831.81
   * - eco_end_clear_q (flop to mux select)
     - 0
     - 819.70
   * - eco_ready_out (mux to port buffer and port_valid_q's load gate)
     - 0
     - 338.69
   * - eco_ready_pair, eco_ready_pair_n, eco_port_valid_copy
     - 0
     - 165.36, 141.55, 158.46
   * - net6469 (in_ready_q's copy, now to the port-side nand)
     - 512.00
     - 832.22
   * - u_memory/net1990, u_input/port_symbol_q[13], u_input/port_valid_q, clknet_leaf_162_clk_regs
     - 53.66, 20.59, 290.16, 123.25
     - 193.96, 106.73, 321.23, 159.31
   * - six spare tie nets
     - 127.71
     - 121.21
   * - total
     - 1,127.37
     - 4,189.73

The drill adds 3.06 mm of wire, and the sign-off's wire length moves from 2.6148e+06 to 2.6179e+06 um. The stage repaired antennas with jumpers only and ended with none. The fill was drawn again on the new wiring, with the keep-outs of 8,166 critical wire segments from the drill's own extraction (8,268 in the base); Metal2 to TopMetal1 end at 35.9 to 52.5%, as in the base.

Slack moved
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - base (run record-1.6)
     - drill
   * - worst setup, slow corner
     - +0.236 ns
     - +0.236 ns
   * - worst hold, every mode and corner
     - +0.049 ns
     - +0.050 ns
   * - in_ready output setup, slow / fast
     - +3.773 / +4.431 ns, from u_input/in_ready
     - +1.715 / +3.746 ns, from u_input/port_valid_q
   * - in_ready output hold, slow / fast
     - +0.878 / +0.315 ns, from u_input/in_ready
     - +1.550 / +0.516 ns, from spare_g21_flop0

in_ready is now a gate of three levels and some 1.6 mm of wire behind port_valid_q and the new flop, and gives up 2.06 ns of its slow-corner output slack, within the 3.4 ns output budget.

Sign-off
--------

``signoff run signoff/skara_ttcm_eco.toml -j 4 ... --only placement,routing,antenna,drc,lvs,parasitics,slack,electrical,clocks,structure,equiv,rtl,frozen --out build/signoff/eco-drill`` (the configuration includes the block's settings, takes the drill's design.json, netlist and layout, and the released database as the frozen start)::

    PASS  structure    6 of 6 items passed, 20 s
    PASS  placement    3 of 3 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 96 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  parasitics   3 of 3 items passed, 112 s
    PASS  electrical   19 of 19 items passed, 113 s
    PASS  slack        39 of 39 items passed, 119 s
    PASS  frozen       8 of 8 items passed, 163 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  clocks       16 of 16 items passed, 166 s
    PASS  lvs          11 of 11 items passed, 512 s
    PASS  drc          3 of 3 items passed, 751 s
    PASS  routing      6 of 6 items passed, 767 s
    PASS  rtl          6 of 6 items passed, 777 s
    figures: ... wire_length_um=2.6179e+06 period_ns=8.51 setup_slack_ns=0.23617 hold_slack_ns=0.049605
    SIGNOFF PARTIAL skara_ttcm_eco (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, ...

The frozen check found every port, placement, base layer, pin and the outline as in the released database, and the clock tree changed only by the spare flop that joined it, which the configuration excepts. equiv proved the drill's netlist equivalent to the changed RTL, and rtl the RTL to the netlist, with scan_en and test_mode at 0.

Then ``make eco-xor`` compared the base and drill GDS on every layer below Metal1::

    layer 1/0: 2468966 and 2468966 shapes, XOR 0 shapes, 0.000 um2, equal
    layer 5/0: 1801466 and 1801466 shapes, XOR 0 shapes, 0.000 um2, equal
    layer 6/0: 6897580 and 6897580 shapes, XOR 0 shapes, 0.000 um2, equal
    ...
    layer 189/4: 202206 and 202206 shapes, XOR 0 shapes, 0.000 um2, equal
    PASS base_layers 10 layers below Metal1 equal

Activ (1), GatPoly (5) and Cont (6) are among them. The spare-cell check with the six used cells named passed (spare_check: 6 passed), with 1,911 spare inputs still on their tie nets and every unused output open.

The first attempt
-----------------

The first run of the same change (commit 3156220's change list) gave the new NAND gate port_valid_q itself, which already drove eight pins. Every other check passed, the base layers were equal and the spare-cell check passed, but the sign-off failed::

    FAIL  electrical   13 of 19 items passed, 105 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_input/port_valid_q$_DFF_PN0_/Q 9 (at most 8)

The change list now splits that net with a spare buffer that also takes in_ready's scan input (design review, R43), and the rule is in the specification (Metal-only ECO). A still earlier start of the stage stopped at its first step, because the layer settings need the Liberty's units; the stage now reads the slow corner's Liberty first.

The bench on the changed RTL
----------------------------

``signoff run signoff/skara_ttcm.toml -j 4 -D design=eco/drill/design.json --only bench --out build/signoff/eco-drill-bench``: 15 of 16 runs pass. The run sustained fails, as the change makes it::

    fail run/test=sustained: BENCH FAIL: 1 errors, the first: N 1024 16qam: in_ready low for 2 cycles up to cycle 223134 with 0 stalled output cycles in the last frame time, bound 0

The bench holds in_ready low only under output stalls, and the drill adds two cycles at each frame end without one. A change of this kind would bring a change of the bench's bound with it; the drill leaves the bench as it is.

Not checked
-----------

- The bench on the drill's netlists (gatesim), coverage and mutants were not run on the change, nor power, IR drop, the shift-mode timing tables beyond the slack check, or the kit's extra DRC decks and density (``make density``) on the drill's GDS.
- The equivalence and RTL checks compare with scan_en and test_mode at 0 only. The own checks scan-shift and reset-sim were run afterwards on the drill's final database (``make scan-shift`` and ``make reset-sim`` with CHECKS_DESIGN set to it): 9 of 9 chains pass, in_ready's SCD now behind spare_g21_buf0 included, and the four-state reset simulation passes, so in_ready is not X after reset. The new flop is not scanned, as the specification says.
- The bench's sustained run fails on the changed RTL by design, as above.
- A change near the engine's worst setup paths and one with a spare clock gate were not drilled (design review, R36 and R37).
