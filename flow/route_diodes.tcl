# After global routing and its repairs: an antenna diode beside each bank input and each cell input
# on a bank's output or on an input port (flow/edge_diodes.tcl), and the global routes of their nets
# made again. Then a diode for each net within 20% of an antenna limit on its global route.
# OpenROAD's antenna check counts no Metal1 inside a cell, which the kit's deck counts, so a net
# just under the limit in OpenROAD can be just over it on the GDS (scripts/antenna_gds.py), and
# repair_antennas applies its margin on global routes only.
source $::env(PROJECT_FLOW)/banks.tcl
source $::env(PROJECT_FLOW)/edge_diodes.tcl
global_route -start_incremental
place_edge_diodes $::edge_diode_reach
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
repair_antennas -ratio_margin 20 -iterations 3
utl::info FLW 996 "placement violations after the antenna repair: [check_placement -verbose]"
