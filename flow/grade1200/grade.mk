# the 1200 MHz grade of release 1.1: the patched sources implemented anew at 0.833 ns with
# LVT and SLVT cells, in the same outline and pins, in a folder of its own

G1200 ?= build/g1200
G1200_DIR ?= flow/grade1200
G1200_SDC := constraints/grade1200
# flops are LVT, the logic takes RVT, LVT or SLVT by its timing
G1200_VT := R L SL
G1200_DONT_USE := $(DONT_USE) DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL
G1200_PERIOD_NS := 0.833
G1200_CHAN_DESIGN := $(G1200)/scdma_chan.json
G1200_TOP_DESIGN := $(G1200)/scdma_top.json
# pins as release 1.0 places them, at each level
G1200_PIN_TEMPLATE := $(CHAN)/1_floorplan.def
G1200_TOP_PIN_TEMPLATE := $(TOP)/1_floorplan.def

g1200_make = $(MAKE) --no-print-directory G1200_LEVELS=1 FLOW_GRADE_DIR=$(G1200_DIR) \
  CHAN=$(G1200)/chan TOP=$(G1200)/top HANDOFF=$(G1200)/handoff CHECKS=$(G1200)/checks \
  CHAN_DESIGN=$(G1200_CHAN_DESIGN) TOP_DESIGN=$(G1200_TOP_DESIGN) \
  CHAN_SDC=$(G1200_SDC)/scdma_chan.func.sdc CHAN_SDC_SHIFT=$(G1200_SDC)/scdma_chan.shift.sdc \
  TOP_SDC=$(G1200_SDC)/scdma_top.func.sdc TOP_SDC_SHIFT=$(G1200_SDC)/scdma_top.shift.sdc \
  VT="$(G1200_VT)" DONT_USE="$(G1200_DONT_USE)" SYNTH_EFFORT=high \
  CHAN_SIGNOFF=signoff/scdma_chan_1200.toml FLOW_PIN_TEMPLATE=$(G1200_PIN_TEMPLATE) FLOW_TOP_PIN_TEMPLATE=$(G1200_TOP_PIN_TEMPLATE) \
  COMMON_TCL="$(COMMON_TCL) $(G1200_DIR)/chan.tcl $(G1200_DIR)/top.tcl $(G1200_PIN_TEMPLATE) $(G1200_TOP_PIN_TEMPLATE)"

ifdef G1200_LEVELS
export FLOW_GRADE_DIR FLOW_PIN_TEMPLATE FLOW_TOP_PIN_TEMPLATE
endif

ifndef G1200_LEVELS

.PHONY: g1200 signoff-1200 g1200-checks g1200-designs

# the patched design files with the core clock at the grade's period, which the bench and the
# sign-off command read
g1200-designs: $(G1200_CHAN_DESIGN) $(G1200_TOP_DESIGN)

$(G1200)/%.json: $(ECO1)/src.done scripts/grade_design.py flow/grade1200/grade.mk
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py $(ECO1)/$*.json --clock clk --period-ns $(G1200_PERIOD_NS) \
	  --sdc-dir $(G1200_SDC) > $@

# both levels to GDS with their hand-off views; release 1.0's levels give the pins and the start
# of the frozen checks
g1200: eco1-src g1200-designs final-chan final-top
	@$(g1200_make) final-chan final-top handoff

# any target of the levels, built for the grade (g1200-place-chan, g1200-flat-timing); the top's
# targets also need release 1.0's top floorplan for its pins
g1200-%: eco1-src g1200-designs $(G1200_PIN_TEMPLATE)
	@$(g1200_make) $*

G1200_TOP_NEEDS := eco1-src g1200-designs $(G1200_PIN_TEMPLATE) $(G1200_TOP_PIN_TEMPLATE)

g1200-%-top: $(G1200_TOP_NEEDS)
	@$(g1200_make) $*-top

g1200-flat-timing g1200-budget-check g1200-own-checks g1200-handoff: $(G1200_TOP_NEEDS)
	@$(g1200_make) $(patsubst g1200-%,%,$@)

# the grade's own checks: flat timing, the budget, the partition's floorplan, scan shift, the
# four-state check, the chip-feed latency and the SLVT share
g1200-checks: g1200
	@$(g1200_make) -k flat-timing budget-check check-floorplan-chan own-checks

# both levels built and signed off, then their own checks
signoff-1200:
	$(MAKE) g1200
	status=0; \
	signoff run signoff/scdma_chan_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/scdma_top_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) g1200-checks || status=1; \
	exit $$status

endif
