# ============================================================================
# power.mk  Power reports by group at three loads
# ============================================================================

POWER_RESULTS ?= $(CURDIR)/build/flow/results/asap7/saumur_vbr/eco
POWER_ODB     ?= $(POWER_RESULTS)/6_final.odb
POWER_SPEF    ?= $(patsubst %.odb,%.spef,$(POWER_ODB))
POWER_OUT     ?= $(CURDIR)/build/power

.PHONY: power-reports power-reports-bad

power-reports:
	python3 scripts/power_reports.py --odb $(POWER_ODB) --spef $(POWER_SPEF) --out $(POWER_OUT)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A missing SPEF, then one cut after a net's *END so that it still parses
# but leaves most nets without parasitics. Each must fail, so its failure is
# the target's success.
power-reports-bad:
	mkdir -p $(POWER_OUT)/bad
	! python3 scripts/power_reports.py --odb $(POWER_ODB) --spef $(POWER_OUT)/bad/missing.spef \
	    --out $(POWER_OUT)/bad
	head -n 1000000 $(POWER_SPEF) | tac | sed -n '/^\*END/,$$p' | tac > $(POWER_OUT)/bad/short.spef
	! python3 scripts/power_reports.py --odb $(POWER_ODB) --spef $(POWER_OUT)/bad/short.spef \
	    --out $(POWER_OUT)/bad
