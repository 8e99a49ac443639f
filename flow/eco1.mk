# release 1.1: the STATUS bit 0 change, made as an ECO on the routed databases of release 1.0,
# which the rest of the Makefile still builds from the frozen RTL and scripts

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/status_bit0.patch
# release 1.2.1: the correction of the bench lines that the patch adds, applied after it
ECO1_BENCH_PATCH := tb/eco1_bench.patch
ECO1_CHAN := $(ECO1)/chan
ECO1_TOP := $(ECO1)/top
ECO1_HANDOFF := $(ECO1)/handoff
ECO1_CHAN_DESIGN := $(ECO1)/scdma_chan.json
ECO1_TOP_DESIGN := $(ECO1)/scdma_top.json
ECO1_SOURCES := $(shell find rtl tb -type f | sort)

# every level at its ECO folder, with the patched design files
eco1_make = $(MAKE) --no-print-directory ECO1_LEVELS=1 CHAN=$(ECO1_CHAN) TOP=$(ECO1_TOP) HANDOFF=$(ECO1_HANDOFF) \
  CHAN_DESIGN=$(ECO1_CHAN_DESIGN) TOP_DESIGN=$(ECO1_TOP_DESIGN) CHECKS=$(ECO1)/checks \
  -o $(ECO1_CHAN)/6_final.odb -o $(ECO1_TOP)/6_final.odb

# the rules below belong to the calling make only
ifndef ECO1_LEVELS

.PHONY: eco1-src eco1-chan eco1-top eco1 signoff-eco1 eco1-checks eco1-top-unchanged

eco1-src: $(ECO1)/src.done

# the released sources with the patch applied, and design files that point into the copy
$(ECO1)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO1_PATCH) $(ECO1_BENCH_PATCH) $(ECO1_SOURCES) scripts/eco_design.py designs/scdma_chan.json \
	  designs/scdma_top.json

$(ECO1)/src.done: $(ECO1)/src.stamp
	@echo "eco1: patch applied to a copy of rtl/ and tb/"
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO1_SRC) < $(ECO1_PATCH) > $(ECO1)/patch.log
	@patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO1_SRC) < $(ECO1_BENCH_PATCH) >> $(ECO1)/patch.log
	@python3 scripts/eco_design.py designs/scdma_chan.json $(ECO1_SRC) > $(ECO1_CHAN_DESIGN)
	@python3 scripts/eco_design.py designs/scdma_top.json $(ECO1_SRC) > $(ECO1_TOP_DESIGN)
	@touch $@

# synthesis of the patched partition, by the same script and settings as the release
$(ECO1_CHAN)/synth/$(CHAN_TOP).v: $(ECO1)/src.done FORCE
	@$(eco1_make) $@

# points at which the two syntheses differ, and the new cones behind them; the checker refuses a
# path through the build link
$(ECO1_CHAN)/cones.stamp: FORCE $(ECO1_CHAN)/synth/$(CHAN_TOP).v $(CHAN)/synth/$(CHAN_TOP).v $(CHAN)/6_final.odb
	@$(STAMP) $@ $(ECO1_CHAN)/synth/$(CHAN_TOP).v $(CHAN)/synth/$(CHAN_TOP).v $(CHAN)/6_final.v scripts/eco_cones.py \
	  tools/tools.mk tools/equiv_points.py

$(ECO1_CHAN)/cones.tcl: $(ECO1_CHAN)/cones.stamp
	@echo "eco1: points that differ, and their cones"
	@mkdir -p $(ECO1_CHAN)/reports
	@$(call netlist_diff,$(CHAN)/synth/$(CHAN_TOP).v,$(ECO1_CHAN)/synth/$(CHAN_TOP).v,$(CHAN_TOP),$(LIBS_SS),$(realpath $(ECO1_CHAN))/points,$(ECO1_CHAN)/points.txt)
	@python3 scripts/eco_cones.py --old $(CHAN)/synth/$(CHAN_TOP).v --new $(ECO1_CHAN)/synth/$(CHAN_TOP).v \
	  --layout $(CHAN)/6_final.v $(foreach lib,$(LIBS_SS),--lib $(lib)) --points $(ECO1_CHAN)/points.txt --out $@ \
	  --report $(ECO1_CHAN)/reports/eco1_cones.rpt

# the ECO on the routed partition: cones copied in, new cells placed, nets routed, both modes repaired
$(ECO1_CHAN)/eco.stamp: FORCE $(ECO1_CHAN)/cones.tcl $(CHAN)/6_final.odb
	@$(STAMP) $@ $(ECO1_CHAN)/cones.tcl $(CHAN)/6_final.odb flow/chan/eco1.tcl flow/common/eco.tcl \
	  $(CHAN_FLOW) $(COMMON_TCL) $(CHAN_SDC) $(CHAN_SDC_SHIFT) $(CHAN)/scan_chains.txt

$(ECO1_CHAN)/6_final.odb: $(ECO1_CHAN)/eco.stamp
	@echo "eco1: partition"
	@mkdir -p $(ECO1_CHAN)/reports $(ECO1_CHAN)/logs
	@cp $(CHAN)/scan_chains.txt $(ECO1_CHAN)/scan_chains.txt
	@$(chan_env) FLOW_OUT=$(ECO1_CHAN) FLOW_REPORTS=$(ECO1_CHAN)/reports FLOW_DB_IN=$(CHAN)/6_final.odb \
	  FLOW_ECO_CONES=$(ECO1_CHAN)/cones.tcl \
	  $(call PNR_RUN,flow/chan/eco1.tcl,$(ECO1_CHAN)/logs/eco1.log) > /dev/null || \
	  { grep -E "ERROR|Error|check:" $(ECO1_CHAN)/logs/eco1.log | tail -5; rm -f $@; exit 1; }
	@test -f $@
	@grep "^eco:" $(ECO1_CHAN)/logs/eco1.log || true

eco1-chan: $(ECO1_CHAN)/6_final.odb
	@$(eco1_make) $(ECO1_CHAN)/6_final.gds $(ECO1_CHAN)/reports/6_final.png $(ECO1_HANDOFF)/$(CHAN_TOP)/MANIFEST

# the top as released, timed with the changed partition's views and saved again; its GDS takes
# the changed partition's
ECO1_CHAN_VIEWS := $(addprefix $(ECO1_HANDOFF)/$(CHAN_TOP)/$(CHAN_TOP),.lef _ss.lib _ff.lib)

$(ECO1_TOP)/eco.stamp: FORCE $(TOP)/6_final.odb eco1-chan
	@$(STAMP) $@ $(TOP)/6_final.odb $(ECO1_CHAN_VIEWS) flow/top/eco1.tcl flow/common/repair.tcl \
	  $(TOP_FLOW) $(COMMON_TCL) $(TOP_SDC) $(TOP_SDC_SHIFT) $(TOP)/reports/scan_chains.txt

$(ECO1_TOP)/6_final.odb: $(ECO1_TOP)/eco.stamp
	@echo "eco1: top"
	@mkdir -p $(ECO1_TOP)/reports $(ECO1_TOP)/logs
	@cp $(TOP)/reports/scan_chains.txt $(ECO1_TOP)/reports/scan_chains.txt
	@$(top_env) FLOW_OUT=$(ECO1_TOP) FLOW_REPORTS=$(ECO1_TOP)/reports FLOW_DB_IN=$(TOP)/6_final.odb \
	  FLOW_LEFS="$(LEFS) $(ECO1_HANDOFF)/$(CHAN_TOP)/$(CHAN_TOP).lef" \
	  FLOW_LIBS_SS="$(LIBS_SS) $(ECO1_HANDOFF)/$(CHAN_TOP)/$(CHAN_TOP)_ss.lib" \
	  FLOW_LIBS_FF="$(LIBS_FF) $(ECO1_HANDOFF)/$(CHAN_TOP)/$(CHAN_TOP)_ff.lib" \
	  $(call PNR_RUN,flow/top/eco1.tcl,$(ECO1_TOP)/logs/eco1.log) > /dev/null || \
	  { grep -E "ERROR|Error|error" $(ECO1_TOP)/logs/eco1.log | tail -5; rm -f $@; exit 1; }
	@test -f $@
	@grep "^eco:" $(ECO1_TOP)/logs/eco1.log || true

eco1-top: $(ECO1_TOP)/6_final.odb
	@$(eco1_make) $(ECO1_TOP)/synth/$(TOP_TOP).v $(ECO1_TOP)/6_final.gds $(ECO1_TOP)/reports/6_final.png $(ECO1_HANDOFF)/$(TOP_TOP)/MANIFEST

eco1: eco1-chan eco1-top

# the top's layout is the released one, byte for byte
eco1-top-unchanged: $(ECO1_TOP)/6_final.odb
	@cmp $(TOP)/6_final.def $(ECO1_TOP)/6_final.def
	@echo "eco1: the top's DEF equals release 1.0's"

# the ECO pair's own checks: flat timing, the revised budget, scan shift, the four-state check and
# the chip-feed latency, on the patched RTL where they read RTL
eco1-checks: eco1
	@$(eco1_make) -k flat-timing budget-check own-checks

# both ECO levels built and signed off, then their own checks; the release's levels are built
# first, since the ECO starts from them
signoff-eco1:
	$(MAKE) eco1
	status=0; \
	signoff run signoff/scdma_chan_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/scdma_top_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco1-top-unchanged eco1-checks || status=1; \
	exit $$status

endif
