# skara-ttcm

skara-ttcm is the symbol-based turbo trellis-coded modulation decoder of a microwave backhaul modem, hardened as one flat macro in IHP SG13G2 at 117.5 MHz. Two max-log-MAP engines each decode half of a frame of up to 1,024 symbols (8PSK, or 16QAM with an uncoded bit), one trellis step a cycle, with six SRAM macros holding the received symbols and the extrinsic values. Soft symbols enter on the north edge and decoded bytes leave on the south edge; a register ring on its own clock sets the mode, frame length, iterations and interleaver coefficients.

![placed layout](doc/figures/placed.png)

The picture is the placement of record (run place-wires: the RTL of c4b268e with the flow of 0a6463e): I/Q banks along the north edge, extrinsic banks along the south edge, engine 0 (blue) mostly west and engine 1 (green) mostly east.

The design is **not signed off**. The RTL, model, testbench, constraints and the flow through the clock tree and global route are done, with timing met at global route; detailed routing, GDS and the full `signoff run` are open.

## Targets

| target | specification | measured | run | status |
|---|---|---|---|---|
| frame time, 1,024 symbols, six iterations | at most 6,700 cycles | 6,480 cycles | bench workload, c4b268e | met |
| frame period, 64 symbols (link rate 12 Msym/s) | at most 627 cycles | 620 cycles | bench short64, c4b268e | met |
| bit-exact with the model, stall bound | every run | 12 of 12 runs pass | bench, c4b268e | met |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | mutants, c4b268e | met |
| coverage | 90% lines and branches | 99.4% lines, 99.1% branches | coverage, c4b268e | met |
| core clock at the slow corner, 5% OCV, 255 ps | 8.51 ns met at sign-off | -0.025 ns at placement with ideal clocks, +0.020 ns after the clock tree, +0.006 ns at global route | place-wires, cts-wires, grt-wires, 0a6463e | open until routed and extracted |
| placement timing for this stage | within 5% of the period (-0.43 ns) | -0.025 ns | place-wires, c4b268e | met |
| hold at slow and fast | met at sign-off | +0.100 ns slow, +0.018 ns fast at global route | grt-wires, 0a6463e | open until routed and extracted |
| size | about 32,000 placed cells | 83,686 placed, 76,159 at synthesis | place-wires, c4b268e | off plan |
| outline | 3:1, 52% starting utilization | 3,112.32 x 1,035.72 um core, 52.00% | place-wires, c4b268e | met (not yet frozen) |
| pins | symbols north, bytes south, ring, clocks and test west | as specified | check_floorplan, c4b268e | met |
| scan | full scan, 8 chains on clk and 1 on ring_clk | 9,917 flops on 8 chains of 1,224 or 1,225 and one of 124; all nine shift correctly in the placed netlist | check_floorplan and scan_shift.py, c4b268e | met at placement |
| reset | no control output unknown after reset (four-state) | none unknown; in_ready rises 275 ns after release | reset_sim.py, c4b268e | met at placement |
| clock skew in the core domain | at most 0.6 ns | 0.335 ns slow, 0.183 ns fast after the tree; 0.583 ns slow, 0.243 ns fast at global route | cts-wires, grt-wires, 0a6463e | open until routed |
| static IR drop, electromigration | 3% per rail, LEF DC limits | derived for an assumed 150 mW, not analysed | | open |
| layers | Metal1 to TopMetal1 | not routed | | open |
| sign-off | SIGNOFF PASS | not run in full | | open |

The size is 2.6 times the plan with the engine count at two. One engine cannot meet the frame time at six iterations, so the count stays at two; the specification's Size section gives the breakdown.

## Using it

The test command, which `.ci/run` calls:

    make ci

It runs, counting its steps, the model's tests, checks that the committed vectors are current, runs `signoff run signoff/skara_ttcm.toml --only lock,design,bench,coverage,mutants`, then synthesis, floorplan and placement, the constraint and floorplan checks on the placed database, and `signoff run --early` on it. It takes about half an hour on 15 cores.

Other targets: `make test-model`, `make vectors` (regenerates `tests/cases/` from `model/gen_vectors.py`), `make bench`, `make mutants`, `make synth`, `make floorplan`, `make place`, `make flow-check`, `make flow-report`, `make cts`, `make cts-report`, `make grt`, `make grt-report`, `make scan-shift`, `make reset-sim`. Builds go to `build/`; a flow stage is rerun when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13 (for the scan shift and reset checks), Python 3 (standard library only) and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Contents

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, verification |
| model/ | bit-exact Python model, vector generator, model tests |
| tests/cases/ | test vectors written by model/gen_vectors.py |
| rtl/ | Verilog, one module per file, top skara_ttcm |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | OpenROAD-flow-scripts configuration and hooks |
| scripts/ | floorplan check, scan shift through every chain, four-state reset simulation |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | table of runs and a record of each run that decided something |

## Open

- Detailed routing, GDS and the full sign-off run in both modes (`make signoff` does not exist yet).
- Setup margin at global route is 6 ps and skew 0.583 ns against 0.6; both will move with detailed routing.
- Skew, IR drop and electromigration checks of the routed block; the scan shift and four-state reset checks have run on a placed netlist, not yet on the final one.
- The engines are only partly separated into the planned west and east halves.
- The size is off the plan (see Targets).
- Five surviving mutants, each with its reason in doc/verification.rst.
