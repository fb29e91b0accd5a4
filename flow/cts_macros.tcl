# ============================================================================
# cts_macros.tcl  SRAM clock pins onto the register tree
# ============================================================================
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set count 0

foreach entry $::sram_clocks {
    lassign $entry name pin_name net_name
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $pin_name]
    set root  [$block findNet $net_name]
    lassign [$iterm getAvgXY] found pin_x pin_y

    # nearest leaf buffer of the macro's own branch
    set best ""
    set best_distance 1e30
    foreach leaf [clock_leaf_nets $root] {
        set driver [clock_net_driver $leaf]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no register leaf below $net_name for $name" }

    # Hung on a register leaf, an SRAM clock pin (25 fF, tens of um away)
    # slowed that leaf past the slew limit and came late to its own inputs.
    # It gets a buffer of the leaf's cell beside the pin, fed from the net
    # above the leaf, so it is clocked at the leaf's level and alone.
    set parent ""
    foreach input [$best getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
    }
    if {$parent eq ""} { error "cts: leaf buffer [$best getName] has no input net" }

    set master [$best getMaster]
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$count"]
    set net    [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} { $buffer_pin connect $parent }
        if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $net }
    }
    $iterm connect $net

    # beside the pin, outside the macro's halo
    set box [$inst getBBox]
    set gap [expr {round(2.5 * $units)}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED

    utl::report [format "cts: %s/%s on clkbuf_macro_%d (%s) from %s, leaf buffer %s %.1f um away" \
        $name $pin_name $count [$master getName] [$parent getName] [$best getName] \
        [expr {$best_distance / double($units)}]]
    incr count
}

detailed_placement
