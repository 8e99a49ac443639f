# own checks beside sign-off

CHECKS ?= build/checks
CHECK_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MACRO_MODELS = tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v
CHECK_RTL_MODELS = $(CHECK_MACRO_MODELS) tb/models/ICGx2_ASAP7_75t_R.v
CHAN_SCAN_ORDER = $(CHAN)/scan_chains.txt
TOP_SCAN_ORDER = $(TOP)/reports/scan_chains.txt

OWN_CHECKS := scan-sim-chan scan-sim-top xcheck feed-latency slvt

.PHONY: own-checks $(OWN_CHECKS)

# every check runs, and any miss fails the whole
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# the final netlists as the flow left them; nothing here rebuilds a level
scan-sim-chan:
	python3 scripts/scan_shift.py --design $(CHAN_DESIGN) --netlist $(CHAN)/6_final.v \
	  --chains $(CHAN_SCAN_ORDER) --models $(CHECK_MACRO_MODELS) --kit-models $(CHECK_KIT_MODELS) \
	  --simulator "$(SIM_RUN)" --out $(CHECKS)/scan_chan

scan-sim-top:
	python3 scripts/scan_shift.py --design $(TOP_DESIGN) --netlist $(TOP)/6_final.v \
	  --chains $(TOP_SCAN_ORDER) --block $(CHAN_TOP) --block-netlist $(CHAN)/6_final.v \
	  --block-chains $(CHAN_SCAN_ORDER) --models $(CHECK_MACRO_MODELS) --kit-models $(CHECK_KIT_MODELS) \
	  --simulator "$(SIM_RUN)" --out $(CHECKS)/scan_top

xcheck:
	python3 scripts/xcheck.py --design $(TOP_DESIGN) --bench tests/xcheck/xcheck_tb.sv \
	  --models $(CHECK_RTL_MODELS) --simulator "$(SIM_RUN)" --out $(CHECKS)/xcheck

feed-latency:
	python3 scripts/feed_latency.py --design $(TOP_DESIGN) --block $(CHAN_TOP) \
	  --bench tests/feed_latency/feed_latency_tb.sv --models $(CHECK_RTL_MODELS) \
	  --simulator "$(SIM_RUN)" --out $(CHECKS)/feed_latency

slvt:
	python3 scripts/slvt_share.py --level $(CHAN_DESIGN) $(CHAN)/6_final.v \
	  --level $(TOP_DESIGN) $(TOP)/6_final.v --out $(CHECKS)/slvt/summary.txt

# every run of the testbench of release 1.1 (the patched copy) at five core clock periods and two
# phases of the fabric clock
BENCH_PERIODS := 0.833 0.9 0.95 1.0 1.1
BENCH_OFFSETS := 0.37 1.61
BENCH_PERIODS_DESIGN ?= $(ECO1)/scdma_top.json
BENCH_PERIODS_OUT ?= build/bench_periods

.PHONY: bench-periods bench-periods-1-2

bench-periods: $(if $(filter $(ECO1)/%,$(BENCH_PERIODS_DESIGN)),eco1-src)
	python3 scripts/bench_periods.py --design $(BENCH_PERIODS_DESIGN) --models tb/models/ICGx2_ASAP7_75t_R.v \
	  --simulator "$(SIM_RUN)" --periods $(BENCH_PERIODS) --offsets $(BENCH_OFFSETS) --jobs $(THREADS) \
	  --out $(BENCH_PERIODS_OUT)

# the same on the testbench of release 1.2 (commit 88f62a3) with the release 1.1 patch, which fails
# the registers run at 0.833 ns; needs the repository's history
BENCH_OLD_REV := 88f62a3
BENCH_OLD := build/bench_periods_1_2
bench-periods-1-2:
	rm -rf $(BENCH_OLD)/src && mkdir -p $(BENCH_OLD)/src
	git archive $(BENCH_OLD_REV) rtl tb | tar -x -C $(BENCH_OLD)/src
	patch -p1 --forward --no-backup-if-mismatch -r - -d $(BENCH_OLD)/src < $(ECO1_PATCH) > $(BENCH_OLD)/patch.log
	python3 scripts/eco_design.py designs/scdma_top.json $(BENCH_OLD)/src > $(BENCH_OLD)/scdma_top.json
	$(MAKE) --no-print-directory bench-periods BENCH_PERIODS_DESIGN=$(BENCH_OLD)/scdma_top.json \
	  BENCH_PERIODS_OUT=$(BENCH_OLD)/runs

# checks that each bench run evaluates at 1.0 ns, counted on instrumented copies: the benches of this
# checkout (release 1.0's on rtl/, release 1.1's on the patched copy) beside those of release 1.2
BENCH_CHECKS := build/bench_checks
bench_checks_run = python3 scripts/bench_checks.py --design $(1) --models tb/models/ICGx2_ASAP7_75t_R.v \
  --simulator "$(SIM_RUN)" --period 1.0 --jobs $(THREADS) --out $(BENCH_CHECKS)/$(2)

.PHONY: bench-checks
bench-checks: eco1-src
	rm -rf $(BENCH_CHECKS) && mkdir -p $(BENCH_CHECKS)/src_1_2 $(BENCH_CHECKS)/src_1_2_eco1
	git archive $(BENCH_OLD_REV) rtl tb | tar -x -C $(BENCH_CHECKS)/src_1_2
	git archive $(BENCH_OLD_REV) rtl tb | tar -x -C $(BENCH_CHECKS)/src_1_2_eco1
	patch -p1 --forward --no-backup-if-mismatch -r - -d $(BENCH_CHECKS)/src_1_2_eco1 < $(ECO1_PATCH) > /dev/null
	python3 scripts/eco_design.py designs/scdma_top.json $(BENCH_CHECKS)/src_1_2 > $(BENCH_CHECKS)/design_1_2.json
	python3 scripts/eco_design.py designs/scdma_top.json $(BENCH_CHECKS)/src_1_2_eco1 > $(BENCH_CHECKS)/design_1_2_eco1.json
	$(call bench_checks_run,$(BENCH_CHECKS)/design_1_2.json,bench_1_0_at_1_2)
	$(call bench_checks_run,designs/scdma_top.json,bench_1_0_now)
	$(call bench_checks_run,$(BENCH_CHECKS)/design_1_2_eco1.json,bench_1_1_at_1_2)
	$(call bench_checks_run,$(ECO1)/scdma_top.json,bench_1_1_now)
