# ============================================================================
# clock_tools.tcl  Clock tree leaves, branches and latencies
# ============================================================================

proc clock_cell_is_buffer {inst} {
    return [regexp {^(BUF|CKBUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Nets below root, through the tree's buffers, that clock registers
proc clock_leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_cell_is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {^ICG} [[$inst getMaster] getName]]} {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

# Registers are grouped by the clock gate above them ("root" for the free
# tree) and each group's latency at the slow corner is reported.
proc clock_branch {net} {
    global clock_branch_of
    set key [$net getName]
    if {[info exists clock_branch_of($key)]} { return $clock_branch_of($key) }
    set branch ""
    foreach bterm [$net getBTerms] { set branch [$bterm getName] }
    if {$branch eq ""} {
        set driver [clock_net_driver $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {[regexp {^ICG} [[$inst getMaster] getName]]} {
                set branch [$inst getName]
            } elseif {[clock_cell_is_buffer $inst]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set branch [clock_branch [$input getNet]]
                    }
                }
            }
        }
    }
    set clock_branch_of($key) $branch
    return $branch
}

# Latest arrival of the rising clock edge at a pin, in ps, by corner
proc clock_pin_latencies {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
        set arrival [expr {[$path arrival] * 1e12}]
        if {![dict exists $found $corner] || $arrival > [dict get $found $corner]} {
            dict set found $corner $arrival
        }
    }
    $paths finish
    return $found
}

proc clock_pin_latency {pin} {
    set found [clock_pin_latencies $pin]
    if {![dict exists $found slow]} { return "" }
    return [expr {[dict get $found slow] * 1e-12}]
}

proc report_clock_branches {} {
    global clock_branch_of
    array unset clock_branch_of
    sta::worst_slack_cmd max
    set sums {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set latency [clock_pin_latency $pin]
        if {$latency eq ""} continue
        set branch [clock_branch $net]
        dict lappend sums $branch [expr {$latency * 1e12}]
    }
    set report {}
    dict for {branch values} $sums {
        set sorted [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend report [list $branch [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]]
        utl::report [format "cts: branch %-28s %6d registers  mean %6.1f  min %6.1f  max %6.1f ps" \
            $branch [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]]
    }
    return $report
}
