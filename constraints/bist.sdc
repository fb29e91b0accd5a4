# ============================================================================
# bist.sdc  Memory BIST mode constraints
# ============================================================================
set mode            bist
set clk_period      909

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# BIST mode: the march runs at speed, started by a rising edge of the pin,
# which is timed against clk (common.tcl, Interface budgets).
# BIST mode: clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# BIST mode: no scan shift.
set_case_analysis 0 [get_ports test_scan_en]

source constraints/common.tcl
