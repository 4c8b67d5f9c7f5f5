skara-ttcm verification
=======================

The Python model in ``model/`` is the reference. It implements the specification with exact integers, models the extrinsic banks word by word with their masked writes in the hardware's order, and checks every number format at every step. It generates every vector file in ``tests/cases/`` from fixed seeds, and ``model/gen_vectors.py --check`` fails when a committed file differs from what it would write now.

The top-level testbench ``tb/skara_ttcm_tb.sv`` was written from the specification and the interface description, not from the RTL. It drives the ports only, programs the ring before each frame, compares every output byte with the model's, and checks the protocol rules of the interface in every cycle (out_valid and out_data held while stalled, in_ready after resets, ring_out against its own copy of the chain). Every run has a watchdog and ends with BENCH PASS or BENCH FAIL.

Model tests
-----------

``python3 model/test_model.py`` runs 27 tests in about eight seconds and prints the count of passed and failed tests. They cover the code, the point tables and their partition distances, the permutation and its validity rule, the clamp table and its slot-turnover formula, noiseless frames of both modes at one and three iterations, the byte packing, the vector files, and these review cases:

.. list-table::
   :header-rows: 1

   * - case
     - test
   * - R6
     - 16QAM even symbol sent at (-8, -8) and received at (-16, 10): a choice over the four points of u gives c = 1, the decoder gives c = 0
   * - R11
     - all-zero path with saturated channel metrics and extreme a-priori values: no format range is broken
   * - R17
     - one wrong u changes no other symbol's uncoded bit, where the plan's re-encoding output unit changes more than ten
   * - R18
     - La(1) = -64 with channel metrics 60 and 30: the branch metric stays in 0 to 255 and the extrinsic keeps its sign
   * - R20
     - N = 160 fits four iterations in the slot turnover and N = 128 does not
   * - R21
     - the in_ready-low time after a step from 1,024 to 768 and to 512 symbols, and no wait beyond the input buffer at a steady N
   * - R22
     - each decoder's LAST-A register is written before it is read, and one register shared by both decoders changes the decoded bytes

Each test was seen to fail once on a deliberately broken copy of the model.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - vectors
     - checks
   * - test=workload
     - four 8PSK frames, N = 1,024, four iterations
     - bit-exact; FIGURE frame_cycles, the largest interval between two frame ends with the output always ready, at most 8,600
   * - test=sustained
     - eight frames of N = 1,024 at four iterations, 8PSK and 16QAM alternating, with residual errors
     - acceptance at the signed-off configuration: bit-exact back to back in two passes under random output backpressure and input gaps; each frame end later than in an unstalled pass of the same frames by at most the stalled output cycles and input gap cycles counted up to it
   * - test=stall, seeds 1 and 2
     - 16QAM frames of 128 to 512 symbols, three and four iterations run, with residual errors
     - the check of test=sustained in one stalled pass, with ring updates between frames of different N
   * - test=linkrate
     - six frames each of N = 64, 128 and 160, 8PSK and 16QAM alternating, four iterations configured and three, three and four run, sent twice
     - R20: bit-exact at exactly 12 Msym/s; the source queue never above four symbols; over the last four frames of each N the frame ends on average at most 8 cycles beyond the link period. Then the same frames at 12 Msym/s under random output backpressure: the source queue never above 4 + ceil(S x 12 / 117.5) symbols, in_ready never low for longer than in the first pass plus S cycles, and the source held beyond four symbols at least once
   * - test=stepdown
     - 8PSK, N = 1,024 and then three frames of N = 768, four iterations
     - R21: bit-exact at exactly 12 Msym/s; in_ready low for no longer than the interface's bound plus the input buffer's four places at the link rate; from the third frame on, frame ends within 8 cycles of the link period apart
   * - test=reconfig
     - six frames whose mode, N, iterations and coefficients all differ, two to four iterations run
     - R2 and R16: ring updates with up to four frames in flight; R22 at two and three iterations
   * - test=longshort
     - a 1,024-symbol frame at four iterations, then five 64-symbol frames at three, sent twice
     - R3: the second half-iteration of a following frame never starts before the decision copy ends; the length field 0, written for every other short frame, reads as 1. R4 and R16 in the second pass: out_ready held low until a short frame has been received behind the long frame's output
   * - test=qam
     - three 16QAM frames, N = 512, four iterations run
     - R6 and R17 on the hardware
   * - test=reset
     - frames of 128 and 256 symbols at three iterations
     - R7 and R19: core reset alone after an even number of updates, during a decision copy, with the output held and at random; ring reset alone; ring reset during a transfer; an input transfer in the first cycle after each; R22 at three iterations; the same frame sent alone four times after idle periods of alternating parity with the same latency each time; eight core resets with a transfer waiting at the release, at every position of the input buffer's pointers, with in_ready rising six cycles after each release
   * - test=ring
     - malformed frames, then a good frame
     - R8: shifts from the first ring_clk edge after ring_rst_n rises, read back through ring_out; R9: in_start on consecutive symbols and bursts of short frames, then the dropped-frame count read back
   * - test=invalid
     - N = 96 with f2 = 2, then a valid frame, three iterations run
     - R15: byte count of the invalid frame, no hang, the next frame bit-exact

Every run checks the latency of each frame's first byte against the one-engine schedule: no sooner than 2 I (N + 28) + N/2 cycles after its last symbol, within 40 cycles of that when the engine was free, and behind another frame no sooner than that frame's decoding and decision copy allow. A taken symbol must also find its slot free of a frame waiting for or in decoding, and its word read by the output unit.

The source of linkrate and stepdown makes symbol k due at cycle floor(k x 117.5 / 12) from the start of the run, which keeps the fraction instead of rounding the period, and its queue drives in_valid. The queue is counted after each clock edge as the symbols due but not yet taken, so a symbol taken on its own cycle never counts. Frames follow each other with no gap, and the ring is loaded ahead of each change of N, so that no configuration ever holds the source back. The bound on the queue is the interface's four symbols at a steady N. The frame ends move by a few cycles because the output retries a read behind each input write to its I/Q macro, which happens at N = 160 where the frame after next waits for its slot, and the 8-cycle margin covers that. The stepdown bound uses the release delay of 14 cycles that the specification gives from a probe of the RTL; the ports do not show it, so the bench takes that value and does not measure it.

The sign-off takes at most twelve bench runs. test=sustained therefore makes its two stalled passes in one run, each drawing its stalls and gaps from a seed of its own (1,001 and 2,001 for seed 1), and test=longshort makes its plain and held passes in one run. The two stall runs stay apart, since mutant 9 of the draw (start_config_q of the input unit loaded with every symbol) is caught only by the timing of seed 2. The sign-off's power figure takes its activity from test=workload, the run that measures the frame time, and none of the runs above changes it.

The unstalled reference of test=sustained and test=stall is measured in the same simulation. Each run sends its file first with the output always ready and no input gaps, and then again under backpressure and gaps, and compares the frame ends of each stalled pass, counted from the pass start, with those of the first pass. The reference is then taken from the design under test, on the RTL and on both netlists alike, at the run's own ring timing, and no figure has to be kept beside the bench and renewed with every change of the RTL or the vectors. The model gives the schedule only to within the few cycles of frame start and output, which is too coarse for a bound of one cycle a stall. The cost is the reference pass, about 70,000 of the 212,799 cycles of test=sustained.

In test=sustained the symbols are offered as fast as in_ready allows, so the engine sets the frame period and the input runs ahead of it. In the reference pass the frame ends are 8,416 cycles apart in both modes, except that frame 6 ends 7,396 cycles after frame 5, because its output is the first that no later input slows down by taking its I/Q macros. A stall then moves a frame end only when it falls among that frame's last bytes, and the check keeps several hundred cycles of slack.

In the backpressure pass of test=linkrate, S counts in every cycle the stalled output cycles of the last frame time at the link rate, N x 117.5 / 12 cycles, as the interface description's Output backpressure section defines it. The output unit reads far ahead of a source at 12 Msym/s (interface description, Output backpressure), so the short stalls of the stall runs never hold the source back. Every frame's first byte therefore starts a burst of 200 to 400 stalled cycles, later bursts of 20 to 300 cycles start with a chance of 1% in each cycle in which a byte is offered, and single stalls come in 15% of cycles.

The short64 run of the two-engine design offered its 64-symbol frames as fast as in_ready allowed and measured the interval between frame ends, which is decode time only. It could not see the slot turnover of R20, and linkrate replaces it. The clean run of two noiseless frames went with its vector file, and the model tests keep noiseless frames.

R5 is an assertion in the memory interface, active in every run, that no I/Q macro gets more than one access in a cycle, and R23 another, that no port-B write reaches an extrinsic word that the decision copy has not yet read. R19 has two assertions: the core side checks that the transfer register holds while the core's synchronized request is high, and the ring side checks the same of the held dropped-frame count. A zero-delay simulation captures a clean value even from a register that changes under the capture, so these assertions are what shows the fault. The reset run's sweep of ring resets after an update made the first one fire on a copy of the design whose transfer register was reset by ring_rst_n. No bench run resets the core during a count transfer, so the second assertion was seen to fire only in a unit-level simulation of ttcm_ring with the held count changed under the request.

Each check that is new in the one-engine bench was seen to fail on a scratch copy of the bench: the workload limit at 8,415 cycles, the stepdown bound one cycle below the measured in_ready-low time, the queue bound and the period margins set just below what was measured, the queue bound again on a source 4% faster than the link (seven symbols queued at N = 160), and both linkrate checks with their own bounds on a source at 14.1 Msym/s, where the engine falls behind at N = 64 and 160.

Each check of test=sustained and of the backpressure pass was seen to fail once on a scratch copy of the bench outside the repository, with the sustained passes still drawn from one random stream, before each pass was given a seed of its own. With each frame's allowance one cycle below the measured end of the frame of least slack, test=sustained failed with "frame 0 ends 12181 cycles into stalled pass 1, allowed 12180", and pass 2 with "frame 0 ends 12153 cycles into stalled pass 2, allowed 12152". With the queue and in_ready bounds of each N one below the least margin measured, test=linkrate failed with "N 64: 6 symbols queued at cycle 25258 with 341 stalled output cycles in the last frame time, bound 5" and five more findings, one for each bound and N. Without the first-byte bursts it failed with "the backpressure never held the source beyond the input buffer's 4 symbols". A copy that takes a byte whenever out_valid is high, ignoring out_ready, failed both runs on mismatches, the first "mismatch frame 8 (file frame 0) byte 6: expected 1e, got d6" in test=sustained. A copy whose second longshort pass leaves the output ready failed with "the third frame finished its input over unread words of the first frame".

Results
-------

The figures below come from ``signoff run signoff/skara_ttcm.toml --only lock,design,bench,coverage,mutants`` on the RTL of 3719c0f, with the bench and vectors that this section describes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - twelve runs pass, 2.0 s of Verilator time (32 s with the build); test=sustained runs 212,799 cycles in 0.8 s
   * - frame_cycles
     - 8,416 (limit 8,600)
   * - sustained bound
     - least slack 806 cycles (pass 1) and 851 (pass 2), both at frame 0. The passes take 70,269 and 70,412 cycles against 69,904 for the reference, with 2,813 and 3,005 stalled output cycles and 2,161 and 2,322 input gap cycles
   * - stepdown, 1,024 to 768 symbols
     - in_ready low for 1,381 cycles against a bound of 1,462 (the interface's 1,422 plus 39.2); at most 141 symbols queued; the fourth frame ends 7,520 cycles after the third, the link period
   * - stall bound
     - least slack 159 cycles (seed 1) and 281 (seed 2)
   * - coverage
     - 99.4% of lines and 99.0% of branches
   * - mutants
     - 27 of 30 and 19 of 20 control mutants caught (bars 26 and 14)

.. list-table:: Run linkrate
   :header-rows: 1

   * - N
     - iterations run
     - largest source queue (symbols)
     - longest in_ready low (cycles)
     - frame period over the last four frames (cycles)
     - link period (cycles)
   * - 64
     - 3
     - 0
     - 0
     - 626.7
     - 626.7
   * - 128
     - 3
     - 0
     - 0
     - 1,253.3
     - 1,253.3
   * - 160
     - 4
     - 0
     - 1
     - 1,563.0
     - 1,566.7

In the backpressure pass of the same run, S is the number of stalled output cycles in the last frame time. The bound at the deepest queue is the one in force in that cycle.

.. list-table:: Run linkrate under output backpressure
   :header-rows: 1

   * - N
     - largest source queue (symbols)
     - bound there (S)
     - least queue margin (symbols)
     - longest in_ready low (cycles)
     - least in_ready margin (cycles)
     - largest S
   * - 64
     - 21
     - 61 (550)
     - 33
     - 212
     - 280
     - 551
   * - 128
     - 2
     - 60 (545)
     - 57
     - 28
     - 513
     - 744
   * - 160
     - 12
     - 40 (344)
     - 27
     - 123
     - 0
     - 840

The in_ready margin of 0 at N = 160 is the one-cycle low time of the first pass, met again with no stall in the window. The queue bound is loose by the output unit's read-ahead and the turnover's spare cycles, as the interface description says.

Surviving mutants
~~~~~~~~~~~~~~~~~

The survivors below are those of the one-engine draw (the default seed). The first run of that draw left two more, both now caught by the reset run: next_slot_q of the output unit toggling in every cycle without a start, which delays some frames' first byte by one cycle and fails the check on frames sent alone, and buffer_write_q of the input unit without reset, which keeps the write pointer through a core reset, so that stray entries delay in_ready by one cycle when the pointer stood at seven and a transfer was waiting.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason it survives
     - basis
   * - ttcm_copy: written_last_q with its reset held inactive
     - the core reset comes through the reset synchronizer, so it is low across at least two clk edges, and at the first the register loads the last-read flag, which the reset holds at 0. Only a reset that no clock edge sees could leave it set, and that happens only with test_mode at 1, where the reset comes from the port
     - proof: miter of ttcm_copy against the mutant, reset asserted at the start and seen at clock edges, all outputs equal, BMC to 40 cycles and unbounded (abc pdr), passed. The same miter fails two cycles from reset if only the reset assignment is removed, so that the register keeps its power-up value
   * - ttcm_forward: metric_q with its reset held inactive
     - the forward metric is loaded with the frame-start metric at the first step of every frame and is read only after that load, so its value from before the first load is never used
     - proof: property on ttcm_core that no forward step, window write or last-window capture reads the forward metric between a reset and the next forward load, unbounded (abc pdr), passed. A unit miter shows that the mutant's register equals the original's once that load has been made (k-induction), passed. A cover reaches the first forward step 10 cycles from reset
   * - ttcm_backward: metric_q updated in every cycle (load stuck at 1 in 'load | enable')
     - the backward steps of a half-iteration follow each other without a gap, and each run of them starts with a load: every ascending window loads its initial metric, and a descending half-iteration loads at the frame end and continues from window to window. An update in a cycle without a step is therefore overwritten by a load before the metric is read
     - proof: property on ttcm_core that after a cycle with neither load nor step, no backward step, metric copy or spare-bit capture reads the metric before the next load, unbounded (abc pdr), passed, with a unit miter against the mutant (k-induction), passed. A cover reaches a load after such a cycle 26 cycles from reset, and a descending window start is reached 226 cycles from reset
   * - ttcm_ring: count_q loaded whenever the capture strobe is low
     - the ring domain then follows the held count copy in every cycle, which is stable whenever it can be read, so the count read over the ring is the same value, about two ring_clk cycles earlier. The hazard this opens (a capture while the held copy changes) cannot be seen in zero-delay simulation, and the interface sets no earliest time at which a new count may appear, so the bench cannot catch it
     - caught by a proof: property on ttcm_ring that count_q changes only at a ring_clk edge at which the synchronized count request is high and not yet acknowledged, and then to the held count (the count handshake of the specification's Configuration ring section), unbounded (abc pdr), passed on the RTL and failed on the mutant one cycle after reset

The proofs are in formal/ and run with ``make proofs``, which CI runs: 13 SymbiYosys tasks in under a minute, each held to its expected result (a time-out, an error or a missing status fails). formal/generate.py writes the instrumented and mutated copies of the RTL into the build folder as exact text edits, and fails if an edit does not match once. The mutants are built as the mutation run builds them, with the asynchronous reset pin of the register held inactive. The core properties use a flag beside each metric register, set where the mutant's register can differ from the original's and cleared by a load, and an assertion at every read of the register. Breaking a flag (never cleared, or never set) made the core properties fail at steps 17 and 30. The assumptions are these:

* every proof starts with its reset asserted, and asynchronous resets are seen at clock edges, which the reset synchronizers guarantee with test_mode at 0
* the clock gates are modelled as open, because the registers behind them (window and stack contents) are outside the assertions' cone
* the inputs of ttcm_core are free, which admits more than the input and output units can produce
* the core side of the ring's count transfer is a four-phase handshake whose held count changes only where the request rises, so a core reset during a count transfer is left out (with it, the ring's own held-count assertion fails, and no bench run resets the core during a count transfer)

The mutation run of the sign-off still lists mutant 22 as a survivor, since it judges the bench alone.

Netlist and layout checks
-------------------------

Sign-off (``signoff run``) judges the final netlist and layout: gate-level simulation of every bench run, equivalence with the synthesis netlist and the RTL, crossings, timing in both modes at three corners, power, static IR drop, routing, antennas, DRC and LVS. The project's own scripts cover what it does not, and ``make signoff`` runs them on the final database after the sign-off run.

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - seen to fail on
   * - ``scripts/scan_shift.py``
     - shifts a pattern through each of the nine chains of the netlist in Icarus, with scan_en and test_mode at 1, and compares what comes out of every scan_out
     - a netlist with one chain cut
   * - ``scripts/reset_sim.py``
     - four-state simulation of the netlist in Icarus from an all-X start; after both resets no control output (in_ready, out_valid, ring_out and the scan outputs) may be X
     - a netlist with one control flop's reset removed
   * - ``scripts/final_checks.tcl``
     - clk skew as the spread of the clock arrivals at every register and bank clock pin, one corner per session on the sign-off extraction (limit 0.6 ns at slow and fast); utilization; pin sides (in\_ north, out\_ south, the rest west); placed cells against the planned 47,400 (at most 5% above)
     - no SPEF, a SPEF cut to half its nets, one clock net's RC scaled by 200, an in\_ pin moved west, a database without standard cells, a block over its planned count (the two-engine block's 88,296 cells failed it in runs signoff-clearance and signoff-clean)
   * - ``scripts/em_check.py``
     - current density of every VDD and VSS segment and via of the sign-off IR run against the technology LEF's DCCURRENTDENSITY, with widths and cut counts from the final database
     - a segment over its limit, a doctored via limit, an unknown layer, an unparsed line, a missing file
   * - ``scripts/views_check.py``
     - the hand-off views (``make views``): LEF, netlist and each Liberty model name the same 54 signal ports with the same directions and the supplies, every output has a clock-to-output arc, every synchronous input a setup and a hold arc, each reset a recovery arc, every LEF signal pin its antenna gate or diffusion area and its metal area on each layer of its net, its port layer among them, and every clock-to-output and clock tree arc is shorter at the fast corner than at the typical one and shorter there than at the slow one
     - missing files, a LEF without antenna areas, a LEF without in_valid, a LEF without its ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA lines, a fast model replaced by the slow one (24 findings), a fast model written with the slow corner loaded too (20 findings)
   * - ``scripts/lef_antenna.py``
     - adds each port's antenna gate and diffusion areas and its net's metal and cut area per layer to the LEF abstract, and leaves it unchanged on any unknown cell pin, unmatched port, port without metal or unparsed line
     - a port-pin list naming a cell that the cell LEF does not hold, a metal list without one port, an unparsed line
   * - ``scripts/topmetal2_check.py``
     - no shape of the final GDS, macros included, on TopVia2 or TopMetal2, which belong to the chip; stands in for the kit's TopMetal2 density rule, which the sign-off applies to the block (runs/fill.rst)
     - the final GDS with one TopMetal2 box added

An own check that cannot run fails. ``make signoff`` counts an own check as open only where ``signoff/pending`` lists its item.

Not covered
-----------

Saturation of the dropped-frame count at 65,535 is tested only in the periphery unit tests, not in the bench. Link-rate input under output backpressure is run at N = 64, 128 and 160 only, on one random stream, and not after a step down, so the integration notes' rule that the stalled cycles add to the step-down time is not tested, nor are frames of 1,024 symbols at the link rate under backpressure. The frame-end check of test=sustained still passes with either term of its allowance left out (least slack 410 cycles with the input gaps alone, 66 with the stalled cycles alone, measured on the earlier single random stream), so at N = 1,024 it shows a fault on the stall path only if that fault moves a frame end by more than those margins. The release delay cannot be seen at the ports, so the bench takes the specification's value and does not measure it. No bench run resets the core while the dropped-frame count crosses to the ring domain. Scan shift and test mode are not exercised by the bench. The four-state behaviour after reset is left to the four-state simulation of the netlist.
