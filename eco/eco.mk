# ============================================================================
# eco.mk  Patched sources and function checks of the BIST pin ECO
# ============================================================================

ECO_SRC    := build/eco/src
ECO_PATCH  := eco/bist_pin_start.patch
ECO_CONFIG := eco/saumur_vbr_eco.toml

.PHONY: eco-rtl eco-check eco-released

# ----------------------------------------------------------------------------
# Patched sources and their function checks
# ----------------------------------------------------------------------------
# The released rtl/ and tb/ stay as they are. The copy's design.json names
# its own files, because signoff takes design.json's paths from the root.
define ECO_DESIGN
import json, os, sys
path = sys.argv[1]
root = os.path.dirname(path)
design = json.load(open(path))
moved = lambda names: [os.path.join(root, name) for name in names]
design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
json.dump(design, open(path, "w"), indent=2)
endef
export ECO_DESIGN

eco-rtl:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 -F0 -d $(ECO_SRC) --dry-run --quiet < $(ECO_PATCH)
	patch -p1 -F0 -d $(ECO_SRC) --quiet < $(ECO_PATCH)
	python3 -c "$$ECO_DESIGN" $(ECO_SRC)/design.json

eco-check: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco_function

# ----------------------------------------------------------------------------
# Pin tests on the released RTL
# ----------------------------------------------------------------------------
# The patched bench on the released RTL, where each new pin test must fail.
# The bench builds at -O0, in about two minutes rather than eighteen.
ECO_OLD     := build/eco/released
ECO_OLD_RTL  = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ECO_OLD_TB  := tb/vbr_macro_count_pkg.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv \
               tb/models/ICGx1_ASAP7_75t_R.sv
ECO_OLD_PIN := tile enabled held clear falls

eco-released:
	rm -rf $(ECO_OLD)
	mkdir -p $(ECO_OLD)
	cp -r rtl tb $(ECO_OLD)/
	awk '/^diff --git/ { keep = $$3 ~ /^a\/tb\// } keep' $(ECO_PATCH) > $(ECO_OLD)/tb.patch
	patch -p1 -F0 -d $(ECO_OLD) --quiet < $(ECO_OLD)/tb.patch
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module saumur_vbr_tb -I$(ECO_OLD)/tb \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(ECO_OLD)/obj -o bench -j 4 \
	    $(addprefix $(ECO_OLD)/,$(ECO_OLD_TB) $(ECO_OLD_RTL) tb/saumur_vbr_tb.sv) > $(ECO_OLD)/build.log 2>&1
	for pin in $(ECO_OLD_PIN); do \
	    $(ECO_OLD)/obj/bench +test=bist +pin=$$pin +period_ns=0.909 > $(ECO_OLD)/pin$$pin.log 2>&1; \
	    echo "pin test $$pin: $$(grep '^BENCH' $(ECO_OLD)/pin$$pin.log)"; \
	    grep -q '^BENCH FAIL bist: ' $(ECO_OLD)/pin$$pin.log || exit 1; \
	done

# ----------------------------------------------------------------------------
# Metal-only layout on the routed release
# ----------------------------------------------------------------------------
# Spare cells take the change (eco/bist_pin_start.tcl) in three sessions:
# connect on the routed database, route in a scratch session read from
# the DEF, and final to copy the new wires back, extract and report. The
# netlist is proved against the patched RTL before any routing. A detailed
# route of the whole chip may run beside it, so each tool runs at the
# lowest priority and the highest OOM score, on four threads.
BIST_PIN_BASE    ?= $(ECO_RESULTS)
BIST_PIN_WORK    := $(CURDIR)/build/eco/flow
BIST_PIN_RESULTS := $(BIST_PIN_WORK)/results/asap7/saumur_vbr/bist_pin
BIST_PIN_LOGS    := $(BIST_PIN_WORK)/logs/asap7/saumur_vbr/bist_pin
BIST_PIN_LOW     := choom -n 1000 -- nice -n 10
BIST_PIN_BAD     := tests/cases/bist_pin_eco_no_held.txt

ORFS_BIST_PIN = ECO_BASE=$(abspath $(BIST_PIN_BASE)) TMPDIR=/tmp $(MAKE) -j1 --no-print-directory \
        -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=bist_pin \
        WORK_HOME=$(BIST_PIN_WORK) NUM_CORES=4 OPENROAD_EXE="$(BIST_PIN_LOW) openroad" \
        KLAYOUT_CMD="$(BIST_PIN_LOW) klayout"

# $(1) is the step, $(2) its log's name
bist_pin_step = ECO_STEP=$(1) $(ORFS_BIST_PIN) run RUN_SCRIPT=$(CURDIR)/eco/bist_pin_start.tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: eco-layout eco-equiv eco-equiv-bad eco-base-timing eco-xor

# Route, final and the router's rule check on the final database repeat
# until no marker involves a routed net: each attempt routes the other
# nets of earlier markers again, or keeps a clock net's site clear
# (eco/bist_pin_start.tcl, steps route and check). eco-layout-attempts
# runs attempts BIST_PIN_FIRST and on, from the files that the attempts
# before it left, so that a stopped run can go on.
BIST_PIN_ATTEMPTS := 8
BIST_PIN_FIRST    ?= 1

.PHONY: eco-layout-attempts

eco-layout: eco-rtl
	rm -rf $(BIST_PIN_RESULTS) $(BIST_PIN_LOGS)
	$(call bist_pin_step,connect,6_1_connect)
	python3 eco/bist_pin_equiv.py $(BIST_PIN_RESULTS)/6_final.v $(ECO_SRC) build/eco/equiv
	: > $(BIST_PIN_RESULTS)/eco_drc_sites.txt
	$(MAKE) --no-print-directory eco-layout-attempts BIST_PIN_FIRST=1
	$(ORFS_BIST_PIN) do-gds
	cp $(addprefix $(BIST_PIN_RESULTS)/6_final.,odb def v sdc spef gds) $(BIST_PIN_WORK)/

eco-layout-attempts:
	test -f $(BIST_PIN_RESULTS)/eco_drc_sites.txt
	for attempt in $$(seq $(BIST_PIN_FIRST) $(BIST_PIN_ATTEMPTS)); do \
	    echo "eco-layout: attempt $$attempt, $$(wc -l < $(BIST_PIN_RESULTS)/eco_drc_sites.txt) marker sites of earlier attempts"; \
	    $(call bist_pin_step,route,6_2_route) || exit 1; \
	    $(call bist_pin_step,final,6_3_final) || exit 1; \
	    if $(call bist_pin_step,check,6_4_check); then exit 0; fi; \
	    grep -q 'eco: routing markers on routed nets' $(BIST_PIN_LOGS)/6_4_check.log || exit 1; \
	    for log in 6_2_route 6_3_final 6_4_check; do cp $(BIST_PIN_LOGS)/$$log.log $(BIST_PIN_LOGS)/$${log}_attempt$$attempt.log; done; \
	done; \
	echo "eco-layout: markers on routed nets after attempt $(BIST_PIN_ATTEMPTS)"; exit 1

eco-equiv: eco-rtl
	python3 eco/bist_pin_equiv.py $(BIST_PIN_RESULTS)/6_final.v $(ECO_SRC) build/eco/equiv

# The bad case must fail, so its failure is the target's success.
eco-equiv-bad: eco-rtl
	! python3 eco/bist_pin_equiv.py $(BIST_PIN_RESULTS)/6_final.v $(ECO_SRC) build/eco/equiv_bad --rewire $(BIST_PIN_BAD)

# The final step's timing report, on the base with its own parasitics
eco-base-timing:
	$(call bist_pin_step,base_timing,6_0_base_timing)

# Mask layers whose shapes differ from the base (about 8 minutes)
eco-xor:
	$(BIST_PIN_LOW) klayout -b -r eco/bist_pin_xor.py -rd base=$(BIST_PIN_BASE)/6_final.gds \
	    -rd eco=$(BIST_PIN_RESULTS)/6_final.gds | tee $(BIST_PIN_LOGS)/6_4_xor.log

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The base flow's synthesis settings on the patched copy: the netlist that
# sign-off's equivalence holds the ECO's layout to (files.synth). Like the
# base stages, it keeps a stamp of its inputs' content.
ECO_SYNTH_WORK   := $(CURDIR)/build/eco/synth
ECO_SYNTH_OUT    := $(BIST_PIN_WORK)/1_2_yosys.v
ECO_SYNTH_STAMP  := $(BIST_PIN_WORK)/synth.stamp
ECO_SYNTH_INPUTS  = $(ECO_SRC)/design.json $(wildcard $(ECO_SRC)/rtl/*) $(wildcard constraints/*) \
                    flow/config.mk flow/flow.mk flow/synth_canonicalize.tcl
ECO_RTL_FILES     = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))"))

ORFS_ECO_SYNTH = TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=bist_pin WORK_HOME=$(ECO_SYNTH_WORK) \
        DONT_USE_CELLS="$(FLOW_DONT_USE)" VERILOG_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-synth eco-synth-run eco-layout-kept eco-handoff eco-handoff-views eco-own-checks eco-signoff

eco-synth: eco-rtl
	@if test -f $(ECO_SYNTH_OUT) && \
	    python3 scripts/stamp.py check $(ECO_SYNTH_STAMP) $(ECO_SYNTH_INPUTS); then \
	    echo "stamp: inputs of $(ECO_SYNTH_STAMP) unchanged, the stage is kept"; else \
	    $(MAKE) --no-print-directory eco-synth-run; fi

eco-synth-run:
	rm -rf $(ECO_SYNTH_WORK) $(ECO_SYNTH_OUT) $(ECO_SYNTH_STAMP)
	mkdir -p $(BIST_PIN_WORK)
	$(ORFS_ECO_SYNTH) synth
	cp $(ECO_SYNTH_WORK)/results/asap7/saumur_vbr/bist_pin/1_2_yosys.v $(ECO_SYNTH_OUT)
	python3 scripts/stamp.py write $(ECO_SYNTH_STAMP) $(ECO_SYNTH_INPUTS)

# ----------------------------------------------------------------------------
# The ECO's layout, kept while its inputs are unchanged
# ----------------------------------------------------------------------------
# Inputs: the routed release that it starts from, the patch, and the
# scripts that rewire, prove and route. Edits of this file alone keep it.
BIST_PIN_STAMP  := $(BIST_PIN_WORK)/layout.stamp
BIST_PIN_INPUTS  = $(addprefix $(abspath $(BIST_PIN_BASE))/6_final.,odb def sdc spef) $(ECO_PATCH) \
                   eco/bist_pin_start.tcl eco/bist_pin_equiv.py flow/config.mk

eco-layout-kept: eco-rtl
	@if test -f $(BIST_PIN_WORK)/6_final.gds && \
	    python3 scripts/stamp.py check $(BIST_PIN_STAMP) $(BIST_PIN_INPUTS); then \
	    echo "stamp: inputs of $(BIST_PIN_STAMP) unchanged, the stage is kept"; else \
	    rm -f $(BIST_PIN_STAMP) && $(MAKE) --no-print-directory eco-layout && \
	    python3 scripts/stamp.py write $(BIST_PIN_STAMP) $(BIST_PIN_INPUTS); fi

# ----------------------------------------------------------------------------
# Hand-off views of the ECO's layout, and its own checks
# ----------------------------------------------------------------------------
# The hand-off of release 1.4: views/ holds these, views/base/ release 1.3's.
# The layout is named by its path from the root, as the views record it.
ECO_HANDOFF := build/eco/handoff

eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=build/eco/flow HANDOFF_DIR=$(ECO_HANDOFF)

eco-handoff-views:
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_VIEWS=views

# The own checks on the ECO's database; the unknowns after reset on the
# patched RTL.
eco-own-checks:
	$(MAKE) --no-print-directory own-scan own-power own-vt OWN_RESULTS=$(BIST_PIN_WORK)
	python3 scripts/xprop_sim.py --rtl $(ECO_SRC)/rtl

# ----------------------------------------------------------------------------
# Sign-off of the ECO level
# ----------------------------------------------------------------------------
# make signoff runs these steps beside the base level's (Makefile);
# eco-signoff runs the ECO level alone, on a base that make flow has built.
.PHONY: eco-prepare eco-signoff-run

eco-prepare: eco-synth eco-layout-kept
	$(MAKE) --no-print-directory eco-handoff

eco-signoff-run:
	signoff run $(ECO_CONFIG) -j $(THREADS) --record

eco-signoff: eco-prepare
	$(MAKE) --no-print-directory eco-signoff-run
	$(MAKE) --no-print-directory eco-own-checks
