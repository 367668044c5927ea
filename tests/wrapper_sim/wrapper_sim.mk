# CTL view of the final layout, and the wrapper tests on the final netlist as that view describes them

WRAPPER_SIM_DIR := build/wrapper_sim
WRAPPER_SIM_NETLIST ?= $(FINAL_DIR)/$(TOP).v
WRAPPER_SIM_DEF ?= $(FINAL_DIR)/$(TOP).def
WRAPPER_SIM_ORDER ?= $(FLOW_DIR)/stitch/chains.order
WRAPPER_SIM_TIME_LIMIT ?= 1800
WRAPPER_SIM_SEED ?= 1
WRAPPER_SIM_CELLS := $(WRAPPER_SIM_DIR)/cells
CTL_VIEW := views/$(TOP).ctl
CTL_BUILT := $(WRAPPER_SIM_DIR)/$(TOP).ctl

# Two cells of req_index that the rejects run exchanges in the description
WRAPPER_SIM_SWAP := 100 101
# The chain whose scan_out buffer the rejects run turns into an inverter
WRAPPER_SIM_INVERT_CHAIN := 15

.PHONY: ctl ctl-rejects wrapper-sim wrapper-sim-rejects

wrapper-sim wrapper-sim-rejects: SIM_THREADS = 2

# The netlist, DEF and chain list are checked here and are never prerequisites, because
# their rules in the layout fragment would start a layout run.
define wrapper_sim_inputs
@for file in $(WRAPPER_SIM_NETLIST) $(WRAPPER_SIM_DEF) $(WRAPPER_SIM_ORDER); do \
  test -s $$file || { echo "wrapper_sim: no $$file"; exit 1; }; \
done
endef

# CTL view, written from the final netlist and DEF, must equal the committed one
ctl:
	$(wrapper_sim_inputs)
	@mkdir -p $(WRAPPER_SIM_DIR)
	@python3 scripts/wbr_order.py --netlist $(WRAPPER_SIM_NETLIST) --liberty $(SLOW_CELL_LIBS) \
	  --shift-register u_wrapper.wbr_shift --expect $(WBR_CELLS) --out $(WRAPPER_SIM_DIR)/wbr_order.txt
	@python3 scripts/write_ctl.py --netlist $(WRAPPER_SIM_NETLIST) --def $(WRAPPER_SIM_DEF) \
	  --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) --wbr-order $(WRAPPER_SIM_DIR)/wbr_order.txt \
	  --chains-order $(WRAPPER_SIM_ORDER) --out $(CTL_BUILT)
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
  '+incdir+$(1)' tb/vaf_tap_master.sv tests/wrapper_sim/vaf_wrapper_tb.sv > $(1)/wrapper_sim.f; \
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
