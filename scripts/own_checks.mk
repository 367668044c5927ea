# Own checks of the final layout's port clocks and of the peak fill rate (needs tools/tools.mk and the flow fragments first)

.PHONY: port-clocks port-clocks-rejects fill-rate fill-rate-rejects

OWN_CHECK_THREADS := 4

# Clock arrival at the port registers and utilization, on the final database
# The layout is not rebuilt here, so that the check never starts a layout stage. An
# earlier stage can be checked with PORT_CLOCKS_DB set to its database and PORT_CLOCKS_SPEF
# left empty, which estimates the wires from placement.
PORT_CLOCKS_DIR ?= build/port_clocks
PORT_CLOCKS_DB ?= $(ECO_DB)
PORT_CLOCKS_SPEF ?= $(FLOW_DIR)/eco/$(TOP).spef
PORT_CLOCKS_START_DEF ?= $(FLOW_DIR)/floorplan/$(TOP).def
PORT_CLOCKS_SECTIONS := utilization "port registers (ps" "macro clock pins" "port registers over the bar" verdict

# $(call port_clocks,REPORT,EXTRA_ENVIRONMENT)
define port_clocks
@mkdir -p $(PORT_CLOCKS_DIR)
@for file in $(PORT_CLOCKS_DB) $(PORT_CLOCKS_SPEF) $(PORT_CLOCKS_START_DEF); do \
  test -s $$file || { echo "port-clocks: $$file is missing, run make final first"; exit 1; }; \
done
@echo "port clocks of $(PORT_CLOCKS_DB), log in $(basename $(1)).log"
@rm -f $(1)
@PORT_CLOCKS_DB=$(PORT_CLOCKS_DB) PORT_CLOCKS_SPEF=$(PORT_CLOCKS_SPEF) PORT_CLOCKS_START_DEF=$(PORT_CLOCKS_START_DEF) \
  PORT_CLOCKS_SDC=$(FLOW_SDC) PORT_CLOCKS_REPORT=$(1) PORT_CLOCKS_THREADS=$(OWN_CHECK_THREADS) $(2) \
  $(FLOW_PNR) -no_init -exit -threads $(OWN_CHECK_THREADS) scripts/port_clocks.tcl > $(basename $(1)).log 2>&1; \
  echo $$? > $(basename $(1)).status
@test -s $(1) || { tail -n 30 $(basename $(1)).log; echo "port-clocks: no report written"; exit 1; }
@for section in $(PORT_CLOCKS_SECTIONS); do \
  grep -qF "## $$section" $(1) || { echo "port-clocks: the report has no $$section section"; exit 1; }; \
done
endef

port-clocks:
	$(call port_clocks,$(PORT_CLOCKS_DIR)/port_clocks.rpt)
	@sed -n '/^## utilization/,/^$$/p; /^## port registers/,/^$$/p; /^## verdict/,$$p' $(PORT_CLOCKS_DIR)/port_clocks.rpt
	@test "$$(cat $(PORT_CLOCKS_DIR)/port_clocks.status)" = 0 \
	  && grep -qx 'port clocks: PASS' $(PORT_CLOCKS_DIR)/port_clocks.rpt

# The check must fail on the same layout when the bar is 1 ps, which every real tree breaks
port-clocks-rejects:
	$(call port_clocks,$(PORT_CLOCKS_DIR)/bar_1ps.rpt,PORT_CLOCKS_BAR_PS=1)
	@status=$$(cat $(PORT_CLOCKS_DIR)/bar_1ps.status); \
	if [ "$$status" != 1 ]; then echo "port_clocks.tcl gave $$status with a 1 ps bar, not 1"; exit 1; fi; \
	grep -E '^FAIL: clk at func_(slow|fast): [0-9]+ of [0-9]+ port registers stand more than 1 ps' $(PORT_CLOCKS_DIR)/bar_1ps.rpt \
	  || { echo "port_clocks.tcl failed, but not on the spread of clk"; sed -n '/^## verdict/,$$p' $(PORT_CLOCKS_DIR)/bar_1ps.rpt; exit 1; }; \
	echo "port_clocks.tcl rejects the layout against a 1 ps bar"

# Peak fill rate of the workload run
FILL_RATE_DIR ?= build/fill_rate
FILL_RATE_DESIGN ?= design.json
FILL_RATE_TOP := vaf_tb
FILL_RATE_CELLS := $(addprefix $(ASAP7_DIR)/verilog/stdcell/,\
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

fill-rate:
	@mkdir -p $(FILL_RATE_DIR)
	@python3 scripts/fill_rate.py --design $(FILL_RATE_DESIGN) --cell-models $(FILL_RATE_CELLS) \
	  --file-list $(FILL_RATE_DIR)/workload.f --log $(FILL_RATE_DIR)/workload.log \
	  --simulate '$(call simulate,$(abspath $(FILL_RATE_DIR)/workload.f),$(FILL_RATE_TOP),1,+test=workload)'

# The check must reject a run whose L2 slave left R idle, saved from the simulator
fill-rate-rejects:
	@mkdir -p $(FILL_RATE_DIR)
	@python3 scripts/fill_rate.py --design $(FILL_RATE_DESIGN) --log tests/cases/fill_rate_slave_limited.log \
	  > $(FILL_RATE_DIR)/slave_limited.txt 2>&1; status=$$?; \
	cat $(FILL_RATE_DIR)/slave_limited.txt; \
	if [ $$status -ne 1 ]; then echo "fill_rate.py gave $$status on the slave-limited run, not 1"; exit 1; fi; \
	grep -q 'offered an R beat in 0.8620 of the window' $(FILL_RATE_DIR)/slave_limited.txt \
	  || { echo "fill_rate.py failed, but not on the offered share"; exit 1; }; \
	echo "fill_rate.py rejects the slave-limited run"

self-test: fill-rate-rejects

# Every input port of the final netlist drives one repeater alone, as the views promise
PORT_BUFFERS_NETLIST ?= $(FINAL_DIR)/$(TOP).v
PORT_BUFFERS_DIR ?= build

.PHONY: port-buffers port-buffers-rejects
port-buffers:
	@test -s $(PORT_BUFFERS_NETLIST) || { echo "port-buffers: $(PORT_BUFFERS_NETLIST) is missing, run make final first"; exit 1; }
	@python3 scripts/port_buffers.py --netlist $(PORT_BUFFERS_NETLIST) --top $(TOP)

# A netlist with a port on two pins and a port straight on a flop must fail on those two alone
port-buffers-rejects:
	@mkdir -p $(PORT_BUFFERS_DIR)
	@python3 scripts/port_buffers.py --netlist tests/cases/port_unbuffered.v --top $(TOP) > $(PORT_BUFFERS_DIR)/port_unbuffered.log 2>&1; \
	status=$$?; cat $(PORT_BUFFERS_DIR)/port_unbuffered.log; \
	test $$status -eq 1 || { echo "port_buffers.py gave $$status on the bad netlist, not 1"; exit 1; }; \
	test "$$(grep -c '^FAIL' $(PORT_BUFFERS_DIR)/port_unbuffered.log)" -eq 2 && grep -q '^FAIL: b\[0\] drives 2 pins' $(PORT_BUFFERS_DIR)/port_unbuffered.log \
	  && grep -q '^FAIL: b\[1\] drives 1 pins: _11_ (DFFHQNx1' $(PORT_BUFFERS_DIR)/port_unbuffered.log \
	  || { echo "port_buffers.py failed, but not on b[0] and b[1] alone"; exit 1; }; \
	echo "port_buffers.py rejects the two unbuffered ports"

self-test: port-buffers-rejects
