# ============================================================================
# bist.sdc  Memory BIST mode constraints
# ============================================================================
set mode            bist
set clk_period      909

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# BIST mode: the march runs at speed, started by the pin.
set_case_analysis 1 [get_ports test_bist_en]
# BIST mode: clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# BIST mode: no scan shift.
set_case_analysis 0 [get_ports test_scan_en]

source constraints/common.tcl
