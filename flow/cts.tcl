# Port budgets follow the tree, so the constraints are read again once it is built and
# timing is repaired here rather than in the stock step. SDC_FILE is unset by now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
