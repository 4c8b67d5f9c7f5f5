Capture register fences in global placement
===========================================

The first placements of the full RTL (RTL edits between commits 57b0bc1 and
210f379) fenced each bank's read capture register into the band along its
pins with an exclusive region. Global placement never converged. With
routability-driven placement on, the placer inflated the cells and then gave up::

    [INFO GPL-0051] Inflated area:              1940629.250 um^2 (+140.12%)
    [INFO GPL-0053] Target density 1.1709 exceeds the maximum allowed 0.9900.
    [WARNING GPL-0999] Revert to iter:  484 overflow: 0.250 HPWL: 2947217251

With routability-driven placement off, the same stop came earlier::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    Divergence occured in 1 regions.
    [WARNING GPL-0999] Revert to iter:  262 overflow: 0.250 HPWL: 2877252066

The top-level overflow was still above 0.6 when a fence of 15 to 32 flops
diverged, and the placer reverted every region to its snapshot. The cells were
left in clumps in the middle of the core, and legalization of the first run was
stopped after ten minutes. The pre-legalization timing of that run is in the
table for reference only.

The fences were replaced. Each capture flop is now fixed in the band opposite its
own read data pin, alternating over the two rows nearest the bank, and the rest of
the band and the keep-out strips beside it are covered by placement blockages. The
first attempt blocked the whole band, and the detailed placer rejected the fixed
flops on blocked sites (``[WARNING DPL-0004] Placed in rows check failed (124)``).
The blockages now leave the flops' own sites free, with two spare sites to the
right of each flop, because repair_design swapped one flop for its wider twin
(``Placed in rows check failed (1)``, ``u_memory/ext_ram1/read_data[1]``).

============================  ==================  ==================
                              fences              fixed capture flops
============================  ==================  ==================
final global overflow         0.250 (reverted)    0.0997 (iteration 469)
HPWL after global placement   4.12e6 um           2.89e6 um
legalization                  stopped             passes
============================  ==================  ==================

Routability-driven placement was switched off after the first failure and on
again once the fences were gone (runs/place-routability.rst). The fences alone
were the cause.
