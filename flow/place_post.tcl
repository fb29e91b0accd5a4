# ============================================================================
# place_post.tcl  Scan chains and spare cells after global placement
# ============================================================================
source $::env(SAUMUR_FLOW)/scan.tcl
scan::stitch_chains 8

# ----------------------------------------------------------------------------
# Spare cells, off the chains
# ----------------------------------------------------------------------------
source $::env(SAUMUR_FLOW)/spares.tcl
