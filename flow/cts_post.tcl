# ============================================================================
# cts_post.tcl  Macro clocks, branch balance, port budgets and repair
# ============================================================================
set block [ord::get_db_block]

source $::env(SAUMUR_FLOW)/clock_tools.tcl

# ----------------------------------------------------------------------------
# Macros onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM takes the leaf of its own branch whose buffer stands nearest to
# its clock pin, so that it is clocked with the registers around it.
foreach entry $::sram_clocks {
    lassign $entry name pin_name net_name
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $pin_name]
    set root  [$block findNet $net_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf [clock_leaf_nets $root] {
        set driver [clock_net_driver $leaf]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no register leaf below $net_name for $name" }
    $iterm connect $best
    utl::report [format "cts: %s/%s on %s, %.1f um from its buffer" $name $pin_name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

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
