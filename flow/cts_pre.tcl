# ============================================================================
# cts_pre.tcl  Clock wire model and macro clock pins before the tree
# ============================================================================
# The platform models clock wires at 51 ohm/um, while the tree is routed
# from M4 up. M5 is the layer that carries most of it.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and hung on
# the register tree once it is built (cts_post.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
utl::report "cts: [llength $::sram_clocks] macro clock pins taken off their nets"
