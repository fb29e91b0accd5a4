# ============================================================================
# own.mk  Project checks beyond the sign-off command
# ============================================================================

OWN_RESULTS ?= $(CURDIR)/build/flow/results/asap7/saumur_vbr/eco
OWN_ODB     ?= $(firstword $(wildcard $(OWN_RESULTS)/6_final.odb) $(OWN_RESULTS)/3_3_place_gp.odb)
OWN_WORK    := $(CURDIR)/build/own

.PHONY: own-checks own-checks-bad own-scan own-scan-bad own-xprop own-xprop-bad \
        own-power own-power-bad own-vt own-vt-bad own-route-guard-bad ir-picture \
        own-bist-pin own-bist-pin-bad bist-pin-timing bist-pin-timing-bad

own-checks: own-scan own-xprop own-power own-vt own-bist-pin

# Drop map of a whole sign-off run, committed as doc/images/saumur_vbr_ir.png
IR_FOLDER ?= build/signoff/saumur_vbr/ir

ir-picture:
	python3 scripts/ir_picture.py $(IR_FOLDER) doc/images/saumur_vbr_ir.png

# Each bad case must fail, so its failure is the target's success.
own-checks-bad: own-scan-bad own-xprop-bad own-power-bad own-vt-bad own-route-guard-bad own-bist-pin-bad

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
own-scan:
	python3 scripts/scan_shift_sim.py --odb $(OWN_ODB)

own-scan-bad:
	mkdir -p $(OWN_WORK)
	SCAN_DB=$(OWN_ODB) SCAN_BAD_NETLIST=$(OWN_WORK)/scan_bad.v \
	    openroad -no_init -no_splash -exit tests/cases/scan_bad.tcl
	! python3 scripts/scan_shift_sim.py $(OWN_WORK)/scan_bad.v --odb $(OWN_ODB)

# ----------------------------------------------------------------------------
# Unknowns after reset
# ----------------------------------------------------------------------------
own-xprop:
	python3 scripts/xprop_sim.py

own-xprop-bad:
	rm -rf $(OWN_WORK)/xprop_bad
	mkdir -p $(OWN_WORK)/xprop_bad
	cp rtl/*.sv $(OWN_WORK)/xprop_bad/
	sed -i -f tests/cases/xprop_bad.sed $(OWN_WORK)/xprop_bad/vbr_shade.sv
	! cmp -s rtl/vbr_shade.sv $(OWN_WORK)/xprop_bad/vbr_shade.sv
	! python3 scripts/xprop_sim.py --rtl $(OWN_WORK)/xprop_bad

# ----------------------------------------------------------------------------
# Power ratios
# ----------------------------------------------------------------------------
own-power:
	python3 scripts/power_ratio.py --odb $(OWN_ODB)

own-power-bad:
	! python3 scripts/power_ratio.py --odb $(OWN_ODB) --spef $(OWN_WORK)/missing.spef

# ----------------------------------------------------------------------------
# Threshold voltage mix and clock tree
# ----------------------------------------------------------------------------
own-vt:
	python3 scripts/vt_share.py $(OWN_ODB)

own-vt-bad:
	! python3 scripts/vt_share.py tests/cases/vt_bad.v

# ----------------------------------------------------------------------------
# BIST start pin
# ----------------------------------------------------------------------------
# test_bist_en must reach its register with setup and hold timed in the
# bist mode, and the hand-off models must keep both arcs. CI runs the
# timing half on the placed database.
OWN_MODELS ?= $(HANDOFF_DIR)/saumur_vbr_slow.lib $(HANDOFF_DIR)/saumur_vbr_fast.lib

bist-pin-timing:
	python3 scripts/bist_pin_timing.py timing --odb $(OWN_ODB) --sdc constraints/bist.sdc

bist-pin-timing-bad:
	! python3 scripts/bist_pin_timing.py timing --odb $(OWN_ODB) --sdc tests/cases/bist_pin_constant.sdc

own-bist-pin: bist-pin-timing
	python3 scripts/bist_pin_timing.py arcs $(OWN_MODELS)

own-bist-pin-bad: bist-pin-timing-bad
	! python3 scripts/bist_pin_timing.py arcs tests/cases/bist_pin_no_arcs.lib

# ----------------------------------------------------------------------------
# The ECO's routing guard (flow/eco.tcl): it must stop on a report with
# markers and on a missing report, and pass an empty one.
# ----------------------------------------------------------------------------
ROUTE_GUARD = openroad -no_init -no_splash -exit tests/cases/route_guard.tcl

own-route-guard-bad:
	mkdir -p $(OWN_WORK)
	rm -f $(OWN_WORK)/route_drc_missing.rpt
	: > $(OWN_WORK)/route_drc_empty.rpt
	! ROUTE_GUARD_RPT=tests/cases/route_drc_bad.rpt $(ROUTE_GUARD)
	! ROUTE_GUARD_RPT=$(OWN_WORK)/route_drc_missing.rpt $(ROUTE_GUARD)
	ROUTE_GUARD_RPT=$(OWN_WORK)/route_drc_empty.rpt $(ROUTE_GUARD)
