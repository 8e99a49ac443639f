# release 1.4: STATUS bit 7 and IDENTITY 0x5CD70104, made on release 1.3's routed databases with
# its spare cells and new wires alone, so that only metal and via masks change

ECO2 := build/eco2
ECO2_DIR := flow/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCH := eco/status_bit7.patch
ECO2_BENCH_PATCH := tb/eco2_bench.patch
ECO2_CHAN := $(ECO2)/chan
ECO2_TOP := $(ECO2)/top
ECO2_HANDOFF := $(ECO2)/handoff
ECO2_CHECKS := $(ECO2)/checks
ECO2_CHAN_DESIGN := $(ECO2)/scdma_chan.json
ECO2_TOP_DESIGN := $(ECO2)/scdma_top.json
ECO2_SOURCES := $(shell find rtl tb model tests/model tests/cases -type f -not -path '*__pycache__*' | sort)
# the masks that the fix leaves alone, of those that each level's GDS holds
ECO2_KEPT_CHAN := M5,M6,V4,V5
ECO2_KEPT_TOP := M5,M6,M7,V4,V5,V6

# every level at its ECO folder, with the patched design files and release 1.3's settings
eco2_make = $(MAKE) --no-print-directory ECO2_LEVELS=1 CHAN=$(ECO2_CHAN) TOP=$(ECO2_TOP) HANDOFF=$(ECO2_HANDOFF) \
  CHAN_DESIGN=$(ECO2_CHAN_DESIGN) TOP_DESIGN=$(ECO2_TOP_DESIGN) CHECKS=$(ECO2_CHECKS) \
  SYNTH_CLOCK_GATE=$(LP_CLOCK_GATE) CHAN_SIGNOFF=signoff/scdma_chan_eco2.toml \
  -o $(ECO2_CHAN)/6_final.odb -o $(ECO2_TOP)/6_final.odb

ifndef ECO2_LEVELS

.PHONY: eco2-src eco2-chan eco2-top eco2 signoff-eco2 eco2-checks eco2-equiv-chan eco2-spares eco2-masks \
  eco2-hold-buffers

eco2-src: $(ECO2)/src.done

# release 1.1's patches, then this release's, on a copy of rtl/, tb/ and the model with its tests
# and the cases they read
$(ECO2)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO1_PATCH) $(ECO1_BENCH_PATCH) $(ECO2_PATCH) $(ECO2_BENCH_PATCH) $(ECO2_SOURCES) \
	  scripts/eco_design.py designs/scdma_chan.json designs/scdma_top.json

$(ECO2)/src.done: $(ECO2)/src.stamp
	@echo "eco2: patches applied to a copy of rtl/, tb/ and model/"
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	@cp -r rtl tb model $(ECO2_SRC)/
	@cp -r tests/model tests/cases $(ECO2_SRC)/tests/
	@for patch in $(ECO1_PATCH) $(ECO1_BENCH_PATCH) $(ECO2_PATCH) $(ECO2_BENCH_PATCH); do \
	  patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO2_SRC) < $$patch || exit 1; \
	done > $(ECO2)/patch.log
	@python3 scripts/eco_design.py designs/scdma_chan.json $(ECO2_SRC) > $(ECO2_CHAN_DESIGN)
	@python3 scripts/eco_design.py designs/scdma_top.json $(ECO2_SRC) > $(ECO2_TOP_DESIGN)
	@touch $@

# synthesis of the patched levels by the release's script and settings, for the sign-off's
# equivalence check
$(ECO2_CHAN)/synth/$(CHAN_TOP).v $(ECO2_TOP)/synth/$(TOP_TOP).v: $(ECO2)/src.done FORCE
	@$(eco2_make) $@

# the reference in which the new logic's inputs are found: the patched partition synthesized
# with the nets that the logic reads kept by name
ECO2_KEEP_NETS := u_writer.ring_full u_writer.accepting u_writer.settings_bad u_writer.chips_seen \
  u_writer.frame_end u_writer.record_push
$(ECO2_CHAN)/reference.stamp: FORCE $(ECO2)/src.done
	@$(STAMP) $@ $(ECO2_CHAN_DESIGN) $(ECO2_SOURCES) $(ECO2_PATCH) $(CHAN_SDC) $(SYNTH_SCRIPT) "=KEEP=$(ECO2_KEEP_NETS)"

$(ECO2_CHAN)/reference/$(CHAN_TOP).v: $(ECO2_CHAN)/reference.stamp
	@echo "eco2: reference synthesis with the logic's inputs kept"
	@rm -rf $(ECO2_CHAN)/reference && mkdir -p $(ECO2_CHAN)/reference
	@SYNTH_TOP=$(CHAN_TOP) SYNTH_DESIGN=$(ECO2_CHAN_DESIGN) SYNTH_OUT=$(ECO2_CHAN)/reference SYNTH_SDC=$(CHAN_SDC) \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_CLOCK_GATE=$(LP_CLOCK_GATE) \
	SYNTH_KEEP_NETS="$(ECO2_KEEP_NETS)" \
	  $(call SYNTH_RUN,$(ECO2_CHAN)/reference/synth) > $(ECO2_CHAN)/reference/synth.log 2>&1 || \
	  { tail -20 $(ECO2_CHAN)/reference/synth.log; exit 1; }

# nets of release 1.3's routed partition that carry each function the logic reads
$(ECO2_CHAN)/nets.stamp: FORCE $(ECO2_CHAN)/reference/$(CHAN_TOP).v $(LP)/chan/6_final.odb
	@$(STAMP) $@ $(ECO2_CHAN)/reference/$(CHAN_TOP).v $(LP)/chan/6_final.v $(ECO2_DIR)/chan_nets.txt scripts/eco_nets.py

$(ECO2_CHAN)/nets.tcl: $(ECO2_CHAN)/nets.stamp
	@echo "eco2: nets of the partition by function"
	@python3 scripts/eco_nets.py --layout $(LP)/chan/6_final.v --reference $(ECO2_CHAN)/reference/$(CHAN_TOP).v \
	  $(foreach lib,$(LIBS_SS),--lib $(lib)) --fix scan_en=0 --nets $(ECO2_DIR)/chan_nets.txt \
	  --out $(ECO2_CHAN)/nets.txt --tcl $@ > /dev/null || { cat $(ECO2_CHAN)/nets.txt; rm -f $@; exit 1; }

# the ECO on the routed partition
ECO2_TCL := $(ECO2_DIR)/spares.tcl flow/common/repair.tcl flow/common/clock.tcl $(COMMON_TCL)
$(ECO2_CHAN)/eco.stamp: FORCE $(ECO2_CHAN)/nets.tcl $(LP)/chan/6_final.odb
	@$(STAMP) $@ $(ECO2_CHAN)/nets.tcl $(LP)/chan/6_final.odb $(LP)/chan/scan_chains.txt $(ECO2_DIR)/chan.tcl \
	  $(ECO2_TCL) $(CHAN_FLOW) $(CHAN_SDC) $(CHAN_SDC_SHIFT)

$(ECO2_CHAN)/6_final.odb: $(ECO2_CHAN)/eco.stamp
	@echo "eco2: partition"
	@mkdir -p $(ECO2_CHAN)/reports $(ECO2_CHAN)/logs
	@$(chan_env) FLOW_OUT=$(ECO2_CHAN) FLOW_REPORTS=$(ECO2_CHAN)/reports FLOW_DB_IN=$(LP)/chan/6_final.odb \
	  FLOW_ECO_NETS=$(ECO2_CHAN)/nets.tcl FLOW_SCAN_CHAINS_IN=$(LP)/chan/scan_chains.txt \
	  $(call PNR_RUN,$(ECO2_DIR)/chan.tcl,$(ECO2_CHAN)/logs/eco2.log) > /dev/null || \
	  { grep -E "ERROR|Error|check:" $(ECO2_CHAN)/logs/eco2.log | tail -5; rm -f $@; exit 1; }
	@test -f $@
	@grep "^eco:" $(ECO2_CHAN)/logs/eco2.log || true

eco2-chan: $(ECO2_CHAN)/6_final.odb $(ECO2_CHAN)/synth/$(CHAN_TOP).v
	@$(eco2_make) $(ECO2_CHAN)/6_final.gds $(ECO2_CHAN)/reports/6_final.png $(ECO2_HANDOFF)/$(CHAN_TOP)/MANIFEST

# the top: its nets by function from its own registers, and the ECO with the changed partition's
# views
ECO2_CHAN_VIEWS := $(addprefix $(ECO2_HANDOFF)/$(CHAN_TOP)/$(CHAN_TOP),.lef _ss.lib _ff.lib)
ECO2_LP_CHAN_LIB := $(LP)/handoff/$(CHAN_TOP)/$(CHAN_TOP)_ss.lib

$(ECO2_TOP)/nets.stamp: FORCE $(LP)/top/6_final.odb
	@$(STAMP) $@ $(LP)/top/6_final.v $(ECO2_LP_CHAN_LIB) $(ECO2_DIR)/top_nets.txt scripts/eco_nets.py

$(ECO2_TOP)/nets.tcl: $(ECO2_TOP)/nets.stamp
	@echo "eco2: nets of the top by function"
	@mkdir -p $(ECO2_TOP)
	@python3 scripts/eco_nets.py --layout $(LP)/top/6_final.v --reference $(LP)/top/6_final.v \
	  $(foreach lib,$(LIBS_SS) $(ECO2_LP_CHAN_LIB),--lib $(lib)) --fix scan_en=0 --nets $(ECO2_DIR)/top_nets.txt \
	  --out $(ECO2_TOP)/nets.txt --tcl $@ > /dev/null || { cat $(ECO2_TOP)/nets.txt; rm -f $@; exit 1; }

$(ECO2_TOP)/eco.stamp: FORCE $(ECO2_TOP)/nets.tcl $(LP)/top/6_final.odb eco2-chan
	@$(STAMP) $@ $(ECO2_TOP)/nets.tcl $(LP)/top/6_final.odb $(ECO2_CHAN_VIEWS) $(ECO2_DIR)/top.tcl $(ECO2_TCL) \
	  $(TOP_FLOW) $(TOP_SDC) $(TOP_SDC_SHIFT)

$(ECO2_TOP)/6_final.odb: $(ECO2_TOP)/eco.stamp
	@echo "eco2: top"
	@mkdir -p $(ECO2_TOP)/reports $(ECO2_TOP)/logs
	@cp $(LP)/top/reports/scan_chains.txt $(ECO2_TOP)/reports/scan_chains.txt
	@$(top_env) FLOW_OUT=$(ECO2_TOP) FLOW_REPORTS=$(ECO2_TOP)/reports FLOW_DB_IN=$(LP)/top/6_final.odb \
	  FLOW_LEFS="$(LEFS) $(ECO2_HANDOFF)/$(CHAN_TOP)/$(CHAN_TOP).lef" \
	  FLOW_LIBS_SS="$(LIBS_SS) $(ECO2_HANDOFF)/$(CHAN_TOP)/$(CHAN_TOP)_ss.lib" \
	  FLOW_LIBS_FF="$(LIBS_FF) $(ECO2_HANDOFF)/$(CHAN_TOP)/$(CHAN_TOP)_ff.lib" \
	  FLOW_ECO_NETS=$(ECO2_TOP)/nets.tcl \
	  $(call PNR_RUN,$(ECO2_DIR)/top.tcl,$(ECO2_TOP)/logs/eco2.log) > /dev/null || \
	  { grep -E "ERROR|Error|error" $(ECO2_TOP)/logs/eco2.log | tail -5; rm -f $@; exit 1; }
	@test -f $@
	@grep "^eco:" $(ECO2_TOP)/logs/eco2.log || true

eco2-top: $(ECO2_TOP)/6_final.odb $(ECO2_TOP)/synth/$(TOP_TOP).v
	@$(eco2_make) $(ECO2_TOP)/6_final.gds $(ECO2_TOP)/reports/6_final.png $(ECO2_HANDOFF)/$(TOP_TOP)/MANIFEST

# release 1.3's levels first, since the ECO starts from them
eco2:
	@$(MAKE) --no-print-directory lp
	@$(MAKE) --no-print-directory eco2-chan eco2-top

# equivalence of the ECO's partition netlist with the patched RTL, in the real folder, which the
# checker needs; the spare register that holds drop_seen takes the name that the patched
# synthesis gives it, so that the checker pairs the two and reads the synthesis's hints
ECO2_EQUIV = $(realpath $(ECO2_CHAN))/equiv
eco2-equiv-chan: eco2-chan
	@echo "equivalence: $(ECO2_CHAN)/6_final.v against the patched RTL"
	@rm -rf $(ECO2_EQUIV) && mkdir -p $(ECO2_EQUIV)/in
	@$(call equiv_reference,$(CHAN_TOP),$(ECO2_EQUIV)/in,$(call design_field,$(ECO2_CHAN_DESIGN),files),\
	  $(call design_field,$(ECO2_CHAN_DESIGN),inc),$(LIBS_SS)) > $(ECO2_EQUIV)/reference.log 2>&1 || \
	  { tail -5 $(ECO2_EQUIV)/reference.log; exit 1; }
	@python3 flow/common/drop_ports.py $(ECO2_CHAN)/6_final.v $(ECO2_EQUIV)/spared.v $(EQUIV_DROP_PORTS)
	@python3 scripts/eco_rename.py $(ECO2_EQUIV)/spared.v $(ECO2_EQUIV)/in/netlist.v --rename \
	  "$$(sed -n 's/^drop_seen: \(spare_[0-9]*_[0-9]*\) (SDFH.*/\1/p' $(ECO2_CHAN)/reports/eco2.rpt)=$$(grep -o \
	  'u_regs\.drop_seen\$$[A-Za-z0-9_]*' $(ECO2_CHAN)/synth/$(CHAN_TOP).v | head -1)"
	@rm $(ECO2_EQUIV)/spared.v
	@cp -r $(ECO2_CHAN)/synth/stages $(ECO2_EQUIV)/in/stages
	@$(call equiv_job,$(CHAN_TOP),$(ECO2_EQUIV)/job.yaml,netlist.v,$(LIBS_SS),stages)
	@cd $(ECO2_EQUIV) && $(call EQUIV_RUN,job.yaml) > equiv.out 2>&1 || { tail -20 equiv.out; exit 1; }
	@tail -1 $(ECO2_EQUIV)/equiv.out

# hold buffers by the endpoint that they serve: the ECO adds none to release 1.3's
eco2-hold-buffers:
	@mkdir -p $(ECO2_CHECKS)
	python3 scripts/hold_buffers.py --netlist $(ECO2_CHAN)/6_final.v --lef $(LEFS) --max 669 \
	  --out $(ECO2_CHECKS)/hold_buffers_chan.tsv
	python3 scripts/hold_buffers.py --netlist $(ECO2_TOP)/6_final.v --lef $(LEFS) $(ECO2_CHAN)/$(CHAN_TOP).lef \
	  --max 98 --out $(ECO2_CHECKS)/hold_buffers_top.tsv

# the spares that the ECO took, by group, and those left
eco2-spares:
	@mkdir -p $(ECO2_CHECKS)
	python3 scripts/spare_table.py --def $(ECO2_CHAN)/6_final.def --base $(LP)/chan/6_final.def --lef $(LEFS) \
	  --out $(ECO2_CHECKS)/spares_chan.rst
	python3 scripts/spare_table.py --def $(ECO2_TOP)/6_final.def --base $(LP)/top/6_final.def --lef $(LEFS) \
	  $(ECO2_CHAN)/$(CHAN_TOP).lef --out $(ECO2_CHECKS)/spares_top.rst

# the masks that changed against release 1.3, by GDS layer; a measurement, which fails if a kept
# layer changed
eco2-masks:
	@mkdir -p $(ECO2_CHECKS)
	$(PYTHON_EXE) scripts/gds_layers.py --old $(LP)/chan/6_final.gds --new $(ECO2_CHAN)/6_final.gds \
	  --top $(CHAN_TOP) --expect-unchanged $(ECO2_KEPT_CHAN) --out $(ECO2_CHECKS)/masks_chan.rst
	$(PYTHON_EXE) scripts/gds_layers.py --old $(LP)/top/6_final.gds --new $(ECO2_TOP)/6_final.gds \
	  --top $(TOP_TOP) --expect-unchanged $(ECO2_KEPT_TOP) --out $(ECO2_CHECKS)/masks_top.rst

# the checks of release 1.3 on the ECO's levels: flat timing, the budget, scan shift with the new
# chain length, the four-state check and the chip-feed latency on the patched RTL, the SLVT
# share; then hold buffers, spares, masks and the equivalence of the partition's netlist
eco2-checks: eco2
	@status=0; \
	$(eco2_make) -k flat-timing budget-check own-checks || status=1; \
	$(MAKE) --no-print-directory -k eco2-hold-buffers eco2-spares eco2-masks eco2-equiv-chan || status=1; \
	exit $$status

# both levels built and signed off, then their own checks; release 1.3's layouts start the
# frozen checks
signoff-eco2:
	$(MAKE) eco2
	status=0; \
	signoff run signoff/scdma_chan_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/scdma_top_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco2-checks || status=1; \
	exit $$status

endif

# the partition's changed region: the spares that the ECO took and its new nets, highlighted
ifndef ECO2_LEVELS
.PHONY: eco2-picture
eco2-picture: $(ECO2_CHAN)/reports/eco2_region.png

$(ECO2_CHAN)/reports/eco2_region.png: $(ECO2_CHAN)/6_final.odb scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO2_CHAN)/6_final.def --base $(LP)/chan/6_final.def --lef $(LEFS) \
	  --report $(ECO2_CHAN)/reports/eco2.rpt --out $@ --margin-um 6 > $(ECO2_CHAN)/logs/picture_region.log 2>&1 || \
	  { tail -5 $(ECO2_CHAN)/logs/picture_region.log; exit 1; }
endif
