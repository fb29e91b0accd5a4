# ============================================================================
# grt_pre.tcl  Hold margin of the repair at global route
# ============================================================================
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
utl::report "grt: hold repair margin $::env(HOLD_SLACK_MARGIN) ps"
