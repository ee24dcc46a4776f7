.PHONY: scan-shift scan-shift-case

# the latest database with stitched chains, unless SCAN_DESIGN names a netlist or database
SCAN_DESIGN ?= $(lastword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb))

scan-shift:
	@test -n "$(SCAN_DESIGN)" || { echo "scan-shift: no placed database under $(RESULTS)"; exit 2; }
	tclsh tests/scan_shift/run.tcl -kit $(KIT) $(SCAN_DESIGN) $(BUILD_DIR)/scan_shift

scan-shift-case:
	@test -n "$(SCAN_DESIGN)" || { echo "scan-shift-case: no placed database under $(RESULTS)"; exit 2; }
	@tclsh tests/scan_shift/run.tcl -kit $(KIT) -edit tests/cases/scan_shift_bad/scan_enable_lost.tcl \
		$(SCAN_DESIGN) $(BUILD_DIR)/scan_shift_case; status=$$?; \
	failed=$$(grep -E '^chain [0-9]+:' $(BUILD_DIR)/scan_shift_case/scan_shift.log | cut -d: -f1 | sort -u); \
	if [ $$status -ne 1 ] || [ "$$failed" != "chain 7" ]; then \
		echo "scan_shift did not fail on chain 7 alone with its first scan enable tied low"; exit 1; fi
