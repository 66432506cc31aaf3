# Hand-off views for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_TESTS = $(HANDOFF_DIR)-tests
HANDOFF_FLOW_VIEWS = 6_final.gds 6_final.spef mikkeli_fde.lef mikkeli_fde_WC.lib mikkeli_fde_BC.lib
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FLOW_VIEWS) mikkeli_fde_TC.lib mikkeli_fde.v mikkeli_fde_pg.v \
	constraints/func.sdc constraints/shift.sdc constraints/common.sdc mikkeli_fde_func.sdc mikkeli_fde_shift.sdc)

.PHONY: handoff handoff-views handoff-check handoff-check-bad

# The GDS holds the flow's filler and decap cells but no metal fill, for which the kit has no rules.
# The kit's extraction rules hold a single model (OpenRCX skips extraction when a second process
# corner is defined), so the one SPEF of the flow (6_final.spef) serves SS, TT and FF alike, as in
# sign-off.
handoff: finish views
	$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF_VIEWS)
	sh scripts/handoff_check.sh $(HANDOFF_DIR)

handoff-check:
	sh scripts/handoff_check.sh $(HANDOFF_DIR)

# Layout, parasitics, abstract and the slow and fast models, as the flow and `make views` wrote them
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FLOW_VIEWS)): $(HANDOFF_DIR)/%: $(FLOW)/%
	mkdir -p $(@D)
	cp $< $@

# Sign-off also times a typical corner, so the typical model is written as `make views` writes the
# others, in a session of its own
$(HANDOFF_DIR)/mikkeli_fde_TC.lib: $(VIEWS_DIR)/mikkeli_fde_TC.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/mikkeli_fde.v $(HANDOFF_DIR)/mikkeli_fde_pg.v &: $(FLOW)/6_final.odb scripts/handoff_netlist.tcl
	mkdir -p $(@D)
	FINAL_ODB=$(FLOW)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) scripts/handoff_netlist.tcl

# Constraints by mode, as sign-off reads them
$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Each mode's constraints written whole by OpenSTA on the final database, for tools that lack the
# procedure the project's SDC takes its port budgets from
$(HANDOFF_DIR)/mikkeli_fde_%.sdc: constraints/%.sdc constraints/common.sdc $(FLOW)/6_final.odb $(FLOW)/6_final.spef \
	    scripts/handoff_sdc.tcl $(REPORT_DIR)/flow_settings.sh
	mkdir -p $(@D)
	. $(REPORT_DIR)/flow_settings.sh && REPORT_ODB=$(FLOW)/6_final.odb REPORT_SPEF=$(FLOW)/6_final.spef \
	    REPORT_SDC=$< HANDOFF_SDC=$@ $(OPENROAD) scripts/handoff_sdc.tcl

# A copy of the views with the SPEF emptied and the Liberty in place of the LEF must fail on exactly
# those two
handoff-check-bad:
	HANDOFF_DIR=$(HANDOFF_DIR) BAD_DIR=$(HANDOFF_TESTS)/broken sh tests/cases/handoff_broken_views.sh
	sh scripts/handoff_check.sh $(HANDOFF_TESTS)/broken > $(HANDOFF_TESTS)/handoff_check.log; \
	    status=$$?; cat $(HANDOFF_TESTS)/handoff_check.log; test $$status -ne 0
	grep -q '^FAIL 6_final.spef: empty$$' $(HANDOFF_TESTS)/handoff_check.log
	grep -q '^FAIL mikkeli_fde.lef: no LEF VERSION' $(HANDOFF_TESTS)/handoff_check.log
	test $$(grep -c '^PASS ' $(HANDOFF_TESTS)/handoff_check.log) -eq 11
