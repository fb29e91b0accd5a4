# ============================================================================
# func.sdc  Functional mode constraints
# ============================================================================
set mode            func
set clk_period      909

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan and BIST are off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: no scan shift.
set_case_analysis 0 [get_ports test_scan_en]

source constraints/common.tcl
