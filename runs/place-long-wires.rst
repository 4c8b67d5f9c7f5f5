Long wires at placement
=======================

Commit c4b268e gave the window read register and the backward metric a copy each,
and every symbol-metric unit its own mode register, to cut the loads that limited
the placement of record. Placed on the same flow, the worst path got worse, not
better, and the cause was a wire rather than logic::

    Startpoint: u_core/u_engine1/u_forward_metric/axis_offset.qam$_DFFE_PN0P_
    Endpoint: u_core/u_engine1/u_forward_metric/label_distance_q[2]$_DFF_PN0_
    Fanout  Cap    Slew   Delay   Time
         1  0.155  1.995  1.510   7.836 ^ .../_5341_/Y (sg13g2_a21oi_1)
                                 -0.422   slack (VIOLATED)

A single sg13g2_a21oi_1 drove 0.155 pF, more than a millimetre of wire, into the
register. The stock repair_design buffers for slew, capacitance and fanout but not
for length, and this net's slew had been legal before detailed placement moved its
ends apart. The setup repair that follows could not mend it.

The post-placement hook (flow/place_repair.tcl) now runs repair_design with a
maximum wire length of 400 um, legalizes, and only then repairs setup. A trial on
the placed database buffered 1,231 long wires with 1,932 buffers and took the
functional slack from -0.422 ns to -0.156 ns before setup repair and +0.075 ns after
it. The placement stage was run again with the hook (make place from the
floorplan of c4b268e):

===================================  ==============  ==============
                                     without         with wire
                                     wire limit      limit
===================================  ==============  ==============
WNS, func, slow, ideal clocks        -0.422 ns       -0.025 ns
TNS                                  -3.114 ns       -0.025 ns
WNS in the flow SDC after repair                     -0.060 ns
placed standard cells                                83,686
cell area                                            1,296,465 um2
===================================  ==============  ==============

The limit of 400 um is below the length the resizer considers optimal for this
kit (it warns that wires under 1,471 um add delay), but the slack gained outweighs
it on these nets. The worst path is now u_engine0/step7_q[4] into the backward
metric copy (26 cells). Hold is left for the clock tree (-0.659 ns at the SRAM
inputs with ideal clocks). The clock tree and global route of runs/cts-tree.rst and
runs/grt-layers.rst were made on the earlier placement and were not repeated here.
