# Scan load, capture and unload patterns on the final netlist, expected from the RTL
# (needs tools/tools.mk and the flow fragments first)

SCAN_PATTERNS_DIR := build/scan_patterns
SCAN_PATTERNS_NETLIST ?= $(FINAL_DIR)/$(TOP).v
SCAN_PATTERNS_ORDER ?= $(CHAINS_ORDER)
SCAN_PATTERNS_SEED ?= 1
SCAN_PATTERNS_CAPTURES ?= clk clk clk+reset clk pclk
SCAN_PATTERNS_TIME_LIMIT ?= 1800
SCAN_PATTERNS_SCRIPT := python3 tests/scan_patterns/patterns.py
SCAN_PATTERNS_CELLS := $(SCAN_PATTERNS_DIR)/cells
SCAN_PATTERNS_MAP := $(SCAN_PATTERNS_DIR)/map
SCAN_PATTERNS_DATA := $(SCAN_PATTERNS_DIR)/patterns
SCAN_PATTERNS_COUNT := $(words $(SCAN_PATTERNS_CAPTURES))

# Shift at 100 MHz as the interface description gives, capture at the periods of the
# capture mode's constraints
SCAN_SHIFT_PS := 10000
SCAN_CAPTURE_PS := $(shell sed -n 's/^set clk_period \([0-9]*\)$$/\1/p' constraints/capture.sdc)
SCAN_APB_CAPTURE_PS := $(shell sed -n 's/^set pclk_period \([0-9]*\)$$/\1/p' constraints/capture.sdc)
SCAN_PATTERNS_TIMING = +shift_ps=$(SCAN_SHIFT_PS) +capture_ps=$(SCAN_CAPTURE_PS) +apb_capture_ps=$(SCAN_APB_CAPTURE_PS)

.PHONY: scan-patterns scan-patterns-rejects scan-patterns-expect

scan-patterns scan-patterns-rejects scan-patterns-expect: SIM_THREADS = 2

# Cell models, renamed for LVT and SLVT as in the other netlist simulations
$(SCAN_PATTERNS_CELLS)/models.txt: $(CELL_MODELS) tests/scan_patterns/scan_patterns.mk
	@test -n "$(CELL_MODELS)" || { echo "scan_patterns: no cell models in $(ASAP7_DIR)/verilog/stdcell"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for model in $(CELL_MODELS); do \
	  cp $$model $(@D)/; \
	  for vt in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "s/\baltos_/altos_$${vt}_/g" \
	      -e "s/_udp_def_altos_/_udp_def_altos_$${vt}_/g" $$model \
	      > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@ls $(abspath $(@D))/*.v > $@

# Timed run: $(call scan_patterns_run,LOG,LIST,TOP,PLUSARGS) leaves status and seconds in the shell
define scan_patterns_run
start=$$(date +%s); \
timeout -k 30 $(SCAN_PATTERNS_TIME_LIMIT) $(call simulate,$(2),$(3),1,$(4)) > $(1) 2>&1; \
status=$$?; seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "scan_patterns: stopped after $(SCAN_PATTERNS_TIME_LIMIT) s" >> $(1); fi
endef

# File list: $(call scan_patterns_list,LIST,NETLIST_OR_RTL,INCLUDES,BENCH)
define scan_patterns_list
@printf '%s\n' '-f $(abspath $(SCAN_PATTERNS_CELLS)/models.txt)' '+incdir+$(abspath tests/scan_patterns)' \
  '+incdir+$(abspath $(3))' $(abspath $(sort $(wildcard macros/*.sv)) $(2) $(4)) > $(1)
endef

# Chain map, random patterns and their expected unload from the RTL
# The netlist and the chain order are checked here and are never prerequisites, because
# their rules in the layout fragment would start a layout run.
scan-patterns-expect: $(SCAN_PATTERNS_CELLS)/models.txt
	@for file in $(SCAN_PATTERNS_NETLIST) $(SCAN_PATTERNS_ORDER); do \
	  test -s $$file || { echo "scan_patterns: $$file is missing"; exit 1; }; \
	done
	@test -n "$(SCAN_CAPTURE_PS)" -a -n "$(SCAN_APB_CAPTURE_PS)" \
	  || { echo "scan_patterns: no clk_period or pclk_period in constraints/capture.sdc"; exit 1; }
	$(SCAN_PATTERNS_SCRIPT) map --order $(SCAN_PATTERNS_ORDER) --netlist $(SCAN_PATTERNS_NETLIST) \
	  --exceptions tests/scan_patterns/exceptions.txt --macros macros --out $(SCAN_PATTERNS_MAP)
	$(SCAN_PATTERNS_SCRIPT) draw --map $(SCAN_PATTERNS_MAP) --seed $(SCAN_PATTERNS_SEED) \
	  --captures $(SCAN_PATTERNS_CAPTURES) --out $(SCAN_PATTERNS_DATA)
	$(call scan_patterns_list,$(SCAN_PATTERNS_DIR)/rtl.f,$(RTL_FILES),$(SCAN_PATTERNS_MAP),tests/scan_patterns/vaf_capture_rtl_tb.sv)
	@echo "RTL captures, log in $(SCAN_PATTERNS_DIR)/rtl.log"
	@$(call scan_patterns_run,$(SCAN_PATTERNS_DIR)/rtl.log,$(SCAN_PATTERNS_DIR)/rtl.f,vaf_capture_rtl_tb,\
	  +patterns=$(SCAN_PATTERNS_COUNT) +folder=$(abspath $(SCAN_PATTERNS_DATA)) $(SCAN_PATTERNS_TIMING)); \
	if [ $$status -ne 0 ] || ! grep -q '^scan_patterns: $(SCAN_PATTERNS_COUNT) patterns done$$' $(SCAN_PATTERNS_DIR)/rtl.log; then \
	  grep -iw -m 20 -e error -e fatal $(SCAN_PATTERNS_DIR)/rtl.log; \
	  echo "scan_patterns: the RTL captures failed (exit $$status after $$seconds s)"; exit 1; \
	fi; \
	echo "scan_patterns: RTL captures in $$seconds s"
	$(SCAN_PATTERNS_SCRIPT) expect --map $(SCAN_PATTERNS_MAP) --patterns $(SCAN_PATTERNS_DATA)

# Patterns on the netlist
scan-patterns: scan-patterns-expect
	$(call scan_patterns_list,$(SCAN_PATTERNS_DIR)/gate.f,$(SCAN_PATTERNS_NETLIST),$(SCAN_PATTERNS_MAP),tests/scan_patterns/vaf_capture_tb.sv)
	@echo "scan patterns on $(SCAN_PATTERNS_NETLIST), log in $(SCAN_PATTERNS_DIR)/gate.log"
	@$(call scan_patterns_run,$(SCAN_PATTERNS_DIR)/gate.log,$(SCAN_PATTERNS_DIR)/gate.f,vaf_capture_tb,\
	  +patterns=$(SCAN_PATTERNS_COUNT) +folder=$(abspath $(SCAN_PATTERNS_DATA)) \
	  +chain_lengths=$(abspath $(SCAN_PATTERNS_MAP))/chain_lengths.hex $(SCAN_PATTERNS_TIMING)); \
	grep '^scan_patterns: pattern [0-9]* chain' $(SCAN_PATTERNS_DIR)/gate.log | head -n 20; \
	$(SCAN_PATTERNS_SCRIPT) report --patterns $(SCAN_PATTERNS_DATA) --log $(SCAN_PATTERNS_DIR)/gate.log \
	  --count $(SCAN_PATTERNS_COUNT) | tee $(SCAN_PATTERNS_DIR)/report.txt; report=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] || [ $$report -ne 0 ]; then \
	  grep -iw -m 20 -e error -e fatal $(SCAN_PATTERNS_DIR)/gate.log; \
	  echo "scan-patterns: failed (exit $$status after $$seconds s)"; exit 1; \
	fi; \
	echo "scan-patterns: $(SCAN_PATTERNS_COUNT) patterns passed on $(SCAN_PATTERNS_NETLIST) in $$seconds s"

# The testbench must fail on one flipped expected bit and on a flop whose D input is tied
# to the opposite of its capture, each at that flop alone, and the RTL run must refuse a
# chain flop that names no RTL register
SCAN_REJECTS_DIR := $(SCAN_PATTERNS_DIR)/rejects
SCAN_RENAMED_FLOP := u_req_port.ready_cell
SCAN_SPARE_REGISTER := ready_spare
SCAN_SPARE_FLOP := u_req_port.$(SCAN_SPARE_REGISTER)

# $(call scan_rejects_gate,NAME,LIST,FOLDER) runs the patterns and checks that pattern 0 fails
# at the flop that NAME.txt names, and nowhere else
define scan_rejects_gate
@echo "$(1), log in $(SCAN_REJECTS_DIR)/$(1).log"
@$(call scan_patterns_run,$(SCAN_REJECTS_DIR)/$(1).log,$(2),vaf_capture_tb,\
  +patterns=$(SCAN_PATTERNS_COUNT) +folder=$(abspath $(3)) \
  +chain_lengths=$(abspath $(SCAN_PATTERNS_MAP))/chain_lengths.hex $(SCAN_PATTERNS_TIMING)); \
grep -E '^scan_patterns: (pattern 0|[0-9]+ passed)' $(SCAN_REJECTS_DIR)/$(1).log; \
if [ $$status -eq 0 ]; then echo "scan-patterns-rejects: $(1) passed"; exit 1; fi; \
place=$$(grep -o 'chain [0-9]* position [0-9]*' $(SCAN_REJECTS_DIR)/$(1).txt); \
test -n "$$place" \
  && grep -q "^scan_patterns: pattern 0 $$place: " $(SCAN_REJECTS_DIR)/$(1).log \
  && grep -q '^scan_patterns: pattern 0, [0-9]* bits compared, [0-9]* masked, 1 wrong$$' $(SCAN_REJECTS_DIR)/$(1).log \
  && ! grep '^scan_patterns: pattern [0-9]* chain' $(SCAN_REJECTS_DIR)/$(1).log | grep -v "^scan_patterns: pattern [0-9]* $$place: " \
  || { echo "scan-patterns-rejects: $(1) failed, but not at $$place alone (exit $$status)"; exit 1; }; \
echo "scan-patterns-rejects: $(1) rejected at $$place in $$seconds s"
endef

scan-patterns-rejects: scan-patterns-expect
	@rm -rf $(SCAN_REJECTS_DIR)
	@mkdir -p $(SCAN_REJECTS_DIR)/flipped
	cp $(SCAN_PATTERNS_DATA)/pattern_* $(SCAN_REJECTS_DIR)/flipped/
	$(SCAN_PATTERNS_SCRIPT) flip --map $(SCAN_PATTERNS_MAP) --shift $(SCAN_PATTERNS_DATA)/pattern_0.shift \
	  --chain 5 --position 100 --out $(SCAN_REJECTS_DIR)/flipped/pattern_0.shift | tee $(SCAN_REJECTS_DIR)/flipped.txt
	$(call scan_patterns_list,$(SCAN_REJECTS_DIR)/flipped.f,$(SCAN_PATTERNS_NETLIST),$(SCAN_PATTERNS_MAP),tests/scan_patterns/vaf_capture_tb.sv)
	$(call scan_rejects_gate,flipped,$(SCAN_REJECTS_DIR)/flipped.f,$(SCAN_REJECTS_DIR)/flipped)

	$(SCAN_PATTERNS_SCRIPT) tie --map $(SCAN_PATTERNS_MAP) --netlist $(SCAN_PATTERNS_NETLIST) \
	  --shift $(SCAN_PATTERNS_DATA)/pattern_0.shift --load $(SCAN_PATTERNS_DATA)/pattern_0.load \
	  --chain 9 --position 400 --out $(SCAN_REJECTS_DIR)/tied.v \
	  | tee $(SCAN_REJECTS_DIR)/tied.txt
	$(call scan_patterns_list,$(SCAN_REJECTS_DIR)/tied.f,$(SCAN_REJECTS_DIR)/tied.v,$(SCAN_PATTERNS_MAP),tests/scan_patterns/vaf_capture_tb.sv)
	$(call scan_rejects_gate,tied,$(SCAN_REJECTS_DIR)/tied.f,$(SCAN_PATTERNS_DATA))

	sed 's/ $(SCAN_RENAMED_FLOP)\$$/ $(SCAN_SPARE_FLOP)$$/' $(SCAN_PATTERNS_ORDER) > $(SCAN_REJECTS_DIR)/renamed.order
	sed 's/\\$(SCAN_RENAMED_FLOP)\$$/\\$(SCAN_SPARE_FLOP)$$/' $(SCAN_PATTERNS_NETLIST) > $(SCAN_REJECTS_DIR)/renamed.v
	@test "$$(grep -c '$(SCAN_SPARE_FLOP)\$$' $(SCAN_REJECTS_DIR)/renamed.order)" -eq 1 \
	  -a "$$(grep -c '$(SCAN_SPARE_FLOP)\$$' $(SCAN_REJECTS_DIR)/renamed.v)" -eq 1 \
	  || { echo "scan-patterns-rejects: $(SCAN_RENAMED_FLOP) was not renamed once in the order and the netlist"; exit 1; }
	$(SCAN_PATTERNS_SCRIPT) map --order $(SCAN_REJECTS_DIR)/renamed.order --netlist $(SCAN_REJECTS_DIR)/renamed.v \
	  --exceptions tests/scan_patterns/exceptions.txt --macros macros --out $(SCAN_REJECTS_DIR)/renamed
	$(call scan_patterns_list,$(SCAN_REJECTS_DIR)/renamed.f,$(RTL_FILES),$(SCAN_REJECTS_DIR)/renamed,tests/scan_patterns/vaf_capture_rtl_tb.sv)
	@echo "renamed chain flop, log in $(SCAN_REJECTS_DIR)/renamed.log"
	@$(call scan_patterns_run,$(SCAN_REJECTS_DIR)/renamed.log,$(SCAN_REJECTS_DIR)/renamed.f,vaf_capture_rtl_tb,\
	  +patterns=$(SCAN_PATTERNS_COUNT) +folder=$(abspath $(SCAN_REJECTS_DIR)/flipped) $(SCAN_PATTERNS_TIMING)); \
	if [ $$status -eq 0 ]; then echo "scan-patterns-rejects: the RTL run took a flop that names no register"; exit 1; fi; \
	grep -m 3 -w '$(SCAN_SPARE_REGISTER)' $(SCAN_REJECTS_DIR)/renamed.log \
	  || { echo "scan-patterns-rejects: the RTL run failed, but not on $(SCAN_SPARE_FLOP)"; tail -n 20 $(SCAN_REJECTS_DIR)/renamed.log; exit 1; }; \
	echo "scan-patterns-rejects: $(SCAN_SPARE_FLOP) refused by the RTL run"
