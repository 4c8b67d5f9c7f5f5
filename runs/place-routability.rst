Routability-driven placement
============================

Routability-driven global placement had been switched off after the first
placement of the full RTL, when its inflation (+140%) came just before the fence
divergence described in runs/capture-fences.rst. With the capture flops fixed and
no fences, it was tried again on the same floorplan (commit 210f379). It now
converges, and its congestion estimate hardly moves
the cells::

    [INFO GPL-0042] Number of overflowed tiles: 339 (0.55%)
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0221
    [INFO GPL-0051] Inflated area:                 975.066 um^2 (+0.08%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
          881 |   0.0999 |  2.795765e+06 |          |  1.91e-07 |

After repair_design, legalization and the setup repair of the post-placement hook,
in the flow's constraints at the slow corner:

===========================  ===============  ===============
                             routability off  routability on
===========================  ===============  ===============
HPWL after global placement  2.809e6 um       2.796e6 um
buffers from repair_design   not read         9,504
WNS after setup repair       -0.268 ns        -0.151 ns
TNS after setup repair       -33.2 ns         -7.9 ns
violating endpoints          305              94
===========================  ===============  ===============

Routability-driven placement is on again (the stock setting). The global placement
of this trial ran with four threads against the flow's eight, so the placement of
record was made again through make place.
