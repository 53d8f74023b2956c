# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival of the registers once the tree exists
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
