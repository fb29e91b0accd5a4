# ============================================================================
# handoff_sdc.tcl  Mode constraints as the timer writes them
# ============================================================================
set odb  $::env(HANDOFF_ODB)
set spef $::env(HANDOFF_SPEF)
set mode $::env(HANDOFF_MODE)
set out  $::env(HANDOFF_OUT)
foreach corner {SLOW FAST} {
    if {![llength $::env(${corner}_LIBS)]} { error "handoff_sdc: no Liberty for the [string tolower $corner] corner" }
}
foreach input [list $odb $spef constraints/$mode.sdc {*}$::env(SLOW_LIBS) {*}$::env(FAST_LIBS)] {
    if {![file isfile $input]} { error "handoff_sdc: no file $input" }
}

read_db $odb

# Both corners are loaded, so that each port budget refers to the register
# nearest the mean clock arrival at either corner, as in sign-off.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp -digits 4 $out
