# ============================================================================
# clock_split.tcl  Clock nets whose loads see too slow an edge are split
# ============================================================================
# In run full1 one register clock pin came to 61.6 ps at the typical corner,
# against the 60 ps limit. Its leaf buffer drove 14 registers; the slow edge
# came from above, where a BUFx24 drove twelve leaf buffers spread far
# apart. In run route6 the tree builder hung the register
# u_gather/attr_word[128] on a level-5 net of the u_gather gated tree beside
# four buffers (98 ps at the tree step's estimate, 71.2 ps routed at TT), and
# the gate's own clock pin came from a long top-level net (76 ps estimated).
# Such a net is split: a copy of its driver, fed from the same parent net
# and placed at the middle of the half of the loads that holds the slowest
# pin, takes that half. Both halves keep the same number of stages, so the
# arrival times move little. The tree step (cts_post.tcl) splits against
# the estimate before its repair, and the ECO against the extracted
# parasitics.

namespace eval eco_clock {
    variable touched {}
    variable split 0
}

# Load pins of a net with their slowest slew (ps) over the loaded corners
proc eco_clock::load_slews {net_name} {
    set result {}
    set net [get_nets -quiet $net_name]
    if {$net eq ""} { return $result }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        lappend result [get_full_name $pin] $slew
    }
    return $result
}

# Clock pins of registers, latches, clock gates and SRAMs whose edge is
# slower than limit_ps mark the nets to split: the pin's own net, and the
# net above it too where the leaf buffer's input edge is already slower than
# limit_ps, since a buffer passes part of a slow input edge on. Returns the
# number of nets split.
proc eco_clock::split_slow_nets {limit_ps} {
    variable touched
    variable split
    set block [ord::get_db_block]
    set nets [dict create]
    set hot 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output ""
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} { set output $iterm }
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$output eq "" || $input eq ""} continue
        set net [$output getNet]
        set worst 0.0
        set worst_iterm ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match clkbuf_* [[$iterm getInst] getName]]} continue
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $limit_ps} {
                incr hot
                if {$slew > $worst} { set worst $slew; set worst_iterm $iterm }
            }
        }
        if {$worst == 0.0} continue
        set in_slew [get_property [get_pins -quiet [$input getName]] slew_max]
        if {$in_slew ne "" && $in_slew > $limit_ps} {
            set parent [$input getNet]
            set driver ""
            foreach iterm [$parent getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver ne "" && [string match clkbuf_* [$driver getName]]} {
                dict set nets [$parent getName] [list $driver $parent $in_slew $input]
            }
        }
        dict set nets [$net getName] [list $inst $net $worst $worst_iterm]
    }
    set candidates [dict values $nets]
    utl::report "eco_clock: $hot clock pins over $limit_ps ps, [llength $candidates] nets to split"

    foreach candidate $candidates {
        lassign $candidate inst net worst hot_iterm
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] < 2} {
            utl::report [format "eco_clock: %s has one load, not split (%.1f ps)" [$net getName] $worst]
            continue
        }
        # two groups by 2-means, seeded with the slowest pin and the load
        # furthest from it; the copy takes the slowest pin's group and
        # stands at its middle
        set seed [lsearch -index 0 -exact $loads $hot_iterm]
        if {$seed < 0} { set seed 0 }
        lassign [lrange [lindex $loads $seed] 1 2] ax ay
        set far_distance -1
        foreach load $loads {
            set d [expr {abs([lindex $load 1] - $ax) + abs([lindex $load 2] - $ay)}]
            if {$d > $far_distance} { set far_distance $d; set bx [lindex $load 1]; set by [lindex $load 2] }
        }
        for {set round 0} {$round < 8} {incr round} {
            set moved {}; set kept {}
            foreach load $loads {
                lassign [lrange $load 1 2] x y
                if {[lindex $load 0] eq $hot_iterm ||
                    abs($x - $ax) + abs($y - $ay) <= abs($x - $bx) + abs($y - $by)} {
                    lappend moved $load
                } else {
                    lappend kept $load
                }
            }
            if {![llength $kept]} break
            foreach group [list $moved $kept] centre {a b} {
                set sx 0; set sy 0
                foreach load $group { incr sx [lindex $load 1]; incr sy [lindex $load 2] }
                set ${centre}x [expr {$sx / [llength $group]}]
                set ${centre}y [expr {$sy / [llength $group]}]
            }
        }
        if {![llength $kept]} {
            # one tight group: the half nearest to the slowest pin moves
            set loads [lsort -integer -index 3 [lmap load $loads {
                list {*}$load [expr {abs([lindex $load 1] - $ax) + abs([lindex $load 2] - $ay)}]
            }]]
            set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
            set sx 0; set sy 0
            foreach load $moved { incr sx [lindex $load 1]; incr sy [lindex $load 2] }
            set ax [expr {$sx / [llength $moved]}]
            set ay [expr {$sy / [llength $moved]}]
        }
        set place [list $ax $ay]

        set input_net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input_net [$iterm getNet]; set input_pin [[$iterm getMTerm] getName] }
            if {[$iterm isOutputSignal]} { set output_pin [[$iterm getMTerm] getName] }
        }
        if {$input_net eq ""} continue

        set name "[$inst getName]_split"
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set new_net [odb::dbNet_create $block "[$net getName]_split"]
        $new_net setSigType [$net getSigType]
        if {[$net getNonDefaultRule] ne "NULL"} { $new_net setNonDefaultRule [$net getNonDefaultRule] }
        [$copy findITerm $input_pin] connect $input_net
        [$copy findITerm $output_pin] connect $new_net
        foreach load $moved {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $new_net
        }
        $copy setLocation {*}$place
        $copy setPlacementStatus PLACED
        $copy setSourceType TIMING

        lappend touched [$net getName] [$new_net getName] [$input_net getName]
        incr split
        utl::report [format "eco_clock: %s split, %d of %d loads to %s (%.1f ps before)" \
            [$net getName] [llength $moved] [llength $loads] $name $worst]
    }
    return $split
}
