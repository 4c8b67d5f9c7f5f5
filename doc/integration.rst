skara-ttcm integration notes
============================

These notes are for the modem's top level, which places skara-ttcm as one hard macro. The ports and their behaviour are in the interface description, and the clocks, resets, floorplan and power grid in the specification.

Frame timing and the symbol source
----------------------------------

The block decodes a 1,024-symbol frame at four iterations in 8,416 cycles (71.6 us at 117.5 MHz), while the frame takes 85.3 us to arrive at 12 Msym/s. Out of reset, with no ring write, it runs the ring's reset configuration: 8PSK, N = 1,024, four iterations, f1 = 31 and f2 = 64. Frames of 64 to 128 symbols run at most three iterations, and longer frames at most four, by the specification's iteration clamp.

At a steady N and the link rate, the demodulator never has more than four symbols waiting for in_ready. After a step down from frame A (N_A symbols) to frames of N_B, in_ready can stay low for the time T given in the interface description's Input rate section, and the demodulator must hold the symbols that arrive meanwhile, ceil(T x 12 / 117.5) of them. The largest step the modem uses sets the size of that buffer.

That figure holds only while the symbols queued at the end of T all belong to the frame behind the first short one, and that frame goes in at least as fast as they arrive, which needs N_B of at least N_A x 12 / 117.5 and of at least T x 12 / 117.5. Otherwise the queue keeps growing after in_ready has risen. The frame behind the first short one goes into the long frame's slot only as the output unit reads the long frame's words, one a cycle and one retry for each write, and the frame after it waits until the output unit has also read the first short frame's words. The demodulator then holds up to ceil((T + N_A + 3 N_B) x 12 / 117.5) - N_B symbols. Frames of N_B symbols go in from then on as fast as the engine decodes them, which is faster than they arrive at every N (specification, Iteration clamp), so the queue falls again.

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
     - 910

The table uses the release delay of 14 cycles measured on the RTL. The first two steps keep ceil(T x 12 / 117.5), and the step to 64 symbols takes the larger bound. The bench's largest queues at these steps are 141, 397 and 892 symbols (the verification description's Results section). Before the bench ran the step to 64 symbols these notes gave 850 symbols for it, which the bench showed to be 42 symbols short.

Backpressure from the deframer adds to these figures. At the link rate and a steady N, a deframer that holds out_ready low while a byte is offered for S cycles within any frame time (N x 117.5 / 12 cycles) makes the demodulator hold up to 4 + ceil(S x 12 / 117.5) symbols, by the interface description's Output backpressure section. This assumes that every frame's bytes, stalls included, leave within one frame time. After a step down, the stalled cycles of the longer frame's output add to T in the same way, in either bound.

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
     - the final layout with its metal fill, the SRAM macros' layouts merged in
   * - skara_ttcm.lef
     - abstract: outline, signal pins, VDD and VSS straps, obstruction on Metal1 to TopMetal1 over the whole block, and the antenna areas of each signal pin
   * - skara_ttcm.v
     - the final netlist, without supplies, fill and decap cells and antenna diodes
   * - skara_ttcm_slow_1p08V_125C.lib, skara_ttcm_fast_1p32V_m40C.lib, skara_ttcm_typ_1p20V_25C.lib
     - timing models of the functional mode, one for each corner
   * - skara_ttcm_slow_1p08V_125C.spef, skara_ttcm_fast_1p32V_m40C.spef, skara_ttcm_typ_1p20V_25C.spef
     - the sign-off extraction at each corner
   * - skara_ttcm_func.sdc, skara_ttcm_shift.sdc
     - the block's constraints of each mode, as the slow corner resolves them

flow/views.tcl writes each timing model in an OpenROAD session of its own, from the final database, the cell and SRAM Liberty of that corner and the sign-off extraction, because with several corners loaded the fast model takes the slow corner's clock-to-output delays. The kit has its fast SRAM views at -55 C, and these serve the fast corner. The models leave out the driving cell that the block's constraints put on its inputs, since the chip's own drivers come on top of the model. scripts/views_check.py then holds the LEF, the netlist and each model to one list of 54 signal ports with the same directions, and checks that every output has a clock-to-output arc, every synchronous input a setup and a hold arc, and each reset a recovery arc. It also checks that each of the 24 clock-to-output and clock tree arcs is shorter at the fast corner than at the typical one, and shorter there than at the slow one, which a model that took another corner's delays would break. It fails on a missing file, a missing or extra port, a missing arc, an arc out of corner order or a pin without antenna areas. It was seen to fail on an abstract without antenna areas, on one without in_valid, on views whose fast model was a copy of the slow one (24 findings), and on a fast model written with the slow corner loaded in the same session (20 findings, runs/views-corners.rst).

Generated tables
----------------

The tables of port timing, density and pin antenna areas in these notes are written by scripts/integration_tables.py from the views in ``build/views/`` and the report of the sign-off run whose extraction they carry (``build/signoff/skara_ttcm/report.json``), between comments that name the command. The arcs come from the timing models, and the least slack of each port check, with the reference register of the port delays, from the run's own timing tables of the functional mode (``timing/func/CORNER/sta.tsv`` in the run's folder); the port delays named in the captions come from ``skara_ttcm_func.sdc``. The density is taken from the views' GDS as the kit's density deck joins each layer, over the die, and the antenna areas from the abstract. Each caption names the run, and the antenna table's caption the SHA-1 of the final database. The script fails if the views' extraction is not that of the run, or if the run read another final database.

``make notes`` writes the tables for the run named in NOTES_RUN, and ``make notes-check`` fails with the first row that differs in each stale table. ``make signoff`` runs the check after the views. ``make notes-stale`` changes one density figure in a copy of the notes under ``build/checks/notes/`` and must see the check fail. A release sets NOTES_RUN in the Makefile to the name of its run, runs ``make notes`` on its record build and commits the notes before the release run, which builds the same final database. Figures that the prose quotes from the tables are not checked and are updated by hand.

Timing at the ports
-------------------

The models are of the functional mode: scan_en and test_mode are held at 0, so they carry no arcs, and the asynchronous resets carry a recovery arc only. Shift mode at the top is timed with the netlist, the extraction and ``skara_ttcm_shift.sdc``, which times the block at 25 MHz. The block's constraints have inputs arriving up to 3.8 ns after, and outputs required 3.4 ns before, the clock edge at one reference register, with 255 ps of setup uncertainty and 5% on-chip variation. The reference register is the one whose clock arrival lies nearest the mean arrival over the block's registers, chosen by the sign-off's ``at_mean_arrival`` in each corner's run, so it can differ between corners.

The tables of port timing here, and those of density and pin antenna areas below, are generated from the views and the sign-off run named in their captions (Generated tables). The first gives, in ns, the figures that scripts/views_check.py prints for the models: for each kind of arc, the least and the greatest first table entry over the block's ports (no load for delays, the scalar entry for constraints).

The sign-off times every clk port against these budgets with the driving cell (sg13g2_buf_2) on each input, the clk pin included, and 20 fF on each output. The second table gives, for each check, the least slack over the clk ports in that run and the port that has it, at the slow and the fast corner. The models leave the driving cell out, so their arcs start later by the delay of that cell on the clk pin, about 0.47 to 0.49 ns at the slow corner in run release-1.6 (read from a report of the path to scan_out[0] on the record build), and are not compared with the budgets directly.

.. generated by scripts/integration_tables.py, table port-timing: make notes NOTES_RUN=signoff-edge-diodes

.. list-table:: Arcs of the timing models, ns, run signoff-edge-diodes
   :header-rows: 1

   * - arc
     - slow
     - fast
   * - clk clock-tree path, min_clock_tree_path to max_clock_tree_path
     - 1.820 to 2.367
     - 0.815 to 1.035
   * - ring_clk clock-tree path, min to max
     - 0.506 to 0.531
     - 0.219 to 0.231
   * - setup of inputs on clk, relative to clk at the port
     - -1.826 to 0.716
     - -0.811 to 0.142
   * - hold of inputs on clk
     - 0.356 to 1.754
     - 0.261 to 0.772
   * - clock to output on clk (scan_out included)
     - 2.656 to 4.300
     - 1.154 to 1.766

.. list-table:: Least slack of the clk ports against the budgets in the sign-off, ns (port), run signoff-edge-diodes
   :header-rows: 1

   * - check
     - slow
     - fast
   * - reference register of the port delays
     - u_core/u_engine/u_forward_metric/label_distance_q[9]$_DFF_PN0_
     - u_core/u_engine/u_stack/step[9].entry_q[6]$_DFF_PN0_
   * - input setup, inputs by 3.8 ns after the reference
     - +1.099 (out_ready)
     - +3.174 (out_ready)
   * - input hold, inputs held 0 ns after the reference
     - +0.232 (scan_in[8])
     - +0.062 (scan_in[8])
   * - output setup, outputs valid 3.4 ns before the next reference edge
     - +2.629 (scan_out[5])
     - +4.008 (scan_out[5])
   * - output hold, outputs held 0 ns after the reference
     - +0.459 (scan_out[0])
     - +0.159 (scan_out[0])

.. end of generated table port-timing

The output hold budget lets the chip capture with no hold time of its own at the reference register's clock arrival, and the least margin against it is at the fast corner (second table). A chip-level register that needs more hold time must take it from its own clock skew.

The hold requirements at the clk inputs follow from the insertion delay of the block's tree: a chip-level tree that treats the block's clk pin as a sink with the model's clock-tree path, as the models declare it, arrives at the chip's launching registers that much later and absorbs them. A chip-level tree that does not must add delay on these inputs. With the driving cell left out, as in the models, the least hold slack inside the block is +0.014 ns at the fast corner (in the views' own session of the record build of release 1.6), against +0.049 ns in sign-off with the driving cell; the models' hold arcs carry that requirement to the chip.

Spare cells and metal-only changes
----------------------------------

The block carries 1,085 spare cells in 70 groups over the standard-cell area (specification, Spare cells), with every input tied low by a tie cell of its group and every output open. They are in the database, the GDS and the netlist of the views, which the sign-off's LVS compares, and the models carry no arc through them. The spare flops have their clock and reset pins tied, so they load no clock net, and they are on no scan chain. A fault found after the base layers are committed can be fixed by a change of metal and vias alone on a copy of the final database (specification, Metal-only ECO; ``make eco-signoff``), which keeps every cell, the pins and the outline, and so the abstract and the chip's floorplan; the views are written again from the changed block. The stage was drilled once (runs/eco-drill.rst).

Supplies
--------

VDD and VSS are TopMetal1 straps running the full height of the block from north to south, and are the block's supply pins. The chip's TopMetal2 lands on them. Nothing of the block uses TopMetal2, so chip-level TopMetal2 may cross the whole block. The strap width and pitch of the one-engine layout follow from the specification's Power grid section, which sizes a strap for a feed from one end only. A grid fed from fewer points than every strap's full length drops more than the sign-off figures show.

On the one-engine layout the straps are 2.2 um wide at a pitch of 113.4 um. The sign-off run of release 1.6 (release-1.6) gave 58.04 mW from the workload at the typical corner, a static drop of 0.22% on VDD and 0.13% on VSS with every strap fed over its full length, and 25.0% of the technology LEF's DC current limit at the densest supply segment, a Metal1 rail of VDD. The spare cells draw leakage only, 0.19 uW (runs/release-1.6.rst). Release 1.1 drew 72.79 mW before the clock gates and the smaller clock tree (runs/power-recovery.rst). The two-engine layout drew 132 mW.

Fill and density
----------------

The block meets the kit's density rules by itself on every layer it owns, Activ to TopMetal1, and the chip must not fill inside its outline: the abstract obstructs Metal1 to TopMetal1 over the whole block, and the block carries its own fill. Decap cells (sg13g2_decap_8 and sg13g2_decap_4) take the wide gaps in the rows and bring Activ to 36.9% in release 1.6 (density table below). They are in the database and the GDS, joined to VDD and VSS, and are left out of the netlist like the other physical cells. Metal fill is drawn in the GDS alone, in the top cell on the filler datatype (22) of Metal1 to TopMetal1, as boxes of 1 to 5 um (5 to 8 um on TopMetal1) at least 0.5 um (Metal1), 0.6 um (Metal2 and Metal3), 1 um (Metal4 and Metal5) or 3 um (TopMetal1) from any other metal of the same layer, and at least 1 um (3 um on TopMetal1) inside the die edge. Around the wires of the nets within 0.4 ns of the worst setup slack it keeps 2 um away on their own layer and 1 um on the layers above and below. None of it is joined to a net.

.. generated by scripts/integration_tables.py, table density: make notes NOTES_RUN=signoff-edge-diodes

.. list-table:: Global density of the final GDS, percent of the die, run signoff-edge-diodes (GDS SHA-1 cc154b41)
   :header-rows: 1

   * - layer
     - density
     - kit's range
   * - Activ
     - 36.93
     - 35 to 55
   * - GatPoly
     - 22.61
     - at least 15
   * - Metal1
     - 36.62
     - 35 to 60
   * - Metal2
     - 35.72
     - 35 to 60
   * - Metal3
     - 36.55
     - 35 to 60
   * - Metal4
     - 47.65
     - 35 to 60
   * - Metal5
     - 51.48
     - 35 to 60
   * - TopMetal1
     - 43.92
     - 25 to 70
   * - TopMetal2
     - 0.00
     - 25 to 70, the chip's

.. end of generated table density

The block's sign-off (signoff/skara_ttcm.toml) holds it to its locked limits, which set no density bar, since the kit's density rules are those of a finished die. The kit's density rules and its extra rule decks run on the block's final GDS under a second configuration that shares the block's settings (signoff/skara_ttcm_density.toml, ``make density``). Every rule there is clean on Activ, GatPoly and Metal1 to TopMetal1, and TM2.c, TopMetal2's global minimum, stays open as the chip's. TopMetal2 belongs to the chip, and the block draws nothing on TopVia2 or TopMetal2 (own check topmetal2). The chip's own TopMetal2 straps, wiring and fill over the block must bring that layer to the kit's global density of 25 to 70%. The fill is not in the SPEF or the timing models. With every fill shape taken as ground, the worst setup slack inside the block falls from +0.236 to +0.140 ns, and the worst hold slack reads +0.054 against +0.049 ns, in release 1.6 (runs/release-1.6.rst), so the block's margins cover it. Floating fill couples less.

Antennas
--------

write_abstract_lef gives the abstract's pins no antenna values. scripts/lef_antenna.py adds to each signal pin, on the layer of its port, the gate area of the cell inputs on its net (ANTENNAGATEAREA) and the diffusion area of the cell outputs and diodes on it (ANTENNADIFFAREA), from the cell library's LEF. It also adds the block's own metal on the net, as ANTENNAPARTIALMETALAREA for each routing layer and ANTENNAPARTIALCUTAREA for each cut layer that the net uses, so that a chip-level antenna check counts the block's share along with the chip's metal. In the one-engine layout (runs signoff-one-engine and signoff-metal5) the 56 cell pins on the port nets are buffers, delay cells and one diode, so every input port drives buffers, delay cells or a diode only, and every output is driven by a buffer.

The metal and cut areas come from the final database (``make final``), in the session of flow/views.tcl that writes the abstract. flow/port_metal.tcl merges the port's pin shapes with the net's wire segments, vias and router patches layer by layer, and writes the area of each layer beside the port-pin list. Each figure is the whole of that layer on the net, whichever layer joins it to the pin or to the cells, so a check on these figures is conservative. The Metal1 figure is the pads under the Via1 cuts, because the Metal1 of the cell pins belongs to the cells. No side area is given, because the technology LEF sets area ratios only (ANTENNACUMAREARATIO 200 on Metal1 to TopMetal2, ANTENNAAREARATIO 20 on Via1 to TopVia2) with no ANTENNASIDEAREARATIO, and the kit's antenna deck checks the metal and via area on a net against its gate area (rules Ant.b and Ant.e for metal, Ant.d and Ant.f for vias), so the cut areas are given as well.

.. generated by scripts/integration_tables.py, table antennas: make notes NOTES_RUN=signoff-edge-diodes

.. list-table:: Largest area on each layer over the 54 signal pins, final database of run signoff-edge-diodes (SHA-1 9e6327b2)
   :header-rows: 1

   * - layer
     - area (um2)
     - pin
   * - Metal1
     - 0.2436
     - clk
   * - Via1
     - 0.1444
     - clk
   * - Metal2
     - 27.1455
     - ring_rst_n
   * - Via2
     - 0.2166
     - in_end, ring_in
   * - Metal3
     - 189.9606
     - clk
   * - Via3
     - 0.1444
     - clk
   * - Metal4
     - 58.8378
     - out_data[2]
   * - Via4
     - 0.1444
     - in_q[3], out_data[1]
   * - Metal5
     - 104.2180
     - in_i[5]
   * - TopVia1
     - 0.3528
     - out_data[1]
   * - TopMetal1
     - 442.1440
     - out_data[1]

.. end of generated table antennas

Of the port nets only out_data[1]'s reaches TopMetal1. Counted in this way, the block's metal on 14 inputs comes to more than 200 times their gate area, from 279 times on ring_rst_n to 354 times on in_start (run signoff-edge-diodes). Every input port's net carries an sg13g2_antennanp inside the block, beside each cell input that it drives (specification, Antenna diodes), so every input pin gives an ANTENNADIFFAREA of at least 2.0 um2. The diode joins the net on Metal1 and protects the block's metal on every layer, whichever layer the chip's driver joins it by. The block's own antenna check on its GDS (own check antenna_gds) holds every gate inside the block, the banks' included, to the kit's ratio of 200 with a diode or driver counted only from the metal that joins it; it passes in run signoff-edge-diodes. The chip's gates that the block's outputs drive are protected by the block's output drivers only from the layer of the block's pin upward, so the chip should put a diode beside each such gate, as the block does beside the gates that its banks drive.

scripts/views_check.py fails on a signal pin without ANTENNAPARTIALMETALAREA, or without one on the layer of its port. It was run on a copy of the views whose abstract had its ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA lines removed, and failed with 54 findings, one for each signal pin.

Reset and ring programming
--------------------------

rst_n and ring_rst_n are asynchronous, active low, and released inside the block through a two-flop synchronizer of their own clock, so the chip can assert them at any time and release them without regard to the clocks. Each domain leaves reset two to three of its own clock edges after its reset input rises, so its clock must run for the release to take effect. A reset of one domain alone leaves the other working, as the interface description's Resets section tabulates: a core reset clears frames in flight and the output and keeps the ring's configuration, and a ring reset returns the configuration to its reset values for the next frame. ring_rst_n must be asserted after power-up, since it also resets the core's half of the dropped-frame count handshake. A ring write while rst_n is low is used by the first frame after the release. The first symbol can be sent in the first cycle in which in_ready is high after a reset.

Out of reset the block decodes 8PSK frames of 1,024 symbols at four iterations with f1 = 31 and f2 = 64, so a modem that uses only that configuration needs no ring access. To change it, the host shifts the 43-bit ring in on ring_in, bit 0 first, with ring_shift high at each rising ring_clk edge, and then gives one edge with ring_update high and ring_shift low. The new configuration reaches the core by a handshake and applies from the next in_start. The same update edge loads the dropped-frame count into bits 42:27, which the host then shifts out on ring_out. The ring register map, the valid coefficient pairs and the outcome of a write during a frame are in the interface description's Configuration ring section. ring_clk runs at up to 20 MHz and may stop between ring accesses.

Test
----

Full scan: eight chains on clk (scan_in[0] to scan_in[7], scan_out[0] to scan_out[7]) and one chain on ring_clk (scan_in[8], scan_out[8]). In the one-engine layout each clk chain holds 687 flops and the ring_clk chain 124 (5,620 scan flops in all, as check_floorplan counts them). In shift, scan_en and test_mode are 1, both clocks run at 25 MHz and the flops' asynchronous resets come from rst_n and ring_rst_n directly. The SRAMs' built-in self-test ports are tied off inside the block and not brought out; their A_DLY and B_DLY inputs are tied to 1, as the SRAM datasheet asks.

Not checked
-----------

These were not checked for the hand-off views or at the block's sign-off:

- TopMetal2 density, which is the chip's (Fill and density).
- Density is left to the chip by the block's sign-off, and the extra DRC rule decks are left out of it, as at a release of a design of over 10,000 cells. Both ran on the release GDS under the density configuration (``make density``), and the only open rule was TopMetal2 density, TM2.c, the chip's (runs/fill.rst).
- The fill's coupling is bounded by a run with every fill shape grounded, and is not in the SPEF or the timing models.
- The timing models are of the functional mode only. Shift mode at the top needs the netlist, the SPEF and the shift constraints.
- The antenna figures of the abstract are whole-layer areas on each port net, not the partial areas that a chip-level check would trace layer by layer, so they err on the high side.
- Demodulator buffering was simulated after three step downs from 1,024 symbols (to 768 and to 64 in 8PSK, to 512 in 16QAM), each with and without output backpressure, once behind a stalled frame ahead, and at the link rate under backpressure with N of 64, 128, 160 and 1,024. Steps from shorter frames or at fewer iterations were not, and the bound for the step to short frames is derived and checked at one step only (the verification description's Not covered section).
- Scan shift was simulated on the final netlist by the block's own scan check, with no delays; no test patterns were generated.
