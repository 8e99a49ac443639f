THREADS ?= 4

# synthesis

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(1).record.json $(SYNTH_SCRIPT)

# place and route
PNR := laypnr
# messages let pass under --no-guess: the SRAMs have one view, read once for each corner
# (STA-1140); the fast RVT library of simple gates gives XOR2 and XNOR2 an arc group that the
# slow one lacks, and its conditional arcs still time them (STA-1122); end checks time every
# scene, so a command without one takes the first (STA-1556); the router leaves the LEF's
# density rules to the DRC deck (DRT-9890); the ECO stages read each mode's constraints in turn,
# and the second file defines the clock anew (STA-9735)
PNR_ALLOW ?= STA-1140,STA-1122,STA-1556,DRT-9890,STA-9735
PNR_RUN = $(PNR) --no-guess $(if $(PNR_ALLOW),--allow $(PNR_ALLOW)) -threads $(THREADS) -no_splash -exit -log $(2) $(1)
PNR_HOOKS := tools/pnr_hooks.tcl

# simulation
SIM := poppy
SIM_RUN = $(SIM) sim

# equivalence
EQUIV := eqcheck
EQUIV_WALL_S ?= 1500

# reference for the equivalence checker, scan outputs taken off
# $(1) top, $(2) output folder, $(3) sources, $(4) include dirs, $(5) liberty, $(6) modules kept as
# black boxes (none if left out)
define equiv_reference
	$(SYNTH) ref --top $(1) $(foreach l,$(5),--lib $(l)) $(foreach d,$(4),-I $(d)) $(foreach box,$(6),--blackbox $(box)) \
	  --remove-port scan_out --findings $(2)/ref.findings -o $(2)/ref.v $(3)
endef

# job file; scan_en held low, scan outputs dropped from both sides
# $(1) top, $(2) job file, $(3) netlist name in the job folder, $(4) liberty, $(5) stages folder name,
# $(6) clocks (clk if left out); with several clocks, pulses on clocks and resets are not judged
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(3)', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(4),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(foreach clock,$(or $(6),clk),'$(clock)')))]"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/$(5)']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(2)
endef
EQUIV_RUN = $(EQUIV) --config $(1)

# netlist copy without the scan outputs, for the equivalence checker
EQUIV_DROP_PORTS := scan_out

comma := ,
space := $(empty) $(empty)

# points at which two netlists of one design differ, registers paired by name; the list is
# empty when they are equivalent, and anything but a verdict fails
# $(1) golden netlist, $(2) candidate netlist, $(3) top, $(4) liberty, $(5) work folder (no link
# in its path), $(6) list of points
define netlist_diff
	rm -rf $(5) && mkdir -p $(5)/in
	cp $(1) $(5)/in/golden.v
	cp $(2) $(5)/in/candidate.v
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(3)'"; \
	  echo "verilog_design2_top: '$(3)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(4),'$(lib)')))]"; \
	  echo "clock: ['clk']"; \
	  echo "registers: paired"; \
	  echo "max_reported_differences: 100000"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(5)/job.yaml
	cd $(5) && { $(EQUIV) --config job.yaml > equiv.out 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
	python3 tools/equiv_points.py $(5)/report.json $(5)/exit_code > $(6)
endef
