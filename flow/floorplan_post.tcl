# ============================================================================
# floorplan_post.tcl  Scan flop replacement after floorplan
# ============================================================================
source $::env(SAUMUR_FLOW)/scan.tcl
scan::replace_flops
