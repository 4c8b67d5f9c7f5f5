# skara-ttcm

skara-ttcm is the symbol-based turbo trellis-coded modulation decoder of a microwave backhaul modem, hardened as one flat macro in IHP SG13G2 at 117.5 MHz. Two max-log-MAP engines each decode half of a frame of up to 1,024 symbols (8PSK, or 16QAM with an uncoded bit), one trellis step a cycle, with six SRAM macros holding the received symbols and the extrinsic values. Soft symbols enter on the north edge and decoded bytes leave on the south edge; a register ring on its own clock sets the mode, frame length, iterations and interleaver coefficients.

![routed layout](doc/figures/routed.png)

The picture is the routed block of record (runs signoff-clearance and signoff-clean), Metal2 to TopMetal1: I/Q banks at the north corners, extrinsic banks at the south corners, TopMetal1 supply straps running north to south.

The design passes its sign-off. `make signoff` from a clean checkout of 83ffa6f (run signoff-clean, 4 hours) rebuilt the layout from the committed files, ended in SIGNOFF PASS (28 checks passed; lock, frozen, rebuilt, levels, faults and record had nothing to judge) and ran the own checks, of which the cell count is open as listed. It gave the same layout and figures as run signoff-clearance, in which lock passed too (29 checks). The extra DRC rule decks are left out as at a release. The figures are in `runs/signoff.csv`, and what is open is listed under Open and in `signoff/pending`.

## Targets

Figures of run signoff-clearance come from `signoff run signoff/skara_ttcm.toml` on the layout that `make final` built from the RTL of c4b268e and the flow of 4ec565a, synthesis to GDS with the ECO on the routed block (runs/route-clearance.rst, runs/signoff-clearance.rst). Run signoff-clean, `make signoff` from a clean checkout of 83ffa6f, repeated every figure on the same layout (runs/signoff-clean.rst). The earlier layout of runs/signoff-eco.rst predates the row clearance.

| target | specification | measured | run | status |
|---|---|---|---|---|
| frame time, 1,024 symbols, six iterations | at most 6,700 cycles | 6,480 cycles | bench workload, signoff-clearance | met |
| frame period, 64 symbols (link rate 12 Msym/s) | at most 627 cycles | 620 cycles | bench short64, signoff-clearance | met |
| bit-exact with the model, stall bound | every run, RTL and both netlists | 12 of 12 runs; gatesim 24 of 24 | bench, gatesim, signoff-clearance | met |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | mutants, signoff-clearance | met |
| coverage | 90% lines and branches | 99.4% lines, 99.1% branches | coverage, signoff-clearance | met |
| core clock at the slow corner, 5% OCV, 255 ps | 8.51 ns | setup slack +0.044 ns (func, slow, extracted) | signoff-clearance | met |
| hold at every corner | no miss | +0.022 ns fast, +0.076 typical, +0.105 slow | signoff-clearance | met |
| size | about 32,000 placed cells | 88,296 placed (65,949 without buffers, inverters, delay and clock cells); 76,153 at synthesis | final_checks, signoff-clearance | off plan |
| outline | 3:1, 52% starting utilization | core 3,112.32 x 1,035.72 um, die 3,127.68 x 1,050.84 um; 52.00% at the floorplan, 52.98% routed | check_floorplan, final_checks, signoff-clearance | met |
| pins | symbols north, bytes south, ring, clocks and test west | 16 north, 10 south, 28 west | final_checks, signoff-clearance | met |
| scan | full scan, 8 chains on clk and 1 on ring_clk | 9,917 flops; all nine chains shift in the final netlist | scan_shift.py, signoff-clearance | met |
| reset | no control output unknown after reset (four-state) | none unknown in the final netlist | reset_sim.py, signoff-clearance | met |
| clock skew in the core domain | at most 0.6 ns at every corner | 0.480 ns slow, 0.186 ns fast | final_checks, signoff-clearance | met |
| power, static IR drop | 3% per rail | 132 mW from the workload at the typical corner; 0.12% on VDD, 0.17% on VSS | signoff-clearance | met |
| electromigration | LEF DC current limits | 31.7% of the limit at worst, a VDD Metal1 rail | em_check.py, signoff-clearance | met |
| layers | signals Metal2 to TopMetal1, TopMetal2 free | as specified | routing, signoff-clearance | met |
| routing, antennas | clean | 0 router violations, 0 antenna violations; one gate at 200.5 against 200 in a stricter reading of the kit's deck (see Open) | routing, antenna, signoff-clearance; antenna-strict | met |
| DRC, LVS | clean | DRC clean (main rules), LVS clean | drc, lvs, signoff-clearance | met |
| hand-off views | GDS, LEF abstract, netlist, constraints, Liberty at both corners | all written, SPEF and a typical model too; ports and arcs agree (views_check.py) | make views after signoff-clean | met |
| sign-off | SIGNOFF PASS from a clean checkout | SIGNOFF PASS, 28 checks (29 with lock in signoff-clearance) | signoff-clean | met (extra DRC decks not run) |

The size is 2.76 times the plan with the engine count at two. One engine cannot meet the frame time at six iterations, so the count stays at two; the specification's Size section gives the breakdown.

## RTL freeze

The RTL is frozen at c4b268e, the last commit that changed `rtl/`. No report of the routed block called for an RTL change. From here an RTL change needs a reason from a report, a review or a failing test. The outline at freeze is a core of 3,112.32 x 1,035.72 um (3.223 mm2) in a die of 3,127.68 x 1,050.84 um (3.287 mm2).

## Using it

The test command, which `.ci/run` calls:

    make ci

It runs, counting its steps, the model's tests, checks that the committed vectors are current, runs `signoff run signoff/skara_ttcm.toml --only lock,design,bench,coverage,mutants`, then synthesis, floorplan and placement, the constraint and floorplan checks on the placed database, and `signoff run --early` on it. It takes about 36 minutes on 15 cores (2,139 s on a fresh clone of 83ffa6f).

The full sign-off:

    make signoff

It builds the layout from the committed files (synthesis, floorplan, placement, clock tree, global and detailed route, the ECO on the routed block against the sign-off extraction, fill and GDS), runs `signoff run signoff/skara_ttcm.toml` (every group, both modes, three corners, extracted parasitics), then the project's own checks on the final database: scan shift through every chain, the four-state reset simulation, skew, utilization, pin sides, the cell count and the supply current density. Last it writes the hand-off views into `build/views/`: GDS, LEF abstract, netlist, and Liberty and SPEF at three corners, SDC for both modes (doc/integration.rst). From a clean checkout it takes about four hours on 15 cores, of which detailed routing and the ECO's routing take two. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

Other targets: `make test-model`, `make vectors` (regenerates `tests/cases/` from `model/gen_vectors.py`), `make bench`, `make mutants`, `make synth`, `make floorplan`, `make place`, `make flow-check`, `make flow-report`, `make cts`, `make cts-report`, `make grt`, `make grt-report`, `make route`, `make eco`, `make final`, `make layout-picture`, `make views` (hand-off views, doc/integration.rst), `make scan-shift`, `make reset-sim`, `make final-checks`, `make em-check`. Builds go to `build/`; a flow stage is rerun when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with read_slang, KLayout (GDS and its picture), Verilator 5, Icarus Verilog 13 (for the scan shift and reset checks), Python 3 (standard library only), ImageMagick (pictures) and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Contents

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, verification, figures |
| model/ | bit-exact Python model, vector generator, model tests |
| tests/cases/ | test vectors written by model/gen_vectors.py |
| rtl/ | Verilog, one module per file, top skara_ttcm |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | OpenROAD-flow-scripts configuration, hooks and the ECO |
| scripts/ | floorplan check, scan shift, four-state reset simulation, final layout checks, current density, hand-off view antenna areas and check |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| runs/ | table of runs, a record of each run that decided something, and runs/signoff.csv |

## Open

The last sign-off run passed, so `signoff/pending` holds only the project's own open item.

- Size: 88,296 placed cells against the planned 32,000 (own check cell_count, listed as own:cell_count). The engine count stays at two, since one engine cannot meet the frame time.
- The extra DRC rule decks are left out of the sign-off run, as at a release. On the layout of record four of the six ran clean, and the extra front-end rules and the latch-up rules (LU.c, LU.c1) had not finished at the command's 180-minute time-out, so they stay unchecked (runs/drc-extra.rst).
- Setup margin at the slow corner is 44 ps and hold margin at the fast corner 22 ps, both on the sign-off extraction.
- CI takes 36 minutes against an aim of 20; synthesis and placement of the full design take about 25 of them.
- Five surviving mutants, each with its reason in doc/verification.rst.
- A stricter reading of the kit's antenna deck, with a diode counted at a layer only once the net reaches it, finds one gate at a cumulative ratio of 200.5 against 200 from Metal1 to Metal4 (u_core/u_engine0/fanout7796, before its diode joins on Metal5). The kit's deck and sign-off's antenna check pass it (runs/antenna-strict.rst).
- The LEF abstract gives each pin's antenna gate and diffusion areas but not the block's metal on the port nets (doc/integration.rst).
