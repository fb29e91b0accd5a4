# ============================================================================
# reset_sweep.mk  Reset sweep run, and bad cases of bench checks
# ============================================================================

SWEEP_WORK  := $(CURDIR)/build/own/reset_sweep
SWEEP_BENCH := $(SWEEP_WORK)/obj/bench
SWEEP_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SWEEP_FILES := tb/vbr_macro_count_pkg.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv \
               tb/models/ICGx1_ASAP7_75t_R.sv $(SWEEP_RTL) tb/saumur_vbr_tb.sv

.PHONY: reset-sweep reset-sweep-bad full-load-bad

$(SWEEP_BENCH): $(SWEEP_FILES)
	mkdir -p $(SWEEP_WORK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module saumur_vbr_tb -Itb -Irtl \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(SWEEP_WORK)/obj -o bench -j 2 $(SWEEP_FILES) \
	    > $(SWEEP_WORK)/build.log 2>&1

reset-sweep: $(SWEEP_BENCH)
	$(SWEEP_BENCH) +test=reset_sweep +period_ns=0.909 | tee $(SWEEP_WORK)/reset_sweep.log | grep -E '^(MISS|FIGURE|BENCH)'

# The bench ends with status 0 and gives its verdict in its last line. The
# bad reference keeps IRQ_ENABLE through rst_n, so the sweep must fail on
# that register, apart from any miss that the good reference lists.
reset-sweep-bad: $(SWEEP_BENCH)
	$(SWEEP_BENCH) +test=reset_sweep +period_ns=0.909 +regs=reset_sweep_bad > $(SWEEP_WORK)/reset_sweep_bad.log 2>&1
	grep -q '^BENCH FAIL reset_sweep' $(SWEEP_WORK)/reset_sweep_bad.log
	grep -q '^MISS register value: .*: 00c reads' $(SWEEP_WORK)/reset_sweep_bad.log

# The workload run's longest stretch of full load is 199 cycles; asking for
# 200 must fail the stretch check.
full-load-bad: $(SWEEP_BENCH)
	$(SWEEP_BENCH) +test=workload +period_ns=0.909 +full_load_min_cycles=200 > $(SWEEP_WORK)/full_load_bad.log 2>&1
	grep -q '^BENCH FAIL workload: full load: the longest stretch with all four busy is 199 cycles, under 200' \
	    $(SWEEP_WORK)/full_load_bad.log
