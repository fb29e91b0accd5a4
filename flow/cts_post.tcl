# ============================================================================
# cts_post.tcl  Macro clocks, branch balance, port budgets and repair
# ============================================================================
set block [ord::get_db_block]

source $::env(SAUMUR_FLOW)/clock_tools.tcl

# ----------------------------------------------------------------------------
# Macros onto the register tree
# ----------------------------------------------------------------------------
source $::env(SAUMUR_FLOW)/cts_macros.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch latencies
# ----------------------------------------------------------------------------
report_clock_branches
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# The port delays count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(SAUMUR_SDC)

estimate_parasitics -placement

# The HB delay cells mend hold with far fewer cells than buffers. The
# platform bars them with every other *xp* cell.
unset_dont_use [get_lib_cells */HB*]

repair_timing_helper
detailed_placement
report_clock_branches
