# Clock tree, SLVT share and bus plan reports on a flow database, and their failing cases

REPORT_ODB ?= $(lastword $(wildcard $(addprefix $(FLOW)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
REPORT_SPEF ?= $(if $(filter %/6_final.odb,$(REPORT_ODB)),$(wildcard $(FLOW)/6_final.spef))
REPORT_DIR = build/reports
REPORT_CORNERS = $(or $(CORNER),WC BC)
REPORT_SESSION = . $(REPORT_DIR)/flow_settings.sh && REPORT_SPEF=$(REPORT_SPEF)

.PHONY: clock-report clock-report-bad slvt-share slvt-share-bad bus-plan-slack bus-plan-slack-bad bus-layers bus-layers-bad \
	scan-enable-timing scan-enable-timing-bad

# The flow's library lists and platform, as the flow itself sets them
$(REPORT_DIR)/flow_settings.sh: flow/config.mk
	mkdir -p $(REPORT_DIR)
	$(ORFS) print-PLATFORM_DIR print-WC_LIB_FILES print-BC_LIB_FILES \
	    | sed -n 's/^\([A-Z_]*\): \(.*\)/export \1="\2"/p' > $@.new
	grep -q WC_LIB_FILES $@.new && mv $@.new $@

clock-report: $(REPORT_DIR)/flow_settings.sh
	for corner in $(REPORT_CORNERS); do \
	    $(REPORT_SESSION) CORNER=$$corner REPORT_ODB=$(REPORT_ODB) $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

slvt-share:
	REPORT_ODB=$(REPORT_ODB) $(OPENROAD) scripts/slvt_share.tcl

bus-plan-slack: $(REPORT_DIR)/flow_settings.sh
	$(REPORT_SESSION) REPORT_ODB=$(REPORT_ODB) $(OPENROAD) scripts/bus_plan_slack.tcl

bus-layers:
	REPORT_ODB=$(REPORT_ODB) $(OPENROAD) scripts/bus_layers.tcl

scan-enable-timing: $(REPORT_DIR)/flow_settings.sh
	$(REPORT_SESSION) REPORT_ODB=$(REPORT_ODB) $(OPENROAD) scripts/scan_enable_timing.tcl

# Failing cases. Each builds a bad copy of the database and expects the report to fail with its message.
clock-report-bad: $(REPORT_DIR)/flow_settings.sh
	mkdir -p $(REPORT_DIR)/tests
	REPORT_ODB=$(REPORT_ODB) BAD_ODB=$(REPORT_DIR)/tests/clock_tree_removed.odb $(OPENROAD) tests/cases/clock_tree_removed.tcl
	$(REPORT_SESSION) CORNER=WC REPORT_ODB=$(REPORT_DIR)/tests/clock_tree_removed.odb \
	    $(OPENROAD) scripts/clock_report.tcl > $(REPORT_DIR)/tests/clock_report.log 2>&1; \
	    status=$$?; grep FAIL $(REPORT_DIR)/tests/clock_report.log; \
	    test $$status -ne 0 && grep -q "FAIL clk: no clock tree" $(REPORT_DIR)/tests/clock_report.log

slvt-share-bad:
	mkdir -p $(REPORT_DIR)/tests
	REPORT_ODB=$(REPORT_ODB) BAD_ODB=$(REPORT_DIR)/tests/slvt_swap.odb $(OPENROAD) tests/cases/slvt_swap.tcl
	REPORT_ODB=$(REPORT_DIR)/tests/slvt_swap.odb $(OPENROAD) scripts/slvt_share.tcl > $(REPORT_DIR)/tests/slvt_share.log 2>&1; \
	    status=$$?; grep -A3 Count $(REPORT_DIR)/tests/slvt_share.log; \
	    test $$status -ne 0 && grep -q "FAIL: SLVT share above" $(REPORT_DIR)/tests/slvt_share.log

bus-plan-slack-bad: $(REPORT_DIR)/flow_settings.sh
	mkdir -p $(REPORT_DIR)/tests
	REPORT_ODB=$(REPORT_ODB) BAD_ODB=$(REPORT_DIR)/tests/station_renamed.odb $(OPENROAD) tests/cases/station_renamed.tcl
	$(REPORT_SESSION) REPORT_ODB=$(REPORT_DIR)/tests/station_renamed.odb \
	    $(OPENROAD) scripts/bus_plan_slack.tcl > $(REPORT_DIR)/tests/bus_plan_slack.log 2>&1; \
	    status=$$?; grep FAIL $(REPORT_DIR)/tests/bus_plan_slack.log; \
	    test $$status -ne 0 && grep -q "FAIL command bus, west half: u_cbus_station" $(REPORT_DIR)/tests/bus_plan_slack.log
	# and with the clock at 300 ps, the long segments short of setup
	sed 's/^create_clock -name clk -period 1176 /create_clock -name clk -period 300 /' constraints/func.sdc \
	    > $(REPORT_DIR)/tests/fast_clock.sdc
	grep -q "period 300 " $(REPORT_DIR)/tests/fast_clock.sdc
	$(REPORT_SESSION) REPORT_ODB=$(REPORT_ODB) REPORT_SDC=$(REPORT_DIR)/tests/fast_clock.sdc \
	    $(OPENROAD) scripts/bus_plan_slack.tcl > $(REPORT_DIR)/tests/bus_plan_fast_clock.log 2>&1; \
	    status=$$?; grep FAIL $(REPORT_DIR)/tests/bus_plan_fast_clock.log | head -3; \
	    test $$status -ne 0 && grep -q "FAIL feedthrough, north half: setup slack" $(REPORT_DIR)/tests/bus_plan_fast_clock.log

bus-layers-bad:
	mkdir -p $(REPORT_DIR)/tests
	REPORT_ODB=$(REPORT_ODB) BAD_ODB=$(REPORT_DIR)/tests/return_bus_unrouted.odb $(OPENROAD) tests/cases/return_bus_unrouted.tcl
	REPORT_ODB=$(REPORT_DIR)/tests/return_bus_unrouted.odb $(OPENROAD) scripts/bus_layers.tcl > $(REPORT_DIR)/tests/bus_layers.log 2>&1; \
	    status=$$?; grep FAIL $(REPORT_DIR)/tests/bus_layers.log; \
	    test $$status -ne 0 && grep -q "FAIL return bus, west half: .* nets have no routed wire" $(REPORT_DIR)/tests/bus_layers.log

# Shift constraints that hold scan_en, as the functional ones do, must leave every SE pin untimed
scan-enable-timing-bad: $(REPORT_DIR)/flow_settings.sh
	mkdir -p $(REPORT_DIR)/tests
	sed 's/^set_case_analysis 1 \[get_ports scan_mode\]$$/&\nset_case_analysis 1 [get_ports scan_en]/' constraints/shift.sdc \
	    > $(REPORT_DIR)/tests/scan_en_held.sdc
	grep -q 'set_case_analysis 1 \[get_ports scan_en\]' $(REPORT_DIR)/tests/scan_en_held.sdc
	$(REPORT_SESSION) REPORT_ODB=$(REPORT_ODB) REPORT_SDC=$(REPORT_DIR)/tests/scan_en_held.sdc \
	    $(OPENROAD) scripts/scan_enable_timing.tcl > $(REPORT_DIR)/tests/scan_enable_timing.log 2>&1; \
	    status=$$?; grep FAIL $(REPORT_DIR)/tests/scan_enable_timing.log; \
	    test $$status -ne 0 && grep -q "FAIL scan_en: setup timed at 0 of" $(REPORT_DIR)/tests/scan_enable_timing.log
