# skara-ttcm

skara-ttcm is the symbol-based turbo trellis-coded modulation decoder of a microwave backhaul modem, hardened as one flat macro in IHP SG13G2 at 117.5 MHz. Two max-log-MAP engines each decode half of a frame of up to 1,024 symbols (8PSK, or 16QAM with an uncoded bit), one trellis step a cycle, with six SRAM macros holding the received symbols and the extrinsic values. Soft symbols enter on the north edge and decoded bytes leave on the south edge; a register ring on its own clock sets the mode, frame length, iterations and interleaver coefficients.

![placed layout](doc/figures/placed.png)

The picture is the placement of record (run place-record, commit 210f379): I/Q banks along the north edge, extrinsic banks along the south edge.

The design is **not signed off**. The RTL, model, testbench, constraints and the flow through placement are done; the clock tree, routing, GDS and the full `signoff run` are open.

## Targets

| target | specification | measured | run | status |
|---|---|---|---|---|
| frame time, 1,024 symbols, six iterations | at most 6,700 cycles | 6,480 cycles | bench workload, ea8f150 | met |
| frame period, 64 symbols (link rate 12 Msym/s) | at most 627 cycles | 620 cycles | bench short64, ea8f150 | met |
| bit-exact with the model, stall bound | every run | 12 of 12 runs pass | bench, ea8f150 | met |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | mutants, ea8f150 | met |
| coverage | 90% lines and branches | 99.3% lines, 99.0% branches | coverage, ea8f150 | met |
| core clock at the slow corner, 5% OCV, 255 ps | 8.51 ns met at sign-off | -0.096 ns at placement, ideal clocks | place-record, 210f379 | open |
| placement timing for this stage | within 5% of the period (-0.43 ns) | -0.096 ns | place-record, 210f379 | met |
| hold at slow and fast | met at sign-off | -0.66 ns at placement, on SRAM inputs, before hold repair | place-record, 210f379 | open |
| size | about 32,000 placed cells | 82,124 placed, 76,170 at synthesis | place-record, 210f379 | off plan |
| outline | 3:1, 52% starting utilization | 3,078.72 x 1,028.16 um core, 52.00% | place-record, 210f379 | met |
| pins | symbols north, bytes south, ring, clocks and test west | as specified | check_floorplan, 210f379 | met |
| scan | full scan, 8 chains on clk and 1 on ring_clk | 9,471 flops on 8 chains of 1,168 or 1,169 and one of 124 | check_floorplan, 210f379 | stitched; shift not simulated |
| clock skew in the core domain | at most 0.6 ns | no clock tree yet | | open |
| static IR drop, electromigration | 3% per rail, LEF DC limits | derived for an assumed 150 mW, not analysed | | open |
| layers | Metal1 to TopMetal1 | not routed | | open |
| sign-off | SIGNOFF PASS | not run in full | | open |

The size is 2.6 times the plan with the engine count at two. One engine cannot meet the frame time at six iterations, so the count stays at two; the specification's Size section gives the breakdown.

## Using it

The test command, which `.ci/run` calls:

    make ci

It runs the model's tests, checks that the committed vectors are current, runs `signoff run signoff/skara_ttcm.toml --only lock,design,bench,coverage,mutants`, then synthesis, floorplan and placement, the constraint and floorplan checks on the placed database, and `signoff run --early` on it. It takes about half an hour on 15 cores.

Other targets: `make test-model`, `make vectors` (regenerates `tests/cases/` from `model/gen_vectors.py`), `make bench`, `make mutants`, `make synth`, `make floorplan`, `make place`, `make flow-check`. Builds go to `build/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with read_slang, Verilator 5, Python 3 (standard library only) and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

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
| scripts/ | floorplan check |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | table of runs and a record of each run that decided something |

## Open

- Clock tree, routing, GDS, and the full sign-off run in both modes.
- Hold repair on the SRAM inputs (their pin-side bands are kept free for it).
- Scan shift simulation through every chain, the four-state reset simulation, skew, IR drop and electromigration checks.
- The engines are interleaved in the placement rather than in the planned west and east halves.
- The size is off the plan (see Targets).
- Five surviving mutants, each with its reason in doc/verification.rst.
