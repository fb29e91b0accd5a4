# ============================================================================
# scan_bad.tcl  Netlist with one scan flop bypassed
# ============================================================================
# Usage: openroad -exit scan_bad.tcl, with SCAN_DB and SCAN_BAD_NETLIST set.
# The first flop B whose scan input comes from flop A, itself fed by a flop,
# takes A's scan input instead, so one chain is one shorter and no longer
# inverts as the database says.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc scan_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    set bypassed [scan_driver [[$flop findITerm SI] getNet]]
    if {$bypassed eq ""} continue
    set upstream [[$bypassed findITerm SI] getNet]
    if {[scan_driver $upstream] eq ""} continue
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $upstream
    puts "scan_bad: [$flop getName] now skips [$bypassed getName]"
    break
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_BAD_NETLIST)
