# ============================================================================
# eco_clock.tcl  Clock pins at the typical corner for the ECO's trims
# ============================================================================
# The split of slow clock nets is shared with the tree step.
source $::env(SAUMUR_FLOW)/clock_split.tcl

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
    read_spef $::env(ECO_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(RESULTS_DIR)/$::env(ECO_INPUT).sdc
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

