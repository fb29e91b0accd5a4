# ============================================================================
# Makefile  Build, flow and sign-off targets of saumur_vbr
# ============================================================================

SIGNOFF_CONFIG := signoff/saumur_vbr.toml
THREADS        ?= 8

.PHONY: all ci check bench flow place signoff early model clean

all: flow

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
include model/model.mk

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
include flow/flow.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Own checks of what sign-off does not measure
# ----------------------------------------------------------------------------
include scripts/own.mk
include scripts/power.mk
include tb/before_mend.mk

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks and the bad inputs run beside synthesis and
# placement. The early run and the floorplan check then share the placed
# database.
CI_EARLY_THREADS ?= 12

.PHONY: ci-early ci-floorplan ci-bist-pin

ci:
	$(MAKE) --no-print-directory -j 4 check place own-route-guard-bad floorplan-check-bad
	$(MAKE) --no-print-directory -j 3 ci-early ci-floorplan ci-bist-pin

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(CI_EARLY_THREADS) --out build/signoff/early

ci-floorplan:
	python3 scripts/check_floorplan.py $(PLACED_ODB)

ci-bist-pin:
	$(MAKE) --no-print-directory bist-pin-timing bist-pin-timing-bad OWN_ODB=$(PLACED_ODB)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The views under [[rebuilt]] are held to the ones built from the layout.
# The sign-off run and the own checks share only the routed database.
.PHONY: signoff-run

signoff: flow
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -j 2 signoff-run own-checks

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record

clean:
	rm -rf build/flow build/signoff
