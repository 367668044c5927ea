# Team tools: synthesis (gatesyn), place and route (laypnr), simulation (poppy), equivalence (eqcheck)

GATESYN ?= gatesyn
PNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
STA ?= sta

# The commands that the recipes need, and their versions
.PHONY: tools-check
tools-check:
	@for command in $(GATESYN) $(PNR) $(POPPY) $(EQCHECK) $(STA) tclsh python3 md5sum; do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done
	@$(GATESYN) --version
	@$(PNR) -version
	@$(POPPY) --version
	@$(EQCHECK) --version
	@echo "OpenSTA $$($(STA) -version)"

# Slow-corner cells of the three thresholds and the macros' typical views
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_GROUPS := INVBUF SIMPLE AO OA SEQ
SLOW_CELL_LIBS ?= $(foreach vt,RVT LVT SLVT,$(foreach group,$(CELL_GROUPS),\
  $(firstword $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))
MACRO_LIBS ?= $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x128.lib fakeram7_64x28.lib fakeregfile_64x64.lib)

TOP ?= maritsa_vaf
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
N_MSHR ?=

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_THREADS ?= 8
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_RTL="$(RTL_FILES)" N_MSHR="$(N_MSHR)" \
  SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)"

.PHONY: synth synth-units FORCE
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/slvt_share.txt $(SYNTH_DIR)/path_groups.txt

# Synthesis is redone when the content of its inputs changes. The sums are taken before the
# run, so an RTL file that changes while synthesis reads it causes another run next time.
$(SYNTH_DIR)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(RTL_FILES) tools/synth.tcl $(wildcard $(dir $(SYNTH_SDC))*); echo "N_MSHR=$(N_MSHR)"; } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	rm -rf $(SYNTH_DIR)/stages
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_ENV) SYNTH_DIR=$(SYNTH_DIR) $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E '^(Note|Warning): \[(FLOW-04[0-2]|PROOF-001|SDC-00[2-9])\]' $(SYNTH_DIR)/synth.log || true

# The share fails the step only where it cannot be counted, since the limit holds for the final netlist.
$(SYNTH_DIR)/slvt_share.txt: $(SYNTH_NETLIST) scripts/slvt_share.py
	@python3 scripts/slvt_share.py $< > $@.new; test $$? -le 1
	@mv $@.new $@
	@cat $@

$(SYNTH_DIR)/path_groups.txt: $(SYNTH_NETLIST) scripts/path_groups.tcl
	@echo "worst setup paths by unit in func mode, log in $(SYNTH_DIR)/path_groups.log"
	@PATH_NETLIST=$< PATH_SDC=$(SYNTH_SDC) PATH_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" PATH_REPORT=$@.new \
	  $(STA) -no_splash -exit scripts/path_groups.tcl > $(SYNTH_DIR)/path_groups.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/path_groups.log; exit 1; }
	@mv $@.new $@
	@head -n 12 $@

# Cell counts by unit, from a second run that keeps the unit borders for counting only
synth-units:
	mkdir -p $(SYNTH_DIR)/units
	@echo "synthesis by unit, log in $(SYNTH_DIR)/units/synth.log"
	@$(SYNTH_ENV) SYNTH_DIR=$(SYNTH_DIR)/units SYNTH_UNITS=1 $(GATESYN) tools/synth.tcl \
	  > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/units/synth.log; exit 1; }
	python3 tools/unit_counts.py $(SYNTH_DIR)/units/cells_by_unit.txt | tee $(SYNTH_DIR)/units/summary.txt

# Equivalence of a netlist with the RTL, by default the placed one
EQ_NETLIST ?= build/flow/place/$(TOP).v
EQ_DIR ?= build/eqcheck
EQ_BUDGET_S ?= 3600

.PHONY: eqcheck equivalence
equivalence: eqcheck
eqcheck: $(SYNTH_NETLIST)
	@echo "equivalence of $(EQ_NETLIST) with the RTL, log in $(EQ_DIR)/eqcheck.log"
	@tclsh tools/eqcheck/prove.tcl -gatesyn $(GATESYN) -eqcheck $(EQCHECK) \
	  -top $(TOP) -netlist $(EQ_NETLIST) -dir $(EQ_DIR) -stages $(SYNTH_DIR)/stages \
	  -parameter "$(N_MSHR)" -budget $(EQ_BUDGET_S) -threads $(SYNTH_THREADS) \
	  -libs "$(SLOW_CELL_LIBS) $(MACRO_LIBS)" -rtl "$(RTL_FILES)"

# Simulator: $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
SIM_THREADS ?= 2
simulate = $(POPPY) sim --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) $(4)
