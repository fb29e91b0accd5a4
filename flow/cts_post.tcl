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

# ----------------------------------------------------------------------------
# Slow clock pins
# ----------------------------------------------------------------------------
# A sink that the builder hangs on an upper tree net, or a clock gate at
# the end of a long top-level net, sees a slow edge. Such nets are split
# here against the estimate at CTS_CLOCK_SLEW (ps, slowest loaded corner),
# ahead of the repair, which then sees the new arrivals.
source $::env(SAUMUR_FLOW)/clock_split.tcl
if {[eco_clock::split_slow_nets $::env(CTS_CLOCK_SLEW)]} {
    estimate_parasitics -placement
    eco_clock::split_slow_nets $::env(CTS_CLOCK_SLEW)
    estimate_parasitics -placement
}

# The HB delay cells mend hold with far fewer cells than buffers. The
# platform bars them with every other *xp* cell.
unset_dont_use [get_lib_cells */HB*]

repair_timing_helper

# The repair stops with RSZ-0064 at the attr_ port registers of u_shade
# (route5, route6): the short path from attr_valid and the long one from
# attr_addr share the register's input, so buffers there would cost the
# long path its setup. A delay cell on the short path's own pin, where the
# long path does not pass, holds without that cost (hold_mend.tcl).
source $::env(SAUMUR_FLOW)/hold_mend.tcl
set short [eco_hold::mend 200 $::env(HOLD_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)]
utl::report "cts: [llength $short] hold endpoints below zero after the delay cells"
detailed_placement
report_clock_branches
