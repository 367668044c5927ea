# CTL view of the final layout, and the wrapper tests on the final netlist as that view describes them

WRAPPER_SIM_DIR := build/wrapper_sim
WRAPPER_SIM_NETLIST ?= $(FINAL_DIR)/$(TOP).v
WRAPPER_SIM_DEF ?= $(FINAL_DIR)/$(TOP).def
WRAPPER_SIM_ORDER ?= $(CHAINS_ORDER)
WRAPPER_SIM_TIME_LIMIT ?= 1800
WRAPPER_SIM_SEED ?= 1
WRAPPER_SIM_CELLS := $(WRAPPER_SIM_DIR)/cells
WRAPPER_SIM_TAP_MASTER ?= tb/vaf_tap_master.sv
CTL_VIEW ?= views/$(TOP).ctl
CTL_BUILT := $(WRAPPER_SIM_DIR)/$(TOP).ctl

# Two cells of req_index that the rejects run exchanges in the description
WRAPPER_SIM_SWAP := 100 101
# The chain whose scan_out buffer the rejects run turns into an inverter
WRAPPER_SIM_INVERT_CHAIN := 15

.PHONY: ctl ctl-view ctl-rejects wrapper-sim wrapper-sim-rejects

wrapper-sim wrapper-sim-rejects: SIM_THREADS = 2

# The netlist, DEF and chain list are checked here and are never prerequisites, because
# their rules in the layout fragment would start a layout run.
define wrapper_sim_inputs
@for file in $(WRAPPER_SIM_NETLIST) $(WRAPPER_SIM_DEF) $(WRAPPER_SIM_ORDER); do \
  test -s $$file || { echo "wrapper_sim: no $$file"; exit 1; }; \
done
endef

# CTL view, written from the final netlist and DEF, must equal the committed one
ctl-view:
	$(wrapper_sim_inputs)
	@mkdir -p $(WRAPPER_SIM_DIR)
	@python3 scripts/wbr_order.py --netlist $(WRAPPER_SIM_NETLIST) --liberty $(SLOW_CELL_LIBS) \
	  --shift-register u_wrapper.wbr_shift --expect $(WBR_CELLS) --out $(WRAPPER_SIM_DIR)/wbr_order.txt
	@python3 scripts/write_ctl.py --netlist $(WRAPPER_SIM_NETLIST) --def $(WRAPPER_SIM_DEF) \
	  --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) --wbr-order $(WRAPPER_SIM_DIR)/wbr_order.txt \
	  --chains-order $(WRAPPER_SIM_ORDER) --out $(CTL_BUILT)

ctl: ctl-view
	@cmp -s $(CTL_BUILT) $(CTL_VIEW) || { diff $(CTL_VIEW) $(CTL_BUILT) | head -n 20; \
	  echo "ctl: $(CTL_VIEW) differs from the view of the final layout, $(CTL_BUILT)"; exit 1; }
	@echo "ctl: $(CTL_VIEW) matches the final layout"

# The writer must refuse a DEF whose pins of req_index[87] and req_index[88] have changed places,
# because neither pin then reaches the boundary cell of its place in the register
ctl-rejects: ctl
	@sed -E -e 's/^( *- )req_index\[87\]( \+ NET )req_index\[87\] /\1swap\2swap /' \
	  -e 's/^( *- )req_index\[88\]( \+ NET )req_index\[88\] /\1req_index[87]\2req_index[87] /' \
	  -e 's/^( *- )swap( \+ NET )swap /\1req_index[88]\2req_index[88] /' \
	  $(WRAPPER_SIM_DEF) > $(WRAPPER_SIM_DIR)/swapped_pins.def
	@test "$$(diff $(WRAPPER_SIM_DEF) $(WRAPPER_SIM_DIR)/swapped_pins.def | grep -c '^>')" -eq 2 \
	  || { echo "ctl-rejects: the two pins were not found once each"; exit 1; }
	@python3 scripts/write_ctl.py --netlist $(WRAPPER_SIM_NETLIST) --def $(WRAPPER_SIM_DIR)/swapped_pins.def \
	  --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) --wbr-order $(WRAPPER_SIM_DIR)/wbr_order.txt \
	  --chains-order $(WRAPPER_SIM_ORDER) --out $(WRAPPER_SIM_DIR)/swapped_pins.ctl \
	  > $(WRAPPER_SIM_DIR)/swapped_pins.log 2>&1; status=$$?; \
	cat $(WRAPPER_SIM_DIR)/swapped_pins.log; \
	if [ $$status -ne 1 ]; then echo "ctl-rejects: write_ctl.py gave $$status on the swapped pins, not 1"; exit 1; fi; \
	grep -q 'boundary cell 100 .* port req_index\[88\]' $(WRAPPER_SIM_DIR)/swapped_pins.log \
	  || { echo "ctl-rejects: write_ctl.py failed, but not on cell 100"; exit 1; }; \
	echo "ctl-rejects: write_ctl.py refuses the swapped pins"
	@python3 tests/wrapper_sim/invert_scan_out.py --netlist $(WRAPPER_SIM_NETLIST) --chain $(WRAPPER_SIM_INVERT_CHAIN) \
	  --out $(WRAPPER_SIM_DIR)/inverted_scan_out.v
	@python3 scripts/write_ctl.py --netlist $(WRAPPER_SIM_DIR)/inverted_scan_out.v --def $(WRAPPER_SIM_DEF) \
	  --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) --wbr-order $(WRAPPER_SIM_DIR)/wbr_order.txt \
	  --chains-order $(WRAPPER_SIM_ORDER) --out $(WRAPPER_SIM_DIR)/inverted_scan_out.ctl
	@inversion() { awk '/ScanChain "chain_$(WRAPPER_SIM_INVERT_CHAIN)"/ { found = 1 } \
	  found && /ScanInversion/ { sub(";", "", $$2); print $$2; exit }' $$1; }; \
	good=$$(inversion $(CTL_BUILT)); bad=$$(inversion $(WRAPPER_SIM_DIR)/inverted_scan_out.ctl); \
	changed=$$(diff $(CTL_BUILT) $(WRAPPER_SIM_DIR)/inverted_scan_out.ctl | grep '^[<>]' | grep -vc 'Source "Generated'); \
	if [ -z "$$good" ] || [ -z "$$bad" ] || [ "$$good" = "$$bad" ] || [ $$changed -ne 2 ]; then \
	  echo "ctl-rejects: chain $(WRAPPER_SIM_INVERT_CHAIN) inversion $$good with the inverter $$bad, $$changed lines changed"; exit 1; fi; \
	echo "ctl-rejects: an inverter at scan_out[$(WRAPPER_SIM_INVERT_CHAIN)] turns its chain's ScanInversion from $$good to $$bad"

# Cell models, as the final-netlist simulations make them
$(WRAPPER_SIM_CELLS)/models.txt: $(CELL_MODELS) tests/wrapper_sim/wrapper_sim.mk
	@test -n "$(CELL_MODELS)" || { echo "wrapper_sim: no cell models in $(ASAP7_DIR)/verilog/stdcell"; exit 1; }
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
	@ls $(@D)/*.v > $@

# Testbench run: $(call wrapper_sim_run,FOLDER,NETLIST) leaves status and seconds in the shell
define wrapper_sim_run
printf '%s\n' '-f $(WRAPPER_SIM_CELLS)/models.txt' $(sort $(wildcard macros/*.sv)) $(2) \
  '+incdir+$(1)' $(WRAPPER_SIM_TAP_MASTER) tests/wrapper_sim/vaf_wrapper_tb.sv > $(1)/wrapper_sim.f; \
start=$$(date +%s); \
timeout -k 30 $(WRAPPER_SIM_TIME_LIMIT) $(call simulate,$(1)/wrapper_sim.f,vaf_wrapper_tb,$(WRAPPER_SIM_SEED),) \
  > $(1)/wrapper_sim.log 2>&1; \
status=$$?; seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "wrapper_sim: stopped after $(WRAPPER_SIM_TIME_LIMIT) s" >> $(1)/wrapper_sim.log; fi
endef

wrapper-sim: ctl $(WRAPPER_SIM_CELLS)/models.txt
	@python3 tests/wrapper_sim/read_ctl.py --ctl $(CTL_VIEW) --out $(WRAPPER_SIM_DIR)
	@echo "WS_EXTEST, WS_INTEST and WP_EXTEST on $(WRAPPER_SIM_NETLIST), log in $(WRAPPER_SIM_DIR)/wrapper_sim.log"
	@$(call wrapper_sim_run,$(WRAPPER_SIM_DIR),$(WRAPPER_SIM_NETLIST)); \
	grep -E '^wrapper: (WS_|WP_|[0-9]+ passed)' $(WRAPPER_SIM_DIR)/wrapper_sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^wrapper: [0-9]* passed, 0 failed$$' $(WRAPPER_SIM_DIR)/wrapper_sim.log; then \
	  grep -E -m 10 'Error|ERROR|wrapper_sim:' $(WRAPPER_SIM_DIR)/wrapper_sim.log; \
	  echo "wrapper-sim: failed (exit $$status after $$seconds s)"; exit 1; \
	fi; \
	echo "wrapper-sim: passed on $(WRAPPER_SIM_NETLIST) in $$seconds s"

# The testbench must fail on a description with two boundary cells exchanged, and on those two
wrapper-sim-rejects: ctl $(WRAPPER_SIM_CELLS)/models.txt
	@mkdir -p $(WRAPPER_SIM_DIR)/swapped
	@python3 tests/wrapper_sim/read_ctl.py --ctl $(CTL_VIEW) --swap-cells $(WRAPPER_SIM_SWAP) \
	  --out $(WRAPPER_SIM_DIR)/swapped
	@echo "wrapper tests with WBR cells $(WRAPPER_SIM_SWAP) exchanged, log in $(WRAPPER_SIM_DIR)/swapped"
	@$(call wrapper_sim_run,$(WRAPPER_SIM_DIR)/swapped,$(WRAPPER_SIM_NETLIST)); \
	log=$(WRAPPER_SIM_DIR)/swapped/wrapper_sim.log; \
	grep -E '^wrapper: [0-9]+ passed' $$log; \
	if [ $$status -eq 0 ]; then echo "wrapper-sim-rejects: the testbench passed the wrong description"; exit 1; fi; \
	grep -q '^wrapper: [0-9]* passed, [1-9][0-9]* failed$$' $$log \
	  || { tail -n 20 $$log; echo "wrapper-sim-rejects: the run did not finish (exit $$status)"; exit 1; }; \
	if grep -E 'wrapper: W[SP]_' $$log | grep ' wrong' | grep -v -E ', cells( $(word 1,$(WRAPPER_SIM_SWAP))| $(word 2,$(WRAPPER_SIM_SWAP)))+$$'; then \
	  echo "wrapper-sim-rejects: the testbench failed on other cells too"; exit 1; \
	fi; \
	echo "wrapper-sim-rejects: the exchange of cells $(WRAPPER_SIM_SWAP) is rejected in $$seconds s"

# WS_INTEST with the core running, against the RTL run from the same chain state and sequence
WS_INTEST_DIR := $(WRAPPER_SIM_DIR)/ws_intest
WS_INTEST_PATTERNS ?= 8
WS_INTEST_SEED ?= 1
WS_INTEST_RANDOM_SEED ?= 1
WS_INTEST_ARGS = +patterns=$(WS_INTEST_PATTERNS) +random_seed=$(WS_INTEST_RANDOM_SEED) +state=$(abspath $(WS_INTEST_DIR))/state
PATTERNS_SCRIPT := python3 tests/scan_patterns/patterns.py

# The rejects run holds apb_pslverr at 0 where its output cell captures it. That is also its
# reset value, so the WS_INTEST run in reset of make wrapper-sim cannot see the fault.
WS_INTEST_STUCK_CELL := u_wrapper.g_out[33].u_cell.boundary
WS_INTEST_STUCK_SOURCE := u_apb_slave.apb_pslverr
WS_INTEST_STUCK_PORT := apb_pslverr

.PHONY: wrapper-ws-intest-expect wrapper-ws-intest wrapper-ws-intest-rejects
.PHONY: wrapper-wp-intest-expect wrapper-wp-intest wrapper-wp-intest-rejects

wrapper-ws-intest-expect wrapper-ws-intest wrapper-ws-intest-rejects: SIM_THREADS = 2
wrapper-wp-intest-expect wrapper-wp-intest wrapper-wp-intest-rejects: SIM_THREADS = 2

# Chain map of the netlist and the include files of the view: $(call intest_setup,FOLDER)
define intest_setup
$(wrapper_sim_inputs)
@mkdir -p $(1)
@python3 tests/wrapper_sim/read_ctl.py --ctl $(CTL_VIEW) --out $(1)
@$(PATTERNS_SCRIPT) map --order $(WRAPPER_SIM_ORDER) --netlist $(WRAPPER_SIM_NETLIST) \
  --exceptions tests/scan_patterns/exceptions.txt --macros macros --out $(1)/map
endef

# Timed run: $(call intest_run,LOG,LIST,TOP,PLUSARGS) leaves status and seconds in the shell
define intest_run
start=$$(date +%s); \
timeout -k 30 $(WRAPPER_SIM_TIME_LIMIT) $(call simulate,$(2),$(3),$(WRAPPER_SIM_SEED),$(4)) > $(1) 2>&1; \
status=$$?; seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "wrapper_sim: stopped after $(WRAPPER_SIM_TIME_LIMIT) s" >> $(1); fi
endef

# File list: $(call ws_intest_list,LIST,DESIGN_FILES,DEFINES)
define ws_intest_list
@printf '%s\n' '-f $(WRAPPER_SIM_CELLS)/models.txt' $(3) $(sort $(wildcard macros/*.sv)) $(2) \
  '+incdir+$(WS_INTEST_DIR)' '+incdir+$(WS_INTEST_DIR)/map' $(WRAPPER_SIM_TAP_MASTER) \
  tests/wrapper_sim/vaf_ws_intest_tb.sv > $(1)
endef

# Chain state and the RTL's unloads
wrapper-ws-intest-expect: ctl $(WRAPPER_SIM_CELLS)/models.txt
	$(call intest_setup,$(WS_INTEST_DIR))
	@$(PATTERNS_SCRIPT) state --map $(WS_INTEST_DIR)/map --seed $(WS_INTEST_SEED) --out $(WS_INTEST_DIR)/state
	$(call ws_intest_list,$(WS_INTEST_DIR)/rtl.f,$(RTL_FILES),)
	@echo "WS_INTEST with the core running in the RTL, log in $(WS_INTEST_DIR)/rtl.log"
	@rm -f $(WS_INTEST_DIR)/expected.txt
	@$(call intest_run,$(WS_INTEST_DIR)/rtl.log,$(WS_INTEST_DIR)/rtl.f,vaf_ws_intest_tb,\
	  $(WS_INTEST_ARGS) +record=$(abspath $(WS_INTEST_DIR))/expected.txt); \
	if [ $$status -ne 0 ] || ! grep -q '^wrapper: WS_INTEST running, $(WS_INTEST_PATTERNS) captures recorded' $(WS_INTEST_DIR)/rtl.log; then \
	  grep -E -m 10 'Error|ERROR|FATAL|wrapper_sim:' $(WS_INTEST_DIR)/rtl.log; \
	  echo "wrapper-ws-intest: the RTL run failed (exit $$status after $$seconds s)"; exit 1; \
	fi; \
	echo "wrapper-ws-intest: $(WS_INTEST_PATTERNS) captures of the RTL in $$seconds s"

wrapper-ws-intest: wrapper-ws-intest-expect
	$(call ws_intest_list,$(WS_INTEST_DIR)/gate.f,$(WRAPPER_SIM_NETLIST),+define+NETLIST_RUN)
	@echo "WS_INTEST with the core running on $(WRAPPER_SIM_NETLIST), log in $(WS_INTEST_DIR)/gate.log"
	@$(call intest_run,$(WS_INTEST_DIR)/gate.log,$(WS_INTEST_DIR)/gate.f,vaf_ws_intest_tb,\
	  $(WS_INTEST_ARGS) +expect=$(abspath $(WS_INTEST_DIR))/expected.txt); \
	grep -E '^wrapper: (WS_INTEST|[0-9]+ passed)' $(WS_INTEST_DIR)/gate.log; \
	if [ $$status -ne 0 ] || ! grep -q '^wrapper: $(WS_INTEST_PATTERNS) passed, 0 failed$$' $(WS_INTEST_DIR)/gate.log; then \
	  grep -E -m 10 'Error|ERROR|FATAL|wrapper_sim:' $(WS_INTEST_DIR)/gate.log; \
	  echo "wrapper-ws-intest: failed (exit $$status after $$seconds s)"; exit 1; \
	fi; \
	echo "wrapper-ws-intest: $(WS_INTEST_PATTERNS) captures passed on $(WRAPPER_SIM_NETLIST) in $$seconds s"

# The netlist with the stuck signal must fail at the cell of that port alone, in some capture
wrapper-ws-intest-rejects: wrapper-ws-intest-expect
	@mkdir -p $(WS_INTEST_DIR)/rejects
	@python3 tests/wrapper_sim/plant_fault.py --netlist $(WRAPPER_SIM_NETLIST) --cell '$(WS_INTEST_STUCK_CELL)' \
	  --source '$(WS_INTEST_STUCK_SOURCE)' --value 0 --out $(WS_INTEST_DIR)/rejects/stuck.v
	$(call ws_intest_list,$(WS_INTEST_DIR)/rejects/stuck.f,$(WS_INTEST_DIR)/rejects/stuck.v,+define+NETLIST_RUN)
	@echo "WS_INTEST with $(WS_INTEST_STUCK_SOURCE) stuck at its output cell, log in $(WS_INTEST_DIR)/rejects/stuck.log"
	@cell=$$(awk -F'\t' '$$2 == "$(WS_INTEST_STUCK_PORT)" { print $$1 }' $(WS_INTEST_DIR)/wbr_cells.tsv); \
	test -n "$$cell" || { echo "wrapper-ws-intest-rejects: no cell of $(WS_INTEST_STUCK_PORT) in the view"; exit 1; }; \
	log=$(WS_INTEST_DIR)/rejects/stuck.log; \
	$(call intest_run,$$log,$(WS_INTEST_DIR)/rejects/stuck.f,vaf_ws_intest_tb,\
	  $(WS_INTEST_ARGS) +expect=$(abspath $(WS_INTEST_DIR))/expected.txt); \
	grep -E '^wrapper: [0-9]+ passed' $$log; grep -E 'wrapper: WS_INTEST running capture [0-9]+: [0-9]+ wrong,' $$log; \
	if [ $$status -eq 0 ]; then echo "wrapper-ws-intest-rejects: the netlist with the stuck signal passed"; exit 1; fi; \
	grep -q '^wrapper: [0-9]* passed, [1-9][0-9]* failed$$' $$log \
	  || { tail -n 20 $$log; echo "wrapper-ws-intest-rejects: the run did not finish (exit $$status)"; exit 1; }; \
	if grep -E 'wrapper: WS_INTEST running capture [0-9]+: [0-9]+ wrong' $$log \
	  | grep -v -E ": 1 wrong, cells $$cell"' \(0 for 1\)$$'; then \
	  echo "wrapper-ws-intest-rejects: captures failed on other cells than $$cell"; exit 1; \
	fi; \
	echo "wrapper-ws-intest-rejects: $(WS_INTEST_STUCK_SOURCE) stuck at 0 is seen at cell $$cell alone in $$seconds s"

# WP_INTEST through the chains, with the scan pattern testbenches under the instruction
WP_INTEST_DIR := $(WRAPPER_SIM_DIR)/wp_intest
WP_INTEST_SEED ?= 1
WP_INTEST_CAPTURES ?= clk pclk clk pclk clk
WP_INTEST_COUNT := $(words $(WP_INTEST_CAPTURES))

# The rejects run holds apb_prdata[5] at 0 where its output cell captures it. The cell holds
# in every capture outside the intest instructions, so make scan-patterns cannot see it.
WP_INTEST_STUCK_CELL := u_wrapper.g_out[5].u_cell.boundary
WP_INTEST_STUCK_SOURCE := u_apb_slave.apb_prdata[5]

# The codes come from the view: $(call wp_intest_args,FOLDER)
define wp_intest_args
+patterns=$(WP_INTEST_COUNT) +folder=$(abspath $(1)) $(SCAN_PATTERNS_TIMING) \
  +ir_wir=$$(sed -n "s/^localparam .* IR_WIR = [0-9]*'b\([01]*\);$$/\1/p" $(WP_INTEST_DIR)/wrapper_map.svh) \
  +wir=$$(sed -n "s/^localparam .* WP_INTEST = [0-9]*'b\([01]*\);$$/\1/p" $(WP_INTEST_DIR)/wrapper_map.svh)
endef

define wp_intest_list
@printf '%s\n' '-f $(abspath $(WRAPPER_SIM_CELLS)/models.txt)' '+incdir+$(abspath tests/scan_patterns)' \
  '+incdir+$(abspath $(WP_INTEST_DIR)/map)' $(abspath $(sort $(wildcard macros/*.sv)) $(2) $(3)) > $(1)
endef

wrapper-wp-intest-expect: ctl $(WRAPPER_SIM_CELLS)/models.txt
	$(call intest_setup,$(WP_INTEST_DIR))
	@grep -q "^localparam .* WP_INTEST = " $(WP_INTEST_DIR)/wrapper_map.svh \
	  || { echo "wrapper-wp-intest: the view gives no WP_INTEST code"; exit 1; }
	@test -n "$(SCAN_CAPTURE_PS)" -a -n "$(SCAN_APB_CAPTURE_PS)" \
	  || { echo "wrapper-wp-intest: no clk_period or pclk_period in constraints/capture.sdc"; exit 1; }
	@$(PATTERNS_SCRIPT) draw --map $(WP_INTEST_DIR)/map --seed $(WP_INTEST_SEED) --captures $(WP_INTEST_CAPTURES) \
	  --out $(WP_INTEST_DIR)/patterns
	$(call wp_intest_list,$(WP_INTEST_DIR)/rtl.f,$(RTL_FILES),tests/scan_patterns/vaf_capture_rtl_tb.sv)
	@echo "WP_INTEST captures in the RTL, log in $(WP_INTEST_DIR)/rtl.log"
	@$(call intest_run,$(WP_INTEST_DIR)/rtl.log,$(WP_INTEST_DIR)/rtl.f,vaf_capture_rtl_tb,$(call wp_intest_args,$(WP_INTEST_DIR)/patterns)); \
	if [ $$status -ne 0 ] || ! grep -q '^scan_patterns: $(WP_INTEST_COUNT) patterns done$$' $(WP_INTEST_DIR)/rtl.log \
	  || ! grep -q '^scan_patterns: wrapper instruction' $(WP_INTEST_DIR)/rtl.log; then \
	  grep -iw -m 20 -e error -e fatal $(WP_INTEST_DIR)/rtl.log; \
	  echo "wrapper-wp-intest: the RTL captures failed (exit $$status after $$seconds s)"; exit 1; \
	fi; \
	echo "wrapper-wp-intest: RTL captures in $$seconds s"
	@$(PATTERNS_SCRIPT) expect --map $(WP_INTEST_DIR)/map --patterns $(WP_INTEST_DIR)/patterns

wrapper-wp-intest: wrapper-wp-intest-expect
	$(call wp_intest_list,$(WP_INTEST_DIR)/gate.f,$(WRAPPER_SIM_NETLIST),tests/scan_patterns/vaf_capture_tb.sv)
	@echo "WP_INTEST patterns on $(WRAPPER_SIM_NETLIST), log in $(WP_INTEST_DIR)/gate.log"
	@$(call intest_run,$(WP_INTEST_DIR)/gate.log,$(WP_INTEST_DIR)/gate.f,vaf_capture_tb,\
	  $(call wp_intest_args,$(WP_INTEST_DIR)/patterns) +chain_lengths=$(abspath $(WP_INTEST_DIR))/map/chain_lengths.hex); \
	grep '^scan_patterns: \(wrapper instruction\|pattern [0-9]* chain\)' $(WP_INTEST_DIR)/gate.log | head -n 20; \
	$(PATTERNS_SCRIPT) report --patterns $(WP_INTEST_DIR)/patterns --log $(WP_INTEST_DIR)/gate.log \
	  --count $(WP_INTEST_COUNT) | tee $(WP_INTEST_DIR)/report.txt; report=$${PIPESTATUS[0]}; \
	$(PATTERNS_SCRIPT) cells --map $(WP_INTEST_DIR)/map --patterns $(WP_INTEST_DIR)/patterns \
	  --cells $(WP_INTEST_DIR)/wbr_cells.tsv --count $(WP_INTEST_COUNT) | tee -a $(WP_INTEST_DIR)/report.txt; \
	cells=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] || [ $$report -ne 0 ] || [ $$cells -ne 0 ] \
	  || ! grep -q '^scan_patterns: wrapper instruction' $(WP_INTEST_DIR)/gate.log; then \
	  grep -iw -m 20 -e error -e fatal $(WP_INTEST_DIR)/gate.log; \
	  echo "wrapper-wp-intest: failed (exit $$status after $$seconds s)"; exit 1; \
	fi; \
	echo "wrapper-wp-intest: $(WP_INTEST_COUNT) patterns passed on $(WRAPPER_SIM_NETLIST) in $$seconds s"

# The netlist with the stuck signal must fail at that cell's chain place alone, in some pattern
wrapper-wp-intest-rejects: wrapper-wp-intest-expect
	@mkdir -p $(WP_INTEST_DIR)/rejects
	@python3 tests/wrapper_sim/plant_fault.py --netlist $(WRAPPER_SIM_NETLIST) --cell '$(WP_INTEST_STUCK_CELL)' \
	  --source '$(WP_INTEST_STUCK_SOURCE)' --value 0 --out $(WP_INTEST_DIR)/rejects/stuck.v
	$(call wp_intest_list,$(WP_INTEST_DIR)/rejects/stuck.f,$(WP_INTEST_DIR)/rejects/stuck.v,tests/scan_patterns/vaf_capture_tb.sv)
	@echo "WP_INTEST with $(WP_INTEST_STUCK_SOURCE) stuck at its output cell, log in $(WP_INTEST_DIR)/rejects/stuck.log"
	@place=$$(awk -F'\t' 'index($$4, "$(WP_INTEST_STUCK_CELL)$$") == 1 { print "chain " $$2 " position " $$3 }' \
	  $(WP_INTEST_DIR)/map/flops.tsv); \
	test -n "$$place" || { echo "wrapper-wp-intest-rejects: $(WP_INTEST_STUCK_CELL) is in no chain"; exit 1; }; \
	log=$(WP_INTEST_DIR)/rejects/stuck.log; \
	$(call intest_run,$$log,$(WP_INTEST_DIR)/rejects/stuck.f,vaf_capture_tb,\
	  $(call wp_intest_args,$(WP_INTEST_DIR)/patterns) +chain_lengths=$(abspath $(WP_INTEST_DIR))/map/chain_lengths.hex); \
	grep -E '^scan_patterns: (pattern [0-9]+ chain|[0-9]+ passed)' $$log; \
	if [ $$status -eq 0 ]; then echo "wrapper-wp-intest-rejects: the netlist with the stuck signal passed"; exit 1; fi; \
	grep -q '^scan_patterns: [0-9]* passed, [1-9][0-9]* failed$$' $$log && grep -q "^scan_patterns: pattern [0-9]* $$place: " $$log \
	  || { tail -n 20 $$log; echo "wrapper-wp-intest-rejects: the run did not fail at $$place (exit $$status)"; exit 1; }; \
	if grep '^scan_patterns: pattern [0-9]* chain' $$log | grep -v "^scan_patterns: pattern [0-9]* $$place: " \
	  || grep -E '^scan_patterns: pattern [0-9]+, [0-9]+ bits compared, [0-9]+ masked, ([2-9]|[1-9][0-9]+) wrong$$' $$log; then \
	  echo "wrapper-wp-intest-rejects: patterns failed at other places than $$place"; exit 1; \
	fi; \
	echo "wrapper-wp-intest-rejects: $(WP_INTEST_STUCK_SOURCE) stuck at 0 is seen at $$place alone in $$seconds s"
