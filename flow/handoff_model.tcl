# ============================================================================
# handoff_model.tcl  Liberty timing model at one corner
# ============================================================================
set odb    $::env(HANDOFF_ODB)
set spef   $::env(HANDOFF_SPEF)
set sdc    $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set libs   $::env(HANDOFF_LIBS)
set out    $::env(HANDOFF_OUT)
if {![llength $libs]} { error "handoff_model: no Liberty for the $corner corner" }
foreach input [list $odb $spef $sdc {*}$libs] {
    if {![file isfile $input]} { error "handoff_model: no file $input" }
}

# Clock drivers
# write_timing_model keeps set_driving_cell, so a driver on a clock port
# would be counted in the model's clock-to-output and check times. Those
# lines are dropped from a copy of the mode's SDC.
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set clock_ports [regexp -all -inline {create_clock [^\n]*\[get_ports \{([^\}]+)\}\]} [join $lines "\n"]]
set clock_ports [lmap {match port} $clock_ports { set port }]
if {![llength $clock_ports]} { error "handoff_model: no clock on a port in $sdc" }
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line -> port] && $port in $clock_ports} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped != [llength $clock_ports]} { error "handoff_model: $dropped driver lines for the clock ports $clock_ports" }
set model_sdc [file rootname $out].model.sdc
set file [open $model_sdc w]
puts -nonewline $file [join $kept "\n"]
close $file

# Design at one corner
read_db $odb
foreach lib $libs { read_liberty $lib }
read_spef $spef
read_sdc $model_sdc

write_timing_model -library_name saumur_vbr_$corner -cell_name saumur_vbr $out

# Generator
set file [open $out]
set text [read $file]
close $file
set note "saumur_vbr in func mode at the $corner corner, written by write_timing_model in flow/handoff_model.tcl (make handoff) from $odb"
if {![regsub {comment\s*: "";} $text "comment : \"$note\";" text]} { error "handoff_model: no comment line in $out" }
set file [open $out w]
puts -nonewline $file $text
close $file
