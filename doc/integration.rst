skara-ttcm integration notes
============================

These notes are for the modem's top level, which places skara-ttcm as one hard macro. The ports and their behaviour are in the interface description, and the clocks, resets, floorplan and power grid in the specification.

Frame timing and the symbol source
----------------------------------

The block decodes a 1,024-symbol frame at four iterations in 8,416 cycles (71.6 us at 117.5 MHz), while the frame takes 85.3 us to arrive at 12 Msym/s. Out of reset, with no ring write, it runs the ring's reset configuration: 8PSK, N = 1,024, four iterations, f1 = 31 and f2 = 64. Frames of 64 to 128 symbols run at most three iterations, and longer frames at most four, by the specification's iteration clamp.

At a steady N and the link rate, the demodulator never has more than four symbols waiting for in_ready. After a step down in N, in_ready can stay low for the time T given in the interface description's Input rate section, and the demodulator must hold the symbols that arrive meanwhile, T x 12 / 117.5 of them. The largest step the modem uses sets the size of that buffer.

.. list-table:: Symbols to hold after a step down, 1,024-symbol frame at four iterations first
   :header-rows: 1

   * - N_A
     - N_B
     - in_ready low (cycles)
     - symbols to hold
   * - 1,024
     - 768
     - 1,422
     - 146
   * - 1,024
     - 512
     - 3,929
     - 402
   * - 1,024
     - 64
     - 8,316
     - 850

The table uses the release delay of 14 cycles measured on the RTL.

Backpressure from the deframer adds to these figures. At the link rate and a steady N, a deframer that holds out_ready low while a byte is offered for S cycles within any frame time (N x 117.5 / 12 cycles) makes the demodulator hold up to 4 + ceil(S x 12 / 117.5) symbols, by the interface description's Output backpressure section. This assumes that every frame's bytes, stalls included, leave within one frame time. After a step down, the stalled cycles of the longer frame's output add to T in the same way.

.. list-table:: Symbols to hold at the link rate under output backpressure
   :header-rows: 1

   * - stalled output cycles in one frame time
     - symbols to hold
   * - 0
     - 4
   * - 100
     - 15
   * - 250
     - 30
   * - 500
     - 56
   * - 1,000
     - 107

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the final layout (``make final``) and the extraction of the last sign-off run (``make signoff-run``); ``make signoff`` ends with it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - skara_ttcm.gds
     - the final layout, the SRAM macros' layouts merged in
   * - skara_ttcm.lef
     - abstract: outline, signal pins, VDD and VSS straps, obstruction on Metal1 to TopMetal1 over the whole block, and the antenna areas of each signal pin
   * - skara_ttcm.v
     - the final netlist, without supplies, fill cells and antenna diodes
   * - skara_ttcm_slow_1p08V_125C.lib, skara_ttcm_fast_1p32V_m40C.lib, skara_ttcm_typ_1p20V_25C.lib
     - timing models of the functional mode, one for each corner
   * - skara_ttcm_slow_1p08V_125C.spef, skara_ttcm_fast_1p32V_m40C.spef, skara_ttcm_typ_1p20V_25C.spef
     - the sign-off extraction at each corner
   * - skara_ttcm_func.sdc, skara_ttcm_shift.sdc
     - the block's constraints of each mode, as the slow corner resolves them

flow/views.tcl writes each timing model in an OpenROAD session of its own, from the final database, the cell and SRAM Liberty of that corner and the sign-off extraction, because with several corners loaded the fast model takes the slow corner's clock-to-output delays. The kit has its fast SRAM views at -55 C, and these serve the fast corner. The models leave out the driving cell that the block's constraints put on its inputs, since the chip's own drivers come on top of the model. scripts/views_check.py then holds the LEF, the netlist and each model to one list of 54 signal ports with the same directions, and checks that every output has a clock-to-output arc, every synchronous input a setup and a hold arc, and each reset a recovery arc. It fails on a missing file, a missing or extra port, a missing arc or a pin without antenna areas, and was seen to fail on an abstract without antenna areas and on one without in_valid.

Timing at the ports
-------------------

The models are of the functional mode: scan_en and test_mode are held at 0, so they carry no arcs, and the asynchronous resets carry a recovery arc only. Shift mode at the top is timed with the netlist, the extraction and ``skara_ttcm_shift.sdc``, which times the block at 25 MHz. The block's constraints have inputs arriving up to 3.8 ns and outputs required up to 3.4 ns after the mean clock arrival at its registers, with 255 ps of setup uncertainty and 5% on-chip variation.

The figures below, in ns, are of the one-engine block of run signoff-metal5, from ``make views`` as scripts/views_check.py prints them: for each kind of arc, the least and the greatest first table entry over the block's ports (no load for delays, the scalar entry for constraints).

.. list-table::
   :header-rows: 1

   * - arc
     - slow
     - fast
   * - clk clock-tree path, min_clock_tree_path to max_clock_tree_path
     - 1.758 to 2.355
     - 0.844 to 1.066
   * - ring_clk clock-tree path, min to max
     - 0.481 to 0.517
     - 0.216 to 0.242
   * - setup of inputs on clk, relative to clk at the port
     - -1.484 to 0.880
     - -0.720 to 0.129
   * - hold of inputs on clk
     - 0.153 to 1.593
     - 0.227 to 0.757
   * - clock to output on clk (scan_out included)
     - 2.708 to 4.042
     - 1.208 to 1.728

The hold requirements at the clk inputs follow from the insertion delay of the block's tree: a chip-level tree that treats the block's clk pin as a sink with the model's clock-tree path, as the models declare it, arrives at the chip's launching registers that much later and absorbs them. A chip-level tree that does not must add delay on these inputs. With the driving cell left out, as in the models, the least hold slack inside the block is +0.003 ns at the fast corner (an input to port_symbol_q[12], a symbol register of the input unit, in the views' own session of run signoff-metal5), against +0.066 ns in sign-off with the driving cell; the models' hold arcs carry that requirement to the chip.

Supplies
--------

VDD and VSS are TopMetal1 straps running the full height of the block from north to south, and are the block's supply pins. The chip's TopMetal2 lands on them. Nothing of the block uses TopMetal2, so chip-level TopMetal2 may cross the whole block. The strap width and pitch of the one-engine layout follow from the specification's Power grid section, which sizes a strap for a feed from one end only. A grid fed from fewer points than every strap's full length drops more than the sign-off figures show.

On the one-engine layout the straps are 2.2 um wide at a pitch of 113.4 um, and its sign-off run (signoff-metal5) gave 72.76 mW from the workload at the typical corner, a static drop of 0.21% on VDD and 0.39% on VSS with every strap fed over its full length, and 33.4% of the technology LEF's DC current limit at the densest supply segment. The two-engine layout drew 132 mW.

Antennas
--------

write_abstract_lef gives the abstract's pins no antenna values. scripts/lef_antenna.py adds to each signal pin, on the layer of its port, the gate area of the cell inputs on its net (ANTENNAGATEAREA) and the diffusion area of the cell outputs and diodes on it (ANTENNADIFFAREA), from the cell library's LEF. It also adds the block's own metal on the net, as ANTENNAPARTIALMETALAREA for each routing layer and ANTENNAPARTIALCUTAREA for each cut layer that the net uses, so that a chip-level antenna check counts the block's share along with the chip's metal. In the one-engine layout (runs signoff-one-engine and signoff-metal5) the 56 cell pins on the port nets are buffers, delay cells and one diode, so every input port drives buffers, delay cells or a diode only, and every output is driven by a buffer.

The metal and cut areas come from the final database (``make final``), in the session of flow/views.tcl that writes the abstract. flow/port_metal.tcl merges the port's pin shapes with the net's wire segments, vias and router patches layer by layer, and writes the area of each layer beside the port-pin list. Each figure is the whole of that layer on the net, whichever layer joins it to the pin or to the cells, so a check on these figures is conservative. The Metal1 figure is the pads under the Via1 cuts, because the Metal1 of the cell pins belongs to the cells. No side area is given, because the technology LEF sets area ratios only (ANTENNACUMAREARATIO 200 on Metal1 to TopMetal2, ANTENNAAREARATIO 20 on Via1 to TopVia2) with no ANTENNASIDEAREARATIO, and the kit's antenna deck checks the metal and via area on a net against its gate area (rules Ant.b and Ant.e for metal, Ant.d and Ant.f for vias), so the cut areas are given as well.

.. list-table:: Largest area on each layer over the 54 signal pins, final database of run signoff-metal5 (SHA-1 980ac39b)
   :header-rows: 1

   * - layer
     - area (um2)
     - pin
   * - Metal1
     - 0.1218
     - clk, scan_in[4]
   * - Via1
     - 0.0722
     - clk, scan_in[4]
   * - Metal2
     - 49.6971
     - clk
   * - Via2
     - 0.3249
     - clk
   * - Metal3
     - 243.9210
     - clk
   * - Via3
     - 0.1444
     - in_q[3], out_data[2], out_data[3]
   * - Metal4
     - 66.4818
     - out_data[7]
   * - Via4
     - 0.1444
     - out_data[3], out_data[5]
   * - Metal5
     - 79.3540
     - scan_out[1]

No port net reaches TopMetal1. Counted in this way, the block's metal on five inputs (in_end, in_start, in_q[3], in_i[1] and in_i[4]) already comes to more than 200 times their gate area, 347 times on in_end. These nets rely on the diffusion of the chip's driver, with which the kit's rule Ant.e allows a ratio of 20,000.

scripts/views_check.py fails on a signal pin without ANTENNAPARTIALMETALAREA, or without one on the layer of its port. It was run on a copy of the views whose abstract had its ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA lines removed, and failed with 54 findings, one for each signal pin.

Test
----

Full scan: eight chains on clk (scan_in[0] to scan_in[7], scan_out[0] to scan_out[7]) and one chain on ring_clk (scan_in[8], scan_out[8]). In the one-engine layout each clk chain holds 687 flops and the ring_clk chain 124 (5,620 scan flops in all, as check_floorplan counts them). In shift, scan_en and test_mode are 1, both clocks run at 25 MHz and the flops' asynchronous resets come from rst_n and ring_rst_n directly. The SRAMs' built-in self-test ports are tied off inside the block and not brought out; their A_DLY and B_DLY inputs are tied to 1, as the SRAM datasheet asks.
