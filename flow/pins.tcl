# ============================================================================
# pins.tcl  Port placement by interface edge
# ============================================================================
source $::env(OBJECTS_DIR)/floorplan_plan.tcl
lassign $::floorplan_die die_x0 die_y0 die_x1 die_y1

foreach pin $::floorplan_pins {
    lassign $pin name layer edge position
    switch $edge {
        north { set location [list $position $die_y1]; set size {0.024 0.240} }
        south { set location [list $position $die_y0]; set size {0.024 0.240} }
        west  { set location [list $die_x0 $position]; set size {0.240 0.024} }
        east  { set location [list $die_x1 $position]; set size {0.240 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
