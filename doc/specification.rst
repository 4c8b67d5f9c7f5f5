skara-ttcm specification
========================

skara-ttcm is the symbol-based turbo trellis-coded modulation (TTCM) decoder of the microwave backhaul modem. It is one flat hard macro in IHP SG13G2, clocked at 117.5 MHz, with two max-log-MAP engines, six SRAM macros and about 32,000 placed standard cells. Soft symbols arrive from the demodulator on the north edge as 6-bit I and Q values, and decoded bits leave towards the deframer on the south edge as bytes. A daisy-chained register ring on its own clock sets the mode, frame length, iteration count and interleaver coefficients.

A frame of N symbols (N a multiple of 32 from 64 to 1,024) is decoded by two component decoders that take turns. Each half-iteration runs both engines side by side, each over one half of the frame, one trellis step a cycle. A 1,024-symbol frame at six iterations takes 6,480 cycles, within the limit of 6,700, which is 18.6 Msym/s against the link's 12 Msym/s.

The Python model in ``model/`` implements every rule of this document bit-exactly and generates every test vector. The sign-off level is ``skara_ttcm``, and its top module has the same name. The macro has one level, so flat timing is the sign-off timing itself.

Code and modulation
-------------------

Component code
~~~~~~~~~~~~~~

Both component codes are the 8-state recursive systematic Ungerboeck code with parity-check polynomials h0 = 11, h1 = 02 and h2 = 04 (octal). A symbol carries two information bits u = (u1, u0), which enter the code as z2 = u1 and z1 = u0, and one parity bit z0. The encoder state is s = 4A + 2B + C, and a step is

.. code-block:: text

   p      = A
   A'     = B xor z1
   B'     = C xor z2
   C'     = A

so that p(n) = p(n-3) xor z1(n-1) xor z2(n-2). The parity depends on the state alone, so the four branches leaving a state share one parity, and each state has exactly one predecessor for each u. Both encoders start in state zero and are not terminated.

Turbo structure and puncturing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Encoder 1 codes the information symbols u(0) ... u(N-1) in natural order and gives p1(k). Encoder 2 codes them in interleaved order, u(pi(0)) ... u(pi(N-1)), and gives p2(x) at step x. Symbol k carries u(k) and one parity bit, p = p1(k) for even k and p = p2(x) with pi(x) = k for odd k. The interleaver maps even positions to even positions, so the parity of an odd symbol always comes from an odd step of encoder 2.

Labels and constellations
~~~~~~~~~~~~~~~~~~~~~~~~~

The 3-bit label of a symbol is l = 2u + p. In 8PSK mode point l lies at angle l x 45 degrees with radius 24 in the units of the received I/Q values, rounded to integers. This natural mapping is Ungerboeck's set partitioning.

.. list-table:: 8PSK points
   :header-rows: 1

   * - label
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (I, Q)
     - (24, 0)
     - (17, 17)
     - (0, 24)
     - (-17, 17)
     - (-24, 0)
     - (-17, -17)
     - (0, -24)
     - (17, -17)

In 16QAM mode an uncoded bit c is added, so a symbol carries three information bits. The points lie on the grid {-24, -8, 8, 24} in both axes. The partition follows Ungerboeck's rules, with minimum squared distances of 512 within a parity subset, 1,024 within a (u0, p) subset and 2,048 between the two points of a label. Every label therefore stands for two parallel points, told apart by c.

.. list-table:: 16QAM points (I, Q) by label l and uncoded bit c
   :header-rows: 1

   * - l
     - c = 0
     - c = 1
   * - 0
     - (-24, -24)
     - (8, 8)
   * - 1
     - (8, 24)
     - (-24, -8)
   * - 2
     - (-8, -8)
     - (24, 24)
   * - 3
     - (24, -24)
     - (-8, 8)
   * - 4
     - (-24, 8)
     - (8, -24)
   * - 5
     - (8, -8)
     - (-24, 24)
   * - 6
     - (-8, 24)
     - (24, -8)
   * - 7
     - (24, 8)
     - (-8, -24)

Interleaver
~~~~~~~~~~~

The interleaver is the quadratic permutation pi(x) = (f1 x + f2 x^2) mod N. The ring stores f1 and f2 without their lowest bits, which read as 1 and 0, so f1 is odd and f2 is even. Then pi(x) has the parity of x, and pi(x + N/2) = pi(x) + N/2 mod N. The two engines, which work on x and x + N/2 in the same cycle, therefore address the same word of different half-frame banks. This is the sub-block scheme of Muller, "Architectures multiprocesseurs monopuces génériques pour turbo-communications haut-débit", section 3.3, with the interleaver constraints of section 3.4.5.

A pair (f1, f2) is a permutation of 0 ... N-1 exactly when f1 has no common factor with N and f2 is divisible by every odd prime factor of N (N is a multiple of 32, so the factor 2 is always met by the even f2). Any other pair decodes wrongly, but never collides in the banks and never hangs the decoder. The pairs below are valid and are used by the tests.

.. list-table:: Coefficient pairs used by the tests
   :header-rows: 1

   * - N
     - f1
     - f2
   * - 64
     - 7
     - 16
   * - 96
     - 11
     - 24
   * - 128
     - 15
     - 32
   * - 160
     - 21
     - 120
   * - 256
     - 15
     - 32
   * - 512
     - 31
     - 64
   * - 768
     - 217
     - 48
   * - 1,024
     - 31
     - 64

For example N = 96 with f2 = 2 is not a permutation, because 3 divides 96 and not 2.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - received I and Q
     - 6-bit two's complement
   * - channel metric of a label
     - 0 to 128, saturating
   * - a-priori and extrinsic values La(u), Le(u)
     - 7-bit two's complement, for u = 1, 2, 3 against u = 0
   * - branch metric
     - 8-bit unsigned
   * - state metric
     - 11-bit modulo, compared by wrapped difference
   * - a-posteriori sums
     - 12-bit two's complement, from metrics rebased to state 0
   * - a-posteriori differences L(u)
     - 13-bit two's complement
   * - extrinsic before scaling D(u)
     - 13-bit two's complement

Channel metric
~~~~~~~~~~~~~~

For a received symbol (I, Q) and a point (X, Y) the squared distance is d2 = (I - X)^2 + (Q - Y)^2, and the channel metric is ch = max(0, 128 - floor(d2 / 16)). Larger metrics are better. In 16QAM the metric of a label is the larger of its two points' metrics, and cbest(l) is the uncoded bit of the point with the larger metric, 0 when the two metrics are equal. In 8PSK cbest is always 0. The systematic part of u is sys(u) = max(ch(2u), ch(2u + 1)), the channel metric maximised over the parity bit.

Branch metric
~~~~~~~~~~~~~

A decoder uses the full channel metric at the steps whose parity it owns and the systematic part at the others. Decoder 1 owns the even steps and decoder 2 the odd steps. The branch metric of state s and input u at step x is

.. code-block:: text

   g(s, u) = ch(2u + A(s)) + 64 + La(u)     own parity
   g(s, u) = sys(u) + 64 + La(u)            other parity

with La(0) = 0. Because ch lies in 0 to 128 and La(u) in -64 to 63, g lies in 0 to 255 and can never clip. The offset of 64 is common to all branches of a step, so it cancels in every comparison and difference.

State metrics
~~~~~~~~~~~~~

Forward and backward metrics are 11-bit unsigned values taken modulo 2,048. A metric a is at least b when (a - b) mod 2,048 is below 1,024. With branch metrics below 256 and every state reachable from any other in two steps, the spread of the metrics of one step stays below 512, so the wrapped comparison never aliases.

.. code-block:: text

   alpha(x+1, s') = max over u of alpha(x, s) + g(x, s, u)      s the predecessor of s' for u
   beta(x, s)     = max over u of beta(x+1, s'') + g(x, s, u)   s'' the successor of s for u

Two initial values are used besides stored and passed metrics. Equal metrics are 0 in every state. The frame start is metric 0 in state 0 and 1,792 (that is, -256) in the other states.

A-posteriori and extrinsic values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The a-posteriori unit rebases the metrics of a step to state 0, as signed 11-bit differences a(s) = alpha(x, s) - alpha(x, 0) and b(s) = beta(x+1, s) - beta(x+1, 0), and forms the 32 sums S(s, u) = a(s) + g(x, s, u) + b(successor of s for u) in 12 bits. Their range is -1,022 to 1,277. Then

.. code-block:: text

   M(u) = max over s of S(s, u)
   L(u) = M(u) - M(0)                                  u = 1, 2, 3
   D(u) = L(u) - La(u) - (sys(u) - sys(0))
   Le(u) = saturate to -64 ... 63 of floor(3 D(u) / 4)

The floor is an arithmetic shift right by two of 3 D(u). Le(u) is the extrinsic value that the other decoder reads as its a-priori value.

Decisions
~~~~~~~~~

In the last half-iteration, which always belongs to decoder 2, the exchange unit writes a hard decision in place of the extrinsic values. The decision is the u with the largest M(u), the smallest u on a tie.

In 16QAM the uncoded bit is decided by the decoder that owns the symbol's parity. At an own-parity step, for each u, the winning parity p*(u) is 1 when the largest S(s, u) over the states with A(s) = 1 exceeds the largest over the states with A(s) = 0, and 0 otherwise. The uncoded decision for u is then c(u) = cbest(2u + p*(u)). Decoder 1 writes c(0) ... c(3) of every even symbol in its last half-iteration, and decoder 2 writes c(u) for its decided u at every odd symbol. The decision copy takes c(u) of the final u for even symbols. A residual error in one symbol's u therefore changes no other symbol's uncoded bit.

Decoding schedule
-----------------

Sub-blocks and windows
~~~~~~~~~~~~~~~~~~~~~~

In a half-iteration, engine 0 runs the steps x = 0 ... N/2 - 1 and engine 1 the steps x = N/2 ... N - 1, in lockstep, so that engine 1 is always at step x + N/2 when engine 0 is at x. Each sub-block has W = N/32 windows of 16 steps. Window j of engine e covers the steps e N/2 + 16 j to e N/2 + 16 j + 15. Decoder 1 reads symbol k = x, decoder 2 reads symbol k = pi(x).

A window is first swept forward, and the forward metrics of its 16 steps are kept in the forward window. It is then swept backward from the input stack while the forward unit sweeps the next window, and the a-posteriori unit combines the stored forward metric, the branch metrics and the backward metric of each step. The extrinsic values of a step are written during that backward sweep.

Iterations run decoder 1 and then decoder 2. Windows are taken in ascending order in odd iterations and in descending order in even iterations, by both decoders, and each window is always swept forward first. The recursion that runs with the window order is continuous across the windows of an engine. The other starts each window from a metric that was stored in the previous iteration of the same decoder.

Initial metrics
~~~~~~~~~~~~~~~

Each decoder keeps four boundary registers of eight metrics each. HALF-A is the forward metric at x = N/2, written by engine 0 when its forward sweep reaches the end of its sub-block. HALF-B is the backward metric at x = N/2, written by engine 1 when its backward sweep reaches the start of its sub-block. LAST-A of engine e is the forward metric at the start of the engine's last window, written in odd iterations.

.. list-table:: Initial forward metric of window j of engine e
   :header-rows: 1

   * - window
     - odd iteration (ascending)
     - even iteration (descending)
   * - engine 0, j = 0
     - frame start
     - frame start
   * - engine 1, j = 0
     - HALF-A of the previous iteration; equal metrics in iteration 1
     - HALF-A of this half-iteration
   * - 0 < j < W - 1
     - continuous
     - stored in window j + 1
   * - j = W - 1
     - continuous
     - LAST-A of the previous iteration

.. list-table:: Initial backward metric of window j of engine e
   :header-rows: 1

   * - window
     - odd iteration (ascending)
     - even iteration (descending)
   * - engine 1, j = W - 1
     - equal metrics (frame end)
     - equal metrics (frame end)
   * - engine 0, j = W - 1
     - HALF-B of this half-iteration
     - HALF-B of the previous iteration
   * - j < W - 1
     - stored in window j; equal metrics in iteration 1
     - continuous

Where the table names the previous iteration, it means the previous half-iteration of the same decoder. HALF-A and HALF-B of this half-iteration are always written before they are read, because the engine that writes them handles that window first and W is at least 2.

Boundary metric storage
~~~~~~~~~~~~~~~~~~~~~~~

Stored metrics live in the 11 spare bits (31:21) of the extrinsic words. Decoder 1 owns the spare bits of even words and decoder 2 those of odd words, so the two never overwrite each other. A window has exactly eight own-parity steps, and the metric of state q is kept in the word of the window's own-parity step t with q = floor(t / 2), t being the step's offset in the window.

.. list-table:: Stored metrics
   :header-rows: 1

   * - iteration
     - written into window j (j >= 1) during its backward sweep
     - read back
   * - odd
     - forward metric at the start of window j - 1
     - in the next even iteration, during the forward sweep of window j, for the forward sweep of window j - 1
   * - even
     - backward metric at the end of window j
     - in the next odd iteration, during the forward sweep of window j, for the backward sweep of window j

Each value is written after the word's own read in that half-iteration. In even iterations window 0 is written too. In odd iterations the spare bits of window 0 are not written. In its last half-iteration decoder 1 writes c(0) ... c(3) into bits 24:21 of its words in place of a metric, with bits 31:25 zero, in every window including window 0, because no later iteration reads the metrics. In its last half-iteration decoder 2 stores metrics as usual, and nothing reads them.

Iteration clamp
~~~~~~~~~~~~~~~

A half-iteration takes N/2 + 16 + L cycles, where L is the pipeline fill and drain from the first read request to the last write. The design's L is 12: three cycles of read latency, a crossbar register, two symbol-metric stages, the branch-metric register, the a-posteriori pipeline, the exchange and the write crossbar. At N = 64 each engine has two windows, and the boundary metrics pass between the engines inside one half-iteration, so the control inserts an idle cycle after each window's reads and a half-iteration takes 62 cycles instead of 60. The next frame is taken in the last cycle of the previous frame's last half-iteration, so a frame adds no start overhead.

Short frames pay the 16 + L tail in every half-iteration, so the core clamps the configured iteration count I to the largest count that sustains 12 Msym/s, that is, a frame period of at most N x 117.5 / 12 cycles. With the frame period 2 I (N/2 + 28), plus 4 I cycles at N = 64, the clamp is

.. list-table::
   :header-rows: 1

   * - N
     - 64
     - 96 to 128
     - 160 to 224
     - 256 to 1,024
   * - largest iteration count
     - 5
     - 6
     - 7
     - 8

The decoder runs min(I, clamp(N)) iterations. I is configured from 1 to 8. At N = 64 five iterations take 620 cycles against 627.

Cycle budget
~~~~~~~~~~~~

A 1,024-symbol frame at six iterations takes 12 x (512 + 28) = 6,480 cycles. The decision copy of the previous frame overlaps the first half-iteration, which reads nothing from the extrinsic banks, so back-to-back frames have a period of 6,480 cycles against the limit of 6,700.

Frame flow
----------

Input and slots
~~~~~~~~~~~~~~~

The I/Q memory holds two frame slots. Symbol k of a frame in slot s is stored in iq_ram(2s + b) at address k mod N/2, with b = floor(k / (N/2)). At in_start the input unit latches the whole configuration (mode, N, I, f1, f2) into the slot's record. The input check, the engines and the decision copy use only that record, so a ring update never changes a frame in flight.

A frame is complete when in_end arrives with its N-th symbol. A frame whose flags disagree with N is dropped whole and counted: in_end before the N-th symbol, an N-th symbol without in_end, or in_start inside a frame. An in_start inside a frame starts the new frame at once. Symbols outside a frame are discarded. The count is a 16-bit saturating counter, readable over the ring.

A slot is given to the engines when its frame is complete and the output unit has read the slot's previous frame out completely. While no slot can take a symbol, in_ready is low.

Decision copy and output
~~~~~~~~~~~~~~~~~~~~~~~~

When the last half-iteration of a frame has written its last decision, the decision copy reads the extrinsic banks through port A, one word a cycle from each bank, and writes the 3-bit decision (u in bits 13:12, c in bit 14) into the finished frame's I/Q words under a bit mask. It takes N/2 cycles. The next frame's first half-iteration overlaps the copy, and its second half-iteration, which reads port A, starts only after the copy has finished.

The output unit then reads the slot in natural order and packs the decided bits into bytes, least significant bit first: u0 and u1 of each symbol, and c after them in 16QAM. An 8PSK frame gives N/4 bytes and a 16QAM frame 3N/8 bytes. The output unit copies the mode and N of the frame into its own registers before it releases the slot's first word.

A word of a slot is released when the output unit has read it, identified by bank and address. A new frame's symbol may be written only into a released word, so a new frame with a different N never overwrites an unread decision. Symbols are written in order and a word lies beyond the output unit's read position until it is released, so the rule needs no comparison of the two frames' lengths.

Output backpressure never stops an engine. It delays only the release of I/Q words, and with it the acceptance of a later input frame, so a stalled output cycle delays the end of a frame by at most one cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - iq_ram0 to iq_ram3
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - slot s, bank b in iq_ram(2s + b); I in bits 5:0, Q in bits 11:6, decision in bits 14:12
   * - ext_ram0, ext_ram1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - bank b holds the symbols b N/2 to (b + 1) N/2 - 1 at address k mod N/2; Le(1), Le(2), Le(3) in bits 6:0, 13:7, 20:14; stored metric in bits 31:21

In the last half-iteration the extrinsic field holds the decision (u in bits 1:0, the uncoded bit of an odd symbol in bit 2, zero elsewhere). Port A of an extrinsic bank reads and port B writes. In every cycle each bank serves at most one read and one write, because the two engines always address different banks. A write trails the read of the same word by a window. Every SRAM sits behind a wrapper that ties the BIST inputs off and A_DLY and B_DLY to 1, and that captures the read data in a register beside the macro's pins in the cycle it appears.

A single-port I/Q macro serves one access a cycle. The engines read only the slot being decoded, and the decision copy writes only the finished slot. On the slot being output, the output unit reads and the input unit writes behind it. An input write wins over an output read in the same cycle, and the read is retried in the next cycle.

Configuration ring
------------------

The ring is a 43-bit shift chain on ring_clk. When ring_shift is high at a ring_clk edge the chain shifts by one bit towards ring_out, taking ring_in at bit 42, and ring_out shows bit 0. When ring_update is high at an edge (and ring_shift low), the shadow configuration loads bits 26:0 of the chain, and bits 42:27 of the chain load the latest dropped-frame count. The chain has no reset, so it shifts from the first ring_clk edge whatever the reset state.

.. list-table:: Chain fields
   :header-rows: 1

   * - bits
     - field
     - meaning
     - reset value of the shadow
   * - 0
     - mode
     - 0 for 8PSK, 1 for 16QAM
     - 0
   * - 5:1
     - length
     - N = 32 (length + 1); 0 reads as 1
     - 31 (N = 1,024)
   * - 8:6
     - iterations
     - I = iterations + 1
     - 5 (six iterations)
   * - 17:9
     - f1
     - f1 = 2 f1 + 1
     - 15 (f1 = 31)
   * - 26:18
     - f2
     - f2 = 2 f2
     - 32 (f2 = 64)
   * - 42:27
     - dropped
     - dropped-frame count, read only
     - not applicable

The configuration crosses into the core by a four-phase request and acknowledge handshake on a transfer register, which the ring domain holds stable until the core's acknowledge has risen and the request has fallen. The ring domain offers a transfer after each ring_update, after its own reset, and when the core asks for one. The core asks after its own reset, and accepts no input frame until a transfer has completed. The dropped-frame count crosses back the same way, and its held copy is loaded only after the previous transfer was acknowledged. The transfer registers and the held count have no reset and are loaded only under their handshakes, so a reset of either domain never changes them while the other side captures.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in shift
     - use
   * - clk
     - 8.51 ns (117.5 MHz)
     - 40 ns
     - core
   * - ring_clk
     - 50 ns (20 MHz)
     - 40 ns
     - configuration ring, asynchronous to clk

Each domain has an active-low asynchronous reset with synchronous release, rst_n for clk and ring_rst_n for ring_clk, each through a reset synchronizer. A core reset alone clears the frames in flight, the output and the dropped-frame count, keeps the ring's configuration, and loads it again before in_ready rises. A ring reset alone returns the shadow configuration to its reset values, which reach the core by a transfer and apply from the next in_start. No port accepts a transfer while the logic behind it is in reset. The handshakes assume that four ring_clk periods exceed three clk periods, which holds with a wide margin in both modes.

The sign-off modes are func and shift. In shift, scan_en and test_mode are 1, both clocks run at 25 MHz, every clock gate is open, and the flops' asynchronous resets come from the reset ports directly. There are eight scan chains on clk and one on ring_clk. Clock gates are RTL instances of sg13g2_slgcp_1 behind a wrapper, with scan_en on the test input.

Floorplan
---------

The outline is a 3:1 rectangle sized for 52% utilization at the start of placement. The starting utilization counts the netlist as it enters placement with every flop as its scan twin, because scan replacement follows the floorplan and adds 14.5 um2 to each flop, and it counts the tie cells that the flow gives each tied pin. The flow computes the outline from the synthesized netlist (flow/outline.tcl):

.. code-block:: text

   core area   = (standard cells + macros) / 0.52
   core height = sqrt(core area / 3), rounded to whole 3.78 um rows
   core width  = core area / core height, rounded to whole 0.48 um sites

At commit c4b268e the standard cells come to 1,193,590 um2 (9,917 flops counted as scan flops) and the six macros to 482,538 um2, so the core is 3,112.32 x 1,035.72 um (274 rows) and the die, with margins of 7.68 um and 7.56 um that keep the core on the track grids, is 3,127.68 x 1,050.84 um. The plan's 2,700 x 900 um assumed 785,000 um2 of cells.

The four I/Q macros stand along the north edge in R0 with their pins facing south, iq_ram0 and iq_ram2 at the north-west corner and iq_ram1 and iq_ram3 at the north-east corner. The two extrinsic banks stand along the south edge in MX with their pins facing north, ext_ram0 at the south-west and ext_ram1 at the south-east corner. Neighbouring macros are 9.6 um apart, and a keep-out of 4.8 um lines their sides. No row comes within 0.5 um of a macro's edge, because a row that abuts a macro puts its Metal1 rail, and the rails of its cells, 0.22 um into the macro's own Metal1. Along each macro's pin edge, from the first row boundary past that clearance, a band of four rows holds the read capture flops, each fixed opposite its own data pin, and is otherwise kept free for the hold delay cells of the macro's inputs. The symbol pins sit on the north edge between the I/Q pairs, the byte pins on the south edge between the extrinsic banks, and clocks, resets, ring and test pins on the west edge between the two macro rows.

Power grid
----------

Metal1 followpins carry the cells' supply and join TopMetal1 straps by via stacks at every crossing. The straps run north to south, 2.2 um wide at a pitch of 75.6 um, and are the block's supply pins, for the chip's TopMetal2 to land on. Nothing of the block uses TopMetal2. The strap size follows from an assumed budget of 150 mW (125 mA at 1.2 V) spread over the core. Each strap then serves 3.5 mA, which needs 0.23 um of width at the technology LEF's DC current limit. A 2.2 um strap fed from one end only drops 15 mV over the core's height, 1.25% of the supply, against the limit of 3%. A Metal1 rail between two straps drops about 0.1 mV, and each via stack carries under 0.03 mA. The workload run of the routed block (run signoff-clearance) gives 132 mW at the typical corner, within the budget. Fed over the full length of every strap, as the chip's TopMetal2 will feed it, the static drop is 0.12% on VDD and 0.17% on VSS, and the densest supply segment, a Metal1 rail, carries 32% of its DC current limit.

Metal1 and Metal5 both run east to west, so Metal5 is used only in a macro grid over each SRAM: stripes 1.8 um wide at a pitch of 9 um cross the macro's Metal4 VDD!, VDDARRAY! and VSS! pins in the band along its pin edge, where those pins lie, and join TopMetal1 above. The rest of each macro keeps Metal5 for signals.

Size
----

The synthesized netlist at commit c4b268e has 76,159 cells with 10,007 flops and 80 clock gates, of which 3,604 are buffers that the flow removes before the floorplan, and the placed design has 83,686 standard cells (run place-wires). This is 2.6 times the planned 32,000 placed cells, with the engine count at two. One engine cannot meet the frame time of 6,700 cycles at six iterations, so the count stays at two. Most of the area lies in the engines: per engine two symbol-metric units of about 3,100 cells, a forward window of about 5,200, forward and backward units of about 5,300 each and an a-posteriori unit of about 6,400.

Departures from the plan
------------------------

The plan had the output unit re-encode the decided bits with encoder 1 and slice the uncoded bit of even symbols from the symbol's I/Q. Encoder 1 is recursive, so one residual error in u made the regenerated parity wrong for the rest of the frame, and with it many uncoded bits. Decoder 1 now decides c(u) for each u at its own-parity symbols in its last half-iteration, and the decision copy selects by the final u, so the output unit keeps no encoder.

The plan left the channel metric unbounded below the branch metric's 8 bits, so a negative a-priori value clipped the branch metric at 0 and the extrinsic of converged symbols lost its support. The channel metric is now limited to 0 to 128 and every branch metric carries an offset of 64, which keeps the sum in 0 to 255.

The plan released I/Q words by symbol number and let the output unit read mode and N from the slot's record. Release is now by bank and address, and the output unit copies its record first.
