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
