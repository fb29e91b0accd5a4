# ============================================================================
# report_placed.tcl  Setup and hold at SS on a placed database
# ============================================================================
# Run from the project root: openroad -exit flow/report_placed.tcl
# with PLACED_ODB and REPORT set in the environment.
set platform $::env(FLOW_HOME)/platforms/asap7

# STA reports in seconds here, printed in ps

# slow libraries, all three flavours, and the macros
foreach vt {L R SL} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram7_64x256 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(PLACED_ODB)
source $platform/setRC.tcl
source constraints/func.sdc
estimate_parasitics -placement

# report
set report [open $::env(REPORT) w]
puts $report "worst setup slack (ps): [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
puts $report "total negative setup slack (ps): [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
puts $report "worst hold slack (ps): [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
close $report
report_checks -path_delay max -group_path_count 3 -format end >> $::env(REPORT)
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
