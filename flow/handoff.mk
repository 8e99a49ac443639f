# hand-off views of both levels, one folder a level

HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := ss tt ff

# the top's folder and name are needed here, ahead of top.mk, which has the same defaults
TOP ?= build/top
TOP_TOP ?= scdma_top

HANDOFF_CHAN := $(HANDOFF)/$(CHAN_TOP)
HANDOFF_TOP := $(HANDOFF)/$(TOP_TOP)
handoff_views = $(1).gds $(1).lef $(1).v $(1).odb $(1).func.sdc $(1).shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)
HANDOFF_CHAN_VIEWS := $(call handoff_views,$(CHAN_TOP))
HANDOFF_TOP_VIEWS := $(call handoff_views,$(TOP_TOP))

# the top reads the partition as it is handed off
CHAN_LEF := $(HANDOFF_CHAN)/$(CHAN_TOP).lef
CHAN_GDS := $(HANDOFF_CHAN)/$(CHAN_TOP).gds
CHAN_NETLIST := $(HANDOFF_CHAN)/$(CHAN_TOP).v
CHAN_LIB_SS := $(HANDOFF_CHAN)/$(CHAN_TOP)_ss.lib
CHAN_LIB_TT := $(HANDOFF_CHAN)/$(CHAN_TOP)_tt.lib
CHAN_LIB_FF := $(HANDOFF_CHAN)/$(CHAN_TOP)_ff.lib
# flat timing reads one partition SPEF at both corners; the kit has one extraction model, so the
# corners' files give every net the same capacitance
CHAN_SPEF := $(HANDOFF_CHAN)/$(CHAN_TOP)_ss.spef

.PHONY: handoff-levels
handoff-levels: $(HANDOFF_CHAN)/MANIFEST $(HANDOFF_TOP)/MANIFEST

# in a build of its own folder, handoff names that build's views
ifneq ($(ECO1_LEVELS)$(G1200_LEVELS)$(LP_LEVELS)$(ECO2_LEVELS),)
.PHONY: handoff
handoff: handoff-levels
endif

$(HANDOFF_CHAN)/MANIFEST: FORCE $(addprefix $(HANDOFF_CHAN)/,$(HANDOFF_CHAN_VIEWS))
	@flow/handoff/manifest.sh $(HANDOFF_CHAN) $(HANDOFF_CHAN_VIEWS)

$(HANDOFF_TOP)/MANIFEST: FORCE $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_VIEWS))
	@flow/handoff/manifest.sh $(HANDOFF_TOP) $(HANDOFF_TOP_VIEWS)

# copies, each redone when its source's content changes
# $(1) view, $(2) source, $(3) the target that writes the source
define handoff_copy
$(HANDOFF_WORK)/$(notdir $(1)).stamp: FORCE $(3)
	@$$(STAMP) $$@ $(2)

$(1): $(HANDOFF_WORK)/$(notdir $(1)).stamp
	@echo "handoff: $$@"
	@mkdir -p $$(@D)
	@cp $(2) $$@
endef

$(eval $(call handoff_copy,$(HANDOFF_CHAN)/$(CHAN_TOP).gds,$(CHAN)/6_final.gds,$(CHAN)/6_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_CHAN)/$(CHAN_TOP).v,$(CHAN)/6_final.v,$(CHAN)/6_final.odb))
$(eval $(call handoff_copy,$(HANDOFF_CHAN)/$(CHAN_TOP).odb,$(CHAN)/6_final.odb,$(CHAN)/6_final.odb))
$(eval $(call handoff_copy,$(HANDOFF_CHAN)/$(CHAN_TOP).func.sdc,$(CHAN_SDC)))
$(eval $(call handoff_copy,$(HANDOFF_CHAN)/$(CHAN_TOP).shift.sdc,$(CHAN_SDC_SHIFT)))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/$(TOP_TOP).gds,$(TOP)/6_final.gds,$(TOP)/6_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/$(TOP_TOP).v,$(TOP)/6_final.v,$(TOP)/6_final.odb))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/$(TOP_TOP).odb,$(TOP)/6_final.odb,$(TOP)/6_final.odb))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/$(TOP_TOP).func.sdc,$$(TOP_SDC)))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/$(TOP_TOP).shift.sdc,$$(TOP_SDC_SHIFT)))

# partition abstract with the M6 corridor open, without the obstructions that repeat a pin
$(HANDOFF_WORK)/$(CHAN_TOP).lef.stamp: FORCE $(CHAN)/6_final.odb
	@$(STAMP) $@ $(CHAN_ABSTRACT) flow/top/clean_abstract.py $(CHAN_FLOW)

$(HANDOFF_CHAN)/$(CHAN_TOP).lef: $(HANDOFF_WORK)/$(CHAN_TOP).lef.stamp
	@echo "handoff: $@"
	@mkdir -p $(@D)
	@python3 flow/top/clean_abstract.py $(CHAN_ABSTRACT) $@ $(CHAN_FLOW)

# top abstract, written as the partition's is at the end of its flow
$(HANDOFF_WORK)/$(TOP_TOP).lef.stamp: FORCE $(TOP)/6_final.odb $(CHAN_LIB_SS) $(CHAN_LIB_FF)
	@$(STAMP) $@ $(TOP)/6_final.odb flow/handoff/abstract.tcl flow/common/load.tcl $(PNR_HOOKS)

$(HANDOFF_TOP)/$(TOP_TOP).lef: $(HANDOFF_WORK)/$(TOP_TOP).lef.stamp
	@echo "handoff: $@"
	@mkdir -p $(@D)
	@$(top_env) FLOW_DB_IN=$(TOP)/6_final.odb FLOW_ABSTRACT=$@ \
	  $(call PNR_RUN,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/$(TOP_TOP).lef.log) > /dev/null || \
	  { grep -E "ERROR|Error" $(HANDOFF_WORK)/$(TOP_TOP).lef.log | tail -5; exit 1; }
	@test -s $@

# Liberty, one session a corner, from the functional constraints without the port driver; the
# constraints so changed are kept in the work folder
$(HANDOFF_WORK)/$(CHAN_TOP)_%.lib.stamp: FORCE $(CHAN)/6_final.odb
	@$(STAMP) $@ $(CHAN)/6_final.odb $(CHAN)/6_final.spef flow/chan/views.tcl flow/common/load.tcl \
	  $(PNR_HOOKS) $(CHAN_SDC)

$(HANDOFF_CHAN)/$(CHAN_TOP)_%.lib: $(HANDOFF_WORK)/$(CHAN_TOP)_%.lib.stamp
	@echo "handoff: $@"
	@mkdir -p $(@D)
	@$(chan_env) FLOW_CORNERS=$* FLOW_DB_IN=$(CHAN)/6_final.odb FLOW_VIEW=$@ \
	  $(call PNR_RUN,flow/chan/views.tcl,$(HANDOFF_WORK)/$(CHAN_TOP)_$*.lib.log) > /dev/null || \
	  { grep -E "ERROR|Error" $(HANDOFF_WORK)/$(CHAN_TOP)_$*.lib.log | tail -5; exit 1; }
	@mv $(basename $@).sdc $(HANDOFF_WORK)/
	@test -s $@

# the top's Liberty holds the partition's of the same corner
handoff_top_env = $(top_env) FLOW_LIBS_TT="$(LIBS_TT) $(CHAN_LIB_TT)"

$(HANDOFF_WORK)/$(TOP_TOP)_%.lib.stamp: FORCE $(TOP)/6_final.odb $(HANDOFF_CHAN)/$(CHAN_TOP)_%.lib
	@$(STAMP) $@ $(TOP)/6_final.odb $(TOP)/6_final.spef flow/top/views.tcl flow/common/load.tcl \
	  $(PNR_HOOKS) $(TOP_SDC) $(HANDOFF_CHAN)/$(CHAN_TOP)_$*.lib

$(HANDOFF_TOP)/$(TOP_TOP)_%.lib: $(HANDOFF_WORK)/$(TOP_TOP)_%.lib.stamp
	@echo "handoff: $@"
	@mkdir -p $(@D)
	@$(handoff_top_env) FLOW_CORNERS=$* FLOW_DB_IN=$(TOP)/6_final.odb FLOW_VIEW=$@ \
	  $(call PNR_RUN,flow/top/views.tcl,$(HANDOFF_WORK)/$(TOP_TOP)_$*.lib.log) > /dev/null || \
	  { grep -E "ERROR|Error" $(HANDOFF_WORK)/$(TOP_TOP)_$*.lib.log | tail -5; exit 1; }
	@mv $(basename $@).sdc $(HANDOFF_WORK)/
	@test -s $@

# SPEF, extracted once for each corner from the database saved ahead of the flow's own extraction
$(HANDOFF_WORK)/$(CHAN_TOP)_%.spef.stamp: FORCE $(CHAN)/6_final.odb
	@$(STAMP) $@ $(CHAN)/6_final.odb flow/handoff/extract.tcl flow/common/load.tcl $(PNR_HOOKS)

$(HANDOFF_CHAN)/$(CHAN_TOP)_%.spef: $(HANDOFF_WORK)/$(CHAN_TOP)_%.spef.stamp
	@echo "handoff: $@"
	@mkdir -p $(@D)
	@$(chan_env) FLOW_CORNERS=$* FLOW_DB_IN=$(CHAN)/6_final.odb FLOW_SPEF=$@ \
	  $(call PNR_RUN,flow/handoff/extract.tcl,$(HANDOFF_WORK)/$(CHAN_TOP)_$*.spef.log) > /dev/null || \
	  { grep -E "ERROR|Error" $(HANDOFF_WORK)/$(CHAN_TOP)_$*.spef.log | tail -5; exit 1; }
	@test -s $@

$(HANDOFF_WORK)/$(TOP_TOP)_%.spef.stamp: FORCE $(TOP)/6_final.odb $(HANDOFF_CHAN)/$(CHAN_TOP)_%.lib
	@$(STAMP) $@ $(TOP)/6_final.odb flow/handoff/extract.tcl flow/common/load.tcl $(PNR_HOOKS)

$(HANDOFF_TOP)/$(TOP_TOP)_%.spef: $(HANDOFF_WORK)/$(TOP_TOP)_%.spef.stamp
	@echo "handoff: $@"
	@mkdir -p $(@D)
	@$(handoff_top_env) FLOW_CORNERS=$* FLOW_DB_IN=$(TOP)/6_final.odb FLOW_SPEF=$@ \
	  $(call PNR_RUN,flow/handoff/extract.tcl,$(HANDOFF_WORK)/$(TOP_TOP)_$*.spef.log) > /dev/null || \
	  { grep -E "ERROR|Error" $(HANDOFF_WORK)/$(TOP_TOP)_$*.spef.log | tail -5; exit 1; }
	@test -s $@
