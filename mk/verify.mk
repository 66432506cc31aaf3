# Verification and sign-off targets

SIGNOFF_CONFIG := signoff/mikkeli_fde.toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CORES ?= 8

.PHONY: lint bench bench-mutants function-sources function-placed four-state early ci ci-sources ci-flow

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	    --top-module mikkeli_fde $(RTL_FILES) rtl/models/*.v tb/cells/*.v

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# The goals include the outline, which only a layout gives, so the bench and goals read the placed
# database that flow-ci builds. Coverage and mutants need only the sources.
bench-mutants: function-sources function-placed

function-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-function

function-placed:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,placement,goals -D layout=3_place \
	    -j $(SIGNOFF_CORES) --out build/signoff-goals

four-state:
	sh scripts/four_state.sh

# Constraints and taps of the placed database in both modes
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/3_place.odb -j $(SIGNOFF_CORES)

# CI: the checks on the sources beside the flow. The flow's own makefile is not safe in parallel (its
# stages write files that no rule names), so the flow and the checks on its database run in order.
ci:
	$(MAKE) --no-print-directory -j2 ci-sources ci-flow

ci-sources: four-state eco-footprint-check function-sources

ci-flow:
	$(MAKE) --no-print-directory -j1 flow-ci check-floorplan-bad early function-placed

# Whole sign-off, outside CI: the block rebuilt to GDS and views, the command's every check, then our own
# scripts. Every step runs, and the target fails if any of them failed.
.PHONY: signoff
# The run's figures go to runs/signoff.csv (--record).
signoff: finish views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record || status=1; \
	for target in four-state scan-shift scan-enable-timing clock-report slvt-share bus-plan-slack bus-layers \
	    check-floorplan latency latency-netlist; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Both latency bounds at the ports, case by case (+test=bounds), on the RTL and on a netlist
LATENCY_NETLIST ?= $(FLOW)/6_final.v
LATENCY_OUT ?= build/latency

.PHONY: latency latency-netlist latency-bad

latency:
	THREADS=$(THREADS) LATENCY_DIR=$(LATENCY_OUT)/rtl sh scripts/latency_bench.sh rtl

latency-netlist:
	THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) LATENCY_DIR=$(LATENCY_OUT)/netlist \
	    sh scripts/latency_bench.sh $(LATENCY_NETLIST)

# Three stages more on the command bus and two on the estimate bus must fail both bounds at 9 edges
latency-bad:
	mkdir -p $(LATENCY_OUT)
	THREADS=$(THREADS) LATENCY_DIR=$(LATENCY_OUT)/bad LATENCY_CASE=idle LATENCY_ARGS=+max_fail=100000 \
	    LATENCY_PATCH=tests/cases/latency_stages_added.patch sh scripts/latency_bench.sh rtl > $(LATENCY_OUT)/bad.log; \
	    status=$$?; grep '^LATENCY\|^BENCH FAIL [0-9]' $(LATENCY_OUT)/bad.log; test $$status -ne 0
	grep -q '^LATENCY cmd_to_dispatch case=idle .* worst=9 ' $(LATENCY_OUT)/bad.log
	grep -q '^LATENCY cpl_to_selection case=idle .* worst=9 ' $(LATENCY_OUT)/bad.log
