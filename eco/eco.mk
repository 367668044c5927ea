# Release 1.2: the patched copy of the sources, its layout, checks and hand-off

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
	  scripts/eco_design.py > $@.new.$$$$ || exit 1; \
	if cmp -s $@ $@.new.$$$$; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# The copy is made in a folder of its own and then synchronized by content, so that a run
# that reads the copy meanwhile never finds a file missing. Runs of make side by side (CI's)
# each use a folder of their own, and the design file is touched so that the copy stands
# until the stamp changes.
$(ECO_DESIGN): $(ECO_SRC)/inputs.md5
	new=$(ECO_DIR)/src.new.$$$$; rm -rf $$new && mkdir -p $$new/tests/xcheck \
	  && cp -r rtl model tb constraints $$new/ && cp tests/xcheck/*.sv $$new/tests/xcheck/ || exit 1; \
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $$new < $$patch || { echo "$$patch does not apply"; rm -rf $$new; exit 1; }; \
	done; \
	python3 scripts/eco_design.py --design design.json --copy $(ECO_SRC) --out $$new/design.json \
	  && rsync -rc --delete --exclude inputs.md5 $$new/ $(ECO_SRC)/ && touch $@; status=$$?; \
	rm -rf $$new; exit $$status

# Release 1.2's layout and hand-off read every mode's constraints from the copy
ECO_FLOW_SDC := $(ECO_SRC)/constraints/func.sdc

# Own checks on release 1.2's layout and the patched sources
ECO_FLOW_DIR ?= $(ECO_DIR)/flow
ECO_SIGNOFF_CONFIG ?= signoff/$(TOP)_1_2.toml
ECO_SIGNOFF_DIR ?= build/signoff/$(TOP)_1_2
ECO_CHECKS_DIR ?= $(ECO_DIR)/checks
ECO_CHAIN_LENGTHS ?= $(ECO_FLOW_DIR)/stitch/chain_lengths.hex
ECO_CHAINS_ORDER ?= $(ECO_FLOW_DIR)/cts/chains.order

# ctl compares the built view with release 1.2's committed one
ECO_CTL_VIEW ?= views/1.2/$(TOP).ctl

# The starting utilization is read from release 1.2's floorplan
ECO_START_DEF ?= $(ECO_FLOW_DIR)/floorplan/$(TOP).def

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

# Layout, sign-off reports, sources and benches of release 1.2, and a folder of its own for every check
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
# layout stages in release 1.2's folder. Make takes both as up to date here (-o), so that
# the checks never start a layout run.
.PHONY: eco-own-checks
eco-own-checks: $(ECO_DESIGN) $(ECO_BENCH_LIST) $(ECO_FILL_RATE_DESIGN)
	@test -n "$(ECO_RTL_FILES)" || { echo "eco-own-checks: no RTL in $(ECO_SRC)/rtl"; exit 1; }
	$(MAKE) -k $(OWN_CHECKS) $(OWN_REJECTS) $(ECO_OWN_CHECK_SETTINGS) \
	  -o $(ECO_FLOW_DIR)/final/$(TOP).v -o $(ECO_CHAIN_LENGTHS)

# Synthesis of the patched copy with the base's synthesis script
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

# Release 1.2's layout: the base's flow from synthesis to GDS, run on the patched copy and its
# constraints in a folder of its own, with release 1.2's own tree stage (stronger clock gates,
# larger leaf clusters) and ECO round (hold repaired to 12 ps). The port-register step of
# flow/eco_ports.tcl is not part of it.
ECO_LAYOUT_SETTINGS = FLOW_DIR=$(ECO_FLOW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
  FLOW_SDC=$(ECO_FLOW_SDC) SYNTH_SDC=$(ECO_FLOW_SDC) \
  FLOW_CTS_SCRIPT=flow/cts_1_2.tcl FLOW_CTS_SOURCES="flow/cts.tcl flow/cts_1_2.tcl" \
  FLOW_ECO_SCRIPT=flow/eco_1_2.tcl FLOW_ECO_SOURCES=flow/eco_1_2.tcl

.PHONY: eco-synth final-1.2 picture-1.2
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth $(ECO_LAYOUT_SETTINGS)

final-1.2: $(ECO_DESIGN)
	$(MAKE) --no-print-directory final $(ECO_LAYOUT_SETTINGS)

picture-1.2:
	$(MAKE) --no-print-directory picture $(ECO_LAYOUT_SETTINGS)

# What CI runs on release 1.2: the flow through global placement with the floorplan check, the
# equivalence of the placed netlist with the patched RTL, and the early sign-off
.PHONY: place-1.2 equivalence-1.2 signoff-early-1.2
place-1.2: $(ECO_DESIGN)
	$(MAKE) --no-print-directory place check-floorplan $(ECO_LAYOUT_SETTINGS)

equivalence-1.2: $(ECO_DESIGN)
	$(MAKE) --no-print-directory equivalence $(ECO_LAYOUT_SETTINGS) EQ_NETLIST=$(ECO_FLOW_DIR)/place/$(TOP).v \
	  EQ_DIR=$(ECO_DIR)/eqcheck

signoff-early-1.2: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(JOBS) --early $(ECO_FLOW_DIR)/place/$(TOP).def --out build/signoff/early-1.2

# Deliberate faults that the release 1.2 bench must reject. Each tests/cases/eco_*.patch starts
# with the run that shows the fault ("run:") and the failures that run must print ("expect:"),
# and is applied on a copy of the patched sources. The eco_unmended_* faults take one of the
# mends out again. A run must reach its end or the bench's own watchdog, which a fault that
# stops traffic can reach first.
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
	  grep -q -e '^FIGURE cycles' -e '^BENCH FAIL: .*watchdog: the run did not finish' $$copy/bench.log \
	    || { echo "$$name: the run did not finish"; tail -n 5 $$copy/bench.log; exit 1; }; \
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

# Hand-off of release 1.2's layout: make handoff's targets on its database, netlist and chains,
# checked against the patched copy and its synthesis, into a folder of its own. Release 1.2's
# abstract, models and CTL view are committed in views/1.2.
ECO_VIEWS_DIR ?= views/1.2
ECO_HANDOFF_ACCURACY_SOURCE ?= make eco-handoff's model comparisons on release 1.2's layout

# The chain lengths and the synthesized netlist have rules that would run layout or
# synthesis stages here, so the recursive runs take both as up to date. The equivalence check
# runs on the hand-off's thread count.
ECO_HANDOFF_SETTINGS = FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) FLOW_SDC=$(ECO_FLOW_SDC) SYNTH_SDC=$(ECO_FLOW_SDC) \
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

# Committed copies of the abstract, the models and the CTL view, written afresh from release 1.2's layout
eco-handoff-publish:
	$(MAKE) handoff-publish ctl-view $(ECO_HANDOFF_SETTINGS) HANDOFF_PUBLISH_DIR=$(ECO_VIEWS_DIR)
	cp $(ECO_HANDOFF_DIR)/wrapper_sim/$(TOP).ctl $(ECO_VIEWS_DIR)/
