Placement of the one-engine block
=================================

The one-engine RTL (commit 3719c0f) was taken through synthesis, floorplan, global
placement and the placement stage with repair (make place), with the flow changed in
four places: the banks stand around the core's centre line, the placement density
follows the utilization, the TopMetal1 straps are 113.4 um apart, and CI stops after
global placement. The clock tree and routing were not started.

Synthesis gave 39,976 standard cells, of which 1,847 are buffers and 3,478 inverters
(34,651 without them), with 5,669 flops and 48 clock gates. Outline sizing counted
5,620 flops as scan flops after the dead logic was removed::

    [INFO FLW-0900] outline: cells 652825 um2 (5620 flops as scan, 766 tie copies), macros 482538 um2, core 2556.0 x 854.3 um, utilization 52.00%

The die is 2,571.36 x 869.40 um. The eight clk chains hold 687 flops each and the
ring_clk chain 124.

Bank placement
--------------

With two engines each half of the core read its own banks, so the banks stood at the
corners. The one engine reads all six, so the two bank rows now stand around the
centre line, the extrinsic banks on the south edge and the I/Q banks on the north
edge, with a 96 um opening at the centre of each row for the symbol and byte pins.
From the centre of the core, the capture registers of an extrinsic bank are then
about 590 um away on average instead of about 1,140 um at the corners, and those of
the I/Q banks 390 to 640 um instead of 1,140 to 1,390 um. The path from the I/Q banks
to the byte pins shortens from about 1,700 um to about 950 um.

After placement no path that touches a bank is near the clock. The worst from any
capture register has 5.49 ns of slack (iq_ram1 to the output unit), the worst into a
bank 6.38 ns (ext_ram1/B_MEN), and the worst to a byte pin 2.43 ns. The worst paths
are fanout trees inside the core:

======================================================  ======  =====  ==========================
start and end                                           slack   cells  buffers on the path
======================================================  ======  =====  ==========================
u_control/last_window_q[2] to u_permute/window_index_q  +0.060  29     12, 4.1 ns
u_backward_metric/branch[25] to beta_copy_q[35]         +0.164  29     5, 2.1 ns
u_forward/metric[11] to u_forward/metric[6]             +0.196  28     4, 2.3 ns
step7_q[4] to beta_copy_q[12]                           +0.220  24     15, 4.6 ns
======================================================  ======  =====  ==========================

Figures are in the functional constraints at the slow corner, with ideal clocks and
placement parasitics (flow/report_timing.tcl, the timing half of make flow-report).
Since none of these paths runs to or from a bank, the bank placement was kept as
derived. The worst hold with ideal clocks is -0.683 ns at
u_memory/ext_ram0/u_sram/B_BM[0], as expected before the tree.

Placement density
-----------------

The two-engine placement ran at a fixed target density of 0.60 against a free-area
utilization of 0.48, so the placer packed the cells into the middle and left empty
bands at the west and east ends between the bank rows. The target now follows the
utilization (PLACE_DENSITY_LB_ADDON = 0.10)::

    Placement density is 0.49700000643730163, computed from PLACE_DENSITY_LB_ADDON  0.10 and lower bound 0.4300000071525574

The cells now cover the whole core. A global route of the placed database with the
global-route stage's layer adjustments had no overflow::

    Metal2          157772         80306           50.90%             0 /  0 /  0
    Metal3          272743        141430           51.85%             0 /  0 /  0
    Total          1434882        332683           23.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3217341 um

Outside the banks, 534 of the 33,518 routing cells are at 90% or more and 37 at
100%, almost all along the pin edges of the banks next to the centre openings.

Placement gate at global placement
----------------------------------

CI now ends the flow at the global placement stage (make global-place, the flow's
steps 3_1 to 3_3 with scan stitching and pin placement) and runs the gate on that
database. The first run of check_constraints on it failed twice. The port buffers that
global placement inserts had no supply connection, since the flow connects them only
after detailed placement, and check_power_grid reported every movable cell as
unconnected, because cells stand on no row before legalization::

    FAIL 104 supply pins are not on a supply net of their kind, first output837/VDD ...
    FAIL VDD grid: PSM-0069

A hook after global placement (flow/place_connect.tcl) now runs global_connect, and
on a globally placed database the grid is checked with the fixed instances only (the
banks and the capture flops). A test with the Metal4 and Metal5 supply shapes over one
bank removed showed that this still finds an unconnected bank. What needs legal cells
is printed as not checked::

    NOT CHECKED that the rails reach the supply pins of the movable cells, which stand on no row before legalization
    NOT CHECKED that no other cell stands in the bands and keep-outs, since cells are not legal after global placement (437 overlap them now)
    check_floorplan: pass after global placement, with 1 of its items not checked (NOT CHECKED above)

On a copy of the database with iq_ram2 turned to MX, in_valid moved to the east edge
and one cell's supply pin disconnected, check_floorplan reported 23 failures and
check_constraints 4. The early sign-off run on the globally placed database passed
lock, sdc, constrained and exceptions (SIGNOFF PARTIAL, 4 passed). make ci in a copy
of the working tree passed all four steps in 623 s, of which synthesis took 1.3
minutes, the floorplan 1.0, global placement 3.3 and the gate 2.2.

=====================================  =======================  =======================
                                       two engines              one engine
                                       (place-wires, c4b268e)   (this run, 3719c0f)
=====================================  =======================  =======================
cells at synthesis                     76,159                   39,976
core                                   3,112.32 x 1,035.72 um   2,556.00 x 854.28 um
target density                         0.60                     0.497
placed standard cells                  83,686                   44,594
standard cell area                     1,296,465 um2            709,969 um2
utilization with banks                 55.19%                   54.61%
WNS / TNS, func, slow, ideal clocks    -0.025 / -0.025 ns       +0.060 / 0 ns
worst hold, ideal clocks               -0.659 ns                -0.683 ns
placement steps 3_1 to 3_5             20.7 minutes             11.5 minutes
make ci                                36 minutes               10.4 minutes
=====================================  =======================  =======================

The power grid was rebuilt with the new strap pitch but its drop was not analyzed,
since that needs the routed block and the workload's power. The clock tree, routing,
the fast corner and the shift mode were not run on this placement.
