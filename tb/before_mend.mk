# ============================================================================
# before_mend.mk  Bench tests on the RTL before its mends
# ============================================================================

MEND_WORK     := build/before_mend
MEND_RTL       = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MEND_TB       := tb/vbr_macro_count_pkg.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv \
                 tb/models/ICGx1_ASAP7_75t_R.sv
MEND_PIN      := tile enabled held clear falls
MEND_PATCHES  := release_before_first_word bist_pin_start_before

.PHONY: bench-before-mend

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# Three copies of rtl/ and tb/: current unchanged, and the others named by
# the patch of tests/cases that they take. release_before_first_word
# counts a release pulse from the tile's start, before its first pixel
# word, and bist_pin_start_before has no BIST pin start. The benches
# build at -O0, in about two minutes each.

# $(1) is the copy
mend_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module saumur_vbr_tb -I$(MEND_WORK)/$(1)/tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(MEND_WORK)/$(1)/obj -o bench -j 4 \
    $(addprefix $(MEND_WORK)/$(1)/,$(MEND_TB) $(MEND_RTL) tb/saumur_vbr_tb.sv) > $(MEND_WORK)/$(1)/build.log 2>&1

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# $(1) is the copy, $(2) the log, $(3) the test, $(4) more plusargs,
# $(5) the verdict that the log must end in and $(6) a line that it must
# hold before that. A failure must be the test's own, so a bench error or
# the watchdog does not count as one, and a run without a verdict fails
# the target.
mend_run = $(MEND_WORK)/$(1)/obj/bench +test=$(3) $(4) +period_ns=0.909 > $(MEND_WORK)/$(1)/$(2).log 2>&1; \
    verdict="$$(grep '^BENCH' $(MEND_WORK)/$(1)/$(2).log | tail -n 1)"; \
    echo "$(1) +test=$(3)$(if $(4), $(4)): $${verdict:-no verdict}, $(5) expected"; \
    case "$$verdict" in \
        "BENCH PASS") test $(5) = PASS || failed=1 ;; \
        "BENCH FAIL $(3): bench: "* | "BENCH FAIL $(3): watchdog "*) failed=1 ;; \
        "BENCH FAIL $(3): "*) test $(5) = FAIL || failed=1 ;; \
        *) failed=1 ;; \
    esac; \
    $(if $(6),grep -q '^$(6)' $(MEND_WORK)/$(1)/$(2).log || { echo "$(1) +test=$(3): no line '$(6)'"; failed=1; },:)

# The extra release pulses come at the end of the collide run, after the
# releases before, with and after pix_last.
MEND_COLLIDE := check collide: attr_release before, with and after pix_last

bench-before-mend:
	rm -rf $(MEND_WORK)
	for copy in current $(MEND_PATCHES); do mkdir -p $(MEND_WORK)/$$copy && cp -r rtl tb $(MEND_WORK)/$$copy/; done
	for name in $(MEND_PATCHES); do patch -p1 -F0 -d $(MEND_WORK)/$$name --quiet < tests/cases/$$name.patch || exit 1; done
	$(call mend_build,current)
	$(call mend_build,release_before_first_word)
	$(call mend_build,bist_pin_start_before)
	@failed=0; \
	$(call mend_run,current,collide,collide,,PASS); \
	$(call mend_run,release_before_first_word,collide,collide,,FAIL,$(MEND_COLLIDE)); \
	for pin in $(MEND_PIN); do \
	    $(call mend_run,current,pin$$pin,bist,+pin=$$pin,PASS); \
	    $(call mend_run,bist_pin_start_before,pin$$pin,bist,+pin=$$pin,FAIL); \
	done; \
	exit $$failed
