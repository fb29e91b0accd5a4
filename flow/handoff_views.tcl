# ============================================================================
# handoff_views.tcl  Abstract LEF and netlists of the routed block
# ============================================================================
set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
if {![file isfile $odb]} { error "handoff_views: no file $odb" }
if {![file isdirectory $out]} { error "handoff_views: no folder $out" }

read_db $odb

# Abstract
write_abstract_lef -bloat_occupied_layers $out/saumur_vbr.lef
set file [open $out/saumur_vbr.lef]
set text [read $file]
close $file
set file [open $out/saumur_vbr.lef w]
puts $file "# Abstract of saumur_vbr, written by write_abstract_lef -bloat_occupied_layers"
puts $file "# in flow/handoff_views.tcl (make handoff) from $odb"
puts -nonewline $file $text
close $file

# Netlists
# The LVS netlist keeps every instance, fill and decap included, since
# each is joined to VDD and VSS in the layout. The simulation netlist
# leaves out the cells that have no signal pin.
write_verilog -include_pwr_gnd $out/saumur_vbr.pg.v

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] ni {POWER GROUND}} }]
        if {[$master isCore] && 1 ni $signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/saumur_vbr.v
