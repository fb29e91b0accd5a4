# ============================================================================
# eco_hold.tcl  Hold and setup mends on the routed block
# ============================================================================
# repair_timing puts hold buffers at the endpoint, where every path into the
# flop shares them, and stops with RSZ-0064 when the slowest of those paths
# has no setup slack left. These procs put a delay cell on one input pin of
# the short path instead, the pin with the most setup slack at SS.

namespace eval eco_hold {
    variable cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    variable count 0
    variable touched {}
}

proc eco_hold::worst_ends {limit margin} {
    return [find_timing_paths -path_delay min -scenes fast -group_path_count $limit \
                -endpoint_path_count 1 -slack_max $margin]
}

proc eco_hold::setup_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} { return 1e30 }
    return $slack
}

# Input pins along the short path, with their setup slack
proc eco_hold::candidates {path_end} {
    set found {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        set cell [get_property [$pin instance] ref_name]
        set port [get_property $pin lib_pin_name]
        if {$port eq "CLK" || ([regexp {^(SDF|DFF|DLL|ICG)} $cell] && $port ni {D SI})} continue
        lappend found [list $pin [eco_hold::setup_slack $pin]]
    }
    return [lsort -real -decreasing -index 1 $found]
}

proc eco_hold::hold_slack {pin} {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} { return 1e30 }
    return $slack
}

# Take a delay cell out again, its loads back on its input net
proc eco_hold::undo {sta_inst} {
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || $inst eq ""} { error "eco: no database instance for [get_full_name $sta_inst]" }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    lappend eco_hold::touched [$input getName]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Delay cells on the best pins of each failing endpoint, each grown until
# the endpoint holds with the margin or setup would go below zero. Paths are
# found again after every edit, since an edit ends the old path objects.
proc eco_hold::mend {limit margin setup_floor {tries 4}} {
    variable cells
    variable count
    set block [ord::get_db_block]
    set endpoints {}
    foreach path_end [eco_hold::worst_ends $limit $margin] {
        lappend endpoints [get_full_name [[$path_end vertex] pin]]
    }

    set mended 0
    set left {}
    foreach end_name $endpoints {
        set endpoint [get_pins $end_name]
        for {set try 0} {$try < $tries && [eco_hold::hold_slack $endpoint] < $margin} {incr try} {
            set path_end [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint] 0]
            set chosen ""
            foreach candidate [eco_hold::candidates $path_end] {
                if {![string match "*eco_hold*" [get_property [lindex $candidate 0] full_name]]} {
                    set chosen $candidate
                    break
                }
            }
            # the smallest delay cell costs about 20 ps at SS
            if {$chosen eq "" || [lindex $chosen 1] < 25} break
            lassign $chosen pin before_setup
            set pin_name [get_full_name $pin]

            set name eco_hold${count}x
            incr count
            # the database's own name lookup misses escaped names: ask STA
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} { error "eco: no database pin for $pin_name" }
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] \
                -buffer_name $name -net_name ${name}_net \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            # the buffer lands in the load's module, and its name may carry
            # a number
            set inst [get_cells -quiet -hierarchical *${name}*]
            if {[llength $inst] != 1} { error "eco: no single instance named *${name}*" }

            set kept ""
            foreach cell $cells {
                replace_cell $inst $cell
                if {[eco_hold::setup_slack $endpoint] < $setup_floor} break
                set kept $cell
                if {[eco_hold::hold_slack $endpoint] >= $margin} break
            }
            if {$kept eq ""} {
                eco_hold::undo $inst
                utl::report "eco: no delay cell fits before $pin_name"
                break
            }
            replace_cell $inst $kept
            utl::report [format "eco: %s before %s, hold %.1f ps, setup %.1f ps" \
                [get_property $inst ref_name] $pin_name [eco_hold::hold_slack $endpoint] \
                [eco_hold::setup_slack $endpoint]]
            incr mended
        }
        if {[eco_hold::hold_slack $endpoint] < 0} { lappend left $end_name }
    }
    utl::report "eco: $mended delay cells placed, [llength $left] endpoints still short of hold"
    return $left
}

# ----------------------------------------------------------------------------
# Flavour trims
# ----------------------------------------------------------------------------
# The R, L and SL flavours of an ASAP7 cell share one footprint and pin
# layout, so a change of flavour needs no placement or routing: only the
# GDS is written again. A routed block whose last misses close this way
# skips the ECO's detailed route, which takes as long as the base run's.

namespace eval eco_vt {
    variable swaps 0
    variable order {R L SL}
}

proc eco_vt::flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { return $flavour }
    return ""
}

# A combinational cell or buffer in another flavour, or "" where none exists
proc eco_vt::variant {master flavour} {
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG|TAP|FILL|DECAP)} $master]} { return "" }
    if {![regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" name]} { return "" }
    if {$name eq $master || [get_lib_cells -quiet */$name] eq ""} { return "" }
    return $name
}

proc eco_vt::swap {inst master} {
    variable swaps
    replace_cell $inst $master
    incr swaps
}

# Worst slack over every path group, from the paths themselves: the
# session's cached worst slack read -1149.7 ps after a change of flavour
# where report_checks read +16.7 ps
proc eco_vt::worst {side} {
    set scene [expr {$side eq "max" ? "slow" : "fast"}]
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set slack [eco_vt::slack [[$path_end vertex] pin] $side]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

proc eco_vt::slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF"} { return 1e30 }
    return $slack
}

# Cells on a path's data side, with the flavours that they may take
proc eco_vt::path_cells {path_end} {
    set found {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        if {[eco_vt::flavour $master] eq ""} continue
        lappend found [list $inst $pin $master]
    }
    return $found
}

# Setup: cells on each short path move one flavour faster while hold at
# their output keeps hold_margin.
proc eco_vt::setup_trim {margin hold_margin} {
    variable order
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
                  -endpoint_path_count 1 -slack_max $margin]
    set names [lmap path_end $ends { get_full_name [[$path_end vertex] pin] }]
    foreach name $names {
        set endpoint [get_pins $name]
        for {set try 0} {$try < 12 && [eco_vt::slack $endpoint max] < $margin} {incr try} {
            set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to $endpoint] 0]
            set done 0
            foreach candidate [eco_vt::path_cells $path_end] {
                lassign $candidate inst pin master
                set index [lsearch -exact $order [eco_vt::flavour $master]]
                if {$index >= 2} continue
                set faster [eco_vt::variant $master [lindex $order [expr {$index + 1}]]]
                if {$faster eq ""} continue
                set before [eco_vt::slack $endpoint max]
                set floor [expr {min($hold_margin, [eco_vt::slack $pin min])}]
                eco_vt::swap $inst $faster
                if {[eco_vt::slack $endpoint max] > $before && [eco_vt::slack $pin min] >= $floor} {
                    set done 1
                    break
                }
                eco_vt::swap $inst $master
            }
            if {!$done} break
        }
    }
    return [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
                         -endpoint_path_count 1 -slack_max 0]]
}

# Hold: cells on each short path move one flavour slower while setup at
# their output keeps setup_floor.
proc eco_vt::hold_trim {margin setup_floor} {
    variable order
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
                  -endpoint_path_count 1 -slack_max $margin]
    set names [lmap path_end $ends { get_full_name [[$path_end vertex] pin] }]
    foreach name $names {
        set endpoint [get_pins $name]
        for {set try 0} {$try < 12 && [eco_vt::slack $endpoint min] < $margin} {incr try} {
            set path_end [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint] 0]
            set done 0
            foreach candidate [eco_vt::path_cells $path_end] {
                lassign $candidate inst pin master
                set index [lsearch -exact $order [eco_vt::flavour $master]]
                if {$index <= 0} continue
                set slower [eco_vt::variant $master [lindex $order [expr {$index - 1}]]]
                if {$slower eq ""} continue
                set before [eco_vt::slack $endpoint min]
                set floor [expr {min($setup_floor, [eco_vt::slack $pin max])}]
                eco_vt::swap $inst $slower
                if {[eco_vt::slack $endpoint min] > $before && [eco_vt::slack $pin max] >= $floor} {
                    set done 1
                    break
                }
                eco_vt::swap $inst $master
            }
            if {!$done} break
        }
    }
    return [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
                         -endpoint_path_count 1 -slack_max 0]]
}

# Hold endpoints still below zero after the data-side trim: the capture
# clock's leaf buffer, then the buffer above it, takes the SL flavour, so
# the capturing register is clocked earlier. A change is kept only if the
# endpoint gains and setup everywhere stays at or above setup_floor; the
# setup trim that follows mends what it costs on the leaf's other paths.
proc eco_vt::hold_clock_trim {setup_floor} {
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
                  -endpoint_path_count 1 -slack_max 0]
    set names [lmap path_end $ends { get_full_name [[$path_end vertex] pin] }]
    foreach name $names {
        set endpoint [get_pins $name]
        set register [get_cells -of_objects $endpoint]
        set pin ""
        foreach candidate [get_pins -of_objects $register -filter "direction == input"] {
            if {[get_property $candidate is_register_clock]} { set pin $candidate }
        }
        if {$pin eq ""} continue
        for {set level 0} {$level < 2 && [eco_vt::slack $endpoint min] < 0} {incr level} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} break
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
            set faster [eco_vt::variant $master SL]
            set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
            if {$faster eq ""} continue
            set before [eco_vt::slack $endpoint min]
            eco_vt::swap $inst $faster
            if {[eco_vt::slack $endpoint min] <= $before || [eco_vt::worst max] < $setup_floor} {
                eco_vt::swap $inst $master
            } else {
                utl::report [format "eco: %s %s to %s for hold at %s (%.2f ps)" \
                    [get_full_name $inst] $master $faster $name [eco_vt::slack $endpoint min]]
            }
        }
    }
    return [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
                         -endpoint_path_count 1 -slack_max 0]]
}
