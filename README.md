# skara-ttcm

skara-ttcm is the symbol-based turbo trellis-coded modulation decoder of a microwave backhaul modem, hardened as one flat macro in IHP SG13G2 at 117.5 MHz. One max-log-MAP engine decodes a frame of up to 1,024 symbols (8PSK, or 16QAM with an uncoded bit) at one trellis step a cycle, with six SRAM macros for the received symbols and the extrinsic values. Soft symbols enter on the north edge and decoded bytes leave on the south edge, and a register ring on its own clock sets the mode, frame length, iterations and interleaver coefficients.

![routed layout](doc/figures/routed.png)

The routed block of release 1.6 without its metal fill, Metal2 to TopMetal1 (`make layout-picture` on the record build of run release-1.6, whose final database the release run rebuilt): four I/Q banks along the north edge, two extrinsic banks along the south edge, TopMetal1 supply straps running north to south, and the spare-cell groups as small islands where the logic does not reach, in the corners.

## Status

Release 1.6 ran at commit aee8a61: `make signoff SIGNOFF_ARGS=--release` on a fresh clone beside the locked files ended in SIGNOFF PASS with nothing open, the power goal of at most 65.0 mW met at 58.04 mW, every own check passed (the spare-cell check among them), the views written and checked and the integration notes' generated tables matching them (run release-1.6, runs/release-1.6.rst). It adds 1,085 spare cells in 70 groups and a metal-only ECO stage, drilled once on its layout with the base layers unchanged (runs/eco-drill.rst), and the kit's density rules and extra decks ran on its GDS with every rule clean but TopMetal2 density (TM2.c), the chip's (run density-1.6). That release is not fit to hand off: a comparison made after it found 28 west pins up to 90 um from their places in release 1.5, moved by the IO placer with the new placement (design review, R45). The flow now holds every signal pin at its release 1.5 place (flow/pins_fixed.tcl) and the own check pins compares them; its record run (record-1.6b, `make signoff SIGNOFF_ARGS=--record` on f2f9fd7's design in a working checkout) ended in SIGNOFF PASS with 29 checks and own checks 7 of 7, the pin check among them: setup +0.212 ns, hold +0.057 ns, 57.96 mW, 47,706 placed cells besides the spare cells, clk skew 0.546 ns slow, final database SHA-1 ad60ef17 and GDS 269773bb; the integration notes' generated tables are now of that run. Open on the pin-held design: the release run, the density run on its GDS and the ECO drill on its layout. Also open: the formal miter of the whole engine's clock gates (a reduced engine is proven); see Open. The history of releases 1.0 to 1.5 is in runs/releases.rst, runs/release-1.4.rst and runs/release-1.5.rst.

## Targets

Figures are from run release-1.6 on commit aee8a61 unless the row names another run; the pin-held design's record run is in the row pins and in runs/release-1.6.rst. RTL frozen at 3719c0f; the clock gates of the power recovery came after the freeze and are listed in the specification (Clock gating).

| target | specification | measured | status |
|---|---|---|---|
| frame time, 1,024 symbols, four iterations | at most 8,600 cycles | 8,416 cycles | met |
| sustained run under backpressure and input gaps | bit-exact, each stalled cycle adds at most one cycle | 8 frames of 1,024 symbols, 8PSK and 16QAM, two stalled passes: bit-exact, least slack 34 and 22 cycles at the frames where the check needs both terms | met |
| link rate, 12 Msym/s, with and without backpressure | source holds at most 4 symbols, plus S x 12/117.5 under S stalled cycles | 0 symbols queued unstalled; under backpressure at least 27 symbols inside the bound at N = 64 to 160, and 144 at N = 1,024 | met |
| step down from 1,024 to 768, 512 and 64 symbols at 12 Msym/s | in_ready low at most T, plus the stalled cycles S; source queue within the integration notes' symbols to hold | in_ready low 1,381, 3,888 and 8,275 cycles against T = 1,422, 3,929 and 8,316; queue 141, 397 and 892 symbols against 146, 402 and 910; within T + S and its queue bound under backpressure | met |
| bench, RTL and both netlists | every run passes | 12 of 12; gatesim 24 of 24 | met |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | 27 of 30, 19 of 20 (survivor 22 caught by a proof); 99.4% lines, 96.2% branches | met |
| core clock, slow corner, 5% OCV, 255 ps | 8.51 ns | setup slack +0.236 ns; +0.140 ns with every fill shape grounded (`make fill-bound` on the record build) | met |
| hold, every corner and mode | no miss | +0.049 ns fast, +0.070 typical, +0.066 slow | met |
| size | about 47,400 placed cells, spare cells apart | 47,728 placed and 1,085 spare cells, 40,113 at synthesis | met |
| spare cells | about 2% of the placed cell area, spread over the standard-cell area; own check | 1,085 cells in 70 groups, 15,685 um2, 1.99% of the placed cell area; spare-check passes; longest distance from a functional cell to a spare of each kind 326 to 339 um (434 um for the 35 clock gates), at the port buffers in the pin openings between the banks, north and south | met |
| metal-only ECO | a scripted stage, drilled with a flop and two gates; base layers unchanged | drill with six spare cells: 13 sign-off checks pass with the frozen start, XOR empty on the 10 layers below Metal1 (runs/eco-drill.rst) | met |
| outline (goal) | die at most 2,235,541 um2 | 2,571.36 x 869.40 um = 2,235,540 um2 | met |
| pins | unchanged from release 1.5 | release-1.6 (aee8a61): 28 of 54 west pins moved, by up to 90 um (R45); pin-held design (f2f9fd7), run record-1.6b: all 54 as in release 1.5, own check pins passes | met at record-1.6b; release run open |
| clock skew, clk | at most 0.6 ns | 0.495 ns slow, 0.206 ns fast | met |
| power (goal) | at most 65.0 mW on the workload, typical corner | 58.04 mW (58.37 mW at release 1.5, 72.79 mW at release 1.4; runs/power-recovery.rst) | met |
| IR drop, current density | 3% drop per rail, LEF limits | 0.22% on VDD, 0.13% on VSS; 25.0% of the limit | met |
| DRC, LVS, antennas | clean | the kit's main deck clean; LVS and antennas clean | met |
| density | none in the block's limits; the kit's rules are the chip's | `make density` (density rules and extra decks, 862 rules) on the release-1.6 GDS: every rule clean but TM2.c (run density-1.6); TopMetal2 0%, the chip's | met in the block; TM2.c listed as the chip's |
| hand-off views | GDS, LEF, netlist, SDC, Liberty at both corners | written one corner a session and checked: antenna metal areas on every pin, all 24 delay arcs in corner order; the integration notes' tables generated from them and checked (`make notes-check`, seen to fail on a stale table) | met |
| CI | about 20 minutes | 9.3 minutes (`.ci/run` on a fresh clone of aee8a61 with an empty HOME, beside the release run, 558 s, ci: 5 passed) | met |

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

It runs the model's tests, the vector check, the proofs in formal/, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with the constraint, floorplan and early sign-off checks.

The full sign-off, from the committed files to GDS, the sign-off run in both modes at three corners, the own checks and the hand-off views in `build/views/`:

    make signoff SIGNOFF_ARGS=--record

It takes about 45 minutes on 15 cores (43 minutes in run release-1.1, 55 to 59 in runs release-1.2 to release-1.4, 49 in run release-1.5 and 52 in run release-1.6, beside other jobs). It ends with the integration notes' check (`make notes-check`; `make notes` writes the tables from the views and a run) and the worst paths (`make worst-paths`). A release is built with `SIGNOFF_ARGS=--release`, under which nothing may be open. `make density` then runs the kit's density rules and extra rule decks on the final GDS (about 35 minutes). `make eco-signoff ECO_CHANGE=eco/drill` makes a metal-only change on a copy of the final layout in `build/eco-drill/` and signs it off (flow/eco_metal.mk, runs/eco-drill.rst). Every stage runs on a pinned thread count: the flow's stages, the ECO and the fill on 8, the mirroring after setup repair and the decap stage on 1, the critical-net listing and the views on 4, and `signoff run` with `-j 8`. Runs from four different checkouts built the same final database file (runs/place-repeat.rst). Stages rerun when the content of their inputs changes. Other targets are listed in the Makefile, flow/flow.mk and scripts/checks.mk. The documents are in doc/ (specification, interface, integration notes, design review, verification) and each deciding run has a record in runs/.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with read_slang, KLayout with its Python module (`$PYTHON_EXE`), Verilator 5, Icarus Verilog 13, SymbiYosys with yosys-abc and Yices, Python 3, ImageMagick and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Open

- The metal fill is in the GDS alone, not in the extraction. With every fill shape grounded the worst setup slack of release 1.6 falls from +0.236 to +0.140 ns, and hold reads +0.054 ns against +0.049 ns; on the pin-held design (record-1.6b) setup falls from +0.212 to +0.064 ns, still positive but thin; floating fill couples less (runs/fill.rst, runs/release-1.6.rst).
- The block's sign-off leaves density to the chip and the extra DRC rule decks out, as at a release of over 10,000 cells. Both run on the final GDS under `signoff/skara_ttcm_density.toml` (`make density`), where TopMetal2 density (TM2.c) stays open as the chip's: the block draws no TopMetal2, which belongs to the chip (runs/fill.rst).
- Four mutants survive the bench (numbered 6, 19, 22 and 97 in runs release-1.5 and release-1.6, 5, 18, 22 and 98 before the clock gates); proofs in formal/ cover them, assuming no core reset during a count transfer (doc/verification.rst).
- Not simulated: step downs from frames shorter than 1,024 symbols or at fewer than four iterations, more than one stalled frame ahead of the long one, scan shift and test mode in the bench. The integration notes' bound for steps to short frames is derived and checked at one step (1,024 to 64 symbols, 18 symbols to spare). A frame whose first byte follows the previous frame's last byte within 64 cycles is not used to judge slot reuse and the next frame's latency. The release delay comes from a probe of the RTL. The link-rate bounds at N = 1,024 and the step-down bound after the first stall are loose by hundreds of cycles, and the sustained frame-end check is tight at one frame of each pass only (doc/verification.rst, Not covered).
- The routed block still needs the ECO to repair hold (15 hold buffers in run release-1.6, from -0.009 ns).
- The formal miter of the whole engine's clock gates is undecided; the reduced engine miter is proven (doc/verification.rst, Clock gates).
- Release 1.6 (aee8a61) moved 28 west pins from release 1.5 (design review, R45). The pin-held design at HEAD has a record run only: its release run under `--release`, `make density` on its GDS and the ECO drill on its layout are still to run, and the integration notes' generated tables are of its record run (runs/release-1.6.rst).
- The integration notes' figures that the prose quotes from the generated tables are written by hand and not checked; the tables are. The timing models leave out the clk pin's driving cell, which the sign-off's clock arrival includes, so the notes give the sign-off's own port slacks against the budgets, not the models against a mean arrival.
- The metal-only ECO drill used a flop and five gates near the input unit and the north pin opening. A change beside the engine's worst setup paths, where a spare gate costs about 0.25 ns, and one with a spare clock gate were not drilled; the drill's netlist was not simulated with the bench (its scan shift and four-state reset were), and its power, IR drop and density decks were not run. The bench's sustained run fails on the drill's RTL, as that change makes it (runs/eco-drill.rst; design review, R36 and R37).
- The nearest spare cells to the port buffers in the pin openings between the banks are 326 to 339 um away, so a fix at a port there adds about 0.8 mm of wire a net; the drill's in_ready lost 2.06 ns of its 3.77 ns output slack (runs/eco-drill.rst).
- Branch coverage fell from 99.0% to 96.2% with the clock gates' load conditions, above the limit of 90%.
- The global-route database comes in two versions that differ in 212 bytes of stored order, not by checkout path, though the routed databases are identical (runs/place-repeat.rst). It was not traced.
