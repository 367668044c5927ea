# Release 1.2: the patched copy of the sources, and the ECO on release 1.1's routed database

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SERIES ?= eco/series
ECO_PATCHES := $(addprefix eco/,$(shell cat $(ECO_SERIES)))
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

.PHONY: eco-src
eco-src: $(ECO_DESIGN)

# The copy holds the base's RTL, model, testbench, reset-check bench and constraints with the
# patches of eco/series applied in order.
$(ECO_SRC)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tests/xcheck/*.sv constraints/*)) design.json $(ECO_SERIES) $(ECO_PATCHES) \
	  scripts/eco_design.py > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# The copy is made in a folder of its own and then synchronized by content, so that a run
# that reads the copy meanwhile never finds a file missing.
$(ECO_DESIGN): $(ECO_SRC)/inputs.md5
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new/tests/xcheck
	cp -r rtl model tb constraints $(ECO_DIR)/src.new/
	cp tests/xcheck/*.sv $(ECO_DIR)/src.new/tests/xcheck/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_DIR)/src.new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py --design design.json --copy $(ECO_SRC) --out $(ECO_DIR)/src.new/design.json
	rsync -rc --delete --exclude inputs.md5 $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new

# The ECO's stages and hand-off read every mode's constraints from the copy
ECO_FLOW_SDC := $(ECO_SRC)/constraints/func.sdc

# Own checks on the ECO's layout and the patched sources
ECO_FLOW_DIR ?= $(ECO_DIR)/flow
ECO_SIGNOFF_CONFIG ?= signoff/$(TOP)_eco.toml
ECO_SIGNOFF_DIR ?= build/signoff/$(TOP)_eco
ECO_CHECKS_DIR ?= $(ECO_DIR)/checks
ECO_CHAIN_LENGTHS ?= $(ECO_FLOW_DIR)/stitch/chain_lengths.hex
ECO_CHAINS_ORDER ?= $(ECO_FLOW_DIR)/cts/chains.order

# ctl compares the ECO's view with release 1.2's committed one
ECO_CTL_VIEW ?= views/1.2/$(TOP).ctl

# The ECO keeps release 1.1's floorplan, so the starting utilization is read from the base's DEF.
ECO_START_DEF ?= build/flow/floorplan/$(TOP).def

# The reset check's testbench, patched for release 1.2's ID value
ECO_XCHECK_BENCH ?= $(ECO_SRC)/tests/xcheck/vaf_xcheck_tb.sv

# The copy's bench.f still names the base's model and testbench, so the MBIST runs get a list
# of the copies.
ECO_BENCH_LIST := $(ECO_CHECKS_DIR)/bench.f
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff
ECO_HANDOFF_BENCH_LIST := $(ECO_HANDOFF_DIR)/bench.f

$(ECO_BENCH_LIST) $(ECO_HANDOFF_BENCH_LIST): $(ECO_DESIGN)
	@mkdir -p $(@D)
	sed -E 's#^(model|tb)/#$(ECO_SRC)/\1/#' $(ECO_SRC)/tb/bench.f > $@
	@if grep -v -e '^$$' -e '^$(ECO_SRC)/' $@; then echo "eco: $@ names files outside the copy"; rm -f $@; exit 1; fi

# fill_rate.py looks for the sources from the design file's folder, while the copy's design.json
# names them from the project root. The workload run gets a design file with absolute paths
# instead, next to a link to the macro models.
ECO_FILL_RATE_DESIGN := $(ECO_CHECKS_DIR)/fill_rate/design.json
eco_absolute_design = import json, os, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
  absolute = lambda paths: [os.path.abspath(path) for path in paths]; \
  design["files"], design["inc"] = absolute(design["files"]), absolute(design.get("inc", [])); \
  bench["files"], bench["inc"] = absolute(bench["files"]), absolute(bench.get("inc", [])); \
  design["model"] = os.path.abspath(design["model"]); json.dump(design, open(sys.argv[2], "w"), indent=2)

$(ECO_FILL_RATE_DESIGN): $(ECO_DESIGN)
	@mkdir -p $(@D)
	ln -sfn $(abspath macros) $(@D)/macros
	python3 -c '$(eco_absolute_design)' $< $@

# Layout, sign-off reports, sources and benches of the ECO, and a folder of its own for every check
ECO_OWN_CHECK_SETTINGS = FLOW_DIR=$(ECO_FLOW_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
  CHAIN_LENGTHS=$(ECO_CHAIN_LENGTHS) CHAINS_ORDER=$(ECO_CHAINS_ORDER) PORT_CLOCKS_START_DEF=$(ECO_START_DEF) \
  POWER_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) POWER_CONFIG=$(ECO_SIGNOFF_CONFIG) CTL_VIEW=$(ECO_CTL_VIEW) \
  XCHECK_BENCH=$(ECO_XCHECK_BENCH) XCHECK_RET_PORT=$(ECO_SRC)/rtl/vaf_ret_port.sv \
  SCAN_SIM_BENCH=$(ECO_SRC)/tb/vaf_scan_tb.sv FINAL_SIM_BENCH=$(ECO_BENCH_LIST) \
  WRAPPER_SIM_TAP_MASTER=$(ECO_SRC)/tb/vaf_tap_master.sv FILL_RATE_DESIGN=$(ECO_FILL_RATE_DESIGN) \
  XCHECK_DIR=$(ECO_CHECKS_DIR)/xcheck FINAL_SIM_DIR=$(ECO_CHECKS_DIR)/final_sim SCAN_SIM_DIR=$(ECO_CHECKS_DIR)/scan_sim \
  SCAN_PATTERNS_DIR=$(ECO_CHECKS_DIR)/scan_patterns WRAPPER_SIM_DIR=$(ECO_CHECKS_DIR)/wrapper_sim \
  PORT_CLOCKS_DIR=$(ECO_CHECKS_DIR)/port_clocks FILL_RATE_DIR=$(ECO_CHECKS_DIR)/fill_rate \
  POWER_DIR=$(ECO_CHECKS_DIR)/power PORT_BUFFERS_DIR=$(ECO_CHECKS_DIR)/port_buffers

# scan-sim has the final netlist and the chain lengths as prerequisites, whose rules would run
# release 1.1's stages in the ECO's folder. Make takes both as up to date here (-o), so that
# the checks never start a layout run.
.PHONY: eco-own-checks
eco-own-checks: $(ECO_DESIGN) $(ECO_BENCH_LIST) $(ECO_FILL_RATE_DESIGN)
	@test -n "$(ECO_RTL_FILES)" || { echo "eco-own-checks: no RTL in $(ECO_SRC)/rtl"; exit 1; }
	$(MAKE) -k $(OWN_CHECKS) $(OWN_REJECTS) $(ECO_OWN_CHECK_SETTINGS) \
	  -o $(ECO_FLOW_DIR)/final/$(TOP).v -o $(ECO_CHAIN_LENGTHS)

# Synthesis of the patched copy with the base's synthesis script
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-synth eco-edit eco-route eco-repair eco
# The synthesis rule is the base's, run again with the copy's RTL and its own folder.
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# The edit, derived from the base's and the patched copy's synthesized netlists
# and the netlist of release 1.1's routed database
ECO_EDIT := $(ECO_DIR)/edit/edit.tcl
ECO_BASE_DB := $(ECO_DB)
ECO_BASE_NETLIST := $(FINAL_DIR)/$(TOP).v

$(ECO_DIR)/edit/inputs.md5: FORCE | eco-synth $(SYNTH_NETLIST) $(ECO_BASE_NETLIST)
	$(call input_stamp,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_BASE_NETLIST) scripts/eco_edit.py)

$(ECO_EDIT): $(ECO_DIR)/edit/inputs.md5
	python3 scripts/eco_edit.py --base $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --routed $(ECO_BASE_NETLIST) \
	  --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) --tcl $@.new --summary $(@D)/summary.json
	mv $@.new $@

# Edit stage: new cells, sweep, clock and scan joins, placement with every other cell locked
ECO_EDIT_DB := $(ECO_FLOW_DIR)/edit/$(TOP).odb
ECO_EDIT_DEF := $(ECO_FLOW_DIR)/edit/$(TOP).def
eco-edit: $(ECO_EDIT_DB)

$(ECO_FLOW_DIR)/edit/inputs.md5: FORCE | $(ECO_EDIT) $(ECO_BASE_DB)
	$(call input_stamp,$(ECO_BASE_DB) $(ECO_EDIT) $(CHAINS_ORDER) flow/settings.tcl flow/backend.tcl flow/eco_procs.tcl flow/eco_edit.tcl)

$(ECO_EDIT_DB) $(ECO_EDIT_DEF) &: $(ECO_FLOW_DIR)/edit/inputs.md5
	FLOW_BASE_DB=$(ECO_BASE_DB) FLOW_EDIT=$(ECO_EDIT) FLOW_CHAINS_ORDER=$(CHAINS_ORDER) FLOW_RESULTS=$(@D) \
	  $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) flow/eco_edit.tcl > $(@D)/edit.log 2>&1 \
	  || { tail -n 40 $(@D)/edit.log; rm -f $(ECO_EDIT_DB); exit 1; }
	@cat $(@D)/edit.txt | head -n 5

# Deliberate faults that the release 1.2 bench must reject. Each tests/cases/eco_*.patch starts
# with the run that shows the fault ("run:") and the failures that run must print ("expect:"),
# and is applied on a copy of the patched sources.
ECO_REJECTS_DIR := $(ECO_DIR)/rejects
ECO_REJECTS_TIME_LIMIT ?= 600
ECO_FAULTS := $(sort $(wildcard tests/cases/eco_*.patch))

.PHONY: eco-bench-rejects
eco-bench-rejects: $(ECO_DESIGN)
	@test -n "$(ECO_FAULTS)" || { echo "eco-bench-rejects: no fault in tests/cases"; exit 1; }
	@test -n "$(CELL_MODELS)" || { echo "eco-bench-rejects: no cell models"; exit 1; }
	@rm -rf $(ECO_REJECTS_DIR)
	@for fault in $(ECO_FAULTS); do \
	  name=$$(basename $$fault .patch); copy=$(ECO_REJECTS_DIR)/$$name; \
	  mkdir -p $$copy; cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $$copy/; \
	  patch -p1 --quiet --no-backup-if-mismatch -d $$copy < $$fault || { echo "$$name: does not apply"; exit 1; }; \
	  plusargs=$$(sed -n 's/^run: //p' $$fault); \
	  test -n "$$plusargs" || { echo "$$name: no run line"; exit 1; }; \
	  printf '%s\n' $(CELL_MODELS) $(sort $(wildcard macros/*.sv)) $$copy/rtl/*.sv $$copy/model/vaf_model.sv \
	    $$copy/tb/vaf_bench.sv $$copy/tb/vaf_apb_master.sv $$copy/tb/vaf_tap_master.sv $$copy/tb/vaf_tb.sv > $$copy/files.f; \
	  echo "$$name: $$plusargs, log in $$copy/bench.log"; \
	  timeout -k 30 $(ECO_REJECTS_TIME_LIMIT) $(call simulate,$$copy/files.f,vaf_tb,1,$$plusargs +max_failures=100) \
	    > $$copy/bench.log 2>&1; \
	  grep -q '^FIGURE cycles' $$copy/bench.log || { echo "$$name: the run did not finish"; tail -n 5 $$copy/bench.log; exit 1; }; \
	  sed -n 's/^expect: //p' $$fault > $$copy/expected.txt; \
	  test -s $$copy/expected.txt || { echo "$$name: no expect line"; exit 1; }; \
	  while read -r expected; do \
	    grep '^BENCH FAIL: ' $$copy/bench.log | grep -m 1 -F -- "$$expected" \
	      || { echo "$$name: not rejected with '$$expected'"; exit 1; }; \
	  done < $$copy/expected.txt; \
	done
	@echo "eco-bench-rejects: every fault rejected"

# MBIST status into the TAP: the mbist run of the patched bench with a checker bound to the
# MBIST unit, which the design's bench may not do. The two status bits must change at least
# two clk cycles apart, which no capture at the pins can show in RTL simulation.
ECO_STATUS_DIR := $(ECO_DIR)/mbist_status

.PHONY: eco-mbist-status
eco-mbist-status: $(ECO_DESIGN)
	@test -n "$(CELL_MODELS)" || { echo "eco-mbist-status: no cell models"; exit 1; }
	@mkdir -p $(ECO_STATUS_DIR)
	@printf '%s\n' $(CELL_MODELS) $(sort $(wildcard macros/*.sv)) $(ECO_RTL_FILES) $(ECO_SRC)/model/vaf_model.sv \
	  $(ECO_SRC)/tb/vaf_bench.sv $(ECO_SRC)/tb/vaf_apb_master.sv $(ECO_SRC)/tb/vaf_tap_master.sv \
	  $(ECO_SRC)/tb/vaf_tb.sv tests/mbist_status/vaf_status_check.sv > $(ECO_STATUS_DIR)/files.f
	@echo "eco-mbist-status: +test=mbist, log in $(ECO_STATUS_DIR)/bench.log"
	@timeout -k 30 600 $(call simulate,$(ECO_STATUS_DIR)/files.f,vaf_tb,1,+test=mbist) > $(ECO_STATUS_DIR)/bench.log 2>&1; \
	  status=$$?; grep -E '^(BENCH FAIL|MBIST status)' $(ECO_STATUS_DIR)/bench.log; \
	  if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(ECO_STATUS_DIR)/bench.log \
	    || ! grep -q '^BENCH PASS' $(ECO_STATUS_DIR)/bench.log; then echo "eco-mbist-status: failed"; exit 1; fi
	@echo "eco-mbist-status: passed"

# The check must reject the copy without the status code's RTL patch
ECO_STATUS_REJECTS_DIR := $(ECO_DIR)/mbist_status_rejects

.PHONY: eco-mbist-status-rejects
eco-mbist-status-rejects:
	@mkdir -p $(ECO_STATUS_REJECTS_DIR)
	grep -v -x mbist_status_code_rtl.patch eco/series > $(ECO_STATUS_REJECTS_DIR)/series
	@if cmp -s eco/series $(ECO_STATUS_REJECTS_DIR)/series; then echo "eco-mbist-status-rejects: eco/series has no mbist_status_code_rtl.patch"; exit 1; fi
	@$(MAKE) --no-print-directory eco-mbist-status ECO_DIR=$(ECO_STATUS_REJECTS_DIR) ECO_SERIES=$(ECO_STATUS_REJECTS_DIR)/series; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "eco-mbist-status-rejects: the check passed the copy without the status code"; exit 1; fi; \
	  grep -q 'too close' $(ECO_STATUS_REJECTS_DIR)/mbist_status/bench.log \
	    || { echo "eco-mbist-status-rejects: the check failed without reporting the status bits"; exit 1; }
	@echo "eco-mbist-status-rejects: the copy without the status code is rejected"

# Route stage: the changed nets alone, with every other wire held
ECO_ROUTE_DB := $(ECO_FLOW_DIR)/route/$(TOP).odb
ECO_ROUTE_DEF := $(ECO_FLOW_DIR)/route/$(TOP).def
eco-route: $(ECO_ROUTE_DB)

# $(call eco_route,EDITED_DEF,CHANGED_NETS,RESULT_DIR)
define eco_route
FLOW_DEF=$(1) FLOW_CHANGED_NETS=$(2) FLOW_RESULTS=$(3) \
	  $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) flow/eco_route.tcl > $(3)/route.log 2>&1 \
	  || { tail -n 40 $(3)/route.log; exit 1; }; \
	python3 scripts/def_splice.py --into $(1) --wires $(3)/scratch.def --nets $(2) --out $(3)/$(TOP).def || exit 1; \
	FLOW_DEF=$(3)/$(TOP).def FLOW_RESULTS=$(3) \
	  $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) flow/eco_load_def.tcl > $(3)/load.log 2>&1 \
	  || { tail -n 40 $(3)/load.log; rm -f $(3)/$(TOP).odb; exit 1; }; \
	grep -E '^eco route:' $(3)/route.log $(3)/load.log
endef

$(ECO_FLOW_DIR)/route/inputs.md5: FORCE | $(ECO_EDIT_DB)
	$(call input_stamp,$(ECO_EDIT_DEF) $(ECO_FLOW_DIR)/edit/changed_nets.txt flow/settings.tcl flow/backend.tcl \
	  flow/eco_route.tcl flow/eco_load_def.tcl scripts/def_splice.py)

$(ECO_ROUTE_DB) $(ECO_ROUTE_DEF) &: $(ECO_FLOW_DIR)/route/inputs.md5
	$(call eco_route,$(ECO_EDIT_DEF),$(ECO_FLOW_DIR)/edit/changed_nets.txt,$(@D))

# Repair and routing in two rounds
# A round repairs setup and hold where they fall short, places the new cells with every other
# cell locked, and routes the changed nets with the others held. Routing can move the wires of
# nets beside the new cells, so the second round times the routed result again.
# $(call eco_repair_stage,INPUT_DB,INPUT_DEF,RESULT_DIR)
define eco_repair_stage
$(3)/inputs.md5: FORCE | $(1)
	$$(call input_stamp,$(2) $$(wildcard $(ECO_SRC)/constraints/*.sdc $(ECO_SRC)/constraints/*.tcl) flow/settings.tcl \
	  flow/backend.tcl flow/eco_procs.tcl flow/eco_repair.tcl)

$(3)/$(TOP).odb $(3)/$(TOP).def $(3)/changed_nets.txt &: $(3)/inputs.md5
	FLOW_ROUTE_DB=$(1) FLOW_SDC=$(ECO_FLOW_SDC) FLOW_RESULTS=$(3) \
	  $$(FLOW_PNR) -no_init -exit -threads $$(FLOW_THREADS) flow/eco_repair.tcl > $(3)/repair.log 2>&1 \
	  || { tail -n 40 $(3)/repair.log; rm -f $(3)/$(TOP).odb; exit 1; }
	@grep -E '^eco repair:' $(3)/repair.log
endef

# $(call eco_route_stage,REPAIR_DIR,RESULT_DIR)
define eco_route_stage
$(2)/inputs.md5: FORCE | $(1)/$(TOP).odb
	$$(call input_stamp,$(1)/$(TOP).def $(1)/changed_nets.txt flow/settings.tcl flow/backend.tcl \
	  flow/eco_route.tcl flow/eco_load_def.tcl scripts/def_splice.py)

$(2)/$(TOP).odb $(2)/$(TOP).def &: $(2)/inputs.md5
	@mkdir -p $(2)
	if [ -s $(1)/changed_nets.txt ]; then \
	  $$(call eco_route,$(1)/$(TOP).def,$(1)/changed_nets.txt,$(2)); \
	else \
	  cp $(1)/$(TOP).odb $(1)/$(TOP).def $(2)/; \
	fi
endef

$(eval $(call eco_repair_stage,$(ECO_ROUTE_DB),$(ECO_ROUTE_DEF),$(ECO_FLOW_DIR)/repair))
$(eval $(call eco_route_stage,$(ECO_FLOW_DIR)/repair,$(ECO_FLOW_DIR)/repaired))
$(eval $(call eco_repair_stage,$(ECO_FLOW_DIR)/repaired/$(TOP).odb,$(ECO_FLOW_DIR)/repaired/$(TOP).def,$(ECO_FLOW_DIR)/repair2))
$(eval $(call eco_route_stage,$(ECO_FLOW_DIR)/repair2,$(ECO_FLOW_DIR)/eco))

eco-repair: $(ECO_FLOW_DIR)/repair2/$(TOP).odb

# The ECO's layout: netlist and the router's extraction of the second round's result
ECO_LAYOUT_DB := $(ECO_FLOW_DIR)/eco/$(TOP).odb
ECO_LAYOUT_DEF := $(ECO_FLOW_DIR)/eco/$(TOP).def
ECO_LAYOUT_NETLIST := $(ECO_FLOW_DIR)/eco/$(TOP).v

$(ECO_LAYOUT_NETLIST): $(ECO_LAYOUT_DB) flow/eco_finish.tcl
	FLOW_SDC=$(ECO_FLOW_SDC) FLOW_RESULTS=$(@D) $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) flow/eco_finish.tcl > $(@D)/finish.log 2>&1 \
	  || { tail -n 40 $(@D)/finish.log; rm -f $@; exit 1; }
	@cat $(@D)/timing.rpt

# Final GDS, DEF and netlist of the ECO, merged as the base's are
ECO_FINAL_DIR := $(ECO_FLOW_DIR)/final
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(TOP).gds
eco: $(ECO_FINAL_GDS) $(ECO_FINAL_DIR)/$(TOP).def $(ECO_FINAL_DIR)/$(TOP).v $(ECO_FLOW_DIR)/stitch/chain_lengths.hex \
  $(ECO_FLOW_DIR)/cts/chains.order $(ECO_FLOW_DIR)/floorplan/$(TOP).def

$(ECO_FINAL_DIR)/inputs.md5: FORCE | $(ECO_LAYOUT_DEF) $(ECO_LAYOUT_NETLIST)
	$(call input_stamp,$(ECO_LAYOUT_DEF) $(ECO_LAYOUT_NETLIST) scripts/gds_merge.py)

$(ECO_FINAL_GDS): $(ECO_FINAL_DIR)/inputs.md5
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/gds_merge.py -rd def_file=$(ECO_LAYOUT_DEF) \
	  -rd technology=$(ASAP7_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_LIBRARIES)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd top=$(TOP) -rd out=$(abspath $@) \
	  > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; rm -f $@; exit 1; }
	@test -s $@ || { tail -n 20 $(@D)/gds.log; echo "no GDS written"; exit 1; }
	@tail -n 2 $(@D)/gds.log

$(ECO_FINAL_DIR)/$(TOP).def: $(ECO_LAYOUT_DEF) | $(ECO_FINAL_GDS)
	cp $< $@

$(ECO_FINAL_DIR)/$(TOP).v: $(ECO_LAYOUT_NETLIST) | $(ECO_FINAL_GDS)
	cp $< $@

# The ECO keeps release 1.1's floorplan, which the floorplan check reads as the start
$(ECO_FLOW_DIR)/floorplan/$(TOP).def: $(FLOW_DIR)/floorplan/$(TOP).def
	mkdir -p $(@D)
	cp $< $@

# The scan files of the ECO's chains, where the own checks look for them
$(ECO_FLOW_DIR)/stitch/chain_lengths.hex: $(ECO_EDIT_DB)
	mkdir -p $(@D)
	cp $(ECO_FLOW_DIR)/edit/chain_lengths.hex $@

$(ECO_FLOW_DIR)/cts/chains.order: $(ECO_EDIT_DB)
	mkdir -p $(@D)
	cp $(ECO_FLOW_DIR)/edit/chains.order $@

# Hand-off of the ECO's layout: make handoff's targets on its database, netlist and chains,
# checked against the patched copy and its synthesis, into a folder of its own. Release 1.2's
# abstract, models and CTL view are committed in views/1.2.
ECO_VIEWS_DIR ?= views/1.2
ECO_HANDOFF_ACCURACY_SOURCE ?= make eco-handoff's model comparisons on the ECO's layout

# The chain lengths and the ECO's synthesized netlist have rules that would run layout or
# synthesis stages here, so the recursive runs take both as up to date. The equivalence check
# runs on the hand-off's thread count.
ECO_HANDOFF_SETTINGS = FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) FLOW_SDC=$(ECO_FLOW_SDC) \
  HANDOFF_OLD_FILES="$(ECO_CHAIN_LENGTHS) $(ECO_SYNTH_NETLIST)" \
  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(HANDOFF_THREADS) \
  CHAIN_LENGTHS=$(ECO_CHAIN_LENGTHS) CHAINS_ORDER=$(ECO_CHAINS_ORDER) CTL_VIEW=$(ECO_VIEWS_DIR)/$(TOP).ctl \
  SCAN_SIM_BENCH=$(ECO_SRC)/tb/vaf_scan_tb.sv FINAL_SIM_BENCH=$(ECO_HANDOFF_BENCH_LIST) \
  WRAPPER_SIM_TAP_MASTER=$(ECO_SRC)/tb/vaf_tap_master.sv \
  SCAN_SIM_DIR=$(ECO_HANDOFF_DIR)/scan_sim FINAL_SIM_DIR=$(ECO_HANDOFF_DIR)/final_sim \
  SCAN_PATTERNS_DIR=$(ECO_HANDOFF_DIR)/scan_patterns WRAPPER_SIM_DIR=$(ECO_HANDOFF_DIR)/wrapper_sim

.PHONY: eco-handoff eco-handoff-views eco-handoff-accuracy eco-handoff-publish
eco-handoff: $(ECO_DESIGN) $(ECO_HANDOFF_BENCH_LIST)
	@test -n "$(ECO_RTL_FILES)" || { echo "eco-handoff: no RTL in $(ECO_SRC)/rtl"; exit 1; }
	@test -d $(ECO_SYNTH_DIR)/stages || { echo "eco-handoff: no synthesis stages in $(ECO_SYNTH_DIR), run make eco-synth"; exit 1; }
	$(MAKE) handoff-layout $(ECO_HANDOFF_SETTINGS)

eco-handoff-views:
	$(MAKE) handoff-views $(ECO_HANDOFF_SETTINGS)

eco-handoff-accuracy:
	@mkdir -p $(ECO_VIEWS_DIR)
	$(MAKE) handoff-accuracy $(ECO_HANDOFF_SETTINGS) HANDOFF_ACCURACY_OUT=$(ECO_VIEWS_DIR)/accuracy.rst \
	  HANDOFF_ACCURACY_SOURCE="$(ECO_HANDOFF_ACCURACY_SOURCE)" HANDOFF_ACCURACY_TARGET="make eco-handoff-accuracy"

# Committed copies of the abstract, the models and the CTL view, written afresh from the ECO's layout
eco-handoff-publish:
	$(MAKE) handoff-publish ctl-view $(ECO_HANDOFF_SETTINGS) HANDOFF_PUBLISH_DIR=$(ECO_VIEWS_DIR)
	cp $(ECO_HANDOFF_DIR)/wrapper_sim/$(TOP).ctl $(ECO_VIEWS_DIR)/

# The ECO's drop against release 1.1's (the ninth run's ir items), within 0.02 points on each net
ECO_BASE_DROP := VDD=1.6796 VSS=2.2674
ECO_DROP_BOUND := 0.02

.PHONY: eco-drop eco-drop-rejects
eco-drop:
	python3 scripts/eco_drop.py --report $(ECO_SIGNOFF_DIR)/report.json --base $(ECO_BASE_DROP) --bound $(ECO_DROP_BOUND)

# The comparison must reject a report whose VSS drop rose by 0.04 points
eco-drop-rejects:
	@python3 scripts/eco_drop.py --report tests/cases/eco_drop_raised.json --base $(ECO_BASE_DROP) \
	  --bound $(ECO_DROP_BOUND); status=$$?; \
	if [ $$status -ne 1 ]; then echo "eco_drop.py gave $$status on the raised drop, not 1"; exit 1; fi; \
	echo "eco_drop.py rejects the raised drop"

# Picture of the ECO's layout with the cells that it added marked
ECO_PICTURE_DIR := $(ECO_DIR)/picture
ECO_PICTURE := $(ECO_PICTURE_DIR)/$(TOP)_eco.png

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).def flow/picture.tcl scripts/eco_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO_FINAL_DIR)/$(TOP).def FLOW_PICTURE=$(abspath $(@D))/layout.png \
	  FLOW_PICTURE_WIDTH=$(PICTURE_WIDTH) timeout 600 $(OPENROAD) -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -n 40 $(@D)/picture.log; exit 1; }
	python3 scripts/eco_picture.py --base $(FINAL_DIR)/$(TOP).def --eco $(ECO_FINAL_DIR)/$(TOP).def \
	  --picture $(@D)/layout.png --out $@ --list $(@D)/marked.txt
