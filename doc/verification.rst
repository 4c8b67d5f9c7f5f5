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
     - acceptance at the signed-off configuration: bit-exact back to back in two passes under random output backpressure and input gaps; each frame end later than in an unstalled pass of the same frames by at most the stalled output cycles and input gap cycles counted up to it, with one frame in each pass that ends later than either term alone allows. Then the same frames at exactly 12 Msym/s under random output backpressure: the source queue never above 4 + ceil(S x 12 / 117.5) symbols, in_ready never low for longer than S cycles, and the source held beyond four symbols at least once
   * - test=stall, seeds 1 and 2
     - 16QAM frames of 128 to 512 symbols, three and four iterations run, with residual errors
     - the check of test=sustained in one stalled pass, with ring updates between frames of different N
   * - test=linkrate
     - six frames each of N = 64, 128 and 160, 8PSK and 16QAM alternating, four iterations configured and three, three and four run, sent twice
     - R20: bit-exact at exactly 12 Msym/s; the source queue never above four symbols; over the last four frames of each N the frame ends on average at most 8 cycles beyond the link period. Then the same frames at 12 Msym/s under random output backpressure: the source queue never above 4 + ceil(S x 12 / 117.5) symbols, in_ready never low for longer than in the first pass plus S cycles, the source held beyond four symbols at least once, and every frame's bytes out within one frame time
   * - test=stepdown
     - three step downs from N = 1,024 at four iterations: to three frames of 768 in 8PSK, to three frames of 512 in 16QAM and to 32 frames of 64 in 8PSK, the short frames of the last two taken in turn from two in the file
     - R21: bit-exact at exactly 12 Msym/s. Each step is sent twice, the second time under random output backpressure, and the step to 768 symbols a third time behind a 16QAM frame of 1,024 symbols whose output stalls. From the first short frame on, in_ready low for no longer than the step's own step-down time T plus the stalled output cycles S counted so far, and the source queue never above the integration notes' bound with S added to T, ceil((T + S) x 12 / 117.5) symbols, or ceil((T + S + N_A + 3 N_B) x 12 / 117.5) - N_B at the step to 64 symbols. With the output always ready, the queue never above the integration notes' symbols to hold, and T rounded up equal to the interface description's figure. At the step to 768 symbols the frame ends from the third frame on come within 8 cycles of the link period apart. Under backpressure, in_ready is held low and the source held beyond the bounds without the stalled cycles under test at least once, and behind the stalled frame the long frame's first byte comes later than a free engine and output allow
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
     - R7 and R19: core reset alone after an even number of updates, during a decision copy, with the output held and at random; ring reset alone; ring reset during a transfer; an input transfer in the first cycle after each; R22 at three iterations; the same frame sent alone four times after idle periods of alternating parity with the same latency each time; eight core resets with a transfer waiting at the release, at every position of the input buffer's pointers, with in_ready rising six cycles after each release; a ring write while the core is held in reset, three times in operation and once after a ring reset, with the next frame sent from the first in_ready cycle, which must use it
   * - test=ring
     - malformed frames, then a good frame
     - R8: shifts from the first ring_clk edge after ring_rst_n rises, read back through ring_out; R9: in_start on consecutive symbols and bursts of short frames, then the dropped-frame count read back; 96 core resets of one to four cycles at 2 to 25 cycles after a dropped frame, so that some meet its count transfer, each followed by a read of the count, which must be 0
   * - test=invalid
     - N = 96 with f2 = 2, then a valid frame, three iterations run
     - R15: byte count of the invalid frame, no hang, the next frame bit-exact

Every run checks the latency of each frame's first byte against the one-engine schedule: no sooner than 2 I (N + 28) + N/2 cycles after its last symbol, within 40 cycles of that when the engine was free, and behind another frame no sooner than that frame's decoding and decision copy allow. A taken symbol must also find its slot free of a frame waiting for or in decoding, and its word read by the output unit.

Both checks infer the decoding and the read position of a frame from its first byte. The output unit reads on into the next frame while the last bytes of a frame wait under a stall, so a first byte that comes within 64 cycles of the previous frame's last byte may have waited for that output. Such a first byte is used neither for its own frame's slot nor for the decoding of the frame after it. Without this exception the step from 1,024 to 64 symbols under backpressure failed on the seeds that put a burst on the last bytes of a frame while a backlog of short frames waited, for example "frame 76 offered its first byte at cycle 232341, sooner than cycle 232347 after frame 75" with seed 5. The exception changes no margin of the other eleven runs. test=stepdown has 5 such first bytes, and linkrate, longshort, reconfig and each stall run one or two.

The source of linkrate and stepdown makes symbol k due at cycle floor(k x 117.5 / 12) from the start of the run, which keeps the fraction instead of rounding the period, and its queue drives in_valid. The queue is counted after each clock edge as the symbols due but not yet taken, so a symbol taken on its own cycle never counts. Frames follow each other with no gap, and the ring is loaded ahead of each change of N, so that no configuration ever holds the source back. The bound on the queue is the interface's four symbols at a steady N. The frame ends move by a few cycles because the output retries a read behind each input write to its I/Q macro, which happens at N = 160 where the frame after next waits for its slot, and the 8-cycle margin covers that. The step-down time T uses the release delay of 14 cycles that the specification gives from a probe of the RTL. The ports do not show it, so the bench takes that value and does not measure it. From 1,024 symbols at four iterations T is 1,422 cycles to 768 symbols, 3,928.7 to 512 and 8,315.3 to 64, in which 146, 402 and 850 symbols arrive at the link rate, the figures of the integration notes. The interface description gives T rounded up, 1,422, 3,929 and 8,316 cycles.

The sign-off takes at most twelve bench runs. test=sustained therefore makes its two stalled passes and its link-rate pass in one run, each drawing its stalls and gaps from a seed of its own (1,001, 2,001 and 3,001 for seed 1), test=stepdown makes all seven of its passes in one run, and test=longshort its plain and held passes. The two stall runs stay apart, since mutant 9 of the draw (start_config_q of the input unit loaded with every symbol) is caught only by the timing of seed 2. The sign-off's power figure takes its activity from test=workload, the run that measures the frame time, and none of the runs above changes it.

The unstalled reference of test=sustained and test=stall is measured in the same simulation. Each run sends its file first with the output always ready and no input gaps, and then again under backpressure and gaps, and compares the frame ends of each stalled pass, counted from the pass start, with those of the first pass. The reference is then taken from the design under test, on the RTL and on both netlists alike, at the run's own ring timing, and no figure has to be kept beside the bench and renewed with every change of the RTL or the vectors. The model gives the schedule only to within the few cycles of frame start and output, which is too coarse for a bound of one cycle a stall. The cost is the reference pass, about 70,000 of the 306,487 cycles of test=sustained.

In test=sustained the symbols are offered as fast as in_ready allows, so the engine sets the frame period and the input runs ahead of it. In the reference pass the frame ends are 8,416 cycles apart in both modes, except that frame 6 ends 7,396 cycles after frame 5, because its output is the first that no later input slows down by taking its I/Q macros. A gap in the input of frame 0 moves every frame end by one cycle, because frame 0 is decoded from its last symbol on, while the input of the later frames runs thousands of cycles ahead of the engine. A stall moves a frame end only once the output unit's byte queue is full, so a single stall moves nothing and a burst moves the end by its length less the cycles that the queue takes to fill. The allowance of a frame also counts the stalls and gaps of the frames before it, which do not move its end.

Each stalled pass therefore has one frame k whose end the stalls and gaps move in full: frame 0 (8PSK) in pass 1 and frame 1 (16QAM) in pass 2. The outputs of frames 0 to k stall only in one burst of 200 to 600 cycles, which starts at a random byte of frame k at least 16 bytes from either end, and frames 1 to k + 2, whose input comes before frame k ends, are sent without gaps. The other frames keep the random stalls and gaps of test=stall. Frame k then ends later by all the gaps of frame 0 and by the burst less what the byte queue absorbs, which is its slack: 34 cycles in 8PSK and 22 in 16QAM. Left out, either term of the allowance is 190 cycles or more short of frame k's end. Each pass checks this of its own stimulus and fails when every frame ends within either term alone. Frame 0 of pass 2 has no stalls, and its end moves by exactly its 278 gap cycles, with no slack.

In the backpressure pass of test=linkrate, S counts in every cycle the stalled output cycles of the last frame time at the link rate, N x 117.5 / 12 cycles, as the interface description's Output backpressure section defines it. The output unit reads far ahead of a source at 12 Msym/s (interface description, Output backpressure), so the short stalls of the stall runs never hold the source back. Every frame's first byte therefore starts a burst of 200 to 400 stalled cycles, later bursts of 20 to 300 cycles start with a chance of 1% in each cycle in which a byte is offered, and single stalls come in 15% of cycles. The bounds hold only while every frame's bytes, stalls included, leave within one frame time, and the pass fails when a frame's last byte comes later than that after its first.

The link-rate pass of test=sustained applies the same bounds at N = 1,024, over frame times of 10,026.7 cycles, with the margins kept apart by mode. The slot turnover at N = 1,024 (8,942 cycles) ends about 1,085 cycles before the frame two behind arrives, so with the output always ready the input buffer never fills, and the in_ready bound starts from 0. A stall then holds the source only when it outlasts those spare cycles, and every frame's first byte starts a burst of 1,400 to 1,900 cycles. The later bursts and single stalls are those of test=linkrate.

In the backpressure passes of test=stepdown, S counts the stalled output cycles of the long frame up to the cycle checked, the cycles that the integration notes add to T after a step down. The frame behind the short one waits for the long frame's slot until the output unit reads the long frame's first word, before any byte of it is offered, so no stall can lengthen that wait. It stays at 1,381, 3,888 and 8,275 cycles in both passes of the three steps. The stalls lengthen the later waits, when the output unit has stopped reading and the queued symbols wait for their words. The long frame's first byte therefore starts a burst of T rounded up to a multiple of 500 cycles, plus up to 500 cycles (1,500 to 2,000, 4,000 to 4,500 and 8,500 to 9,000 cycles), so that in_ready stays low for longer than T. At the step to 768 symbols the burst holds in_ready low for 1,961 cycles, 36 cycles less than S at its end, and the source to 319 symbols, 30 below the bound. The other frames' stalls are those of test=linkrate.

The documents give no step-down bound for stalls in the output of a frame ahead of the long one. The integration notes add only the longer frame's stalled cycles to T, and the interface description's step-down table has the output always ready. The bench takes its bound from the first rule of the interface description's Output backpressure section, that each stalled output cycle can keep in_ready low for at most one cycle longer than the times of the Input rate section. Behind a stalled frame, S therefore counts the stalled output cycles of the long frame and of the frame ahead of it from the start of the pass, and the queue bound follows from T + S as before. The frame ahead is a 16QAM frame of 1,024 symbols, and its first byte starts a burst of 11,000 to 11,500 cycles. The burst holds the short frame's input, which goes into the words that the frame ahead has not yet given up, and lasts beyond the long frame's decision copy, so that the long frame's slot is released only when the frame ahead's output ends. The pass fails unless in_ready is held low and the source held beyond the bounds with the long frame's stalled cycles alone, and unless the long frame's first byte comes later after its last symbol than a free engine and output allow (12,593 cycles, against at most 8,968).

The short64 run of the two-engine design offered its 64-symbol frames as fast as in_ready allowed and measured the interval between frame ends, which is decode time only. It could not see the slot turnover of R20, and linkrate replaces it. The clean run of two noiseless frames went with its vector file, and the model tests keep noiseless frames.

R5 is an assertion in the memory interface, active in every run, that no I/Q macro gets more than one access in a cycle, and R23 another, that no port-B write reaches an extrinsic word that the decision copy has not yet read. R19 has two assertions: the core side checks that the transfer register holds while the core's synchronized request is high, and the ring side checks the same of the held dropped-frame count. A zero-delay simulation captures a clean value even from a register that changes under the capture, so these assertions are what shows the fault. The reset run's sweep of ring resets after an update made the first one fire on a copy of the design whose transfer register was reset by ring_rst_n, and the ring run's core resets after a dropped frame made the second one fire on the design at 694a281, whose count handshake was reset with the core.

The interface description's delays of the ring crossings (the reload after a core reset, the count's way to the ring domain) are derived from the handshakes. ``make ring-timing`` runs tb/unit/ring_timing_tb.v, a unit bench of the crossings alone at 8.51 and 50 ns with no fixed phase, and prints the delays it meets; it judges nothing. On the RTL at 67030a9: in_ready six clk cycles after each of the resets of at least three ring_clk cycles, at most 20 clk cycles after shorter ones (bound 21.6), and a count change in the ring domain at most 3.17 ring_clk cycles after it when idle and 8.99 when it meets a transfer (bounds 3.17 and 9).

Each check that is new in the one-engine bench was seen to fail on a scratch copy of the bench: the workload limit at 8,415 cycles, the stepdown bound one cycle below the measured in_ready-low time, the queue bound and the period margins set just below what was measured, the queue bound again on a source 4% faster than the link (seven symbols queued at N = 160), and both linkrate checks with their own bounds on a source at 14.1 Msym/s, where the engine falls behind at N = 64 and 160.

Each check of test=sustained and of the backpressure pass of test=linkrate was seen to fail once on a scratch copy of the bench outside the repository, with the sustained passes still drawn from one random stream, before each pass was given a seed of its own. With each frame's allowance one cycle below the measured end of the frame of least slack, test=sustained failed with "frame 0 ends 12181 cycles into stalled pass 1, allowed 12180", and pass 2 with "frame 0 ends 12153 cycles into stalled pass 2, allowed 12152". With the queue and in_ready bounds of each N one below the least margin measured, test=linkrate failed with "N 64: 6 symbols queued at cycle 25258 with 341 stalled output cycles in the last frame time, bound 5" and five more findings, one for each bound and N. Without the first-byte bursts it failed with "the backpressure never held the source beyond the input buffer's 4 symbols". A copy that takes a byte whenever out_valid is high, ignoring out_ready, failed both runs on mismatches, the first "mismatch frame 8 (file frame 0) byte 6: expected 1e, got d6" in test=sustained. A copy whose second longshort pass leaves the output ready failed with "the third frame finished its input over unread words of the first frame".

The step-down bounds, the link-rate pass of test=sustained and the lone bursts of the sustained passes were each seen to fail once on a scratch copy of the bench outside the repository. The step-down rows below were recorded when test=stepdown ran the step from 1,024 to 768 symbols alone, and its messages did not yet name the pass.

.. list-table::
   :header-rows: 1

   * - change to the scratch copy
     - failure
   * - step-down in_ready bound 42 cycles lower
     - "in_ready low for 1381 cycles up to cycle 19266 after the step down with 0 stalled output cycles of the long frame, bound 1380", and the same in the backpressure pass
   * - step-down in_ready bound 1,423 cycles lower after the first stall
     - "in_ready low for 1 cycles up to cycle 60052 after the step down with 1 stalled output cycles of the long frame, bound 0"
   * - step-down queue bound 6 symbols lower before the first stall and 13 after it
     - "141 symbols queued at cycle 19264 after the step down with 0 stalled output cycles of the long frame, bound 140", and two more findings, one for each pass and bound
   * - the long frame's stalled cycles left out of S
     - "in_ready low for 1961 cycles up to cycle 62048 after the step down with 0 stalled output cycles of the long frame, bound 1422" and "319 symbols queued at cycle 62041 ..., bound 146"
   * - the long frame's first burst shortened to 200 to 700 cycles
     - "the backpressure never held in_ready low beyond the step-down time of 1422.0 cycles"
   * - sustained allowance without the input gap cycles
     - "frame 0 ends 12502 cycles into stalled pass 1, allowed 12312", and frames 0 and 1 of pass 2
   * - sustained allowance without the stalled output cycles
     - "frame 0 ends 12502 cycles into stalled pass 1, allowed 12236", and frame 1 of pass 2
   * - sustained allowance one cycle below the measured end at frame 0 of both passes and frame 1 of pass 2
     - "frame 0 ends 12502 cycles into stalled pass 1, allowed 12501", and frames 0 and 1 of pass 2
   * - random stalls on the outputs up to the lone burst
     - "stalled pass 1: every frame ends within the stalled output cycles alone (least slack 164), so the idle input cycles go unchecked", and pass 2
   * - gaps in the inputs of the frames after the first
     - "stalled pass 1: every frame ends within the idle input cycles alone (least slack 195), so the stalled output cycles go unchecked", and pass 2
   * - N = 1,024 queue bound one symbol below the least margin of each mode
     - "N 1024 8psk: 1 symbols queued at cycle 233463 with 1380 stalled output cycles in the last frame time, bound 0", and "N 1024 16qam: 17 symbols queued at cycle 263621 with 1681 stalled output cycles in the last frame time, bound 16"
   * - N = 1,024 in_ready bound one cycle below the least margin of each mode
     - "N 1024 8psk: in_ready low for 1 cycles up to cycle 233455 with 1372 stalled output cycles in the last frame time, bound 0", and "N 1024 16qam: in_ready low for 173 cycles up to cycle 263627 with 1677 stalled output cycles in the last frame time, bound 172"
   * - stalled cycles left out of the N = 1,024 window
     - four findings, the first "N 1024 8psk: 40 symbols queued at cycle 233854 with 0 stalled output cycles in the last frame time, bound 4"
   * - N = 1,024 first-byte bursts of 200 to 700 cycles
     - "the backpressure never held the source beyond the input buffer's 4 symbols"
   * - frame-time limit of the output two cycles lower
     - "bench: at N 64 a frame's bytes took 625 cycles, longer than the frame time that the bounds assume" in test=linkrate

The checks that came with the larger steps and the stalled frame ahead were each seen to fail once on a scratch copy of the bench outside the repository, with seed 1 and the vectors of the results below. The queue bound and the integration notes' figure at the step to 64 symbols first failed on the unchanged bench, against the figure that the notes gave then (Results), and the notes were corrected.

.. list-table::
   :header-rows: 1

   * - change to the scratch copy
     - failure
   * - step to 512 symbols, output always ready: in_ready bound 41 cycles lower, queue bound 6 symbols lower
     - "stepdown 16qam N 1024 to 512: in_ready low for 3888 cycles up to cycle 101305 after the step down with 0 stalled output cycles of the long frame, bound 3887" and "397 symbols queued at cycle 101303 ..., bound 396"
   * - step to 512 symbols under backpressure: the same before the first stall, in_ready bound 3,928 cycles and queue bound 11 symbols lower after it
     - the same two findings at cycles 134137 and 134135, then "in_ready low for 2 cycles up to cycle 134148 after the step down with 1 stalled output cycles of the long frame, bound 1" and "392 symbols queued at cycle 134148 ..., bound 391"
   * - step to 64 symbols, output always ready: in_ready bound 41 cycles lower
     - "stepdown 8psk N 1024 to 64: in_ready low for 8275 cycles up to cycle 169859 after the step down with 0 stalled output cycles of the long frame, bound 8274"
   * - step to 64 symbols under backpressure: in_ready bound 41 cycles and queue bound 6 symbols lower before the first stall, in_ready bound 8,316 cycles lower after it
     - "in_ready low for 8275 cycles up to cycle 207779 ..., bound 8274", "845 symbols queued at cycle 207777 ..., bound 844" and "in_ready low for 1 cycles up to cycle 207795 after the step down with 1 stalled output cycles of the long frame, bound 0"
   * - the long frame's stalled cycles left out of S at the steps to 512 and 64 symbols
     - "stepdown 16qam N 1024 to 512 under backpressure: in_ready low for 4230 cycles up to cycle 138400 after the step down with 0 stalled output cycles of the long frame, bound 3928", "814 symbols queued at cycle 138395 ..., bound 402", and "stepdown 8psk N 1024 to 64 under backpressure: in_ready low for 8501 cycles up to cycle 216331 ..., bound 8315"
   * - behind the stalled frame: in_ready bound 2,708 cycles and queue bound 279 symbols lower
     - "stepdown 8psk N 1024 to 768 behind a stalled frame: in_ready low for 1 cycles up to cycle 256646 after the step down with 1286 stalled output cycles of the long frame and the frame ahead, bound 0" and "1 symbols queued at cycle 256663 ..., bound 0"
   * - the frame ahead's stalled cycles left out of S
     - "in_ready low for 9932 cycles up to cycle 266585 after the step down with 0 stalled output cycles of the long frame and the frame ahead, bound 1422" and "1014 symbols queued at cycle 266582 ..., bound 146"
   * - integration notes' symbols to hold 6 lower at the steps to 768 and 512 symbols
     - "stepdown 8psk N 1024 to 768: 141 symbols queued, more than the 140 symbols to hold of the integration notes" and "stepdown 16qam N 1024 to 512: 397 symbols queued, more than the 396 symbols to hold of the integration notes"
   * - interface description's T one cycle higher at the step to 512 symbols
     - "bench: stepdown 16qam N 1024 to 512 gives a step-down time of 3928.7 cycles, the interface description 3930"
   * - the long frame's first burst shortened to 200 to 700 cycles at the steps to 512 and 64 symbols
     - "stepdown 16qam N 1024 to 512 under backpressure: the backpressure never held in_ready low beyond its bound without the stalled cycles", and the same at the step to 64 symbols
   * - the frame ahead's burst shortened to 1,000 to 1,500 cycles
     - "stepdown 8psk N 1024 to 768 behind a stalled frame: the backpressure never held in_ready low beyond its bound without the stalled cycles of the frame ahead", the same of the source, and "the long frame's first byte came 8951 cycles after its last symbol, so the frame ahead never held its slot"
   * - none, with the notes' first figure at the step to 64 symbols, ceil(T x 12 / 117.5) = 850
     - "stepdown 8psk N 1024 to 64: 892 symbols queued at cycle 170944 after the step down with 0 stalled output cycles of the long frame, bound 850", "892 symbols queued, more than the 850 symbols to hold of the integration notes" and "stepdown 8psk N 1024 to 64 under backpressure: 1822 symbols queued at cycle 217970 after the step down with 9212 stalled output cycles of the long frame, bound 1791"
   * - the notes' corrected figure at the step to 64 symbols one lower (891)
     - "stepdown 8psk N 1024 to 64: 892 symbols queued, more than the 891 symbols to hold of the integration notes"

Results
-------

The figures below come from ``signoff run signoff/skara_ttcm.toml --only lock,design,bench,coverage,mutants`` on the RTL of 3719c0f, with the bench and vectors that this section describes. test=stepdown fails at the step from 1,024 to 64 symbols, and the sign-off runs coverage and mutants only when every bench run passes, so their figures come from the same command on a copy of the project outside the repository whose bench prints those three findings instead of failing on them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - eleven runs pass, and test=stepdown fails on its queue checks at the step to 64 symbols. 4.4 s of Verilator time (15 s with the build). test=sustained runs 306,487 cycles in 1.6 s, and test=stepdown 290,436 cycles in 1.2 s against a watchdog of 1,023,426 cycles
   * - frame_cycles
     - 8,416 (limit 8,600)
   * - sustained bound
     - least slack 34 cycles in 8PSK (pass 1, frame 0) and 22 in 16QAM (pass 2, frame 1), and 0 at frame 0 of pass 2, which has gaps and no stalls. With the stalled cycles alone the least slack is -190 and -278, with the gap cycles alone -266 and -201. The other frames keep at least 731 cycles in 8PSK and 948 in 16QAM. The passes take 70,324 and 70,312 cycles against 69,904 for the reference, with 2,824 and 2,180 stalled output cycles and 1,611 and 1,172 input gap cycles
   * - sustained at the link rate, N = 1,024
     - 8PSK: at most 40 symbols queued, least queue margin 144 symbols, in_ready low for at most 391 cycles, least in_ready margin 1,371 cycles. 16QAM: at most 37 symbols, least margin 159, at most 370 cycles, least margin 1,504. At most 2,662 stalled cycles in one frame time, and every frame's bytes out within 3,921 cycles of its first
   * - stepdown
     - the table below. At the step to 768 symbols the fourth frame ends 7,520 cycles after the third, the link period
   * - stall bound
     - least slack 159 cycles (seed 1) and 281 (seed 2)
   * - coverage
     - 99.4% of lines and 99.0% of branches, on the copy. The bench as it stands gives none (coverage ERROR, "run test=stepdown of skara_ttcm_tb does not pass")
   * - mutants
     - 27 of 30 and 19 of 20 control mutants caught (bars 26 and 14), on the copy, with the survivors below. The bench as it stands gives none (mutants ERROR, "with no mutant on, run test=stepdown of skara_ttcm_tb does not pass")

In test=stepdown, S is the number of stalled output cycles of the long frame, and behind the stalled frame also of the frame ahead, counted up to the cycle checked. The margins are given before the first stalled cycle and after it. The last column gives how far in_ready stayed low and the source held beyond the bounds without the stalled cycles under test, all of them after a plain step and those of the frame ahead behind the stalled frame.

.. list-table:: Run stepdown
   :header-rows: 1

   * - pass
     - T (cycles)
     - longest in_ready low (cycles)
     - least in_ready margin (cycles)
     - largest source queue (symbols)
     - least queue margin (symbols)
     - S at the end (cycles)
     - beyond the bounds without S (cycles, symbols)
   * - 8PSK, 1,024 to 768
     - 1,422
     - 1,381
     - 41
     - 141
     - 5
     - 0
     -
   * - the same under backpressure
     - 1,422
     - 1,961
     - 41, then 1,422
     - 319
     - 5, then 12
     - 3,169
     - 539, 173
   * - 16QAM, 1,024 to 512
     - 3,928.7
     - 3,888
     - 40
     - 397
     - 5
     - 0
     -
   * - the same under backpressure
     - 3,928.7
     - 4,230
     - 40, then 3,927
     - 814
     - 5, then 10
     - 5,015
     - 302, 412
   * - 8PSK, 1,024 to 64
     - 8,315.3
     - 8,275
     - 40
     - 892
     - 18
     - 0
     -
   * - the same under backpressure
     - 8,315.3
     - 8,501
     - 40, then 8,315
     - 1,822
     - 65, then 29
     - 9,212
     - 186, 972
   * - 8PSK, 1,024 to 768 behind a stalled 16QAM frame
     - 1,422
     - 9,932
     - 2,707
     - 1,014
     - 278
     - 1,191 of the long frame, 12,004 of the frame ahead
     - 8,510, 868

The largest queue with the output always ready is also held to the integration notes' symbols to hold, 146, 402 and 910 symbols. With +seed=2 to +seed=17 the passes with the output always ready give the same figures. Under backpressure the least margins after the first stall stay close to those above: 1,422 to 1,423 cycles and 10 to 12 symbols at the step to 768 symbols, 3,927 cycles and 8 to 10 symbols at the step to 512, 8,315 to 8,316 cycles and 13 to 46 symbols at the step to 64, and 2,680 to 2,707 cycles and 274 to 278 symbols behind the stalled frame.

With the output always ready, in_ready stays low for 8,275 cycles after the step from 1,024 to 64 symbols, within T, and the source holds 844 symbols when in_ready rises at cycle 169,860. The queue then keeps growing. The frame behind the short one takes its first 32 symbols and waits 482 cycles for the word of the long frame's symbol 512, into which its symbol 32 goes, and the frame after it waits another 483 cycles for the output unit to finish the long frame and reach the short frame's words. In the 1,084 cycles up to cycle 170,944 about 110 symbols arrive and about 60 go in, so the source reaches 892 symbols, 42 more than ceil(T x 12 / 117.5), the 850 symbols that the integration notes first gave. The following frames of 64 symbols go in every 552 cycles, as fast as the engine decodes them, and the queue falls by about eight symbols a frame. Under backpressure the same waits leave the source 31 symbols above ceil((T + S) x 12 / 117.5) at cycle 217,970. The in_ready-low time T holds at this step, and the first figure for the symbols to hold did not. The extra wait is about one output time of the long frame, N_A cycles, in which only the N_B symbols of one frame go in. The integration notes now count it whenever the short frame is below N_A x 12 / 117.5 or below the symbols queued at the end of T, with N_A + 3 N_B more cycles of arrivals less the N_B symbols taken, which gives 910 symbols at this step (margin 18), and the bench holds the queue to that bound with S added under backpressure.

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
     - caught by a proof: property that count_q changes only at a ring_clk edge at which the synchronized count request is high and not yet acknowledged, and then to the held count (the count handshake of the specification's Configuration ring section), on ttcm_ring and ttcm_config together in their two clocks with both resets free, unbounded (abc pdr), passed on the RTL and failed on the mutant

The proofs are in formal/ and run with ``make proofs``, which CI runs: 28 SymbiYosys tasks in about three minutes, each held to its expected result (a time-out, an error or a missing status fails). formal/generate.py writes the instrumented and mutated copies of the RTL into the build folder as exact text edits, and fails if an edit does not match once. The mutants are built as the mutation run builds them, with the asynchronous reset pin of the register held inactive. The core properties use a flag beside each metric register, set where the mutant's register can differ from the original's and cleared by a load, and an assertion at every read of the register. Breaking a flag (never cleared, or never set) made the core properties fail at steps 17 and 30. The assumptions are these:

* every proof starts with its reset asserted, and asynchronous resets are seen at clock edges, which the reset synchronizers guarantee with test_mode at 0
* the clock gates are modelled as open. The window and stack contents behind the gates of ttcm_window and ttcm_stack are outside the assertions' cone, and the other gates change no register (Clock gates)
* the inputs of ttcm_core are free, which admits more than the input and output units can produce
* the proof of the ring crossings (formal/ring.sby) joins ttcm_ring, ttcm_config and the three reset synchronizers as the top connects them and runs with multiclock on. Each step is half a clk period; ring_clk holds each level for at least two steps, so its period is at least two clk periods, and it may stop; rst_n, ring_rst_n, the ring inputs and the dropped-frame count are free at every step after power-up, when both resets are low. Its assertions are the RTL's own that the transfer register and the held count hold under capture, and that count_q changes only at a capture, to the held count. Synchronizers are modelled without metastability, a sample of a changing level taking its new value. With a ring_clk period of one clk period, or of one and a half (a variant with clk at four steps), the transfer register's assertion fails; with the count handshake reset with the core (task reset_mutant, the design at 694a281) the held-count assertion fails

The mutation run of the sign-off still lists mutant 22 as a survivor, since it judges the bench alone.

Clock gates
~~~~~~~~~~~

Each gated register group of ttcm_permute, ttcm_input, ttcm_output and ttcm_engine keeps its load condition in its always block, and the GATE input of its sg13g2_slgcp_1 is the same wire, so the gate must change no register. A miter proves this for each module against a copy of itself with real gates. formal/clock_gate_latch.v holds the enable, ORed with scan_en, in a latch that is transparent while clk is low, and ANDs it with clk. formal/generate.py writes the gated copy with the module and gate cells renamed. The proofs run with multiclock on, so clk, rst_n, scan_en and every other input are free at every solver step, and rst_n is asserted until the first clk edge. Every output and every module-level register (listed by formal/generate.py from the RTL) must be equal in both copies at every step. A cover with scan_en low reaches a load of each gated group and a clk high time with a gate closed. A narrow variant cuts one enable below its load condition and must fail.

.. list-table::
   :header-rows: 1

   * - miter
     - gates
     - proof
     - narrow enable
     - narrow result
   * - ttcm_permute
     - setup, previous, last
     - abc pdr, passed in 11 s
     - previous_load & index_q[0]
     - previous_index_q differs at step 9
   * - ttcm_input
     - start_config, buffer, record0, record1
     - abc pdr, passed in 156 s
     - record0_load & start_config_q[0]
     - slot_record0 differs at step 9
   * - ttcm_output
     - fifo
     - abc pdr, passed in 5 s
     - push & fifo_write_q[0]
     - a fifo_q entry differs at step 19
   * - ttcm_engine gated groups
     - collect, last0, last1, stored
     - abc pdr, passed in 34 s
     - stored_load & ascending_q
     - stored_q differs at step 3
   * - ttcm_engine
     - collect, last0, last1, stored
     - abc pdr, undecided after 660 s, not proven
     - stored_load & ascending_q
     - stored_q differs at step 11 (abc bmc3)

The whole-engine miter does not finish, because the prover must also find the equality of every register of the window, stack, metric and a-posteriori units in the two copies. Runs with ABC's scorr ahead of pdr were stopped undecided after 6 and 9 minutes. The engine is therefore proven through a reduced miter of its four gated groups (formal/engine_groups.v), which generate.py fills with the groups and their load logic cut from the RTL. Its other inputs (ascending_q, decoder_q, step7_q, step8_q, spare6_q, spare7_q, backward_load and the metrics) are free, which admits more than the datapath can produce. The rest of the engine is the same in both copies, so equal groups give equal outputs. The whole-engine miter is run for its cover and its narrow variant only. Out-of-range reads in ttcm_symbol_metric give x, which is set to 0 in both copies, because a free value for each copy would split them.

The gates of ttcm_window and ttcm_stack are open in both copies. Their registers load at every edge of the gated clock, and the gate alone selects the entry, so an open gate is not equivalent there. record1_q is not reached by the input cover, because it loads only after a whole frame of 64 symbols.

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
   * - ``scripts/antenna_gds.py``
     - antenna ratios on the final GDS with the metal and the gates inside the banks, under a copy of the kit's antenna deck written at run time in which a diode or driver protects only the metal that joins it at each layer (``make antenna-gds``, started beside the sign-off run by ``make signoff``); every marker of every rule fails, as do a missing rule section, an unreadable report, a deck that does not end and a time-out of three hours
     - three small layouts of its own (``make antenna-gds-probe``, in CI): an inverter with 100 um2 of Metal2 on its input fails (ratio 414), the same with an sg13g2_antennanp joined to that metal passes, the inverter alone passes; the final GDS of run signoff-reset-crossings, before the edge diodes (two bank inputs at 224.4 and 225.6, runs/antenna-strict.rst), and of run signoff-edge-diodes-a (one gate at 200.2, runs/signoff-edge-diodes.rst)
   * - ``scripts/spare_check.py``
     - the spare cells of the final database against the list that flow/spares.tcl wrote: each present with its master, origin, orientation and LOCKED status; every input of an unused spare cell on its group's tie net and every output open; at most eight pins on a tie net; no spare flop on a scan chain; with the cells that an ECO used named, those may be wired. Reports each kind's count, groups and use and the longest distance from a functional cell to the nearest spare of each kind
     - the routed database with spare_g00_mux0 removed (spare_present) and with spare_g00_gate0/GATE moved from its tie net to a functional net (spare_inputs), ``make spare-check-faults``
   * - ``scripts/check_floorplan.tcl`` (CI placement gate)
     - the floorplan and global placement: bank positions and bands, keep-outs, pin sides, the nine scan chains traced from each scan_in to its scan_out, with the spare flops counted apart and none on a chain, the clock gates, the routing layers
     - a copy of the global placement with spare_g00_flop0 put at the head of chain 0, ``make spare-chain-fault``
   * - ``scripts/integration_tables.py``
     - writes (``make notes``) or checks (``make notes-check``, in ``make signoff``) the integration notes' port timing, density and pin antenna tables against the views and the sign-off run that made them; fails if the views' extraction is not the run's, or the run read another final database
     - the notes with one density figure changed, ``make notes-stale``; the record run of release 1.6, whose notes still held release 1.1's tables

An own check that cannot run fails. ``make signoff`` counts an own check as open only where ``signoff/pending`` lists its item.

Not covered
-----------

Saturation of the dropped-frame count at 65,535 is tested only in the periphery unit tests, not in the bench. Link-rate input under output backpressure is run at N = 64, 128, 160 and 1,024, each on one random stream, and after the three step downs of the integration notes, each in one mode only: 1,024 to 768 and to 64 symbols in 8PSK, and 1,024 to 512 in 16QAM. No step starts from a frame shorter than 1,024 symbols or at fewer than four iterations. Stalls in the output of a frame ahead of the long one are run only before the step to 768 symbols, with one 16QAM frame ahead whose stall lasts beyond the long frame's decision copy. A frame ahead whose stalls end during the short frame's input, and more than one stalled frame ahead, are not run. The integration notes' bound for a step to short frames is derived from the interface description and checked at the step to 64 symbols only, with 18 symbols to spare with the output always ready and 13 under backpressure over seeds 1 to 17. A frame whose first byte comes within 64 cycles of the previous frame's last byte is not used to judge slot reuse or the latency of the frame after it (Bench runs), which leaves five frames of test=stepdown and one or two of several other runs unjudged there.

The step-down bounds cannot show the stalled cycles lengthening the short frame's wait for the long frame's slot, because that wait ends before the long frame's first byte. After the first stall they are loose by about T (least margins 1,422, 3,927 and 8,315 cycles), so they show only a fault that holds in_ready low for longer than the stalled cycles plus T. Behind the stalled frame the bounds also count the frame ahead's stalls from the start of the pass, and they are loose by T and the 1,286 stalled cycles before the short frame's first symbol (least margins 2,707 cycles and 278 symbols). At N = 1,024 the link-rate bounds are loose by the turnover's spare cycles (least margins 144 symbols and 1,371 cycles), so they show only faults of that size.

The frame-end check of test=sustained is tight at one frame of each pass, frame 0 (8PSK) of pass 1 and frame 1 (16QAM) of pass 2, where it shows a fault on the stall or gap path of more than 34 or 22 cycles. At the other frames the allowance also counts the stalls and gaps of earlier frames, which do not move their ends, and keeps at least 731 cycles of slack. The stall runs keep their random stimulus, which mutant 9 needs, and their check still passes with the stalled cycles left out (least slack 96 and 177 with the gap cycles alone). The release delay cannot be seen at the ports, so the bench takes the specification's value and does not measure it. Scan shift and test mode are not exercised by the bench. The four-state behaviour after reset is left to the four-state simulation of the netlist.
