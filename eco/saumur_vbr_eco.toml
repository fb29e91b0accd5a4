# ============================================================================
# saumur_vbr_eco.toml  Sign-off configuration of the BIST pin ECO
# ============================================================================
include = ["signoff/saumur_vbr_eco.limits.toml", "signoff/saumur_vbr.power.toml"]
design = "build/eco/src/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# make eco-synth synthesises the patched RTL with the base flow's settings;
# make eco-layout rewires spare cells on release 1.3's routed database.
[files]
synth = "build/eco/flow/1_2_yosys.v"
odb   = "build/eco/flow/6_final.odb"
gds   = "build/eco/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# The start is release 1.3's routed database (the base flow's ECO variant).
# Only spare cells' connections and the wires of the changed nets differ:
# every cell keeps its place, fill and taps too (base_layers), and the
# layers listed keep every wire and via. The changed nets use M2 to M6 and
# V1 to V5; M1 is left out because each new V1 via lands on it.
[frozen]
start  = "build/flow/results/asap7/saumur_vbr/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.4 is a metal-only change of release 1.3: spare cells near u_bist are reconnected and the changed nets routed with every other net held"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.3's slack targets: hold at FF at least +6 ps, setup at SS at
# least +10 ps, in every mode

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_bist_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# Full load as the requirements define it, both lanes busy with a return
# and an attribute read in every cycle: the workload run's longest such
# stretch, between the figures that it prints.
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
# Written by make eco-handoff from the ECO's routed database; make
# eco-handoff-views copies them into views/, the hand-off of release 1.4,
# once its layout is signed off.
[[rebuilt]]
committed = "views/saumur_vbr.lef"
built     = "build/eco/handoff/saumur_vbr.lef"

[[rebuilt]]
committed = "views/saumur_vbr_*.lib"
built     = "build/eco/handoff/saumur_vbr_*.lib"
