# ============================================================================
# eco_hold.tcl  Hold and setup mends on the routed block
# ============================================================================
# The delay-cell mend is shared with the tree step.
source $::env(SAUMUR_FLOW)/hold_mend.tcl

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
    return [eco_hold::pin_slack $pin $side]
}

# Cells on a path's data side, with the flavours that they may take
# With propagated clocks a path's pins begin with its launch clock's tree.
# Those buffers are the clock trims' (route8: the data-side hold trim took
# back the port-skew trim's three changes), so cells that drive a clock
# net are left out.
proc eco_vt::path_cells {path_end} {
    set found {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} continue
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

# ----------------------------------------------------------------------------
# Port registers' clock arrivals
# ----------------------------------------------------------------------------
# Sign-off holds the clock arrival of every register next to a port to 5%
# of the period (45.45 ps) from the mean arrival of the clock's registers,
# at each corner. Both are taken as sign-off's SDC helper takes them: a
# pin's arrival midway between its early and late latency, and the mean
# from mean_clock_arrival (/opt/signoff/sdc.tcl), which leaves macros and
# clock gates out. Up to commit c4e24c5 the trim used late latencies and a
# mean over every clock pin, 29 ps above sign-off's on route8. Route8's tree left 22 of u_ingest's held_data registers
# 57 ps late at SS, behind one long leaf wire. A port register further
# than limit (ps, slow corner) from the mean has its leaf buffer, then the
# buffer above it, moved one flavour towards SL if late or towards R if
# early. A change is kept only if that register comes nearer the mean,
# setup everywhere stays at or above setup_floor and hold gets no worse
# than it was or zero.
source $::env(SAUMUR_FLOW)/clock_tools.tcl

# Registers in the first stage from or to a functional port; the test,
# clock and reset ports are left out, as their modes and synchronizers
# hold them.
proc eco_vt::port_registers {} {
    set inputs [lmap port [all_inputs -no_clocks] {
        if {[regexp {^(test_|clk$|pclk$|presetn$|rst_n$)} [get_full_name $port]]} continue; set port }]
    set outputs [lmap port [all_outputs] {
        if {[regexp {^test_} [get_full_name $port]]} continue; set port }]
    set registers [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                        [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        # flip-flops only: macros and clock gates are not port registers
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        dict set registers [get_full_name $cell] 1
    }
    return [dict keys $registers]
}

proc eco_vt::clock_pin_of {register} {
    foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

# Slow-corner arrival (ps) of a clock pin's rising edge, midway between
# its early and late latency, or "" where either is missing
proc eco_vt::slow_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) } [$path tag] -> corner] || $corner ne "slow"} continue
            set arrival [expr {[$path arrival] * 1e12}]
            if {![dict exists $found $side]} {
                dict set found $side $arrival
            } else {
                dict set found $side [tcl::mathfunc::$side $arrival [dict get $found $side]]
            }
        }
        $paths finish
    }
    if {[dict size $found] != 2} { return "" }
    return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

# Mean arrival (ps) of the clock's registers at the slow corner, from
# sign-off's SDC helper, in seconds whatever the session's unit
proc eco_vt::mean_arrival {clock} {
    if {[info commands ::mean_clock_arrival] eq ""} { source /opt/signoff/sdc.tcl }
    set mean [sta::time_ui_sta [mean_clock_arrival $clock slow]]
    if {$mean <= 0} { error "eco: no mean arrival of $clock at the slow corner" }
    return [expr {$mean * 1e12}]
}

proc eco_vt::port_skew_trim {clock limit setup_floor} {
    variable order
    eco_vt::worst max
    set clocked [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
    if {![dict size $clocked]} { error "eco: no register is clocked by $clock" }
    set mean [eco_vt::mean_arrival $clock]
    set ports [eco_vt::port_registers]
    set checked 0
    set off {}
    foreach register $ports {
        set pin [eco_vt::clock_pin_of $register]
        if {$pin eq "" || ![dict exists $clocked [get_full_name $pin]]} continue
        incr checked
        set arrival [eco_vt::slow_arrival $pin]
        if {$arrival ne "" && abs($arrival - $mean) > $limit} { lappend off [list $register $pin] }
    }
    utl::report [format "eco: %d port registers of %s, %d further than %.1f ps from the mean arrival %.1f ps at SS" \
        $checked $clock [llength $off] $limit $mean]
    set left 0
    foreach item $off {
        lassign $item register pin
        set clock_pin $pin
        for {set level 0} {$level < 2} {incr level} {
            eco_vt::worst max
            set offset [expr {[eco_vt::slow_arrival $clock_pin] - $mean}]
            if {abs($offset) <= $limit} break
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} break
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
            set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
            set index [lsearch -exact $order [eco_vt::flavour $master]]
            if {$index < 0} continue
            set index [expr {$offset > 0 ? $index + 1 : $index - 1}]
            if {$index < 0 || $index >= [llength $order]} continue
            set other [eco_vt::variant $master [lindex $order $index]]
            if {$other eq ""} continue
            set hold_before [eco_vt::worst min]
            eco_vt::swap $inst $other
            # the path searches bring the arrivals up to date first
            set setup [eco_vt::worst max]
            set hold [eco_vt::worst min]
            set now [expr {[eco_vt::slow_arrival $clock_pin] - $mean}]
            if {abs($now) >= abs($offset) || $setup < $setup_floor || $hold < min(0.0, $hold_before)} {
                eco_vt::swap $inst $master
                utl::report [format "eco: %s to %s not kept for %s: %.1f to %.1f ps from the mean, setup %.2f ps, hold %.2f to %.2f ps" \
                    [get_full_name $inst] $other $register $offset $now $setup $hold_before $hold]
            } else {
                utl::report [format "eco: %s %s to %s for the clock of port register %s (%.1f to %.1f ps from the mean)" \
                    [get_full_name $inst] $master $other $register $offset $now]
            }
        }
        eco_vt::worst max
        if {abs([eco_vt::slow_arrival $clock_pin] - $mean) > $limit} { incr left }
    }
    utl::report "eco: $left port registers of $clock still further than $limit ps from the mean"
    return $left
}
