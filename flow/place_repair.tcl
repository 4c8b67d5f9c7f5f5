# the flow's layer parasitics (flow/layer_rc.tcl), which the stock step has replaced with the platform's
source $::env(LAYER_PARASITICS_FILE)

# Long wires are buffered first: the stock repair_design left nets of over a millimetre on
# single small drivers (2 ns of slew into label_distance_q at commit c4b268e), which setup
# repair could not mend.
repair_design -max_wire_length 400
detailed_placement
estimate_parasitics -placement

# Setup is repaired once the cells are legal, so that the fanout trees that repair_design
# builds from the smallest buffers are resized before they are judged. Hold waits for the tree.
repair_timing_helper -setup
detailed_placement
utl::info FLW 960 "placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement

# cells added since the floorplan get their supply pins
global_connect
