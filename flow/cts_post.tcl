# ============================================================================
# cts_post.tcl  Port budgets against the built tree, then repair
# ============================================================================
# The port delays count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(SAUMUR_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
