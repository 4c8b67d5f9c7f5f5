Spare cells
===========

The spare cells of the specification (Spare cells) as flow/spares.tcl placed them in the layout of release 1.6, and the own checks that hold them, as run on the record build of release 1.6 (commit 5b63604's design; the release run rebuilt the same final database, SHA-1 2128b3f0).

Placement
---------

flow/spares.tcl places 70 groups on a staggered lattice of 146.9 um pitch over the core less 20 um at each edge, off the banks, their pin bands and the pin openings between the banks, at the tapcell step. Each group has a scan flop (sg13g2_sdfrbpq_1), a mux2, an xor2, two nand2, two nor2, an inverter, an a21oi, an o21ai, a buf_4 and four tie cells, and every even group a clock gate (sg13g2_slgcp_1): 1,085 cells, 15,685 um2, 1.99% of the placed standard-cell area and 0.92 points of the utilization (own check final-checks of run release-1.6).

The spare-cell check
--------------------

``make spare-check`` on the final database of the release run (own check spare-check; the same on the record build)::

    spare cells: 1085 in 70 groups, 15685.5 um2, 0 used
    PASS spare_present 1085/1085
    PASS spare_place 1085/1085
    PASS spare_inputs 1925
    PASS spare_outputs 805
    PASS spare_ties 280
         280 tie nets, at most 8 loads each (limit 8)
    PASS spare_scan 70

    reach from 47728 placed functional cells, Manhattan between cell centres
    kind    left  longest um  cell                             nearest spare
    flop      70       336.8  output818                        spare_g36_flop0
    gate      35       433.7  u_core/u_engine/u_window/_5231_  spare_g54_gate0
    mux       70       335.2  output818                        spare_g36_mux0
    xor       70       338.6  output818                        spare_g33_xor0
    nand     140       326.0  output827                        spare_g35_nand0
    nor      140       331.8  output827                        spare_g35_nor0
    inv       70       337.1  output827                        spare_g35_inv0
    aoi       70       338.3  output827                        spare_g32_aoi0
    oai       70       335.9  output827                        spare_g32_oai0
    buf       70       332.8  output827                        spare_g32_buf0

output818 and output827 are the port buffers of in_ready and of a south output in the pin openings between the banks, north and south, where no group fits. The clock gates stand in every other group, so their reach is longer.

The check seen to fail
----------------------

``make spare-check-faults FINAL_DB=build/flow/routed.odb`` (scripts/spare_faults.tcl writes the bad copies) on the routed database of the record build::

    spare fault unchanged: database as built, check passes, as expected
    spare fault missing: spare_g00_mux0 removed, check fails (spare_present), as expected
    spare fault rewired: spare_g00_gate0/GATE moved from spare_g00_low1 to net1931, check fails (spare_inputs), as expected

``make spare-chain-fault`` puts spare_g00_flop0 at the head of scan chain 0 in a copy of the global placement, and the CI placement gate (scripts/check_floorplan.tcl) fails on it::

    FAIL chain 0 reaches spare flop spare_g00_flop0
    spare chain fault: the check failed, as it must

Before that fix the gate failed on every layout with spare cells ('70 scan flops are on no chain'; design review, R44). The own check scan-shift fails on the same bad copy (``make scan-shift CHECKS_DESIGN=build/checks/chain_fault/global.odb``)::

    scan shift: chain 0 reaches spare flop spare_g00_flop0
    scan shift: 0 of 9 chains pass
