# ============================================================================
# flow.sdc  Implementation constraints for every mode at once
# ============================================================================
# The flow times the functional clocks with the test inputs left free, so
# that repair sees the shift paths, including their hold, as well.
set mode            flow
set clk_period      909

source constraints/common.tcl
