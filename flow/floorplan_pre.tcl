# ============================================================================
# floorplan_pre.tcl  Die and core from the measured netlist
# ============================================================================
# The flow removes dead logic only after this hook, so the netlist is
# measured after the same step.
eliminate_dead_logic
set measured $::env(OBJECTS_DIR)/floorplan_input.odb
write_db $measured

set plan $::env(OBJECTS_DIR)/floorplan_plan.tcl
set openroad_exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

exec $openroad_exe -python -exit $::env(SAUMUR_FLOW)/floorplan.py $measured $plan >@ stdout 2>@ stderr

source $plan
set ::env(DIE_AREA)  $::floorplan_die
set ::env(CORE_AREA) $::floorplan_core
