FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
FLOW = build/flow/mikkeli_fde

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f flow/checks.mk \
	DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) WORK_HOME=build/flow \
	RESULTS_DIR=$(FLOW) LOG_DIR=$(FLOW)/logs REPORTS_DIR=$(FLOW)/reports OBJECTS_DIR=$(FLOW)/objects
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
# Sessions of the hand-off views, one folder a corner (set before mk/handoff.mk, whose rules name it)
VIEWS_DIR = build/views

-include mk/verify.mk
-include mk/scan.mk
-include mk/reports.mk
-include mk/handoff.mk

.PHONY: synth floorplan place cts grt route eco finish views flow-ci check-constraints check-floorplan check-floorplan-bad \
	eco-footprint-check eco-wires-check-bad clean-flow

# Stages
synth:
	$(ORFS) synth
	$(MAKE) --no-print-directory $(FLOW)/1_synth.sdc

# A change of constraints alone refreshes synthesis's copy of them without synthesising again
$(FLOW)/1_synth.sdc: constraints/flow.sdc constraints/func.sdc constraints/common.sdc
	cp constraints/flow.sdc $(FLOW)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: cts
	$(ORFS) route

# Timing ECO on the routed database (flow/eco.tcl): threshold-voltage swaps only, timed on the extracted
# wires, so that no net is routed again. Its database stands in for 5_route.odb at the finish, and is
# extracted and timed again in a session of its own (flow/eco_extract.tcl), since the ECO session's own
# report after its swaps can be wrong (-703.56 ps of setup on release 1.1's database, against +14.71 ps
# in a fresh session).
eco: route
	$(MAKE) --no-print-directory $(FLOW)/5_4_eco.odb

# The ECO's sessions run at ECO_THREADS: on release 1.5 they stopped twice at 14 threads with a
# segmentation fault in the timer's threaded arrival search, and ran through at one (record "Release 1.5")
ECO_THREADS ?= 1
$(FLOW)/5_4_eco.odb: $(FLOW)/5_3_fillcell.odb flow/eco.tcl flow/eco_footprint.tcl flow/eco_apply.tcl flow/eco_wires_check.tcl \
	    flow/eco_extract.tcl
	$(ORFS) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	ECO_BEFORE=$(FLOW)/5_3_fillcell.odb ECO_AFTER=$(FLOW)/5_4_eco.odb $(OPENROAD) flow/eco_wires_check.tcl
	$(ORFS) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after ECO_ODB=5_4_eco.odb \
	    ECO_SPEF=$(abspath $(FLOW))/5_4_eco_after.spef
	cp $(FLOW)/5_4_eco.odb $(FLOW)/5_route.odb
	cp $(FLOW)/5_4_eco.sdc $(FLOW)/5_route.sdc

# Trial, outside the flow: the rerouting ECO (flow/eco_route.tcl) on a copy of the routed database in
# build/flow/eco_route_trial, extraction before and after it in sessions of their own, then the wire
# check against the routed database outside the ECO's nets
ECO_TRIAL = build/flow/eco_route_trial
ECO_TRIAL_ORFS = $(ORFS) RESULTS_DIR=$(ECO_TRIAL) LOG_DIR=$(ECO_TRIAL)/logs REPORTS_DIR=$(ECO_TRIAL)/reports \
	OBJECTS_DIR=$(ECO_TRIAL)/objects
.PHONY: eco-route-trial
eco-route-trial:
	rm -rf $(ECO_TRIAL)
	mkdir -p $(ECO_TRIAL)
	cp $(FLOW)/5_3_fillcell.odb $(FLOW)/5_route.sdc $(ECO_TRIAL)/
	$(ECO_TRIAL_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before \
	    ECO_ODB=5_3_fillcell.odb ECO_SPEF=$(abspath $(ECO_TRIAL))/5_4_eco_before.spef
	$(ECO_TRIAL_ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_SPEF=$(abspath $(ECO_TRIAL))/5_4_eco_before.spef
	$(ECO_TRIAL_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after \
	    ECO_ODB=5_4_eco.odb ECO_SPEF=$(abspath $(ECO_TRIAL))/5_4_eco_after.spef
	ECO_BEFORE=$(FLOW)/5_3_fillcell.odb ECO_AFTER=$(ECO_TRIAL)/5_4_eco.odb ECO_NETS=$(ECO_TRIAL)/5_4_eco_nets.txt \
	    $(OPENROAD) flow/eco_wires_check.tcl

# ECO=0 finishes from the routed database without the ECO stage
ECO ?= 1
finish: $(if $(filter 1,$(ECO)),eco,route)
	$(ORFS) finish

# Hand-off views: abstract LEF and a Liberty model for each corner, each corner in a session of its own,
# because a session with both loaded gives the fast model the slow clock-to-output delays. Each session
# reads the final database through links in a folder of its own, with the final constraints less their
# set_driving_cell lines: write_timing_model counts the clock port's driving cell into every arc, and
# the chip's own drivers stand in for them. The kit has one set of extraction rules, so one SPEF
# (6_final.spef) serves every corner.
WC_VIEW_LIBS = $$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
BC_VIEW_LIBS = $$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
TC_VIEW_LIBS = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)

views: finish
	$(MAKE) --no-print-directory $(FLOW)/mikkeli_fde_WC.lib $(FLOW)/mikkeli_fde_BC.lib

$(VIEWS_DIR)/mikkeli_fde_%.lib: $(FLOW)/6_final.odb $(FLOW)/6_final.sdc $(FLOW)/6_final.spef
	rm -rf $(VIEWS_DIR)/$*
	mkdir -p $(VIEWS_DIR)/$*
	ln -s $(abspath $(FLOW))/6_final.odb $(abspath $(FLOW))/6_final.spef $(VIEWS_DIR)/$*/
	grep -c '^set_driving_cell ' $(FLOW)/6_final.sdc
	grep -v '^set_driving_cell ' $(FLOW)/6_final.sdc > $(VIEWS_DIR)/$*/6_final.sdc
	! grep -q 'set_driving_cell' $(VIEWS_DIR)/$*/6_final.sdc
	$(ORFS) do-generate_abstract CORNERS=$* CORNER=$* '$*_LIB_FILES=$($*_VIEW_LIBS)' \
	    RESULTS_DIR=$(VIEWS_DIR)/$* LOG_DIR=$(VIEWS_DIR)/$*/logs \
	    REPORTS_DIR=$(VIEWS_DIR)/$*/reports OBJECTS_DIR=$(VIEWS_DIR)/$*/objects
	cp $(VIEWS_DIR)/$*/mikkeli_fde_$*.lib $@

# The abstract comes from the slow corner's session
$(FLOW)/mikkeli_fde_WC.lib: $(VIEWS_DIR)/mikkeli_fde_WC.lib
	cp $< $@
	cp $(VIEWS_DIR)/WC/mikkeli_fde.lef $(FLOW)/mikkeli_fde.lef
$(FLOW)/mikkeli_fde_BC.lib: $(VIEWS_DIR)/mikkeli_fde_BC.lib
	cp $< $@
$(FLOW)/mikkeli_fde.lef: $(FLOW)/mikkeli_fde_WC.lib

# The ECO's footprint check, on pairs of the kit's cells read from its LEF: threshold-voltage versions
# must pass, other sizes and cells must be refused
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
eco-footprint-check:
	TECH_LEF=$(KIT_LEF)/asap7_tech_1x_201209.lef \
	SC_LEF="$(addprefix $(KIT_LEF)/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)" \
	    $(OPENROAD) tests/cases/eco_footprint.tcl

# The ECO's wire check must fail on a copy of the routed database with one wire removed
eco-wires-check-bad:
	mkdir -p build/flow/tests
	ROUTED_ODB=$(FLOW)/5_3_fillcell.odb BAD_ODB=build/flow/tests/wire_removed.odb $(OPENROAD) tests/cases/eco_wire_removed.tcl
	ECO_BEFORE=$(FLOW)/5_3_fillcell.odb ECO_AFTER=build/flow/tests/wire_removed.odb \
	    $(OPENROAD) flow/eco_wires_check.tcl > build/flow/tests/eco_wires_check.log 2>&1; \
	    status=$$?; cat build/flow/tests/eco_wires_check.log | grep FAIL; \
	    test $$status -ne 0 && grep -q "FAIL: the wire of $$(cat build/flow/tests/wire_removed.odb.net) changed" build/flow/tests/eco_wires_check.log

# Checks
check-constraints: place
	$(ORFS) check-constraints

check-floorplan: place
	PLACED_ODB=$(FLOW)/3_place.odb SYNTH_ODB=$(FLOW)/1_synth.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad: place
	mkdir -p build/flow/tests
	PLACED_ODB=$(FLOW)/3_place.odb BAD_ODB=build/flow/tests/misplaced.odb $(OPENROAD) tests/cases/misplaced_macro_and_pin.tcl
	! PLACED_ODB=build/flow/tests/misplaced.odb SYNTH_ODB=$(FLOW)/1_synth.odb $(OPENROAD) scripts/check_floorplan.tcl

# CI places without the timing and routability loops and without repair. Its checks judge constraints,
# macros, pins and supplies, which these leave unchanged, and it saves about half an hour.
flow-ci:
	$(MAKE) --no-print-directory check-constraints check-floorplan \
	    GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 PLACE_REPAIR_TIMING=0

clean-flow:
	rm -rf build/flow
