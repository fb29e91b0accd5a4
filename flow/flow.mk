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

ORFS = TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) \
        WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS="$(FLOW_DONT_USE)"

ECO_RESULTS  := $(FLOW_WORK)/results/asap7/saumur_vbr/eco

PLACED_ODB    := $(FLOW_RESULTS)/3_3_place_gp.odb
SYNTH_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v

.PHONY: synth floorplan place place-gp cts global-route route base eco eco-run eco-round2 flow flow-clean power-sources floorplan-check floorplan-check-bad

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

# Each run keeps a stamp of its inputs' content (scripts/stamp.py): a
# checkout whose inputs match the stamp keeps the run, whatever the files'
# dates. A changed input runs the stock flow, which rebuilds by date.
# Of design.json, only the RTL file list reaches the flow: the bench's
# settings there leave the layout alone.
RTL_LIST    := $(FLOW_WORK)/rtl_files.txt
$(shell mkdir -p $(FLOW_WORK) && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(RTL_LIST))
BASE_INPUTS := $(RTL_LIST) $(wildcard rtl/*) $(wildcard constraints/*) \
               flow/config.mk flow/flow.mk /opt/signoff/sdc.tcl \
               $(filter-out flow/eco% flow/handoff%,$(wildcard flow/*.tcl)) \
               flow/floorplan.py
BASE_STAMP  := $(FLOW_RESULTS)/inputs.stamp
# A pin that stops the ECO's detailed route with DRT-1231 is kept in a list
# that outlives the run: each attempt, and the next run, reroute every net
# of its instance. A stale pin costs only a few more rerouted nets.
ECO_LOGS    := $(FLOW_WORK)/logs/asap7/saumur_vbr/eco
ECO_ACCESS  := $(ECO_RESULTS)/access_pins.txt
ECO_INPUTS  := flow/eco.tcl flow/eco_clock.tcl flow/eco_hold.tcl $(BASE_STAMP)
ECO_STAMP   := $(ECO_RESULTS)/inputs.stamp

base:
	@if test -f $(FLOW_RESULTS)/6_final.odb && \
	    python3 scripts/stamp.py check $(BASE_STAMP) $(BASE_INPUTS); then :; else \
	    rm -f $(BASE_STAMP) && $(ORFS) && \
	    python3 scripts/stamp.py write $(BASE_STAMP) $(BASE_INPUTS); fi

# ECO on the routed base run, as a variant of its own: repair with the
# base run's extracted parasitics, route the touched nets, then the stock
# final report and GDS.
ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(ORFS))

eco: base
	@if test -f $(ECO_RESULTS)/6_final.odb && \
	    python3 scripts/stamp.py check $(ECO_STAMP) $(ECO_INPUTS); then :; else \
	    $(MAKE) --no-print-directory eco-run; fi

# One round of the ECO: $(1) is its input in the ECO folder (odb and sdc),
# $(2) the extracted parasitics, $(3) the log's name. A DRT-1231 stop ends
# the session, and the next attempt reroutes every net of the pin's
# instance from the start (flow/eco.tcl, section Detailed routing).
define eco_round
	touch $(ECO_ACCESS)
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_*
	for attempt in 1 2 3 4; do \
	    { cat $(ECO_ACCESS); test ! -f $(ECO_LOGS)/$(3).log || \
	      sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(ECO_LOGS)/$(3).log; } \
	        | sort -u > $(ECO_ACCESS).new && mv $(ECO_ACCESS).new $(ECO_ACCESS); \
	    echo "eco-run: $(3), attempt $$attempt, $$(wc -l < $(ECO_ACCESS)) pins of earlier DRT-1231 stops"; \
	    SAUMUR_BASE_RESULTS=$(FLOW_RESULTS) ECO_INPUT=$(1) ECO_SPEF=$(2) ECO_ACCESS_PINS=$(ECO_ACCESS) \
	        $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(3) && break; \
	    cp $(ECO_LOGS)/$(3).log $(ECO_LOGS)/$(3)_attempt$$attempt.log; \
	    grep -q 'ERROR DRT-1231' $(ECO_LOGS)/$(3).log || { echo "eco-run: $(3) attempt $$attempt failed"; exit 1; }; \
	    test $$attempt -lt 4 || { echo "eco-run: DRT-1231 in four attempts"; exit 1; }; \
	done
	test -f $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish
endef

# Two rounds: the first on the base run with the base run's parasitics,
# the second on the first's routed result with its own, for the misses
# that the first round's routing leaves (route8: one hold miss at FF).
# Where the second finds none, it keeps the routing as it is.
eco-run:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_STAMP) $(ECO_LOGS)/*_attempt*.log
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_0_base.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_0_base.sdc
	$(call eco_round,5_0_base,$(FLOW_RESULTS)/6_final.spef,5_4_eco)
	$(MAKE) --no-print-directory eco-round2

eco-round2:
	test -f $(ECO_RESULTS)/6_final.spef
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_5_round1.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_5_round1.sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/5_5_round1.spef
	$(call eco_round,5_5_round1,$(ECO_RESULTS)/5_5_round1.spef,5_6_eco_round2)
	$(ORFS_ECO) do-gds
	python3 scripts/stamp.py write $(ECO_STAMP) $(ECO_INPUTS)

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
	! python3 scripts/check_floorplan.py --case tests/cases/floorplan_no_spares.json
