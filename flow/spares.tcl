# ============================================================================
# spares.tcl  Spare cell groups over the standard-cell rows
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $units)}]

# group contents, as role and cell
set ::spare_cells {
    nand2_0 NAND2x1
    nand2_1 NAND2x1
    nor2_0  NOR2x1
    nor2_1  NOR2x1
    inv_0   INVx1
    inv_1   INVx1
    ao21    AO21x1
    oa21    OA21x2
    ao22    AO22x1
    buf     BUFx2
    flop    SDFHx1
}

# ----------------------------------------------------------------------------
# Keep-outs: the macros. The rows already stop at their halos.
# ----------------------------------------------------------------------------
set ::keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the group's origin snapped to the row under (x, y), or an empty list
proc spare_site {x y width height} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        set site [[$row getSite] getWidth]
        set x0 [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        set y0 [$box yMin]
        set x1 [expr {$x0 + $width}]
        set y1 [expr {$y0 + $height}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
        foreach keepout $::keepouts {
            lassign $keepout a b c d
            if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} { return {} }
        }
        return [list $x0 $y0]
    }
    return {}
}

# ----------------------------------------------------------------------------
# Flavour of the cells around each grid point
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set ::flavours [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} continue
    lassign [$inst getLocation] x y
    set key [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
    dict incr ::flavours $key,$vt
}

proc spare_flavour {key} {
    set best R
    set most 0
    foreach vt {L R SL} {
        set count 0
        if {[dict exists $::flavours $key,$vt]} { set count [dict get $::flavours $key,$vt] }
        if {$count > $most} {
            set best $vt
            set most $count
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# One group: cells side by side in one row, every input tied low
# ----------------------------------------------------------------------------
set width 0
foreach {role cell} $::spare_cells {
    set width [expr {$width + [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]}]
}
set tie_width [[$db findMaster TIELOx1_ASAP7_75t_R] getWidth]
set width  [expr {$width + 2 * $tie_width}]
set height [[$db findMaster TIELOx1_ASAP7_75t_R] getHeight]

proc spare_group {index x y vt} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix spare_$index

    # two tie cells, one for the gates and one for the flip-flop
    set ties {}
    foreach part {gates flop} {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] ${prefix}_tie_$part]
        set net [odb::dbNet_create $block ${prefix}_low_$part]
        [$tie findITerm L] connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set x [expr {$x + [[$tie getMaster] getWidth]}]
        dict set ties $part $net
    }

    foreach {role cell} $::spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] ${prefix}_$role]
        set net [dict get $ties [expr {$role eq "flop" ? "flop" : "gates"}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}

# ----------------------------------------------------------------------------
# Groups on the grid, and more beside u_bist
# ----------------------------------------------------------------------------
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y + $height <= [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x + $width <= [$core xMax]} {incr x $pitch} {
        lappend points $x $y
    }
}

# The BIST start's idle term is the likeliest late change: the groups
# around u_bist's centre double the grid's density there.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {![string match u_bist/* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
if {$count == 0} { error "spares: no u_bist cells" }
set bist_x [expr {$sum_x / $count}]
set bist_y [expr {$sum_y / $count}]
foreach {dx dy} {-1 -1  1 -1  -1 1  1 1} {
    lappend points [expr {$bist_x + $dx * $pitch / 2}] [expr {$bist_y + $dy * $pitch / 2}]
}

set groups 0
set skipped 0
foreach {x y} $points {
    # on the site grid, in a row, clear of macros and halos
    set site [spare_site $x $y $width $height]
    if {$site eq ""} {
        incr skipped
        continue
    }
    lassign $site x y
    set key [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
    spare_group $groups $x $y [spare_flavour $key]
    incr groups
}

# Supplies first: global_connect skips dont_touch cells (ODB-0383). The
# tree builder stops on a dont_touch flip-flop (ODB-0370), so the spare
# flip-flops stay free.
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

utl::report [format "spares: %d groups of %d cells, %.2f um2 each, pitch %.1f um, %d grid points in keep-outs, u_bist centre (%.1f, %.1f)" \
    $groups [expr {[llength $::spare_cells] / 2 + 2}] [expr {double($width) * $height / $units / $units}] \
    [expr {double($pitch) / $units}] $skipped [expr {double($bist_x) / $units}] [expr {double($bist_y) / $units}]]
