# ============================================================================
# saumur_vbr.toml  Sign-off configuration of the saumur_vbr block
# ============================================================================
include = ["signoff/saumur_vbr.limits.toml", "signoff/saumur_vbr.power.toml"]
design = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The routed ECO is the sign-off layout; -D variant=base judges the run
# before it.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/saumur_vbr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/saumur_vbr/$variant/6_final.odb"
gds   = "build/flow/results/asap7/saumur_vbr/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# Full load as the requirements define it, both lanes busy with a return
# and an attribute read in every cycle: the workload run's longest such
# stretch, between the figures that it prints. The bump feed points are
# generated into the second included file.
[power]
from_ns = "full_load_busy_start_ns"
to_ns   = "full_load_busy_end_ns"

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { test_scan_en = 0, test_mode = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to the next"

# BIST start pin, driven from the clk domain of the chip, against the mean
# clk arrival
[[timing.port]]
name = "test_bist_en"
modes = ["func", "bist"]
input_ns = [0.0, 0.590]

# Tester timing of the scan ports in shift, against the mean clk arrival
[[timing.port]]
name = "test_scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage"]
modes  = ["func", "bist"]
reason = "core reset pin, synchronized by two flops in clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_regs.u_preset_sync.first_stage"]
modes  = ["func", "bist"]
reason = "APB reset pin, synchronized by two flops in pclk"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync.q"]
modes  = ["func", "bist"]
reason = "synchronized core reset, told to the APB side so that it refuses accesses"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request", "u_regs.ack", "u_regs.irq_level"]
reason = "four-phase request and acknowledge of the APB handshake, and the interrupt level"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.request_address", "u_regs.request_write", "u_regs.request_data"]
gated_by = ["u_regs.request"]
reason   = "APB command words, held while the request is up and taken after it is synchronized"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.response_data", "u_regs.response_error"]
gated_by = ["u_regs.ack"]
reason   = "APB response words, held while the acknowledge is up and taken after it is synchronized"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Written by make handoff from the routed database; make handoff-views
# copies them into views/.
[[rebuilt]]
committed = "views/saumur_vbr.lef"
built     = "build/handoff/saumur_vbr.lef"

[[rebuilt]]
committed = "views/saumur_vbr_*.lib"
built     = "build/handoff/saumur_vbr_*.lib"
