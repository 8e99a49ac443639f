# causes of hold buffers in one level's final database: scan neighbours and sample paths
HOLD_CAUSES_LEVEL ?= chan
HOLD_CAUSES_DB ?= $(if $(filter top,$(HOLD_CAUSES_LEVEL)),$(TOP),$(CHAN))/6_final.odb
HOLD_CAUSES_SPEF ?= $(basename $(HOLD_CAUSES_DB)).spef
HOLD_CAUSES_NETLIST ?= $(basename $(HOLD_CAUSES_DB)).v
HOLD_CAUSES_OUT ?= $(CHECKS)/hold_causes_$(HOLD_CAUSES_LEVEL)
# the hold buffer list, made from the netlist beside the database when none is given
HOLD_CAUSES_TSV ?=
HOLD_CAUSES_SAMPLES ?= 3
HOLD_CAUSES_SEED ?= 1

hold_causes_top = $(filter top,$(HOLD_CAUSES_LEVEL))
hold_causes_list = $(or $(HOLD_CAUSES_TSV),$(HOLD_CAUSES_OUT)/hold_buffers.tsv)
hold_causes_inputs = $(HOLD_CAUSES_DB) $(HOLD_CAUSES_SPEF) $(if $(HOLD_CAUSES_TSV),$(HOLD_CAUSES_TSV),$(HOLD_CAUSES_NETLIST)) \
  $(if $(hold_causes_top),$(CHAN_LEF) $(CHAN_LIB_SS) $(CHAN_LIB_FF))

# the inputs are checked here rather than made prerequisites, so that nothing rebuilds a level
.PHONY: hold-causes
hold-causes:
	@case "$(HOLD_CAUSES_LEVEL)" in chan|top) ;; *) echo "hold causes: HOLD_CAUSES_LEVEL is '$(HOLD_CAUSES_LEVEL)', not chan or top"; exit 1;; esac
	@for file in $(hold_causes_inputs); do test -f $$file || { echo "hold causes: $$file not found"; exit 1; }; done
	@mkdir -p $(HOLD_CAUSES_OUT)
	$(if $(HOLD_CAUSES_TSV),,python3 scripts/hold_buffers.py --netlist $(HOLD_CAUSES_NETLIST) \
	  --lef $(LEFS) $(if $(hold_causes_top),$(CHAN_LEF)) --out $(hold_causes_list))
	@echo "hold causes: $(HOLD_CAUSES_DB)"
	@$(if $(hold_causes_top),$(top_env),$(chan_env)) FLOW_DB_IN=$(HOLD_CAUSES_DB) HOLD_CAUSES_SPEF=$(HOLD_CAUSES_SPEF) \
	  HOLD_CAUSES_TSV=$(hold_causes_list) HOLD_CAUSES_OUT=$(HOLD_CAUSES_OUT) HOLD_CAUSES_SAMPLES=$(HOLD_CAUSES_SAMPLES) \
	  HOLD_CAUSES_SEED=$(HOLD_CAUSES_SEED) \
	  $(call PNR_RUN,scripts/hold_causes.tcl,$(HOLD_CAUSES_OUT)/hold_causes.log) > /dev/null || \
	  { grep -E "ERROR|Error|hold causes:" $(HOLD_CAUSES_OUT)/hold_causes.log | tail -5; exit 1; }
	@cat $(HOLD_CAUSES_OUT)/scan_pairs.rpt
	@sed '/^hold buffer /,$$d' $(HOLD_CAUSES_OUT)/hold_paths.rpt
