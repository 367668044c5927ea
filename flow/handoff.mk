# Hand-off views of the final maritsa_vaf and their read-back (needs tools/tools.mk and the layout fragments first)

HANDOFF_DIR := build/handoff
HANDOFF_THREADS := 3
HANDOFF_DB ?= $(ECO_DB)
HANDOFF_FINAL_NETLIST ?= $(FINAL_DIR)/$(TOP).v
HANDOFF_FINAL_GDS ?= $(FINAL_GDS)
HANDOFF_MODES := func shift capture mbist tap
HANDOFF_CORNERS := ss ff

# Files that the recursive runs take as up to date (make -o), for a layout whose stages
# have rules of their own
HANDOFF_OLD_FILES ?=
HANDOFF_OLD = $(foreach file,$(HANDOFF_OLD_FILES), -o $(file))

HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_LAYOUT_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_power.v \
  $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_SPEF) $(HANDOFF_SDC) \
  $(HANDOFF_DIR)/check/func_model.sdc $(HANDOFF_DIR)/check/layout_pins.txt

.PHONY: handoff-views handoff-accuracy handoff-readback handoff-equivalence handoff-publish \
  handoff-abstract-readback handoff-netlist-readback handoff-sdc-readback handoff-compare handoff-compare-ff \
  handoff-rejects handoff-compare-rejects handoff-compare-ff-rejects handoff-abstract-rejects handoff-netlist-rejects handoff-sdc-rejects

handoff-views: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_MODELS)
	@ls -l $^

# Netlists, abstract, parasitics and the SDC of every mode, in one session
# The final layout is checked for, never made a prerequisite, so that no target
# here starts a layout stage.
$(HANDOFF_DIR)/inputs.md5: FORCE
	@for file in $(HANDOFF_DB) $(HANDOFF_FINAL_NETLIST) $(HANDOFF_FINAL_GDS); do \
	  test -s $$file || { echo "handoff: $$file is missing, run make final first"; exit 1; }; \
	done
	$(call input_stamp,$(HANDOFF_DB) $(HANDOFF_FINAL_NETLIST) $(HANDOFF_FINAL_GDS) $(wildcard $(dir $(FLOW_SDC))*) \
	  flow/settings.tcl flow/backend.tcl flow/handoff.tcl)

$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_DIR)/inputs.md5
	@echo "hand-off views of $(HANDOFF_DB), log in $(HANDOFF_DIR)/handoff.log"
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_RESULTS=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_SDC=$(FLOW_SDC) \
	  $(FLOW_PNR) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl > $(HANDOFF_DIR)/handoff.log 2>&1 \
	  || { tail -n 40 $(HANDOFF_DIR)/handoff.log; rm -f $(HANDOFF_DIR)/$(TOP).lef; exit 1; }
	@cmp -s $(HANDOFF_DIR)/check/$(TOP).v $(HANDOFF_FINAL_NETLIST) \
	  || { echo "handoff: $(HANDOFF_DB) does not hold the netlist of $(HANDOFF_FINAL_NETLIST)"; rm -f $(HANDOFF_DIR)/$(TOP).lef; exit 1; }
	cp $(HANDOFF_FINAL_NETLIST) $(HANDOFF_DIR)/$(TOP).v
	cp $(HANDOFF_FINAL_GDS) $(HANDOFF_DIR)/$(TOP).gds

# Timing models, one corner a session
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/check/func_model.sdc \
    flow/handoff_model.tcl flow/settings.tcl flow/backend.tcl
	@echo "timing model at $*, log in $(HANDOFF_DIR)/model_$*.log"
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_RESULTS=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$* \
	  $(FLOW_PNR) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff_model.tcl > $(HANDOFF_DIR)/model_$*.log 2>&1 \
	  || { tail -n 40 $(HANDOFF_DIR)/model_$*.log; rm -f $@; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/model_$*.log

# Committed copies of the abstract and the models, which sign-off compares with a new build
HANDOFF_PUBLISH_DIR ?= views

handoff-publish: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODELS)
	@mkdir -p $(HANDOFF_PUBLISH_DIR)
	cp $^ $(HANDOFF_PUBLISH_DIR)/

# Read-back of every view by the tool that the chip team uses on it
handoff-readback: handoff-abstract-readback handoff-netlist-readback handoff-sdc-readback handoff-compare handoff-compare-ff

# Abstract and models in the router and its timer
HANDOFF_READBACK_DIR := $(HANDOFF_DIR)/readback

# $(call handoff_abstract,LEF,LOG)
define handoff_abstract
@mkdir -p $(HANDOFF_READBACK_DIR)
HANDOFF_LEF=$(1) HANDOFF_PINS=$(HANDOFF_DIR)/check/layout_pins.txt HANDOFF_MODELS="$(HANDOFF_MODELS)" \
  HANDOFF_RESULTS=$(HANDOFF_READBACK_DIR) \
  $(FLOW_PNR) -no_init -exit -threads 1 flow/handoff_readback.tcl > $(2) 2>&1; echo $$? > $(2).status
endef

handoff-abstract-readback: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODELS) $(HANDOFF_DIR)/check/layout_pins.txt
	$(call handoff_abstract,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_READBACK_DIR)/abstract.log)
	@sed -n '/^readback: outline/,$$p' $(HANDOFF_READBACK_DIR)/abstract.log | grep -v -E '^(read |\[)'
	@test "$$(cat $(HANDOFF_READBACK_DIR)/abstract.log.status)" = 0 \
	  && grep -qx 'readback: PASS' $(HANDOFF_READBACK_DIR)/abstract.log \
	  || { tail -n 20 $(HANDOFF_READBACK_DIR)/abstract.log; exit 1; }

# The check must reject an abstract with a moved pin, a power pin off its strap layer and a missing obstruction
handoff-abstract-rejects: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODELS) $(HANDOFF_DIR)/check/layout_pins.txt
	@mkdir -p $(HANDOFF_READBACK_DIR)
	sed -E -f tests/cases/abstract_faults.sed $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_READBACK_DIR)/broken.lef
	$(call handoff_abstract,$(HANDOFF_READBACK_DIR)/broken.lef,$(HANDOFF_READBACK_DIR)/broken.log)
	@status=$$(cat $(HANDOFF_READBACK_DIR)/broken.log.status); grep -E '^FAIL' $(HANDOFF_READBACK_DIR)/broken.log; \
	if [ "$$status" = 0 ]; then echo "handoff_readback.tcl passed the broken abstract"; exit 1; fi; \
	for reason in "req_valid: no M5 shape at" "VDD: no M9 shape at" "no obstruction over the block on M3"; do \
	  grep -qF "FAIL: $$reason" $(HANDOFF_READBACK_DIR)/broken.log || { echo "no failure for: $$reason"; exit 1; }; \
	done; \
	echo "handoff_readback.tcl rejects the broken abstract for every planted fault"

# Netlist elaborated by the simulator with the kit's cell models and the macro models,
# and the netlist with supply pins linked by the router
HANDOFF_SIM_DIR := $(HANDOFF_READBACK_DIR)/netlist

# $(call handoff_netlist,NETLIST,LOG)
define handoff_netlist
@mkdir -p $(HANDOFF_SIM_DIR)
@printf '%s\n' '-f $(FINAL_SIM_CELLS)/models.txt' $(sort $(wildcard macros/*.sv)) $(1) > $(basename $(2)).f
@$(call simulate,$(basename $(2)).f,$(TOP),1,) > $(2) 2>&1; echo $$? > $(2).status
endef

# $(call handoff_power,NETLIST,LOG)
define handoff_power
@mkdir -p $(HANDOFF_SIM_DIR)
@HANDOFF_POWER_NETLIST=$(1) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
  $(FLOW_PNR) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff_power_readback.tcl > $(2) 2>&1; echo $$? > $(2).status
@grep -E '^(readback|FAIL)' $(2)
endef

handoff-netlist-readback: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_power.v $(FINAL_SIM_CELLS)/models.txt
	$(call handoff_netlist,$(HANDOFF_DIR)/$(TOP).v,$(HANDOFF_SIM_DIR)/netlist.log)
	@test "$$(cat $(HANDOFF_SIM_DIR)/netlist.log.status)" = 0 \
	  || { tail -n 20 $(HANDOFF_SIM_DIR)/netlist.log; echo "handoff: the simulator did not elaborate $(HANDOFF_DIR)/$(TOP).v"; exit 1; }
	@echo "handoff: $(HANDOFF_DIR)/$(TOP).v elaborates with the cell and macro models"
	$(call handoff_power,$(HANDOFF_DIR)/$(TOP)_power.v,$(HANDOFF_SIM_DIR)/power.log)
	@test "$$(cat $(HANDOFF_SIM_DIR)/power.log.status)" = 0 && grep -qx 'readback: PASS' $(HANDOFF_SIM_DIR)/power.log

# The elaboration must fail on a netlist that names a cell without a model, and
# the link on a netlist with a cell's ground on VDD
handoff-netlist-rejects: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_power.v $(FINAL_SIM_CELLS)/models.txt
	@mkdir -p $(HANDOFF_SIM_DIR)
	sed -E -f tests/cases/netlist_unknown_cell.sed $(HANDOFF_DIR)/$(TOP).v > $(HANDOFF_SIM_DIR)/broken.v
	@test "$$(diff $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SIM_DIR)/broken.v | grep -c '^>')" -eq 1 \
	  || { echo "handoff-netlist-rejects: the planted cell was not found once"; exit 1; }
	$(call handoff_netlist,$(HANDOFF_SIM_DIR)/broken.v,$(HANDOFF_SIM_DIR)/broken.log)
	@if [ "$$(cat $(HANDOFF_SIM_DIR)/broken.log.status)" = 0 ]; then echo "the simulator elaborated a netlist with an unknown cell"; exit 1; fi
	@grep -q 'SDFHx9_ASAP7_75t_R' $(HANDOFF_SIM_DIR)/broken.log \
	  || { tail -n 10 $(HANDOFF_SIM_DIR)/broken.log; echo "the elaboration failed, but not on the planted cell"; exit 1; }
	@echo "handoff-netlist-rejects: the netlist with an unknown cell does not elaborate"
	sed -E -f tests/cases/power_netlist_faults.sed $(HANDOFF_DIR)/$(TOP)_power.v > $(HANDOFF_SIM_DIR)/broken_power.v
	$(call handoff_power,$(HANDOFF_SIM_DIR)/broken_power.v,$(HANDOFF_SIM_DIR)/broken_power.log)
	@if [ "$$(cat $(HANDOFF_SIM_DIR)/broken_power.log.status)" = 0 ]; then echo "the router linked a cell with its ground on VDD"; exit 1; fi
	@grep -q '^FAIL: .*/VSS is not on VSS' $(HANDOFF_SIM_DIR)/broken_power.log \
	  || { echo "the link failed, but not on the planted ground"; exit 1; }
	@echo "handoff-netlist-rejects: the netlist with a cell's ground on VDD is refused"

# SPEF and SDC of every mode in the timer on the final netlist, one mode and corner a session
# as a chip's timer reads them. Every message after the first hand-off file counts against it.
HANDOFF_STA_DIR := $(HANDOFF_READBACK_DIR)/sta

# $(call handoff_sdc,CORNER,MODE,SDC,BASE) writes BASE.log, BASE.rpt and the exit status in BASE.status
define handoff_sdc
READBACK_CORNER=$(1) READBACK_MODE=$(2) READBACK_SDC=$(3) READBACK_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
  READBACK_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef READBACK_REPORT=$(4).rpt \
  $(STA) -no_splash -exit -threads $(HANDOFF_THREADS) scripts/sdc_readback.tcl > $(4).log 2>&1; echo $$? > $(4).status; \
grep "^readback: $(2) " $(4).log; \
{ sed -n '/^readback: reading/,$$p' $(4).log; cat $(4).rpt; } | grep -E '^(Warning|Error)' | sort | uniq -c | sort -rn | head -n 5
endef

# $(call handoff_sdc_clean,BASE) fails unless the session ended well, timed its mode and
# printed nothing, in its log or its report
define handoff_sdc_clean
test "$$(cat $(1).status)" = 0 && grep -q '^readback: [a-z]* *[a-z]* *setup' $(1).log \
  && ! { sed -n '/^readback: reading/,$$p' $(1).log; cat $(1).rpt; } | grep -q -E '^(Warning|Error)'
endef

handoff-sdc-readback: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF) $(HANDOFF_SDC)
	@mkdir -p $(HANDOFF_STA_DIR)
	@failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    base=$(HANDOFF_STA_DIR)/$${mode}_$$corner; \
	    $(call handoff_sdc,$$corner,$$mode,$(HANDOFF_DIR)/sdc/$$mode.sdc,$$base); \
	    $(call handoff_sdc_clean,$$base) || failed="$$failed $${mode}_$$corner"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: the timer did not read the files cleanly in$$failed"; exit 1; fi; \
	echo "handoff: the timer read every mode's SDC with each corner's SPEF cleanly"

# The read-back must fail on an SDC that names a pin the netlist lacks
handoff-sdc-rejects: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF) $(HANDOFF_SDC)
	@mkdir -p $(HANDOFF_STA_DIR)/broken
	cat $(HANDOFF_DIR)/sdc/tap.sdc tests/cases/sdc_unknown_pin.sdc > $(HANDOFF_STA_DIR)/broken/tap.sdc
	@$(call handoff_sdc,ss,tap,$(HANDOFF_STA_DIR)/broken/tap.sdc,$(HANDOFF_STA_DIR)/broken/tap_ss); \
	if $(call handoff_sdc_clean,$(HANDOFF_STA_DIR)/broken/tap_ss); then \
	  echo "the read-back passed an SDC with an unknown pin"; exit 1; fi; \
	grep -q "^Warning.*'u_no_such_cell/D' not found" $(HANDOFF_STA_DIR)/broken/tap_ss.log \
	  || { echo "the read-back failed, but not on the unknown pin"; exit 1; }; \
	echo "handoff-sdc-rejects: the SDC with an unknown pin is refused"

# Liberty models against the flat layout, each corner in sessions of its own
# Bounds on a model's error at any port figure, whose reasons are given in the
# integration notes
HANDOFF_COMPARE_DIR := $(HANDOFF_DIR)/compare
HANDOFF_OPTIMISTIC_PS_ss := 3
HANDOFF_PESSIMISTIC_PS_ss := 50
HANDOFF_OPTIMISTIC_PS_ff := 3
HANDOFF_PESSIMISTIC_PS_ff := 30
HANDOFF_COMPARE_SKIP := rst_n presetn trst_n test_mode scan_en

# $(call port_timing,CORNER,REPORT,MODEL)
define port_timing
@mkdir -p $(dir $(2))
@PORT_TIMING_CORNER=$(1) PORT_TIMING_DIR=$(basename $(2)) PORT_TIMING_REPORT=$(2) PORT_TIMING_SDC=$(HANDOFF_DIR)/sdc/func.sdc \
  PORT_TIMING_SKIP="$(HANDOFF_COMPARE_SKIP)" PORT_TIMING_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
  PORT_TIMING_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef PORT_TIMING_MODEL=$(3) \
  $(STA) -no_splash -exit -threads $(HANDOFF_THREADS) scripts/port_timing.tcl > $(basename $(2)).log 2>&1 \
  || { tail -n 20 $(basename $(2)).log; rm -f $(2); exit 1; }
endef

# $(call compare_views,CORNER,MODEL_TABLE,BASE) writes BASE.txt and every figure in BASE_figures.tsv
define compare_views
python3 scripts/compare_views.py --flat $(HANDOFF_COMPARE_DIR)/$(1)/flat.tsv --model $(2) \
  --optimistic-ps $(HANDOFF_OPTIMISTIC_PS_$(1)) --pessimistic-ps $(HANDOFF_PESSIMISTIC_PS_$(1)) \
  --rows $(3)_figures.tsv > $(3).txt
endef

$(HANDOFF_COMPARE_DIR)/%/flat.tsv: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/sdc/func.sdc \
    scripts/port_timing.tcl
	@echo "flat timing at the ports at $*, log in $(basename $@).log"
	$(call port_timing,$*,$@,)

$(HANDOFF_COMPARE_DIR)/%/model.tsv: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/sdc/func.sdc scripts/port_timing.tcl
	$(call port_timing,$*,$@,$<)

handoff-compare: $(HANDOFF_COMPARE_DIR)/ss/flat.tsv $(HANDOFF_COMPARE_DIR)/ss/model.tsv
	@$(call compare_views,ss,$(HANDOFF_COMPARE_DIR)/ss/model.tsv,$(HANDOFF_COMPARE_DIR)/ss/compare); \
	status=$$?; cat $(HANDOFF_COMPARE_DIR)/ss/compare.txt; exit $$status

handoff-compare-ff: $(HANDOFF_COMPARE_DIR)/ff/flat.tsv $(HANDOFF_COMPARE_DIR)/ff/model.tsv
	@$(call compare_views,ff,$(HANDOFF_COMPARE_DIR)/ff/model.tsv,$(HANDOFF_COMPARE_DIR)/ff/compare); \
	status=$$?; cat $(HANDOFF_COMPARE_DIR)/ff/compare.txt; exit $$status

# The port-by-port accuracy tables of views/accuracy.rst, from both comparisons
HANDOFF_ACCURACY_SOURCE ?= make handoff-compare and make handoff-compare-ff on the final layout
HANDOFF_ACCURACY_OUT ?= views/accuracy.rst
HANDOFF_ACCURACY_TARGET ?=
handoff-accuracy: handoff-compare handoff-compare-ff
	python3 scripts/views_accuracy.py --corner SS $(HANDOFF_COMPARE_DIR)/ss/compare_figures.tsv \
	  --corner FF $(HANDOFF_COMPARE_DIR)/ff/compare_figures.tsv --source "$(HANDOFF_ACCURACY_SOURCE)" \
	  --out $(HANDOFF_ACCURACY_OUT)$(if $(HANDOFF_ACCURACY_TARGET), --target "$(HANDOFF_ACCURACY_TARGET)")

# Each comparison must fail on a copy of its model whose tables were shifted at a
# few ports, and on those ports alone
$(HANDOFF_COMPARE_DIR)/%/perturbed.lib: $(HANDOFF_DIR)/$(TOP)_%.lib tests/cases/model_perturbation_%.txt \
    scripts/perturb_liberty.py
	python3 scripts/perturb_liberty.py --liberty $< --changes tests/cases/model_perturbation_$*.txt --out $@

# $(call compare_rejects,CORNER)
define compare_rejects
$(call port_timing,$(1),$(HANDOFF_COMPARE_DIR)/$(1)/perturbed.tsv,$(HANDOFF_COMPARE_DIR)/$(1)/perturbed.lib)
@$(call compare_views,$(1),$(HANDOFF_COMPARE_DIR)/$(1)/perturbed.tsv,$(HANDOFF_COMPARE_DIR)/$(1)/perturbed); \
status=$$?; grep -E '^(FAIL|compare_views)' $(HANDOFF_COMPARE_DIR)/$(1)/perturbed.txt; \
if [ $$status -ne 1 ]; then echo "compare_views.py gave $$status on the perturbed $(1) model, not 1"; exit 1; fi; \
planted=$$(grep -v -E '^\s*(#|$$)' tests/cases/model_perturbation_$(1).txt | awk '{print $$1}' | sort -u); \
failed=$$(sed -n -E 's/^FAIL: (\S+) .*/\1/p' $(HANDOFF_COMPARE_DIR)/$(1)/perturbed.txt | sort -u); \
if [ -z "$$planted" -o "$$planted" != "$$failed" ]; then \
  echo "compare_views.py failed the ports"; echo "$$failed"; echo "where the $(1) model was changed at"; echo "$$planted"; exit 1; fi; \
echo "compare_views.py rejects the perturbed $(1) model at every changed port and no other"
endef

handoff-compare-rejects: $(HANDOFF_COMPARE_DIR)/ss/flat.tsv $(HANDOFF_COMPARE_DIR)/ss/perturbed.lib
	$(call compare_rejects,ss)

handoff-compare-ff-rejects: $(HANDOFF_COMPARE_DIR)/ff/flat.tsv $(HANDOFF_COMPARE_DIR)/ff/perturbed.lib
	$(call compare_rejects,ff)

handoff-rejects: handoff-compare-rejects handoff-compare-ff-rejects handoff-abstract-rejects handoff-netlist-rejects handoff-sdc-rejects

# Equivalence of the hand-off netlist with the RTL
# Where the RTL has moved on since the layout was built, give RTL_FILES the
# sources of the layout and SYNTH_DIR a folder of its own.
handoff-equivalence: $(HANDOFF_DIR)/$(TOP).v
	$(MAKE) --no-print-directory$(HANDOFF_OLD) equivalence EQ_NETLIST=$(HANDOFF_DIR)/$(TOP).v EQ_DIR=$(HANDOFF_DIR)/equivalence

# Under make signoff-base the views are built once the final layout stands, so that the sign-off
# run compares the committed copies in views/ with them. make signoff and make release do the
# same with the ECO's layout and views/1.2.
ifneq ($(filter signoff-base,$(MAKECMDGOALS)),)
signoff-base: handoff-views
$(HANDOFF_DIR)/inputs.md5: final
endif
