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
include scripts/power.mk
include tests/final_sim/final_sim.mk
include flow/handoff.mk
include tests/wrapper_sim/wrapper_sim.mk
include tests/scan_patterns/scan_patterns.mk
include eco/eco.mk

.PHONY: help ci model signoff signoff-base release handoff handoff-base handoff-layout signoff-function eco-function signoff-early check-floorplan self-test slvt-rejects slvt-final floorplan-final clean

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
	@echo "make power-breakdown sign-off's power by group, cell class and unit"
	@echo "make clock-tree-report levels, leaves, gates and wire of the final clock trees"
	@echo "make final-1.2       release 1.2: the patched copy from synthesis to GDS, in build/eco/flow"
	@echo "make picture-1.2     layout picture of release 1.2"
	@echo "make signoff         rebuild release 1.2 to GDS, run its whole sign-off and the own scripts on its layout"
	@echo "make signoff-base    the same on the base configuration, release 1.1's layout in build/flow"
	@echo "make release         release 1.2's whole sign-off under the release bars (figures against runs/signoff.csv)"
	@echo "make handoff         hand-off views of release 1.2's layout, their read-back, and scan, MBIST and wrapper simulations of the netlist handed over"
	@echo "make handoff-base    the same on release 1.1's layout, into build/handoff"
	@echo "make scan-patterns   load, capture and unload through all chains of the final netlist"
	@echo "make wrapper-sim     WS_EXTEST and WS_INTEST through the TAP on the final netlist, driven by the CTL view"
	@echo "make wrapper-ws-intest, wrapper-wp-intest  WS_INTEST and WP_INTEST with the core running, against the RTL"
	@echo "make eco-own-checks  the own checks and their rejects runs on release 1.2's layout and patched sources"
	@echo "make eco-mbist-status  the MBIST status bits into the TAP change apart (and its rejects run)"
	@echo "make eco-handoff     what make handoff runs: the hand-off of release 1.2's layout into build/eco/handoff, with the patched sources"
	@echo "make model           protocol models (outside CI)"

# Every landing: function and lock of both releases first, release 1.2's layout through
# global placement in parallel
ci:
	$(MAKE) eco-src
	$(MAKE) signoff-function JOBS=$(FUNCTION_JOBS) &> build/ci-function.log & function_pid=$$!; \
	$(MAKE) eco-function JOBS=$(FUNCTION_JOBS) &> build/ci-eco-function.log & eco_pid=$$!; \
	$(MAKE) place-1.2 self-test eco-bench-rejects eco-mbist-status eco-mbist-status-rejects; layout=$$?; \
	$(MAKE) equivalence-1.2; equivalence=$$?; \
	$(MAKE) signoff-early-1.2; early=$$?; \
	wait $$function_pid; function=$$?; \
	wait $$eco_pid; eco=$$?; \
	tail -n 60 build/ci-function.log; \
	tail -n 60 build/ci-eco-function.log; \
	echo "function $$function eco function $$eco layout $$layout equivalence $$equivalence early $$early"; \
	test $$function -eq 0 -a $$eco -eq 0 -a $$layout -eq 0 -a $$equivalence -eq 0 -a $$early -eq 0

# The function checks of both configurations share the cores with the layout
FUNCTION_JOBS ?= 5

signoff-function:
	@mkdir -p build
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Release 1.2's function checks on the patched copy
eco-function: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/eco-function

# Every level from a clean checkout to GDS: release 1.2's layout, the whole sign-off of its
# configuration and the own scripts on its layout
OWN_CHECKS := xcheck xcheck-final scan-sim mbist-sim port-clocks fill-rate slvt-final floorplan-final \
  scan-patterns ctl wrapper-sim wrapper-ws-intest wrapper-wp-intest power-breakdown clock-tree-report port-buffers
OWN_REJECTS := xcheck-rejects xcheck-final-rejects scan-sim-rejects mbist-sim-rejects port-clocks-rejects \
  scan-patterns-rejects ctl-rejects wrapper-sim-rejects wrapper-ws-intest-rejects wrapper-wp-intest-rejects \
  fill-rate-rejects wbr-order-rejects slvt-rejects check-floorplan-rejects \
  power-breakdown-rejects clock-tree-rejects port-buffers-rejects

signoff: final-1.2 eco-handoff-views
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(JOBS) --record; status=$$?; \
	$(MAKE) -k eco-own-checks eco-bench-rejects eco-mbist-status eco-mbist-status-rejects; own=$$?; \
	echo "sign-off command exit $$status, own checks exit $$own"; \
	test $$status -eq 0 -a $$own -eq 0

# Release 1.1's run of the base configuration, kept apart so that signoff can move to release 1.2
BASE_SIGNOFF_CONFIG := signoff/$(TOP).toml

signoff-base: final
	signoff run $(BASE_SIGNOFF_CONFIG) -j $(JOBS) --record; status=$$?; \
	$(MAKE) -k $(OWN_CHECKS) $(OWN_REJECTS) SIGNOFF_CONFIG=$(BASE_SIGNOFF_CONFIG); own=$$?; \
	echo "sign-off command exit $$status, own checks exit $$own"; \
	test $$status -eq 0 -a $$own -eq 0

# The release run: every check under the release bars, which compares the run's figures with
# runs/signoff.csv (written by make signoff's run under --record) and fails on any open item
release: final-1.2 eco-handoff-views
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(JOBS) --release --out build/signoff/release

# Hand-off: the views of the final layout, their read-back, and the test simulations on the
# netlist that is handed over
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(TOP).v
HANDOFF_SIMULATIONS := scan-sim mbist-sim scan-patterns wrapper-sim wrapper-ws-intest wrapper-wp-intest
HANDOFF_SIMULATION_REJECTS := scan-sim-rejects mbist-sim-rejects scan-patterns-rejects wrapper-sim-rejects \
  wrapper-ws-intest-rejects wrapper-wp-intest-rejects

# make handoff acts on release 1.2's layout (the ECO's); handoff-base on release 1.1's, and
# handoff-layout on the layout of whatever FLOW_DIR and HANDOFF_DIR name.
handoff: eco-handoff

handoff-base: handoff-layout

handoff-layout: handoff-views
	$(MAKE) -k$(HANDOFF_OLD) handoff-readback handoff-equivalence handoff-rejects ctl ctl-rejects; views=$$?; \
	$(MAKE) -k$(HANDOFF_OLD) $(HANDOFF_SIMULATIONS) $(HANDOFF_SIMULATION_REJECTS) \
	  SCAN_SIM_NETLIST=$(HANDOFF_NETLIST) FINAL_SIM_NETLIST=$(HANDOFF_NETLIST) \
	  SCAN_PATTERNS_NETLIST=$(HANDOFF_NETLIST) WRAPPER_SIM_NETLIST=$(HANDOFF_NETLIST); simulations=$$?; \
	echo "hand-off views and read-back exit $$views, simulations exit $$simulations"; \
	test $$views -eq 0 -a $$simulations -eq 0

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
