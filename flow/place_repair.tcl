# Setup is repaired once the cells are legal, so that the fanout trees that repair_design
# builds from the smallest buffers are resized before they are judged. Hold waits for the tree.
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 960 "placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement

# cells added since the floorplan get their supply pins
global_connect
