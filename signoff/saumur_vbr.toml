# ============================================================================
# saumur_vbr.toml  Sign-off configuration of the saumur_vbr block
# ============================================================================
include = "signoff/saumur_vbr.limits.toml"
design = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/asap7/saumur_vbr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/saumur_vbr/base/6_final.odb"
gds   = "build/flow/results/asap7/saumur_vbr/base/6_final.gds"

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
