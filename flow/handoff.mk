# ============================================================================
# handoff.mk  Views of the routed block for chip integration
# ============================================================================

HANDOFF_RESULTS ?= build/flow/results/asap7/saumur_vbr/eco
HANDOFF_DIR     ?= build/handoff
# Release 1.3's layout; the hand-off of release 1.4 (eco/eco.mk) goes to views/
HANDOFF_VIEWS   ?= views
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_MODES   := func bist shift
HANDOFF_CORNERS := slow fast
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# One tool at a time, two threads, and first in line for the OOM killer,
# so that a detailed-routing run beside it is never the one stopped.
HANDOFF_OPENROAD = choom -n 1000 -- openroad -no_splash -no_init -threads 2 -exit

# Liberty of a corner (SLOW or FAST) as the flow's configuration lists it
handoff_libs = $(shell MAKEFLAGS= make --no-print-directory -s -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(FLOW_CONFIG) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# Runs a step with its output in a log of its own. A step fails on an
# error and on any warning but those the kit's Liberty gives on reading
# (STA-1111, STA-1140, STA-1212), since an SDC object that is not found is
# only a warning.
HANDOFF_EXPECTED = STA-1111\|STA-1140\|STA-1212
handoff_step = $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: step $(1) failed"; exit 1; }; \
    if grep WARNING $(HANDOFF_LOGS)/$(1).log | grep -v '$(HANDOFF_EXPECTED)'; then echo "handoff: step $(1) warned"; exit 1; fi

.PHONY: handoff handoff-build handoff-views

# The views are built again when the routed layout or a hand-off script
# changes, so that make signoff after make handoff does not repeat them.
HANDOFF_INPUTS = $(addprefix $(HANDOFF_RESULTS)/6_final.,odb gds spef) \
                 $(wildcard flow/handoff*.tcl) flow/handoff_check.py flow/handoff.mk
HANDOFF_STAMP  = $(HANDOFF_DIR)/inputs.stamp

handoff:
	@if test -f $(HANDOFF_DIR)/saumur_vbr_fast.lib && \
	    python3 scripts/stamp.py check $(HANDOFF_STAMP) $(HANDOFF_INPUTS); then :; else \
	    $(MAKE) --no-print-directory handoff-build; fi

handoff-build:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS)
	for input in odb gds spef; do \
	    test -f $(HANDOFF_RESULTS)/6_final.$$input || { echo "handoff: no $(HANDOFF_RESULTS)/6_final.$$input"; exit 1; }; \
	done

# layout and parasitics
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/saumur_vbr.gds
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/saumur_vbr.spef

# abstract and netlists
	HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(call handoff_step,views,$(HANDOFF_OPENROAD) flow/handoff_views.tcl)

# mode constraints
	for mode in $(HANDOFF_MODES); do \
	    HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
	    HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF_DIR)/saumur_vbr_$$mode.sdc \
	    SLOW_LIBS="$(call handoff_libs,SLOW)" FAST_LIBS="$(call handoff_libs,FAST)" \
	        $(call handoff_step,sdc_$$mode,$(HANDOFF_OPENROAD) flow/handoff_sdc.tcl); \
	done

# timing models, one corner a session
	for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in slow) libs="$(call handoff_libs,SLOW)" ;; fast) libs="$(call handoff_libs,FAST)" ;; esac; \
	    HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
	    HANDOFF_SDC=$(HANDOFF_DIR)/saumur_vbr_func.sdc HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" \
	    HANDOFF_OUT=$(HANDOFF_DIR)/saumur_vbr_$$corner.lib \
	        $(call handoff_step,model_$$corner,$(HANDOFF_OPENROAD) flow/handoff_model.tcl); \
	done

# checks
	$(call handoff_step,check,$(HANDOFF_PYTHON) flow/handoff_check.py $(HANDOFF_RESULTS) $(HANDOFF_DIR))
	cat $(HANDOFF_LOGS)/check.log
	python3 scripts/stamp.py write $(HANDOFF_STAMP) $(HANDOFF_INPUTS)

# The committed views that sign-off holds to the layout under [[rebuilt]]
handoff-views:
	mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_DIR)/saumur_vbr.lef $(HANDOFF_DIR)/saumur_vbr_slow.lib $(HANDOFF_DIR)/saumur_vbr_fast.lib $(HANDOFF_VIEWS)/
