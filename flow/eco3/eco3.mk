# release 1.5: the register bridge takes its reset from the hresetn pin itself and no transfer or
# request once the pin is low, made on release 1.4's routed top with release 1.3's spare cells and
# new wires alone; the partition is release 1.4's, read from its build

ECO3 := build/eco3
ECO3_DIR := flow/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCH := eco/bridge_reset.patch
ECO3_BENCH_PATCH := tb/eco3_bench.patch
ECO3_PATCHES := $(ECO1_PATCH) $(ECO1_BENCH_PATCH) $(ECO2_PATCH) $(ECO2_BENCH_PATCH) $(ECO3_PATCH) $(ECO3_BENCH_PATCH)
ECO3_TOP := $(ECO3)/top
ECO3_HANDOFF := $(ECO3)/handoff
ECO3_CHECKS := $(ECO3)/checks
ECO3_CHAN_DESIGN := $(ECO3)/scdma_chan.json
ECO3_TOP_DESIGN := $(ECO3)/scdma_top.json
# the partition's hand-off views of release 1.4, which this release takes unchanged
ECO3_CHAN_HANDOFF := $(ECO2_HANDOFF)/$(CHAN_TOP)
ECO3_CHAN_VIEWS := $(addprefix $(ECO3_CHAN_HANDOFF)/,$(HANDOFF_CHAN_VIEWS))
# masks that the change leaves alone: the top's from M5 up, and in the partition every layer that
# the top's GDS holds
ECO3_KEPT_TOP := M5,M6,M7,V4,V5,V6
ECO3_KEPT_CHAN := 1/0,1/251,2/0,3/251,7/0,10/0,11/0,12/0,13/0,16/0,17/0,18/0,19/0,19/251,20/0,20/251,21/0,25/0,
ECO3_KEPT_CHAN := $(ECO3_KEPT_CHAN)30/0,30/2,30/251,31/0,35/0,40/0,40/2,40/251,45/0,50/0,50/2,50/251,55/0,60/0,60/2,
ECO3_KEPT_CHAN := $(ECO3_KEPT_CHAN)60/251,65/0,70/0,70/2,70/251,88/0,98/0,100/0,235/0

# The top in its own folder with the patched design file, beside release 1.4's partition with its
# own design file. The partition's views are never remade here, since they belong to release
# 1.4's build, and its design file keeps that build's stamps as they are.
eco3_make = $(MAKE) --no-print-directory ECO3_LEVELS=1 ECO2_LEVELS=1 CHAN=$(ECO2_CHAN) TOP=$(ECO3_TOP) HANDOFF=$(ECO3_HANDOFF) \
  HANDOFF_CHAN=$(ECO3_CHAN_HANDOFF) CHAN_DESIGN=$(ECO2_CHAN_DESIGN) TOP_DESIGN=$(ECO3_TOP_DESIGN) \
  CHECKS=$(ECO3_CHECKS) SYNTH_CLOCK_GATE=$(LP_CLOCK_GATE) CHAN_SIGNOFF=signoff/scdma_chan_eco3.toml \
  $(foreach view,$(ECO3_CHAN_VIEWS) $(ECO2_CHAN)/6_final.odb $(ECO3_TOP)/6_final.odb,-o $(view))

ifndef ECO3_LEVELS

.PHONY: eco3-src eco3-top eco3 signoff-eco3 eco3-checks eco3-equiv-top eco3-chan-unchanged eco3-spares \
  eco3-masks eco3-hold-buffers

# the hand-off views for integration are this release's
ifeq ($(ECO1_LEVELS)$(G1200_LEVELS)$(LP_LEVELS)$(ECO2_LEVELS),)
.PHONY: handoff
handoff: eco3
endif

eco3-src: $(ECO3)/src.done

# the patches of releases 1.1 and 1.4, then this release's, on a copy of rtl/, tb/ and the model
# with its tests and the cases they read
$(ECO3)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO3_PATCHES) $(ECO2_SOURCES) scripts/eco_design.py designs/scdma_chan.json designs/scdma_top.json

$(ECO3)/src.done: $(ECO3)/src.stamp
	@echo "eco3: patches applied to a copy of rtl/, tb/ and model/"
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)/tests
	@cp -r rtl tb model $(ECO3_SRC)/
	@cp -r tests/model tests/cases $(ECO3_SRC)/tests/
	@for patch in $(ECO3_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO3_SRC) < $$patch || exit 1; \
	done > $(ECO3)/patch.log
	@python3 scripts/eco_design.py designs/scdma_chan.json $(ECO3_SRC) > $(ECO3_CHAN_DESIGN)
	@python3 scripts/eco_design.py designs/scdma_top.json $(ECO3_SRC) > $(ECO3_TOP_DESIGN)
	@touch $@

# synthesis of the patched top by the release's script and settings, for the sign-off's
# equivalence check
$(ECO3_TOP)/synth/$(TOP_TOP).v: $(ECO3)/src.done FORCE
	@$(eco3_make) $@

# nets of release 1.4's routed top that carry each function the new logic reads
$(ECO3_TOP)/nets.stamp: FORCE $(ECO2_TOP)/6_final.odb
	@$(STAMP) $@ $(ECO2_TOP)/6_final.v $(ECO3_CHAN_HANDOFF)/$(CHAN_TOP)_ss.lib $(ECO3_DIR)/top_nets.txt scripts/eco_nets.py

$(ECO3_TOP)/nets.tcl: $(ECO3_TOP)/nets.stamp
	@echo "eco3: nets of the top by function"
	@mkdir -p $(ECO3_TOP)
	@python3 scripts/eco_nets.py --layout $(ECO2_TOP)/6_final.v --reference $(ECO2_TOP)/6_final.v \
	  $(foreach lib,$(LIBS_SS) $(ECO3_CHAN_HANDOFF)/$(CHAN_TOP)_ss.lib,--lib $(lib)) --fix scan_en=0 \
	  --nets $(ECO3_DIR)/top_nets.txt --out $(ECO3_TOP)/nets.txt --tcl $@ > /dev/null || \
	  { cat $(ECO3_TOP)/nets.txt; rm -f $@; exit 1; }

# the ECO on the routed top
$(ECO3_TOP)/eco.stamp: FORCE $(ECO3_TOP)/nets.tcl $(ECO2_TOP)/6_final.odb
	@$(STAMP) $@ $(ECO3_TOP)/nets.tcl $(ECO2_TOP)/6_final.odb $(ECO3_CHAN_HANDOFF)/$(CHAN_TOP).lef \
	  $(ECO3_CHAN_HANDOFF)/$(CHAN_TOP)_ss.lib $(ECO3_CHAN_HANDOFF)/$(CHAN_TOP)_ff.lib $(ECO3_DIR)/top.tcl \
	  $(ECO2_TCL) $(TOP_FLOW) $(TOP_SDC) $(TOP_SDC_SHIFT)

# The GDS, picture and flat reports are made from the database by rules that do not see it
# change (it is an old file to the level's make), so they are removed with it.
$(ECO3_TOP)/6_final.odb: $(ECO3_TOP)/eco.stamp
	@echo "eco3: top"
	@mkdir -p $(ECO3_TOP)/reports $(ECO3_TOP)/logs
	@rm -f $(ECO3_TOP)/6_final.gds $(ECO3_TOP)/reports/6_final.png $(ECO3_TOP)/reports/flat_*.rpt
	@cp $(ECO2_TOP)/reports/scan_chains.txt $(ECO3_TOP)/reports/scan_chains.txt
	@$(top_env) FLOW_OUT=$(ECO3_TOP) FLOW_REPORTS=$(ECO3_TOP)/reports FLOW_DB_IN=$(ECO2_TOP)/6_final.odb \
	  FLOW_LEFS="$(LEFS) $(ECO3_CHAN_HANDOFF)/$(CHAN_TOP).lef" \
	  FLOW_LIBS_SS="$(LIBS_SS) $(ECO3_CHAN_HANDOFF)/$(CHAN_TOP)_ss.lib" \
	  FLOW_LIBS_FF="$(LIBS_FF) $(ECO3_CHAN_HANDOFF)/$(CHAN_TOP)_ff.lib" \
	  FLOW_ECO_NETS=$(ECO3_TOP)/nets.tcl \
	  $(call PNR_RUN,$(ECO3_DIR)/top.tcl,$(ECO3_TOP)/logs/eco3.log) > /dev/null || \
	  { grep -E "ERROR|Error|error" $(ECO3_TOP)/logs/eco3.log | tail -5; rm -f $@; exit 1; }
	@test -f $@
	@grep "^eco:" $(ECO3_TOP)/logs/eco3.log || true

eco3-top: $(ECO3_TOP)/6_final.odb $(ECO3_TOP)/synth/$(TOP_TOP).v
	@$(eco3_make) $(ECO3_TOP)/6_final.gds $(ECO3_TOP)/reports/6_final.png $(ECO3_HANDOFF)/$(TOP_TOP)/MANIFEST

# release 1.4's levels first, since the ECO starts from its top and takes its partition
eco3:
	@$(MAKE) --no-print-directory eco2
	@$(MAKE) --no-print-directory eco3-top

# Equivalence of the ECO's top netlist with the patched RTL, in the real folder, which the checker
# needs. The partitions are black boxes and both clocks are named, so pulses on clocks and resets
# are not judged here. ECO3_EQUIV_NETLIST takes another netlist, such as release 1.4's, which must fail.
ECO3_EQUIV = $(realpath $(ECO3_TOP))/equiv
ECO3_EQUIV_NETLIST ?= $(ECO3_TOP)/6_final.v
eco3-equiv-top: eco3-top
	@echo "equivalence: $(ECO3_EQUIV_NETLIST) against the patched RTL"
	@rm -rf $(ECO3_EQUIV) && mkdir -p $(ECO3_EQUIV)/in
	@$(call equiv_reference,$(TOP_TOP),$(ECO3_EQUIV)/in,$(call design_field,$(ECO3_TOP_DESIGN),files),\
	  $(call design_field,$(ECO3_TOP_DESIGN),inc),$(LIBS_SS),$(CHAN_TOP)) > $(ECO3_EQUIV)/reference.log 2>&1 || \
	  { tail -5 $(ECO3_EQUIV)/reference.log; exit 1; }
	@python3 flow/common/drop_ports.py $(ECO3_EQUIV_NETLIST) $(ECO3_EQUIV)/in/netlist.v $(EQUIV_DROP_PORTS)
	@cp -r $(ECO3_TOP)/synth/stages $(ECO3_EQUIV)/in/stages
	@$(call equiv_job,$(TOP_TOP),$(ECO3_EQUIV)/job.yaml,netlist.v,$(LIBS_SS),stages,clk hclk)
	@cd $(ECO3_EQUIV) && $(call EQUIV_RUN,job.yaml) > equiv.out 2>&1 || { tail -20 equiv.out; exit 1; }
	@tail -1 $(ECO3_EQUIV)/equiv.out

# the partition's final DEF against its checksum in release 1.4's release run
ECO3_CHAN_DEF_SHA256 ?= dc84db74d64f04655a403e9d6dda2a1b3a4b9e1490471dba7caf16f5bf0f8e18
eco3-chan-unchanged:
	echo "$(ECO3_CHAN_DEF_SHA256)  $(ECO2_CHAN)/6_final.def" | sha256sum --check --strict

# hold buffers by the endpoint that they serve: the ECO adds none to release 1.3's
eco3-hold-buffers:
	@mkdir -p $(ECO3_CHECKS)
	python3 scripts/hold_buffers.py --netlist $(ECO2_CHAN)/6_final.v --lef $(LEFS) --max 669 \
	  --out $(ECO3_CHECKS)/hold_buffers_chan.tsv
	python3 scripts/hold_buffers.py --netlist $(ECO3_TOP)/6_final.v --lef $(LEFS) $(ECO2_CHAN)/$(CHAN_TOP).lef \
	  --max 98 --out $(ECO3_CHECKS)/hold_buffers_top.tsv

# the spares that releases 1.4 and 1.5 took at the top, by group, and those left
eco3-spares:
	@mkdir -p $(ECO3_CHECKS)
	python3 scripts/spare_table.py --def $(ECO3_TOP)/6_final.def --base $(LP)/top/6_final.def --lef $(LEFS) \
	  $(ECO2_CHAN)/$(CHAN_TOP).lef --out $(ECO3_CHECKS)/spares_top.rst

# the masks that changed against release 1.4, by GDS layer: the partition as each release's top
# GDS holds it, and the whole top; a measurement, which fails if a kept layer changed
eco3-masks:
	@mkdir -p $(ECO3_CHECKS)
	$(PYTHON_EXE) scripts/gds_layers.py --old $(ECO2_TOP)/6_final.gds --new $(ECO3_TOP)/6_final.gds \
	  --top $(CHAN_TOP) --expect-unchanged $(ECO3_KEPT_CHAN) --out $(ECO3_CHECKS)/masks_chan.rst
	$(PYTHON_EXE) scripts/gds_layers.py --old $(ECO2_TOP)/6_final.gds --new $(ECO3_TOP)/6_final.gds \
	  --top $(TOP_TOP) --expect-unchanged $(ECO3_KEPT_TOP) --out $(ECO3_CHECKS)/masks_top.rst

# the checks of release 1.4 on this release's levels: flat timing, the budget, scan shift, the
# four-state check and the chip-feed latency on the patched RTL, the SLVT share; then the
# partition's DEF, hold buffers, spares, masks and the equivalence of the top's netlist
eco3-checks: eco3
	@status=0; \
	$(eco3_make) -k flat-timing budget-check own-checks || status=1; \
	$(MAKE) --no-print-directory -k eco3-chan-unchanged eco3-hold-buffers eco3-spares eco3-masks eco3-equiv-top || \
	  status=1; \
	exit $$status

# The testbench's new checks on the bad inputs that each must fail on: release 1.4's RTL (the
# cut writes, the cut STATUS reads, the wait and ERROR checks at the ports), the bridge on the
# synchronizer as in the first mend (the late-pin trials), a request that sees the reset after
# the crossing registers' enables (the scoreboard), and an arbiter that skips a channel after a
# stall (the round-robin check). Each copy is release 1.5's sources with one change.
ECO3_BAD := $(ECO3)/bad
ECO3_SCOREBOARD = $(1)/tb/bridge_scoreboard.sv
eco3_expect = python3 scripts/bench_expect_fail.py --design $(ECO3_BAD)/$(1)/scdma_top.json \
  --models tb/models/ICGx2_ASAP7_75t_R.v --simulator "$(SIM_RUN)" --out $(ECO3_BAD)/$(1)/runs
ECO3_HRESP := 'hresp is 1 after a rising hclk edge at which hresetn was low'
ECO3_WAIT := 'hreadyout is 0 at hclk cycle \d+ with no transfer in its data phase'
ECO3_CUT_WRITE := 'cut trial \d+: (CHANNEL_ENABLE|FRAME_LOAD|channel \d FRAME_CONFIG) write of 0x[0-9a-f]{8} cut by hresetn reads back 0x[0-9a-f]{8}, the HWDATA driven from the fall'
ECO3_LATE_WRITE := 'cut trial 1[2-5]: (CHANNEL_ENABLE|FRAME_LOAD|channel \d FRAME_CONFIG) write of 0x[0-9a-f]{8} cut by hresetn reads back 0x[0-9a-f]{8}, the HWDATA driven from the fall'
ECO3_CUT_STATUS := 'STATUS cut trial [0-4]: channel 4 STATUS reads 0x[0-9a-f]{8} after a drop and a STATUS read cut by hresetn, expected bit 7 set'
ECO3_LATE_STATUS := 'STATUS cut trial 4: channel 4 STATUS reads 0x[0-9a-f]{8} after a drop and a STATUS read cut by hresetn, expected bit 7 set'
ECO3_UNASKED := "bridge scoreboard: (read|write) of 0x1[0-7][0-9a-f]{2}( with 0x[0-9a-f]{8})? at the partition's pins matches no transfer that the bus took and that is not yet served"
ECO3_REPEATED := "bridge scoreboard: write of 0x1600 with 0x[0-9a-f]{8} at the partition's pins matches no transfer"
ECO3_ORDER := 'grant 2 of the round-robin check went to channel \d after channel \d, expected channel \d'

$(ECO3_BAD)/%/scdma_top.json: $(ECO3)/src.done tests/negative/%.patch
	@rm -rf $(ECO3_BAD)/$* && mkdir -p $(ECO3_BAD)/$*
	@cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $(ECO3_SRC)/tests $(ECO3_BAD)/$*/
	@patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO3_BAD)/$* < tests/negative/$*.patch > $(ECO3_BAD)/$*/patch.log
	@python3 scripts/eco_design.py designs/scdma_top.json $(ECO3_BAD)/$* > $@

$(ECO3_BAD)/release_1_4/scdma_top.json: $(ECO3)/src.done
	@rm -rf $(ECO3_BAD)/release_1_4 && mkdir -p $(ECO3_BAD)/release_1_4/tests
	@cp -r rtl tb model $(ECO3_BAD)/release_1_4/
	@cp -r tests/model tests/cases $(ECO3_BAD)/release_1_4/tests/
	@for patch in $(filter-out $(ECO3_PATCH),$(ECO3_PATCHES)); do \
	  patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO3_BAD)/release_1_4 < $$patch || exit 1; \
	done > $(ECO3_BAD)/release_1_4/patch.log
	@python3 scripts/eco_design.py designs/scdma_top.json $(ECO3_BAD)/release_1_4 > $@

.PHONY: eco3-bench-bad eco3-bench-periods
eco3-bench-bad: $(addprefix $(ECO3_BAD)/,$(addsuffix /scdma_top.json,release_1_4 bridge_reset_synchronized \
  bridge_request_late_reset arbiter_skip_after_stall))
	$(call eco3_expect,release_1_4) --expect test=fabric_reset $(ECO3_CUT_WRITE) $(ECO3_CUT_STATUS) $(ECO3_WAIT) \
	  $(ECO3_HRESP)
	$(call eco3_expect,bridge_reset_synchronized) --expect test=fabric_reset $(ECO3_LATE_WRITE) $(ECO3_LATE_STATUS) \
	  $(ECO3_WAIT)
	$(call eco3_expect,bridge_request_late_reset) --extra $(call ECO3_SCOREBOARD,$(ECO3_BAD)/bridge_request_late_reset) \
	  --plusargs +scoreboard --expect test=fabric_reset $(ECO3_UNASKED) $(ECO3_REPEATED)
	$(call eco3_expect,arbiter_skip_after_stall) --expect test=backpressure,seed=1 $(ECO3_ORDER) \
	  --expect test=registers $(ECO3_ORDER)

# every run of release 1.5's testbench at five core periods and two hclk phases, with the bridge
# scoreboard, which the sign-off's bench leaves out because it watches the partitions' pins
eco3-bench-periods: $(ECO3)/src.done
	python3 scripts/bench_periods.py --design $(ECO3_TOP_DESIGN) \
	  --models tb/models/ICGx2_ASAP7_75t_R.v $(call ECO3_SCOREBOARD,$(ECO3_SRC)) \
	  --simulator "$(SIM_RUN) +scoreboard" --periods $(BENCH_PERIODS) --offsets $(BENCH_OFFSETS) --jobs $(THREADS) \
	  --out $(ECO3)/bench_periods

# both levels built and signed off, then their own checks; release 1.4's layouts start the
# frozen checks
signoff-eco3:
	$(MAKE) eco3
	status=0; \
	signoff run signoff/scdma_chan_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/scdma_top_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco3-checks || status=1; \
	exit $$status

endif

# the top's changed region: the spares that the ECO took and its new nets, highlighted
ifndef ECO3_LEVELS
.PHONY: eco3-picture
eco3-picture: $(ECO3_TOP)/reports/eco3_region.png

$(ECO3_TOP)/reports/eco3_region.png: $(ECO3_TOP)/6_final.odb scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO3_TOP)/6_final.def --base $(ECO2_TOP)/6_final.def --lef $(LEFS) \
	  $(ECO2_CHAN)/$(CHAN_TOP).lef --report $(ECO3_TOP)/reports/eco3.rpt --new-prefix eco3_ --out $@ --margin-um 6 \
	  > $(ECO3_TOP)/logs/picture_region.log 2>&1 || { tail -5 $(ECO3_TOP)/logs/picture_region.log; exit 1; }
endif
