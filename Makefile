SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# cell libraries: RVT first, as it gives the units, and LVT for the late paths
VT := R L
kit_libs = $(foreach vt,$(VT),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
MACROS := fakeram_256x64 fakeregfile_128x64
# the SRAMs have one typical view, taken at every corner
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIBS_SS := $(call kit_libs,SS) $(MACRO_LIBS)
LIBS_FF := $(call kit_libs,FF) $(MACRO_LIBS)
LIBS_TT := $(call kit_libs,TT) $(MACRO_LIBS)
LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
GDS_CELLS := $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# x1p and xp cells crowd the pins; scan twins, latches and flops without a scan twin stay out
# of synthesis, since scan flops are swapped in after the floorplan
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICGx*DC*

export FLOW_PLATFORM_DIR := $(PLATFORM_DIR)
export FLOW_LEFS := $(LEFS)
export FLOW_LIBS_SS := $(LIBS_SS)
export FLOW_LIBS_FF := $(LIBS_FF)
export FLOW_LIBS_TT := $(LIBS_TT)
export FLOW_DONT_USE := $(DONT_USE)
export FLOW_HOOKS := $(PNR_HOOKS)
export THREADS

STAMP := flow/common/stamp.sh
COMMON_TCL := flow/common/load.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/checks.tcl flow/common/clock.tcl flow/common/pins.tcl \
  $(PNR_HOOKS)
design_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)")).get("$(2)") or []))')

.PHONY: FORCE all ci
FORCE:

all: final-chan

# every landing: scripts/ci.sh runs each step, goes on past a failure and fails at the end
ci:
	scripts/ci.sh

# every level from the checkout to GDS and its hand-off views, then the sign-off command on each
# level, the partition first since the top's levels check reads its run, and the project's own
# checks; SIGNOFF_ARGS passes --record or --release to both runs
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	$(MAKE) final-chan final-top handoff-levels
	status=0; \
	signoff run signoff/scdma_chan.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/scdma_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k flat-timing budget-check check-floorplan-chan own-checks || status=1; \
	exit $$status

# partition
CHAN_TOP := scdma_chan
CHAN_DESIGN ?= designs/$(CHAN_TOP).json
CHAN ?= build/chan
CHAN_SDC ?= constraints/$(CHAN_TOP).func.sdc
CHAN_SDC_SHIFT := constraints/$(CHAN_TOP).shift.sdc
CHAN_FLOW := flow/chan/settings.tcl
CHAN_RTL_FILES = $(call design_field,$(CHAN_DESIGN),files)
CHAN_INC = $(call design_field,$(CHAN_DESIGN),inc)
CHAN_RTL = $(CHAN_RTL_FILES) $(wildcard $(addsuffix /*,$(CHAN_INC)))

chan_env = FLOW_TOP=$(CHAN_TOP) FLOW_OUT=$(CHAN) FLOW_REPORTS=$(CHAN)/reports FLOW_SDC=$(CHAN_SDC) \
  FLOW_SDC_SHIFT=$(CHAN_SDC_SHIFT) FLOW_CORNERS="ss ff"

.PHONY: synth-chan floorplan-chan place-chan cts-chan groute-chan route-chan eco-chan final-chan views-chan \
  picture-chan check-floorplan-chan via-arrays-chan early-chan equiv-chan ci-chan clean-chan

synth-chan: $(CHAN)/synth/$(CHAN_TOP).v
floorplan-chan: $(CHAN)/1_floorplan.odb
place-chan: $(CHAN)/2_place.odb picture-chan
cts-chan: $(CHAN)/3_cts.odb
groute-chan: $(CHAN)/4_groute.odb
route-chan: $(CHAN)/5_route.odb
eco-chan: $(CHAN)/5_1_eco.odb
final-chan: $(CHAN)/6_final.odb $(CHAN)/6_final.gds views-chan $(CHAN)/reports/6_final.png

# the CI part: through global placement, with its checks
ci-chan: $(CHAN)/2_place.odb check-floorplan-chan early-chan equiv-chan

clean-chan:
	rm -rf $(CHAN)

# synthesis
$(CHAN)/synth.stamp: FORCE
	@$(STAMP) $@ $(CHAN_DESIGN) $(CHAN_RTL) $(CHAN_SDC) $(SYNTH_SCRIPT) "=VT=$(VT)" "=DONT_USE=$(DONT_USE)" \
	  $(if $(SYNTH_EFFORT),"=SYNTH_EFFORT=$(SYNTH_EFFORT)") $(if $(SYNTH_CLOCK_GATE),"=SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE)")

$(CHAN)/synth/$(CHAN_TOP).v: $(CHAN)/synth.stamp
	@echo "synthesis: $(CHAN_TOP)"
	@rm -rf $(CHAN)/synth && mkdir -p $(CHAN)/synth
	@SYNTH_TOP=$(CHAN_TOP) SYNTH_DESIGN=$(CHAN_DESIGN) SYNTH_OUT=$(CHAN)/synth SYNTH_SDC=$(CHAN_SDC) \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	  $(call SYNTH_RUN,$(CHAN)/synth/synth) > $(CHAN)/synth/synth.log 2>&1 || \
	  { tail -20 $(CHAN)/synth/synth.log; exit 1; }
	@grep -h "cells," $(CHAN)/synth/synth.log | tail -1

# layout stages: each restarts from the database of the one before, and its stamp holds the
# content of that database, the stage's scripts and the constraints
define chan_stage
$(CHAN)/$(1).stamp: FORCE $(2)
	@$(STAMP) $$@ $(2) flow/chan/$(3).tcl $(CHAN_FLOW) $(COMMON_TCL) $(CHAN_SDC) $(CHAN_SDC_SHIFT) $(4)

$(CHAN)/$(1).odb: $(CHAN)/$(1).stamp
	@echo "layout: $(1)"
	@mkdir -p $(CHAN)/reports $(CHAN)/logs
	@$(chan_env) $(5) $$(call PNR_RUN,flow/chan/$(3).tcl,$(CHAN)/logs/$(1).log) > /dev/null || \
	  { grep -E "ERROR|Error|check:" $(CHAN)/logs/$(1).log | tail -5; rm -f $$@; exit 1; }
	@test -f $$@
endef

$(eval $(call chan_stage,1_floorplan,$(CHAN)/synth/$(CHAN_TOP).v,floorplan,flow/chan/pdn.tcl,\
  FLOW_NETLIST=$(CHAN)/synth/$(CHAN_TOP).v))
$(eval $(call chan_stage,2_place,$(CHAN)/1_floorplan.odb,place,,FLOW_DB_IN=$(CHAN)/1_floorplan.odb))
$(eval $(call chan_stage,3_cts,$(CHAN)/2_place.odb,cts,,FLOW_DB_IN=$(CHAN)/2_place.odb))
$(eval $(call chan_stage,4_groute,$(CHAN)/3_cts.odb,groute,,FLOW_DB_IN=$(CHAN)/3_cts.odb))
$(eval $(call chan_stage,5_route,$(CHAN)/4_groute.odb,route,,FLOW_DB_IN=$(CHAN)/4_groute.odb))
$(eval $(call chan_stage,5_1_eco,$(CHAN)/5_route.odb,eco,flow/common/eco.tcl flow/common/repair.tcl,FLOW_DB_IN=$(CHAN)/5_route.odb))
$(eval $(call chan_stage,6_final,$(CHAN)/5_1_eco.odb,final,,FLOW_DB_IN=$(CHAN)/5_1_eco.odb))

# pictures and the GDS by the open tools
picture-chan: $(CHAN)/reports/2_place.png

$(CHAN)/%.picture.stamp: FORCE $(CHAN)/%.odb
	@$(STAMP) $@ $(CHAN)/$*.def flow/common/picture.tcl

$(CHAN)/reports/%.png: $(CHAN)/%.picture.stamp
	@echo "picture: $@"
	@FLOW_DEF=$(CHAN)/$*.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/picture.tcl > $(CHAN)/logs/picture_$*.log 2>&1
	@test -f $@

$(CHAN)/gds.stamp: FORCE $(CHAN)/6_final.odb
	@$(STAMP) $@ $(CHAN)/6_final.def flow/common/gds.py

$(CHAN)/6_final.gds: $(CHAN)/gds.stamp
	@echo "gds: $@"
	@klayout -zz -r flow/common/gds.py -rd def_file=$(CHAN)/6_final.def -rd out=$@ \
	  -rd lefs="$(LEFS)" -rd gds="$(GDS_CELLS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(CHAN)/logs/gds.log 2>&1 || { tail -5 $(CHAN)/logs/gds.log; exit 1; }

# timing views, one session a corner, from the constraints without the port driver
CHAN_VIEWS := $(foreach corner,ss tt ff,$(CHAN)/views/$(CHAN_TOP)_$(corner).lib)
views-chan: $(CHAN_VIEWS)

$(CHAN)/views/%.stamp: FORCE $(CHAN)/6_final.odb
	@$(STAMP) $@ $(CHAN)/6_final.odb $(CHAN)/6_final.spef flow/chan/views.tcl $(CHAN_SDC)

$(CHAN)/views/$(CHAN_TOP)_%.lib: $(CHAN)/views/%.stamp
	@echo "view: $@"
	@mkdir -p $(CHAN)/views
	@$(chan_env) FLOW_CORNERS=$* FLOW_DB_IN=$(CHAN)/6_final.odb FLOW_VIEW=$@ \
	  $(call PNR_RUN,flow/chan/views.tcl,$(CHAN)/logs/views_$*.log) > /dev/null || \
	  { grep -E "ERROR|Error" $(CHAN)/logs/views_$*.log | tail -5; exit 1; }

# floorplan and scan targets held against the placed design
check-floorplan-chan: $(CHAN)/2_place.odb scripts/check_floorplan.tcl
	@$(chan_env) FLOW_DB_IN=$(CHAN)/2_place.odb \
	  $(call PNR_RUN,scripts/check_floorplan.tcl,$(CHAN)/logs/check_floorplan.log) > /dev/null || \
	  { grep -E "^FAIL|ERROR|Error" $(CHAN)/logs/check_floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(CHAN)/logs/check_floorplan.log

# supply via arrays from M4 to M5 in the grid, by rows and columns of cuts
VIA_DB ?= $(CHAN)/1_floorplan.odb
via-arrays-chan: $(VIA_DB) scripts/via_arrays.tcl
	@$(chan_env) FLOW_DB_IN=$(VIA_DB) VIA_BOTTOM=M4 \
	  $(call PNR_RUN,scripts/via_arrays.tcl,$(CHAN)/logs/via_arrays.log) > /dev/null || \
	  { grep -E "ERROR|Error" $(CHAN)/logs/via_arrays.log | tail -5; exit 1; }
	@sed -n '/^via arrays/,$$p' $(CHAN)/logs/via_arrays.log | grep -v "^The run ends"

CHAN_SIGNOFF ?= signoff/$(CHAN_TOP).toml
early-chan: $(CHAN)/2_place.odb
	signoff run $(CHAN_SIGNOFF) --early $(CHAN)/2_place.def

# equivalence of the placed netlist, chains stitched, with the RTL; the checker refuses
# paths through the build link, so it runs in the real folder
CHAN_EQUIV = $(realpath $(CHAN))/equiv
equiv-chan: $(CHAN)/2_place.odb
	@echo "equivalence: $(CHAN)/2_place.v against the RTL"
	@rm -rf $(CHAN_EQUIV) && mkdir -p $(CHAN_EQUIV)/in
	@$(call equiv_reference,$(CHAN_TOP),$(CHAN_EQUIV)/in,$(CHAN_RTL_FILES),$(CHAN_INC),$(LIBS_SS)) \
	  > $(CHAN_EQUIV)/reference.log 2>&1 || { tail -5 $(CHAN_EQUIV)/reference.log; exit 1; }
	@python3 flow/common/drop_ports.py $(CHAN)/2_place.v $(CHAN_EQUIV)/in/netlist.v $(EQUIV_DROP_PORTS)
	@cp -r $(CHAN)/synth/stages $(CHAN_EQUIV)/in/stages
	@$(call equiv_job,$(CHAN_TOP),$(CHAN_EQUIV)/job.yaml,netlist.v,$(LIBS_SS),stages)
	@cd $(CHAN_EQUIV) && $(call EQUIV_RUN,job.yaml) > equiv.out 2>&1 || { tail -20 equiv.out; exit 1; }
	@tail -1 $(CHAN_EQUIV)/equiv.out

include flow/handoff.mk
-include flow/top/top.mk
include flow/eco1.mk
include flow/grade1200/grade.mk
include flow/lp/lp.mk
include flow/eco2/eco2.mk
include flow/eco3/eco3.mk
-include scripts/checks.mk
-include scripts/eco1_scan_test.mk
-include scripts/pictures.mk
-include scripts/hold_causes.mk
