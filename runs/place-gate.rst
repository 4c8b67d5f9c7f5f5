Placement gate on the first legal placement
===========================================

The placement gate (make flow-check) was first run on the repaired placement of
runs/place-repair.rst. The constraint check read all three SDC files without an
unmatched query or a check_setup warning, and found the six banks legal, but it
failed on the supply pins::

    FAIL 19042 supply pins are not on a supply net of their kind, first u_core/u_engine1/fanout4374/VDD ...
    [INFO PSM-0040] All shapes on net VDD are connected.
    check_constraints: 1 failures with constraints/func.sdc

The buffers that buffer_ports, repair_design and repair_timing insert after the
floorplan were never connected to VDD and VSS, because the flow runs global_connect
only with the power grid. The grid itself was whole, so check_power_grid alone had
not shown it. The hook after detailed placement now ends with global_connect, and
the same placement, legalized and repaired again with it, passes the whole gate::

    check_constraints: constraints/func.sdc and the placed database pass
    check_constraints: constraints/shift.sdc and the placed database pass
    check_constraints: constraints/flow.sdc and the placed database pass

The floorplan check passed on both databases::

     floorplan: core 3078.7 x 1028.2 um, aspect 2.994, starting utilization 52.00%
     keep-outs: 14 bands and strips beside the banks, 0 other cells in them
     pins: 16 north, 10 south, 28 west
     scan: 9471 flops, 9471 on chains, clk chains 1168 1169 1168 1169 1168 1168 1169 1168, ring_clk chains 124
     clock gates: 80 sg13g2_slgcp_1
    check_floorplan: pass

and so did the early sign-off run::

    PASS  constrained  19 of 19 items passed, 75 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  exceptions   3 of 3 items passed, 75 s
    PASS  sdc          23 of 23 items passed, 75 s
    SIGNOFF PARTIAL skara_ttcm (not signed off): 4 passed; not applicable: placement; ...

The floorplan check was also run on a copy of the placed database with iq_ram2
turned to MX and the pin in_valid moved to the east edge. It failed as it should,
with 27 failures, among them::

    FAIL iq_ram2 is MX, expected R0
    FAIL pin in_valid is not on the top edge
    check_floorplan: 27 failures
