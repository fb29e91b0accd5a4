# ============================================================================
# eco_clock.tcl  Clock nets whose loads see too slow an edge are split
# ============================================================================
# In run full1 one register clock pin came to 61.6 ps at the typical corner,
# against the 60 ps limit. Its leaf buffer drove 14 registers; the slow edge
# came from above, where a BUFx24 drove twelve leaf buffers spread far
# apart. The tree's buffers are its largest size, so the net is split
# instead: a copy of its driver, fed from the same parent net and placed at
# the middle of the half of the loads that holds the slowest pin, takes
# that half. Both halves keep
# the same number of stages, so the arrival times move little.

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

# ----------------------------------------------------------------------------
# Clock pins at the typical corner
# ----------------------------------------------------------------------------
# The clock slew limit holds at the typical corner, which the flow does not
# load. A second session reads the typical Liberty and lists every clock
# pin of a register, latch, clock gate or macro above the limit, with the
# driver of its net, and its kind.
namespace eval eco_vt {}

# Listing of the clock pins of ECO_TT_ODB over ECO_TT_LIMIT into ECO_TT_OUT
proc eco_clock::typical_listing {} {
    set out   $::env(ECO_TT_OUT)
    set limit $::env(ECO_TT_LIMIT)

    foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(ECO_TT_ODB)
    read_spef $::env(SAUMUR_BASE_RESULTS)/6_final.spef
    set ::clock_tree_built 1
    read_sdc $::env(RESULTS_DIR)/5_0_base.sdc
    set_propagated_clock [all_clocks]

    # every load of a clock net but the tree's buffers and inverters
    set handle [open $out w]
    set pins 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} continue
            set slew [get_property [get_pins -quiet [$iterm getName]] slew_max]
            if {$slew eq ""} { error "eco: no slew at [$iterm getName]" }
            incr pins
            # clock gates apart: sign-off's limit is on the pins that they drive
            set kind [expr {[string match ICG* $master] ? "gate" : "sink"}]
            if {$slew > $limit} {
                puts $handle [list [$iterm getName] [format %.2f $slew] $driver $kind]
            }
        }
    }
    close $handle
    if {!$pins} { error "eco: no clock pin found" }

    # a whole listing begins with done
    set handle [open $out]
    set body [read $handle]
    close $handle
    set handle [open $out w]
    puts $handle done
    puts -nonewline $handle $body
    close $handle
    utl::report "eco: $pins clock pins read"
}

proc eco_vt::slow_clock_pins {odb limit} {
    set listing [file join $::env(RESULTS_DIR) eco_clock_tt.txt]
    set log [file join $::env(LOG_DIR) 5_4_eco_clock_tt.log]
    file delete -force $listing
    set ::env(ECO_TT_ODB) $odb
    set ::env(ECO_TT_LIMIT) $limit
    set ::env(ECO_TT_OUT) $listing
    set script [file join $::env(RESULTS_DIR) eco_clock_tt.tcl]
    set handle [open $script w]
    puts $handle "source $::env(SAUMUR_FLOW)/eco_clock.tcl"
    puts $handle "eco_clock::typical_listing"
    close $handle
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    exec $openroad -exit -no_init -no_splash -threads 4 $script > $log 2>@1
    if {![file exists $listing]} { error "eco: the typical-corner clock listing was not written ($log)" }
    set handle [open $listing]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {[lindex $lines 0] ne "done"} { error "eco: the typical-corner clock listing is incomplete" }
    return [lrange $lines 1 end]
}

# Drivers of slow clock pins take the fastest flavour, the leaf buffer
# first and the one above it in a second round. A clock gate's own clock
# pin is reported but not trimmed, since a flavour cannot mend a long wire
# and sign-off's limit is on the pins that the gate drives. Returns the
# register, latch and macro pins still over the limit.
proc eco_vt::clock_trim {limit} {
    set block [ord::get_db_block]
    set odb [file join $::env(RESULTS_DIR) 5_4_eco_vt.odb]
    set left {}
    for {set round 0} {$round < 3} {incr round} {
        write_db $odb
        set left {}
        foreach line [eco_vt::slow_clock_pins $odb $limit] {
            if {[lindex $line 3] eq "gate"} {
                if {$round == 0} { utl::report [format "eco: clock gate pin %s at %.1f ps at TT, not trimmed" {*}[lrange $line 0 1]] }
                continue
            }
            lappend left $line
        }
        utl::report "eco: [llength $left] register, latch and macro clock pins over $limit ps at TT, round $round"
        if {![llength $left] || $round == 2} break
        set changed 0
        foreach line $left {
            lassign $line pin slew driver
            set inst [$block findInst $driver]
            if {$inst eq "NULL"} continue
            # in the second round the buffer above the leaf
            if {$round == 1} {
                set input [lindex [lmap iterm [$inst getITerms] {
                    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }] 0]
                if {$input eq ""} continue
                set inst ""
                foreach iterm [[$input getNet] getITerms] {
                    if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
                }
                if {$inst eq ""} continue
            }
            set master [[$inst getMaster] getName]
            set faster [eco_vt::variant $master SL]
            if {$faster eq ""} continue
            eco_vt::swap [get_cells [$inst getName]] $faster
            utl::report [format "eco: %s %s to %s for %s (%.1f ps)" [$inst getName] $master $faster $pin $slew]
            incr changed
        }
        if {!$changed} break
    }
    file delete -force $odb
    return $left
}

