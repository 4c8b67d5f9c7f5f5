Detailed route with fill placed ahead of the router
===================================================

The first detailed route started from the global route of runs/grt-wires.rst (RTL of
c4b268e) with plain fill cells (sg13g2_fill_1 and sg13g2_fill_2, no decap) placed in a
hook ahead of detailed_route, so that the router would see them. Routing itself
converged in 37 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:25:38, elapsed time = 00:37:05, memory = 5233.42 (MB), peak = 5740.02 (MB)
    [INFO GRT-0012] Found 8 antenna violations.

The antenna repair that follows then had no free site for its eight diodes, because the
fill already covered every gap, and the stage stopped before writing its database::

    [INFO DPL-0034] Detailed placement failed on the following 8 instances:
    [ERROR DPL-0036] Detailed placement failed.

The fill now goes in after routing and antenna repair, as in the stock flow (flow/route.mk).
The run wrote no routed database, so nothing of it is kept; 47 minutes were lost.
