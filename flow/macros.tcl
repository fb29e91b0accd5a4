# ============================================================================
# macros.tcl  Macro placement and hold-buffer room
# ============================================================================
source $::env(OBJECTS_DIR)/floorplan_plan.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
foreach macro $::floorplan_macros {
    lassign $macro role name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Pin-side keep-outs
# ----------------------------------------------------------------------------
# A soft blockage along each macro's pin edge keeps global placement away
# from the pins, so that the hold buffers that every input needs can be
# legalized there later.
set halo [expr {$::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron]}]
set room [expr {round(3.0 * [$block getDbUnitsPerMicron])}]

foreach macro $::floorplan_macros {
    set inst [$block findInst [lindex $macro 1]]
    set box  [$inst getBBox]
    set pin_x 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        incr pin_x $x
        incr count
    }
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$pin_x / $count > $center} {
        set x0 [expr {round([$box xMax] + $halo)}]
        set x1 [expr {$x0 + $room}]
    } else {
        set x1 [expr {round([$box xMin] - $halo)}]
        set x0 [expr {$x1 - $room}]
    }
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
}
