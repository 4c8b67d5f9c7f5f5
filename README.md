# skara-ttcm

skara-ttcm is the symbol-based turbo trellis-coded modulation decoder of a microwave backhaul modem, hardened as one flat macro in IHP SG13G2 at 117.5 MHz. One max-log-MAP engine decodes a frame of up to 1,024 symbols (8PSK, or 16QAM with an uncoded bit) over N/16 windows, one trellis step a cycle, with six SRAM macros holding the received symbols and the extrinsic values. Soft symbols enter on the north edge and decoded bytes leave on the south edge; a register ring on its own clock sets the mode, frame length, iterations and interleaver coefficients.

![routed layout](doc/figures/routed.png)

The picture is the routed block of run signoff-metal5, Metal2 to TopMetal1: the four I/Q banks along the north edge and the two extrinsic banks along the south edge, each row around the core's centre line with an opening for the symbol and byte pins, and TopMetal1 supply straps running north to south.

The design passes its sign-off. `make signoff SIGNOFF_ARGS=--record` on a fresh clone of d0f887f placed beside the locked limits, with an empty build folder (run signoff-metal5, 56 minutes), rebuilt the layout from the committed files, ended in SIGNOFF PASS (29 checks passed, lock among them; frozen, rebuilt, levels, faults and record had nothing to judge), passed every own check and wrote the hand-off views. A second clean run on 9cc08ba (run signoff-confirm) ended on the same final database with the same verdict. The extra DRC rule decks are left out of it, as the sign-off configuration does in a design of over 10,000 cells, and ran clean in a probe on the same layout. The figures are in `runs/signoff.csv`; what is open is listed under Open.

## Targets

Figures come from run signoff-metal5 (runs/signoff-metal5.rst) unless the row names another run. The bench figures are of the RTL of 3719c0f, the layout's of the flow of d0f887f.

| target | specification | measured | run | status |
|---|---|---|---|---|
| frame time, 1,024 symbols, four iterations | at most 8,600 cycles | 8,416 cycles | bench workload, signoff-metal5 | met |
| link rate, 12 Msym/s (R20) | source never waits beyond the input buffer's four symbols at N = 64, 128 and 160 | no symbol ever queued; frame periods 626.7, 1,253.3 and 1,563.0 cycles against link periods of 626.7, 1,253.3 and 1,566.7 | bench linkrate, signoff-metal5 | met |
| step down in N (R21) | in_ready low at most the interface's 1,422 cycles plus the input buffer, period back at the link rate from the third frame | 1,381 cycles low against 1,462; fourth frame 7,520 cycles after the third | bench stepdown, signoff-metal5 | met |
| bit-exact with the model, stall bound | every run, RTL and both netlists | 12 of 12 runs; gatesim 24 of 24 | bench, gatesim | met |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20; survivor 22 caught by a proof | mutants, make proofs | met |
| coverage | 90% lines and branches | 99.4% lines, 99.0% branches | coverage | met |
| core clock at the slow corner, 5% OCV, 255 ps | 8.51 ns | setup slack +0.257 ns (func, slow, extracted) | slack | met |
| hold at every corner | no miss | +0.066 ns fast, +0.139 typical, +0.244 slow (func and shift alike) | slack | met |
| size | the measured one-engine count, about 47,400 placed cells (specification, Size) | 47,339 placed; 39,976 at synthesis | final_checks | met |
| outline | 3:1, 52% starting utilization | core 2,556.00 x 854.28 um (2.1835 mm2), die 2,571.36 x 869.40 um (2.2355 mm2); 52.00% at the floorplan, 47.12% of the core less the banks routed | check_floorplan, final_checks | met |
| pins | symbols north, bytes south, ring, clocks and test west | 16 north, 10 south, 28 west | final_checks | met |
| scan | full scan, 8 chains on clk and 1 on ring_clk | 5,620 flops; all nine chains shift in the final netlist | scan_shift.py | met |
| reset | no control output unknown after reset (four-state) | none unknown in the final netlist | reset_sim.py | met |
| clock skew in the core domain | at most 0.6 ns at every corner | 0.512 ns slow, 0.180 ns fast | final_checks | met |
| fanout, slew, capacitance | Liberty limits, both modes, three corners | no pin over a limit (19 of 19 items) | electrical | met |
| power, static IR drop | 3% per rail | 72.76 mW from the workload at the typical corner; 0.21% on VDD, 0.39% on VSS | power, ir | met |
| electromigration | LEF DC current limits | 33.4% of the limit at worst, a VDD Metal1 rail | em_check.py | met |
| layers | signals Metal2 to TopMetal1, TopMetal2 free | as specified | routing | met |
| routing, antennas | clean | 0 router violations, 0 antenna violations | routing, antenna | met |
| DRC, LVS | clean | DRC clean (main rules), LVS clean; extra decks clean in a probe (drc-extra-metal5) | drc, lvs | met (density not checked) |
| hand-off views | GDS, LEF abstract, netlist, constraints, Liberty at both corners | all written, SPEF and a typical model too; ports and arcs agree | make views, views_check.py | met |
| CI | about 20 minutes | 7.2 minutes on 15 cores (.ci/run on a fresh clone of 8af696c with an empty HOME, proofs included) | .ci/run | met |
| sign-off | SIGNOFF PASS from a clean checkout beside the locked limits | SIGNOFF PASS, 29 checks | signoff-metal5 | met |

The engine count is one: two engines placed 88,296 cells against the estimate of 32,000 (runs/signoff-clean.rst), and one engine places 47,339. The planned size is corrected to the measured count, and the specification's Size section gives the breakdown by unit. The two-engine runs stay in runs/ as history.

## RTL freeze

The RTL is frozen at 3719c0f, the last commit that changed `rtl/`, and the first full pass of the one-engine block through every stage ran on it (run signoff-first-pass). No report of the routed block called for an RTL change. From here an RTL change needs a reason from a report, a review or a failing test. The outline at freeze is a core of 2,556.00 x 854.28 um (2.1835 mm2) in a die of 2,571.36 x 869.40 um (2.2355 mm2).

## Using it

The test command, which `.ci/run` calls:

    make ci

It runs, counting its steps, the model's tests, checks that the committed vectors are current, runs the proofs in formal/ (`make proofs`, under a minute), runs `signoff run signoff/skara_ttcm.toml --only lock,design,bench,coverage,mutants`, then synthesis, floorplan and global placement, the constraint and floorplan checks on the globally placed database, and `signoff run --early` on it. It takes about 7 minutes on 15 cores (430 s for `.ci/run` on a fresh clone of 8af696c with an empty HOME). The sign-off groups of the bench, coverage and mutants take under two minutes of it.

The full sign-off:

    make signoff

It builds the layout from the committed files (synthesis, floorplan, placement, clock tree, global and detailed route, the ECO on the routed block against the sign-off extraction, fill and GDS), runs `signoff run signoff/skara_ttcm.toml` (every group, both modes, three corners, extracted parasitics), then the project's own checks on the final database: scan shift through every chain, the four-state reset simulation, skew, utilization, pin sides, the cell count and the supply current density. Last it writes the hand-off views into `build/views/`: GDS, LEF abstract, netlist, and Liberty and SPEF at three corners, SDC for both modes (doc/integration.rst). From a clean checkout it takes about an hour on 15 cores (56 minutes in run signoff-metal5). `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

Other targets: `make proofs`, `make test-model`, `make vectors` (regenerates `tests/cases/` from `model/gen_vectors.py`), `make bench`, `make mutants`, `make synth`, `make floorplan`, `make global-place`, `make place`, `make flow-check`, `make flow-report`, `make cts`, `make cts-report`, `make grt`, `make grt-report`, `make route`, `make eco`, `make final`, `make layout-picture`, `make views` (hand-off views, doc/integration.rst), `make scan-shift`, `make reset-sim`, `make final-checks`, `make em-check`. Builds go to `build/`; a flow stage is rerun when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with read_slang, KLayout (GDS and its picture), Verilator 5, Icarus Verilog 13 (for the scan shift and reset checks), SymbiYosys with yosys-abc and Yices (proofs), Python 3 (standard library only), ImageMagick (pictures) and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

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
| scripts/ | floorplan check, scan shift, four-state reset simulation, final layout checks, current density, hand-off view antenna areas and check, the layer capacitance fit behind flow/layer_rc.tcl |
| formal/ | SymbiYosys proofs behind the surviving mutants, with the generator of their RTL copies |
| signoff/ | sign-off configuration, the specification's limits and the pending list (empty) |
| runs/ | table of runs, a record of each run that decided something, and runs/signoff.csv |

## Open

The sign-off run passed and every own check passed, so `signoff/pending` is empty. What is not covered or not run:

- The extra DRC rule decks are left out of the sign-off run (decks.extra_rules is false in a design of over 10,000 cells), since they add over an hour. A probe with them on the layout of run layer-rc, which has the final database of run signoff-metal5, passed with every deck finished and no marker (runs/drc-extra.rst). No deck checked metal density.
- Antennas beyond sign-off's check: a stricter copy of the kit's antenna deck, in which a diode counts at a layer only once the net reaches it, found no marker on the GDS of run signoff-one-engine nor on that of run signoff-metal5 (runs/antenna-strict.rst); it is a probe, not part of `make signoff`.
- Four mutants survive the bench (5, 18, 22 and 98 of the draw). Proofs in formal/, which `make proofs` and CI run, show that 5, 18 and 98 cannot change what the block does from reset, and catch 22 with the count handshake's crossing rule, which the bench cannot see in zero-delay simulation. doc/verification.rst gives each reason and the proofs' assumptions (clock gates modelled open, inputs of the core left free, no core reset during a count transfer).
- The link-rate runs keep the output always ready, so link-rate input under output backpressure is not tested; the release delay is taken from a probe of the RTL, not measured at the ports; scan shift and test mode are not exercised by the bench (doc/verification.rst, Not covered).
- The flow's parasitic estimates: the platform's Metal5 capacitance was less than half of the sign-off extraction's, so run signoff-one-engine routed to -0.526 ns of setup after -0.037 ns at global route and only the ECO closed it. flow/layer_rc.tcl now takes Metal5 from a fit to the extraction (scripts/layer_rc_fit.py, runs/layer-rc.rst): the global route reads -0.002 ns and the routed block +0.160 ns before the ECO. Metal2 to Metal4 keep the platform's values (within 16% of the fit), the fit leaves a mean error of 1.3 fF a net, and the routed block still starts the ECO at -0.077 ns of hold, which the ECO repairs.
- Repeatability: runs layer-rc, signoff-metal5 and signoff-confirm ended on the same final database, but once before, detailed placement mirrored 15,393 cells in one run and 15,394 in another of the same inputs (runs/signoff-one-engine.rst); the cause was not found, so two clean runs can end on slightly different layouts.
- The LEF abstract gives each pin's antenna gate and diffusion areas but not the block's metal on the port nets (doc/integration.rst).
