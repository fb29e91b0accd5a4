# ============================================================================
# hold_mend.tcl  Delay cells on the short path of a hold miss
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

# A pin's slack on one side (max or min), 1e30 where nothing is timed
proc eco_hold::pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF"} { return 1e30 }
    return $slack
}

proc eco_hold::setup_slack {pin} {
    return [eco_hold::pin_slack $pin max]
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
    return [eco_hold::pin_slack $pin min]
}

# Take a delay cell out again, its loads back on its input net
proc eco_hold::undo {sta_inst} {
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || $inst eq ""} { error "hold mend: no database instance for [get_full_name $sta_inst]" }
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
            if {$iterm eq "NULL" || $iterm eq ""} { error "hold mend: no database pin for $pin_name" }
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] \
                -buffer_name $name -net_name ${name}_net \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            # the buffer lands in the load's module, and its name may carry
            # a number
            set inst [get_cells -quiet -hierarchical *${name}*]
            if {[llength $inst] != 1} { error "hold mend: no single instance named *${name}*" }

            set kept ""
            foreach cell $cells {
                replace_cell $inst $cell
                if {[eco_hold::setup_slack $endpoint] < $setup_floor} break
                set kept $cell
                if {[eco_hold::hold_slack $endpoint] >= $margin} break
            }
            if {$kept eq ""} {
                eco_hold::undo $inst
                utl::report "hold mend: no delay cell fits before $pin_name"
                break
            }
            replace_cell $inst $kept
            utl::report [format "hold mend: %s before %s, hold %.1f ps, setup %.1f ps" \
                [get_property $inst ref_name] $pin_name [eco_hold::hold_slack $endpoint] \
                [eco_hold::setup_slack $endpoint]]
            incr mended
        }
        if {[eco_hold::hold_slack $endpoint] < 0} { lappend left $end_name }
    }
    utl::report "hold mend: $mended delay cells placed, [llength $left] endpoints still short of hold"
    return $left
}
