# ============================================================================
# pdn.tcl  Power grid from M1 rails to the M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains {CORE} -pins {M9}

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 crosses the rails and the macros' M4 stripes
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300

# M6 and M7 carry M5 up to the mesh
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 1.000

# M8 and M9 mesh, each rail's straps 6 um apart
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.400 -pitch 6.00 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.400 -pitch 6.00 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the GDS wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The halo stops 0.16 um short of the rows' halo (MACRO_ROWS_HALO_X/Y,
# 2.16 um): at 2.16 the rail on the rows' edge lost its vias along each
# macro, and in run full1 the VSS rail under u_lane1's descriptor SRAM,
# fed only at its ends 37 um apart, dropped 21.9 mV (3.13%).
define_pdn_grid -name macros -voltage_domains {CORE} -macro \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
