skara-ttcm design review
========================

The plan was reviewed against the requirements before design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards. A second reading of the plan added R16 to R19, a reading of the change to one engine against the two-engine specification added R20 to R23, and a review of the power-recovery plan (runs/power-recovery.rst) against the requirements, the specification and the RTL added R24 to R31, and a review of the spare-cell and metal-only ECO plan (specification, Spare cells and Metal-only ECO) against the requirements, the specification and the flow added R32 to R42. The drill and the record run of release 1.6 added R43 and R44, and a comparison of its pins with release 1.5 R45. Two bench runs from the locked testbench, which write the ring while the core is held in reset and reset the core after a dropped frame, added R46 and R47. An antenna check of the final GDS with the banks' own metal and gates added R48. Each row gives the failing case, its severity (S serious, M minor), the fix, and the test or run that covers it. The status column gives the outcome on the one-engine design and names the commit or run it comes from. Rows whose check needs the layout name the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 5 30 30 20 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - S
     - Short frames at six iterations cannot sustain the link. N = 64 takes 12 x 72 = 864 cycles against 627 cycles for 64 symbols at 12 Msym/s.
     - The core clamps the iteration count by N to the largest count that sustains 12 Msym/s, tabulated in the specification from the pipeline length.
     - Bench run linkrate, which replaces short64 (frame period at most 627 cycles at N = 64 with the source at 12 Msym/s, bit-exact with the clamped model); model test of the clamp table.
     - passed on one engine (626.7 cycles at N = 64, three iterations; bench and model at d33e445)
   * - R2
     - S
     - One core configuration serves three frames in flight, so a ring update from 8PSK N = 1,024 to 16QAM N = 768 drops the next frame or repacks the current one's output.
     - The whole configuration is latched into the slot's record at in_start, and every unit uses the record.
     - Bench run reconfig.
     - passed on one engine (bench and model at d33e445)
   * - R3
     - S
     - After a 1,024-symbol frame, a 64-symbol frame's second half-iteration reads port A from cycle 72 while the decision copy holds it until cycle 512.
     - The second half-iteration of the next frame waits until the copy has finished.
     - Bench run longshort.
     - passed on one engine (bench and model at d33e445)
   * - R4
     - S
     - A short frame fills a slot behind the output of a long one, and the engines start reading the slot while the output unit still needs its addresses 32 to 511.
     - A slot goes to the engines only when its frame is complete and the slot's previous frame has been output completely.
     - Bench run longshort with out_ready held low.
     - passed on one engine (bench and model at d33e445)
   * - R5
     - S
     - Input writes and output reads meet on one single-port I/Q macro in most cycles of a back-to-back run.
     - The input write wins and the output read is retried in the next cycle.
     - Assertion in the memory module that no I/Q macro gets two accesses in a cycle, active in every bench run; bench run stall.
     - passed on one engine (bench and model at d33e445)
   * - R6
     - S
     - In 16QAM, decoder 2 picks the uncoded bit of an even symbol over four points, because it does not own the parity there. Received (-2, 1.2) after (-1, -1) with c = 0 gives c = 1.
     - Decoder 1, which owns the parity of even symbols, decides c(u) for each u there (see R17). Odd symbols keep decoder 2's decision.
     - Model test of that case; bench run qam.
     - passed on one engine (bench and model at d33e445)
   * - R7
     - S
     - A toggle synchronizer cannot reload the configuration after a reset of one domain, and a ring reset during a capture changes bits under the load enable.
     - Four-phase request and acknowledge on a held transfer register. The core asks for a transfer after its reset, and the ring offers one after ring_update and after its own reset. in_ready stays low until the first transfer.
     - Bench run reset (core reset alone after an even number of updates, ring reset alone, ring reset during a transfer, an input transfer in the first cycle allowed after each).
     - passed on one engine (bench and model at d33e445)
   * - R8
     - S
     - The ring has no ready, so shifts in the two ring_clk edges after ring_rst_n rises are lost, and an even f1 then makes both engines hit one bank and word.
     - The shift chain has no reset and shifts from the first edge. The lowest bits of f1 and f2 are not stored and read as 1 and 0.
     - Bench run ring (shift from the first edge after reset, read back through ring_out).
     - passed on one engine (bench and model at d33e445)
   * - R9
     - S
     - The dropped-frame counter can change every core cycle, faster than a toggle can be sampled by the ring domain, so counts are lost or read mid-change.
     - The count crosses with a handshake of its own, and its held copy is refreshed only after the previous acknowledge.
     - Bench run ring (in_start on consecutive symbols, then the count read back).
     - passed on one engine (bench and model at d33e445)
   * - R10
     - S
     - Scan insertion after the core is sized pushes the starting utilization from 52% to 57 to 60%.
     - The starting utilization counts the netlist entering placement with its scan flops.
     - Floorplan check script in CI (utilization at the start of placement within a point of 52%).
     - passed on one engine (52.00% in the CI gate at fa6371b, runs/place-one-engine.rst)
   * - R11
     - M
     - The 32 a-posteriori sums can spread over 1,275, beyond an 11-bit wrapped comparison.
     - Forward and backward metrics are rebased to state 0 and summed in 12 bits, in the model too.
     - Model test with saturated channel metrics on the all-zero path and range assertions on every format.
     - passed on one engine (bench and model at d33e445)
   * - R12
     - M
     - The 30,000-cell synthesis estimate places at about 35,000 with buffer trees, ties and hold cells.
     - The placed count of the trial placement is compared with 32,000; one engine would place about 20,000.
     - Cell counts in runs/ at synthesis and trial placement.
     - two engines: 76,159 at synthesis, 88,296 placed, 2.76 times the plan, so the engine count was set to one. One engine: 39,976 at synthesis and 47,345 placed (run signoff-one-engine), 1.48 times the first estimate; the planned size is corrected to 47,400 (specification, Size)
   * - R13
     - M
     - SRAM inputs miss hold by about 0.3 ns at the fast corner and 0.6 ns at the slow one, and the two-port read path has 0.9 ns left, not 1.2.
     - Delay cells on the SRAM inputs are budgeted in the pin-side halo, the SRAM clock pins are balanced with the registers, and the read data is captured beside the pins.
     - Placed and routed timing at both corners.
     - met on one engine (hold +0.066 ns fast, +0.139 typical, +0.244 slow; setup +0.257 ns slow; run signoff-metal5 at d0f887f; +0.119 ns setup in run signoff-one-engine)
   * - R14
     - M
     - Metal1 and Metal5 both run east to west, so full-width Metal5 straps feed no rail and only take tracks.
     - Metal1 rails join TopMetal1 straps by via stacks. Metal5 is used only in a macro grid over the SRAMs, in the band of their supply pins.
     - Grid and IR checks of the first routed run.
     - met on one engine (static drop 0.21% on VDD, 0.39% on VSS with straps at 113.4 um; 33.4% of the DC current limit at worst; runs signoff-one-engine and signoff-metal5; with the decap cells of release 1.1, 0.47% on VDD, 0.39% on VSS and 43.2%)
   * - R15
     - M
     - A coefficient pair that is odd and even but not a permutation (N = 96, f2 = 2) decodes wrongly.
     - The specification gives the rule for valid pairs. An invalid pair never collides in the banks and never hangs.
     - Bench run invalid (byte count of the invalid frame, then a bit-exact valid frame).
     - passed on one engine (bench and model at d33e445)
   * - R16
     - S
     - A new frame with another configuration enters a slot while the output unit still reads the old frame from it. Taking mode and N from the slot's only record, the output unit packs the old frame at the new width and stops at the new length. New symbol 32 of a 64-symbol frame goes to bank 1 word 0, which still holds old symbol 512.
     - The output unit copies mode and N of its frame into its own registers before it releases the first word. Words are released by bank and address, and a new symbol waits for its word.
     - Bench runs longshort with out_ready held low, and reconfig.
     - passed on one engine (bench and model at d33e445)
   * - R17
     - S
     - With the plan's re-encoding in the output unit, one residual error in a coded bit of decoder 2's decisions makes encoder 1's regenerated parity wrong for the rest of the frame, and with it the uncoded bits of many even symbols.
     - Decoder 1 writes c(u) for every u of its even symbols into its spare bits in its last half-iteration, and the decision copy selects by the final u. The output unit keeps no encoder.
     - Model test that changes one decision and finds no other uncoded bit changed; bench run qam.
     - passed on one engine (bench and model at d33e445)
   * - R18
     - S
     - With no offset, an unsigned branch metric clips a negative a-priori value at 0, and the exchange unit then subtracts the full value. A converged u = 0 symbol with La(1) = -64 and channel metrics 60 and 30 gets -5 instead of -30.
     - Channel metrics are limited to 0 to 128 and every branch metric carries an offset of 64, so the sum lies in 0 to 255.
     - Model test of that case.
     - passed on one engine (bench and model at d33e445)
   * - R19
     - S
     - A ring reset alone, or a core reset alone, resets the transfer register or the held count copy while the other domain captures it, so the core stores a mixture of old and reset bits.
     - The transfer registers and the held count have no reset and are loaded only under their handshakes. Only the shadow configuration and the handshake flops reset.
     - Assertions in ttcm_config and ttcm_ring that the transfer register and the held count hold while the other domain may capture them; bench run reset (ring resets swept over the capture of a transfer); the crossings check of sign-off.
     - passed on one engine (bench and model at d33e445)
   * - R20
     - S
     - The clamp counted decode time alone, but a slot stays busy through the N/2-cycle decision copy and the release delay, and with two slots the frame after next waits for it. At N = 128 and four iterations the decode ends at cycle 1,248 and the copy at 1,312, while a frame time at the link rate is 1,253 cycles, so in_ready falls in every frame and the source falls further behind with each one.
     - The clamp follows the slot turnover, 2 I (N + 16 + L) + N/2 + d within N x 117.5 / 12 cycles plus the input buffer's slack. This gives three iterations for N = 64 to 128 and four for 160 to 1,024, tabulated in the specification.
     - Bench run linkrate. The model's test of the clamp table.
     - passed on one engine (bench and model at d33e445)
   * - R21
     - S
     - After a step down in N the shorter frame fills the other slot before the longer frame's slot is free, and the frame behind it waits. From 1,024 to 768 symbols at four iterations in_ready stays low for about 1,400 cycles, and from 1,024 to 512 for about 3,900.
     - The interface description states the longest in_ready-low time as a formula in the two frames' N and iteration counts, and the integration notes give the symbols the demodulator must hold. A frame's iterations are not cut for the frame behind it, because its decoding would then depend on when that frame arrives.
     - Bench run stepdown, against the stated bound.
     - passed on one engine (bench and model at d33e445). The bench's step from 1,024 to 64 symbols later showed the integration notes' symbols to hold 42 short (892 against 850), because a short frame goes into the long frame's slot only as the output unit reads its words. The notes now give a bound for steps to short frames (910 at that step)
   * - R22
     - M
     - A single register for the last window's forward metric serves both decoders. At two iterations decoder 2's first half-iteration overwrites decoder 1's value, and decoder 1's even half-iteration starts window W - 1 from the wrong metric.
     - Each decoder has its own LAST-A register.
     - Model test of the per-decoder LAST-A registers. Bench runs reconfig (2 and 3 iterations) and reset (3 iterations).
     - passed on one engine (bench and model at d33e445)
   * - R23
     - M
     - The decision copy's lead over the next frame's writes was taken as 16 + L cycles. Step 15 of window 0 is read at cycle 15 and written at cycle 28, so the first write to an address comes only about 1 + L cycles, less the copy's start offset, after the copy has read it. The order still holds.
     - The margin is stated as 1 + L cycles less the copy's start offset, and checked in the RTL.
     - The memory unit's assertion that no port-B write reaches a word the copy has not yet read, active in every bench run.
     - passed on one engine (assertion active in all twelve bench runs at d33e445; seen to fire with the copy started 40 cycles late)
   * - R24
     - S
     - The trial script that resized the clock tree after the tree builder swapped every inner buffer of clk and ring_clk to sg13g2_buf_8, not only the leaves. The builder had balanced the SRAM tree against the register tree with its own buffers, so the bank clock pins could move against the capture registers.
     - The trial resize was dropped. The tree builder itself now builds with sg13g2_buf_16 at the root, sg13g2_buf_8 inside and sg13g2_buf_4 at the leaves (CTS_ARGS in flow/config.mk), so it balances with the buffers that stay.
     - The tree stage report (bank pins from the mean, skew at slow and fast), the sign-off setup and hold on the bank paths, and the own skew check.
     - passed (run release-1.5: bank clocks inside the registers' spread after flow/clock_balance.tcl, skew 0.459 ns slow and 0.187 ns fast, setup +0.184 ns, hold +0.055 ns)
   * - R25
     - M
     - The trial script stopped reading a clock net's loads at the first one that was not a clock pin, so whether the net drove an SRAM depended on the order of its pins.
     - Dropped with the trial script (R24).
     - none needed
     - no longer applies
   * - R26
     - M
     - The port budgets' reference register is chosen at the tree's mean arrival when the constraints are read, and a resize after that moves the mean.
     - No resize follows the tree builder (R24). The fanout split, which adds one stage to a few ring_clk branches, is as before.
     - Port budgets in the sign-off timing.
     - no longer applies
   * - R27
     - M
     - A load condition written both on the gate and in the register's block lets a mutant that widens the block's copy hide behind the gate.
     - Each group's load condition is one named wire that drives both the gate and the block.
     - The sign-off mutation run on the gated RTL.
     - passed (run release-1.5: mutants 27 of 30 and 19 of 20 on the gated RTL)
   * - R28
     - M
     - Gating the two halves of the engine's last-window register array from two clocks writes one array from two always blocks.
     - Two registers, last0_q and last1_q, each in its own block.
     - Verilator lint, the synthesis register count.
     - done (no new lint warning; 60 gates and no memory inferred at synthesis)
   * - R29
     - M
     - The collected metrics load on every own-parity forward step, about half the workload's cycles, so their gate saves less than a rare-load group.
     - The estimate was corrected. The gate stays, since it still halves that group's clock.
     - The power by unit before and after.
     - done (run release-1.5: the engine's own registers from 6.81 to 5.62 mW, runs/power-recovery.rst)
   * - R30
     - M
     - The permutation's setup enable starts at the input unit's slot flags and the control unit's window compare, not one register away as the plan said. Its arrival was estimated at 5.5 to 6 ns against about 10 ns required at a gate's clock pin.
     - The plan's wording was corrected.
     - The sign-off setup slack at every new gate's GATE pin.
     - passed (run release-1.5: every setup endpoint, the gates' enable pins among them, at +0.184 ns or more at the slow corner)
   * - R31
     - M
     - The shift constraints said that test_mode opens the clock gates, but scan_en drives their test input.
     - The comment in constraints/shift.sdc now says that scan_en opens them.
     - none needed
     - done
   * - R32
     - S
     - The 70 spare flops hold their clock pin tied, and check_setup in flow/check_constraints.tcl reports them as unclocked registers, so the CI placement gate fails on every layout with spare cells.
     - check_setup runs without its unclocked-register test, and the script lists register clock pins without a clock itself, excusing only cells named spare_.
     - make flow-check on the layout with spare cells (70 spare flops without a clock); the check on a copy of that database with one functional flop's clock pin disconnected fails on it.
     - passed: make flow-check on the spare-cell layout, once scripts/check_floorplan.tcl also counted the spare flops apart (R44); failure seen on the bad copy
   * - R33
     - S
     - The nearest net with fewer than eight loads to a new flop can be a clock gate's leaf (clknet_3_0__leaf_u_input/buffer_clk, 60 um from group 17) or an inner net of the tree 0.25 ns early. On the gated leaf the drill's flop would keep its value after a frame's last symbol and in_ready would stay low.
     - flow/eco_metal.tcl takes the clock and reset nets among the siblings of the reference register's own net, reached through the tree's buffers alone, and only nets that drive no buffer.
     - The drill's log names the chosen leaf; slack and fanout at the drill's sign-off.
     - passed in the drill: the flop joined clknet_leaf_162_clk_regs, a leaf beside port_valid_q's; clocks and slack pass (runs/eco-drill.rst)
   * - R34
     - M
     - Clearing a spare cell's dont_touch is not enough to rewire it, because its tie net is dont_touch too (ODB-0372 on disconnect).
     - The ECO clears dont_touch on each net it edits and sets it again on the spare tie nets afterwards. The spare-cell check accepts a tie net that the ECO has left with fewer loads.
     - The drill.
     - passed in the drill; the spare-cell check passed after it (runs/eco-drill.rst)
   * - R35
     - M
     - Half of the RESET_B nets and nearly all scan-enable nets already drive eight pins, in_ready's own reset net among them, so a new flop's reset cannot simply join the net of its neighbour.
     - The reset net is chosen by the same rule as the clock leaf. A new flop's SCE stays tied, so scan_en gains no load.
     - Sign-off fanout check on the drill.
     - passed in the drill's second sign-off: reset net u_memory/net1990, fanout within eight everywhere (runs/eco-drill.rst)
   * - R36
     - M
     - A spare clock gate driving eight flops adds about 0.3 ns at the slow corner and 0.14 ns at the fast corner to their clock, against a hold margin of 0.03 ns.
     - The specification (Metal-only ECO) has a new clock gate take its clock from the level above the leaves.
     - Not drilled; a change that uses a spare clock gate must show its hold and skew at sign-off.
     - rule written, not exercised
   * - R37
     - M
     - The engine's worst setup paths keep under 0.1 ns, and a spare 2-input gate with its detour costs about 0.25 ns there, so no change can go into those paths.
     - The specification (Metal-only ECO) says such a change is made a cycle earlier through a spare flop. The spare-cell check gives the longest distance to each kind.
     - Distance figures of the spare-cell check.
     - open as a limit of the method
   * - R38
     - M
     - Fill after an ECO kept its critical-net keep-outs from the base layout's extraction, which lacks the rerouted and new nets.
     - flow/eco_metal.mk extracts the changed layout first and draws the fill from that extraction's critical nets.
     - The drill's fill log.
     - passed in the drill: fill from the drill's own extraction, 8,166 critical segments (runs/eco-drill.rst)
   * - R39
     - M
     - The stock antenna repair inserts diodes, which a metal-only change cannot add.
     - The ECO repairs antennas with jumpers only and fails if any violation remains.
     - The drill's log and the sign-off antenna check.
     - passed in the drill: no antenna violation after routing, sign-off antenna passes (runs/eco-drill.rst)
   * - R40
     - M
     - A GDS comparison of the base layers repeats the sign-off's frozen check.
     - The sign-off's frozen check compares the databases, not the streams. The project's XOR (scripts/gds_xor.py) compares the GDS files on every layer below Metal1, which the sign-off does not, and both run. The frozen check's clock_tree item excepts spare flops, which an ECO adds to the tree.
     - The drill's sign-off and make eco-xor.
     - passed in the drill: frozen 8 of 8 and XOR empty on 10 layers below Metal1 (runs/eco-drill.rst)
   * - R41
     - M
     - If in_ready is gated after its register while the buffer count uses the registered value, a symbol offered in the held cycle might be counted and not taken.
     - No change: the drill's RTL gates the edge register's load condition with the same gated ready as the port, so no symbol is taken in a held cycle, and the count only reserves one place more than needed in that cycle.
     - The bench on the drill's RTL, and the equivalence of the drill's netlist to that RTL.
     - equivalence of the drill's netlist to its RTL passes; the bench on that RTL passes 15 of 16, its sustained run failing on the two held cycles the change adds (runs/eco-drill.rst)
   * - R42
     - M
     - The first figures of the plan were wrong: 1,015 spare cells instead of 1,085, 0.1 mW for the spare flops on the tree instead of about 0.3 mW, and a header in flow/spares.tcl that said global connection supplies the spare cells, which it skips as dont_touch.
     - Corrected in the specification and the script.
     - none needed
     - done
   * - R43
     - M
     - The drill's first change list gave the new NAND gate port_valid_q, which already drove eight pins, and the sign-off's fanout check failed with nine on every corner and mode. The change list reached for a functional net without looking at its load.
     - A spare buffer joins the net, takes over its scan load (in_ready's SCD) and feeds the new gate, so the net keeps eight pins. The specification (Metal-only ECO) states the rule for data nets as for clock and reset nets.
     - The drill's second sign-off.
     - see runs/eco-drill.rst
   * - R44
     - S
     - scripts/check_floorplan.tcl, in the CI placement gate, counted the 70 spare flops as scan flops and failed with '70 scan flops are on no chain'; the spare clock gates also swelled its count of clock gates from 60 to 95.
     - The check counts spare cells apart, and fails on a chain through a spare flop.
     - make flow-check on the spare-cell layout; make spare-chain-fault puts spare_g00_flop0 at the head of chain 0 and must see the check fail.
     - passed; failure seen on the bad copy
   * - R45
     - S
     - The IO placer places the west pins from the placement, and the spare cells changed the placement: 28 west pins of the layout of aee8a61 (clk, the ring and reset ports, scan_en, test_mode and the scan ports) are up to 90 um from their places in release 1.5, so the abstract no longer fits the chip's floorplan. The north and south pins stayed. No check compared the pins with the previous release.
     - flow/pins_fixed.tcl puts every signal pin back to its place in release 1.5 after the IO placer, from flow/pins_release.txt, and fails on a port missing from that table; the own check pins compares the final database's pins with the table.
     - Own check pins on the final database; it fails on the final database of aee8a61 (28 pins differ) and the pin step fails on a table without scan_en.
     - see runs/release-1.6.rst
   * - R46
     - S
     - A configuration written while the core is held in reset is not used by the first frame after the release. The core asks for a transfer from its reset on, the ring domain answers at once with the shadow of that moment, and an update made while that transfer waits only marks a pending transfer, so in_ready rises on the older configuration. After a ring reset its offer of the reset values waits in the same way. A frame under the new configuration sent from the first in_ready cycle is decoded under the old one, or dropped and counted under another N.
     - The ring domain shows the core, through a synchronizer sampled at the same edges as the request, that an update waits behind the transfer in flight. The core acknowledges and loads such a transfer but goes on asking, and raises config_valid only on a transfer with no update behind it.
     - Bench run reset (a ring write while the core is held in reset, three times in operation and once after a ring reset, the next frame from the first in_ready cycle); the run's eight resets with a transfer waiting, whose in_ready must still rise six cycles after the release.
     - passed on the RTL at 67030a9; failed at 694a281 (mismatch frame 35 byte 0, expected 84, got d7). both netlists pass in run signoff-reset-crossings (gatesim 24 of 24)
   * - R47
     - S
     - A core reset that meets a dropped-frame count transfer leaves a wrong count on the ring. The core's half of the count handshake reset with the core: its request fell for as little as one clk cycle, which the ring domain's synchronizer can miss, and the core then loaded the cleared count and raised a new request while the ring domain could still capture on the old one. The ring domain captured the held count while it changed, or took the old count and acknowledged it as the new one. The same happens with any fixed wait in clk cycles, since ring_clk may be slow or stopped.
     - Both halves of the count handshake reset with ring_rst_n, the core's half through a third reset synchronizer on clk (u_count_reset). A core reset alone leaves the transfer to complete, and the core then sends the cleared count; a ring reset restarts both halves together, and the core sends its count again.
     - Bench run ring (96 core resets of one to four cycles after a dropped frame, each followed by a read of the count); the assertion in ttcm_ring that the held count holds under capture; the proof of the ring crossings in both clocks with both resets free (formal/ring.sby), whose task reset_mutant, the count handshake reset with the core, must fail.
     - passed on the RTL at 67030a9; failed at 694a281 (ttcm_ring.v:139 assertion); reset_mutant fails as it must. both netlists pass in run signoff-reset-crossings (gatesim 24 of 24)
   * - R48
     - S
     - Antenna ratios on the GDS, with the banks' own metal and gates, break the kit's limit of 200 on nets that the sign-off's antenna check passes. That check, like OpenROAD's, reads each bank from its abstract, and the kit's deck counts a net's driver or diode for every layer even where only a higher metal joins it. On the layout of run signoff-reset-crossings two bank address inputs read 224.4 from Metal3 (iq_ram1, A_ADDR[1]) and 225.6 from Metal4 (iq_ram3, A_ADDR[5]). OpenROAD also counts no Metal1 inside a cell, so a logic gate at 199.66 in its check read 200.2 on the GDS.
     - A diode beside each bank input, each cell input on a bank output and each cell input on an input port, placed after global routing and again in the ECO (flow/edge_diodes.tcl; specification, Antenna diodes), a diode for each net within 20% of a limit on its global route (flow/route_diodes.tcl), and in the ECO a diode beside each cell input that the own check found over the limit (flow/antenna_pins.txt).
     - Own check antenna_gds (scripts/antenna_gds.py): a copy of the kit's antenna deck in which a diode or driver protects only the metal that joins it, on the final GDS; it fails on the layout of run signoff-reset-crossings (runs/antenna-strict.rst) and on its probe.
     - passed in run signoff-edge-diodes: no marker on its GDS (SHA-1 cc154b41), SIGNOFF PASS, own checks 8 of 8; failed on the layout of run signoff-reset-crossings (two bank inputs, 224.4 and 225.6) and of run signoff-edge-diodes-a, which had the edge diodes but not the listed input (one gate at 200.2)

Some fixes rested on the two engines and no longer apply. The table gives how one engine meets each case.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - row or rule
     - with two engines
     - with one engine
   * - R1
     - The clamp was derived from the decode time alone, up to five iterations at N = 64.
     - The clamp of R20 replaces it, with at most four iterations at any N.
   * - R8
     - An even f1 made both engines hit one bank and word.
     - One engine makes one extrinsic read and one write a cycle, so no bank collision can arise. The forced lowest bits of f1 and f2 stay, because they keep pi(x) of the parity of x, which the puncturing needs.
   * - R12
     - One engine was estimated at about 20,000 placed cells.
     - One engine measured 39,976 cells at synthesis and 47,345 placed (run signoff-one-engine), and the planned size is corrected to that count, about 47,400.
   * - R15
     - An invalid pair never collided in the banks.
     - No pair can collide with one engine. An invalid pair still decodes wrongly and must not hang, which bench run invalid checks.
   * - the two engines on different banks
     - Each extrinsic bank served one read and one write a cycle, because the engines addressed the same word of different banks.
     - The engine reads one word through port A of the bank that holds the symbol, and the exchange unit writes one through port B a window later. The copy's order against the next frame's writes is R23.
   * - HALF-A and HALF-B
     - The metrics at x = N/2 passed between the engines in two registers per decoder.
     - The engine runs the whole frame, so both recursions cross x = N/2 within the window sequence and the registers are gone. The frame start and end stay at windows 0 and W - 1, and the last window's forward metric is kept for each decoder (R22).
