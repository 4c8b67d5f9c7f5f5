skara-ttcm interface
====================

skara-ttcm takes soft symbols from the demodulator on a valid/ready stream, decodes frames of N symbols, and hands the decoded bits to the deframer as a byte stream. A register ring on its own clock configures it. Every port is registered at the block's edge, and every input is sampled at the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - clk
     - in
     - 1
     -
     - west
     - core clock, 117.5 MHz
   * - rst_n
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ring_clk
     - in
     - 1
     -
     - west
     - ring clock, 20 MHz, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - asynchronous
     - west
     - ring reset, active low
   * - in_valid
     - in
     - 1
     - clk
     - north
     - a symbol is offered
   * - in_ready
     - out
     - 1
     - clk
     - north
     - the symbol is accepted when both are high
   * - in_i, in_q
     - in
     - 6 each
     - clk
     - north
     - received I and Q, two's complement
   * - in_start
     - in
     - 1
     - clk
     - north
     - first symbol of a frame
   * - in_end
     - in
     - 1
     - clk
     - north
     - last symbol of a frame
   * - out_valid
     - out
     - 1
     - clk
     - south
     - a byte is offered
   * - out_ready
     - in
     - 1
     - clk
     - south
     - the byte is taken when both are high
   * - out_data
     - out
     - 8
     - clk
     - south
     - decoded bits, first bit in bit 0
   * - ring_in
     - in
     - 1
     - ring_clk
     - west
     - serial data into the chain
   * - ring_out
     - out
     - 1
     - ring_clk
     - west
     - serial data out of the chain
   * - ring_shift
     - in
     - 1
     - ring_clk
     - west
     - shift the chain by one bit
   * - ring_update
     - in
     - 1
     - ring_clk
     - west
     - load the shadow configuration and capture the dropped-frame count
   * - scan_en
     - in
     - 1
     - clk, ring_clk
     - west
     - scan shift enable; also opens every clock gate
   * - test_mode
     - in
     - 1
     - static
     - west
     - test mode; the asynchronous resets then come from rst_n and ring_rst_n directly
   * - scan_in
     - in
     - 9
     - clk, ring_clk
     - west
     - scan chain inputs; chains 0 to 7 on clk, chain 8 on ring_clk
   * - scan_out
     - out
     - 9
     - clk, ring_clk
     - west
     - scan chain outputs

scan_en and test_mode are 0 in functional operation.

Symbol input
------------

A symbol is transferred at a rising edge of clk at which in_valid and in_ready are both high. in_i, in_q, in_start and in_end belong to that symbol. in_ready does not depend on in_valid in the same cycle, and the source may hold in_valid high, or drop it, in any cycle.

A frame is the symbols from one with in_start to the N-th after it, which must carry in_end. N and the other parameters are those of the configuration in force in the core when the in_start symbol is transferred.

.. list-table:: Input framing
   :header-rows: 1

   * - case
     - outcome
   * - in_start, then N - 1 symbols, the last with in_end and none before it with in_start or in_end
     - frame accepted
   * - in_end before the N-th symbol
     - frame dropped and counted; following symbols discarded until in_start
   * - N-th symbol without in_end
     - frame dropped and counted; following symbols discarded until in_start
   * - in_start inside a frame, the N-th symbol included
     - the open frame is dropped and counted; the symbol starts a new frame
   * - in_start and in_end on one symbol
     - frame dropped and counted (N is at least 64)
   * - symbol without in_start outside a frame
     - discarded, not counted

A dropped frame is never decoded and produces no output. The dropped-frame count saturates at 65,535 and is cleared only by a core reset.

Accepted symbols pass a buffer that holds four symbols, the edge register included, where the frame checks are made and each symbol waits for its place in the I/Q memory. in_ready is low while the core is in reset, after a core reset until a configuration transfer with no update behind it has completed, and while the buffer is full. A symbol has its place when its slot holds no frame waiting for or in decoding, and the output unit has read the word it goes to (by bank and address) or has finished reading that slot. Stray symbols are discarded at the buffer's head even while no slot is free.

Input rate
~~~~~~~~~~

A slot is free again once its frame has been decoded in 2 I (N + 16 + L) cycles (L = 12), its decisions copied in N/2 cycles, and its first word released to the input unit after the release delay d, counted from the end of the copy. The specification's iteration clamp keeps this turnover within one frame time at 12 Msym/s plus the four places of the input buffer. A source that runs at the link rate with a steady N therefore never has more than four symbols queued.

After a step down in N the wait is longer. When frame A (N_A symbols, I_A iterations after the clamp) is followed by a shorter frame B (N_B symbols), B fills the other slot before A's slot is free, and the next frame waits for A's slot. in_ready then stays low for at most

.. code-block:: text

   T = 2 I_A (N_A + 16 + L) + N_A/2 + d - N_B x 117.5 / 12   cycles

The values below use L = 12 and the release delay d = 14 cycles measured on the RTL (specification, Iteration clamp).

.. list-table:: Longest in_ready-low time after a step down, I_A = 4
   :header-rows: 1

   * - N_A
     - N_B
     - T (cycles)
   * - 1,024
     - 768
     - 1,422
   * - 1,024
     - 512
     - 3,929
   * - 1,024
     - 64
     - 8,316

Once the frame behind B has its slot, the block takes the queued symbols at up to one a cycle as the output unit releases the words. A short frame goes into A's slot only as fast as the output unit reads A's words, so when B is short the source queue can still grow for about one output time of A after in_ready has risen. The integration notes give the symbols that the source must hold in either case. A frame's iteration count is never reduced because of the frame behind it, so its decoding never depends on when that frame arrives.

Output backpressure
~~~~~~~~~~~~~~~~~~~

Each stalled output cycle, one with out_valid high and out_ready low, can keep in_ready low for at most one cycle longer than the times above. The output unit reads one I/Q word a cycle into its packer and a queue of four bytes, and goes on reading while out_ready is low until the queue is full. From then on each stalled cycle moves every later read of the frame by one cycle. A symbol of the frame two behind waits only for the read of the word it goes to, and a frame shorter than its slot's previous frame waits for the end of that frame's output before it is decoded (specification, Input and slots), so neither its acceptance nor its decoding moves by more than the stalled cycles. The engine never stops for the output.

At the link rate and a steady N, the longest in_ready-low time of the Input rate section therefore grows by at most S cycles, where S is the number of stalled output cycles within the last frame time of N x 117.5 / 12 cycles. At most S x 12 / 117.5 symbols, rounded up, arrive in S cycles at 12 Msym/s, so the source holds at most

.. code-block:: text

   Q = 4 + ceil(S x 12 / 117.5)   symbols

This holds while every frame's bytes, stalls included, leave within one frame time, so that the stalls of one frame do not carry into the next. The bound is conservative, because before a stall stops it the output unit has read about 23 words ahead in 8PSK and 15 in 16QAM, and the spare cycles of the slot turnover (specification, Iteration clamp) absorb more.

Decoded output
--------------

A byte is transferred at a rising edge of clk at which out_valid and out_ready are both high. While out_valid is high and out_ready low, out_valid and out_data hold. out_valid does not depend on out_ready in the same cycle.

The bytes of a frame follow its decoded symbols in order. Bit 0 of the first byte is u0 of symbol 0, followed by u1, and in 16QAM by the uncoded bit c, then the bits of symbol 1. An 8PSK frame gives N/4 bytes and a 16QAM frame 3N/8 bytes, with no padding. Frames leave in the order in which they were accepted, with no marker between them. The deframer knows N from the configuration.

A frame's first byte can be offered once the frame has been decoded and its decisions copied, which is 2 I (N + 16 + L) + N/2 + d + 5 or 6 cycles after its last symbol when the engine and the output are free, at every N from 64 to 1,024 and every iteration count from 1 to 4, with the release delay d of the input rate above. Stalling the output never stops decoding. It delays the release of I/Q words, so a stalled output cycle delays a later frame by at most one cycle.

Configuration ring
------------------

The ring is a 43-bit shift chain. At a rising edge of ring_clk with ring_shift high, the chain moves one bit towards ring_out, bit 42 takes ring_in, and ring_out then shows the new bit 0. At an edge with ring_update high and ring_shift low, the shadow configuration loads bits 26:0 of the chain, and bits 42:27 of the chain load the dropped-frame count last received from the core. An edge with both high shifts and does not update. The chain has no reset and shifts from the first ring_clk edge after power-up, whatever ring_rst_n is. A host writes a configuration by shifting 43 bits, bit 0 first, and pulsing ring_update. It reads the count by pulsing ring_update and shifting the chain out.

.. list-table:: Ring fields
   :header-rows: 1

   * - bits
     - name
     - access
     - reset
     - meaning
   * - 0
     - mode
     - write
     - 0
     - 0 for 8PSK, 1 for 16QAM
   * - 5:1
     - length
     - write
     - 31
     - N = 32 (length + 1); a length of 0 reads as 1
   * - 8:6
     - iterations
     - write
     - 3
     - configured iterations minus one
   * - 17:9
     - f1
     - write
     - 15
     - f1 = 2 x field + 1
   * - 26:18
     - f2
     - write
     - 32
     - f2 = 2 x field
   * - 42:27
     - dropped
     - read
     - undefined until the core's first count after power-up has crossed
     - dropped-frame count

The reset column gives the shadow configuration after ring_rst_n: 8PSK, N = 1,024, four iterations, f1 = 31 and f2 = 64. The decoder runs the smaller of the configured iterations and the clamp for N given in the specification.

A configuration loaded by ring_update reaches the core by a handshake: the core holds it at most one ring_clk cycle and three clk cycles after the update edge with the ring idle, and at most six ring_clk cycles and three clk cycles after it when the update meets a transfer in flight. It applies from the next in_start; an in_start transferred before that bound may take either configuration. A frame already started, decoding or being output keeps the configuration it was started with. An update while a transfer is in flight is sent by the next transfer. The dropped-frame count reaches the ring domain at most three ring_clk cycles and one clk cycle after a change with no count transfer in flight, and at most nine ring_clk cycles after a change that meets one; it is refreshed only after its previous transfer was acknowledged. ring_clk may stop between ring accesses; a transfer in flight completes when it runs again, and after a core reset in_ready waits for it.

Memory ports
------------

.. list-table::
   :header-rows: 1

   * - memory
     - port
     - user
     - accesses
   * - extrinsic bank b (ext_ram0, ext_ram1)
     - A (read)
     - engine, at the bank that holds symbol k (b = floor(k / (N/2)), address k mod N/2)
     - one read a cycle over both banks, none in a frame's first half-iteration
   * - extrinsic bank b
     - A (read)
     - decision copy, address a at its cycle a, in the next frame's first half-iteration
     - one read a cycle from each bank
   * - extrinsic bank b
     - B (write)
     - exchange unit (one lane), a window after the read of the same word
     - one write a cycle over both banks
   * - I/Q banks of the slot being decoded
     - single port
     - engine, at the bank that holds the symbol
     - one read a cycle
   * - I/Q banks of the finished slot
     - single port
     - decision copy, under a bit mask
     - one write a cycle to each bank
   * - I/Q banks of the slot being output and filled
     - single port
     - output unit reads, input unit writes behind it
     - one access a cycle, the write first

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that can meet
     - outcome
   * - input write and output read on one I/Q macro in one cycle
     - the write is done, and the read is retried in the next cycle
   * - engine reads and the decision copy on the I/Q memory
     - never meet, because the engine reads the slot being decoded and the copy writes the finished slot
   * - engine reads or the decision copy against the input or output on the I/Q memory
     - never meet, because input and output use only a slot that is neither decoded nor copied
   * - engine read and exchange write on the extrinsic banks
     - port A reads and port B writes, and a write trails the read of its word by a window, so the two never meet on one word
   * - decision copy against the next frame's reads
     - the next frame's first half-iteration reads nothing from the extrinsic banks, and its second half-iteration waits until the copy has finished
   * - decision copy against the next frame's writes
     - the copy reads address a at its cycle a, and the next frame's first write to a word comes about 1 + L cycles, less the copy's start offset, after the copy has read it. An assertion in the memory unit checks in every bench run that no port-B write reaches a word the copy has not yet read.
   * - a new frame's symbol against an unread word of the previous frame in its slot
     - in_ready stays low until the output unit has read that word
   * - ring update against frames in flight
     - applies from the next in_start, and frames in flight keep their configuration
   * - two ring updates before a transfer completes
     - the core receives the later one
   * - core reset during a configuration transfer
     - the ring domain's transfer register holds, the core asks for a new transfer after the reset, and in_ready stays low until a transfer with no update behind it completes
   * - ring update while the core is in reset
     - the first frame after the release uses it: the ring domain shows the core that the update waits behind the transfer in flight, and the core takes the next transfer before in_ready rises
   * - ring reset during a configuration transfer
     - the transfer register holds until the core's capture is done, and the ring domain then offers its reset values by a new transfer
   * - core reset during a count transfer
     - the count handshake resets only with ring_rst_n, so the transfer completes with the held count unchanged, and the core then sends the cleared count
   * - ring reset during a count transfer
     - both halves of the count handshake restart together, and the core sends its count again after the release

Resets
------

rst_n and ring_rst_n are asynchronous and active low, and each is released through a two-flop reset synchronizer of its own clock; ring_rst_n is also released through one on clk, for the core's half of the count handshake. The logic of a domain leaves reset two to three of its clock edges after its reset input rises.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - core reset alone
     - frames in flight and the output are cleared, out_valid falls, the dropped-frame count is cleared and sent to the ring domain once a count transfer in flight has completed; the ring keeps its configuration, and the core loads it again before in_ready rises
   * - ring reset alone
     - the shadow configuration returns to its reset values and reaches the core by a transfer; it applies from the next in_start, and frames in flight are unaffected. The core sends its dropped-frame count again
   * - both
     - the core starts with the ring's reset configuration

The first symbol can be transferred in the first cycle in which in_ready is high after a reset. After a core reset alone, in_ready rises exactly six clk cycles after rst_n rises when rst_n was low for at least three ring_clk cycles and no update waits behind the transfer that answers the core's request: two for the reset synchronizer, two for the request synchronizer, one for the capture and one for the in_ready register. After a shorter reset it rises at most three ring_clk cycles and four clk cycles after rst_n rises. Each transfer with an update behind it adds at most six ring_clk cycles and three clk cycles.
