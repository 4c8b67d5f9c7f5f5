Antenna diodes at the banks' and the block's edges: the sign-off run of record
==============================================================================

The own check antenna_gds (scripts/antenna_gds.py) reads the final GDS with the banks' own
metal and gates, under a copy of the kit's antenna deck in which a diode or driver protects only
the metal that joins it. On the layout of run signoff-reset-crossings it found two bank address
inputs over the limit of 200, which the sign-off's antenna check passes (runs/antenna-strict.rst;
design review, R48). The RTL is unchanged (67030a9); only the flow changed.

The repair
----------

* flow/edge_diodes.tcl puts an sg13g2_antennanp on the net beside each signal input of a bank,
  beside each cell input that a bank's output drives and beside each cell input that an input
  port drives, within 40 um of the pin, and legalizes the new diodes alone. flow/route_diodes.tcl
  runs it after global routing and its repairs (1,138 diodes beside 1,151 pins, 752 within 10 um,
  the farthest 37.7 um away), and then repair_antennas with a ratio margin of 20%. The ECO
  (flow/eco.tcl) runs it again for pins that its buffers split from their diodes (none in these
  runs) and for the cell inputs listed in flow/antenna_pins.txt (flow/antenna_pins.tcl).
* The stages from the floorplan to the clock tree are unchanged and were built from an empty
  build folder (``make cts``, 06:45 to 06:52 on 2026-12-24, 8 threads).

Run signoff-edge-diodes-a
-------------------------

The edge diodes alone, without the margin step and without the list: ``make grt`` and ``make
final`` (07:06 to 07:52), final database SHA-1 79838ab6, GDS fd1f79ff; ``make signoff
SIGNOFF_ARGS=--record`` (07:55)::

    SIGNOFF PASS skara_ttcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 7 passed, 0 open, 1 failed

The failed check was antenna_gds, with one gate pair over the limit, not at a bank::

    Ant.b_Metal4 to TopMetal2: ratio 200.2, gates at x 1089.34, y 571.38 and 573.12

The gates are input A1 of u_core/u_engine/_2601_ (sg13g2_a221oi_1), on net
u_core/u_engine/_0654_. ``check_antennas -net u_core/u_engine/_0654_ -verbose`` on the final
database gives that pin 199.66 cumulative on Metal4 against 200, and 205.40 on Metal5 against
12,648, where a diffusion joins the net. OpenROAD counts no Metal1 inside the cell, and the
kit's deck does. ``repair_antennas -ratio_margin 50`` on the ECO's routed database found no
violation (GRT-0012): after detailed routing it applies no margin. Its figures besides: setup
+0.199 ns, hold +0.049 ns, 58.59 mW, 49,016 placed cells, clk skew 0.470 ns.

Run signoff-edge-diodes
-----------------------

The margin step after global routing (flow/route_diodes.tcl) found no net within 20% of a limit
on its global route and added no diode. The ECO gave the listed input
u_core/u_engine/_2601_/A1 a diode 2.2 um from its pin and routed its net again; 142 hold buffers
from -0.086 ns, 5 small buffers made sg13g2_buf_4. ``make final`` ended at 10:18 (final database
SHA-1 9e6327b2, GDS cc154b41); ``make signoff SIGNOFF_ARGS=--record`` (10:19 to 10:51, 8
threads; it ran the ECO, decap and fill stages again, since flow/flow.mk's list of ECO inputs had
changed, and built the same two files)::

    SIGNOFF PASS skara_ttcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 8 passed, 0 open, 0 failed
    views: pass
    antenna_gds: 31 rules read ... (SHA-1 cc154b41)
    PASS antenna_gds no marker in any of the 31 rules

Its notes check failed on the tables of run signoff-reset-crossings, as it must, and ``make
notes`` with NOTES_RUN signoff-edge-diodes wrote them again from this run's views; ``make
notes-check`` passes. Figures of the run:

* setup +0.199 ns at the slow corner; shift +1.642 ns
* hold +0.049 ns fast, +0.101 ns typical, +0.150 ns slow; shift the same to within 0.1 ps
* power 58.59 mW on the workload at the typical corner (58.62 mW in run signoff-reset-crossings)
* 49,017 placed cells besides the 1,085 spare cells, 1,155 of them antenna diodes (1,139 of
  flow/edge_diodes.tcl, 16 of OpenROAD's repairs); 40,131 at synthesis; utilization 47.25%
* clk skew 0.470 ns slow and 0.194 ns fast (own check)
* static drop 0.22% on VDD and 0.13% on VSS; the densest supply segment at 21.7% of its limit
* crossings 7 of 7; exceptions: 16, covering 11,228 of 34,327 timed endpoints
* frame time 8,416 cycles; pins: own check pin-check passes, all 54 signal pins at their
  release 1.5 places

The worst paths (``make worst-paths``)::

    +0.1987 ns setup    u_core/u_engine/u_backward_metric/branch[24] -> u_core/u_engine/stored_q[34] (31 stages)
    +0.2145 ns setup    u_core/u_engine/u_backward_metric/branch[32] -> u_core/u_engine/beta_copy_q[56] (31 stages)
    +0.2166 ns setup    u_core/u_engine/u_forward/metric[67] -> u_core/u_engine/u_forward/metric[21] (28 stages)
    +0.0489 ns hold     u_input/start_config_q[4] -> u_input/frame_length_q[3] (fast corner, 4 stages)

``make fill-bound`` on this build, every fill shape grounded: setup +0.141 ns, hold +0.045 ns.

``make density SIGNOFF_CORES=4`` on this GDS (run density-edge-diodes, 2,231 s, beside CI)::

    OPEN  drc          3 of 4 items passed, 2231 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: the chip's ...]

Every rule but TopMetal2 density, the chip's, is clean.

``.ci/run`` on a fresh clone of 35c2d1c with an empty HOME: ci: 6 passed, 0 failed, in 641 s.

Not run on this layout: a release run under ``--release`` on a fresh clone, and the metal-only
ECO drill, which ran on aee8a61's layout (runs/eco-drill.rst).
