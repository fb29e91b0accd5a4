# ============================================================================
# place_post.tcl  Scan chain stitching after global placement
# ============================================================================
source $::env(SAUMUR_FLOW)/scan.tcl
scan::stitch_chains 8
