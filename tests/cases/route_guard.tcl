# ============================================================================
# route_guard.tcl  The ECO's routing guard on a given router report
# ============================================================================
# Runs the lines of flow/eco.tcl that judge the detailed router's report
# (from the comment "The router ends with its violations" to the report
# "detailed route left no violation") on the report named by ROUTE_GUARD_RPT,
# as they stand in the committed script. The guard must stop on
# tests/cases/route_drc_bad.rpt and on a missing report, and pass an empty one.
set report $::env(ROUTE_GUARD_RPT)
set handle [open flow/eco.tcl r]
set lines [split [read $handle] "\n"]
close $handle
set first [lsearch -regexp $lines {^# The router ends with its violations}]
set last  [lsearch -regexp $lines {^utl::report "eco: detailed route left no violation"}]
if {$first < 0 || $last <= $first} { error "route_guard: the guard's lines are not found in flow/eco.tcl" }
set guard [join [lrange $lines $first $last] "\n"]
if {![regexp {\$drc_report} $guard]} { error "route_guard: the guard does not read \$drc_report" }
set drc_report $report
eval $guard
