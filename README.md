# skara-ttcm

skara-ttcm is the symbol-based turbo trellis-coded modulation decoder of a microwave backhaul modem, hardened as one flat macro in IHP SG13G2 at 117.5 MHz. One max-log-MAP engine decodes a frame of up to 1,024 symbols (8PSK, or 16QAM with an uncoded bit) at one trellis step a cycle, with six SRAM macros for the received symbols and the extrinsic values. Soft symbols enter on the north edge and decoded bytes leave on the south edge, and a register ring on its own clock sets the mode, frame length, iterations and interleaver coefficients.

![routed layout](doc/figures/routed.png)

The routed block without its metal fill, Metal2 to TopMetal1 (`make layout-picture` on the build of run signoff-edge-diodes): four I/Q banks along the north edge, two extrinsic banks along the south edge, TopMetal1 supply straps running north to south, and the spare-cell groups as small islands where the logic does not reach, in the corners.

## Status

The design at HEAD (RTL of 67030a9) is signed off by a record run, not released. Its layout now carries an antenna diode beside each input of a bank, each cell input that a bank drives and each cell input that an input port drives, since the sign-off's antenna check reads the banks from their abstracts: on the GDS, with the banks' own metal and gates and a diode or driver counted only from the metal that joins it, two bank address inputs of run signoff-reset-crossings stood at 224.4 and 225.6 against the kit's limit of 200 (design review, R48; runs/antenna-strict.rst). A new own check, antenna_gds, reads the final GDS in that way, and a cell input that it finds over the limit while OpenROAD puts it under gets a diode in the ECO (one, at 200.2 on the GDS and 199.66 in OpenROAD). The RTL is that of the ring crossings' repair (R46 and R47). `make signoff SIGNOFF_ARGS=--record` on the layout built from the committed files (run signoff-edge-diodes, runs/signoff-edge-diodes.rst) ended in SIGNOFF PASS with 29 checks, own checks 8 of 8 with antenna_gds finding no marker, the views written and checked and the integration notes' generated tables matching them: setup +0.199 ns, hold +0.049 ns, 58.59 mW, 49,017 placed cells besides the 1,085 spare cells (1,155 of them antenna diodes), clk skew 0.470 ns, final database SHA-1 9e6327b2 and GDS cc154b41.

Open: no release run under `--release` has been made of this design, nor of the pin-held design before it; the last release, 1.6 at aee8a61, moved 28 west pins from release 1.5 (R45) and is not fit to hand off. The metal-only ECO drill ran on aee8a61's layout only. Also open: the formal miter of the whole engine's clock gates (a reduced engine is proven); see Open. The history of releases 1.0 to 1.6 is in runs/releases.rst and runs/release-1.4.rst to runs/release-1.6.rst.

## Targets

Figures are from run signoff-edge-diodes (RTL of 67030a9, flow of the commit that records it) unless the row names another run. The RTL was frozen at 3719c0f; the clock gates of the power recovery came after the freeze and are listed in the specification (Clock gating), and the ring crossings' repair at 67030a9.

| target | specification | measured | status |
|---|---|---|---|
| frame time, 1,024 symbols, four iterations | at most 8,600 cycles | 8,416 cycles | met |
| sustained run under backpressure and input gaps | bit-exact, each stalled cycle adds at most one cycle | 8 frames of 1,024 symbols, 8PSK and 16QAM, two stalled passes: bit-exact, least slack 34 and 22 cycles at the frames where the check needs both terms | met |
| link rate, 12 Msym/s, with and without backpressure | source holds at most 4 symbols, plus S x 12/117.5 under S stalled cycles | 0 symbols queued unstalled; under backpressure at least 27 symbols inside the bound at N = 64 to 160, and 144 at N = 1,024 | met |
| step down from 1,024 to 768, 512 and 64 symbols at 12 Msym/s | in_ready low at most T, plus the stalled cycles S; source queue within the integration notes' symbols to hold | in_ready low 1,381, 3,888 and 8,275 cycles against T = 1,422, 3,929 and 8,316; queue 141, 397 and 892 symbols against 146, 402 and 910; within T + S and its queue bound under backpressure | met |
| bench, RTL and both netlists | every run passes | 12 of 12, the reset run with ring writes while the core is held in reset and the ring run with 96 core resets after a dropped frame among them; gatesim 24 of 24 | met |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | 27 of 30, 19 of 20 (survivor 22 caught by a proof of the ring crossings in both clocks with both resets free); 99.4% lines, 96.2% branches | met |
| core clock, slow corner, 5% OCV, 255 ps | 8.51 ns | setup slack +0.199 ns; +0.141 ns with every fill shape grounded (`make fill-bound` on the same build) | met |
| hold, every corner and mode | no miss | +0.049 ns fast, +0.101 typical, +0.150 slow (shift the same) | met |
| size | about 47,400 placed cells, spare cells apart | 49,017 placed (1,155 of them antenna diodes, 1.034 times the plan) and 1,085 spare cells, 40,131 at synthesis | met |
| spare cells | about 2% of the placed cell area, spread over the standard-cell area; own check | 1,085 cells in 70 groups, 15,685 um2, 1.95% of the placed cell area; spare-check passes; longest distance from a functional cell to a spare of each kind 325 to 339 um (423 um for the 35 clock gates), at the port buffers in the pin openings between the banks | met |
| metal-only ECO | a scripted stage, drilled with a flop and two gates; base layers unchanged | drill with six spare cells on aee8a61's layout: 13 sign-off checks pass with the frozen start, XOR empty on the 10 layers below Metal1 (runs/eco-drill.rst); not drilled on the current layout | met at aee8a61 |
| outline (goal) | die at most 2,235,541 um2 | 2,571.36 x 869.40 um = 2,235,540 um2 | met |
| pins | unchanged from release 1.5 | all 54 signal pins at their release 1.5 places, own check pin-check passes (release 1.6 at aee8a61 had moved 28 west pins, R45) | met |
| clock skew, clk | at most 0.6 ns | 0.470 ns slow, 0.194 ns fast | met |
| power (goal) | at most 65.0 mW on the workload, typical corner | 58.59 mW (58.62 mW in run signoff-reset-crossings, 58.04 mW at release 1.6, 58.37 mW at release 1.5, 72.79 mW at release 1.4; runs/power-recovery.rst) | met |
| IR drop, current density | 3% drop per rail, LEF limits | 0.22% on VDD, 0.13% on VSS; 21.7% of the limit | met |
| DRC, LVS, antennas | clean | the kit's main deck clean; LVS and the sign-off's antenna check clean; own check antenna_gds on the GDS with the banks' metal and gates: no marker (it found two bank inputs at 224.4 and 225.6 on the layout of run signoff-reset-crossings) | met |
| density | none in the block's limits; the kit's rules are the chip's | `make density` (density rules and extra decks) on the GDS of run signoff-edge-diodes (cc154b41): every rule clean but TM2.c (run density-edge-diodes, 37 minutes); TopMetal2 0%, the chip's | met in the block; TM2.c listed as the chip's |
| hand-off views | GDS, LEF, netlist, SDC, Liberty at both corners | written one corner a session and checked: antenna metal areas on every pin, all 24 delay arcs in corner order; the integration notes' tables generated from them and checked (`make notes-check`, seen to fail on a stale table) | met |
| CI | about 20 minutes | 10.7 minutes (`.ci/run` on a fresh clone of 35c2d1c with an empty HOME, beside the density run, 641 s, ci: 6 passed, the GDS antenna check's probes among them) | met |

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | a7c4ad0 | release-1.0 (runs/release-1.0.rst), final database SHA-1 6ffd8df5, GDS SHA-1 8647c834 | SIGNOFF OPEN, one tool row (TM2.c) |
| 1.1 | 25a57d9 | release-1.1 (runs/release-1.1.rst), final database SHA-1 e53c5dcc, GDS SHA-1 2beedc0e; fill kept clear of the near-critical nets | SIGNOFF OPEN, one tool row (TM2.c) |
| 1.2 | d8d5211 | release-1.2 (runs/release-1.2.rst), final database SHA-1 e53c5dcc (the layout of 1.1), GDS SHA-1 034e2928; repeatable placement, wider bench, corner-order check of the views | SIGNOFF OPEN, one tool row (TM2.c) |
| 1.3 | 85f8c8f | release-1.3 (runs/release-1.3.rst), final database SHA-1 e53c5dcc (the layout of 1.1), GDS SHA-1 ad3d6535; step downs to 512 and 64 symbols in the bench, corrected symbols to hold | SIGNOFF OPEN, one tool row (TM2.c) |
| 1.4 | 706f7b4 | release-1.4 (runs/release-1.4.rst), final database SHA-1 e53c5dcc (the layout of 1.1), GDS SHA-1 8d6d62ad, written without time stamps; density left to the chip, the kit's density rules and extra decks run beside it | SIGNOFF PASS under `--release` |
| 1.5 | d23c1dc | release-1.5 (runs/release-1.5.rst), final database SHA-1 820c4fdb, GDS SHA-1 22f8a3c5; 60 clock gates and a smaller clock tree, 58.37 mW against 72.79; power goal of 65.0 mW | SIGNOFF PASS under `--release` |
| 1.6 | aee8a61 | release-1.6 (runs/release-1.6.rst), final database SHA-1 2128b3f0, GDS SHA-1 81e2bbb6; 1,085 spare cells, the metal-only ECO stage and its drill (runs/eco-drill.rst), integration notes' tables generated from the views | SIGNOFF PASS under `--release`; 28 west pins moved from release 1.5 (R45), not for hand-off; the pin-held design's release run is open |

Releases 1.1 to 1.3 have one final database; their GDS files differ only by the write time that the stream carried, which flow/fill.py now leaves out. The integration notes of releases 1.0 to 1.2 give too few symbols to hold after a step down to short frames (runs/releases.rst).

## Building

The test command, which `.ci/run` calls:

    make ci

It runs the model's tests, the vector check, the proofs in formal/, the GDS antenna check on its three probe layouts (`make antenna-gds-probe`), `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with the constraint, floorplan and early sign-off checks.

The full sign-off, from the committed files to GDS, the sign-off run in both modes at three corners, the own checks and the hand-off views in `build/views/`:

    make signoff SIGNOFF_ARGS=--record

It takes about 45 minutes on 15 cores (43 minutes in run release-1.1, 55 to 59 in runs release-1.2 to release-1.4, 49 in run release-1.5 and 52 in run release-1.6, beside other jobs). The own checks run after it; the GDS antenna check (`make antenna-gds`, about 15 to 30 minutes on 4 threads) starts beside the sign-off run and keeps its result with the GDS's SHA-1. It ends with the integration notes' check (`make notes-check`; `make notes` writes the tables from the views and a run) and the worst paths (`make worst-paths`). A release is built with `SIGNOFF_ARGS=--release`, under which nothing may be open. `make density` then runs the kit's density rules and extra rule decks on the final GDS (about 35 minutes). `make eco-signoff ECO_CHANGE=eco/drill` makes a metal-only change on a copy of the final layout in `build/eco-drill/` and signs it off (flow/eco_metal.mk, runs/eco-drill.rst). Every stage runs on a pinned thread count: the flow's stages, the ECO and the fill on 8, the mirroring after setup repair and the decap stage on 1, the critical-net listing, the views and the GDS antenna check on 4, and `signoff run` with `-j 8`. Runs from four different checkouts built the same final database file (runs/place-repeat.rst). Stages rerun when the content of their inputs changes. Other targets are listed in the Makefile, flow/flow.mk and scripts/checks.mk. The documents are in doc/ (specification, interface, integration notes, design review, verification) and each deciding run has a record in runs/.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with read_slang, KLayout with its Python module (`$PYTHON_EXE`), Verilator 5, Icarus Verilog 13, SymbiYosys with yosys-abc and Yices, Python 3, ImageMagick and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Open

- The metal fill is in the GDS alone, not in the extraction. With every fill shape grounded the worst setup slack of run signoff-edge-diodes falls from +0.199 to +0.141 ns, and hold reads +0.045 ns against +0.049 ns (+0.140 ns of setup at release 1.6, +0.064 ns in record-1.6b); floating fill couples less (runs/fill.rst, runs/signoff-edge-diodes.rst).
- The block's sign-off leaves density to the chip and the extra DRC rule decks out, as at a release of over 10,000 cells. Both run on the final GDS under `signoff/skara_ttcm_density.toml` (`make density`), where TopMetal2 density (TM2.c) stays open as the chip's: the block draws no TopMetal2, which belongs to the chip (runs/fill.rst).
- Four mutants survive the bench (numbered 6, 19, 22 and 97 in runs release-1.5 and release-1.6, 5, 18, 22 and 98 before the clock gates); proofs in formal/ cover them (doc/verification.rst, Surviving mutants).
- Not simulated: step downs from frames shorter than 1,024 symbols or at fewer than four iterations, more than one stalled frame ahead of the long one, scan shift and test mode in the bench. The integration notes' bound for steps to short frames is derived and checked at one step (1,024 to 64 symbols, 18 symbols to spare). A frame whose first byte follows the previous frame's last byte within 64 cycles is not used to judge slot reuse and the next frame's latency. The release delay comes from a probe of the RTL. The link-rate bounds at N = 1,024 and the step-down bound after the first stall are loose by hundreds of cycles, and the sustained frame-end check is tight at one frame of each pass only (doc/verification.rst, Not covered).
- The routed block still needs the ECO to repair hold (142 hold buffers in run signoff-edge-diodes, from -0.086 ns; 35 in record-1.6b, from -0.023 ns).
- The formal miter of the whole engine's clock gates is undecided; the reduced engine miter is proven (doc/verification.rst, Clock gates).
- Release 1.6 (aee8a61) moved 28 west pins from release 1.5 (design review, R45). The design at HEAD holds them and has a record run only (signoff-edge-diodes): no release run under `--release` on a fresh clone has been made of it, and the ECO drill ran on aee8a61's layout only (its change list names that layout's instances). The integration notes' generated tables are of the record run.
- The ring crossings' proof models synchronizers without metastability, and needs a ring_clk period of at least two clk periods (it fails at one and a half). A reset is asserted asynchronously: a ring reset that falls on the ring domain's count capture edge could leave a mixed count in the ring domain, and a core reset that clears the dropped-frame count on a clk edge could leave a mixed held count, until the next count transfer corrects either (the core sends again while its held count differs from its count, and after every ring reset); zero-delay simulation and the proof cannot show this. The interface description's delays of the crossings are derived from the handshakes and measured by a unit bench of the crossings alone (`make ring-timing`), not in the full bench.
- Antennas: the GDS check (antenna_gds) is the only judge of the banks' and ports' nets with the metal inside the banks; the sign-off's antenna check does not read it. 386 of the 1,138 edge diodes stand 10 to 37.7 um from their pins, since the pins of a bank's data bits lie 0.51 um apart, so a pin is protected only where the router joins its diode by the lower metals; the check found no gate over 200 in run signoff-edge-diodes. The margin step after global routing (repair_antennas -ratio_margin 20) found no net on this layout, and OpenROAD's repair after detailed routing applies no margin, so a gate just under 200 in OpenROAD can be just over it on the GDS: one was, and flow/antenna_pins.txt names it by its instance in this layout, so a new placement must be checked again and its list made anew (runs/signoff-edge-diodes.rst).
- The integration notes' figures that the prose quotes from the generated tables are written by hand and not checked; the tables are. The timing models leave out the clk pin's driving cell, which the sign-off's clock arrival includes, so the notes give the sign-off's own port slacks against the budgets, not the models against a mean arrival.
- The metal-only ECO drill used a flop and five gates near the input unit and the north pin opening. A change beside the engine's worst setup paths, where a spare gate costs about 0.25 ns, and one with a spare clock gate were not drilled; the drill's netlist was not simulated with the bench (its scan shift and four-state reset were), and its power, IR drop and density decks were not run. The bench's sustained run fails on the drill's RTL, as that change makes it (runs/eco-drill.rst; design review, R36 and R37).
- The nearest spare cells to the port buffers in the pin openings between the banks are 324 to 339 um away, so a fix at a port there adds about 0.8 mm of wire a net; the drill's in_ready lost 2.06 ns of its 3.77 ns output slack (runs/eco-drill.rst).
- Branch coverage fell from 99.0% to 96.2% with the clock gates' load conditions, above the limit of 90%.
- The global-route database comes in two versions that differ in 212 bytes of stored order, not by checkout path, though the routed databases are identical (runs/place-repeat.rst). It was not traced.
