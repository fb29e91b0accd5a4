# ============================================================================
# bist_pin_constant.sdc  BIST mode with the start pin held constant
# ============================================================================
# Release 1.3's bist mode: the pin is a constant, so no path from it is timed.
source constraints/bist.sdc
set_case_analysis 1 [get_ports test_bist_en]
