# ============================================================================
# flow.mk  OpenROAD-flow-scripts stages into build/flow
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_CONFIG  := $(CURDIR)/flow/config.mk
FLOW_WORK    := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/saumur_vbr/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the additions go on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) \
        WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS="$(FLOW_DONT_USE)"

ECO_RESULTS  := $(FLOW_WORK)/results/asap7/saumur_vbr/eco

PLACED_ODB    := $(FLOW_RESULTS)/3_3_place_gp.odb
SYNTH_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v

.PHONY: synth floorplan place place-gp cts global-route route base eco flow flow-clean power-sources floorplan-check floorplan-check-bad

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# CI stops here, at global placement
place-gp:
	$(ORFS) $(PLACED_ODB)

place: place-gp

cts:
	$(ORFS) cts

global-route:
	$(ORFS) grt

route:
	$(ORFS) route

base:
	$(ORFS)

# ECO on the routed base run, as a variant of its own: repair with the
# base run's extracted parasitics, route the touched nets, then the stock
# final report and GDS.
ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(ORFS))

eco: base
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_0_base.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_0_base.sdc
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_*
	SAUMUR_BASE_RESULTS=$(FLOW_RESULTS) \
	    $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds

flow: eco

# Bump feed points of the routed grid for the drop analysis. The output is
# committed, so that sign-off reads it without a layout in hand.
power-sources:
	openroad -python -exit flow/bumps.py $(ECO_RESULTS)/6_final.odb signoff/saumur_vbr.power.toml

flow-clean:
	$(ORFS) clean_all

floorplan-check: place-gp
	python3 scripts/check_floorplan.py $(PLACED_ODB)

# The bad case must fail, so its failure is the target's success.
floorplan-check-bad:
	! python3 scripts/check_floorplan.py --case tests/cases/floorplan_bad.json
