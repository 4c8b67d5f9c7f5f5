skara-ttcm integration notes
============================

These notes are for the modem's top level, which places skara-ttcm as one hard macro. The ports and their behaviour are in the interface description; the clocks, resets, floorplan and power grid in the specification.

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

The models are of the functional mode: scan_en and test_mode are held at 0, so they carry no arcs, and the asynchronous resets carry a recovery arc only. Shift mode at the top is timed with the netlist, the extraction and ``skara_ttcm_shift.sdc``; the block meets it at 25 MHz. The block met its own constraints with inputs arriving up to 3.8 ns and outputs required up to 3.4 ns after the mean clock arrival at its registers, with 255 ps of setup uncertainty and 5% on-chip variation.

Figures in ns from ``make views`` on the layout of runs signoff-clearance and signoff-clean, as scripts/views_check.py prints them (each table's first entry):

.. list-table::
   :header-rows: 1

   * - arc
     - slow
     - fast
   * - clk insertion delay, min to max
     - 2.190 to 2.708
     - 1.031 to 1.238
   * - ring_clk insertion delay, min to max
     - 0.425 to 0.451
     - 0.197 to 0.221
   * - setup of inputs on clk, relative to clk at the port
     - -1.804 to -0.302
     - -0.877 to -0.319
   * - hold of inputs on clk
     - 0.445 to 1.745
     - 0.348 to 0.854
   * - clock to output on clk at 1 fF (scan_out included)
     - 2.997 to 5.490
     - 1.348 to 2.274

The hold requirements at the clk inputs follow from the insertion delay of the block's tree: a chip-level tree that treats the block's clk pin as a sink with the model's clock-tree path, as the models declare it, arrives at the chip's launching registers that much later and absorbs them. A chip-level tree that does not must add delay on these inputs.

Supplies
--------

VDD and VSS are TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um, running the full height of the block from north to south, and are the block's supply pins. The chip's TopMetal2 lands on them; nothing of the block uses TopMetal2, so chip-level TopMetal2 may cross the whole block. The sign-off figures (run signoff-clearance): 132 mW from the workload at the typical corner, static drop 0.12% on VDD and 0.17% on VSS with every strap fed over its full length, and 31.7% of the technology LEF's DC current limit at the densest supply segment. A grid fed from fewer points drops more; the specification's Power grid section gives 1.25% for a strap fed from one end only.

Antennas
--------

write_abstract_lef gives the abstract's pins no antenna values. scripts/lef_antenna.py adds to each signal pin, on the layer of its port, the gate area of the cell inputs on its net (ANTENNAGATEAREA) and the diffusion area of the cell outputs and diodes on it (ANTENNADIFFAREA), from the cell library's LEF. The metal inside the block on those nets is not given, so a chip-level antenna check counts only the chip's own metal on them. In the layout of record every input port drives buffers, delay cells or diodes only, and every output is driven by a buffer.

Test
----

Full scan: eight chains on clk (scan_in[0] to scan_in[7], scan_out[0] to scan_out[7]) of 1,224 or 1,225 flops, and one chain on ring_clk (scan_in[8], scan_out[8]) of 124 flops. In shift, scan_en and test_mode are 1, both clocks run at 25 MHz and the flops' asynchronous resets come from rst_n and ring_rst_n directly. The SRAMs' built-in self-test ports are tied off inside the block and not brought out; their A_DLY and B_DLY inputs are tied to 1, as the SRAM datasheet asks.
