# release 1.3: the sources of release 1.1 implemented anew at 1.0 GHz for power and area, with
# clock gates inferred by synthesis, chains ordered along the clock tree and spare-cell groups,
# in the outline and pins of release 1.1 and a folder of its own

LP ?= build/lp
LP_DIR := flow/lp
LP_CLOCK_GATE := ICGx2_ASAP7_75t_R
# pins as release 1.1 places them, at each level
LP_PIN_TEMPLATE := $(CHAN)/1_floorplan.def
LP_TOP_PIN_TEMPLATE := $(TOP)/1_floorplan.def

lp_make = $(MAKE) --no-print-directory LP_LEVELS=1 FLOW_BUILD_DIR=$(LP_DIR) \
  CHAN=$(LP)/chan TOP=$(LP)/top HANDOFF=$(LP)/handoff CHECKS=$(LP)/checks \
  CHAN_DESIGN=$(ECO1_CHAN_DESIGN) TOP_DESIGN=$(ECO1_TOP_DESIGN) SYNTH_CLOCK_GATE=$(LP_CLOCK_GATE) \
  CHAN_SIGNOFF=signoff/scdma_chan_lp.toml FLOW_PIN_TEMPLATE=$(LP_PIN_TEMPLATE) \
  FLOW_TOP_PIN_TEMPLATE=$(LP_TOP_PIN_TEMPLATE) \
  COMMON_TCL="$(COMMON_TCL) $(LP_DIR)/chan.tcl $(LP_DIR)/top.tcl $(LP_PIN_TEMPLATE) $(LP_TOP_PIN_TEMPLATE)"

ifdef LP_LEVELS
export FLOW_BUILD_DIR FLOW_PIN_TEMPLATE FLOW_TOP_PIN_TEMPLATE
endif

ifndef LP_LEVELS

.PHONY: lp signoff-lp lp-checks

# both levels to GDS with their hand-off views; release 1.0's floorplans give the pins
lp: eco1-src final-chan final-top
	@$(lp_make) final-chan final-top handoff

# any target of the levels, built for lp (lp-place-chan, lp-flat-timing)
lp-%: eco1-src $(LP_PIN_TEMPLATE)
	@$(lp_make) $*

LP_TOP_NEEDS := eco1-src $(LP_PIN_TEMPLATE) $(LP_TOP_PIN_TEMPLATE)

lp-%-top: $(LP_TOP_NEEDS)
	@$(lp_make) $*-top

lp-flat-timing lp-budget-check lp-own-checks lp-handoff: $(LP_TOP_NEEDS)
	@$(lp_make) $(patsubst lp-%,%,$@)

# the checks of release 1.1 on the lp build: flat timing, the budget, the partition's floorplan,
# scan shift, the four-state check, the chip-feed latency and the SLVT share; then the hold buffers
# against this release's goals and the spare groups' reach
lp-checks: lp
	@status=0; \
	$(lp_make) -k flat-timing budget-check check-floorplan-chan own-checks || status=1; \
	$(MAKE) --no-print-directory -k lp-hold-buffers lp-spares || status=1; \
	exit $$status

# hold buffers of each level by the endpoint that they serve: at most half of release 1.1's 2,590
# in the partition, and no more than its 575 at the top
LP_HOLD_MAX_CHAN := 1295
LP_HOLD_MAX_TOP := 575
LP_CHAN_LEF := $(LP)/chan/$(CHAN_TOP).lef

.PHONY: lp-hold-buffers lp-spares lp-power-tables
lp-hold-buffers:
	@mkdir -p $(LP)/checks
	python3 scripts/hold_buffers.py --netlist $(LP)/chan/6_final.v --lef $(LEFS) --max $(LP_HOLD_MAX_CHAN) \
	  --out $(LP)/checks/hold_buffers_chan.tsv
	python3 scripts/hold_buffers.py --netlist $(LP)/top/6_final.v --lef $(LEFS) $(LP_CHAN_LEF) \
	  --max $(LP_HOLD_MAX_TOP) --out $(LP)/checks/hold_buffers_top.tsv

# every group of spare cells, and the farthest row point from a group's centre
LP_SPARE_REACH_UM := 20
lp-spares:
	@mkdir -p $(LP)/checks
	python3 scripts/spare_table.py --def $(LP)/chan/6_final.def --lef $(LEFS) --max-distance $(LP_SPARE_REACH_UM) \
	  --out $(LP)/checks/spares_chan.rst
	python3 scripts/spare_table.py --def $(LP)/top/6_final.def --lef $(LEFS) $(LP_CHAN_LEF) \
	  --max-distance $(LP_SPARE_REACH_UM) --out $(LP)/checks/spares_top.rst

# causes of the hold buffers: chain neighbours by where their clock paths part, and sample paths,
# in release 1.1's layouts and in these
.PHONY: lp-hold-causes
lp-hold-causes:
	$(MAKE) --no-print-directory hold-causes HOLD_CAUSES_DB=$(ECO1_CHAN)/6_final.odb \
	  HOLD_CAUSES_OUT=$(LP)/checks/hold_causes_eco1_chan
	$(MAKE) --no-print-directory hold-causes HOLD_CAUSES_LEVEL=top HANDOFF=$(ECO1_HANDOFF) \
	  HOLD_CAUSES_DB=$(ECO1_TOP)/6_final.odb HOLD_CAUSES_OUT=$(LP)/checks/hold_causes_eco1_top
	$(lp_make) hold-causes HOLD_CAUSES_OUT=$(LP)/checks/hold_causes_chan
	$(lp_make) hold-causes HOLD_CAUSES_LEVEL=top HOLD_CAUSES_OUT=$(LP)/checks/hold_causes_top

# power, cells and area by kind, unit and class, from a sign-off run of each level (SIGNOFF_DIR,
# BUILD_DIR); release 1.1's by default
POWER_SIGNOFF ?= build/signoff
POWER_BUILD ?= $(ECO1)
POWER_TAG ?= eco1
lp-power-tables:
	@mkdir -p $(LP)/checks
	python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF)/scdma_chan_$(POWER_TAG) --level chan --lef $(LEFS) \
	  --netlist $(POWER_BUILD)/chan/6_final.v --out $(LP)/checks/power_chan_$(POWER_TAG).rst
	python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF)/scdma_top_$(POWER_TAG) --level top --lef $(LEFS) \
	  $(POWER_BUILD)/chan/$(CHAN_TOP).lef --netlist $(POWER_BUILD)/top/6_final.v --out $(LP)/checks/power_top_$(POWER_TAG).rst

# both levels built and signed off, then their own checks; release 1.1's layouts start the
# frozen checks
signoff-lp:
	$(MAKE) lp eco1
	status=0; \
	signoff run signoff/scdma_chan_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/scdma_top_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) lp-checks || status=1; \
	exit $$status

endif
