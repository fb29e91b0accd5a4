# ============================================================================
# scan.tcl  Scan flop replacement and chain stitching
# ============================================================================
# The flow's scan_replace fails on ASAP7, so the flops are swapped and the
# chains stitched here, in the database.

namespace eval scan {
    variable plain_flop {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
    variable scan_flop  {^SDFHx[0-9]_ASAP7_75t_(R|L|SL)$}
    variable clock_pass {^(ICGx|BUFx|CKBUF|HB)}
    variable clock_flip {^(INVx|CKINV)}
}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------
proc scan::block {} {
    return [ord::get_db_block]
}

proc scan::master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL" || $found eq ""} { error "scan: no master $name" }
    return $found
}

proc scan::port_net {name} {
    set block [scan::block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc scan::flops {} {
    variable scan_flop
    set found {}
    foreach inst [[scan::block] getInsts] {
        if {[regexp $scan_flop [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# Root clock port of a flop, through clock gates and buffers
proc scan::domain {inst} {
    variable clock_pass
    variable clock_flip
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source [scan::driver $net]
        if {$source eq ""} { return "" }
        set cell [[[$source getInst] getMaster] getName]
        set upstream [$source getInst]
        if {[regexp $clock_pass $cell] || [regexp $clock_flip $cell]} {
            set input [expr {[regexp {^ICG} $cell] ? "CLK" : "A"}]
            set net [[$upstream findITerm $input] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------
proc scan::replace_flops {} {
    variable plain_flop
    set block   [scan::block]
    set enable  [scan::port_net test_scan_en]
    set count   0

    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![regexp $plain_flop $cell -> drive vt]} continue

        set name     [$inst getName]
        set clock    [[$inst findITerm CLK] getNet]
        set data     [[$inst findITerm D] getNet]
        set output   [[$inst findITerm QN] getNet]
        set dont_touch [$inst isDoNotTouch]
        odb::dbInst_destroy $inst

        set twin [odb::dbInst_create $block [scan::master SDFHx${drive}_ASAP7_75t_$vt] $name]
        [$twin findITerm CLK] connect $clock
        [$twin findITerm D]   connect $data
        [$twin findITerm SE]  connect $enable
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block ${name}_scan_qn]
        }
        [$twin findITerm QN] connect $output
        # Until the chains are stitched each flop shifts into itself.
        [$twin findITerm SI] connect $output
        $twin setDoNotTouch $dont_touch
        incr count
    }
    utl::report "scan: replaced $count flops by SDFH"
    return $count
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# A first stage samples a foreign or asynchronous signal. No chain may end on
# one, because the scan output would become a second load of that stage.
proc scan::first_stage {inst domains} {
    if {[string match "*first_stage*" [$inst getName]]} { return 1 }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} { return 0 }
    foreach bterm [$data getBTerms] {
        if {[$bterm getName] in {rst_n presetn}} { return 1 }
    }
    set source [scan::driver $data]
    if {$source eq ""} { return 0 }
    set upstream [$source getInst]
    if {![dict exists $domains [$upstream getName]]} { return 0 }
    return [expr {[dict get $domains [$upstream getName]] ne [dict get $domains [$inst getName]]}]
}

proc scan::location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over horizontal bands of the core
proc scan::serpentine {insts bands} {
    set core [[scan::block] getCoreArea]
    set height [expr {double([$core dy]) / $bands}]
    set keyed {}
    foreach inst $insts {
        lassign [scan::location $inst] x y
        set band [expr {min($bands - 1, int(($y - [$core yMin]) / $height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc scan::add_cell {cell name near} {
    lassign [scan::location $near] x y
    return [scan::add_cell_at $cell $name $x $y]
}

proc scan::add_cell_at {cell name x y} {
    set block [scan::block]
    set inst [odb::dbInst_create $block [scan::master $cell] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Centre of a port's pin, clamped into the core so that a cell put there
# legalises next to the pin
proc scan::port_location {name} {
    set block [scan::block]
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
    return [list $x $y]
}

proc scan::clock_net {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc scan::qn_net {inst} {
    return [[$inst findITerm QN] getNet]
}

# Cells left without a load after rewiring
proc scan::sweep {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set source [scan::driver $net]
        if {$source ne "" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            scan::sweep [$source getInst]
        }
    }
}

# Drive a scan output port from the chain's last flop
proc scan::drive_output {port last index} {
    set net [scan::port_net $port]
    set source [scan::driver $net]
    if {$source ne ""} {
        set old [$source getInst]
        $source disconnect
        scan::sweep $old
    }
    # The port buffer stands at the pin and drives only the pin's load, so
    # the long hop from the chain's end is an inner net that repair buffers.
    lassign [scan::port_location $port] x y
    set buffer [scan::add_cell_at BUFx4f_ASAP7_75t_R scan_out_buffer_$index $x $y]
    [$buffer findITerm A] connect [scan::qn_net $last]
    [$buffer findITerm Y] connect $net
}

# Buffer a scan input port at its pin, ahead of the chain's first flop
proc scan::drive_input {port index} {
    set block [scan::block]
    set net [scan::port_net $port]
    # a port buffer from before the chains drives nothing yet: drop it
    foreach iterm [$net getITerms] { scan::sweep [$iterm getInst] }
    lassign [scan::port_location $port] x y
    set buffer [scan::add_cell_at BUFx2_ASAP7_75t_R scan_in_buffer_$index $x $y]
    set inner [odb::dbNet_create $block scan_in_${index}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    return $inner
}

proc scan::stitch_chains {count} {
    set flops [scan::flops]
    if {![llength $flops]} { error "scan: no scan flops to stitch" }

    # clock domain and clock branch (gate output) of every flop
    set domains {}
    set branches {}
    foreach inst $flops {
        set root [scan::domain $inst]
        if {$root eq ""} { error "scan: [$inst getName] has no clock port" }
        dict set domains [$inst getName] $root
        dict lappend branches [list $root [[[$inst findITerm CLK] getNet] getName]] $inst
    }
    set sizes {}
    dict for {name root} $domains { dict incr sizes $root }
    set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]

    # The gated branches of a clock are far apart in the tree, so each
    # branch is walked whole: a serpentine inside it, branches in order of
    # their centre from north to south, the main clock first.
    set keyed {}
    dict for {key members} $branches {
        lassign $key root net
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [scan::location $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set size [llength $members]
        lappend keyed [list [expr {$root ne $main}] [expr {-$sum_y / $size}] [expr {$sum_x / $size}] $members]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order {*}[scan::serpentine [lindex $item 3] 16]
    }

    # equal lengths, by cutting the order
    set total [llength $order]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {($total * $k) / $count}]
        set last  [expr {($total * ($k + 1)) / $count - 1}]
        set chain [lrange $order $first $last]
        # move a first stage away from the chain's end
        set end [expr {[llength $chain] - 1}]
        for {set i $end} {$i >= 0 && [scan::first_stage [lindex $chain $i] $domains]} {incr i -1} {}
        if {$i < 0} { error "scan: chain $k holds only first stages" }
        if {$i != $end} {
            set keep [lindex $chain $i]
            set chain [lreplace $chain $i $i]
            lappend chain $keep
        }
        lappend chains $chain
    }

    # wire each chain, with a lockup latch where the clock changes
    set lockups 0
    for {set k 0} {$k < $count} {incr k} {
        set chain [lindex $chains $k]
        set previous ""
        foreach inst $chain {
            set si [$inst findITerm SI]
            $si disconnect
            if {$previous eq ""} {
                $si connect [scan::drive_input test_scan_in\[$k\] $k]
            } elseif {[scan::clock_net $previous] ne [scan::clock_net $inst]} {
                # A lockup latch wherever the chain leaves a clock branch. It
                # stands by the previous flop, whose clock branch it shares,
                # so that its clock pin joins a leaf of that branch nearby;
                # the long hop is then the latch's output, which holds until
                # the falling edge. (Placed by the next flop, the latches
                # pulled 84 ps clock slews at TT in run route1.)
                set latch [scan::add_cell DLLx1_ASAP7_75t_R scan_lockup_${k}_$lockups $previous]
                set net [odb::dbNet_create [scan::block] scan_lockup_${k}_${lockups}_q]
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D]   connect [scan::qn_net $previous]
                [$latch findITerm Q]   connect $net
                $si connect $net
                incr lockups
            } else {
                $si connect [scan::qn_net $previous]
            }
            set previous $inst
        }
        scan::drive_output test_scan_out\[$k\] $previous $k
    }

    set lengths [lmap chain $chains {llength $chain}]
    utl::report "scan: $count chains over $total flops, lengths $lengths, $lockups lockup latches"
    return $lengths
}
