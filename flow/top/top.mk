# top

TOP_TOP := scdma_top
TOP_DESIGN := designs/$(TOP_TOP).json
TOP ?= build/top
TOP_SDC := constraints/$(TOP_TOP).func.sdc
TOP_SDC_SHIFT := constraints/$(TOP_TOP).shift.sdc
TOP_FLOW := flow/top/settings.tcl flow/top/reports.tcl
# the reset synchronizers at this level need the kit's flop with asynchronous clear
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))') \
  $(wildcard rtl/include/*)

# the partition's abstract from its own flow; the top reads its hand-off views (flow/handoff.mk)
CHAN_ABSTRACT ?= $(CHAN)/$(CHAN_TOP).lef

top_env = FLOW_TOP=$(TOP_TOP) FLOW_OUT=$(TOP) FLOW_REPORTS=$(TOP)/reports FLOW_SDC=$(TOP_SDC) \
  FLOW_SDC_SHIFT=$(TOP_SDC_SHIFT) FLOW_CORNERS="ss ff" FLOW_LEFS="$(LEFS) $(CHAN_LEF)" \
  FLOW_LIBS_SS="$(LIBS_SS) $(CHAN_LIB_SS)" FLOW_LIBS_FF="$(LIBS_FF) $(CHAN_LIB_FF)" FLOW_DONT_USE="$(TOP_DONT_USE)"

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top final-top flat-timing picture-top

synth-top: $(TOP)/synth/$(TOP_TOP).v
floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/2_place.odb picture-top
cts-top: $(TOP)/3_cts.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_1_eco.odb
final-top: $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/reports/6_final.png
flat-timing: $(TOP)/reports/flat_timing.rpt

# synthesis, in which the partition is a black box with the ports of its RTL, so that it needs
# none of the partition's views and runs in CI, where the partition is placed but not routed
$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	  "=VT=$(VT)" "=DONT_USE=$(TOP_DONT_USE)" "=BLACKBOXES=$(CHAN_TOP)" \
	  $(if $(SYNTH_EFFORT),"=SYNTH_EFFORT=$(SYNTH_EFFORT)") $(if $(SYNTH_CLOCK_GATE),"=SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE)")

$(TOP)/synth/$(TOP_TOP).v: $(TOP)/synth.stamp
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	SYNTH_TOP=$(TOP_TOP) SYNTH_DESIGN=$(TOP_DESIGN) SYNTH_OUT=$(TOP)/synth SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_BLACKBOXES=$(CHAN_TOP) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	  $(call SYNTH_RUN,$(TOP)/synth/synth) > $(TOP)/synth/synth.log 2>&1 || \
	  { tail -20 $(TOP)/synth/synth.log; exit 1; }
	grep -h "cells," $(TOP)/synth/synth.log | tail -1

# layout stages, each from the database of the one before; the stamp waits for that database, or
# it would hold the old one's content and the next make would run the stage again
define top_stage
$(TOP)/$(1).stamp: FORCE $(2) $(CHAN_LEF) $(CHAN_LIB_SS) $(CHAN_LIB_FF)
	@$(STAMP) $$@ $(2) flow/top/$(3).tcl $(TOP_FLOW) $(COMMON_TCL) $(TOP_SDC) $(TOP_SDC_SHIFT) \
	  $(CHAN_LEF) $(CHAN_LIB_SS) $(CHAN_LIB_FF) $(4)

$(TOP)/$(1).odb: $(TOP)/$(1).stamp $(2)
	mkdir -p $(TOP)/reports $(TOP)/logs
	$(top_env) $(5) $$(call PNR_RUN,flow/top/$(3).tcl,$(TOP)/logs/$(1).log) > /dev/null || \
	  { grep -E "ERROR|error" $(TOP)/logs/$(1).log | tail -5; rm -f $$@; exit 1; }
	test -f $$@
endef

$(eval $(call top_stage,1_floorplan,$(TOP)/synth/$(TOP_TOP).v,floorplan,flow/top/grid.tcl,\
  FLOW_NETLIST=$(TOP)/synth/$(TOP_TOP).v))
$(eval $(call top_stage,2_place,$(TOP)/1_floorplan.odb,place,flow/top/scan.tcl,FLOW_DB_IN=$(TOP)/1_floorplan.odb))
$(eval $(call top_stage,3_cts,$(TOP)/2_place.odb,cts,,FLOW_DB_IN=$(TOP)/2_place.odb))
$(eval $(call top_stage,5_route,$(TOP)/3_cts.odb,route,,FLOW_DB_IN=$(TOP)/3_cts.odb))
$(eval $(call top_stage,5_1_eco,$(TOP)/5_route.odb,eco,flow/common/eco.tcl flow/common/repair.tcl,FLOW_DB_IN=$(TOP)/5_route.odb))
$(eval $(call top_stage,6_final,$(TOP)/5_1_eco.odb,final,,FLOW_DB_IN=$(TOP)/5_1_eco.odb))

picture-top: $(TOP)/reports/2_place.png

$(TOP)/reports/%.png: $(TOP)/%.odb flow/common/picture.tcl
	FLOW_LEFS="$(LEFS) $(CHAN_LEF)" FLOW_DEF=$(TOP)/$*.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/picture.tcl > $(TOP)/logs/picture_$*.log 2>&1

# the top's GDS with the partition's merged in, by the open tools
$(TOP)/6_final.gds: $(TOP)/6_final.odb flow/common/gds.py $(CHAN_GDS)
	klayout -zz -r flow/common/gds.py -rd def_file=$(TOP)/6_final.def -rd out=$@ \
	  -rd lefs="$(LEFS) $(abspath $(CHAN_LEF))" -rd gds="$(GDS_CELLS) $(CHAN_GDS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(TOP)/logs/gds.log 2>&1 || { tail -5 $(TOP)/logs/gds.log; exit 1; }

# both levels flat, with extracted parasitics, each mode at SS and FF
flat_env = FLAT_NETLISTS="$(TOP)/6_final.v $(CHAN_NETLIST)" FLAT_TOP=$(TOP_TOP) FLAT_BLOCK=$(CHAN_TOP) \
  FLAT_SPEF=$(TOP)/6_final.spef FLAT_BLOCK_SPEF=$(CHAN_SPEF) FLAT_LIBS_SS="$(LIBS_SS)" FLAT_LIBS_FF="$(LIBS_FF)"

# $(1) mode, $(2) the top's constraints of that mode
define flat_rule
$(TOP)/reports/flat_$(1).rpt: $(TOP)/6_final.odb $(CHAN_NETLIST) $(CHAN_SPEF) scripts/flat_timing.tcl $(2)
	$(flat_env) FLAT_SDC=$(2) FLAT_REPORT=$$@ FLAT_PORTS=$(TOP)/reports/flat_ports_$(1).rpt \
	  FLAT_PORT_INSTANCES=$(TOP)/reports/flat_port_instances_$(1).rpt FLAT_PORT_BUDGET=$(TOP)/reports/flat_port_budget_$(1).rpt \
	  $$(call PNR_RUN,scripts/flat_timing.tcl,$(TOP)/logs/flat_$(1).log) > /dev/null || \
	  { grep -E "FLAT FAIL|ERROR" $(TOP)/logs/flat_$(1).log | tail -5; rm -f $$@; exit 1; }
endef

$(eval $(call flat_rule,func,$(TOP_SDC)))
$(eval $(call flat_rule,shift,$(TOP_SDC_SHIFT)))

# the revised budget against flat timing: every port's outside part within its budget and every
# slack through a port positive, in all eight instances, both modes and both corners
BUDGET_MARGIN := 30
.PHONY: budget-check
budget-check: $(TOP)/reports/flat_timing.rpt scripts/budget_record.py
	python3 scripts/budget_record.py --margin $(BUDGET_MARGIN) --check \
	  --report func=$(TOP)/reports/flat_port_budget_func.rpt --report shift=$(TOP)/reports/flat_port_budget_shift.rpt \
	  --sdc func=$(CHAN_SDC) --sdc shift=$(CHAN_SDC_SHIFT) > $(TOP)/reports/budget_check.rst

$(TOP)/reports/flat_timing.rpt: $(TOP)/reports/flat_func.rpt $(TOP)/reports/flat_shift.rpt
	{ echo "worst slack in ps of the paths that end or start in each partition instance"; \
	  echo "mode  instance  setup_ss  setup_ff  hold_ss  hold_ff"; cat $^; echo; \
	  echo "worst slack in ps through each partition port, over the eight instances"; \
	  echo "mode  port  setup_ss  setup_ff  hold_ss  hold_ff"; \
	  cat $(TOP)/reports/flat_ports_func.rpt $(TOP)/reports/flat_ports_shift.rpt; } > $@
	head -20 $@
