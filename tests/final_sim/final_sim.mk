# Gate-level simulation of the final netlist: MBIST through the testbench, and the reset check

FINAL_SIM_DIR := build/final_sim
FINAL_SIM_NETLIST ?= $(FINAL_DIR)/$(TOP).v
FINAL_SIM_BENCH ?= tb/bench.f
FINAL_SIM_THREADS ?= 4
FINAL_SIM_TIME_LIMIT ?= 600
FINAL_SIM_SEED ?= 1
FINAL_SIM_STUCK_MACRO ?= 10
FINAL_SIM_CELLS := $(FINAL_SIM_DIR)/cells


.PHONY: mbist-sim mbist-sim-rejects xcheck-final xcheck-final-rejects

mbist-sim mbist-sim-rejects xcheck-final xcheck-final-rejects: SIM_THREADS = $(FINAL_SIM_THREADS)

# Cell models
# The kit has models of the RVT cells only. The LVT and SLVT copies get their own cell,
# primitive and guard names, the same renaming as in the scan shift simulation.
$(FINAL_SIM_CELLS)/models.txt: $(CELL_MODELS) tests/final_sim/final_sim.mk
	@test -n "$(CELL_MODELS)" || { echo "final_sim: no cell models in $(ASAP7_DIR)/verilog/stdcell"; exit 1; }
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

# File list: $(call final_sim_list,LIST,NETLIST,BENCH)
# The netlist is checked here and is never a prerequisite, because its rule in the layout
# fragment would start a layout run.
define final_sim_list
@test -s $(2) || { echo "final_sim: no netlist at $(2)"; exit 1; }
@printf '%s\n' '-f $(FINAL_SIM_CELLS)/models.txt' $(sort $(wildcard macros/*.sv)) $(2) '$(3)' > $(1)
endef

# Timed run: $(call final_sim_run,LOG,LIST,TOP,OPTIONS) leaves status and seconds in the shell
define final_sim_run
start=$$(date +%s); \
timeout -k 30 $(FINAL_SIM_TIME_LIMIT) $(call simulate,$(2),$(3),$(FINAL_SIM_SEED),$(4)) > $(1) 2>&1; \
status=$$?; seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "final_sim: stopped after $(FINAL_SIM_TIME_LIMIT) s" >> $(1); fi
endef

# MBIST on all 14 macros
mbist-sim: $(FINAL_SIM_CELLS)/models.txt
	$(call final_sim_list,$(FINAL_SIM_DIR)/mbist.f,$(FINAL_SIM_NETLIST),-f $(FINAL_SIM_BENCH))
	@echo "MBIST simulation of $(FINAL_SIM_NETLIST), log in $(FINAL_SIM_DIR)/mbist.log"
	@$(call final_sim_run,$(FINAL_SIM_DIR)/mbist.log,$(FINAL_SIM_DIR)/mbist.f,vaf_tb,+test=mbist); \
	grep -E '^(FIGURE mbist|BENCH (PASS|FAIL))' $(FINAL_SIM_DIR)/mbist.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(FINAL_SIM_DIR)/mbist.log; then \
	  tail -n 20 $(FINAL_SIM_DIR)/mbist.log; echo "mbist-sim: failed (exit $$status after $$seconds s)"; exit 1; \
	fi; \
	echo "mbist-sim: passed on $(FINAL_SIM_NETLIST) in $$seconds s"

# A stuck bit in one macro must fail the plain MBIST test on that macro's flag alone
mbist-sim-rejects: $(FINAL_SIM_CELLS)/models.txt
	$(call final_sim_list,$(FINAL_SIM_DIR)/mbist.f,$(FINAL_SIM_NETLIST),-f $(FINAL_SIM_BENCH))
	@echo "MBIST simulation with macro $(FINAL_SIM_STUCK_MACRO) stuck, log in $(FINAL_SIM_DIR)/mbist_stuck.log"
	@$(call final_sim_run,$(FINAL_SIM_DIR)/mbist_stuck.log,$(FINAL_SIM_DIR)/mbist.f,vaf_tb,+test=mbist +stuck_macro=$(FINAL_SIM_STUCK_MACRO)); \
	flags=$$(printf '%04x' $$(( 1 << $(FINAL_SIM_STUCK_MACRO) ))); \
	grep -E 'stuck at|^BENCH (PASS|FAIL)' $(FINAL_SIM_DIR)/mbist_stuck.log; \
	if [ $$status -eq 0 ]; then echo "mbist-sim-rejects: MBIST passed with macro $(FINAL_SIM_STUCK_MACRO) stuck"; exit 1; fi; \
	if ! grep -q "^BENCH FAIL: mbist: .*: MBIST fail flags $$flags on good macros$$" $(FINAL_SIM_DIR)/mbist_stuck.log; then \
	  tail -n 20 $(FINAL_SIM_DIR)/mbist_stuck.log; \
	  echo "mbist-sim-rejects: the run failed, but not on flags $$flags alone (exit $$status after $$seconds s)"; exit 1; \
	fi; \
	echo "mbist-sim-rejects: flags $$flags of macro $(FINAL_SIM_STUCK_MACRO) rejected in $$seconds s"

# Reset check from an unknown start, as the MBIST runs
xcheck-final: $(FINAL_SIM_CELLS)/models.txt
	$(call final_sim_list,$(FINAL_SIM_DIR)/xcheck.f,$(FINAL_SIM_NETLIST),$(XCHECK_BENCH))
	@echo "reset check of $(FINAL_SIM_NETLIST), log in $(FINAL_SIM_DIR)/xcheck.log"
	@$(call final_sim_run,$(FINAL_SIM_DIR)/xcheck.log,$(FINAL_SIM_DIR)/xcheck.f,$(XCHECK_TOP)); \
	grep '^xcheck:' $(FINAL_SIM_DIR)/xcheck.log; \
	if [ $$status -ne 0 ] || ! grep -q '^xcheck: [0-9]* passed, 0 failed$$' $(FINAL_SIM_DIR)/xcheck.log; then \
	  grep -iw -m 20 error $(FINAL_SIM_DIR)/xcheck.log; echo "xcheck-final: failed (exit $$status after $$seconds s)"; exit 1; \
	fi; \
	echo "xcheck-final: passed on $(FINAL_SIM_NETLIST) in $$seconds s"

# Copy of the netlist whose ret_valid flop loads its own output, so reset never clears it
FINAL_SIM_BROKEN := $(FINAL_SIM_DIR)/broken/$(TOP).v

xcheck-final-rejects: $(FINAL_SIM_CELLS)/models.txt
	@test -s $(FINAL_SIM_NETLIST) || { echo "final_sim: no netlist at $(FINAL_SIM_NETLIST)"; exit 1; }
	@mkdir -p $(dir $(FINAL_SIM_BROKEN))
	sed -E '/\\u_ret_port\.ret_valid\$$/,/;/ s/\.D\([^)]*\)/.D(ret_valid)/' $(FINAL_SIM_NETLIST) > $(FINAL_SIM_BROKEN)
	@test "$$(diff $(FINAL_SIM_NETLIST) $(FINAL_SIM_BROKEN) | grep -c '^>')" -eq 1 \
	  || { echo "xcheck-final-rejects: the D pin of the ret_valid flop was not found once"; exit 1; }
	$(call final_sim_list,$(FINAL_SIM_DIR)/broken/real.f,$(FINAL_SIM_NETLIST),$(XCHECK_BENCH))
	$(call final_sim_list,$(FINAL_SIM_DIR)/broken/xcheck.f,$(FINAL_SIM_BROKEN),$(XCHECK_BENCH))
	@echo "reset check of the real and the broken netlist, logs in $(FINAL_SIM_DIR)/broken"
	@$(call final_sim_run,$(FINAL_SIM_DIR)/broken/real.log,$(FINAL_SIM_DIR)/broken/real.f,$(XCHECK_TOP)); \
	grep -q '^xcheck: [0-9]* passed, [0-9]* failed$$' $(FINAL_SIM_DIR)/broken/real.log \
	  || { grep -iw -m 10 error $(FINAL_SIM_DIR)/broken/real.log; echo "xcheck-final-rejects: the run on the real netlist did not finish"; exit 1; }; \
	! grep -q '^xcheck: ret_valid unknown' $(FINAL_SIM_DIR)/broken/real.log \
	  || { echo "xcheck-final-rejects: ret_valid is already unknown on the real netlist"; exit 1; }
	@$(call final_sim_run,$(FINAL_SIM_DIR)/broken/xcheck.log,$(FINAL_SIM_DIR)/broken/xcheck.f,$(XCHECK_TOP)); \
	grep '^xcheck:' $(FINAL_SIM_DIR)/broken/xcheck.log; \
	if [ $$status -eq 0 ]; then echo "xcheck-final-rejects: the broken netlist passed"; exit 1; fi; \
	grep -q '^xcheck: ret_valid unknown' $(FINAL_SIM_DIR)/broken/xcheck.log \
	  || { grep -iw -m 10 error $(FINAL_SIM_DIR)/broken/xcheck.log; echo "xcheck-final-rejects: ret_valid was not flagged"; exit 1; }; \
	echo "xcheck-final-rejects: broken ret_valid flop rejected in $$seconds s"
