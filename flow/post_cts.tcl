# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again once the tree exists, and timing is repaired against it here.
set ::clock_tree_built 1
read_sdc $::env(LUBECK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
