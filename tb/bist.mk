# ============================================================================
# bist.mk  BIST run and its short march case
# ============================================================================

BIST_WORK  ?= $(CURDIR)/build/own/bist
BIST_BENCH := $(BIST_WORK)/obj/bench
BIST_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BIST_FILES := tb/vbr_macro_count_pkg.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv \
              tb/models/ICGx1_ASAP7_75t_R.sv $(BIST_RTL) tb/saumur_vbr_tb.sv

.PHONY: bist bist-short

$(BIST_BENCH): $(BIST_FILES)
	mkdir -p $(BIST_WORK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module saumur_vbr_tb -Itb -Irtl \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(BIST_WORK)/obj -o bench -j 2 $(BIST_FILES) \
	    > $(BIST_WORK)/build.log 2>&1

bist: $(BIST_BENCH)
	$(BIST_BENCH) +test=bist +period_ns=0.909 > $(BIST_WORK)/bist.log 2>&1
	grep -E '^(check bist|BENCH)' $(BIST_WORK)/bist.log
	grep -q '^BENCH PASS' $(BIST_WORK)/bist.log

# The bench ends with status 0 and gives its verdict in its last line. The
# short case expects 257 words in u_gather.u_bank3.u_ram, one more than the
# march can reach, so the first run must stop on that macro.
bist-short: $(BIST_BENCH)
	$(BIST_BENCH) +test=bist +period_ns=0.909 +march_words=u_gather.u_bank3.u_ram:257 \
	    > $(BIST_WORK)/bist_short.log 2>&1
	grep -q '^BENCH FAIL bist: test_bist_en: u_gather.u_bank3.u_ram marched 256 of 257 words' \
	    $(BIST_WORK)/bist_short.log
