# Layout stages of maritsa_vaf after global placement: scan chains, clock tree, routing, GDS and ECO
# The place-and-route command is $(PNR), and the simulator runs through $(call simulate), both from tools/tools.mk.
# Extra options of the tree builder may come from $(PNR_CTS_ARGS) there.

KLAYOUT ?= klayout
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

STITCH_DB := $(FLOW_DIR)/stitch/$(TOP).odb
STITCH_DEF := $(FLOW_DIR)/stitch/$(TOP).def
CHAIN_LENGTHS := $(FLOW_DIR)/stitch/chain_lengths.hex
CTS_DB := $(FLOW_DIR)/cts/$(TOP).odb
CHAINS_ORDER := $(FLOW_DIR)/cts/chains.order
ROUTE_DB := $(FLOW_DIR)/route/$(TOP).odb
ROUTE_DEF := $(FLOW_DIR)/route/$(TOP).def
ROUTE_NETLIST := $(FLOW_DIR)/route/$(TOP).v
FINAL_DIR := $(FLOW_DIR)/final
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
ROUTE_SPEF := $(FLOW_DIR)/route/$(TOP).spef
ECO_DB := $(FLOW_DIR)/eco/$(TOP).odb
ECO_DEF := $(FLOW_DIR)/eco/$(TOP).def
ECO_NETLIST := $(FLOW_DIR)/eco/$(TOP).v

.PHONY: stitch cts route gds eco final scan-sim scan-sim-rejects wbr-order-rejects
stitch: $(STITCH_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
gds: $(FINAL_GDS)
eco: $(ECO_DB)
final: $(FINAL_GDS) $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v

# Scan chains by location, the boundary register first
# The interface description gives the boundary register 964 cells.
WBR_CELLS := 964

$(FLOW_DIR)/stitch/inputs.md5: FORCE | $(PLACE_DB)
	$(call input_stamp,$(PLACE_DB) $(PLACE_NETLIST) flow/settings.tcl flow/backend.tcl flow/scan_stitch.tcl scripts/wbr_order.py)

$(STITCH_DB) $(STITCH_DEF) $(CHAIN_LENGTHS) &: $(FLOW_DIR)/stitch/inputs.md5
	python3 scripts/wbr_order.py --netlist $(PLACE_NETLIST) --liberty $(SLOW_CELL_LIBS) \
	  --shift-register u_wrapper.wbr_shift --expect $(WBR_CELLS) --out $(@D)/wbr_order.txt
	FLOW_PLACE_DB=$(PLACE_DB) FLOW_WBR_ORDER=$(@D)/wbr_order.txt FLOW_RESULTS=$(@D) \
	  $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) flow/scan_stitch.tcl > $(@D)/stitch.log 2>&1 \
	  || { tail -n 40 $(@D)/stitch.log; rm -f $(STITCH_DB); exit 1; }
	python3 scripts/check_floorplan.py --def $(STITCH_DEF) --settings flow/settings.tcl --require-chains \
	  > $(@D)/check.log 2>&1 || { cat $(@D)/check.log; rm -f $(STITCH_DB); exit 1; }
	@tail -n 1 $(@D)/chains.txt

# The trace must reject a register whose last cell does not follow the one before it
wbr-order-rejects:
	@mkdir -p $(FLOW_DIR)
	@python3 scripts/wbr_order.py --netlist tests/cases/wbr_broken.v --liberty $(SLOW_CELL_LIBS) \
	  --shift-register u_wrapper.wbr_shift --expect 3 --out $(FLOW_DIR)/wbr_broken.txt; status=$$?; \
	if [ $$status -ne 1 ]; then echo "wbr_order.py gave $$status on the broken register, not 1"; exit 1; fi; \
	echo "wbr_order.py rejects the broken register"

# Clock trees and repair at both corners. A layout may run its own script for the stage
# (FLOW_CTS_SCRIPT), which sources release 1.1's, and lists every file of it in FLOW_CTS_SOURCES.
FLOW_CTS_SCRIPT ?= flow/cts.tcl
FLOW_CTS_SOURCES ?= flow/cts.tcl

$(FLOW_DIR)/cts/inputs.md5: FORCE | $(STITCH_DB)
	@mkdir -p $(@D)
	@echo '$(PNR_CTS_ARGS)' > $(@D)/options.txt
	$(call input_stamp,$(STITCH_DB) $(FLOW_DIR)/stitch/chains.order $(FLOW_DIR)/stitch/wbr_order.txt \
	  $(@D)/options.txt $(wildcard $(dir $(FLOW_SDC))*.sdc $(dir $(FLOW_SDC))*.tcl) \
	  flow/settings.tcl flow/backend.tcl $(FLOW_CTS_SOURCES) flow/scan_reorder.tcl)

$(CTS_DB) $(CHAINS_ORDER) &: $(FLOW_DIR)/cts/inputs.md5
	FLOW_STITCH_DB=$(STITCH_DB) FLOW_SDC=$(FLOW_SDC) FLOW_CTS_ARGS='$(PNR_CTS_ARGS)' FLOW_RESULTS=$(@D) \
	  FLOW_CHAINS_ORDER=$(FLOW_DIR)/stitch/chains.order FLOW_WBR_ORDER=$(FLOW_DIR)/stitch/wbr_order.txt \
	  $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) $(FLOW_CTS_SCRIPT) > $(@D)/cts.log 2>&1 \
	  || { tail -n 40 $(@D)/cts.log; rm -f $(CTS_DB); exit 1; }
	@cat $(@D)/timing.rpt $(@D)/clocks.rpt

# Global route, repair, antennas, detailed route and fill
$(FLOW_DIR)/route/inputs.md5: FORCE | $(CTS_DB)
	$(call input_stamp,$(CTS_DB) $(wildcard $(dir $(FLOW_SDC))*.sdc $(dir $(FLOW_SDC))*.tcl) \
	  flow/settings.tcl flow/backend.tcl flow/route.tcl)

$(ROUTE_DB) $(ROUTE_DEF) $(ROUTE_NETLIST) &: $(FLOW_DIR)/route/inputs.md5
	FLOW_CTS_DB=$(CTS_DB) FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(@D) \
	  $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) flow/route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -n 40 $(@D)/route.log; rm -f $(ROUTE_DB); exit 1; }
	@cat $(@D)/timing.rpt

# GDS from the routed DEF and the kit's cell layouts
# The kit has no layout for the SRAM models, so those cells stay empty in the GDS.
GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_64x28 fakeregfile_64x64,$(ASAP7_DIR)/lef/$(macro).lef)
GDS_LIBRARIES := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := ^fake(ram|regfile)

$(FINAL_DIR)/inputs.md5: FORCE | $(ECO_DEF)
	$(call input_stamp,$(ECO_DEF) $(ECO_NETLIST) scripts/gds_merge.py)

$(FINAL_GDS): $(FINAL_DIR)/inputs.md5
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/gds_merge.py -rd def_file=$(ECO_DEF) \
	  -rd technology=$(ASAP7_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_LIBRARIES)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd top=$(TOP) -rd out=$(abspath $@) \
	  > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; rm -f $@; exit 1; }
	@test -s $@ || { tail -n 20 $(@D)/gds.log; echo "no GDS written"; exit 1; }
	@tail -n 2 $(@D)/gds.log

$(FINAL_DIR)/$(TOP).def: $(ECO_DEF) | $(FINAL_GDS)
	cp $< $@

$(FINAL_DIR)/$(TOP).v: $(ECO_NETLIST) | $(FINAL_GDS)
	cp $< $@

# ECO round on the routed database, timed on the router's extraction. A layout may run its
# own script for the round (FLOW_ECO_SCRIPT), which sources release 1.1's, and lists every
# file of it in FLOW_ECO_SOURCES.
FLOW_ECO_SCRIPT ?= flow/eco.tcl
FLOW_ECO_SOURCES ?= flow/eco.tcl

$(FLOW_DIR)/eco/inputs.md5: FORCE | $(ROUTE_DB)
	$(call input_stamp,$(ROUTE_DB) $(ROUTE_SPEF) $(wildcard $(dir $(FLOW_SDC))*.sdc $(dir $(FLOW_SDC))*.tcl) \
	  flow/settings.tcl flow/backend.tcl $(FLOW_ECO_SOURCES))

$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) &: $(FLOW_DIR)/eco/inputs.md5
	FLOW_ROUTE_DB=$(ROUTE_DB) FLOW_SPEF=$(ROUTE_SPEF) FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(@D) \
	  $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) $(FLOW_ECO_SCRIPT) > $(@D)/eco.log 2>&1 \
	  || { tail -n 40 $(@D)/eco.log; rm -f $(ECO_DB); exit 1; }
	@cat $(@D)/timing.rpt

# Scan shift simulation of the final netlist through every chain
# The kit's cell models are written for the RVT cells only, so the LVT and SLVT
# copies are made at run time, with their own cell, primitive and guard names.
SCAN_SIM_DIR := $(FLOW_DIR)/scan_sim
SCAN_SIM_NETLIST ?= $(FINAL_DIR)/$(TOP).v
SCAN_SIM_BENCH ?= tb/vaf_scan_tb.sv
CELL_MODELS := $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_SIM_SOURCES = $(abspath $(SCAN_SIM_DIR)/cells/*.v $(wildcard macros/*.sv) $(1) $(SCAN_SIM_BENCH))

$(SCAN_SIM_DIR)/cells/models.txt: $(CELL_MODELS) flow/backend.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	for model in $(CELL_MODELS); do \
	  cp $$model $(@D)/; \
	  for vt in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "s/\baltos_/altos_$${vt}_/g" \
	      -e "s/_udp_def_altos_/_udp_def_altos_$${vt}_/g" $$model \
	      > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	ls $(@D)/*.v > $@

scan-sim: $(SCAN_SIM_NETLIST) $(CHAIN_LENGTHS) $(SCAN_SIM_DIR)/cells/models.txt
	@echo "scan shift simulation of $(SCAN_SIM_NETLIST), log in $(SCAN_SIM_DIR)/scan_sim.log"
	@printf '%s\n' $(call SCAN_SIM_SOURCES,$(SCAN_SIM_NETLIST)) > $(SCAN_SIM_DIR)/scan_sim.f
	@$(call simulate,$(SCAN_SIM_DIR)/scan_sim.f,vaf_scan_tb,1,+chain_lengths=$(abspath $(CHAIN_LENGTHS))) \
	  > $(SCAN_SIM_DIR)/scan_sim.log 2>&1 || { tail -n 30 $(SCAN_SIM_DIR)/scan_sim.log; exit 1; }
	@grep -E '^scan: ' $(SCAN_SIM_DIR)/scan_sim.log | tail -n 17

# The testbench must fail on a netlist whose chain 5 skips a flop
scan-sim-rejects: $(SCAN_SIM_NETLIST) $(CHAIN_LENGTHS) $(SCAN_SIM_DIR)/cells/models.txt
	python3 scripts/break_chain.py --netlist $(SCAN_SIM_NETLIST) --order $(CHAINS_ORDER) \
	  --chain 5 --position 100 --out $(SCAN_SIM_DIR)/broken.v
	@printf '%s\n' $(call SCAN_SIM_SOURCES,$(SCAN_SIM_DIR)/broken.v) > $(SCAN_SIM_DIR)/broken.f
	@$(call simulate,$(SCAN_SIM_DIR)/broken.f,vaf_scan_tb,1,+chain_lengths=$(abspath $(CHAIN_LENGTHS))) \
	  > $(SCAN_SIM_DIR)/broken.log 2>&1; status=$$?; \
	grep -E '^scan: ' $(SCAN_SIM_DIR)/broken.log | tail -n 3; \
	if [ $$status -eq 0 ]; then echo "the scan testbench passed a netlist with a broken chain"; exit 1; fi; \
	grep -q 'chain 5 does not shift' $(SCAN_SIM_DIR)/broken.log \
	  || { echo "the scan testbench failed, but not on chain 5"; tail -n 20 $(SCAN_SIM_DIR)/broken.log; exit 1; }; \
	grep -q 'scan: 15 passed, 1 failed' $(SCAN_SIM_DIR)/broken.log \
	  || { echo "the scan testbench failed other chains too"; exit 1; }; \
	echo "the scan testbench rejects the netlist with a broken chain 5"
