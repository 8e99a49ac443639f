ifndef ECO1_LEVELS

ECO1_SCAN_TEST := build/eco1_scan_test
ECO1_SCAN_FAULT ?= tests/cases/eco1_scan_moved.tcl
ECO1_SCAN_MESSAGE := the scan chains changed \([0-9]+ scan flops, 1 scan inputs on other nets\)

# the partition's ECO with one scan input moved must stop at its scan check, and the test fails
# on any other outcome. ECO1_SCAN_FAULT= runs the ECO's own cones alone, which must fail it.
.PHONY: eco1-scan-test
eco1-scan-test: $(ECO1_CHAN)/cones.tcl $(CHAN)/6_final.odb $(ECO1_SCAN_FAULT)
	@rm -rf $(ECO1_SCAN_TEST) && mkdir -p $(ECO1_SCAN_TEST)/reports $(ECO1_SCAN_TEST)/logs
	@cat $(ECO1_CHAN)/cones.tcl $(ECO1_SCAN_FAULT) > $(ECO1_SCAN_TEST)/cones.tcl
	@echo "eco1 scan test: partition ECO with $(ECO1_SCAN_TEST)/cones.tcl"
	@status=0; \
	$(chan_env) FLOW_OUT=$(ECO1_SCAN_TEST) FLOW_REPORTS=$(ECO1_SCAN_TEST)/reports FLOW_DB_IN=$(CHAN)/6_final.odb \
	  FLOW_ECO_CONES=$(ECO1_SCAN_TEST)/cones.tcl \
	  $(call PNR_RUN,flow/chan/eco1.tcl,$(ECO1_SCAN_TEST)/logs/eco1.log) > /dev/null || status=$$?; \
	grep "^scan test:" $(ECO1_SCAN_TEST)/logs/eco1.log || true; \
	if [ $$status -eq 0 ]; then \
	  grep "^eco: scan:" $(ECO1_SCAN_TEST)/logs/eco1.log || true; \
	  echo "FAIL eco1 scan test: the ECO run passed, so the scan check did not fire"; \
	  exit 1; \
	fi; \
	if ! grep -E "$(ECO1_SCAN_MESSAGE)" $(ECO1_SCAN_TEST)/logs/eco1.log; then \
	  grep -E "ERROR|Error" $(ECO1_SCAN_TEST)/logs/eco1.log | tail -5; \
	  echo "FAIL eco1 scan test: the ECO run failed (exit $$status) without the scan check's message"; \
	  exit 1; \
	fi; \
	echo "PASS eco1 scan test: the scan check stopped the ECO run (exit $$status)"

endif
