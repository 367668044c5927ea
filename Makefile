# Maritsa-VAF build and checks; run from the project root

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := maritsa_vaf
SIGNOFF_CONFIG := signoff/$(TOP).toml
JOBS ?= 8

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include tests/xcheck/xcheck.mk
include scripts/own_checks.mk
include tests/final_sim/final_sim.mk
include flow/handoff.mk
include tests/wrapper_sim/wrapper_sim.mk
include tests/scan_patterns/scan_patterns.mk

.PHONY: help ci model signoff signoff-function signoff-early check-floorplan self-test slvt-rejects slvt-final floorplan-final clean

help:
	@echo "make ci              the checks that run on every landing (.ci/run)"
	@echo "make synth           synthesis at the slow corner"
	@echo "make place           floorplan, power grid, scan swap and global placement"
	@echo "make picture         layout picture of the latest placed or routed design"
	@echo "make xcheck          four-state simulation: no control output unknown after reset"
	@echo "make final           scan chains, clock trees, routing, ECO round and GDS"
	@echo "make scan-sim        shift through every chain of the final netlist"
	@echo "make mbist-sim       MBIST on all 14 macros in the final netlist"
	@echo "make xcheck-final    the reset check on the final netlist"
	@echo "make port-clocks     clock arrival at port registers, and utilization, of the final layout"
	@echo "make fill-rate       the peak phase's fill rate"
	@echo "make signoff         rebuild to GDS, run the whole sign-off and the own scripts"
	@echo "make model           protocol models (outside CI)"

# Every landing: function and lock first, the layout in parallel
ci:
	$(MAKE) signoff-function &> build/ci-function.log & function_pid=$$!; \
	$(MAKE) place check-floorplan self-test; layout=$$?; \
	$(MAKE) equivalence; equivalence=$$?; \
	$(MAKE) signoff-early; early=$$?; \
	wait $$function_pid; function=$$?; \
	tail -n 60 build/ci-function.log; \
	echo "function $$function layout $$layout equivalence $$equivalence early $$early"; \
	test $$function -eq 0 -a $$layout -eq 0 -a $$equivalence -eq 0 -a $$early -eq 0

signoff-function:
	@mkdir -p build
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Every level from a clean checkout to GDS, the whole sign-off run and the own scripts
OWN_CHECKS := xcheck xcheck-final scan-sim mbist-sim port-clocks fill-rate slvt-final floorplan-final
OWN_REJECTS := xcheck-rejects xcheck-final-rejects scan-sim-rejects mbist-sim-rejects port-clocks-rejects \
  fill-rate-rejects wbr-order-rejects slvt-rejects check-floorplan-rejects

signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --record; status=$$?; \
	$(MAKE) -k $(OWN_CHECKS) $(OWN_REJECTS); own=$$?; \
	echo "sign-off command exit $$status, own checks exit $$own"; \
	test $$status -eq 0 -a $$own -eq 0

signoff-early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACE_DEF) --out build/signoff/early

# SLVT share of the final netlist, and the floorplan, scan and layer rules on the final DEF
slvt-final:
	python3 scripts/slvt_share.py $(FINAL_DIR)/$(TOP).v

floorplan-final:
	python3 scripts/check_floorplan.py --def $(FINAL_DIR)/$(TOP).def --settings flow/settings.tcl --require-chains

# The SLVT count must reject a netlist over its share
slvt-rejects:
	python3 scripts/slvt_share.py tests/cases/slvt_heavy.v; test $$? -eq 1

self-test: slvt-rejects xcheck-rejects

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --settings flow/settings.tcl

model:
	$(MAKE) -C model/murphi

clean:
	rm -rf build/*
