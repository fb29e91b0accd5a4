# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================
set mode            shift
set clk_period      10000

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the chains shift.
set_case_analysis 1 [get_ports test_scan_en]

source constraints/common.tcl
