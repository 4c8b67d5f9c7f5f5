Layout rebuilt on the floorplan with row clearance
==================================================

The whole flow ran again from synthesis (``make route``, then ``make final``) with rows
kept 0.5 um from every bank edge (runs/signoff-route.rst), on the RTL of c4b268e and the
flow of 2e1fe92. The outline is unchanged (core 3,112.32 x 1,035.72 um, 52.00% starting
utilization), and scripts/check_floorplan.tcl passes on the new floorplan and placement,
with the capture flops one row further from the I/Q banks' pins::

    iq_ram0: R0 at (7.68 850.50), 15 capture flops in its band, at most 0.5 um across from their pins
    check_floorplan: pass

Detailed routing converged to 0 violations in 50 minutes, and one antenna round for 12
nets took the stage to 83 minutes. The ECO then found the routed block at -0.505 ns
(setup) and -0.075 ns (hold) on its sign-off extraction, upsized 305 small buffers
(-0.292 ns estimated), and repair_timing reached +0.004 ns with four more resizes; hold
was repaired to a 60 ps margin with 15 cells, and 3,380 nets were routed again.
