Ring crossings across a one-sided reset: repair and the sign-off run of record
==============================================================================

Two faults of the handshakes between ring_clk and clk, at a reset of one domain alone
(design review, R46 and R47), came with the locked testbench's new reset and ring runs.

The faults
----------

The testbench from the lock was copied in at 694a281, with the RTL as it stood. ``signoff run
signoff/skara_ttcm.toml --only design,bench`` on it, in a separate work tree::

    fail run/test=reset: BENCH FAIL: 60 errors, the first: mismatch frame 35 (file frame 2) byte 0: expected 84, got d7
    fail run/test=ring: %Error: ttcm_ring.v:139: Assertion failed in skara_ttcm_tb.dut.u_ring: 'assert' failed.

The reset run writes the ring while the core is held in reset and sends the next frame from the
first in_ready cycle: the core had asked for a transfer from its reset on, the ring domain had
answered with the shadow of that moment, and the update made while that transfer waited only
marked a pending transfer, so in_ready rose on the older configuration. The ring run resets the
core for one to four cycles after a dropped frame: the core's request fell for less than a
ring_clk period, which the ring domain's synchronizer missed, and the core loaded the cleared
count while the ring domain still captured on the old request. Both runs stood in
signoff/pending at that commit.

The repair (67030a9)
--------------------

* Configuration: the ring domain's pending flag crosses to the core as a third synchronized
  level (config_pending), sampled at the same clk edges as the request. The core acknowledges
  and loads every transfer, but raises config_valid, and with it in_ready, only on one with no
  update behind it, and asks on until then.
* Count: the core's half of the count handshake resets with ring_rst_n, released through a
  third reset synchronizer on clk (u_count_reset), so both halves start together and a core reset
  alone leaves a count transfer to complete; the core then sends the cleared count.

``make bench`` on 67030a9: 16 of 16, the reset run with its four ring writes in reset and the
ring run with its 96 core resets among them; the pending rows went with the repair.
``make function-ci SIGNOFF_CORES=4``: lock, design, bench, coverage and mutants pass; the
survivors are the same four as before (6, 19, 22 and 97; 22 now at ttcm_ring.v:126).

The proof of the ring crossings (formal/ring.sby) now joins ttcm_ring, ttcm_config and the three
reset synchronizers in their two clocks, with both resets free at every step after power-up
(verification description, Surviving mutants). ``make proofs`` at c42ef95: 28 tasks as
expected in 167 s. Task original passes; task reset_mutant, the count handshake reset with the
core as at 694a281, fails on the held-count assertion at step 33, and the mutant of ring.sby
fails as before. Variants run by hand, not kept as tasks: with ring_clk's period at one clk period,
or at one and a half (clk at four steps, ring_clk levels of three), the transfer register's
assertion in ttcm_config fails; at two clk periods and more it holds.

``make ring-timing`` (tb/unit/ring_timing_tb.v, the crossings alone at 8.51 and 50 ns) on the
RTL of 67030a9::

    ring timing: in_ready after a core reset of at least three ring_clk cycles: 6 to 6 clk cycles
    ring timing: in_ready after a shorter core reset: at most 20 clk cycles (3.40 ring_clk cycles)
    ring timing: count change to the ring domain: at most 3.17 ring_clk cycles idle, 8.99 meeting a transfer

The interface description's bounds are derived from the handshakes (three ring_clk cycles and
four clk cycles after a short reset; 3 ring_clk cycles and one clk cycle, and nine ring_clk
cycles, for the count), and these figures lie within them.

Layout and sign-off (run signoff-reset-crossings)
-------------------------------------------------

The RTL change needs new logic, so the layout was built again rather than changed by a metal-only
ECO: ``make final`` from an empty build folder on 67030a9, 12:01 to 12:48 on 2026-12-23 at 8
threads, with every signal pin at its release 1.5 place. The timing ECO started from -0.086 ns
of hold and +0.136 ns of setup, made 28 small buffers sg13g2_buf_4 and inserted 155 hold
buffers (35 in run record-1.6b, from -0.023 ns). Final database SHA-1
e97fda834f94c06e5803d14c377b104ffd6a0be1, GDS 0a855de7f213aef2dbad2a6844783f9c7365f3df.

``make signoff SIGNOFF_ARGS=--record`` on it (8 threads)::

    SIGNOFF PASS skara_ttcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 7 passed, 0 open, 0 failed
    views: pass

Its notes check then failed on the tables of record-1.6b, as it must, and ``make notes`` with
NOTES_RUN signoff-reset-crossings wrote them again from this run's views; ``make notes-check``
passes. Figures of the run:

* setup +0.197 ns at the slow corner (+0.212 ns in record-1.6b); shift +1.629 ns
* hold +0.048 ns fast, +0.107 ns typical, +0.148 ns slow; shift the same to within 0.1 ps
* power 58.62 mW on the workload at the typical corner (57.96 mW in record-1.6b)
* 47,892 placed cells besides the 1,085 spare cells (1.01 times the planned 47,400), 40,131 at
  synthesis; utilization 46.91%
* clk skew 0.462 ns slow and 0.195 ns fast (own check)
* static drop 0.23% on VDD and 0.15% on VSS; the densest supply segment at 22.2% of its limit
* crossings 7 of 7 (2 reset crossings of rst_n, 4 of ring_rst_n); exceptions: 16, covering
  11,220 of 34,323 timed endpoints (specification, Timing exceptions)
* frame time 8,416 cycles; pins: own check pin-check passes, all 54 signal pins at their
  release 1.5 places

The worst paths (``make worst-paths``)::

    +0.1973 ns setup    u_core/u_engine/u_backward_metric/branch[24] -> u_core/u_engine/stored_q[34] (31 stages)
    +0.2063 ns setup    u_core/u_engine/u_backward_metric/branch[24] -> u_core/u_engine/stored_q[35] (30 stages)
    +0.2078 ns setup    u_core/u_engine/u_backward_metric/branch[24] -> u_core/u_engine/stored_q[6] (29 stages)
    +0.0476 ns hold     u_input/start_config_q[4] -> u_input/frame_length_q[3] (fast corner, 4 stages)

The setup paths run through the backward recursion's add-compare-select into the stored metrics,
as in the earlier layouts, with the launching branch-metric flop (0.67 ns) and one a21oi
(0.52 to 0.98 ns) the largest stages.

``make fill-bound`` on this build, every fill shape grounded: setup +0.132 ns, hold +0.047 ns.

``make density SIGNOFF_CORES=4`` on this GDS (run density-reset-crossings, 1,994 s, beside CI)::

    OPEN  drc          3 of 4 items passed, 1994 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: the chip's ...]

Every rule but TopMetal2 density, the chip's, is clean.

Not run on this layout: a release run under ``--release`` on a fresh clone, and the metal-only
ECO drill, which ran on aee8a61's layout (runs/eco-drill.rst; its change list in eco/drill/
names that layout's instances and runs at aee8a61).
