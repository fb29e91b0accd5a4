# ============================================================================
# eco.tcl  Timing and slew ECO on the routed database
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
# A round's input: the routed base run (5_0_base) in the first round, the
# first round's routed result in the second (flow/flow.mk).
set eco_input [expr {[env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_0_base"}]
set ::env(ECO_INPUT) $eco_input
if {![env_var_exists_and_non_empty ECO_SPEF]} { error "eco: ECO_SPEF names no parasitics" }
load_design $eco_input.odb $eco_input.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted parasitics of the round's input
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# The written SDC keeps the port budgets' reference registers that the
# tree step chose on estimated wires, while sign-off chooses them again on
# the extracted parasitics. Route9's ECO read +9.22 ps of hold where
# sign-off read +5.8 ps, on ret_data[250]. The constraints are read again
# here, so that the repair measures the ports as sign-off does.
set ::clock_tree_built 1
source $::env(SAUMUR_SDC)

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Snapshot of placement
# ----------------------------------------------------------------------------
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Flavour trims
# ----------------------------------------------------------------------------
# Sign-off holds clock pins to 60 ps at TT; the trims aim 3 ps under it.
source $::env(SAUMUR_FLOW)/eco_hold.tcl
source $::env(SAUMUR_FLOW)/eco_clock.tcl
set tt_clock_limit 57
set clock_left [eco_vt::clock_trim $tt_clock_limit]
set port_left [eco_vt::port_skew_trim clk $::env(ECO_PORT_SKEW) $::env(ECO_SETUP_FLOOR)]
eco_vt::hold_trim $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_FLOOR)
eco_vt::hold_clock_trim 0
set setup_left [eco_vt::setup_trim $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
set hold_left  [eco_vt::hold_trim $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_FLOOR)]

# Sign-off's limit is 60 ps; a pin that the trims leave between 57 and 59
# ps keeps the routing.
set clock_over [lmap line $clock_left { if {[lindex $line 1] <= 59} continue; set line }]
set worst_setup [eco_vt::worst max]
set worst_hold  [eco_vt::worst min]
utl::report [format "eco: %d flavour changes; %d clock pins over %d ps at TT, %d over 59 ps; setup %.2f ps, hold %.2f ps; %d setup and %d hold endpoints below zero" \
    $eco_vt::swaps [llength $clock_left] $tt_clock_limit [llength $clock_over] $worst_setup $worst_hold $setup_left $hold_left]

# With nothing left that needs a new cell, the routing stands as it is.
# A slew, capacitance or fanout miss needs repair_design even where timing
# is met: run route11's scan enable reached 106 flop pins at up to 392 ps
# after detailed routing, against the 320 ps limit.
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                             + [sta::max_fanout_violation_count]}]
utl::report "eco: $electrical_misses slew, capacitance and fanout misses"
if {![llength $clock_over] && !$electrical_misses && $worst_setup >= $::env(ECO_SETUP_FLOOR) \
        && $worst_hold >= $::env(ECO_HOLD_FLOOR)} {
    utl::report "eco: flavour changes only, no cell moved or added, the routing is kept"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
    exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# Clock nets whose loads see a slower edge than ECO_CLOCK_SLEW (ps, at the
# slowest loaded corner) are split ahead of the timing repair, which then
# sees their new arrivals.
eco_clock::split_slow_nets $::env(ECO_CLOCK_SLEW)

unset_dont_use [get_lib_cells */HB*]
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

# Only new and grown cells may move, so every other route stays. Run
# route3's ECO lost the access point of an untouched flop's SE pin beside
# a new delay cell (DRT-1231), so new cells keep a site clear on each side.
proc eco_legalise {block placed} {
    set locked {}
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} {
            if {![[$inst getMaster] isFiller]} { lappend added $name }
            continue
        }
        set before [dict get $placed $name]
        set master [$inst getMaster]
        if {[lindex $before 0] ne [$master getName]} {
            set old [[ord::get_db] findMaster [lindex $before 0]]
            if {$old eq "NULL" || [$old getWidth] != [$master getWidth]} continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set padded [get_cells -quiet $added]
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 1 -right 1
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    utl::report "eco: [llength $padded] of [llength $added] new cells placed with a site clear on each side"
}
eco_legalise $block $placed

# Hold endpoints that repair_timing leaves (RSZ-0064) get delay cells on
# the input pin of the short path with the most setup slack.
set short [eco_hold::mend 200 $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_FLOOR)]
eco_legalise $block $placed

puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# A cell that only changed flavour keeps its wires: the flavours share one
# footprint and pin layout (eco_hold.tcl, Flavour trims).
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed $name]} {
        set before [dict get $placed $name]
        if {$before eq $now} continue
        regsub {_ASAP7_75t_(R|L|SL)$} [lindex $before 0] "" cell_before
        regsub {_ASAP7_75t_(R|L|SL)$} [lindex $now 0] "" cell_now
        if {$cell_before eq $cell_now && [lrange $before 1 end] eq [lrange $now 1 end]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach name [concat $eco_hold::touched $eco_clock::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
# Instances whose pin stopped an earlier attempt of this stage with
# DRT-1231 (flow/flow.mk keeps the list) have every net rerouted.
set access_pins {}
if {[env_var_exists_and_non_empty ECO_ACCESS_PINS] && [file exists $::env(ECO_ACCESS_PINS)]} {
    set handle [open $::env(ECO_ACCESS_PINS) r]
    set access_pins [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
}
foreach pin $access_pins {
    # The router names the pin as the database does, with escaped brackets.
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin]]] }
    if {$inst eq "NULL"} { error "eco: no instance for pin $pin of $::env(ECO_ACCESS_PINS)" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
utl::report "eco: [llength $access_pins] pins of earlier DRT-1231 stops, their instances' nets rerouted"
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
utl::report "eco: [dict size $touched] nets touched, $rewired wires removed"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing of the touched nets
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
                     -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
# One detailed route in this session. A stop on DRT-1231 (a pin without
# access point) ends the stage; flow/flow.mk then reads the pin from this
# log and runs the stage again in a new session, with the wires of every
# net on that pin's instance removed above. A second detailed_route in the
# same session starts from the stopped one's partial routing: in run
# route8 it kept 439 violations through 60 iterations.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
file delete -force $drc_report
detailed_route {*}$route_args

# The router ends with its violations left in its report, not with an
# error: the stage fails on any.
if {![file exists $drc_report]} { error "eco: no routing report $drc_report" }
set handle [open $drc_report r]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations > 0} { error "eco: $violations routing violations left in $drc_report" }
utl::report "eco: detailed route left no violation"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
    error "eco: the database has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
